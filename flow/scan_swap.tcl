# Scan flops: every flop becomes its scan twin, with the shift enable on scan_en

source [file join [file dirname [info script]] settings.tcl]

# A level with spare cells starts from the stage that placed them.
if {[llength $spare_cluster] > 0} {
  read_stage spares
} else {
  read_stage pdn
}

set db [ord::get_db]
set block [ord::get_db_block]

# Shift enable and a tie for the scan inputs
# The scan inputs hang on one tied net until the chains are stitched after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster $scan_tie_master] scan_input_tie]
set scan_input_tie [odb::dbNet_create $block scan_input_tie]
[$tie findITerm L] connect $scan_input_tie

# Swap
# The scan flop has two more pins than the plain one, so each flop is made
# anew under its own name, on its own nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9])_(.*)$} $master_name -> flop flavour]} {
    continue
  }
  if {![dict exists $scan_flop_twins $flop]} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_flop_twins $flop]_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_input_tie
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Clock gates open in shift
# Synthesis ties the test enable of the gates it infers low, which would hold
# their flops still during shift. Every gate's test enable goes to scan_en.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr opened
}
puts "connected the test enable of $opened clock gates to scan_en"

# Ties left without a load
# Spare ties are dont_touch and stay, though the TIEHI drives nothing.
set unused_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || $inst eq $tie || [$inst isDoNotTouch]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr unused_ties
  }
}
puts "removed $unused_ties tie cells left without a load"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are left without scan"
}

global_connect

write_stage scan_swap
