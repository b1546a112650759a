# ECO 2: layout revision code from spare tie cells, in metal only, on the derivative's routed database

source [file join [file dirname [info script]] settings.tcl]

set start final
if {[info exists ::env(E2_START)]} {
  set start $::env(E2_START)
}
set base_dir $build_dir
set build_dir $project_dir/build/fec16_eco2/layout
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

source $project_dir/tools/router_steps.tcl

read_scene_libraries
read_db $base_dir/$start.odb
protect_scan_enable
set block [ord::get_db_block]

# Revision code
# Status bits 63:56 leave the status FIFO, whose constant bits synthesis
# keeps as flops, each with a tie cell of its own at D. A bit set in the
# revision takes its four flops onto the nearest free spare TIEHI.
set layout_revision 1
set revision_bits 8
set revision_lsb 56
set packet_width 64
set fifo_depth 4
set spare_tie_high_pattern spare_*_tiehi

# Base layers before the change
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}
set cells_before [base_layers]

if {$start eq "final"} {
  set ::clock_tree_built 1
  define_scenes
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers
  router_set_extraction_rules $platform_dir/rcx_patterns.rules
  router_extract_for_timing
  set slack_before [report_scenes]
  puts "before ECO 2\n$slack_before"
  global_route -start_incremental
}

# Free TIEHI cells of the spare clusters
set free_ties {}
foreach inst [$block getInsts] {
  if {[string match $spare_tie_high_pattern [$inst getName]] && [[$inst findITerm H] getNet] eq "NULL"} {
    lappend free_ties $inst
  }
}
if {[llength $free_ties] == 0} {
  error "no free spare TIEHI in the layout"
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set changes {}
set new_nets {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  if {!(($layout_revision >> $bit) & 1)} {
    continue
  }
  for {set entry 0} {$entry < $fifo_depth} {incr entry} {
    set index [expr {$entry * $packet_width + $revision_lsb + $bit}]
    set name "u_egress.status_fifo_q\[$index\]\$_DFFE_PP_"
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "no flop $name"
    }

    # The old constant is a tie cell that drives this D alone.
    set data [$flop findITerm D]
    set old_net [$data getNet]
    set drivers [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set old_tie [[lindex $drivers 0] getInst]
    if {[llength [$old_net getITerms]] != 2 || ![string match TIELO* [[$old_tie getMaster] getName]]} {
      error "$name/D is not on a tie-low net of its own"
    }

    set nearest ""
    foreach tie $free_ties {
      if {$nearest eq "" || [distance $tie $flop] < [distance $nearest $flop]} {
        set nearest $tie
      }
    }
    # Spares are dont-touch, so that no repair takes them; the change
    # lifts that only while it connects one.
    set output [$nearest findITerm H]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco2_revision_[llength $new_nets]]
      $nearest setDoNotTouch 0
      $output connect $net
      $nearest setDoNotTouch 1
      lappend new_nets $net
    }

    set old_net_name [$old_net getName]
    odb::dbNet_destroy $old_net
    $data connect $net
    lappend changes [format "%-36s %-22s %-26s %-18s %6.1f um" $name $old_net_name \
      [$old_tie getName] [$nearest getName] [distance $nearest $flop]]
  }
}

set handle [open $report_dir/eco2_changes.txt w]
puts $handle [format "%-36s %-22s %-26s %-18s %s" flop "removed net" "tie left free" "spare used" distance]
puts $handle [join $changes \n]
puts $handle "new nets: [lmap net $new_nets {$net getName}]"
close $handle
set used_spares [lsort -unique [lmap net $new_nets {
  lmap iterm [$net getITerms] {expr {[string match spare_* [[$iterm getInst] getName]] ? [[$iterm getInst] getName] : [continue]}}}]]
set handle [open $report_dir/eco2_spares_used.txt w]
puts $handle [join [concat {*}$used_spares] \n]
close $handle
puts "revision $layout_revision: [llength $changes] flops on [llength $new_nets] spare TIEHI"
puts [join $changes \n]

# Route
# Only the new nets are routed; the old tie nets went with their wires.
if {$start eq "final"} {
  global_route -end_incremental -verbose
  detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $report_dir/eco2_route_drc.rpt -verbose 1
  router_check_routes $report_dir/eco2_drc.rpt
  set wiring_faults [router_check_wiring]
  set antenna_violations [check_antennas -report_file $report_dir/eco2_antenna.rpt]
}

# Every cell, fill included, keeps its master, place and orientation.
set cells_after [base_layers]
if {$cells_after ne $cells_before} {
  set moved 0
  foreach before $cells_before after $cells_after {
    if {$before ne $after} {
      puts "changed: $before -> $after"
      if {[incr moved] > 10} {
        break
      }
    }
  }
  error "the base layers changed"
}
puts "base layers: [llength $cells_after] cells, none added, removed, moved or resized"

if {$start ne "final"} {
  write_verilog $build_dir/place_eco2.v
  write_def $build_dir/place_eco2.def
  puts "after ECO 2 on $start\n[llength $changes] flops rewired"
  exit 0
}

write_stage final
write_verilog $build_dir/final.v

# Timing of the result
router_extract_for_timing
set timing $report_dir/eco2_timing.txt
set handle [open $timing w]
puts $handle "before\n$slack_before\nafter\n[report_scenes]"
puts $handle "wiring faults $wiring_faults"
puts $handle "antenna violations $antenna_violations"
close $handle
tee -quiet -file $timing -append {report_tns -digits 1}
tee -quiet -file $timing -append {report_tns -min -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay max -group_path_count 5 -scenes func_slow -digits 1}
tee -quiet -file $timing -append {report_checks -path_delay min -group_path_count 5 -scenes func_fast -digits 1}
puts "after ECO 2\n[report_scenes]\nwiring faults $wiring_faults, antenna violations $antenna_violations"
