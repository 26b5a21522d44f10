# Router steps

# Options and commands of the router beyond OpenROAD's own stay in this file.
# The layout scripts call these procedures and name none of the router's own.

# Place globally for timing, with an estimate of the clock tree to come
proc place_for_timing {density} {
  global_placement -timing_driven -virtual_cts -density $density
}

# Build a clock tree whose skew is bounded
# Unbounded, the tree builder trades skew for slack.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair hold at the endpoints that miss the margin only
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Take later estimates from the extraction rules
proc use_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# Repair on extracted wires, routing each round again
proc repair_on_routes {setup_margin hold_margin rules_file} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file]
}

# Count open or broken wires and the router's rule violations
proc count_routing_faults {drc_report} {
  set wiring_faults [check_wiring]
  detailed_route -check_only -output_drc $drc_report
  return [list $wiring_faults [drt::detailed_route_num_drvs]]
}

# Time each input of a gate on its own, as the sign-off timer does
# The router's timer counts inputs that carry one signal as switching together unless told not to.
proc time_inputs_one_by_one {} {
  set_joint_inputs 0
}
