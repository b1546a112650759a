# Timing into and out of the SRAM macros on a routed layout, at one corner

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
set_thread_count 4

set corner FF
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {FF SS}} {
  error "corner $corner is neither FF nor SS"
}
set def_file $build_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
set output_file $report_dir/macro_hold_$corner.txt
if {[info exists ::env(OUTPUT)]} {
  set output_file $::env(OUTPUT)
}

# Libraries of the corner, and the macros' single view
read_lef $tech_lef
foreach flavour $threshold_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_def $def_file

# Parasitics
# A layout without sign-off parasitics is extracted here with the kit's
# rules, which hold one corner only.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics [file normalize $::env(SPEF)]
} else {
  set spef_file [file rootname $output_file].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted with the kit's rules"
}

# The constraints carry the derates: 5% early and late, 10% on the
# macros' cell delays. They leave the macros' setup and hold checks alone.
set ::clock_tree_built 1
read_sdc $sdc_file

# Path ends give seconds, pin properties and slack queries the user unit, ps.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc clock_arrival {pin early} {
  set value [get_property $pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {double($value)}]
}

# Clock path into a pin, from the port down: {cell master input output fanout}
proc clock_path {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set input_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set input [get_pins -of_objects $cell -filter "lib_pin_name==$input_name"]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  return [concat [clock_path $input] [list [list [get_full_name $cell] $master $input $driver $fanout]]]
}

# Levels below the root, gates among them, and the wire delay summed over
# the path.
proc path_summary {pin early} {
  set levels 0
  set gates 0
  set wire 0.0
  set previous 0.0
  set below_root 0
  foreach stage [clock_path $pin] {
    lassign $stage name master input output
    set wire [expr {$wire + [clock_arrival $input $early] - $previous}]
    set previous [clock_arrival $output $early]
    if {$below_root} {
      incr levels
      if {[string match ICG* $master]} {
        incr gates
      }
    }
    if {$name eq "clock_root"} {
      set below_root 1
    }
  }
  set wire [expr {$wire + [clock_arrival $pin $early] - $previous}]
  return [list $levels $gates $wire]
}

proc print_clock_path {channel pin early} {
  puts $channel [format "  %-40s %-16s %6s %7s %7s %8s" cell master fanout wire cell arrival]
  set previous 0.0
  foreach stage [clock_path $pin] {
    lassign $stage name master input output fanout
    set at_input [clock_arrival $input $early]
    set at_output [clock_arrival $output $early]
    puts $channel [format "  %-40s %-16s %6d %7.1f %7.1f %8.1f" [string range $name 0 39] \
      [string map {_ASAP7_75t ""} $master] $fanout [expr {$at_input - $previous}] \
      [expr {$at_output - $at_input}] $at_output]
    set previous $at_output
  }
  set total [clock_arrival $pin $early]
  puts $channel [format "  %-40s %-16s %6s %7.1f %7s %8.1f" [get_full_name $pin] "" "" \
    [expr {$total - $previous}] "" $total]
}

# Hold buffers in the chains that drive a pin
proc hold_chain {pin} {
  set count 0
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      break
    }
    incr count
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return $count
}

set macros [lsort [lmap inst [get_cells -filter "ref_name=~fake*" *] {get_full_name $inst}]]
if {[llength $macros] == 0} {
  error "no SRAM macros in $def_file"
}

set channel [open $output_file w]
puts $channel "SRAM macros at $corner (ps) from [file normalize $def_file]"
puts $channel "parasitics $parasitics, constraints [file tail $sdc_file]"

if {$corner eq "FF"} {
  # Hold into each macro
  # The launch clock is early and the capture clock late; the credit is
  # the clock reconvergence pessimism removed on the shared part of the
  # tree, found beside the 8 ps hold uncertainty of both constraint files.
  puts $channel ""
  puts $channel [format "%-34s %8s %8s %6s %6s %6s %6s %7s %6s %6s" macro launch capture skew \
    credit hold data slack holdbuf levels]
  set worst {}
  set total_buffers 0
  set hold_uncertainty 8e-12
  foreach macro $macros {
    # Path ends go stale at the next timing query, so every figure is taken
    # from the end at once.
    set ends [find_timing_paths -path_delay min -to [get_cells $macro] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "no hold path into $macro"
    }
    set end [lindex $ends 0]
    set slack [$end slack]
    set capture [$end target_clk_delay]
    set hold [$end margin]
    set required [$end data_required_time]
    set arrival [$end data_arrival_time]
    set capture_pin [[$end target_clk_path] pin]
    set start_cell [get_cells -of_objects [get_property $end startpoint]]
    set credit [expr {$capture + $hold_uncertainty + $hold - $required}]

    set launch_pin [get_pins -of_objects $start_cell -filter "lib_pin_name==CLK"]
    if {[llength $launch_pin] != 1} {
      error "the hold path into $macro starts at [get_full_name $start_cell], which is no flop"
    }
    set launch [expr {[clock_arrival $launch_pin 1] * 1e-12}]
    lassign [path_summary $launch_pin 1] launch_levels
    lassign [path_summary $capture_pin 0] capture_levels

    set buffers 0
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
        incr buffers [hold_chain $pin]
      }
    }
    incr total_buffers $buffers

    puts $channel [format "%-34s %8.1f %8.1f %6.1f %6.1f %6.1f %6.1f %7.1f %6d %3d/%-3d" $macro [ps $launch] [ps $capture] \
      [ps [expr {$capture - $launch}]] [ps $credit] [ps $hold] [ps [expr {$arrival - $launch}]] [ps $slack] \
      $buffers $launch_levels $capture_levels]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $macro $launch_pin $capture_pin [get_full_name $start_cell]]
    }
  }
  puts $channel [format "hold buffers on macro inputs %d" $total_buffers]
  puts $channel "launch, capture: clock arrival at the launching flop (early) and the macro (late);"
  puts $channel "data: launch clock pin to the macro pin; levels: tree cells below the root, flop/macro"

  # Clock paths of the worst path
  lassign $worst slack macro launch_pin capture_pin start_name
  puts $channel ""
  puts $channel [format "Worst hold path %s to %s, slack %.1f" $start_name $macro [ps $slack]]
  foreach {label pin early} [list "launch (early)" $launch_pin 1 "capture (late)" $capture_pin 0] {
    lassign [path_summary $pin $early] levels gates wire
    puts $channel [format "%s: %d levels below the root, %d clock gates, %.1f of wire" $label $levels $gates $wire]
    print_clock_path $channel $pin $early
  }
} else {
  # Setup into and out of each macro
  puts $channel ""
  puts $channel [format "%-34s %10s %10s %8s" macro write read clock]
  foreach macro $macros {
    set writes [find_timing_paths -path_delay max -to [get_cells $macro] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $writes] != 1} {
      error "no setup path into $macro"
    }
    set write_slack [[lindex $writes 0] slack]
    set clock_pin [[[lindex $writes 0] target_clk_path] pin]
    set reads [find_timing_paths -path_delay max -from [get_cells $macro] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $reads] != 1} {
      error "no setup path out of $macro"
    }
    set read_slack [[lindex $reads 0] slack]
    puts $channel [format "%-34s %10.1f %10.1f %8.1f" $macro [ps $write_slack] [ps $read_slack] \
      [clock_arrival $clock_pin 0]]
  }
  puts $channel "write: worst setup into the macro; read: worst setup from it; clock: late arrival at its clock pin"
}

# Whole design
puts $channel ""
puts $channel [format "worst setup %.1f, worst hold %.1f" [worst_slack -max] [worst_slack -min]]
close $channel
puts [exec cat $output_file]
