# Top scan chains and scan enable tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/port_buffers.tcl
source $flow_dir/common/spares.tcl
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

# Find the spine between the slices and the keep-out
source $flow_dir/ems_top/spine.tcl
lassign [spine_edges] spine_left spine_right
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_box [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {spare_microns $value}]

# Place the spare groups in two staggered columns down the spine
# Each column steps spare_pitch, the east one offset by half a step, so a
# register at either edge of the spine has a group within about 30 um. Each
# column also gets a group near either end of the die where its steps stop
# short, so that the corners are reached. Points at the keep-out move above
# or below it, and a point with no register within reach is left out, which
# leaves the empty stretch around the keep-out with few groups.
set column_x [list [expr {[spare_microns $spine_left] + $spare_column_inset}] \
  [expr {[spare_microns $spine_right] - $spare_column_inset}]]
set die_height [spare_microns [[$block getDieArea] yMax]]
set register_centres {}
foreach register [all_registers -edge_triggered] {
  set inst [$block findInst [get_full_name $register]]
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend register_centres [list [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
proc reaches_a_register {x y} {
  foreach centre $::register_centres {
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $::spare_reach} {
      return 1
    }
  }
  return 0
}
set points {}
foreach x $column_x offset [list 0.0 [expr {$spare_pitch / 2}]] {
  set heights {}
  for {set y [expr {$spare_pitch / 4 + $offset}]} {$y < $die_height} {set y [expr {$y + $spare_pitch}]} {
    lappend heights $y
  }
  if {[lindex $heights 0] > $spare_pitch / 2} {
    set heights [linsert $heights 0 [expr {$spare_pitch / 4}]]
  }
  if {[lindex $heights end] < $die_height - $spare_pitch / 2} {
    lappend heights [expr {$die_height - $spare_pitch / 4}]
  }
  foreach y $heights {
    lassign [spare_point_clear_of $x $y $keepout_box $spare_keepout_margin] point_x point_y
    if {[reaches_a_register $point_x $point_y]} {
      lappend points [list [format "spare_g%02d" [llength $points]] $point_x $point_y clk]
    }
  }
}

# Add a configuration group at the register file and one more at the eye merge
# The register file's group carries cfg_clk flops for a fix on that side.
proc cells_centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells match $pattern"
  }
  return [list [spare_microns [expr {$sum_x / $count}]] [spare_microns [expr {$sum_y / $count}]]]
}
lassign [cells_centre u_registers.*] x y
lappend points [list [format "spare_g%02d" [llength $points]] $x $y cfg_clk]
lassign [cells_centre u_eye*] x y
lappend points [list [format "spare_g%02d" [llength $points]] $x $y clk]
set clock_nets [dict create \
  clk [[$block findBTerm clk] getNet] \
  cfg_clk [[$block findBTerm cfg_clk] getNet]]
add_spare_groups $points $clock_nets [[$block findBTerm $scan_enable_port] getNet] $results/spares.tsv

# Set each revision tie beside its partner
# The tie that gives the bit stays where placement put it, next to its load,
# and the other one is moved against it, so that a later metal change can
# take the other tie without moving a cell.
set revision_ties {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_registers.g_revision\[$bit\].u_tie.u_tie_high"]
  set low [$block findInst "u_registers.g_revision\[$bit\].u_tie.u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision bit $bit has no tie pair"
  }
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  set high_used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
  set low_used [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1}]
  if {$high_used == $low_used} {
    error "revision bit $bit: exactly one tie must have a load"
  }
  lassign [expr {$high_used ? [list $high $low] : [list $low $high]}] used other
  lassign [$used getLocation] x y
  $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $other setOrient [$used getOrient]
  lappend revision_ties [list $bit $used $other]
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

# Give each slice's scan_en pin a buffer of its own beside it
# A group buffer in the middle of the spine reaches a slice pin at its edge
# with a slew over the slice's pin limit.
set db [ord::get_db]
set tree_cells {}
set sinks [lmap iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set iterm
  } else {
    set name "scan_enable_[[$iterm getInst] getName]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set box [$iterm getBBox]
    set x [expr {[$box xMin] < [[$block getDieArea] xMax] / 2 ? [$box xMax] + $dbu : [$box xMin] - 2 * $dbu}]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend tree_cells $buffer
    $buffer findITerm A
  }
}]
puts "Scan enable: [llength $tree_cells] slice pins with a buffer of their own"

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
set level 0
set group_size 16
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

# Repeat the root at the centre of the top level's buffers, where the settings ask for it
# On a tall die the root's wire to the far buffers of the top level is long
# enough to break the slew limit at their inputs.
if {[info exists scan_enable_trunk_repeater] && $scan_enable_trunk_repeater} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_trunk]
  set trunk_net [odb::dbNet_create $block scan_enable_trunk_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  [$repeater findITerm Y] connect $trunk_net
  [$repeater findITerm A] connect $root_net
  $repeater setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $repeater setPlacementStatus PLACED
  lappend tree_cells $repeater
}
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

# Set each revision pair side by side in the nearest free gap and hold it
# The legalizer may part the pair, so both cells go into a gap of their row,
# or of a row nearby, that is wide enough for the two.
proc place_pair {used other} {
  set block [ord::get_db_block]
  set width [expr {[[$used getMaster] getWidth] + [[$other getMaster] getWidth]}]
  lassign [$used getLocation] used_x used_y
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $used_y) > 4 * [$row_box dy]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set spans {}
    foreach inst [$block getInsts] {
      if {$inst eq $used || $inst eq $other} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < $row_y + [$row_box dy] && [$box yMax] > $row_y && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set free_from [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      set x [expr {max($free_from, min($used_x, $left - $width))}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width <= $left} {
        set cost [expr {abs($x - $used_x) + abs($row_y - $used_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $row_y [$row getOrient]]
        }
      }
      set free_from [expr {max($free_from, $right)}]
    }
  }
  if {$best eq ""} {
    error "no free gap for the revision pair of [$used getName]"
  }
  lassign $best cost x y orient
  $used setOrient $orient
  $used setLocation $x $y
  $other setOrient $orient
  $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  foreach inst [list $used $other] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  return [spare_microns $cost]
}
foreach tie $revision_ties {
  lassign $tie bit used other
  set moved [place_pair $used $other]
  puts [format "Revision bit %d: %s and %s side by side, moved %.2f um" $bit [$used getName] [$other getName] $moved]
}
check_placement -verbose
puts "Revision ties: [llength $revision_ties] pairs side by side"

# Report how far the registers stand from the spare groups
set registers [lmap inst [concat $core_flops $config_flops] {
  if {[string match spare_g* [$inst getName]]} continue
  set inst
}]
report_spare_reach $registers $spare_reach

report_placed_timing $results/5_scan.timing.rpt
write_db $results/5_scan.odb
write_def $results/5_scan.def
