# Last repairs on the routed database: timing and limits on extracted wires

source [file join [file dirname [info script]] settings.tcl]
source $project_dir/tools/router_steps.tcl

read_scene_stage route_detail
set ::clock_tree_built 1
define_scenes
source $platform_dir/setRC.tcl
router_set_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

router_extract_for_timing
puts "routed\n[report_scenes]"

# Repair rounds
# The router's routed repair rounds: each round repairs on extracted wires,
# routes the changed nets again and extracts anew, and a round that makes
# timing worse is undone.
unset_dont_use $hold_cells
router_repair_routed $setup_margin_routed $hold_margin_routed $bottom_routing_layer $top_routing_layer
set_dont_use $hold_cells

# Checks of the routes and the wiring, which change nothing
router_check_routes $report_dir/eco_drc.rpt
set wiring_faults [router_check_wiring]
check_placement -verbose

write_stage eco

router_extract_for_timing
set timing $report_dir/eco_timing.txt
set handle [open $timing w]
puts $handle [report_scenes]
puts $handle "wiring faults $wiring_faults"
close $handle
tee -quiet -file $timing -append {report_tns -digits 1}
tee -quiet -file $timing -append {report_tns -min -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay max -group_path_count 10 -scenes func_slow -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes func_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes shift_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "after the last repairs\n[report_scenes]"
