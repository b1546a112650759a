# Where the clock insertion delay goes, at SS with extracted parasitics

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set def_file $build_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
if {![info exists ::env(SPEF)]} {
  error "give the SS parasitics of the layout as SPEF"
}
set output_file $report_dir/clock_latency.txt
if {[info exists ::env(OUTPUT)]} {
  set output_file $::env(OUTPUT)
}

read_libraries
read_def $def_file
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/fec_func.sdc

set block [ord::get_db_block]

proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc stage_kind {name master} {
  if {$name eq "clock_trunk"} {
    return trunk
  }
  if {$name eq "clock_root"} {
    return root
  }
  if {[regexp {^u_[a-z_]+\.u_clock_gate\.u_cell$} $name] || [string match {u_conv.u_lane_gate*.u_cell} $name]} {
    return "unit gate"
  }
  if {[string match ICG* $master]} {
    return "enable gate"
  }
  if {[string match *core_clk* $name]} {
    return "port buffer"
  }
  return buffer
}

# Clock path of a register, from the port down
proc clock_path {flop} {
  set stages {}
  set iterm [$flop findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set input_iterm [$inst findITerm $input]
    set stages [linsert $stages 0 [list $inst $master $input_iterm $driver [llength [$net getITerms]]]]
    set iterm $input_iterm
  }
  return $stages
}

proc describe_path {channel flop} {
  set total [rise_arrival [get_pins [[$flop findITerm CLK] getName]]]
  puts $channel [format "%-44s %-22s %6s %7s %7s %7s" stage cell fanout wire cell arrival]
  set previous 0.0
  set sums [dict create]
  set levels [dict create]
  foreach stage [clock_path $flop] {
    lassign $stage inst master input_iterm output_iterm fanout
    set name [$inst getName]
    set at_input [rise_arrival [get_pins [$input_iterm getName]]]
    set at_output [rise_arrival [get_pins [$output_iterm getName]]]
    set kind [stage_kind $name $master]
    dict incr levels $kind
    if {![dict exists $sums $kind]} {
      dict set sums $kind 0.0
    }
    dict set sums $kind [expr {[dict get $sums $kind] + $at_output - $previous}]
    puts $channel [format "%-44s %-22s %6d %7.1f %7.1f %7.1f" [string range $name 0 43] \
      [string map {_ASAP7_75t ""} $master] [expr {$fanout - 1}] [expr {$at_input - $previous}] \
      [expr {$at_output - $at_input}] $at_output]
    set previous $at_output
  }
  dict set sums "last wire" [expr {$total - $previous}]
  puts $channel [format "%-44s %-22s %6s %7.1f %7s %7.1f" [$flop getName] register "" \
    [expr {$total - $previous}] "" $total]
  puts $channel "by kind (cell and the wire into it, ps; levels):"
  dict for {kind value} $sums {
    set level_count [expr {[dict exists $levels $kind] ? [dict get $levels $kind] : ""}]
    puts $channel [format "  %-12s %7.1f  %s" $kind $value $level_count]
  }
}

# Latency of every register
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend arrivals [list [rise_arrival $pin] $inst]
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
if {$count == 0} {
  error "found no register clock pins"
}
set sum 0.0
foreach item $arrivals {
  set sum [expr {$sum + [lindex $item 0]}]
}
set median [lindex $arrivals [expr {$count / 2}]]
set deepest [lindex $arrivals end]

# Unit gates: registers under each, their latency and depth
set under [dict create]
foreach item $arrivals {
  lassign $item arrival flop
  set gate other
  set depth 0
  foreach stage [clock_path $flop] {
    set name [[lindex $stage 0] getName]
    if {[stage_kind $name [lindex $stage 1]] eq "unit gate"} {
      set gate $name
      set depth 0
    } else {
      incr depth
    }
  }
  dict lappend under $gate [list $arrival $depth]
}

set channel [open $output_file w]
puts $channel "Clock latency at SS (rise, ps) from [file tail $def_file] and [file tail $::env(SPEF)]"
puts $channel [format "registers %d, mean %.1f, min %.1f, median %.1f, max %.1f" $count \
  [expr {$sum / $count}] [lindex $arrivals 0 0] [lindex $median 0] [lindex $deepest 0]]
puts $channel ""
puts $channel [format "%-34s %8s %8s %8s %8s %10s" "unit gate" registers mean min max "cells below"]
dict for {gate items} $under {
  set values [lmap item $items {lindex $item 0}]
  set depths [lmap item $items {lindex $item 1}]
  puts $channel [format "%-34s %8d %8.1f %8.1f %8.1f %5d-%-4d" $gate [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
puts $channel ""
puts $channel "Deepest register"
describe_path $channel [lindex $deepest 1]
puts $channel ""
puts $channel "Median register"
describe_path $channel [lindex $median 1]
close $channel
puts [exec cat $output_file]
