# Detailed route on the global routes' guides, antenna check and routed timing

source [file join [file dirname [info script]] settings.tcl]
source $project_dir/tools/router_steps.tcl

read_scene_stage route_global
set ::clock_tree_built 1
define_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

# Route
# The cells' pins lie on M1, which the router reaches from M2; no signal
# goes above M7, where the grid ends too.
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $report_dir/route_detail_drc.rpt -verbose 1
set wiring_faults [router_check_wiring]
set antenna_violations [check_antennas -report_file $report_dir/route_detail_antenna.rpt]

write_stage route_detail

# Routed timing
# Parasitics extracted for timing by the router with the kit's rules;
# sign-off extracts again.
router_extract_for_timing $platform_dir/rcx_patterns.rules
set timing $report_dir/route_detail_timing.txt
set handle [open $timing w]
puts $handle [report_scenes]
puts $handle "wiring faults $wiring_faults"
puts $handle "antenna violations $antenna_violations"
close $handle
tee -quiet -file $timing -append {report_tns -digits 1}
tee -quiet -file $timing -append {report_tns -min -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay max -group_path_count 10 -scenes func_slow -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes func_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes shift_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "routed\n[report_scenes]"
