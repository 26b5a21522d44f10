# Counter proofs

lassign $argv kind miss_count miss_reset work
set sources [lrange $argv 4 end]
file mkdir $work

# Load the counter bank alone, or a netlist of the top with its cells from Liberty
if {$kind eq "rtl"} {
  lassign $sources cells
  yosys read_verilog -sv -lib $cells
  yosys read_slang --ignore-assertions --top ems_counter_bank {*}[lrange $sources 1 end]
  yosys hierarchy -top ems_counter_bank
  yosys proc
} else {
  lassign $sources netlist cells slice
  foreach library [lrange $sources 3 end] {
    yosys read_liberty -ignore_miss_func $library
  }
  yosys read_verilog -sv -lib $cells $slice
  yosys read_verilog $netlist
  yosys hierarchy -top ems_top
}
yosys flatten -noscopeinfo

# Leave the clock gates' and slices' outputs free
yosys delete t:ICGx1_ASAP7_75t_R t:ems_slice

# Map each register of the netlist to the net on its QN pin
set state_nets [dict create]
if {$kind eq "netlist"} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach {match instance pins} [regexp -all -inline {\\(\S+)\s+\(([^;]*)\);} $text] {
    if {[regexp {\.QN\(\s*\\?([^\s)]+)\s*\)} $pins -> net]} {
      regsub {\$.*$} $instance {} register
      if {[dict exists $state_nets $register]} {
        error "two registers named $register in $netlist"
      }
      dict set state_nets $register $net
    }
  }
  puts "prove-counters: [dict size $state_nets] registers in $netlist"

  # Keep only the counters and the logic from the registers that feed them, so that each proof is quick.
  # The outputs of deleted cells become free, which can make a proof fail but never pass.
  set counter_nets {}
  dict for {register net} $state_nets {
    if {[regexp {^u_counters\.(pixels|tiles|misses)\[} $register]} {
      lappend counter_nets "w:[regsub {\[\d+\]$} $net {}]"
    }
  }
  yosys select -set cone w:scan_en {*}[lsort -unique $counter_nets] %% %cie* %ci2 %cie*
  yosys delete @cone %n
}

# Return a signal and whether it holds the inverse of the registers, most significant first
proc netlist_state {registers} {
  global state_nets
  set nets {}
  foreach register $registers {
    if {![dict exists $state_nets $register]} {
      error "no register $register in the netlist"
    }
    lappend nets [dict get $state_nets $register]
  }
  return [list [join $nets ,] 1]
}

proc counter {group n} {
  global kind
  set high [expr {32 * $n + 31}]
  set low [expr {32 * $n}]
  if {$kind eq "rtl"} {
    return [list "$group\[$high:$low\]" 0]
  }
  set registers {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend registers "u_counters.$group\[$bit\]"
  }
  return [netlist_state $registers]
}

# Counter bank inputs, which the top takes from the eye stations and the reset synchronizer
proc counter_input {name n} {
  global kind
  if {$kind eq "rtl"} {
    return [list "$name\[$n\]" 0]
  }
  set register [dict get {
    pixel_valid g_eye_station[N].u_station.out_valid
    tile_last g_eye_station[N].u_station.out_data[31]
    miss g_eye_station[N].u_station.out_data[32]
  } $name]
  return [netlist_state [list [string map [list N $n] $register]]]
}

proc core_reset {} {
  global kind
  if {$kind eq "rtl"} {
    return [list reset_n 0]
  }
  return [netlist_state [list u_core_reset_sync.q]]
}

# Give a constant for a signal, inverted where the signal is a QN
proc level {signal value width} {
  lassign $signal name inverted
  if {$inverted} {
    set value [expr {$value ^ ((1 << $width) - 1)}]
  }
  return [list $name [format "%d'h%x" $width $value]]
}

# Run one sat proof from any state over one clock and return proved, failed or undecided
proc prove {label assumptions goal} {
  global work
  set log [file join $work [string map {[ _ ] _ { } _} $label].log]
  set words [list -seq 2 -prove-skip 1 -timeout 120 -set scan_en 1'b0]
  foreach assumption $assumptions {
    lappend words -set-at 1 {*}$assumption
  }
  lappend words -prove {*}$goal -show [lindex $goal 0]
  file delete $log
  catch {yosys tee -q -o $log sat {*}$words}
  set outcome undecided
  if {[file exists $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[string match "*no model found: SUCCESS!*" $text]} {
      set outcome proved
    } elseif {[string match "*model found: FAIL!*" $text]} {
      set outcome failed
    }
  }
  return [list $outcome $log]
}

# Prove each counter's step at all ones and in a core reset, each beside its opposite, which must fail
set all_ones 0xffffffff
set conditions [dict create pixels {pixel_valid} tiles {pixel_valid tile_last} misses {pixel_valid miss}]
set failures 0
foreach group {pixels tiles misses} {
  set count wrap
  set reset clear
  if {$group eq "misses"} {
    set count $miss_count
    set reset $miss_reset
  }
  for {set n 0} {$n < 4} {incr n} {
    set value [counter $group $n]
    set counting [list [level [core_reset] 1 1] [level $value $all_ones 32]]
    foreach input [dict get $conditions $group] {
      lappend counting [level [counter_input $input $n] 1 1]
    }
    set in_reset [list [level [core_reset] 0 1]]
    set checks [list \
      wraps [expr {$count eq "wrap"}] $counting [level $value 0 32] \
      saturates [expr {$count eq "saturate"}] $counting [level $value $all_ones 32] \
      clears [expr {$reset eq "clear"}] $in_reset [level $value 0 32] \
      keeps [expr {$reset eq "keep"}] [concat $in_reset [list [level $value $all_ones 32]]] \
        [level $value $all_ones 32]]
    set line [format "prove-counters:   %-10s" "$group\[$n\]"]
    set faults {}
    foreach {name holds assumptions goal} $checks {
      lassign [prove "$group\[$n\] $name" $assumptions $goal] outcome log
      append line [format " %s %-9s" $name $outcome]
      if {$outcome ne [expr {$holds ? "proved" : "failed"}]} {
        lappend faults "$name must be [expr {$holds ? "proved" : "failed"}] ($log)"
        incr failures
      }
    }
    puts [string trimright $line]
    foreach fault $faults {
      puts "prove-counters:     $fault"
    }
  }
}

if {$failures > 0} {
  error "$failures proofs ended otherwise than expected"
}
puts "prove-counters:   every proof ended as expected"
