# Routed level finish

# Fill the rows, join every supply pin and stop on any routing fault
proc finish_routing {filler_masters drc_report} {
  filler_placement $filler_masters
  global_connect
  check_placement -verbose

  lassign [count_routing_faults $drc_report] wiring_faults violations
  puts "Routed: $wiring_faults wiring faults, $violations router violations"
  if {$wiring_faults > 0 || $violations > 0} {
    error "routing is not clean, see $drc_report"
  }
}
