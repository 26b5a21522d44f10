# Flat timing of one mode at one corner

source [file join [file dirname [info script]] flat_load.tcl]

# Time gate inputs one by one, as sign-off does
# The router's timer otherwise counts inputs that carry one signal as switching together, which
# makes slice paths slower than their sign-off finds them.
if {[info procs time_inputs_one_by_one] eq ""} {
  error "no router steps: LAYOUT_STEPS must name the file that defines time_inputs_one_by_one"
}
time_inputs_one_by_one

set result [open $::env(RESULT) w]
puts $result "unannotated [llength $unannotated]"

# Report slack and the worst paths
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 2]
  with_output_to_variable total [list report_tns -$side -digits 2]
  if {![regexp {worst slack\s+\w+\s+(-?[\d.]+)} $worst -> wns] || ![regexp {tns\s+\w+\s+(-?[\d.]+)} $total -> tns]} {
    error "no $check slack in: $worst $total"
  }
  puts "flat: $check WNS $wns ps, TNS $tns ps"
  puts $result "${check}_wns $wns"
  puts $result "${check}_tns $tns"
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 1 > $::env(RESULT).$check.rpt
  write_path_summary $::env(RESULT).$check.paths.rpt [list $side {}]
}
close $result
