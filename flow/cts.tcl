# Clock tree from a root at the centre of the L, with the unit gates beside it

source [file join [file dirname [info script]] settings.tcl]
source $project_dir/tools/router_steps.tcl

read_scene_stage place_detail
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc put_centre {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port buffers
# Every switching port gets a buffer of its own beside the pin. The clock
# gets its driver from the tree builder, and scan_en, which the constraints
# hold constant, already drives its own buffer tree.
buffer_ports -inputs -outputs
detailed_placement

# Centre of the L
# The centroid of the die polygon.
set points [[$block getDieAreaPolygon] getPoints]
set area 0.0
set sum_x 0.0
set sum_y 0.0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set cross [expr {double($x0) * $y1 - double($x1) * $y0}]
  set area [expr {$area + $cross}]
  set sum_x [expr {$sum_x + ($x0 + $x1) * $cross}]
  set sum_y [expr {$sum_y + ($y0 + $y1) * $cross}]
}
set centre_x [expr {$sum_x / (3.0 * $area) / $dbu}]
set centre_y [expr {$sum_y / (3.0 * $area) / $dbu}]
puts [format "centre of the L at (%.2f, %.2f)" $centre_x $centre_y]

# Clock gates in SLVT
lassign $clock_gate_masters slow_gate fast_gate
set fast_gate_master [$db findMaster $fast_gate]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slow_gate} {
    $inst swapMaster $fast_gate_master
    incr swapped
  }
}
puts "$swapped clock gates swapped to $fast_gate"

# Unit gates
# Each unit's own gate and the convolver's lane gates, found by name. The
# other gates were inferred by synthesis for register enables.
set unit_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $unit_gate_master &&
      ([regexp {^u_[a-z_]+\.u_clock_gate\.u_cell$} $name] || [string match {u_conv.u_lane_gate*.u_cell} $name])} {
    lappend unit_gates $inst
  }
}
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]
if {[llength $unit_gates] < 8} {
  error "found only [llength $unit_gates] unit gates"
}

# The gates stand in a block below the root, four to a row. Each gate's
# enable comes from a flop, through at most an inverter or buffer, and those
# cells move beside the gate so that the enable path stays short.
lassign $unit_gate_pitch pitch_x pitch_y
set columns 4
set index 0
foreach gate $unit_gates {
  set x [expr {$centre_x + ($index % $columns - ($columns - 1) / 2.0) * $pitch_x}]
  set y [expr {$centre_y - (1 + $index / $columns) * $pitch_y}]
  put_centre $gate $x $y
  set net [[$gate findITerm ENA] getNet]
  set step 0
  while {$step < 3} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    put_centre $driver [expr {$x + 1.0}] [expr {$y + (0.27 * $step) + 0.27}]
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)} $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr step
  }
  puts [format "%-34s at (%.2f, %.2f), enable from %s" [$gate getName] $x $y [$driver getName]]
  incr index
}

# Root
# The root buffer takes every load of the port's net, and the tree builder
# adds a driver at the port. A trunk buffer halfway between them cost 15 ps
# of insertion delay and gained nothing. Nets and cells get names of their
# own, which a netlist can't share.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set root [odb::dbInst_create $block [$db findMaster $clock_root_master] clock_root]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $port_net
put_centre $root $centre_x $centre_y

# The tree builder would move the unit gates out to their registers, where
# the buffers above them toggle while the gates are closed. Held in place,
# they take their clock from the first buffers below the root.
global_connect
set_dont_touch [get_cells clock_root]
set_dont_touch $unit_gates
detailed_placement

# Tree
# The router's tree builder, held to the skew and slew bounds of the
# settings and barred from copying the clock gates
estimate_parasitics -placement
router_build_clock_tree $clock_gate_buffer $clock_buffers $clock_max_skew $clock_max_slew
global_connect

# SRAM clock pins
# The tree builder balances the SRAM clock pins with the flops that write
# them, so under the derates a macro takes its clock some ps after those
# flops, and the macros' 50 ps hold time then needs a hold buffer on many
# inputs. Each macro keeps the buffer that drives its clock
# pins alone, but that buffer's input moves up the branch by
# sram_clock_lift tree buffers, never onto the net of a clock gate or the
# root, whose small driver the long wire to the macro would slow. The
# branch above then carries only one more buffer input, so the registers
# beside the macro keep their clock. A buffer left without load is taken
# out.
if {$sram_clock_lift > 0} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend macros $inst
    }
  }
  set lifted 0
  set removed 0
  set kept {}
  foreach inst $macros {
    set leaves {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        set leaf [driver_of [$iterm getNet]]
        if {$leaf ne "" && $leaf ni $leaves} {
          lappend leaves $leaf
        }
      }
    }
    foreach leaf $leaves {
      set own 1
      foreach load [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set own 0
        }
      }
      if {!$own || ![string match clkbuf_* [$leaf getName]]} {
        lappend kept [$inst getName]
        continue
      }
      for {set step 0} {$step < $sram_clock_lift} {incr step} {
        set input [$leaf findITerm A]
        set net [$input getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
          break
        }
        set upper [[$driver findITerm A] getNet]
        set upper_driver [driver_of $upper]
        if {$upper_driver eq "" || ![string match clkbuf_* [$upper_driver getName]]} {
          break
        }
        $input disconnect
        $input connect $upper
        incr lifted
        set loads 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          incr removed
        }
      }
    }
  }
  puts "SRAM clock buffers lifted by $lifted tree buffers in all, $removed buffers left without load removed"
  if {[llength $kept] > 0} {
    puts "SRAM clock pins that share their buffer, left in place: [lsort -unique $kept]"
  }
}

detailed_placement
check_placement -verbose

write_stage cts

# Tree report
# Each unit gate's depth: the cells between the root and its clock pin.
set report [open $report_dir/cts.txt w]
foreach gate $unit_gates {
  set depth 0
  set driver [driver_of [[$gate findITerm CLK] getNet]]
  while {$driver ne "" && [$driver getName] ne "clock_root"} {
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master_name]} {
      break
    }
    incr depth
    set input [expr {[string match ICG* $master_name] ? "CLK" : "A"}]
    set driver [driver_of [[$driver findITerm $input] getNet]]
  }
  lassign [$gate getLocation] x y
  puts $report [format "%-34s at (%6.2f, %6.2f), %d cells below the root" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $depth]
}
close $report
report_cts -out_file $report_dir/cts_tree.txt

# Latency and skew
# The port delays still count from the ideal clock here; the repair stage
# reads the constraints again against the tree.
estimate_parasitics -placement
tee -file $report_dir/cts.txt -append {report_clock_latency}
tee -file $report_dir/cts.txt -append {report_clock_skew}
tee -file $report_dir/cts.txt -append {report_clock_skew -hold}
