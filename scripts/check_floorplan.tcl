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

# A level sized from an area limit rather than at 54 % gives its own band.
if {[info exists floorplan_utilization_band]} {
  lassign $floorplan_utilization_band utilization_low utilization_high
}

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

# After a metal-only change only the spare checks run: the other targets
# are those of the placed layout. SPARES_USED names the spares that the
# change connected.
set spares_only [expr {[info exists ::env(SPARES_ONLY)] && $::env(SPARES_ONLY)}]
set spares_used {}
if {[info exists ::env(SPARES_USED)]} {
  set spares_used $::env(SPARES_USED)
}

proc verdict {name passed detail} {
  global failures spares_only
  if {$spares_only && ![string match spare_* $name]} {
    puts [format "skip  %-22s not judged after a metal-only change" $name]
  } elseif {$passed} {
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

# Bounding box against the level's area limit
if {[info exists outline_area_limit]} {
  set box_area [expr {$width * $height}]
  verdict outline_area [expr {$box_area <= $outline_area_limit}] \
    [format "bounding box %.2f x %.2f um, %.1f um2 (limit %.1f um2)" $width $height $box_area $outline_area_limit]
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
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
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

# Spare cells
# A level with spares must keep one full cluster at each grid point inside
# the L, at least 1 % spare gates over the standard cells, every row point
# within reach of each function, and every spare tied low, unused, off the
# scan nets, fixed and dont_touch.
proc inside_polygon {x y polygon} {
  set inside 0
  foreach point $polygon next [concat [lrange $polygon 1 end] [lrange $polygon 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Worst distance from the sample points to the nearest cluster of each set;
# returns {distance x y} for each set.
proc worst_reach {samples sets} {
  set worst {}
  foreach members $sets {
    lappend worst {0 0 0}
  }
  foreach {x y} $samples {
    set index 0
    foreach members $sets {
      set best ""
      foreach {cluster_x cluster_y} $members {
        set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best eq ""} {
        set best Inf
      }
      if {$best > [lindex $worst $index 0]} {
        lset worst $index [list $best $x $y]
      }
      incr index
    }
  }
  return $worst
}

if {[llength $spare_cluster] > 0} {
  set gate_counts [dict create]
  set spare_masters [dict create]
  foreach {function master count} $spare_cluster {
    dict set gate_counts $function $count
    dict set spare_masters $function $master
  }
  foreach {function master} $spare_ties {
    dict set spare_masters $function $master
  }

  set clusters [dict create]
  set standard_cells 0
  set misnamed {}
  foreach inst $cells {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^spare_(\d+)_([a-z0-9]+)(_\d+)?$} $name -> number function]} {
      dict lappend clusters $number [list $function $inst]
    } elseif {[string match spare_* $name]} {
      lappend misnamed $name
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      incr standard_cells
    }
  }

  # Count
  set gate_total 0
  dict for {number members} $clusters {
    foreach member $members {
      if {[dict exists $gate_counts [lindex $member 0]]} {
        incr gate_total
      }
    }
  }
  set share [expr {$standard_cells ? 100.0 * $gate_total / $standard_cells : 0.0}]
  verdict spare_count [expr {$standard_cells > 0 && 100 * $gate_total >= $standard_cells}] \
    [format "%d spare gates, %.2f %% of %d standard cells (at least 1 %%)" $gate_total $share $standard_cells]

  # Mix
  # One cluster for each grid centre inside the L, each with the full mix.
  lassign $spare_grid columns grid_rows
  set expected 0
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$die xMin] + ($column + 0.5) * [$die dx] / double($columns)}]
      set y [expr {[$die yMin] + ($grid_row + 0.5) * [$die dy] / double($grid_rows)}]
      incr expected [inside_polygon $x $y $points]
    }
  }
  set mix_faults $misnamed
  dict for {number members} $clusters {
    set found [dict create]
    foreach member $members {
      lassign $member function inst
      dict incr found $function
      if {![dict exists $spare_masters $function] || [[$inst getMaster] getName] ne [dict get $spare_masters $function]} {
        lappend mix_faults "[$inst getName] is a [[$inst getMaster] getName]"
      }
    }
    dict for {function master} $spare_masters {
      set want [expr {[dict exists $gate_counts $function] ? [dict get $gate_counts $function] : 1}]
      set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
      if {$have != $want} {
        lappend mix_faults "cluster $number has $have $function"
      }
    }
  }
  if {[dict size $clusters] != $expected} {
    lappend mix_faults "[dict size $clusters] clusters for $expected grid points"
  }
  set mix [join [lmap {function master count} $spare_cluster {string cat "$function x$count"}] {, }]
  verdict spare_mix [expr {[llength $mix_faults] == 0}] [expr {[llength $mix_faults] ?
    [join [lrange $mix_faults 0 4] {; }] : "[dict size $clusters] clusters for $expected grid points, each with $mix and both ties"}]

  # Reach
  # Points every 5 um along every row, to the centre of the nearest cluster
  # that holds the function, Manhattan.
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x 5000} {
      lappend samples $x $y
    }
    lappend samples [$box xMax] $y
  }
  set holders [dict create]
  dict for {number members} $clusters {
    set x0 ""
    foreach member $members {
      set box [[lindex $member 1] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach function [lsort -unique [lmap member $members {lindex $member 0}]] {
      dict lappend holders $function [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }
  }

  # Functions held by the same clusters are measured once.
  set sets [dict create]
  dict for {function count} $gate_counts {
    set members [expr {[dict exists $holders $function] ? [dict get $holders $function] : {}}]
    dict lappend sets $members $function
  }
  set reach_lines {}
  set worst_all 0
  set worst_where ""
  foreach members [dict keys $sets] result [worst_reach $samples [dict keys $sets]] {
    lassign $result distance x y
    set distance [expr {$distance eq "Inf" ? 1e9 : [microns $distance]}]
    foreach function [dict get $sets $members] {
      lappend reach_lines [format "%s %.1f" $function $distance]
    }
    if {$distance > $worst_all} {
      set worst_all $distance
      set worst_where [format "%s at (%.1f, %.1f)" [join [dict get $sets $members] /] [microns $x] [microns $y]]
    }
  }
  verdict spare_reach [expr {[llength $samples] > 0 && $worst_all <= $spare_reach}] \
    [format "worst %.1f um for %s over %d row points, bound %.1f um" $worst_all $worst_where \
      [expr {[llength $samples] / 2}] $spare_reach]
  puts "      worst per function (um): [join $reach_lines {, }]"

  # Ties
  set tie_faults {}
  set used_lines {}
  foreach name $spares_used {
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
      lappend tie_faults "$name is no spare of this layout"
    }
  }
  dict for {number members} $clusters {
    set low ""
    foreach member $members {
      lassign $member function inst
      if {$function eq "tielo"} {
        set low [[$inst findITerm L] getNet]
      }
    }
    if {$low eq "" || $low eq "NULL" || [$low getName] ne "spare_${number}_low"} {
      lappend tie_faults "cluster $number has no TIELO on spare_${number}_low"
      continue
    }
    set on_low 0
    foreach member $members {
      lassign $member function inst
      if {[$inst getName] in $spares_used} {
        lappend used_lines "[$inst getName]: [join [lmap iterm [$inst getITerms] {
          expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ?
            "[[$iterm getMTerm] getName] [[$iterm getNet] getName]" : [continue]}}] {, }]"
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$function eq "tiehi" || ($function ne "tielo" && [$iterm isOutputSignal])} {
          if {$net ne "NULL"} {
            lappend tie_faults "$pin drives [$net getName]"
          }
        } elseif {$net ne $low} {
          lappend tie_faults "$pin is not on [$low getName]"
        } else {
          incr on_low
        }
      }
    }
    set used_on_low 0
    foreach iterm [$low getITerms] {
      if {[[$iterm getInst] getName] in $spares_used} {
        incr used_on_low
      }
    }
    if {[llength [$low getITerms]] != $on_low + $used_on_low || [llength [$low getBTerms]] > 0} {
      lappend tie_faults "[$low getName] reaches [expr {[llength [$low getITerms]] - $on_low}] pins outside its cluster"
    }
  }
  verdict spare_ties [expr {[llength $tie_faults] == 0 && [dict size $clusters] > 0}] [expr {[llength $tie_faults] ?
    [join [lrange $tie_faults 0 4] {; }] : [expr {[llength $spares_used] ?
    "every unused gate input on its cluster's TIELO, every unused output free, [llength $spares_used] used by the change" :
    "every gate input on its cluster's TIELO, every gate output and TIEHI free"}]}]
  foreach line $used_lines {
    puts "      used $line"
  }

  # Scan exclusion
  # The scan nets are those on scan inputs and test enables, on the scan
  # ports, and the scan_en buffer tree.
  set scan_nets [dict create]
  foreach inst $cells {
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set scan_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set scan_nets [[$bterm getNet] getName] 1
      if {[$bterm getName] eq "scan_en"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $scan_nets [$output getName]]} {
          dict set scan_nets [$output getName] 1
          lappend pending $output
        }
      }
    }
  }
  set scan_faults {}
  dict for {number members} $clusters {
    foreach member $members {
      set inst [lindex $member 1]
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [$master findMTerm CLK] ne "NULL"} {
        lappend scan_faults "[$inst getName] is a [$master getName]"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $scan_nets [$net getName]]} {
          lappend scan_faults "[$inst getName] is on [$net getName]"
        }
      }
    }
  }
  verdict spare_scan [expr {[llength $scan_faults] == 0 && [dict size $scan_nets] > 0}] [expr {[llength $scan_faults] ?
    [join [lrange $scan_faults 0 4] {; }] : "no spare is a flop or on any of [dict size $scan_nets] scan nets"}]

  # Placement
  # dont_touch comes from the list that the flow writes beside each DEF.
  set flag_file [file rootname $def_file].spares
  set flags [dict create]
  set place_faults {}
  if {[file readable $flag_file]} {
    set handle [open $flag_file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^(cell|net) (\S+) (\d)$} $line -> kind name flag]} {
        dict set flags "$kind $name" $flag
      }
    }
    close $handle
  } else {
    lappend place_faults "no dont_touch list $flag_file"
  }
  set fixed 0
  dict for {number members} $clusters {
    foreach member $members {
      set inst [lindex $member 1]
      if {![$inst isFixed]} {
        lappend place_faults "[$inst getName] is [$inst getPlacementStatus]"
      } else {
        incr fixed
      }
      if {![dict exists $flags "cell [$inst getName]"] || ![dict get $flags "cell [$inst getName]"]} {
        lappend place_faults "[$inst getName] is not dont_touch"
      }
    }
    if {![dict exists $flags "net spare_${number}_low"] || ![dict get $flags "net spare_${number}_low"]} {
      lappend place_faults "spare_${number}_low is not dont_touch"
    }
  }
  verdict spare_placement [expr {[llength $place_faults] == 0 && $fixed > 0}] [expr {[llength $place_faults] ?
    [join [lrange $place_faults 0 4] {; }] : "$fixed spare cells fixed, cells and tie nets dont_touch"}]
}

# Same outline, pins and macros as a reference layout
# A grade that must drop into its derivative's place gives that layout's
# DEF in REFERENCE_DEF: the die, every pin's layer, shape and place, and
# every macro's place and orientation must equal it.
proc def_floorplan {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regexp {\n\s*DIEAREA([^;]*);} $text -> die
  set pins [dict create]
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text
  foreach entry [lrange [split [regsub -all -line {^\s*- } $pin_text \x01] \x01] 1 end] {
    if {[regexp {^\s*(\S+)\s} $entry -> name] && ![regexp {USE (POWER|GROUND)} $entry]} {
      set shape [regexp -all -inline {\+ (?:LAYER|PLACED|FIXED) [^+;]*} $entry]
      dict set pins $name [string map {"\n" " "} [regsub -all {\s+} [join $shape] { }]]
    }
  }
  set macros [dict create]
  foreach {line name master place} [regexp -all -inline -line {^\s*- (\S+) (fake\S+) \+ (\S+ \( [-\d]+ [-\d]+ \) \S+)} $text] {
    dict set macros $name "$master $place"
  }
  set spares [dict create]
  foreach {line name master place} [regexp -all -inline -line {^\s*- (spare_\S+) (\S+) \+ (\S+ \( [-\d]+ [-\d]+ \) \S+)} $text] {
    dict set spares $name "$master $place"
  }
  return [list [string trim $die] $pins $macros $spares]
}

if {[info exists ::env(REFERENCE_DEF)]} {
  lassign [def_floorplan $def_file] die pins macros spares
  lassign [def_floorplan $::env(REFERENCE_DEF)] reference_die reference_pins reference_macros reference_spares
  set reference_name [file tail [file dirname [file dirname $::env(REFERENCE_DEF)]]]
  verdict same_outline [expr {$die eq $reference_die && $die ne ""}] "die $die, $reference_name: $reference_die"

  set differing {}
  foreach name [lsort -unique [concat [dict keys $pins] [dict keys $reference_pins]]] {
    if {![dict exists $pins $name] || ![dict exists $reference_pins $name] ||
        [dict get $pins $name] ne [dict get $reference_pins $name]} {
      lappend differing $name
    }
  }
  verdict same_pins [expr {[llength $differing] == 0 && [dict size $pins] > 0}] [expr {[llength $differing] ?
    "differ from $reference_name: [join [lrange $differing 0 9] {, }]" :
    "[dict size $pins] signal pins on the layers, sides, order and places of $reference_name"}]

  set differing {}
  foreach name [lsort -unique [concat [dict keys $macros] [dict keys $reference_macros]]] {
    if {![dict exists $macros $name] || ![dict exists $reference_macros $name] ||
        [dict get $macros $name] ne [dict get $reference_macros $name]} {
      lappend differing $name
    }
  }
  verdict same_macros [expr {[llength $differing] == 0 && [dict size $macros] > 0}] [expr {[llength $differing] ?
    "differ from $reference_name: [join [lrange $differing 0 3] {, }]" :
    "[dict size $macros] macros at the places and orientations of $reference_name"}]

  set differing {}
  foreach name [lsort -unique [concat [dict keys $spares] [dict keys $reference_spares]]] {
    if {![dict exists $spares $name] || ![dict exists $reference_spares $name] ||
        [dict get $spares $name] ne [dict get $reference_spares $name]} {
      lappend differing $name
    }
  }
  verdict same_spares [expr {[llength $differing] == 0}] [expr {[llength $differing] ?
    "differ from $reference_name: [join [lrange $differing 0 3] {, }]" :
    "[dict size $spares] spare cells with the masters and places of $reference_name"}]
}

# Pin sides and order, pin layers and spare share of another layout
# A level that keeps another layout's pins in an outline of its own names
# that layout's DEF in ORDER_REFERENCE_DEF. Both DEFs are read as text. The
# reader stops at any entry it does not know, so that nothing goes unread.
proc def_statements {text section} {
  set start [string first "\n$section " $text]
  set end [string first "\nEND $section" $text]
  if {$start < 0 || $end < $start} {
    error "no $section section"
  }
  set body [string range $text [expr {$start + 1}] [expr {$end - 1}]]
  if {![regexp "^$section (\\d+) ;(.*)$" $body -> count body]} {
    error "no count in the $section header"
  }
  set parts [split $body ";"]
  if {[string trim [lindex $parts end]] ne ""} {
    error "unterminated $section entry [string range [string trim [lindex $parts end]] 0 60]"
  }
  set statements [lmap part [lrange $parts 0 end-1] {regexp -all -inline {\S+} $part}]
  if {[llength $statements] != $count} {
    error "$section holds [llength $statements] entries, its header $count"
  }
  return $statements
}

proc orient_point {orient x y} {
  switch -- $orient {
    N {return [list $x $y]}
    S {return [list [expr {-$x}] [expr {-$y}]]}
    W {return [list [expr {-$y}] $x]}
    E {return [list $y [expr {-$x}]]}
    FN {return [list [expr {-$x}] $y]}
    FS {return [list $x [expr {-$y}]]}
    FW {return [list $y $x]}
    FE {return [list [expr {-$y}] [expr {-$x}]]}
  }
  error "orientation $orient"
}

# Returns {name use layers box}; the box is empty for an unplaced pin.
proc def_pin {tokens} {
  set entry [string range [join $tokens] 0 80]
  if {[lindex $tokens 0] ne "-" || [llength $tokens] < 2} {
    error "pin entry $entry"
  }
  set name [lindex $tokens 1]
  set use SIGNAL
  set layers {}
  set shapes {}
  set box {}
  set index 2
  while {$index < [llength $tokens]} {
    set keyword [lindex $tokens [expr {$index + 1}]]
    if {[lindex $tokens $index] ne "+"} {
      error "pin $name: [lindex $tokens $index] in $entry"
    }
    set fields [join [lrange $tokens [expr {$index + 2}] [expr {$index + 10}]]]
    switch -- $keyword {
      NET - DIRECTION - USE {
        if {$keyword eq "USE"} {
          set use [lindex $tokens [expr {$index + 2}]]
        }
        incr index 3
      }
      SPECIAL - PORT {
        incr index 2
      }
      LAYER {
        if {![regexp {^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $fields -> layer x0 y0 x1 y1]} {
          error "pin $name: LAYER $fields"
        }
        lappend layers $layer
        lappend shapes [list $x0 $y0 $x1 $y1]
        incr index 11
      }
      PLACED - FIXED - COVER {
        if {![regexp {^\( (-?\d+) (-?\d+) \) (\S+)} $fields -> x y orient]} {
          error "pin $name: $keyword $fields"
        }
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          lassign [orient_point $orient $x0 $y0] ax ay
          lassign [orient_point $orient $x1 $y1] bx by
          set corners [list [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
                            [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
          if {$box eq ""} {
            set box $corners
          }
          set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
        set shapes {}
        incr index 7
      }
      default {
        error "pin $name: + $keyword"
      }
    }
  }
  return [list $name $use [lsort -unique $layers] $box]
}

# Edges of the die polygon as {label vertical at from to}
proc die_edges {points} {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set edges {}
  foreach {x0 y0} $points {x1 y1} [concat [lrange $points 2 end] [lrange $points 0 1]] {
    if {$x0 == $x1} {
      set label [expr {$x0 == $left ? "left edge" : $x0 == $right ? "right edge" : "notch edge"}]
      lappend edges [list $label 1 $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif {$y0 == $y1} {
      set label [expr {$y0 == $bottom ? "bottom edge" : $y0 == $top ? "top edge" : "notch base"}]
      lappend edges [list $label 0 $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } else {
      error "die edge ($x0 $y0) to ($x1 $y1) is not on the grid axes"
    }
  }
  return $edges
}

# A pin belongs to the nearest edge within reach whose span holds its
# centre; its place is along that edge.
proc pin_side {box edges reach} {
  if {$box eq ""} {
    return {unplaced 0}
  }
  lassign $box x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set best {}
  foreach edge $edges {
    lassign $edge label vertical at from to
    if {$vertical} {
      lassign [list $x0 $x1 $centre_y $centre_y] low high along position
    } else {
      lassign [list $y0 $y1 $centre_x $centre_x] low high along position
    }
    set distance [expr {$at >= $low && $at <= $high ? 0 : min(abs($low - $at), abs($high - $at))}]
    if {$along >= $from && $along <= $to && $distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
      set best [list $label $position $distance]
    }
  }
  return [expr {$best eq "" ? {{no edge} 0} : [lrange $best 0 1]}]
}

proc read_order_def {file} {
  global spare_cluster
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "no UNITS DISTANCE MICRONS"
  }
  if {![regexp {\nDIEAREA((?: \( -?\d+ -?\d+ \))+) ;} $text -> corners]} {
    error "no DIEAREA"
  }
  set points [regexp -all -inline -- {-?\d+} $corners]
  if {[llength $points] == 4} {
    lassign $points x0 y0 x1 y1
    set points [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  }
  set edges [die_edges $points]

  # Signal pins
  set reach [expr {0.2 * $units}]
  set pins [dict create]
  foreach tokens [def_statements $text PINS] {
    lassign [def_pin $tokens] name use layers box
    if {$use ni {POWER GROUND}} {
      dict set pins $name [concat [pin_side $box $edges $reach] [list $layers]]
    }
  }

  # Spares and standard cells, counted as spare_count counts them
  set functions [lmap {function master count} $spare_cluster {set function}]
  set db [ord::get_db]
  set kinds [dict create]
  set gates 0
  set clusters [dict create]
  set standard 0
  set misnamed {}
  foreach tokens [def_statements $text COMPONENTS] {
    lassign $tokens dash name master
    if {$dash ne "-" || [llength $tokens] < 3} {
      error "component entry [string range [join $tokens] 0 80]"
    }
    set index 3
    while {$index < [llength $tokens]} {
      set keyword [lindex $tokens [expr {$index + 1}]]
      set fields [join [lrange $tokens [expr {$index + 2}] [expr {$index + 7}]]]
      if {[lindex $tokens $index] ne "+"} {
        error "component $name: [lindex $tokens $index]"
      } elseif {$keyword in {PLACED FIXED COVER} && [regexp {^\( -?\d+ -?\d+ \) (N|S|E|W|FN|FS|FE|FW)( |$)} $fields]} {
        incr index 7
      } elseif {$keyword in {SOURCE WEIGHT} && [llength $tokens] > $index + 2} {
        incr index 3
      } elseif {$keyword eq "UNPLACED"} {
        incr index 2
      } elseif {$keyword eq "HALO" && [regexp {^(\d+ \d+ \d+ \d+)( |$)} $fields]} {
        incr index 6
      } else {
        error "component $name: + $keyword $fields"
      }
    }
    if {![dict exists $kinds $master]} {
      set found [$db findMaster $master]
      if {$found eq "NULL"} {
        error "component $name of unknown master $master"
      }
      dict set kinds $master [expr {[string match FILLER* $master] || [$found isBlock] ? "other" :
                                    [regexp {^(TAPCELL|FILLER|DECAP)} $master] ? "physical" : "standard"}]
    }
    set kind [dict get $kinds $master]
    if {$kind eq "other"} {
      continue
    }
    if {[regexp {^spare_(\d+)_([a-z0-9]+)(_\d+)?$} $name -> number function]} {
      dict set clusters $number 1
      if {$function in $functions} {
        incr gates
      }
    } elseif {[string match spare_* $name]} {
      lappend misnamed $name
    } elseif {$kind eq "standard"} {
      incr standard
    }
  }
  return [dict create pins $pins spares [list $gates [dict size $clusters] $standard $misnamed]]
}

# Names along each edge, left to right or bottom to top
proc edge_sequences {pins} {
  set members [dict create]
  dict for {name pin} $pins {
    dict lappend members [lindex $pin 0] [list [lindex $pin 1] $name]
  }
  set sequences [dict create]
  dict for {side list} $members {
    set list [lsort -real -index 0 [lsort -dictionary -index 1 $list]]
    dict set sequences $side [lmap item $list {lindex $item 1}]
  }
  return $sequences
}

if {[info exists ::env(ORDER_REFERENCE_DEF)]} {
  set reference_file $::env(ORDER_REFERENCE_DEF)
  set reference_name [file tail [file dirname [file dirname $reference_file]]]
  set read_faults {}
  foreach {key file} [list layout $def_file reference $reference_file] {
    if {[catch {read_order_def $file} result]} {
      lappend read_faults "cannot read $file: $result"
    } else {
      set order_view($key) $result
    }
  }
  if {[llength $read_faults] > 0} {
    foreach name {pin_order pin_layers spare_share} {
      verdict $name 0 [join $read_faults {; }]
    }
  } else {
    set pins [dict get $order_view(layout) pins]
    set reference_pins [dict get $order_view(reference) pins]
    set names [lsort -dictionary [lsort -unique [concat [dict keys $pins] [dict keys $reference_pins]]]]

    # Sides
    set side_faults {}
    foreach name $names {
      set side [expr {[dict exists $pins $name] ? [lindex [dict get $pins $name] 0] : "absent"}]
      set reference_side [expr {[dict exists $reference_pins $name] ? [lindex [dict get $reference_pins $name] 0] : "absent"}]
      if {$side ne $reference_side || ![string match *edge $side] && $side ne "notch base"} {
        lappend side_faults "$name: $side here, $reference_side in $reference_name"
      }
    }

    # Order along each edge
    set sequences [edge_sequences $pins]
    set reference_sequences [edge_sequences $reference_pins]
    set order_faults {}
    set edge_counts {}
    foreach side [lsort -unique [concat [dict keys $sequences] [dict keys $reference_sequences]]] {
      set here [expr {[dict exists $sequences $side] ? [dict get $sequences $side] : {}}]
      set there [expr {[dict exists $reference_sequences $side] ? [dict get $reference_sequences $side] : {}}]
      set direction [expr {$side in {{bottom edge} {top edge} {notch base}} ? "from the left" : "from the bottom"}]
      lappend edge_counts "$side [llength $there]"
      for {set index 0} {$index < max([llength $here], [llength $there])} {incr index} {
        set mine [lindex $here $index]
        set theirs [lindex $there $index]
        if {$mine ne $theirs} {
          lappend order_faults [format "%s, pin %d %s: %s here, %s in %s" $side [expr {$index + 1}] $direction \
            [expr {$mine eq "" ? "none" : $mine}] [expr {$theirs eq "" ? "none" : $theirs}] $reference_name]
          break
        }
      }
    }
    set order_ok [expr {[llength $side_faults] == 0 && [llength $order_faults] == 0 && [dict size $pins] > 0}]
    if {$order_ok} {
      set detail "[join $edge_counts {, }] pins in the order of $reference_name, every signal pin on the side it has in $reference_name"
    } else {
      set detail [join [concat [lrange $side_faults 0 0] $order_faults] {; }]
      if {[llength $side_faults] > 1} {
        set detail "[llength $side_faults] pins off their side, first $detail"
      }
    }
    verdict pin_order $order_ok $detail

    # Layers
    set layer_faults {}
    set layer_counts [dict create]
    foreach name $names {
      set layers [expr {[dict exists $pins $name] ? [join [lindex [dict get $pins $name] 2] /] : "absent"}]
      set reference_layers [expr {[dict exists $reference_pins $name] ? [join [lindex [dict get $reference_pins $name] 2] /] : "absent"}]
      if {$layers ne $reference_layers || $layers in {absent {}}} {
        lappend layer_faults "$name: [expr {$layers eq "" ? "none" : $layers}] here, [expr {$reference_layers eq "" ? "none" : $reference_layers}] in $reference_name"
      }
      dict incr layer_counts $layers
    }
    verdict pin_layers [expr {[llength $layer_faults] == 0 && [dict size $pins] > 0}] [expr {[llength $layer_faults] ?
      "[lindex $layer_faults 0][expr {[llength $layer_faults] > 1 ? ", [llength $layer_faults] pins in all" : ""}]" :
      "[dict size $pins] signal pins on the layers of $reference_name ([join [lmap {layer count} $layer_counts {string cat "$layer $count"}] {, }])"}]

    # Spare share
    # The share may move with the standard cell count, which repairs change.
    set share_tolerance 0.05
    lassign [dict get $order_view(layout) spares] gates clusters standard misnamed
    lassign [dict get $order_view(reference) spares] reference_gates reference_clusters reference_standard reference_misnamed
    set share [expr {$standard ? 100.0 * $gates / $standard : 0.0}]
    set reference_share [expr {$reference_standard ? 100.0 * $reference_gates / $reference_standard : 0.0}]
    set share_ok [expr {$gates == $reference_gates && $clusters == $reference_clusters && $standard > 0 &&
                        $reference_standard > 0 && abs($share - $reference_share) <= $share_tolerance &&
                        [llength $misnamed] == 0 && [llength $reference_misnamed] == 0}]
    set detail [format "%d spare gates in %d clusters, %.3f %% of %d standard cells, %s %d in %d, %.3f %% of %d (within %.2f points)" \
      $gates $clusters $share $standard $reference_name $reference_gates $reference_clusters $reference_share \
      $reference_standard $share_tolerance]
    if {[llength $misnamed] || [llength $reference_misnamed]} {
      append detail ", misnamed: [join [lrange [concat $misnamed $reference_misnamed] 0 3] {, }]"
    }
    verdict spare_share $share_ok $detail
  }
}

# Flow settings
# An outline taken from an area limit must fit it at the set height; the
# sizing target then plays no part.
if {[info exists outline_area_limit]} {
  set sizing_ok [expr {$outline_height ne "" && $outline_aspect * $outline_height * $outline_height <= $outline_area_limit}]
  set sizing [format "outline from the area limit of %.0f um2" $outline_area_limit]
} else {
  set sizing_ok [expr {100.0 * $target_utilization >= $utilization_low && 100.0 * $target_utilization <= $utilization_high}]
  set sizing [format "sizing for %.0f %%" [expr {100.0 * $target_utilization}]]
}
set settings_ok [expr {$macro_halo >= $halo_target && $tile_channel >= $tile_channel_target &&
                       $scan_chain_count == $chain_target && $outline_aspect == $aspect_target &&
                       $notch_width_share == $notch_width_target && $notch_height_share == $notch_height_target &&
                       $sizing_ok}]
verdict settings $settings_ok [format "halo %.1f um, tile channel %.1f um, %d chains, %s" \
  $macro_halo $tile_channel $scan_chain_count $sizing]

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
