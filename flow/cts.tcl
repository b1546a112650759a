# Clock tree from a root at the centre of the L, with the unit gates beside it

source [file join [file dirname [info script]] settings.tcl]

read_scene_stage place_detail
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc put_centre {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Centre of the L
# The centroid of the die polygon.
set points [[$block getDieAreaPolygon] getPoints]
set area 0.0
set sum_x 0.0
set sum_y 0.0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set cross [expr {double($x0) * $y1 - double($x1) * $y0}]
  set area [expr {$area + $cross}]
  set sum_x [expr {$sum_x + ($x0 + $x1) * $cross}]
  set sum_y [expr {$sum_y + ($y0 + $y1) * $cross}]
}
set centre_x [expr {$sum_x / (3.0 * $area) / $dbu}]
set centre_y [expr {$sum_y / (3.0 * $area) / $dbu}]
puts [format "centre of the L at (%.2f, %.2f)" $centre_x $centre_y]

# Unit gates
# Each unit's own gate and the convolver's lane gates, found by name. The
# other gates were inferred by synthesis for register enables.
set unit_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $unit_gate_master &&
      ([regexp {^u_[a-z_]+\.u_clock_gate\.u_cell$} $name] || [string match {u_conv.u_lane_gate*.u_cell} $name])} {
    lappend unit_gates $inst
  }
}
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]
if {[llength $unit_gates] < 8} {
  error "found only [llength $unit_gates] unit gates"
}

# The gates stand in a block below the root, four to a row. Each gate's
# enable comes from a flop, through at most an inverter or buffer, and those
# cells move beside the gate so that the enable path stays short.
lassign $unit_gate_pitch pitch_x pitch_y
set columns 4
set rows [expr {([llength $unit_gates] + $columns - 1) / $columns}]
set index 0
foreach gate $unit_gates {
  set x [expr {$centre_x + ($index % $columns - ($columns - 1) / 2.0) * $pitch_x}]
  set y [expr {$centre_y - (1 + $index / $columns) * $pitch_y}]
  put_centre $gate $x $y
  set net [[$gate findITerm ENA] getNet]
  set step 0
  while {$step < 3} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    put_centre $driver [expr {$x + 1.0}] [expr {$y + (0.27 * $step) + 0.27}]
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)} $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr step
  }
  puts [format "%-34s at (%.2f, %.2f), enable from %s" [$gate getName] $x $y [$driver getName]]
  incr index
}

# Root and trunk
# The root buffer takes every load of the port's net, and a trunk buffer
# halfway to the left edge drives it. The tree builder adds a driver at the
# port.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set root [odb::dbInst_create $block [$db findMaster $clock_root_master] clock_root]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
put_centre $root $centre_x $centre_y

set trunk [odb::dbInst_create $block [$db findMaster $clock_root_master] clock_trunk]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
[$root findITerm A] connect $trunk_net
set port_box [$clock_port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
put_centre $trunk [expr {$centre_x / 2.0}] [expr {($port_y + $centre_y) / 2.0}]

global_connect
set_dont_touch [get_cells {clock_root clock_trunk}]
detailed_placement

# Tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_gate_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones
global_connect
detailed_placement
check_placement -verbose

write_stage cts

# Tree report
# The port delays still count from the ideal clock here; the repair stage
# reads the constraints again against the tree.
estimate_parasitics -placement
set report [open $report_dir/cts.txt w]
puts $report [format "unit gates %d" [llength $unit_gates]]
close $report
report_cts -out_file $report_dir/cts_tree.txt
tee -file $report_dir/cts.txt -append {report_clock_latency}
tee -file $report_dir/cts.txt -append {report_clock_skew}
tee -file $report_dir/cts.txt -append {report_clock_skew -hold}
