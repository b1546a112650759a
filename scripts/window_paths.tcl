# Setup slack from the convolver's window into each lane group, at SS with extracted parasitics

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set def_file $build_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
if {![info exists ::env(SPEF)]} {
  error "give the SS parasitics of the layout as SPEF"
}
set output_file $report_dir/window_paths.txt
if {[info exists ::env(OUTPUT)]} {
  set output_file $::env(OUTPUT)
}

read_libraries
read_def $def_file
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# Window registers and each group's lane registers
set window {}
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match {u_conv.u_window.*} $name]} {
    lappend window [get_cells -of_objects $pin]
  } elseif {[regexp {^u_conv\.g_group\[(\d+)\]\.u_lane_group\.g_lane\[\d+\]\.u_lane\.(left|right)_q} $name -> group]} {
    dict lappend groups $group [get_cells -of_objects $pin]
  }
}
if {[llength $window] == 0 || [dict size $groups] == 0} {
  error "no window registers or no lane operand registers found"
}

set lines [list "Window to lane operand registers, func mode, SS, setup" \
  [format "%-6s %9s %11s  %s" group registers "slack (ps)" "worst endpoint"]]
foreach group [lsort -integer [dict keys $groups]] {
  set targets [dict get $groups $group]
  set paths [find_timing_paths -from $window -to $targets -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path from the window to group $group"
  }
  set path [lindex $paths 0]
  lappend lines [format "%-6s %9d %11.1f  %s" $group [llength $targets] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
set handle [open $output_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
