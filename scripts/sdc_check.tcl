# Constraint check on the synthesized netlist, ideal clocks at SS
# Environment: NETLIST, LIBRARIES (a file with one Liberty a line), MODE (func or shift), SDC (optional)

set handle [open $::env(LIBRARIES)]
foreach library [split [string trim [read $handle]] \n] {
  read_liberty $library
}
close $handle
read_verilog $::env(NETLIST)
link_design fec

# Constraints, with every message that they raise
set mode $::env(MODE)
set sdc constraints/fec_$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set result [with_output_to_variable text [list read_sdc $sdc]]
puts $text
set problems [regexp -all -line {^(Warning|Error)} $text]
if {$result ne ""} {
  puts "read_sdc: $result"
  incr problems
}

# OpenSTA passes no rising edge through an integrated clock gate whose test
# enable is held at 1, so in shift mode every register behind a gate is left
# untimed. Those endpoints are counted apart, and sign-off times them.

# True when the clock of an instance passes a clock gate whose test enable is held high
proc behind_open_gate {instance} {
  set clock_pin [lindex [get_pins -quiet -of_objects $instance -filter "name =~ *clk || name == CLK"] 0]
  while {[llength $clock_pin]} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {![llength $driver]} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set test_pin [get_pins -quiet -of_objects $cell -filter "name == SE"]
    if {[llength $test_pin] && [sta::pin_sim_logic_value $test_pin] eq "1"} {
      return 1
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK || name == A"]
  }
  return 0
}

# True when an endpoint is untimed only for such gates: its own register is
# behind one, or every startpoint of its fan-in is
proc untimed_by_open_gates {pin} {
  if {[behind_open_gate [get_cells -of_objects $pin]]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start is_port] || ![behind_open_gate [get_cells -of_objects $start]]} {
      return 0
    }
  }
  return 1
}

# Unclocked registers, unconstrained endpoints, loops and the rest
with_output_to_variable setup {check_setup -verbose}
set excused 0
set kept {}
set section ""
foreach line [split $setup \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set section unconstrained
    continue
  }
  if {[regexp {^\S} $line]} {
    set section other
    lappend kept $line
    continue
  }
  if {$section eq "unconstrained" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] && [untimed_by_open_gates $pin]} {
      incr excused
      continue
    }
    lappend kept "unconstrained endpoint [string trim $line]"
    continue
  }
  if {[string trim $line] ne ""} {
    lappend kept $line
  }
}
puts "check_setup -verbose ($mode):"
puts "  $excused endpoints behind clock gates held open by their test enable"
if {[llength $kept]} {
  puts [join $kept \n]
  incr problems [llength $kept]
} else {
  puts "  nothing else"
}

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {$problems} {
  puts "sdc_check: $problems problems in mode $mode"
  exit 1
}
puts "sdc_check: mode $mode clean"
