# Electrical repair, detailed placement and placed timing at the slow corner

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_stitch
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_stage place_detail
write_verilog $build_dir/place_detail.v

# Placed timing
# The constraints hold scan_en at 0, as in the functional mode, and carry
# the derates for on-chip variation.
estimate_parasitics -placement
set timing $report_dir/place_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing

# Congestion
# A global route of the saved placement shows the crowded places; the
# routes themselves are left to the routing stage.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
