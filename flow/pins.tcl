# Pins: ingress on the notch edge, egress on the bottom edge, clock, reset and scan on the left edge

source [file join [file dirname [info script]] settings.tcl]

read_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Inner corner of the L
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}
set die_height [microns [$die yMax]]

# Edge stretches free of macros
# The left edge below the tile store, and the bottom edge from the inner
# corner to the row-pass SRAM.
set left_top $die_height
set bottom_right [microns [$die xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box xMin]] < $core_margin + $macro_halo} {
    set left_top [expr {min($left_top, [microns [$box yMin]] - $macro_halo)}]
  }
  if {[microns [$box yMin]] < $core_margin + $macro_halo} {
    set bottom_right [expr {min($bottom_right, [microns [$box xMin]] - $macro_halo)}]
  }
}

# Pins placed by hand sit on a track of their layer, inside the die and
# against its edge. The router counts the notch as a wide obstruction, so
# pins on the notch edge stand two track pitches inside it.
proc put_pins {ports layer_name edge_x low high} {
  global block tech
  set layer [$tech findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
  set origin [microns $origin]
  set pitch [microns $pitch]
  set width [microns [$layer getWidth]]
  set length [expr {4 * $pitch}]
  set x [expr {$edge_x > 0 ? $edge_x - 2 * $pitch - $length / 2 : $length / 2}]
  set step [expr {($high - $low) / [llength $ports]}]
  set y [expr {$low + $step / 2}]
  foreach port $ports {
    set track_y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer_name -location [list $x $track_y] -pin_size [list $length $width]
    set y [expr {$y + $step}]
  }
}

# Pins of a reference layout
# A level that must take another's place copies each signal pin's layer,
# shape and place from that layout's pin stage.
proc copy_pins {def_file} {
  global block
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "no PINS section in $def_file"
  }
  set copied 0
  foreach entry [lrange [split [regsub -all -line {^\s*- } $pin_text \x01] \x01] 1 end] {
    if {[regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} \
          $entry -> name layer x0 y0 x1 y1 status x y]} {
      error "pin entry not understood in $def_file: [string range $entry 0 80]"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "reference pin $name is not a port of this design"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [microns [expr {$x + ($x0 + $x1) / 2}]] [microns [expr {$y + ($y0 + $y1) / 2}]]] \
      -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    # The database calls the DEF's FIXED status FIRM.
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    }
    incr copied
  }
  set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$copied != $ports} {
    error "$copied pins copied from $def_file for $ports signal ports"
  }
  puts "copied $copied pin places from $def_file"
}

# Order of a reference layout's pins
# The names of the reference's pins that match a pattern, from left to
# right along the edge they stand on (bottom to top on a vertical edge).
proc reference_order {def_file pattern} {
  global block
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "no PINS section in $def_file"
  }
  set places {}
  foreach entry [lrange [split [regsub -all -line {^\s*- } $pin_text \x01] \x01] 1 end] {
    if {![string match $pattern [lindex $entry 0]]} {
      continue
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W)} $entry -> status x y orient]} {
      error "pin entry not understood in $def_file: [string range $entry 0 80]"
    }
    lappend places [list [lindex $entry 0] [expr {$orient in {N S} ? $x : $y}]]
  }
  set order [lmap place [lsort -integer -index 1 $places] {lindex $place 0}]
  set ports [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]
  if {[lsort $order] ne [lsort $ports]} {
    error "pins $pattern of $def_file are not the ports $pattern of this design"
  }
  return $order
}

if {$pin_reference ne ""} {
  copy_pins $pin_reference
} else {
  # Ingress
  # The record's control bits sit at the middle of the edge, the payload
  # in bit order around them.
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^in_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  set ingress [lmap bit [lsort -integer $bits] {string cat in_data\[ $bit \]}]
  set middle [expr {[llength $ingress] / 2}]
  set ingress [linsert $ingress $middle in_valid in_ready {in_kind[0]} {in_kind[1]} in_last]
  put_pins $ingress $pin_layer_horizontal $notch_x [expr {$notch_y + 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]

  # Clock, reset and scan
  # Each chain's input and output stand together, in chain order from the
  # bottom, with the clock, reset and scan enable at the middle.
  set left_ports {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain == $scan_chain_count / 2} {
      lappend left_ports core_rst_n core_clk scan_en
    }
    lappend left_ports scan_in\[$chain\] scan_out\[$chain\]
  }
  put_pins $left_ports $pin_layer_horizontal 0 [expr {2 * $core_margin}] $left_top

  # Egress
  set_io_pin_constraint -pin_names [get_ports out_*] \
    -region bottom:[format %.3f [expr {$notch_x + 2 * $core_margin}]]-[format %.3f $bottom_right]
  if {$pin_order_reference ne ""} {
    set order [reference_order $pin_order_reference out_*]
    set_io_pin_constraint -group -order -pin_names $order
    puts "egress pins as one group in the order of $pin_order_reference: [lindex $order 0] ... [lindex $order end]"
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

write_stage pins
