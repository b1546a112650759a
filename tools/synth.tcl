# Synthesis of the FEC block: gatesyn tools/synth.tcl [out=DIR] [lanes=N] [files=LIST] [top=NAME] [sdc=FILE]

set root [file normalize [file join [file dirname [info script]] ..]]
set options [dict create out build/synth lanes "" files rtl/files.f top fec sdc constraints/fec_func.sdc]
foreach word $argv {
  lassign [split $word =] key value
  if {![dict exists $options $key]} {
    error "unknown argument $word"
  }
  dict set options $key $value
}
set out [file normalize [file join $root [dict get $options out]]]
file mkdir $out
set_thread_count 8

# Libraries at the slow corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries \
    $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  if {$flavour eq "LVT"} {
    lappend libraries $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
foreach macro $macros {
  lappend libraries $kit/$macro.lib
}
read_liberty $libraries

# Flops must have a scan twin for the later swap to SDFH, and the fractional
# drive cells are barred as in the kit's layout flow.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Sources
set sources {}
set list_file [file join $root [dict get $options files]]
set handle [open $list_file]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {(//|#).*} $line ""]]
  if {$line eq ""} {
    continue
  }
  lappend sources [file join $root $line]
}
close $handle
set include [file join $root rtl]
set arguments [list -I $include]
if {[dict get $options lanes] ne ""} {
  read_rtl -parameter LANES=[dict get $options lanes]
  lappend arguments -G LANES=[dict get $options lanes]
}
read_rtl -top [dict get $options top] -include $include $sources

# Libraries and sources as read, for the equivalence reference
set handle [open $out/libraries.txt w]
puts $handle [join $libraries \n]
close $handle
set handle [open $out/sources.f w]
puts $handle [join [concat $arguments $sources] \n]
close $handle

# Registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register-level clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Constraints of functional mode
read_sdc -read_dir /opt/signoff [file join $root [dict get $options sdc]]

# Build
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/[dict get $options top].v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
write_register_record -flat $out/registers.tsv
