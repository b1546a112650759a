# Floorplan: L-shaped die and core, rows and tracks

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area to place
# Flops count at the area of their scan twin, and every SRAM input at one
# hold buffer, so that the outline already holds the scan netlist and the
# hold repair.
set logic_area 0.0
set flop_count 0
set macro_area 0.0
set sram_input_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        incr sram_input_count
      }
    }
  } elseif {[regexp {^(DFF[A-Z]*x[0-9])_(.*)$} $name -> flop flavour]} {
    if {![dict exists $scan_flop_twins $flop]} {
      error "flop $name has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_flop_twins $flop]_$flavour]
    set logic_area [expr {$logic_area + [master_area $twin]}]
    incr flop_count
  } else {
    set logic_area [expr {$logic_area + [master_area $master]}]
  }
}
set hold_area [expr {$sram_input_count * [master_area [$db findMaster $hold_buffer_master]]}]
set placed_area [expr {$logic_area + $hold_area + $macro_area}]

# Outline
# Core area of the L with margin m and height H (W = 1.5 H):
# (W - 2m)(H - 2m) - notch, solved for H and rounded up to two rows.
set core_target [expr {$placed_area / $target_utilization}]
if {$outline_height eq ""} {
  set m $core_margin
  set a [expr {$outline_aspect - $notch_width_share * $notch_height_share * $outline_aspect}]
  set b [expr {-2.0 * $m * (1.0 + $outline_aspect)}]
  set c [expr {4.0 * $m * $m - $core_target}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set step [expr {2 * $row_height}]
  set height [expr {ceil($height / $step - 1e-9) * $step}]
} else {
  set height $outline_height
}
set width [expr {$outline_aspect * $height}]
set notch_width [expr {round($notch_width_share * $width / $site_width) * $site_width}]
set notch_height [expr {round($notch_height_share * $height / $row_height) * $row_height}]
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
set m $core_margin

set die_polygon [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core_polygon [list $m $m  [expr {$width - $m}] $m  [expr {$width - $m}] [expr {$notch_y - $m}] \
                       [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$height - $m}] \
                       $m [expr {$height - $m}]]
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - $notch_width * $notch_height}]

# Die and core
# The database holds the die and core as polygons, and the rows stop at the
# notch. Its core area is still the bounding box, which the placer spreads
# over, so the notch also gets a hard placement blockage.
initialize_floorplan -site $site_name -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl

set notch_blockage [odb::dbBlockage_create $block \
  [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]

# Figures
set figures [list \
  [format "logic, flops as scan flops   %9.1f um2" $logic_area] \
  [format "flops                        %9d" $flop_count] \
  [format "hold buffers, SRAM inputs    %9d, %.1f um2" $sram_input_count $hold_area] \
  [format "macros                       %9.1f um2" $macro_area] \
  [format "outline                      %.2f x %.2f um" $width $height] \
  [format "notch                        %.2f x %.2f um from (%.2f, %.2f)" $notch_width $notch_height $notch_x $notch_y] \
  [format "core of the L                %9.1f um2" $core_area] \
  [format "utilization                  %9.1f %%" [expr {100.0 * $placed_area / $core_area}]]]
set report [open $report_dir/floorplan.txt w]
puts $report [join $figures \n]
close $report
puts [join $figures \n]

write_stage floorplan
