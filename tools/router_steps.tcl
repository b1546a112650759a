# Layout steps that only laypnr serves, called by the stage scripts in flow/

# Clock tree with bounds on skew and slew, and no copies of the clock gates
proc router_build_clock_tree {root_buffer buffers max_skew max_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
    -max_skew $max_skew -max_slew $max_slew -no_gate_clones
}

# Hold repair of the clear misses alone
proc router_repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Extraction rules for the extractions that follow
proc router_set_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# Extraction for timing, with the rules given or those set before
proc router_extract_for_timing {{rules_file ""}} {
  if {$rules_file eq ""} {
    extract_parasitics -for_timing
  } else {
    extract_parasitics -ext_model_file $rules_file -for_timing
  }
}

# Repair rounds on the routed database
# Each round repairs on extracted wires, routes the changed nets again and
# extracts anew, and a round that makes timing worse is undone. Hold repair
# within the rounds mends only the clear misses.
proc router_repair_routed {setup_margin hold_margin bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Design rule check of the routes, which are left as they are
proc router_check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# Check of the routed metal for broken or stray wiring; returns the fault count
proc router_check_wiring {} {
  return [check_wiring]
}

# Clock tree on the given nets alone, balanced through the gates below
# them, with the same bounds and no copies of the clock gates
proc router_build_clock_subtree {nets root_buffer buffers max_skew max_slew} {
  clock_tree_synthesis -clk_nets $nets -root_buf $root_buffer -buf_list $buffers \
    -max_skew $max_skew -max_slew $max_slew -no_gate_clones
}
