# Top scan chains and scan enable tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/port_buffers.tcl
source $flow_dir/ems_top/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/4_place_detailed.odb slow
read_checked_sdc $::env(SDC)
set_layout_context
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the centre of an instance
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort registers into the chains
# The core registers are split at the spine's middle into a west and an
# east chain. Each chain runs up its west half and back down its east half,
# so that it starts and ends beside its ports on the south edge.
proc own_registers {clock} {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $register]]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [own_registers clk]
set config_flops [own_registers cfg_clk]
foreach inst [concat $core_flops $config_flops] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "register [$inst getName] is no scan flop"
  }
}
set spine_middle [expr {[[$block getDieArea] xMax] / 2}]
set west {}
set east {}
foreach inst $core_flops {
  if {[lindex [center_of $inst] 0] < $spine_middle} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}

# Order a chain as a U in bands of rows
# Within each band the order alternates between west-going and east-going,
# and the band height keeps neighbours within a few microns.
proc order_chain {flops band} {
  set xs [lsort -integer [lmap inst $flops {lindex [center_of $inst] 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    set row [expr {$y / $band}]
    if {$x < $split} {
      lappend up [list $row [expr {($row % 2) ? -$x : $x}] $inst]
    } else {
      lappend down [list $row [expr {($row % 2) ? $x : -$x}] $inst]
    }
  }
  set up [lsort -integer -index 1 $up]
  set up [lsort -integer -index 0 $up]
  set down [lsort -integer -index 1 $down]
  set down [lsort -integer -index 0 -decreasing $down]
  return [lmap item [concat $up $down] {lindex $item 2}]
}

# Keep synchronizer first stages off the chain ends
# A first stage at the end would drive the scan output straight from a
# metastable flop. Such a flop is moved in ahead of the nearest other flop.
proc first_stage {inst} {
  return [string match *_sync.meta* [$inst getName]]
}
proc settle_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position > 0 && [first_stage [lindex $chain $position]]} {
    incr position -1
  }
  if {$position != $last} {
    set moved [lrange $chain $position+1 end]
    set chain [concat [lrange $chain 0 $position-1] $moved [list [lindex $chain $position]]]
  }
  if {[first_stage [lindex $chain end]]} {
    error "chain ends on synchronizer [[lindex $chain end] getName]"
  }
  return $chain
}

set band [expr {4 * [[find_site $site_name] getHeight]}]
set chain_plan [list \
  [list 0 clk [settle_chain_end [order_chain $west $band]]] \
  [list 1 clk [settle_chain_end [order_chain $east $band]]] \
  [list 2 cfg_clk [settle_chain_end [order_chain $config_flops $band]]]]

# Stitch each chain from its scan input to its scan output
# Chain i runs from scan_in[i] to scan_out[i]. Scan flops have only QN, so
# every link inverts.
set chains [lmap chain $chain_plan {lindex $chain 2}]
stitch_scan_chains $chains scan_in scan_out
report_scan_chains $chains

# Write the chain order for the scan shift simulation, with each chain's clock
write_scan_chains $chains $results/scan scan_in scan_out
set handle [open $results/scan/clocks.tsv w]
puts $handle "chain\tclock"
foreach chain $chain_plan {
  lassign $chain index clock flops
  puts $handle "$index\t$clock"
}
close $handle

# Gather the scan enable sinks
# These are the flops' SE pins, the clock gates' test enables and the
# slices' scan_en ports. Buffers that placement repair put on the net are
# taken out first, so that the tree below is the only one.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
proc first_buffer_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set removed 0
while {[set buffer [first_buffer_on $enable_net]] ne ""} {
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $enable_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
puts "Scan enable: $removed buffers removed, [llength $sinks] sinks"

# Build the scan enable tree
# Sinks are grouped in bands along the spine, each group under one buffer
# at its centre, and the groups again until one buffer drives them all.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc group_sinks {sinks size} {
  set keyed [lmap iterm $sinks {
    lassign [pin_center $iterm] x y
    list $y $x $iterm
  }]
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  for {set first 0} {$first < [llength $keyed]} {incr first $size} {
    set group [lsort -integer -index 1 [lrange $keyed $first [expr {$first + $size - 1}]]]
    lappend groups [lmap item $group {lindex $item 2}]
  }
  return $groups
}
set db [ord::get_db]
set level 0
set group_size 16
set tree_cells {}
while {[llength $sinks] > $group_size} {
  set master [$db findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set next {}
  set count 0
  foreach group [group_sinks $sinks $group_size] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "scan_enable_l${level}_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    lappend tree_cells $buffer
    incr count
  }
  puts "Scan enable level $level: $count buffers"
  set sinks $next
  incr level
  if {$level > 1} {
    set group_size 8
  }
}

# Drive the tree from one buffer beside the port
set port_box [[$block findBTerm $scan_enable_port] getBBox]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $enable_net
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * $dbu}]
$root setPlacementStatus PLACED
lappend tree_cells $root
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "Scan enable tree: [llength $tree_cells] buffers in $level levels below the root"
check_scan_enable $scan_enable_port

# Buffer every input that meets more than a buffer
# The clock inputs are left to the trees, which start with a buffer at the
# pin, and scan_en to its tree.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
buffer_bare_inputs BUFx2_ASAP7_75t_R [concat $clock_ports [list $scan_enable_port]]

# Keep every buffered input net as it is
# Repair otherwise moves a critical load, such as the fill port's clock gate
# enable, from behind its buffer onto the port net, which leaves that port
# meeting logic with no buffer between.
foreach {bterm net} [signal_port_nets INPUT [concat $clock_ports [list $scan_enable_port]]] {
  $net setDoNotTouch 1
}

# Give each output that also feeds logic a net of its own
buffer_shared_outputs BUFx2_ASAP7_75t_R

# Join the new cells to the supplies and legalize
global_connect
detailed_placement
check_placement -verbose

report_placed_timing $results/5_scan.timing.rpt
write_db $results/5_scan.odb
write_def $results/5_scan.def
