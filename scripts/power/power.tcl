# Power of one bench run at TT from its pin activity
# Environment: RUN, NETLIST, ACTIVITY, OUT; optional SPEF, DEF, SDC, TOP, SCOPE

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $script_dir]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "power: $name is not set"
    exit 1
  }
  return $default
}

set run [setting RUN]
set netlist [setting NETLIST]
set activity [setting ACTIVITY]
set out_dir [setting OUT]
set sdc_file [setting SDC $project_dir/constraints/fec_func.sdc]
set top_name [setting TOP fec]
set scope [setting SCOPE $top_name]
set spef_file [setting SPEF none]
set def_file [setting DEF none]
foreach file [list $netlist $activity $sdc_file] {
  if {![file readable $file]} {
    puts "power: cannot read $file"
    exit 1
  }
}
file mkdir $out_dir

# Kit views at TT, 0.7 V and 25 C
# The macros have a single typical view. The standard cells are read first,
# so that their ps and fF stay the units of the session.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach flavour {LVT RVT SLVT} {
  foreach file [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                     OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
                     SEQ_${flavour}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Design and constraints
read_verilog $netlist
link_design $top_name
read_sdc $sdc_file

# Once the clock port drives buffers alone, the tree is built, and the clock
# pins see its slews rather than those of an ideal clock.
set clock_loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set tree_built [expr {[llength $clock_loads] > 0}]
foreach pin $clock_loads {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    set tree_built 0
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# Parasitics
# An extracted SPEF is used where there is one. Otherwise the placement of
# the same netlist gives estimated wires, and without either only pin loads
# count.
if {$spef_file ne "none"} {
  read_spef $spef_file
  set parasitics "extracted"
} elseif {$def_file ne "none"} {
  read_def -incremental $def_file
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  set parasitics "none (pin loads only)"
}

# Activity
read_saif -scope $scope $activity
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    incr annotated $count
  }
}
if {$annotated == 0} {
  puts "power: $activity annotated no pin"
  exit 1
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# Power by group
report_power -digits 6 > $out_dir/$run.report.txt
set handle [open $out_dir/$run.report.txt]
set groups {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
  }
}
close $handle
if {[dict size $groups] != 6} {
  puts "power: the power report of $run is incomplete"
  exit 1
}

# Power of each instance, for the breakdown by unit
report_power -instances [get_cells *] -digits 9 > $out_dir/$run.instances.txt

set summary [open $out_dir/$run.power.txt w]
puts $summary "run $run"
puts $summary "netlist [file normalize $netlist]"
puts $summary "parasitics $parasitics"
puts $summary "clocks $clocks"
puts $summary "annotated_pins $annotated"
puts $summary "unannotated_pins $unannotated"
puts $summary [format "coverage_pct %.2f" $coverage]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  foreach kind {internal switching leakage total} {
    puts $summary [format "%s_%s_w %.6e" [string tolower $group] $kind [dict get $groups $group $kind]]
  }
}
close $summary
puts "power: $run written to $out_dir, [format %.1f $coverage]% of pins annotated, parasitics $parasitics, $clocks clocks"
