# Layout setup

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set vt_tags {R L SL}
set corner_process {slow SS fast FF}
set sram_masters {fakeregfile_128x64}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*}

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

# Load one corner's Liberty
proc read_platform_liberty {corner} {
  set process [dict get $::corner_process $corner]
  foreach vt $::vt_tags {
    foreach group {AO_ OA_ SIMPLE_} {
      read_liberty $::lib_dir/asap7sc7p5t_${group}${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }

  # SRAMs have a typical view only, read at every corner
  foreach master $::sram_masters {
    read_liberty $::lib_dir/$master.lib
  }
  foreach view $::block_views {
    read_liberty ${view}_$corner.lib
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
}
