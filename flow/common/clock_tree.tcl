# Clock tree and stage reports

# Read the constraints, leaving the scan enable free
# The functional constraints hold scan_en low. Left free, the shift paths
# from QN to the next SI are timed as well and get their hold repair.
proc read_flow_constraints {sdc_file scan_enable_port} {
  read_checked_sdc $sdc_file
  unset_case_analysis [get_ports $scan_enable_port]
}

# Read the mean of early and late arrival of a clock's rising edge at a pin
proc clock_pin_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising $clock arrival at $pin: $text"
  }
  return [list $early $late]
}

# Report clock arrival at registers and at SRAM clock pins, corner by corner
# Register arrivals are the mean of early and late; the spread is the largest
# difference of those means over the registers and SRAM pins together.
proc report_clock_arrivals {clock corners report_file} {
  set block [ord::get_db_block]
  set register_pins {}
  set sram_pins {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      lappend register_pins [$inst getName]/CLK
    } elseif {$master_name in $::sram_masters} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
          lappend sram_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }

  set handle [open $report_file w]
  foreach corner $corners {
    set register_times {}
    set late_max -1e9
    set early_min 1e9
    foreach name $register_pins {
      lassign [clock_pin_arrival $clock [get_pins $name] $corner] early late
      lappend register_times [expr {($early + $late) / 2.0}]
      set late_max [expr {max($late_max, $late)}]
      set early_min [expr {min($early_min, $early)}]
    }
    set register_times [lsort -real $register_times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set lines {}
    lappend lines [format "%s corner %s: %d registers, arrival %.1f to %.1f (mean %.1f), spread %.1f; earliest early %.1f, latest late %.1f" \
      $clock $corner [llength $register_times] [lindex $register_times 0] [lindex $register_times end] $mean \
      [expr {[lindex $register_times end] - [lindex $register_times 0]}] $early_min $late_max]
    set all_times $register_times
    foreach name $sram_pins {
      lassign [clock_pin_arrival $clock [get_pins $name] $corner] early late
      set time [expr {($early + $late) / 2.0}]
      lappend all_times $time
      lappend lines [format "  %-60s %7.1f (%+.1f from the register mean)" $name $time [expr {$time - $mean}]]
    }
    set all_times [lsort -real $all_times]
    lappend lines [format "  registers and SRAM pins: %.1f to %.1f, spread %.1f" \
      [lindex $all_times 0] [lindex $all_times end] [expr {[lindex $all_times end] - [lindex $all_times 0]}]]
    foreach line $lines {
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

# Report the threshold voltage mix and the hold buffers' share of cell area
# Taps, fillers and macros are left out of both counts.
proc report_cell_mix {hold_pattern report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set counts {}
  set cell_count 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match $hold_pattern [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set lines {}
  lappend lines [format "Cells: %d, %.1f um2" $cell_count $cell_area]
  foreach vt [lsort [dict keys $counts]] {
    lappend lines [format "  %-3s %6d cells, %5.1f %%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cell_count}]]
  }
  lappend lines [format "Hold buffers: %d cells, %.1f um2, %.1f %% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  set handle [open $report_file w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# Report setup and hold at each loaded corner
proc report_corner_timing {corners report_file} {
  set handle [open $report_file w]
  close $handle
  foreach corner $corners {
    foreach {side label} {max setup min hold} {
      puts "$label at $corner:"
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 1
    }
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report_file
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report_file
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  set sides {}
  foreach corner $corners {
    lappend sides max $corner min $corner
  }
  write_path_summary [regsub {\.rpt$} $report_file .paths.rpt] $sides
}

# Report a stage: clock arrivals, timing at each corner, cell mix and area
proc report_stage {stem corners hold_pattern} {
  report_clock_arrivals clk $corners $stem.arrival.rpt
  report_corner_timing $corners $stem.timing.rpt
  report_cell_mix $hold_pattern $stem.cells.rpt
  report_design_area
}
