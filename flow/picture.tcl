# Layout picture from a stage's DEF

source [file join [file dirname [info script]] settings.tcl]

if {[info exists ::env(LAYOUT)]} {
  set build_dir [file normalize $::env(LAYOUT)]
}
set stage place_detail
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set image $build_dir/place.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# Cells to pick out, with the signal wires hidden
set highlight ""
if {[info exists ::env(HIGHLIGHT)]} {
  set highlight $::env(HIGHLIGHT)
}

read_lef $tech_lef
foreach flavour $threshold_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $build_dir/$stage.def

# Display settings only take effect inside the viewer, which runs the
# drawing and returns.
proc draw_layout {image width highlight} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  if {$highlight ne ""} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    select -type Inst -name $highlight -highlight 0
  }
  save_image -width $width $image
}
gui::show [list draw_layout $image $width $highlight] false
