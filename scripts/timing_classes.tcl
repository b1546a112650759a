# Setup paths of a stage's database at SS, for sorting by class
# Environment: LEVEL, STAGE (database name), SLACK_MAX (ps), OUTPUT; TREE=1
# times the built clock tree; DEF and SPEF give a routed layout and its
# extracted parasitics instead.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set slack_max $::env(SLACK_MAX)
set def_file $build_dir/$::env(STAGE).def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
set tree [expr {[info exists ::env(TREE)] && $::env(TREE) eq "1"}]
read_libraries
read_def $def_file
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# Parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  if {$tree} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -fields {input_pin fanout} -digits 1 > $::env(OUTPUT)
