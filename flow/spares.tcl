# Spare cells: clusters of fixed gates, tied low, for later fixes in metal alone

source [file join [file dirname [info script]] settings.tcl]

read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[llength $spare_cluster] == 0} {
  error "level $level keeps no spare cells"
}

# Cluster contents
# One row of abutted cells: the gates in the order of the settings, with
# the TIELO in the middle to keep its net short, and the TIEHI at the end.
set gates {}
foreach {function master_name count} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for the spare $function"
  }
  for {set index 1} {$index <= $count} {incr index} {
    lappend gates [list ${function}_$index $master]
  }
}
set ties {}
foreach {function master_name} $spare_ties {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for the spare $function"
  }
  dict set ties $function $master
}
set middle [expr {[llength $gates] / 2}]
set members [concat [lrange $gates 0 [expr {$middle - 1}]] [list [list tielo [dict get $ties tielo]]] \
                    [lrange $gates $middle end] [list [list tiehi [dict get $ties tiehi]]]]
set cluster_width 0
foreach member $members {
  incr cluster_width [[lindex $member 1] getWidth]
}

# Rows
set rows [dict create]
set row_base ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  dict lappend rows $bottom [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient] \
    [[$row getSite] getWidth] [$row getName]]
  if {$row_base eq "" || $bottom < $row_base} {
    set row_base $bottom
    set row_step [[$row getSite] getHeight]
  }
}

# Occupied stretches of each row
proc occupy {x0 y0 x1 y1 name} {
  global occupied row_base row_step
  set step [expr {max(0, ($y0 - $row_base) / $row_step)}]
  for {set bottom [expr {$row_base + $step * $row_step}]} {$bottom < $y1} {incr bottom $row_step} {
    if {$bottom + $row_step > $y0} {
      dict lappend occupied $bottom [list $x0 $x1 $name]
    }
  }
}

# Placed cells (taps, end caps, macros), the macro halos and the placement
# blockages
proc keep_outs {} {
  global block occupied
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    set halo [$inst getHalo]
    if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
      occupy [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] "halo of [$inst getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
  }
}

proc free_stretches {bottom x_low x_high} {
  global occupied
  set taken {}
  if {[dict exists $occupied $bottom]} {
    set taken [lsort -integer -index 0 [dict get $occupied $bottom]]
  }
  set free {}
  set start $x_low
  foreach stretch $taken {
    lassign $stretch x0 x1
    if {$x0 > $start} {
      lappend free [list $start [expr {min($x0, $x_high)}]]
    }
    set start [expr {max($start, $x1)}]
    if {$start >= $x_high} {
      break
    }
  }
  if {$start < $x_high} {
    lappend free [list $start $x_high]
  }
  return $free
}

# Nearest free, site-aligned place for a cluster centred on x y; returns
# the lower left corner, the orientation, the row and the distance.
proc nearest_place {x y width} {
  global rows row_step
  set bottoms [lsort -real -index 1 [lmap bottom [dict keys $rows] {
    list $bottom [expr {abs($bottom + $row_step / 2.0 - $y)}]}]]
  set best ""
  foreach item $bottoms {
    lassign $item bottom dy
    if {$best ne "" && $dy >= [lindex $best 4]} {
      break
    }
    foreach piece [dict get $rows $bottom] {
      lassign $piece x_low x_high origin orient site row_name
      foreach stretch [free_stretches $bottom $x_low $x_high] {
        lassign $stretch start end
        set first [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
        set last [expr {$origin + int(floor(double($end - $width - $origin) / $site)) * $site}]
        if {$first > $last} {
          continue
        }
        set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
        set left [expr {min(max($left, $first), $last)}]
        set distance [expr {abs($left + $width / 2.0 - $x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 4]} {
          set best [list $left $bottom $orient $row_name $distance]
        }
      }
    }
  }
  return $best
}

# Grid of cluster centres
# Ray casting against the die polygon leaves out the centres in the notch.
set points [[$block getDieAreaPolygon] getPoints]
proc inside_outline {x y} {
  global points
  set inside 0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set die [$block getDieArea]
lassign $spare_grid columns grid_rows
set pitch_x [expr {double([$die dx]) / $columns}]
set pitch_y [expr {double([$die dy]) / $grid_rows}]
set centres {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$die xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$die yMin] + ($grid_row + 0.5) * $pitch_y}]
    if {[inside_outline $x $y]} {
      lappend centres [list $x $y]
    }
  }
}

# Clusters
keep_outs
set table {}
set cluster 0
foreach centre $centres {
  incr cluster
  lassign $centre x y
  set place [nearest_place $x $y $cluster_width]
  if {$place eq ""} {
    error "no room for spare cluster $cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  lassign $place left bottom orient row_name distance
  set prefix [format spare_%02d $cluster]

  set low [odb::dbNet_create $block ${prefix}_low]
  set cursor $left
  set cells {}
  foreach member $members {
    lassign $member function master
    set inst [odb::dbInst_create $block $master ${prefix}_$function]
    $inst setOrient $orient
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    if {$function eq "tielo"} {
      [$inst findITerm L] connect $low
    } elseif {$function ne "tiehi"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    lappend cells $inst
  }

  # Flags go on once the pins are connected, which dont_touch would bar.
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  occupy $left $bottom $cursor [expr {$bottom + $row_step}] $prefix
  lappend table [format "%-9s %8.2f %8.2f   %8.2f %8.2f  %-3s %-12s %6.2f" $prefix \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {($left + $cursor) / 2.0 / $dbu}] \
    [expr {($bottom + $row_step / 2.0) / $dbu}] $orient $row_name [expr {$distance / $dbu}]]
}
global_connect

set gate_count [expr {$cluster * [llength $gates]}]
puts "spare cells: $cluster clusters of [llength $members] cells, $gate_count gates and [expr {$cluster * 2}] ties,\
  [format %.2f [expr {double($cluster_width) / $dbu}]] um wide each"
puts [format "%-9s %17s   %17s  %-3s %-12s %6s" cluster "grid centre (um)" "placed centre (um)" "" row moved]
puts [join $table \n]

# Overlap check
# Every placed cell, halo and blockage again, now with the spares. A spare
# must lie on a row, on its sites and in its orientation, and touch nothing.
keep_outs
set faults {}
dict for {bottom stretches} $occupied {
  set spare_end ""
  set other_end ""
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch x0 x1 name
    set spare [string match spare_* $name]
    set against [expr {$spare ? [list $spare_end $other_end] : [list $spare_end]}]
    foreach end $against {
      if {$end ne "" && $x0 < [lindex $end 0]} {
        lappend faults "$name overlaps [lindex $end 1]"
      }
    }
    if {$spare && ($spare_end eq "" || $x1 > [lindex $spare_end 0])} {
      set spare_end [list $x1 $name]
    } elseif {!$spare && ($other_end eq "" || $x1 > [lindex $other_end 0])} {
      set other_end [list $x1 $name]
    }
  }
}
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_cells
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows [$box yMin]]} {
    foreach piece [dict get $rows [$box yMin]] {
      lassign $piece x_low x_high origin orient site
      if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && ([$box xMin] - $origin) % $site == 0 &&
          [$inst getOrient] eq $orient} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    lappend faults "[$inst getName] is off the rows' sites"
  }
  if {![$inst isFixed] || ![$inst isDoNotTouch]} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
  }
}
if {$spare_cells != $cluster * [llength $members]} {
  lappend faults "found $spare_cells spare cells"
}
if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] faults in the spare placement"
}
puts "spare placement: $spare_cells cells on the rows' sites, none overlapping"

write_stage spares
