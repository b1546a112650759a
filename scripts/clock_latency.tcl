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
read_sdc $sdc_file

proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Clock path into a pin, from the port down: one item for each cell,
# {name master input_pin output_pin fanout}. Paths are kept by net.
set paths [dict create]

proc clock_path {pin} {
  global paths
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set key [get_full_name $net]
  if {[dict exists $paths $key]} {
    return [dict get $paths $key]
  }
  set path {}
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set input_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set input [get_pins -of_objects $cell -filter "lib_pin_name==$input_name"]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    set path [concat [clock_path $input] [list [list [get_full_name $cell] $master $input $driver $fanout]]]
  }
  dict set paths $key $path
  return $path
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
  return buffer
}

# A register's path in segments: port to root, root to its unit gate (or
# the rest on the free clock), the unit gate's subtree down to the enable
# gate, and the enable gate's own subtree.
proc describe_path {channel clock_pin} {
  set total [rise_arrival $clock_pin]
  set path [clock_path $clock_pin]
  set kinds [lmap stage $path {stage_kind [lindex $stage 0] [lindex $stage 1]}]
  set gated [expr {"unit gate" in $kinds}]

  puts $channel [format "%-44s %-22s %6s %7s %7s %7s" stage cell fanout wire cell arrival]
  set segment "port to root"
  set previous 0.0
  set sums [dict create]
  set levels [dict create]
  set order {}
  foreach stage $path kind $kinds {
    lassign $stage name master input_pin output_pin fanout
    set at_input [rise_arrival $input_pin]
    set at_output [rise_arrival $output_pin]
    if {![dict exists $sums $segment]} {
      dict set sums $segment 0.0
      dict set levels $segment 0
      lappend order $segment
    }
    dict set sums $segment [expr {[dict get $sums $segment] + $at_output - $previous}]
    dict incr levels $segment
    puts $channel [format "%-44s %-22s %6d %7.1f %7.1f %7.1f" [string range $name 0 43] \
      [string map {_ASAP7_75t ""} $master] $fanout [expr {$at_input - $previous}] \
      [expr {$at_output - $at_input}] $at_output]
    set previous $at_output
    switch -- $kind {
      root {
        set segment [expr {$gated ? "root to unit gate" : "root to register, free clock"}]
      }
      "unit gate" {
        set segment "unit gate subtree"
      }
      "enable gate" {
        set segment "enable gate subtree"
      }
    }
  }
  puts $channel [format "%-44s %-22s %6s %7.1f %7s %7.1f" [get_full_name [get_cells -of_objects $clock_pin]] register "" \
    [expr {$total - $previous}] "" $total]
  puts $channel "by segment, each with the wire into its cells (ps, cells):"
  foreach segment $order {
    puts $channel [format "  %-30s %7.1f  %2d" $segment [dict get $sums $segment] [dict get $levels $segment]]
  }
  puts $channel [format "  %-30s %7.1f" "wire to the register" [expr {$total - $previous}]]
}

# Latency of every register
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend arrivals [list [rise_arrival $pin] $pin]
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
  lassign $item arrival clock_pin
  set gate other
  set depth 0
  foreach stage [clock_path $clock_pin] {
    set name [lindex $stage 0]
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
