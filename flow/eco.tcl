# Last repairs on the routed database: timing and limits on extracted wires

source [file join [file dirname [info script]] settings.tcl]

read_scene_stage route_detail
set ::clock_tree_built 1
define_scenes
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

extract_parasitics -for_timing
puts "routed\n[report_scenes]"

# Repair rounds
# Each round repairs on extracted wires, routes the changed nets again and
# extracts anew; a round that makes timing worse is undone.
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $setup_margin_routed -hold_margin $hold_margin_routed \
  -hold_args {-hold_missed_only} \
  -route_args [list -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer]
set_dont_use $hold_cells

detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set wiring_faults [check_wiring]
check_placement -verbose

write_stage eco

extract_parasitics -for_timing
set timing $report_dir/eco_timing.txt
set handle [open $timing w]
puts $handle [report_scenes]
puts $handle "wiring faults $wiring_faults"
close $handle
tee -quiet -file $timing -append {report_tns -digits 1}
tee -quiet -file $timing -append {report_tns -min -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay max -group_path_count 10 -scene func_slow -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scene func_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scene shift_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "after the last repairs\n[report_scenes]"
