# Hand-off views in a chip

set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set block ems_top
set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "$views_dir/$block.lef"}]
set corners {ss ff}
set corner_process {ss SS ff FF}
set margin 50.0
set instance u_sampler
file mkdir $work_dir

proc fail {message} {
  puts "handoff user: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Read the technology, the cells and the block's abstract
puts "handoff user: reading $block_lef and the timing views in $views_dir"
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need_file $block_lef]
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  fail "$block_lef holds no macro $block"
}
if {![$master isBlock]} {
  fail "$block in $block_lef is not of class BLOCK"
}
set dbu [[ord::get_db] getDbuPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# Sort the block's pins into signals and supplies
set signal_terms {}
set supply_terms {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_terms $mterm
  } else {
    lappend signal_terms $mterm
  }
}
puts [format "handoff user: %s is %.3f x %.3f um with %d signal pins and %d supply pins" \
  $block $block_width $block_height [llength $signal_terms] [llength $supply_terms]]
foreach {net type} {VDD POWER VSS GROUND} {
  set found 0
  foreach mterm $supply_terms {
    if {[$mterm getName] eq $net && [$mterm getSigType] eq $type} {
      set found 1
    }
  }
  if {!$found} {
    fail "$block_lef has no pin $net of USE $type"
  }
}

# Read each corner's timing view and the kit's port driver
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  read_liberty -corner $corner [need_file $views_dir/${block}_$corner.lib]
  read_liberty -corner $corner \
    [need_file $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz]
}

# Write a chip with the block as its only instance, one chip port for each pin
set buses {}
foreach mterm $signal_terms {
  set name [$mterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
  dict set directions [lindex [split $name {[}] 0] [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set netlist $work_dir/chip.v
set handle [open $netlist w]
puts $handle "module chip ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $block $instance (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design chip

# Make a floorplan with a margin round the block and place it
set die [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
set chip_block [ord::get_db_block]
set sampler [$chip_block findInst $instance]
$sampler setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$sampler setPlacementStatus FIRM
set box [$sampler getBBox]
set die_box [$chip_block getDieArea]
if {[$box xMin] < [$die_box xMin] || [$box yMin] < [$die_box yMin] ||
    [$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
  fail "$instance does not fit the die"
}
puts [format "handoff user: die %.3f x %.3f um, %s placed at (%.3f, %.3f) um" [lindex $die 2] [lindex $die 3] \
  $instance [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# Connect the supplies and check every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach iterm [$sampler getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "supply pin $instance/[$mterm getName] is unconnected"
  }
  if {[$net getSigType] ne [$mterm getSigType]} {
    fail "supply pin $instance/[$mterm getName] is on [$net getName] of type [$net getSigType]"
  }
  puts "handoff user: $instance/[$mterm getName] on [$net getName]"
}

# Port groups and their budgets outside the block, in ps
# Scan ports get the budgets of both clocks. The clocks are asynchronous, so
# each scan port is timed only on the clock of its own chain.
set port_groups {
  rays          {ray*_valid ray*_data}              in  {clk 300}
  ray_ready     {ray*_ready}                        out {clk 300}
  fill          {fill_valid fill_data}              in  {clk 400}
  fill_ready    {fill_ready}                        out {clk 400}
  eyes          {eye*_valid eye*_data}              out {clk 333}
  register_in   {reg_req reg_we reg_addr reg_wdata} in  {cfg_clk 4000}
  register_out  {reg_ack reg_rdata}                 out {cfg_clk 4000}
  scan_in       {scan_in}                           in  {clk 333 cfg_clk 4000}
  scan_out      {scan_out}                          out {clk 333 cfg_clk 4000}
}
set untimed_ports {
  clk       {clock}
  cfg_clk   {clock}
  rst_n     {asynchronous reset, synchronized inside the block}
  cfg_rst_n {asynchronous reset, synchronized inside the block}
  scan_en   {held low in functional mode}
}

# Sort every signal pin into its group
set group_ports {}
foreach mterm $signal_terms {
  set name [$mterm getName]
  set base [lindex [split $name {[}] 0]
  set group ""
  foreach {candidate patterns direction budgets} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set group $candidate
      }
    }
  }
  if {$group ne ""} {
    dict lappend group_ports $group $name
  } elseif {[dict exists $untimed_ports $base]} {
    puts "handoff user: $name not timed ([dict get $untimed_ports $base])"
  } else {
    fail "pin $name belongs to no port group"
  }
}
foreach {group patterns direction budgets} $port_groups {
  if {![dict exists $group_ports $group]} {
    fail "no pin of $block matches the port group $group"
  }
}

proc port_object {name} {
  return [get_ports [string map {[ \\[ ] \\]} $name]]
}

# Clock the block's pins straight from the chip's clock pins
create_clock -name clk -period 740 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [get_clocks {clk cfg_clk}]

# Clock the chip's registers at each port's side on clocks of their own
# Their latency, set for each corner below, is the reference of the budgets.
create_clock -name clk_chip -period 740
create_clock -name cfg_clk_chip -period 10000
set_clock_groups -asynchronous -group {clk clk_chip} -group {cfg_clk cfg_clk_chip}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Derate the cells by the 5% OCV of the specification
# The timing views hold delays without derates. Their clock-to-output arcs
# take this derate, but their setup and hold checks cannot, so the inputs'
# figures leave out the OCV inside the block.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set data_inputs [delete_from_list [all_inputs] [get_ports {clk cfg_clk}]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]
foreach {group patterns direction budgets} $port_groups {
  set ports [lmap name [dict get $group_ports $group] {port_object $name}]
  foreach {clock budget} $budgets {
    if {$direction eq "in"} {
      set_input_delay -clock ${clock}_chip -max $budget -add_delay $ports
      set_input_delay -clock ${clock}_chip -min 0 -add_delay $ports
    } else {
      set_output_delay -clock ${clock}_chip -max $budget -add_delay $ports
      set_output_delay -clock ${clock}_chip -min 0 -add_delay $ports
    }
  }
}

# Read the latency of each clock at one corner from the views
proc read_latency {file} {
  set latency {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+([0-9.]+)$} $line -> clock value]} {
      dict set latency $clock $value
    }
  }
  close $handle
  return $latency
}

# Worst slack of one port at one corner, empty where it is untimed
proc port_slack {port direction side corner} {
  set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $from_to $port -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Time every port group at each corner
# An input with no arc in the view reaches nothing inside the block, such as
# the unused register data bits. It is listed and not timed. An output or a
# whole group without arcs fails.
set failures 0
set report [open $work_dir/slack.rpt w]
set header [format "%-6s %-13s %5s %5s %10s  %-16s %10s  %-16s %s" \
  corner group ports timed "setup (ps)" "worst at" "hold (ps)" "worst at" result]
puts $header
puts $report $header
foreach corner $corners {
  set latency [read_latency [need_file $views_dir/${block}_${corner}_latency.txt]]

  # Give the chip's registers the block's register latency of this corner
  # The latency is derated by the 5% OCV of the specification, as the block's
  # constraints derate the arrival at their reference register.
  foreach clock {clk cfg_clk} {
    if {![dict exists $latency $clock]} {
      fail "${block}_${corner}_latency.txt gives no latency of $clock"
    }
    set value [dict get $latency $clock]
    set_clock_latency -source -early [expr {0.95 * $value}] [get_clocks ${clock}_chip]
    set_clock_latency -source -late [expr {1.05 * $value}] [get_clocks ${clock}_chip]
    puts [format "handoff user: %s at %s reaches the block's registers %.1f ps after the pin" $clock $corner $value]
  }

  foreach {group patterns direction budgets} $port_groups {
    set names [dict get $group_ports $group]
    set worst {max {} min {}}
    set worst_port {max - min -}
    set timed 0
    set without_arcs {}
    set result pass
    foreach name $names {
      set slacks [lmap side {max min} {port_slack [port_object $name] $direction $side $corner}]
      if {[lsearch -exact $slacks ""] < 0} {
        incr timed
        foreach side {max min} slack $slacks {
          if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
            dict set worst $side $slack
            dict set worst_port $side $name
          }
        }
      } elseif {$direction eq "in" && [join $slacks ""] eq ""} {
        lappend without_arcs $name
      } else {
        set result untimed
        puts "handoff user: $corner $name is timed on one side only or not at all"
      }
    }
    if {[llength $without_arcs] > 0} {
      set message "$corner $group: [llength $without_arcs] inputs without arcs in the view, not timed: $without_arcs"
      puts "handoff user: $message"
      puts $report "# $message"
    }
    if {$timed == 0} {
      set result untimed
    } elseif {$result eq "pass" && min([dict get $worst max], [dict get $worst min]) < 0} {
      set result missed
    }
    if {$result ne "pass"} {
      incr failures
    }
    set figures [lmap side {max min} {
      expr {[dict get $worst $side] eq "" ? "-" : [format %.1f [dict get $worst $side]]}
    }]
    set line [format "%-6s %-13s %5d %5d %10s  %-16s %10s  %-16s %s" $corner $group [llength $names] $timed \
      [lindex $figures 0] [dict get $worst_port max] [lindex $figures 1] [dict get $worst_port min] $result]
    puts $line
    puts $report $line
  }
}
close $report

# Show the worst path of each side at the last corner
report_checks -path_delay max -scenes [lindex $corners end] -digits 1 > $work_dir/worst_paths.rpt
report_checks -path_delay min -scenes [lindex $corners end] -digits 1 >> $work_dir/worst_paths.rpt

if {$failures > 0} {
  fail "$failures port groups missed their budgets or were left untimed, see $work_dir/slack.rpt"
}
puts "handoff user: PASS, every port group meets its budget at [join $corners { and }]"
