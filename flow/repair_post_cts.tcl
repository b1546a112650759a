# Repair behind the tree: setup at SS, hold at SS and FF, in both modes

source [file join [file dirname [info script]] settings.tcl]
source $project_dir/tools/router_steps.tcl

# Constraints against the tree
# With the tree built, the port delays count from the mean clock arrival
# at the registers, so the constraints are read again after the flag.
read_scene_stage scan_restitch
set ::clock_tree_built 1
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

estimate_parasitics -placement
puts "behind the tree\n[report_scenes]"

# Limits and setup
repair_design
repair_timing -setup
puts "after setup repair\n[report_scenes]"

# Hold
# The router's hold repair, which mends only the clear misses
unset_dont_use $hold_cells
router_repair_missed_hold $hold_margin_tree
set_dont_use $hold_cells
puts "after hold repair\n[report_scenes]"

detailed_placement
check_placement -verbose

write_stage repair_post_cts

# Timing after repair
estimate_parasitics -placement
set timing $report_dir/repair_post_cts_timing.txt
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set handle [open $timing w]
puts $handle [report_scenes]
puts $handle "hold buffers $hold_buffers"
close $handle
tee -quiet -file $timing -append {report_checks -path_delay max -group_path_count 5 -scenes func_slow -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes func_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes shift_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $timing -append {report_design_area}
puts "hold buffers $hold_buffers"
