# Hand-off views of the routed block

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# The ECO's views come from its own layout folder into a folder of their own
if {[info exists ::env(LAYOUT)]} {
  set build_dir [file normalize $::env(LAYOUT)]
}
set views_dir $level_dir/views
if {[info exists ::env(VIEWS)]} {
  set views_dir [file normalize $::env(VIEWS)]
}
set work_dir $views_dir/work
file mkdir $views_dir $work_dir
if {$view_name eq ""} {
  set view_name $top
}

# Each run writes one set of views in a session of its own: without CORNER
# or MODE the netlist, abstract and parasitics, with MODE that mode's
# constraints at SS, and with CORNER that corner's timing model.
set corner ""
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set mode ""
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$corner ni {"" SS FF} || ($mode ne "" && ![dict exists $mode_sdc_files $mode]) || ($corner ne "" && $mode ne "")} {
  error "give CORNER (SS or FF), MODE ([dict keys $mode_sdc_files]) or neither, not '$corner' '$mode'"
}

# Libraries of one corner
# With both corners loaded, a model takes the slow corner's clock-to-output
# delays, and the clock arrivals that place the port delays are mixed too.
set library_corner [expr {$corner eq "" ? "SS" : $corner}]
read_lef $tech_lef
foreach flavour $threshold_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach file [corner_libraries $library_corner] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Rectangles are lists {x0 y0 x1 y1} in database units.
proc subtract {rectangles hole} {
  lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
  set pieces {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
      lappend pieces $rectangle
      continue
    }
    set low [expr {max($y0, $hole_y0)}]
    set high [expr {min($y1, $hole_y1)}]
    if {$y0 < $low} {
      lappend pieces [list $x0 $y0 $x1 $low]
    }
    if {$high < $y1} {
      lappend pieces [list $x0 $high $x1 $y1]
    }
    if {$x0 < $hole_x0} {
      lappend pieces [list $x0 $low $hole_x0 $high]
    }
    if {$hole_x1 < $x1} {
      lappend pieces [list $hole_x1 $low $x1 $high]
    }
  }
  return $pieces
}

# The pin and the stretch from it to the nearest edge of the die
proc reach_to_edge {pin edges} {
  lassign $pin x0 y0 x1 y1
  set best ""
  foreach edge $edges {
    lassign $edge edge_x0 edge_y0 edge_x1 edge_y1
    if {$edge_x0 == $edge_x1 && $y0 < $edge_y1 && $y1 > $edge_y0} {
      set distance [expr {max($edge_x0 - $x1, $x0 - $edge_x0)}]
      set reach [list [expr {min($x0, $edge_x0)}] $y0 [expr {max($x1, $edge_x0)}] $y1]
    } elseif {$edge_y0 == $edge_y1 && $x0 < $edge_x1 && $x1 > $edge_x0} {
      set distance [expr {max($edge_y0 - $y1, $y0 - $edge_y0)}]
      set reach [list $x0 [expr {min($y0, $edge_y0)}] $x1 [expr {max($y1, $edge_y0)}]]
    } else {
      continue
    }
    if {$distance >= 0 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $reach]
    }
  }
  if {$best eq ""} {
    error "no edge of the die faces the pin at $pin"
  }
  return [lindex $best 1]
}

# Pins that a port reaches through buffers and inverters alone, as a
# dict keyed by the database's pins
proc sinks_through_buffers {port} {
  global block
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
          continue
        }
        switch [$pin getIoType] {
          INPUT {incr inputs}
          OUTPUT {lappend outputs $pin}
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        if {[[lindex $outputs 0] getNet] ne "NULL"} {
          lappend nets [[lindex $outputs 0] getNet]
        }
      } else {
        dict set found $iterm [$inst getName]
      }
    }
  }
  return $found
}

proc read_file {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

if {$corner eq "" && $mode eq ""} {

  # Netlist
  write_verilog $work_dir/$top.v
  set text [read_file $work_dir/$top.v]
  regsub -line "^module $top " $text "module $view_name " text
  write_file $views_dir/$view_name.v $text

  # Outline
  # The L as its edges, and as rectangles between the heights of its corners
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $start xa ya
    lassign $end xb yb
    lappend edges [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
  }
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set outline {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x0 y0 x1 y1
      if {$x0 == $x1 && $y0 <= $low && $y1 >= $high} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline [list $left $low $right $high]
    }
  }

  # Pins
  # The router's abstract gives the pins: the signal pins on their edges, and
  # the grid's M7 straps as VDD and VSS, on which the chip's M8 straps land.
  set abstract $work_dir/abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set abstract_lines [split [read_file $abstract] \n]
  set obstruction_start [lsearch -exact $abstract_lines "  OBS"]
  if {$obstruction_start < 0} {
    error "the abstract has no obstructions to replace"
  }

  # Obstructions
  # M1 to M7 are blocked over the L, which leaves the notch to the neighbour
  # and M8 and M9 to the chip's grid. Each pin keeps one spacing of its layer
  # clear round it, and a signal pin also the stretch to its edge, because
  # the notch pins stand two tracks inside the notch edge.
  set holes {}
  foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] in {SIGNAL CLOCK}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$signal} {
          set shape [reach_to_edge $shape $edges]
        }
        lassign $shape x0 y0 x1 y1
        dict lappend holes [$layer getName] \
          [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      }
    }
  }

  # Technology supplement
  # The kit's technology LEF has no OVERLAP layer, so the layer that
  # carries the L comes in a file of its own beside the abstract.
  set overlap_layer OVERLAP
  write_file $views_dir/${view_name}_tech.lef [join [list \
    "# OVERLAP layer of the FEC block's abstract, written by flow/views.tcl" \
    "VERSION 5.8 ;" \
    "BUSBITCHARS \"\[\]\" ;" \
    "DIVIDERCHAR \"/\" ;" \
    "" \
    "LAYER $overlap_layer" \
    "  TYPE OVERLAP ;" \
    "END $overlap_layer" \
    "" \
    "END LIBRARY" \
    ""] \n]

  set lines [list "# Abstract of the FEC block at level $level, written by flow/views.tcl from the routed database." \
    "# The layer $overlap_layer is defined in ${view_name}_tech.lef."]
  foreach line [lrange $abstract_lines 0 [expr {$obstruction_start - 1}]] {
    if {![string match "#*" $line]} {
      regsub "^(MACRO|  FOREIGN) ${top}( |\$)" $line "\\1 $view_name\\2" line
      lappend lines $line
    }
  }

  # The L itself, as the union of the OVERLAP rectangles
  lappend lines "  OBS" "    LAYER $overlap_layer ;"
  foreach rectangle $outline {
    lappend lines "      RECT [join [lmap value $rectangle {microns $value}]] ;"
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set rectangles $outline
    if {[dict exists $holes $layer]} {
      foreach hole [dict get $holes $layer] {
        set rectangles [subtract $rectangles $hole]
      }
    }
    lappend lines "    LAYER $layer ;"
    foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]] {
      lappend lines "      RECT [join [lmap value $rectangle {microns $value}]] ;"
    }
  }
  lappend lines "  END" "END $view_name" "" "END LIBRARY" ""
  write_file $views_dir/$view_name.lef [join $lines \n]

  # Parasitics
  # The kit has one set of extraction rules, so one extraction gives the
  # files of both corners, and the corners differ in their cells alone.
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach {role tag} $corner_tags {
    write_spef $work_dir/${top}_$tag.spef
    set text [read_file $work_dir/${top}_$tag.spef]
    regsub -line "^\\*DESIGN \"$top\"" $text "*DESIGN \"$view_name\"" text
    write_file $views_dir/${view_name}_$tag.spef $text
  }

} elseif {$mode ne ""} {

  read_spef $work_dir/${top}_SS.spef
  set ::clock_tree_built 1
  set source_file [dict get $mode_sdc_files $mode]
  read_sdc $source_file
  set header "# Mode $mode of the FEC block at level $level, written by flow/views.tcl from [file tail $source_file] and the routed block\n"

  # Test enable
  # OpenSTA passes no rising edge through a clock gate whose SE is held at
  # 1, so with scan_en held high at its port every register behind a gate
  # goes untimed there. The file holds the scan flops' SE pins high instead
  # and leaves the gates' SE pins free. The gates are open in shift anyway,
  # so the clocks come out the same.
  if {[regexp -line {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]} [read_file $source_file]]} {
    set enable_sinks [sinks_through_buffers scan_en]
    set held {}
    foreach pin [all_registers -data_pins] {
      if {[dict exists $enable_sinks [sta::sta_to_db_pin $pin]]} {
        lappend held $pin
      }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $held
    append header "# scan_en is held high at the scan flops' SE pins, not at its port, so that OpenSTA\n" \
      "# times the registers behind the clock gates.\n"
    puts "scan_en held at [llength $held] register pins and free at [expr {[dict size $enable_sinks] - [llength $held]}] others"
  }

  # Reference register
  # The port delays count from the clock pin of a register near the mean
  # clock arrival. It is taken from the registers on ungated branches of
  # the tree, so that OpenSTA clocks it in either mode. Its distance from
  # the mean shifts every port budget, so it is held to a few ps.
  set reference_tolerance 10
  set mean [mean_clock_arrival core_clk]
  set ungated [sinks_through_buffers core_clk]
  set reference ""
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $ungated $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    tee -quiet -variable report [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
      continue
    }
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    if {$reference eq "" || $gap < $reference_gap} {
      set reference [get_full_name $pin]
      set reference_gap $gap
    }
  }
  if {$reference eq "" || $reference_gap > $reference_tolerance} {
    error "no register on an ungated branch of the tree within $reference_tolerance ps of the mean clock arrival"
  }
  puts [format "mean clock arrival at SS in mode %s: %.1f" $mode $mean]
  puts [format "reference register %s, %.1f ps from the mean" $reference $reference_gap]

  # Constraints
  # write_sdc turns the helper's reference into a plain -reference_pin,
  # which is then swapped for the chosen register, so that the file stands
  # without the helper. It also names the slow library of each driving
  # cell, which is left out, so that each corner takes its own.
  write_sdc $work_dir/${top}_$mode.sdc
  set text [read_file $work_dir/${top}_$mode.sdc]
  regsub -all -line {^# (generated-by|libraries:).*\n} $text {} text
  regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
  set chosen [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if {[llength $chosen] != 1} {
    error "the written constraints hold [llength $chosen] reference pins, not one"
  }
  set text [string map [list [lindex $chosen 0] "-reference_pin \[get_pins {$reference}\]"] $text]
  regsub -line "^current_design $top\$" $text "current_design $view_name" text
  write_file $views_dir/${view_name}_$mode.sdc "$header$text"

} else {

  read_spef $work_dir/${top}_$corner.spef
  set ::clock_tree_built 1

  # Timing model
  # The model is timed from the functional constraints without their driving
  # cells, so that the chip counts its own drivers once, and with scan_en
  # free, so that scan_en gets its setup and hold arcs. Every other arc is
  # the same as with scan_en held low. The setup and hold arcs keep the
  # block's derates, while the clock-to-output arcs are written without
  # them, and the chip's own derates then apply to those.
  set text [read_file [dict get $mode_sdc_files func]]
  regsub -all -line {^\s*(set_driving_cell|set_case_analysis)\s.*$} $text {} text
  set model_sdc $work_dir/model_$corner.sdc
  write_file $model_sdc $text
  read_sdc $model_sdc
  write_timing_model -library_name ${view_name}_$corner -cell_name $view_name $views_dir/${view_name}_$corner.lib
}
