# Hand-off views read back and held to the netlist's ports

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
set_thread_count 4

set script_file [file normalize [info script]]
set views_dir $level_dir/views
if {[info exists ::env(VIEWS)]} {
  set views_dir [file normalize $::env(VIEWS)]
}
set timing_mode ""
if {[info exists ::env(CHECK_MODE)]} {
  set timing_mode $::env(CHECK_MODE)
}
set def_file $build_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file [file normalize $::env(DEF)]
}
set corners {SS FF}
if {$view_name eq ""} {
  set view_name $top
}
set clock_port core_clk
set block_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer M7
set edge_tolerance 0.2

set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "pass  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

# The warnings and errors of a reading command, but for those that match
# allowed. A file that reads with a warning fails like one that doesn't read.
proc complaints {command {allowed {}}} {
  set messages ""
  if {[catch {tee -quiet -variable messages $command} error]} {
    append messages "\nERROR $error"
  }
  set found {}
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      lappend found $line
    }
  }
  return $found
}

proc first_lines {lines} {
  return [join [lrange $lines 0 2] " | "]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc distance_to_outline {box edges} {
  lassign $box x0 y0 x1 y1
  set nearest inf
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    set dx [expr {max(0, max($ex0 - $x1, $x0 - $ex1))}]
    set dy [expr {max(0, max($ey0 - $y1, $y0 - $ey1))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

proc read_text {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

# Whether the point lies inside the rectilinear polygon {x y x y ...}
proc inside_polygon {x y points} {
  set crossings 0
  foreach {xa ya} $points {xb yb} [concat [lrange $points 2 end] [lrange $points 0 1]] {
    if {$xa == $xb && $xa > $x && min($ya, $yb) < $y && $y < max($ya, $yb)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# The pieces of the grid through every corner where the rectangles and the
# polygon disagree, each as its centre and whether it lies in the polygon
proc outline_mismatches {rectangles points} {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set mismatches {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set x [expr {($xa + $xb) / 2.0}]
      set y [expr {($ya + $yb) / 2.0}]
      set covered 0
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
          set covered 1
          break
        }
      }
      set inside [inside_polygon $x $y $points]
      if {$covered != $inside} {
        lappend mismatches [list $x $y $inside]
      }
    }
  }
  return $mismatches
}

# Technology
# OpenROAD reads no second technology LEF into a loaded technology, so the
# supplement's layers go into a scratch copy of the kit's technology LEF,
# ahead of its first layer.
set supplement $views_dir/${view_name}_tech.lef
set supplement_layers {}
set technology $tech_lef
if {$timing_mode eq "" && [file readable $supplement]} {
  set added {}
  set layer ""
  foreach line [split [read_text $supplement] \n] {
    if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      lappend supplement_layers $layer
    }
    if {$layer ne ""} {
      lappend added $line
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
        set layer ""
      }
    }
  }
  set kit_lines [split [read_text $tech_lef] \n]
  set first_layer [lsearch -regexp $kit_lines {^LAYER\s}]
  set scratch_dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_views.[pid]]
  file mkdir $scratch_dir
  set technology [file join $scratch_dir [file tail $tech_lef]]
  set handle [open $technology w]
  puts -nonewline $handle [join [linsert $kit_lines $first_layer {*}$added] \n]
  close $handle
}
set problems [complaints [list read_lef $technology]]
if {$technology ne $tech_lef} {
  file delete -force [file dirname $technology]
}
if {$timing_mode eq ""} {
  set overlap_layers {}
  foreach name $supplement_layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
      lappend overlap_layers $name
    }
  }
  if {![file readable $supplement]} {
    lappend problems "no [file tail $supplement]"
  } elseif {![llength $overlap_layers]} {
    lappend problems "no layer of TYPE OVERLAP in [file tail $supplement]"
  }
  set detail {}
  if {[llength $overlap_layers]} {
    lappend detail "layer $overlap_layers of TYPE OVERLAP from [file tail $supplement], ahead of the kit's first layer"
  }
  if {[llength $problems]} {
    lappend detail [first_lines $problems]
  }
  verdict "lef technology" [expr {![llength $problems]}] [join $detail "; "]
}

# Netlist
# Its ports are the list that every other view is held to.
foreach flavour $threshold_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach file [corner_libraries SS] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
set problems [complaints [list read_verilog $views_dir/$view_name.v]]
# The kit's fill, decap and tap cells have no timing view.
lappend problems {*}[complaints [list link_design $view_name] {ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\S+ has no liberty cell}]
verdict netlist [expr {![llength $problems]}] [first_lines $problems]
if {[llength $problems]} {
  puts "check_views: $failures faults"
  exit 1
}

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
verdict ports [expr {[dict size $ports] > 0}] "[dict size $ports] in the netlist"

# Port timing of one mode
# The mode's constraints on the netlist with the SS parasitics. Every port
# but the clock and those that the mode holds by case analysis must start or
# end a constrained path with finite slack, at setup and at hold.
if {$timing_mode ne ""} {
  set sdc_file $views_dir/${view_name}_$timing_mode.sdc
  set problems [complaints [list read_spef $views_dir/${view_name}_SS.spef]]
  lappend problems {*}[complaints [list read_sdc $sdc_file]]
  set held {}
  foreach {line name} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} [read_text $sdc_file]] {
    lappend held $name
  }

  set timed 0
  set untimed {}
  set worst {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq $clock_port || $name in $held} {
      continue
    }
    set misses {}
    foreach {delay check} {max setup min hold} {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay]
      }
      if {![llength $ends] || abs([[lindex $ends 0] slack]) >= 1.0} {
        lappend misses $check
        continue
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
    if {[llength $misses]} {
      lappend untimed "$name no [join $misses /]"
    } else {
      incr timed
    }
  }

  set detail "$timed ports timed"
  if {[dict size $worst]} {
    append detail ", worst slack [join [lmap {check slack} $worst {format "%s %.1f ps" $check $slack}] {, }]"
  }
  append detail "; $clock_port is the clock"
  if {[llength $held]} {
    append detail ", [join $held {, }] held by case analysis"
  }
  if {[llength $untimed]} {
    append detail "; [llength $untimed] untimed: [first_lines $untimed]"
  }
  if {[llength $problems]} {
    append detail "; [first_lines $problems]"
  }
  verdict "ports timed $timing_mode" [expr {$timed > 0 && ![llength $untimed] && ![llength $problems]}] $detail
  puts "check_views: $failures faults"
  exit [expr {$failures > 0}]
}

# Constraints
# Each mode reads on the netlist with no warning and without the helper that
# the project's own constraints source.
dict for {mode file} $mode_sdc_files {
  set problems [complaints [list read_sdc -mode $mode $views_dir/${view_name}_$mode.sdc]]
  verdict "sdc $mode" [expr {![llength $problems]}] [first_lines $problems]
}
set helper_loaded [expr {[info commands at_mean_arrival] ne ""}]
verdict "sdc stand alone" [expr {!$helper_loaded}] [expr {$helper_loaded ? "a file sourced the helper" : "no helper sourced"}]

# Port timing
# With both modes as scenes of one session, OpenROAD lost the port loads and
# mixed the modes' case analysis, so each mode is timed in a session of its
# own.
dict for {mode file} $mode_sdc_files {
  set ::env(CHECK_MODE) $mode
  catch {exec [info nameofexecutable] -no_init -exit $script_file 2>@1} output
  unset ::env(CHECK_MODE)
  set lines [lsearch -all -inline -regexp [split $output \n] "^(pass|FAIL)  ports timed $mode "]
  if {[llength $lines] == 1} {
    puts [lindex $lines 0]
    if {[string match FAIL* [lindex $lines 0]]} {
      incr failures
    }
  } else {
    verdict "ports timed $mode" 0 "no verdict from its session: [first_lines [lrange [split [string trim $output] \n] end-2 end]]"
  }
}

# Parasitics
foreach corner $corners {
  set problems [complaints [list read_spef $views_dir/${view_name}_$corner.spef]]
  verdict "spef $corner" [expr {![llength $problems]}] [first_lines $problems]
}

# Abstract
set problems [complaints [list read_lef $views_dir/$view_name.lef]]
verdict "lef read" [expr {![llength $problems]}] [first_lines $problems]
set master [[ord::get_db] findMaster $view_name]
if {$master eq "NULL"} {
  verdict "lef macro" 0 "no macro $view_name"
  puts "check_views: $failures faults"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The die outline from the routed layout's DEF, in the LEF's units. OpenROAD
# cannot read the router's database, whose schema is newer, so the DEF that
# the router wrote beside it stands in.
set handle [open $def_file]
set def_units $dbu
set outline {}
while {[gets $handle line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    set outline [lmap value [regexp -all -inline {\-?\d+} $points] {expr {$value * $dbu / $def_units}}]
    break
  }
}
close $handle
if {![llength $outline]} {
  error "no DIEAREA in $def_file"
}
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
verdict "lef size" [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $width && [$master getHeight] == $height}] \
  "[$master getType] [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

set edges {}
if {[llength $outline] == 4} {
  lassign $outline x0 y0 x1 y1
  set outline [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
foreach {xa ya} $outline {xb yb} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
  lappend edges [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

set pin_shapes {}
set missing {}
set wrong {}
set inside {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes [list $layer $shape]
      dict lappend pin_shapes $layer $shape
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    dict set supplies $name "[llength $boxes] shapes on $layers"
    if {$layers ne $supply_layer} {
      lappend wrong "$name on $layers"
    }
    continue
  }
  if {![dict exists $ports $name]} {
    lappend wrong "$name not a port"
  } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
    lappend wrong "$name [$mterm getIoType]"
  }
  if {![llength $boxes]} {
    lappend missing "$name without shapes"
  }
  foreach box $boxes {
    set gap [expr {[distance_to_outline [lindex $box 1] $edges] / double($dbu)}]
    if {$gap > $edge_tolerance} {
      lappend inside "$name [format %.3f $gap] um"
    }
  }
}
dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
verdict "lef pins" [expr {![llength $missing] && ![llength $wrong]}] \
  "[expr {[llength [$master getMTerms]] - [dict size $supplies]}] signal pins; [first_lines [concat $missing $wrong]]"
verdict "lef pins on edges" [expr {![llength $inside]}] "within $edge_tolerance um of the outline; [first_lines $inside]"
verdict "lef supplies" [expr {[dict size $supplies] == 2}] [join [lmap {name text} $supplies {string cat "$name $text"}] ", "]

set obstruction_layers {}
set covered_pins {}
set overlap_rectangles {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend overlap_rectangles $shape
    continue
  }
  dict incr obstruction_layers $layer
  if {[dict exists $pin_shapes $layer]} {
    foreach pin [dict get $pin_shapes $layer] {
      if {[overlap $shape $pin]} {
        lappend covered_pins "$layer at $pin"
      }
    }
  }
}
verdict "lef obstructions" [expr {[lsort [dict keys $obstruction_layers]] eq [lsort $block_layers]}] \
  "layers [lsort [dict keys $obstruction_layers]]"
verdict "lef pins uncovered" [expr {![llength $covered_pins]}] [first_lines $covered_pins]

# Outline
# The OVERLAP rectangles must cover exactly the die polygon, taken from the
# lower-left corner of its bounding box.
set x_origin [tcl::mathfunc::min {*}$xs]
set y_origin [tcl::mathfunc::min {*}$ys]
set polygon [lmap {x y} $outline {list [expr {$x - $x_origin}] [expr {$y - $y_origin}]}]
set polygon [concat {*}$polygon]
set mismatches [outline_mismatches $overlap_rectangles $polygon]
set missing [llength [lsearch -all -index 2 $mismatches 1]]
set extra [llength [lsearch -all -index 2 $mismatches 0]]
verdict "lef outline" [expr {[llength $overlap_rectangles] && ![llength $mismatches]}] \
  "[llength $overlap_rectangles] OVERLAP rectangles against a die polygon of [expr {[llength $polygon] / 2}] points; $missing pieces of the die uncovered, $extra pieces outside it"

# Timing models
# Every port is a pin of the model with the netlist's direction. The clock
# is a clock pin, each other input has setup and hold arcs from it, and each
# output a clock-to-output arc.
foreach corner $corners {
  set problems [complaints [list read_liberty $views_dir/${view_name}_$corner.lib]]
  verdict "lib $corner read" [expr {![llength $problems]}] [first_lines $problems]
  set cell [lindex [get_lib_cells -quiet ${view_name}_$corner/$view_name] 0]
  if {$cell eq ""} {
    verdict "lib $corner cell" 0 "no cell $view_name in library ${view_name}_$corner"
    continue
  }

  set pins {}
  foreach pin [get_lib_pins ${view_name}_$corner/$view_name/*] {
    if {![$pin is_bus]} {
      dict set pins [get_property $pin name] $pin
    }
  }
  set missing {}
  set wrong {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[get_property [dict get $pins $name] direction] ne $direction} {
      lappend wrong "$name [get_property [dict get $pins $name] direction]"
    }
  }
  dict for {name pin} $pins {
    if {![dict exists $ports $name]} {
      lappend wrong "$name not a port"
    }
  }
  verdict "lib $corner pins" [expr {![llength $missing] && ![llength $wrong]}] \
    "[dict size $pins] pins; [first_lines [concat $missing $wrong]]"

  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    if {$from ne "NULL" && $to ne "NULL" && [$from name] eq $clock_port} {
      dict lappend roles [$to name] [$arc_set role]
    }
  }
  set unclocked {}
  dict for {name direction} $ports {
    if {$name eq $clock_port} {
      if {![dict exists $pins $name] || ![get_property [dict get $pins $name] is_register_clock]} {
        lappend unclocked "$name not a clock"
      }
      continue
    }
    set found {}
    if {[dict exists $roles $name]} {
      set found [dict get $roles $name]
    }
    if {$direction eq "input"} {
      set needed {setup hold}
    } else {
      set needed {{Reg Clk to Q}}
    }
    foreach role $needed {
      if {$role ni $found} {
        lappend unclocked "$name no $role"
      }
    }
  }
  verdict "lib $corner arcs" [expr {![llength $unclocked]}] \
    "[llength [$cell timing_arc_sets]] arc sets; [first_lines $unclocked]"
}

puts "check_views: $failures faults"
if {$failures} {
  exit 1
}
