tb/fec_tb.sv
