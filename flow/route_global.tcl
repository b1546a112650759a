# Global route, timing on its wires, and repair

source [file join [file dirname [info script]] settings.tcl]
source $project_dir/tools/router_steps.tcl

read_scene_stage repair_post_cts
set ::clock_tree_built 1
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment

# Macro pin edges
# The macros' pins are small squares on M4 at their edge, some of them
# within the spacing of the macros' own M4 rails. A via dropped from M5 onto
# such a pin widens it towards a rail, so M5 is blocked over each pin edge
# and the pins are reached along M4 from the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_edge_layer [[[ord::get_db] getTech] findLayer $pin_edge_blockage_layer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x_low ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni $pin_edge_blockage_types} {
      continue
    }
    set box [$iterm getBBox]
    if {$x_low eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    }
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  set margin [expr {round($pin_edge_blockage_margin * $dbu)}]
  odb::dbObstruction_create $block $pin_edge_layer [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
    [expr {$x_high + $margin}] [expr {$y_high + $margin}]
}

# Route
global_route -verbose -congestion_report_file $report_dir/route_global_congestion.rpt
estimate_parasitics -global_routing
puts "on global routes\n[report_scenes]"

# Repair on the routed wires
# Cells that the repair adds or moves are placed legally and their nets
# routed again within one incremental session.
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
router_repair_missed_hold $hold_margin_global
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -verbose
check_placement -verbose

estimate_parasitics -global_routing
puts "after repair\n[report_scenes]"

write_stage route_global

# Timing and congestion
set timing $report_dir/route_global_timing.txt
set handle [open $timing w]
puts $handle [report_scenes]
close $handle
tee -quiet -file $timing -append {report_tns -digits 1}
tee -quiet -file $timing -append {report_tns -min -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay max -group_path_count 10 -scenes func_slow -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes func_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes shift_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $timing -append {report_design_area}
