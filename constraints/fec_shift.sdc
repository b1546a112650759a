# Scan shift mode of the FEC block (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is high for the whole shift, so every clock gate is open through its
# test enable and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single typical view, so they take a wider derate.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Port groups
set ingress_inputs [get_ports {in_valid in_kind[*] in_last in_data[*]}]
set ingress_outputs [get_ports in_ready]
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_kind out_data[*]}]
set control_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

# Drivers and loads, with no port below the shift mode's 8 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 12 [concat $egress_inputs $egress_outputs]
set_load 8 [concat [get_ports core_clk] $ingress_inputs $ingress_outputs $control_inputs $control_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port
set_input_delay {*}$outside -max 4000 [concat $ingress_inputs $egress_inputs $control_inputs]
set_input_delay {*}$outside -min 0 [concat $ingress_inputs $egress_inputs $control_inputs]
set_output_delay {*}$outside -max 4000 [concat $ingress_outputs $egress_outputs $control_outputs]
set_output_delay {*}$outside -min 0 [concat $ingress_outputs $egress_outputs $control_outputs]
