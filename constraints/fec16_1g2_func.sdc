# Functional mode of the FEC block's 1.2 GHz speed grade fec16_1g2 (ps, fF)
# The block's functional constraints with core_clk at 833 ps, and port
# budgets that keep the specification's shares of the period: 40% at the
# ingress, 50% at the egress and the other ports.

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional operation, so scan_en is held low: the clock
# gates then follow their enables and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [concat $ingress_inputs $ingress_outputs]
set_load 12 [concat $egress_inputs $egress_outputs]
set_load 8 [concat [get_ports core_clk] $control_inputs $control_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress, facing the short-range correction block
set_input_delay {*}$outside -max 333 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 333 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Egress, towards the shot shaper
set_input_delay {*}$outside -max 416 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 416 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Reset and scan
set_input_delay {*}$outside -max 416 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 416 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
