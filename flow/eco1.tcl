# ECO 1: stage gates below the dose unit's gate, on the released routed database

source [file join [file dirname [info script]] settings.tcl]

set release_dir $build_dir
set build_dir $project_dir/build/eco/layout
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

source $project_dir/tools/router_steps.tcl

read_scene_libraries
read_db $release_dir/final.odb
protect_scan_enable
set ::clock_tree_built 1
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Patch data: the new gates, their enable cones and the sinks they take
source $project_dir/build/eco/cones.tcl

remove_fillers
global_route -start_incremental


set touched_nets {}

proc eco_net {reference} {
  global block touched_nets
  lassign $reference kind name pin
  if {$kind eq "pin"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the release"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$name/$pin has no net"
    }
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  }
  lappend touched_nets $net
  return $net
}

proc new_cell {name master_name} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

proc clock_output {inst} {
  foreach pin {GCLK Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no clock output"
}

proc mean_location {insts} {
  set x 0
  set y 0
  set count 0
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
  }
  if {$count == 0} {
    error "no placed cell to take a location from"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Clock arrival at SS over three groups of flops: those behind the new
# gates, the rest of the dose unit, and all others
proc latency_groups {label} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(DFF|SDF)} $master]} { continue }
    set name [get_full_name $inst]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { continue }
    set key other
    if {[string match u_dose.* $name]} {
      set key dose
      if {[regexp {u_divider\.(saturate_q|remainder_q|divisor_q|gen_step|final_(saturate|quotient|guard|sticky))|u_products\.(numerator|denominator)|ring_(id|cell)_q|output_data_q|spare_data_q|slot_(dose|cell|id|exposure|theta)_q} $name]} {
        set key dose_gated
      }
    }
    dict lappend groups $key $arrival
  }
  dict for {key values} $groups {
    set sum 0.0
    foreach v $values { set sum [expr {$sum + $v}] }
    puts [format "%s latency %-11s n %5d mean %6.1f min %6.1f max %6.1f" $label $key [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Unit tree
# The buffers between the unit gate and its sinks go, and the sinks hang on
# the gate's output until the tree is built again.
set unit_gate [$block findInst $eco_unit_gate]
set unit_net [clock_output $unit_gate]
set old_tree_buffers {}
set unit_sinks {}
set pending [list $unit_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend old_tree_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend unit_sinks $iterm
    }
  }
}
foreach iterm $unit_sinks {
  $iterm disconnect
  $iterm connect $unit_net
}
foreach inst $old_tree_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $unit_net} {
    odb::dbNet_destroy $net
  }
}
lappend touched_nets $unit_net
puts "removed [llength $old_tree_buffers] buffers of the unit tree, [llength $unit_sinks] sinks"

# The cells left of the release stay where they are
set release_names [dict create]
foreach inst [$block getInsts] {
  dict set release_names [$inst getName] 1
}

# Enable cones
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set inst [new_cell $name $master_name]
  foreach connection $connections {
    lassign $connection pin kind net_name register_pin
    [$inst findITerm $pin] connect [eco_net [list $kind $net_name $register_pin]]
  }
  lappend new_cells $inst
}

# Gates
# Each gate takes the sinks that the patched netlist puts below it, and its
# test enable from the scan_en net of its first sink.
set gate_nets {}
set new_gates {}
foreach entry $eco_gates {
  lassign $entry name master_name enable sinks
  set gate [new_cell $name $master_name]
  [$gate findITerm ENA] connect [eco_net $enable]
  [$gate findITerm CLK] connect $unit_net
  set gate_net [odb::dbNet_create $block eco1_[regsub -all {[^A-Za-z0-9]+} [string map {.u_cell ""} $name] _]_clock]
  $gate_net setSigType CLOCK
  [$gate findITerm GCLK] connect $gate_net
  set sink_insts {}
  foreach sink_name $sinks {
    set sink [$block findInst $sink_name]
    if {$sink eq "NULL"} {
      error "no sink $sink_name"
    }
    set clock_pin [$sink findITerm CLK]
    if {[$clock_pin getNet] ne $unit_net} {
      error "$sink_name is not on the unit tree"
    }
    $clock_pin disconnect
    $clock_pin connect $gate_net
    lappend sink_insts $sink
  }
  set test_net [[[lindex $sink_insts 0] findITerm SE] getNet]
  $test_net setDoNotTouch 0
  [$gate findITerm SE] connect $test_net
  $test_net setDoNotTouch 1
  lappend touched_nets $test_net
  lassign [mean_location $sink_insts] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gate_nets $gate_net
  lappend new_gates $gate
}

# Cone cells stand at the mean of the cells that they connect to
foreach pass {1 2} {
  foreach inst $new_cells {
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours [$other getInst]
        }
      }
    }
    lassign [mean_location $neighbours] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Place the new cells with the release's cells locked
proc legalize_new_cells {} {
  global block release_names
  set release_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $release_names [$inst getName]]} {
      lappend release_cells $inst
    }
  }
  foreach inst $release_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $release_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect
legalize_new_cells
puts "placed [llength $new_cells] enable cells and [llength $new_gates] gates"

# Gate branches
# A gate drives up to 12 register-level gates itself. Above that, its
# sinks are split by place into clusters of ten, each under a buffer at its
# centre.
set gate_fanout 12
set gate_buffer_master BUFx6f_ASAP7_75t_SL
set gate_buffer_fanout 10

proc iterm_location {iterm} {
  return [mean_location [list [$iterm getInst]]]
}

# Halves a list of input pins along the longer side until each part holds
# at most limit pins.
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [concat [list $iterm] [iterm_location $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set parts [expr {int(ceil(double([llength $iterms]) / $limit))}]
  set half [expr {(($parts + 1) / 2) * $limit}]
  if {$half >= [llength $iterms]} {
    set half [expr {[llength $iterms] / 2}]
  }
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_by_place $first $limit] [split_by_place $second $limit]]
}

set gate_buffers 0
foreach gate_net $gate_nets {
  set loads [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $gate_fanout} {
    continue
  }
  foreach cluster [split_by_place $loads $gate_buffer_fanout] {
    set buffer [new_cell eco1_clock_buffer_$gate_buffers $gate_buffer_master]
    set output [odb::dbNet_create $block eco1_clock_net_$gate_buffers]
    incr gate_buffers
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $gate_net
    lassign [mean_location [lmap iterm $cluster {$iterm getInst}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched_nets $output
  }
}
global_connect
legalize_new_cells
puts "placed $gate_buffers buffers below the gates"

# Unit tree
# The tree builder builds the unit gate's tree again, for the new gates and
# the sinks left on the unit clock. It balances through the gates, which the
# release's tree builder did as well.
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
router_build_clock_subtree [list [$unit_net getName]] $clock_gate_buffer $clock_buffers \
  $clock_max_skew $clock_max_slew
puts "unit tree: [expr {[llength [$block getInsts]] - $cells_before}] cells"
global_connect
legalize_new_cells

write_db $build_dir/eco1_place.odb

# Route
# The touched nets lose their old wires and are routed again; every other
# wire stays.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $touched_nets] nets routed again"
global_route -end_incremental -verbose
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $report_dir/eco1_route_drc.rpt -verbose 1
write_db $build_dir/eco1_route.odb

# Repair rounds on extracted wires, as in the release's last stage
router_set_extraction_rules $platform_dir/rcx_patterns.rules
router_extract_for_timing
puts "routed\n[report_scenes]"
unset_dont_use $hold_cells
router_repair_routed $setup_margin_routed $hold_margin_routed $bottom_routing_layer $top_routing_layer
set_dont_use $hold_cells
router_check_routes $report_dir/eco1_drc.rpt
set wiring_faults [router_check_wiring]
set antenna_violations [check_antennas -report_file $report_dir/eco1_antenna.rpt]

# Fillers
filler_placement $filler_cells
global_connect
check_placement -verbose

# Net names, as in the release's last stage
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "net $new_name exists already"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "renamed $renamed nets"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing of the result
router_extract_for_timing
set timing $report_dir/eco1_timing.txt
set handle [open $timing w]
puts $handle [report_scenes]
puts $handle "wiring faults $wiring_faults"
puts $handle "antenna violations $antenna_violations"
close $handle
tee -quiet -file $timing -append {report_tns -digits 1}
tee -quiet -file $timing -append {report_tns -min -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay max -group_path_count 10 -scenes func_slow -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes func_fast -format full_clock_expanded -digits 1}
tee -quiet -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Enables of the gates whose conditions come from outside the unit clock:
# the queue pop decision and the shot_ready of egress
foreach gate {u_dose.u_slot_gate.u_cell u_dose.u_output_gate.u_cell u_dose.u_spare_gate.u_cell} {
  tee -quiet -file $timing -append [list report_checks -path_delay max -to $gate/ENA -scenes func_slow -digits 1]
  tee -quiet -file $timing -append [list report_checks -path_delay min -to $gate/ENA -scenes func_fast -digits 1]
}
puts "after the ECO\n[report_scenes]"
latency_groups final
