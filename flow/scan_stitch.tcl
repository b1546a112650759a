# Scan chains stitched by location, and a buffer tree for scan_en

source [file join [file dirname [info script]] settings.tcl]

read_stage place_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The scan outputs were tied low through port buffers, which drive nothing
# once the chains take the ports.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Scan flops and chain ports
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [list [lindex [centre [$block findBTerm scan_in\[$chain\]]] 1] $chain]
}
set chains [lsort -real -index 0 $chains]

# Chains by location
# The flops are cut into bands of equal count from the bottom up, and the
# bands go to the chains in the order of their ports up the left edge. Each
# chain runs out along the lower half of its band and back along the upper
# half, so that it starts and ends at the left edge.
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set lengths {}
for {set band 0} {$band < $scan_chain_count} {incr band} {
  set first [expr {$band * $flop_count / $scan_chain_count}]
  set last [expr {($band + 1) * $flop_count / $scan_chain_count - 1}]
  set members [lrange $flops $first $last]
  set middle [expr {[llength $members] / 2}]
  set outward [lsort -integer -index 0 [lrange $members 0 [expr {$middle - 1}]]]
  set homeward [lsort -integer -decreasing -index 0 [lrange $members $middle end]]
  set order [move_chain_end [lmap item [concat $outward $homeward] {lindex $item 2}]]

  set chain [lindex $chains $band 1]
  set previous [stitch_chain [port_net scan_in\[$chain\]] $order]
  set scan_output [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  lappend lengths [llength $order]
}
puts "stitched [llength $lengths] chains of [join $lengths {, }] flops"

set tie [$block findInst scan_input_tie]
set tie_net [$block findNet scan_input_tie]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan inputs are left on the tie"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# Shift enable tree
# The loads of scan_en are cut in halves along the longer side until each
# group fits a leaf buffer, which stands at the group's centre. The buffers
# are grouped again in the same way, up to the port.
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set middle [expr {[llength $loads] / 2}]
  return [concat [split_groups [lrange $loads 0 [expr {$middle - 1}]] $limit] \
                 [split_groups [lrange $loads $middle end] $limit]]
}

# Buffers and inverter pairs that placement put on scan_en are taken out
# first, and their loads go back on the port's net.
proc dissolve_buffers {net root inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      dissolve_buffers $output $root [expr {$inverted ^ [string match *INV* $master]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "[$inst getName] reads scan_en inverted"
    } elseif {$net ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
dissolve_buffers $scan_enable $scan_enable 0
set loads [lmap iterm [$scan_enable getITerms] {list {*}[centre $iterm] $iterm}]
set level 0
set buffer_count 0
lassign $scan_enable_leaf buffer_name fanout
while {[llength $loads] > $fanout} {
  set buffer_master [$db findMaster $buffer_name]
  set next {}
  foreach group [split_groups $loads $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set name scan_enable_tree_${level}_$buffer_count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffer_count
  }
  set loads $next
  lassign $scan_enable_trunk buffer_name fanout
  incr level
}
puts "scan_en tree of $buffer_count buffers in $level levels, [llength $loads] at the port"
protect_scan_enable

global_connect

write_stage scan_stitch
