# ECO 1 gates and their connections

# Registers by their RTL names, without escapes or the synthesis suffix after $
proc index_registers {} {
  set ::eco_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set name [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
      dict set ::eco_registers $name $inst
    }
  }
}

proc register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "ECO: no register $name"
  }
  return [dict get $::eco_registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Centre of a list of instances, the place that a new gate starts from
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Add one gate on its inputs in the library's pin order, driving a new net or the net given
# The gate starts at the centre of the cells that drive its inputs.
proc add_gate {name master inputs {output {}}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco1_$name]
  set pins {}
  foreach mterm [$cell getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "ECO: $master has inputs $pins, given [llength $inputs] nets"
  }
  set drivers {}
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block eco1_${name}_out]
  }
  [$inst findITerm Y] connect $output
  lassign [centre $drivers] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  return $output
}

# Move one pin onto a new net, so that a gate can stand between it and its old net
proc move_pin {inst pin name} {
  set old [pin_net $inst $pin]
  set new [odb::dbNet_create [ord::get_db_block] eco1_$name]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $new
  return [list $old $new]
}

# Registers that a net reaches through logic, as instance/pin
proc reached_registers {net} {
  set reached {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      lappend reached "port [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend reached [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $reached
}
