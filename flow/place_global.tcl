# Global placement, timing-driven at the slow corner

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_swap
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Every endpoint is timed and every cell is on both supplies.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
  error "the constraints leave paths untimed"
}
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend unpowered [$inst getName]
    }
  }
}
if {[llength $unpowered] > 0} {
  error "[llength $unpowered] cells are off a supply, first [lindex $unpowered 0]"
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage place_global
write_verilog $build_dir/place_global.v
