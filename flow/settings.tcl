# Layout settings shared by the stages

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# Level
# The block is the level fec, built in build/. A derivative names its level
# in LEVEL: it is built in build/LEVEL/ from its own netlist, its top takes
# the level's name, and flow/levels/LEVEL.tcl, read at the end of this file,
# sets the figures that differ from the block's.
set level fec
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set top $level
set level_settings ""
if {$level eq "fec"} {
  set level_dir $project_dir/build
} else {
  set level_dir $project_dir/build/$level
  set level_settings $flow_dir/levels/$level.tcl
  if {![file readable $level_settings]} {
    error "level $level has no settings file $level_settings"
  }
}
set build_dir $level_dir/layout
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set netlist $level_dir/synth/$top.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_file $project_dir/constraints/fec_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

set_thread_count 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set threshold_flavours {L R SL}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set hold_buffer_master BUFx2_ASAP7_75t_L

proc read_libraries {} {
  global lef_dir lib_dir tech_lef macro_masters threshold_flavours
  read_lef $tech_lef
  foreach flavour $threshold_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }

  # Slow corner only: placement closes setup at SS
  foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                       OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                       SEQ_${flavour}_SS_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# Repairs leave the scan_en tree as the stitch stage builds it: a setup
# repair behind the clock tree was seen to strip its buffers.
proc protect_scan_enable {} {
  set buffers [get_cells -quiet scan_enable_tree_*]
  if {[llength $buffers] == 0} {
    error "no scan_en buffer tree to protect"
  }
  set_dont_touch $buffers
  set_dont_touch [get_nets {scan_en scan_enable_tree_*}]
  return [llength $buffers]
}

# Repairs and tie fan-out fixes leave the spare cells and their tie nets
# alone. A level without spares has nothing to protect.
proc protect_spares {} {
  global spare_cluster
  if {[llength $spare_cluster] == 0} {
    return 0
  }
  set cells [get_cells -quiet spare_*]
  if {[llength $cells] == 0} {
    error "no spare cells to protect"
  }
  set_dont_touch $cells
  set_dont_touch [get_nets spare_*_low]
  return [llength $cells]
}

set stages_before_stitch {floorplan macros pins pdn spares scan_swap place_global}
set stages_before_spares {floorplan macros pins pdn}

proc read_stage {name} {
  global build_dir stages_before_stitch stages_before_spares
  read_libraries
  read_db $build_dir/$name.odb
  if {$name ni $stages_before_stitch} {
    protect_scan_enable
  }
  if {$name ni $stages_before_spares} {
    protect_spares
  }
}

# A DEF can't hold dont_touch, so a level with spares lists the flags of
# its spare cells and tie nets beside each stage's DEF for the checks.
proc write_stage {name} {
  global build_dir spare_cluster stages_before_spares
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  if {[llength $spare_cluster] > 0 && $name ni $stages_before_spares} {
    set handle [open $build_dir/$name.spares w]
    puts $handle "# dont_touch of the spare cells and tie nets, written with $name.def by write_stage"
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        puts $handle "cell [$inst getName] [$inst isDoNotTouch]"
      }
    }
    foreach net [[ord::get_db_block] getNets] {
      if {[string match spare_*_low [$net getName]]} {
        puts $handle "net [$net getName] [$net isDoNotTouch]"
      }
    }
    close $handle
  }
}

# Outline
# The outline is an L: a bounding box of 3:2 with the neighbour's notch at
# its upper right. It was sized from the netlist at 54% with every flop at
# scan-flop area, and is frozen with the RTL at 254.34 x 169.56 um; it never
# grows. An empty outline_height sizes it from the netlist again.
set outline_height 169.56
set target_utilization 0.54
set outline_aspect 1.5
set notch_width_share 0.40
set notch_height_share 0.45
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# Macros
# A channel is the width of rows between the halos of two facing pin edges.
# Macro backs stand one halo apart.
set macro_halo 5.0
set tile_channel 12.0
set row_pass_channel 12.0
set least_map_channel 5.0

# The core grid's straps stop this close to a macro; the rows stop one halo
# away, so the last rail still meets a strap.
set macro_grid_halo 2.0

# Routing and grid
set bottom_routing_layer M2
set top_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pins
# A level that takes another's place in the chip names that layout's pin
# stage DEF, and its pins are copied from it.
set pin_reference {}

# A level whose pins must keep another layout's order, but not its places,
# names that layout's pin stage DEF here; the egress pins then take its order.
set pin_order_reference {}

# Views
# The hand-off views carry the top's name unless a level gives its own.
set view_name {}

# Spare cells
# Clusters of spare gates on a grid, for fixes in metal alone. The block has
# none; a level that keeps them names each function's master and count, the
# ties, the grid of cluster centres and the reach that every row point must
# have to each function.
set spare_cluster {}
set spare_ties {}
set spare_grid {}
set spare_reach {}

# Scan
set scan_chain_count 12
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_tie_master TIELOx1_ASAP7_75t_L
set scan_enable_leaf {BUFx6f_ASAP7_75t_L 24}
set scan_enable_trunk {BUFx12f_ASAP7_75t_L 12}
set chain_end_exclude {u_reset*}

# Restitching behind the tree
# Flops of one leaf or branch stay together where they lie within reach of
# each other, in um. A longer hop gets a buffer.
set scan_leaf_reach 10.0
set scan_branch_reach 20.0
set scan_hop_limit 20.0
set scan_hop_buffer BUFx2_ASAP7_75t_L

# Stitching procedures
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on a flop of the reset synchronizer: the last other
# flop trades places with the last one.
proc move_chain_end {order} {
  global chain_end_exclude
  set last [expr {[llength $order] - 1}]
  set end $last
  while {$end > 0 && [string match $chain_end_exclude [[lindex $order $end] getName]]} {
    incr end -1
  }
  set kept [lindex $order $end]
  set order [lreplace $order $end $end [lindex $order $last]]
  return [lreplace $order $last $last $kept]
}

# Each flop's scan input takes the previous flop's output; returns the net
# of the last output.
proc stitch_chain {head order} {
  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }
  return $previous
}

# Placement
# Clock gates and flops stay out of repairs, and so do the kit's narrowest
# cells, which crowd the routing.
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DHL* DLL*}

# Corners and modes
# From the clock tree on, both modes are timed together: setup at SS and
# hold at SS and FF. The macros have one view, which serves both corners.
set mode_sdc_files [dict create \
  func $project_dir/constraints/fec_func.sdc \
  shift $project_dir/constraints/fec_shift.sdc]
set corner_tags {slow SS fast FF}

proc corner_libraries {tag} {
  global lib_dir
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                       OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                       SEQ_${flavour}_${tag}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$file
    }
  }
  return $files
}

# The slow cells come first, since the first library sets the units.
proc read_scene_libraries {} {
  global lef_dir lib_dir tech_lef macro_masters threshold_flavours corner_tags
  read_lef $tech_lef
  foreach flavour $threshold_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  foreach {corner tag} $corner_tags {
    foreach file [corner_libraries $tag] {
      read_liberty $file
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc define_scenes {} {
  global lib_dir macro_masters mode_sdc_files corner_tags
  set macro_libraries [lmap master $macro_masters {string cat $lib_dir/$master.lib}]
  dict for {mode file} $mode_sdc_files {
    read_sdc -mode $mode $file
  }
  dict for {mode file} $mode_sdc_files {
    foreach {corner tag} $corner_tags {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libraries $tag] $macro_libraries]
    }
  }
}

proc read_scene_stage {name} {
  global build_dir stages_before_stitch stages_before_spares
  read_scene_libraries
  read_db $build_dir/$name.odb
  if {$name ni $stages_before_stitch} {
    protect_scan_enable
  }
  if {$name ni $stages_before_spares} {
    protect_spares
  }
}

proc report_scenes {} {
  set lines {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    lappend lines [format "%-11s setup %8.1f  hold %8.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return [join $lines \n]
}

# Clock tree
# The root buffer stands at the centre of the L. The unit gates and their
# enable flops stand around it, so that the gates sit high in the tree.
# The tree builder starts each gate's subtree with clock_gate_buffer.
# Tree cells and clock gates are SLVT: in LVT the mean insertion delay was
# 399 ps at SS after the tree, 333 ps in SLVT without the trunk buffer, with
# a third fewer tree buffers, for about 0.13 mW more leakage at TT.
set clock_root_master BUFx24_ASAP7_75t_SL
set clock_gate_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_routing_layers M4-M7
set clock_max_skew 40
set clock_max_slew 60
set clock_gate_masters {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set unit_gate_master ICGx1_ASAP7_75t_SL
set unit_gate_pitch {3.0 2.16}

# Tree buffers by which the buffer of each SRAM clock pin is hung higher
# in its branch after the tree is built, so that the macros take their
# clock ahead of the flops that write them. None by default: the levels
# signed off so far keep the tree builder's tree.
set sram_clock_lift 0

# Repair after the tree
# Hold repair may use the kit's delay cells, which the placement stages bar
# with the other fractional cells. Behind the tree it mends only the clear
# misses, the SRAM inputs and the ports, and leaves the near ones to global
# routing, whose clock wires shift them by several ps.
set hold_margin_tree -10
set hold_margin_global 0
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# The share of each layer's tracks that global routing leaves to the
# detailed router, which it needs around pins and vias.
set routing_adjustment 0.2
set pin_edge_blockage_layer M5
set pin_edge_blockage_margin 0.1
set pin_edge_blockage_types {SIGNAL}

# Repair on the routed database
# Sign-off's own extraction reads hold at FF 2 to 4 ps worse than the
# flow's, and the chip's flat timing reads a block's hold some ps worse
# again, so the routed repair keeps 6 ps of hold in hand.
set setup_margin_routed 0
set hold_margin_routed 6

# Fill
# Decap cells and fillers of each flavour, so that a gap takes the implant
# of its neighbours. The decap cells keep their M1 inside their outline,
# and the wide ones keep the filler count down.
set filler_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Settings of a derivative level
if {$level_settings ne ""} {
  source $level_settings
}
