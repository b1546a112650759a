# Scan chains stitched again in clock tree order

source [file join [file dirname [info script]] settings.tcl]

read_stage cts

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(CK)?(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock branch
# A flop's leaf is the net on its clock pin, and its branch the cell that
# drives the leaf's driver: a clock gate with its buffers, or a tree buffer.
proc clock_branch {inst} {
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf eq ""} {
    return [list [$leaf_net getName] [$leaf_net getName]]
  }
  set input [expr {[[$leaf getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
  set branch [driver_of [[$leaf findITerm $input] getNet]]
  set branch_name [expr {$branch eq "" ? [$leaf getName] : [$branch getName]}]
  return [list $branch_name [$leaf_net getName]]
}

# The flop that drives a scan input, through buffers and inverters
proc previous_flop {inst} {
  set net [[$inst findITerm SI] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_scan_flop $driver]} {
      return $driver
    }
    if {![regexp {^(CK)?(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc shared_hops {flops} {
  set leaf_count 0
  set branch_count 0
  foreach inst $flops {
    set previous [previous_flop $inst]
    if {$previous eq ""} {
      continue
    }
    lassign [clock_branch $inst] branch leaf
    lassign [clock_branch $previous] previous_branch previous_leaf
    incr leaf_count [expr {$leaf eq $previous_leaf}]
    incr branch_count [expr {$branch eq $previous_branch}]
  }
  return [list $leaf_count $branch_count]
}

# Nearest neighbour order from a point; each item is {x y payload}.
proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    lassign $item x y
  }
  return $order
}

proc centroid {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [centre $inst] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Groups of items, each {x y payload}, linked by steps of at most reach
proc linked_groups {items reach} {
  set groups {}
  while {[llength $items] > 0} {
    set group [lrange $items 0 0]
    set items [lrange $items 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [lindex $group $index] x y
      set rest {}
      foreach item $items {
        if {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) <= $reach} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set items $rest
    }
    lappend groups [lmap item $group {lindex $item 2}]
  }
  return $groups
}

# Chain ends
# The head is the net behind the scan input's port buffers, and the tail
# the input of the scan output's port buffers.
proc chain_head {chain} {
  global block
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc chain_tail {chain} {
  global block
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer $driver] || [llength [input_loads $net]] > 0} {
    error "scan_out\[$chain\] has no port buffer of its own"
  }
  return [$driver findITerm A]
}

# Functional connections
# Each input pin other than the scan pins and the scan_out port buffers,
# with the cell that drives its net. They must not change here.
proc functional_drivers {} {
  global block scan_port_buffers
  set drivers [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE} ||
          [dict exists $scan_port_buffers [$inst getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set source [driver_of $net]
      set source_name [expr {$source eq "" ? "port" : "[$source getName]"}]
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" "$source_name [$net getName]"
    }
  }
  return $drivers
}

# The scan_out port buffers belong to the chains.
set scan_port_buffers [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict set scan_port_buffers [[[chain_tail $chain] getInst] getName] $chain
}
set functional_before [functional_drivers]

# Scan flops by branch and leaf
set flops {}
set branches [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    lassign [clock_branch $inst] branch leaf
    if {![dict exists $leaves $leaf]} {
      dict lappend branches $branch $leaf
    }
    dict lappend leaves $leaf $inst
  }
}
set flop_count [llength $flops]
lassign [shared_hops $flops] leaf_before branch_before

# Groups
# A leaf's flops are cut where they lie apart, and a branch's leaf parts
# where their centres lie apart, so that a group stays compact. Each flop
# keeps the number of its leaf part.
set leaf_reach [expr {round($scan_leaf_reach * $dbu)}]
set branch_reach [expr {round($scan_branch_reach * $dbu)}]
set part_of [dict create]
set part_count 0
set groups {}
dict for {branch leaf_names} $branches {
  set parts {}
  foreach leaf $leaf_names {
    set members [dict get $leaves $leaf]
    foreach part [linked_groups [lmap inst $members {list {*}[centre $inst] $inst}] $leaf_reach] {
      foreach inst $part {
        dict set part_of $inst $part_count
      }
      incr part_count
      lappend parts [list {*}[centroid $part] $part]
    }
  }
  foreach group [linked_groups $parts $branch_reach] {
    set members [concat {*}$group]
    set by_height [lsort -integer -index 0 [lmap inst $members {list [lindex [centre $inst] 1] $inst}]]
    lappend groups [list {*}[centroid $members] [lmap item $by_height {lindex $item 1}]]
  }
}
set groups [lsort -real -index 1 $groups]

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [list [lindex [centre [$block findBTerm scan_in\[$chain\]]] 1] $chain]
}
set chains [lsort -real -index 0 $chains]

# Bands
# The groups, by the height of their centre, fill bands of equal count
# from the bottom up. A group across a band's edge is cut by height.
set bands {}
set band {}
set band_count 0
set band_index 0
foreach group $groups {
  set members [lindex $group 2]
  while {[llength $members] > 0} {
    set room [expr {($band_index + 1) * $flop_count / $scan_chain_count - $band_count}]
    set part [lrange $members 0 [expr {$room - 1}]]
    set members [lrange $members $room end]
    lappend band [list {*}[centroid $part] $part]
    incr band_count [llength $part]
    if {[llength $members] > 0 || $band_count == ($band_index + 1) * $flop_count / $scan_chain_count} {
      lappend bands $band
      set band {}
      incr band_index
    }
  }
}
if {[llength $bands] != $scan_chain_count} {
  error "cut the flops into [llength $bands] bands"
}

# Chains
# Each chain runs out along the groups in the lower half of its band and
# back along those in the upper half. A group is taken leaf part by leaf
# part, and each part flop by flop, nearest first, so that consecutive flops
# share a leaf or at least a branch and see little skew on the shift path.
set lengths {}
set old_inputs {}
foreach flop $flops {
  lappend old_inputs [[$flop findITerm SI] getNet]
}
foreach band $bands chain_entry $chains {
  set chain [lindex $chain_entry 1]
  set total [tcl::mathop::+ {*}[lmap group $band {llength [lindex $group 2]}]]
  set outward {}
  set homeward {}
  set count 0
  foreach group [lsort -real -index 1 $band] {
    if {$count + [llength [lindex $group 2]] / 2.0 < $total / 2.0} {
      lappend outward $group
    } else {
      lappend homeward $group
    }
    incr count [llength [lindex $group 2]]
  }
  set sequence [concat [lsort -real -index 0 $outward] [lsort -real -decreasing -index 0 $homeward]]

  lassign [centre [$block findBTerm scan_in\[$chain\]]] x y
  set order {}
  foreach group $sequence {
    set parts [dict create]
    foreach inst [lindex $group 2] {
      dict lappend parts [dict get $part_of $inst] $inst
    }
    set items [lmap members [dict values $parts] {list {*}[centroid $members] $members}]
    foreach members [nearest_order $items $x $y] {
      foreach inst [nearest_order [lmap inst $members {list {*}[centre $inst] $inst}] $x $y] {
        lappend order $inst
        lassign [centre $inst] x y
      }
    }
  }
  set order [move_chain_end $order]

  set tail [chain_tail $chain]
  set last [stitch_chain [chain_head $chain] $order]
  $tail disconnect
  $tail connect $last
  lappend lengths [llength $order]
}
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $flop_count} {
  error "stitched $stitched of $flop_count scan flops"
}

# Buffers that fed only a scan input before are taken out.
set removed 0
set removed_names {}
foreach net [lsort -unique $old_inputs] {
  set driver [driver_of $net]
  if {$driver ne "" && [is_buffer $driver] && [llength [input_loads $net]] == 0 &&
      [llength [$net getBTerms]] == 0} {
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}

# Long hops
# A flop's output also drives functional logic, which a long scan wire
# slows down. Such a hop gets a buffer beside the flop.
set hop_limit [expr {round($scan_hop_limit * $dbu)}]
set buffer_master [$db findMaster $scan_hop_buffer]
set hop_buffers 0
foreach inst $flops {
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_scan_flop $driver]} {
    continue
  }
  lassign [centre $inst] x y
  lassign [centre $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $hop_limit} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_hop_buffer_$hop_buffers]
  set hop_net [odb::dbNet_create $block scan_hop_$hop_buffers]
  $scan_input disconnect
  $scan_input connect $hop_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  incr hop_buffers
}
global_connect
detailed_placement
check_placement -verbose

set changed 0
set functional_after [functional_drivers]
dict for {pin source} $functional_before {
  if {![dict exists $functional_after $pin] && [file dirname $pin] in $removed_names} {
    continue
  }
  if {![dict exists $functional_after $pin] || [dict get $functional_after $pin] ne $source} {
    if {$changed < 10} {
      puts "functional pin $pin changed from '$source'"
    }
    incr changed
  }
}
if {$changed > 0} {
  error "the restitch changed $changed functional connections"
}

lassign [shared_hops $flops] leaf_after branch_after
set hops [expr {$flop_count - $scan_chain_count}]
set report [open $report_dir/scan_restitch.txt w]
foreach line [list \
    "stitched [llength $lengths] chains of [join $lengths {, }] flops" \
    "of $hops shift hops, before: $leaf_before on one leaf, $branch_before on one branch" \
    "of $hops shift hops, after: $leaf_after on one leaf, $branch_after on one branch" \
    "removed $removed buffers that fed only scan inputs" \
    "buffered $hop_buffers hops over $scan_hop_limit um"] {
  puts $line
  puts $report $line
}
close $report

write_stage scan_restitch
