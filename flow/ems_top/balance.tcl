# Top clock balance against the slices on routed wires

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_top/settings.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/ems_top/arrivals.tcl
set results $::env(RESULTS_DIR)

load_clocked_stage $results/7_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_route.spef
}
set block [ord::get_db_block]

# Read the flat lag of each slice's port registers behind the top's registers
# The files come from the flat session, one for each corner, with the
# slices' own netlist and parasitics.
proc read_flat_lag {corner} {
  set handle [open $::env(LAG_BEFORE_[string toupper $corner])]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set means {}
  foreach line $lines {
    lassign $line name mean
    dict set means $name $mean
  }
  set lags {}
  dict for {name mean} $means {
    if {$name ne "top"} {
      dict set lags $name [expr {$mean - [dict get $means top]}]
    }
  }
  return $lags
}
set flat_lag [dict create slow [read_flat_lag slow] fast [read_flat_lag fast]]
set slices [lsort [dict keys [dict get $flat_lag slow]]]

# Nominal clk arrival at a pin
proc nominal_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Measure the slice clock ports and the mean of the top's registers
set register_pins [own_clock_pins clk]
proc measure_ports {} {
  set arrivals {}
  foreach slice $::slices {
    foreach corner {slow fast} {
      dict set arrivals $slice $corner [nominal_arrival [get_pins $slice/clk] $corner]
    }
  }
  return $arrivals
}
proc measure_top {} {
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean [lmap pin $::register_pins {nominal_arrival $pin $corner}]]
  }
  return $means
}

# Find each slice's port buffer and the split ahead of it
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
}
set ports {}
set splits {}
foreach slice $slices {
  set port [driver_of [get_pins $slice/clk]]
  dict set ports $slice $port
  dict set splits $slice [driver_of [get_pins $port/A]]
}
set split_cells [lsort -unique [dict values $splits]]
set top_head [get_full_name [get_cells clk_top_head*]]
if {[llength $top_head] != 1 || [llength $split_cells] != 2} {
  error "expected one top head and two splits, found $top_head and $split_cells"
}

# Give a cell the threshold voltage flavour named
proc set_flavour {name flavour} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    error "no flavour in $master"
  }
  if {$master eq "$stem$flavour"} {
    return
  }
  $inst setDoNotTouch 0
  replace_cell $name $stem$flavour
  $inst setDoNotTouch 1
}

# Price every choice against the flat lag
# A choice gives the top head, each of the two splits and each port buffer
# a flavour. The predicted lag is the flat lag plus what the choice moves a
# slice's clock port, less what it moves the top's mean. A slice counts by
# its worse corner, and a lag within the guard of the window's edges or
# beyond them rules a choice out.
set flavours {SL L R}
set aim [expr {-$clock_lead_aim}]
set base_ports [measure_ports]
set base_top [measure_top]
set top_means {}
foreach flavour $flavours {
  set_flavour $top_head $flavour
  dict set top_means $flavour [measure_top]
}
set port_arrivals {}
foreach first $flavours {
  foreach second $flavours {
    set_flavour [lindex $split_cells 0] $first
    set_flavour [lindex $split_cells 1] $second
    foreach flavour $flavours {
      foreach slice $slices {
        set_flavour [dict get $ports $slice] $flavour
      }
      dict set port_arrivals "$first $second $flavour" [measure_ports]
    }
  }
}
proc predicted_lag {slice corner arrivals top} {
  return [expr {[dict get $::flat_lag $corner $slice] \
    + [dict get $arrivals $slice $corner] - [dict get $::base_ports $slice $corner] \
    - [dict get $top $corner] + [dict get $::base_top $corner]}]
}
set best {}
foreach head $flavours {
  foreach first $flavours {
    foreach second $flavours {
      set worst 0.0
      set picks {}
      foreach slice $slices {
        set pick {}
        foreach flavour $flavours {
          set arrivals [dict get $port_arrivals "$first $second $flavour"]
          set lags [lmap corner {slow fast} {predicted_lag $slice $corner $arrivals [dict get $top_means $head]}]
          set cost [tcl::mathfunc::max {*}[lmap lag $lags {expr {abs($lag - $aim)}}]]
          foreach lag $lags {
            if {$lag > -$clock_lead_guard || $lag < $clock_lead_guard - $clock_lead_window} {
              set cost [expr {$cost + 1000.0}]
            }
          }
          if {$pick eq "" || $cost < [lindex $pick 0]} {
            set pick [list $cost $flavour {*}$lags]
          }
        }
        dict set picks $slice $pick
        set worst [expr {max($worst, [lindex $pick 0])}]
      }
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $head $first $second $picks]
      }
    }
  }
}

# Apply the best choice
lassign $best worst head first second picks
set_flavour $top_head $head
set_flavour [lindex $split_cells 0] $first
set_flavour [lindex $split_cells 1] $second
puts [format "Balance: top head %s, splits %s and %s, worst distance from the aim %.1f ps" $head $first $second $worst]
foreach slice $slices {
  lassign [dict get $picks $slice] cost flavour slow_lag fast_lag
  set_flavour [dict get $ports $slice] $flavour
  puts [format "Balance: %s port buffer %s, flat lag %.1f ps at SS and %.1f ps at FF, predicted %.1f and %.1f ps" \
    $slice $flavour [dict get $flat_lag slow $slice] [dict get $flat_lag fast $slice] $slow_lag $fast_lag]
}
report_worst_slacks

# The flavours share one footprint and pin shapes, so the routing stands.
write_db $results/7_balance.odb
write_def $results/7_balance.def
write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $results/7_balance.v
