# Floorplan and scan check of the placed block against the specification's targets

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set def_file $build_dir/place_detail.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}

# Targets of the specification
set aspect_target 1.5
set notch_width_target 0.40
set notch_height_target 0.45
set shape_tolerance 0.01
set utilization_low 52.0
set utilization_high 56.0
set halo_target 5.0
set tile_channel_target 12.0
set chain_target 12
set chain_spread 0.10
set scan_enable_fanout_limit 24
set layer_limit 7

read_lef $tech_lef
foreach flavour $threshold_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} {
    return $number
  }
  return 0
}

# Outline
# OpenROAD hands the die polygon to Tcl as a vector it cannot list, so the
# corners are read from the DEF.
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set points {}
set def_channel [open $def_file]
while {[gets $def_channel line] >= 0} {
  if {[regexp {^\s*DIEAREA(.*);} $line -> corners]} {
    foreach {x y} [regsub -all {[()]} $corners { }] {
      lappend points [list $x $y]
    }
    break
  }
}
close $def_channel
set inner {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend inner [microns $x] [microns $y]
  }
}
set outline_ok [expr {[llength $points] == 6 && [llength $inner] == 2}]
if {$outline_ok} {
  lassign $inner notch_x notch_y
  set notch_width [expr {$width - $notch_x}]
  set notch_height [expr {$height - $notch_y}]
  set outline_ok [expr {[near [expr {$width / $height}] $aspect_target $shape_tolerance] &&
                        [near [expr {$notch_width / $width}] $notch_width_target $shape_tolerance] &&
                        [near [expr {$notch_height / $height}] $notch_height_target $shape_tolerance]}]
  verdict outline $outline_ok [format "L of %.2f x %.2f um, notch %.2f x %.2f um at the upper right" \
    $width $height $notch_width $notch_height]
} else {
  verdict outline 0 "die is not an L: [llength $points] corners"
  set notch_x $width
  set notch_y $height
}

# Utilization over the L
# The core is the die inset by the flow's margin; a DEF holds only rows.
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)
                     - ($width - $notch_x) * ($height - $notch_y)}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f %% of %.0f um2 (band %.0f to %.0f %%)" $utilization $core_area $utilization_low $utilization_high]

# Macros: upright, fixed, on the grid, apart
# A macro's pins meet the M4 tracks only where its origin is on a multiple
# of the track pitch, and row edges come every row height.
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set row_step [expr {round($row_height * $dbu)}]
set macro_step [expr {double($row_step * $track_pitch / [gcd $row_step $track_pitch]) / $dbu}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set on_grid [expr {abs(fmod([microns [$box xMin]] - $core_left + 1e-6, $site_width)) < 2e-6 &&
                     abs(fmod([microns [$box yMin]] + 1e-6, $macro_step)) < 2e-6}]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set inside [expr {$x0 >= $core_left - 1e-6 && $y0 >= $core_bottom - 1e-6 && $x1 <= $core_right + 1e-6 &&
                    $y1 <= $core_top + 1e-6 && !($x1 > $core_notch_x + 1e-6 && $y1 > $core_notch_y + 1e-6)}]
  if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed] || !$on_grid || !$inside} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict macros [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad {; }] : "[llength $macros] macros R0 or MY, fixed, on the grid and inside the L"}]

set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
        [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
    }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

# Macro places
proc macro_box {pattern} {
  global macros
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
    }
  }
  return {}
}

set places {}
set tile_ok 1
set channels {}
foreach buffer {0 1} {
  set even [macro_box "*u_buffer${buffer}_even*"]
  set odd [macro_box "*u_buffer${buffer}_odd*"]
  if {$even eq "" || $odd eq ""} {
    set tile_ok 0
    continue
  }
  lassign $even even_left even_bottom even_right even_top even_orient
  lassign $odd odd_left odd_bottom odd_right odd_top odd_orient
  set channel [expr {$odd_left - $even_right - 2 * $halo_target}]
  lappend channels [format %.1f $channel]
  set tile_ok [expr {$tile_ok && $even_orient eq "MY" && $odd_orient eq "R0" &&
                     $core_top - $even_top < $macro_step && $core_top - $odd_top < $macro_step &&
                     $channel >= $tile_channel_target - 0.1 && $odd_right < $core_notch_x - $halo_target}]
}
set first_even [macro_box "*u_buffer0_even*"]
set tile_ok [expr {$tile_ok && $first_even ne "" && [near [lindex $first_even 0] $core_left 0.001]}]
verdict tile_store $tile_ok "two MY and R0 pairs on the top edge of the upper arm, channels [join $channels { and }] um"

set row_pass [macro_box "*u_row_pass_buffer*"]
set row_pass_ok [expr {$row_pass ne "" && [lindex $row_pass 4] eq "R0" &&
                       $core_right - [lindex $row_pass 2] < $site_width &&
                       [lindex $row_pass 1] - $core_bottom < $macro_step}]
verdict row_pass $row_pass_ok "R0 in the lower right corner, pins facing left"

set map0 [macro_box "*u_map0*"]
set map1 [macro_box "*u_map1*"]
set queue [macro_box "*u_queue_memory*"]
set arm_ok [expr {$map0 ne "" && $map1 ne "" && $queue ne ""}]
if {$arm_ok} {
  set arm_ok [expr {[lindex $map0 4] eq "MY" && [lindex $map1 4] eq "R0" && [lindex $queue 4] eq "R0" &&
                    [lindex $map0 0] >= $core_notch_x && [lindex $map1 0] > [lindex $map0 2] &&
                    $core_notch_y - [lindex $map0 3] < $macro_step && $core_notch_y - [lindex $map1 3] < $macro_step &&
                    $core_notch_y - [lindex $queue 3] < $macro_step &&
                    abs([lindex $queue 2] - $core_notch_x) <= $halo_target &&
                    [lindex $map1 2] + 2 * $halo_target < [lindex $row_pass 0]}]
}
verdict lower_arm $arm_ok "map pair (MY, R0) and queue (R0) hanging from the notch edge at the inner corner"

# Halos and keep-outs
set bad_halo {}
foreach inst $macros {
  set box [$inst getHalo]
  if {$box eq "NULL" || [microns [tcl::mathfunc::min [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] < $halo_target} {
    lappend bad_halo [$inst getName]
  }
}
verdict halo_declared [expr {[llength $bad_halo] == 0}] \
  [expr {[llength $bad_halo] ? "missing on [join $bad_halo {, }]" : "every macro has a halo of $halo_target um"}]

set keep_out {}
set halo [expr {round($halo_target * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set notch_box [list [expr {round($core_notch_x * $dbu) + 1}] [expr {round($core_notch_y * $dbu) + 1}] \
                    [$die xMax] [$die yMax]]
set intruders 0
set outside 0
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach zone $keep_out {
    lassign $zone x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
  lassign $notch_box x0 y0 x1 y1
  if {[$box xMax] > $x0 && [$box yMax] > $y0 ||
      [microns [$box xMin]] < $core_left - 1e-6 || [microns [$box yMin]] < $core_bottom - 1e-6 ||
      [microns [$box xMax]] > $core_right + 1e-6 || [microns [$box yMax]] > $core_top + 1e-6} {
    incr outside
  }
}
verdict keep_outs [expr {$intruders == 0 && $outside == 0 && $unplaced == 0}] \
  "$intruders cells in a halo, $outside outside the L core, $unplaced unplaced"

# Pin edges
set bad_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {[string match in_* $name]} {
    set ok [expr {$x1 <= $notch_x && $x1 >= $notch_x - 0.2 && $y0 >= $notch_y}]
  } elseif {[string match out_* $name]} {
    set ok [expr {[near $y0 0.0 0.001] && $x0 >= $notch_x}]
  } elseif {[regexp {^(core_|scan_)} $name]} {
    set ok [expr {[near $x0 0.0 0.001]}]
  } else {
    set ok 0
  }
  set layer 0
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [expr {max($layer, [layer_number [[$pin_box getTechLayer] getName]])}]
    }
  }
  if {!$ok || $layer > $layer_limit} {
    lappend bad_pins $name
  }
  incr pin_count
}
verdict pin_edges [expr {[llength $bad_pins] == 0}] \
  [expr {[llength $bad_pins] ? "misplaced: [join [lrange $bad_pins 0 9] {, }]" : "$pin_count pins: in_* on the notch edge, out_* at the bottom, the rest on the left"}]

# Scan chains
# Each chain is followed from scan_in[i] through buffers to a scan input,
# from that flop's output to the next scan input, and so on to scan_out[i].
proc is_buffer {inst} {
  return [regexp {^(CK)?(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set chain_faults {}
set visited [dict create]
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $item"
      }
      break
    }
    if {[dict exists $visited $item]} {
      lappend chain_faults "chain $chain meets a flop twice"
      break
    }
    dict set visited $item $chain
    incr length
    set output [$item findITerm QN]
    if {$output eq "NULL"} {
      set output [$item findITerm Q]
    }
    set net [$output getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
  }
  lappend lengths $length
}
set chained [tcl::mathop::+ 0 {*}$lengths]
set mean [expr {[llength $lengths] ? double($chained) / [llength $lengths] : 0}]
set spread_ok 1
foreach length $lengths {
  if {abs($length - $mean) > $chain_spread * $mean} {
    set spread_ok 0
  }
}
set chain_ok [expr {[llength $chain_faults] == 0 && [llength $lengths] == $chain_target &&
                    $chained == $scan_flops && $scan_flops > 0 && $spread_ok}]
verdict scan_chains $chain_ok [expr {[llength $chain_faults] ? [join $chain_faults {; }] :
  "$chain_target chains of [join $lengths {, }] flops, $chained of $scan_flops scan flops"}]

# Shift enable tree
# scan_en must reach the test input of every scan flop and clock gate
# through buffers alone, with no net of the tree above the fan-out limit.
set test_inputs 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SE] ne "NULL"} {
    incr test_inputs
  }
}
set enable_faults {}
set reached 0
set tree_buffers 0
set widest 0
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  lappend enable_faults "scan_en unconnected"
  set pending {}
} else {
  set pending [list [list [$port getNet] 0]]
}
set depth 0
while {[llength $pending] > 0} {
  set next {}
  foreach item $pending {
    lassign $item net level
    set depth [expr {max($depth, $level)}]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SE"} {
        incr reached
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        incr tree_buffers
        lappend next [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } elseif {[llength $enable_faults] < 5} {
        lappend enable_faults "[$net getName] drives [$inst getName]/$pin"
      }
    }
    set widest [expr {max($widest, $fanout)}]
    if {$fanout > $scan_enable_fanout_limit && [llength $enable_faults] < 5} {
      lappend enable_faults "[$net getName] drives $fanout loads"
    }
  }
  set pending $next
}
if {$reached != $test_inputs} {
  lappend enable_faults "reaches $reached of $test_inputs test inputs"
}
verdict scan_enable_tree [expr {[llength $enable_faults] == 0 && $test_inputs > 0}] \
  [expr {[llength $enable_faults] ? [join $enable_faults {; }] :
    "$reached test inputs through $tree_buffers buffers in $depth levels, fan-out at most $widest (limit $scan_enable_fanout_limit)"}]

set plain_flops 0
foreach inst $cells {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict scan_flops [expr {$plain_flops == 0}] "$plain_flops flops without scan"

# Flow settings
set settings_ok [expr {$macro_halo >= $halo_target && $tile_channel >= $tile_channel_target &&
                       $scan_chain_count == $chain_target && $outline_aspect == $aspect_target &&
                       $notch_width_share == $notch_width_target && $notch_height_share == $notch_height_target &&
                       100.0 * $target_utilization >= $utilization_low && 100.0 * $target_utilization <= $utilization_high}]
verdict settings $settings_ok [format "halo %.1f um, tile channel %.1f um, %d chains, sizing for %.0f %%" \
  $macro_halo $tile_channel $scan_chain_count [expr {100.0 * $target_utilization}]]

# Routing layers
set grid_layer 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {$layer ne "NULL"} {
        set grid_layer [expr {max($grid_layer, [layer_number [$layer getName]])}]
      }
    }
  }
}
set setting_layer [expr {max([layer_number $top_routing_layer], [layer_number $pin_layer_horizontal],
                             [layer_number $pin_layer_vertical])}]
verdict routing_layers [expr {$setting_layer <= $layer_limit && $setting_layer > 0 && $grid_layer <= $layer_limit && $grid_layer > 0}] \
  "signals and pins up to M$setting_layer, power grid up to M$grid_layer (limit M$layer_limit)"

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
