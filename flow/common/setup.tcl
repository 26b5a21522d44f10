# Layout setup

set platform_dir $::env(PLATFORM_DIR)

# Load the router's own steps
if {[info exists ::env(LAYOUT_STEPS)]} {
  source $::env(LAYOUT_STEPS)
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set vt_tags {R L SL}
set corner_process {slow SS typical TT fast FF}
set sram_masters [expr {[info exists ::env(SRAM)] ? $::env(SRAM) : {fakeregfile_128x64}}]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*}
set unstitched_scan_outputs {scan_out\[*\]}

# Hardened blocks, each a path without the .lef or _CORNER.lib ending
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]

# Load technology, cells, macros and hardened blocks
proc read_platform_lef {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach vt $::vt_tags {
    read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::sram_masters {
    read_lef $::lef_dir/$master.lef
  }
  foreach view $::block_views {
    read_lef $view.lef
  }
}

# Load one corner's Liberty, into a named timing corner if one is given
proc read_platform_liberty {corner {timing_corner ""}} {
  set process [dict get $::corner_process $corner]
  set target [expr {$timing_corner eq "" ? {} : [list -corner $timing_corner]}]
  foreach vt $::vt_tags {
    foreach group {AO_ OA_ SIMPLE_} {
      read_liberty {*}$target $::lib_dir/asap7sc7p5t_${group}${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty {*}$target $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty {*}$target $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }

  # SRAMs have a typical view only, read at every corner
  foreach master $::sram_masters {
    read_liberty {*}$target $::lib_dir/$master.lib
  }
  foreach view $::block_views {
    read_liberty {*}$target ${view}_$corner.lib
  }
}

# Open a netlist at one corner
proc load_netlist {netlist top_module corner} {
  read_platform_lef
  read_platform_liberty $corner
  read_verilog $netlist
  link_design $top_module
}

# Open a saved stage, with Liberty unless the corner is empty
proc load_stage {odb corner} {
  read_platform_lef
  if {$corner ne ""} {
    read_platform_liberty $corner
  }
  read_db $odb
}

# Open a saved stage with several corners, each under its own name
proc load_stage_corners {odb corners} {
  define_corners {*}$corners
  read_platform_lef
  foreach corner $corners {
    read_platform_liberty $corner $corner
  }
  read_db $odb
}

# Read constraints, stopping on a query that matches nothing
# Commands named in skipped are passed over while the file is read.
proc read_checked_sdc {sdc_file {skipped {}}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ${query}_unchecked
    proc $query {args} [format {
      set objects [%1$s_unchecked {*}$args]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: %1$s $args"
      }
      return $objects
    } $query]
  }
  foreach command $skipped {
    rename $command ${command}_skipped
    proc $command {args} {}
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach command [concat $queries $skipped] {
    rename $command {}
  }
  foreach query $queries {
    rename ${query}_unchecked $query
  }
  foreach command $skipped {
    rename ${command}_skipped $command
  }
  if {$failed} {
    error $message
  }
}

# Stop where an endpoint or a port is left untimed
# Scan outputs are passed over while the chains are unstitched, because each
# is then driven by a constant, in the slice as in the slice's timing view.
proc check_constraints {report_file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report_file
  set handle [open $report_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set findings {}
  foreach line $lines {
    if {[string match Warning* $line]} {
      set heading $line
    } elseif {[string trim $line] ne ""} {
      set item [string trim $line]
      if {![string match $::unstitched_scan_outputs $item]} {
        lappend findings "$heading $item"
      }
    }
  }
  if {[llength $findings] > 0} {
    puts [join [lrange $findings 0 19] "\n"]
    error "[llength $findings] untimed endpoints or ports, see $report_file"
  }
}

# Find the placement site
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

# Set wire parasitics, cell choice and layers for placement
# Wires are estimated from the layers that the level routes on.
proc set_layout_context {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -layers $::signal_layers
  set_wire_rc -clock -layers $::clock_layers
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [lindex $::signal_layers 0]-$::top_routing_layer \
    -clock [lindex $::clock_layers 0]-$::top_routing_layer
  set_thread_count $::env(THREADS)
}

# Report placed timing at the loaded corner
proc report_placed_timing {report_file} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -max -digits 1 > $report_file
  report_tns -max -digits 1 >> $report_file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report_file
  report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  write_path_summary [regsub {\.rpt$} $report_file .paths.rpt] {max {}}
}

# Write the worst path to every endpoint, one line each, for the table of path classes
# sides: pairs of max or min and a corner, or {} for the loaded one
proc write_path_summary {file sides} {
  set handle [open $file w]
  close $handle
  foreach {side corner} $sides {
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set handle [open $file a]
    puts $handle "# $label [expr {$corner eq {} ? {loaded} : $corner}]"
    close $handle
    report_checks -path_delay $side {*}$scene -format summary -group_path_count 1000000 -digits 1 >> $file
  }
}
