# Macro placement: tile store in the upper arm, maps, queue and row pass in the lower arm

source [file join [file dirname [info script]] settings.tcl]

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step {direction down}} {
  if {$direction eq "up"} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Every macro stands upright, on the site grid and on a row edge where the
# M4 tracks meet its pins. The pins of all three masters lie on their left
# edge on M4, so R0 faces them left and MY right.
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set pin_layer [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
set row_step [expr {round($row_height * $dbu)}]
set macro_step [expr {double($row_step * $track_pitch / [gcd $row_step $track_pitch]) / $dbu}]

proc put_macro {inst x y orient {direction down}} {
  global dbu site_width macro_step macro_halo
  set x [snap $x $site_width]
  set y [snap $y $macro_step $direction]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "%-45s %-4s at (%7.3f, %7.3f)" [$inst getName] $orient $x $y]
}

# Core edges and the inner corner of the L
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set notch_left ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_left [expr {double($x) / $dbu - $core_margin}]
    set notch_bottom [expr {double($y) / $dbu - $core_margin}]
  }
}
if {$notch_left eq ""} {
  error "the die has no inner corner"
}
set pin_gap [expr {2 * $macro_halo}]

# Tile store
# Two facing pairs against the top edge, one per tile buffer. The even word
# SRAM faces right (MY) and the odd one left (R0) into a shared channel for
# both macros' registers and hold buffers.
set x $core_left
foreach buffer {0 1} {
  set even [find_macro fakeram_256x128 "*u_tile_store*u_buffer${buffer}_even*"]
  set odd [find_macro fakeram_256x128 "*u_tile_store*u_buffer${buffer}_odd*"]
  lassign [macro_size $even] width height
  set y [expr {$core_top - $height}]
  put_macro $even $x $y MY
  put_macro $odd [expr {$x + $width + $pin_gap + $tile_channel}] $y R0
  set x [expr {$x + 2 * $width + $pin_gap + $tile_channel + $macro_halo}]
}

# Lower arm
# The row-pass SRAM stands in the lower right corner with its pins facing
# left along the arm. The two map SRAMs hang from the notch edge as a facing
# pair and take the width that is left. The arm is too narrow for a third
# pin channel, so the queue's register file stands just left of the inner
# corner, back to back with the maps, with its pins toward the lanes and
# the ingress.
set row_pass [find_macro fakeram_256x128 "*u_conv*u_row_pass_buffer*"]
lassign [macro_size $row_pass] width height
set row_pass_left [snap [expr {$core_right - $width}] $site_width]
put_macro $row_pass $row_pass_left $core_bottom R0 up

set queue [find_macro fakeregfile_128x64 "*u_shot_queue*u_queue_memory*"]
lassign [macro_size $queue] width height
put_macro $queue [expr {$notch_left - $width}] [expr {$notch_bottom - $height}] R0

set map0 [find_macro fakeram_256x64 "*u_map_store*u_map0*"]
set map1 [find_macro fakeram_256x64 "*u_map_store*u_map1*"]
lassign [macro_size $map0] width height
set map0_left [expr {$notch_left + $macro_halo}]
set map1_left [snap [expr {$row_pass_left - $pin_gap - $row_pass_channel - $width}] $site_width]
set map_channel [expr {$map1_left - $map0_left - $width - $pin_gap}]
if {$map_channel < $least_map_channel} {
  error [format "map channel of %.1f um is under %.1f um" $map_channel $least_map_channel]
}
set y [expr {$notch_bottom - $height}]
put_macro $map0 $map0_left $y MY
put_macro $map1 $map1_left $y R0
puts [format "map channel %.2f um" $map_channel]

set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    puts "unplaced macro [$inst getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced macros have no rule"
}

write_stage macros
