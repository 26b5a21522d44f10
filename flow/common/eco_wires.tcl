# Metal-only ECO: changes, pins and wires

# Read a change file
# Each line is "layers NAME...", a pin and the net that it moves to, or
# "loads PIN NET", which moves every load of PIN's net but the scan inputs.
# A net written as a pin stands for that pin's net in the base. A net that
# does not exist yet is created, and its name must begin with the change's name.
proc eco_read_change {file change} {
  set layers {}
  set moves {}
  set handle [open $file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "layers"} {
      lappend layers {*}[lrange $words 1 end]
    } elseif {[lindex $words 0] eq "loads" && [llength $words] == 3} {
      lappend moves [list loads {*}[lrange $words 1 2] $number]
    } elseif {[llength $words] == 2} {
      lappend moves [list pin {*}$words $number]
    } else {
      error "$file:$number: expected a pin and a net, loads, or layers"
    }
  }
  close $handle
  if {[llength $layers] == 0} {
    error "$file declares no layers"
  }
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ni {ROUTING CUT}} {
      error "$file: $layer is no routing or via layer"
    }
  }
  return [dict create name $change layers $layers moves $moves]
}

# Find an instance or net by its name as written, with or without escaped brackets
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set found [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Find a pin written as INSTANCE/PIN
proc eco_find_pin {text} {
  set slash [string last / $text]
  set inst [eco_find inst [string range $text 0 $slash-1]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "ECO: no instance for pin $text"
  }
  set iterm [$inst findITerm [string range $text $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin [string range $text $slash+1 end]"
  }
  return $iterm
}

proc eco_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Name the signal pins of a net, sorted
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [eco_pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}

# Split a net's wire into single shapes
# A shape is {seg LAYER RULE X1 Y1 EXT1 X2 Y2 EXT2}, {via NAME X Y LAYER} or
# {rect LAYER X Y DX1 DY1 DX2 DY2}, where an empty EXT is the layer's default
# and the via's LAYER is the one its path came from.
proc eco_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op {
      0 - 1 {
        # path or branch
        set layer [[$decoder getLayer] getName]
        set rule ""
        set last {}
        if {[$decoder getWireType] ne "ROUTED"} {
          error "ECO: [$net getName] has [$decoder getWireType] wire, which the stage does not rewrite"
        }
      }
      4 - 5 {
        # point, with or without its own extension
        if {$op == 5} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext ""
        }
        if {[llength $last] > 0 && [lrange $last 0 1] ne [list $x $y]} {
          lappend shapes [list seg $layer $rule {*}$last $x $y $ext]
        }
        set last [list $x $y $ext]
      }
      6 - 7 {
        # via from this layer to the next
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend shapes [list [expr {$op == 7 ? "via" : "block_via"}] [$via getName] {*}[lrange $last 0 1] $layer]
        set layer [[$decoder getLayer] getName]
        set last [list {*}[lrange $last 0 1] ""]
      }
      8 {
        lappend shapes [list rect $layer {*}[lrange $last 0 1] {*}[$decoder getRect]]
      }
      11 {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
      9 - 10 {
      }
      default {
        error "ECO: [$net getName] has wire code $op, which the stage does not read"
      }
    }
  }
  return $shapes
}

# Write a net's wire anew from single shapes
proc eco_write_wire {net shapes} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $shapes] == 0} {
    return
  }
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      seg {
        lassign $shape - layer rule x1 y1 ext1 x2 y2 ext2
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] ROUTED
        } else {
          $encoder newPath [$tech findLayer $layer] ROUTED [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
        }
        foreach x [list $x1 $x2] y [list $y1 $y2] ext [list $ext1 $ext2] {
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
      }
      via - block_via {
        lassign $shape kind name x y layer
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        if {$kind eq "via"} {
          $encoder addTechVia [$tech findVia $name]
        } else {
          $encoder addVia [$block findVia $name]
        }
      }
      rect {
        lassign $shape - layer x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Boxes of one shape, each {LAYER X1 Y1 X2 Y2}
proc eco_shape_boxes {shape} {
  set tech [ord::get_db_tech]
  switch -- [lindex $shape 0] {
    seg {
      lassign $shape - layer rule x1 y1 ext1 x2 y2 ext2
      set tech_layer [$tech findLayer $layer]
      set width [$tech_layer getWidth]
      if {$rule ne ""} {
        set width [[[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule $tech_layer] getWidth]
      }
      set half [expr {$width / 2}]
      foreach name {ext1 ext2} {
        if {[set $name] eq ""} {
          set $name $half
        }
      }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
      }
      if {$y1 == $y2} {
        return [list [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]]
      }
      return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]]
    }
    via - block_via {
      lassign $shape kind name x y
      set via [expr {$kind eq "via" ? [$tech findVia $name] : [[ord::get_db_block] findVia $name]}]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $boxes
    }
    rect {
      lassign $shape - layer x y dx1 dy1 dx2 dy2
      return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
}

# Boxes of a pin, each {LAYER X1 Y1 X2 Y2}
proc eco_pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc eco_bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Tell whether two lists of boxes touch on a common layer
proc eco_touch {boxes others} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach other $others {
      lassign $other other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# Boxes of every pin of a net
proc eco_net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes {*}[eco_pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes {*}[eco_bterm_boxes $bterm]
  }
  return $boxes
}

# Take off a net's shapes that touch the given boxes, and return them
proc eco_cut {net boxes} {
  set kept {}
  set cut {}
  foreach shape [eco_wire_shapes $net] {
    if {[eco_touch [eco_shape_boxes $shape] $boxes]} {
      lappend cut $shape
    } else {
      lappend kept $shape
    }
  }
  if {[llength $cut] > 0} {
    eco_write_wire $net $kept
  }
  return $cut
}

# Boxes of a list of shapes
proc eco_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    lappend boxes {*}[eco_shape_boxes $shape]
  }
  return $boxes
}

# Take off the wire that no longer leads anywhere, starting where wire was cut
# The wire that joins the pins, along the shortest chains of touching shapes
# from the first pin that the wire reaches, stays, and so does every shape on
# a layer outside the given ones, with the chain that holds it to the rest. Of
# the other shapes, each group of touching ones that reaches a cut goes, but
# for patches on the wire that stays, so that the router's patches and
# extensions elsewhere stay too. Returns the shapes taken off.
proc eco_prune {net cut_boxes layers} {
  set shapes [eco_wire_shapes $net]
  set count [llength $shapes]
  if {$count == 0} {
    return {}
  }
  set boxes [lmap shape $shapes {eco_shape_boxes $shape}]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[eco_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }

  # Shapes on each pin
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [eco_pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [eco_bterm_boxes $bterm]
  }
  set on_pin {}
  foreach pin $pins {
    set touching {}
    for {set i 0} {$i < $count} {incr i} {
      if {[eco_touch [lindex $boxes $i] $pin]} {
        lappend touching $i
      }
    }
    if {[llength $touching] > 0} {
      lappend on_pin $touching
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    foreach box [lindex $boxes $i] {
      if {[lindex $box 0] ni $layers} {
        lappend on_pin [list $i]
        break
      }
    }
  }

  # Keep the shortest chains from the first pin to the others that the wire reaches
  set kept [lrepeat $count 0]
  if {[llength $on_pin] > 0} {
    set parent [lrepeat $count -2]
    set queue [lindex $on_pin 0]
    foreach i $queue {
      lset parent $i -1
      lset kept $i 1
    }
    while {[llength $queue] > 0} {
      set next {}
      foreach i $queue {
        foreach j [lindex $neighbours $i] {
          if {[lindex $parent $j] == -2} {
            lset parent $j $i
            lappend next $j
          }
        }
      }
      set queue $next
    }
    foreach touching [lrange $on_pin 1 end] {
      foreach i $touching {
        if {[lindex $parent $i] != -2} {
          for {set k $i} {$k >= 0} {set k [lindex $parent $k]} {
            lset kept $k 1
          }
          break
        }
      }
    }
  }

  # Take off each group of the rest that reaches a cut
  set gone [lrepeat $count 0]
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $kept $i] && [eco_touch [lindex $boxes $i] $cut_boxes]} {
      lset gone $i 1
      lappend queue $i
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach i $queue {
      foreach j [lindex $neighbours $i] {
        if {![lindex $kept $j] && ![lindex $gone $j]} {
          lset gone $j 1
          lappend next $j
        }
      }
    }
    set queue $next
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $gone $i] && [lindex $shapes $i 0] eq "rect"} {
      foreach j [lindex $neighbours $i] {
        if {[lindex $kept $j]} {
          lset gone $i 0
        }
      }
    }
  }

  set left {}
  set removed {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $gone $i]} {
      lappend removed [lindex $shapes $i]
    } else {
      lappend left [lindex $shapes $i]
    }
  }
  if {[llength $removed] > 0} {
    eco_write_wire $net $left
  }
  return $removed
}

# Shapes of a list that reach the given boxes, one touching the next
proc eco_reached {shapes boxes} {
  set reached {}
  set left $shapes
  set front $boxes
  while {[llength $front] > 0} {
    set next {}
    set still {}
    foreach shape $left {
      if {[eco_touch [eco_shape_boxes $shape] $front]} {
        lappend reached $shape
        lappend next {*}[eco_shape_boxes $shape]
      } else {
        lappend still $shape
      }
    }
    set left $still
    set front $next
  }
  return $reached
}

# Boxes of a net's wire by layer, as {LAYER {BOX...} ...}
proc eco_layer_boxes {net} {
  set layers {}
  foreach box [eco_boxes [eco_wire_shapes $net]] {
    dict lappend layers [lindex $box 0] [lrange $box 1 end]
  }
  return $layers
}

# Join boxes that overlap along one track, as a mask shows them
proc eco_joined {boxes} {
  set tracks {}
  foreach box [lsort -unique $boxes] {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 < $y2 - $y1} {
      dict lappend tracks [list x $x1 $x2] [list $y1 $y2]
    } else {
      dict lappend tracks [list y $y1 $y2] [list $x1 $x2]
    }
  }
  set joined {}
  dict for {track spans} $tracks {
    lassign $track axis low high
    set spans [lsort -integer -index 0 $spans]
    set runs {}
    foreach span $spans {
      lassign $span from to
      if {[llength $runs] > 0 && $from <= [lindex $runs end 1]} {
        lset runs end 1 [expr {max($to, [lindex $runs end 1])}]
      } else {
        lappend runs [list $from $to]
      }
    }
    foreach run $runs {
      lassign $run from to
      lappend joined [expr {$axis eq "x" ? [list $low $from $high $to] : [list $from $low $to $high]}]
    }
  }
  return [lsort $joined]
}

# Tell whether a net's wire joins all its pins in one piece
proc eco_connected {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [eco_pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [eco_bterm_boxes $bterm]
  }
  if {[llength $pins] <= 1} {
    return 1
  }
  set pieces [concat [lmap shape [eco_wire_shapes $net] {eco_shape_boxes $shape}] $pins]
  set reached [list [lindex $pins 0]]
  set front [lindex $pins 0]
  set left [lrange $pieces 0 end]
  while {[llength $front] > 0} {
    set next {}
    set still {}
    foreach piece $left {
      if {[eco_touch $piece $front]} {
        lappend next {*}$piece
        lappend reached $piece
      } else {
        lappend still $piece
      }
    }
    set left $still
    set front $next
  }
  foreach pin $pins {
    if {$pin ni $reached} {
      return 0
    }
  }
  return 1
}

# Tell whether a box is covered by a list of boxes on its layer
proc eco_covered {box boxes} {
  set layer [lindex $box 0]
  set left [list [lrange $box 1 end]]
  foreach cover $boxes {
    if {[lindex $cover 0] ne $layer} {
      continue
    }
    lassign $cover - c1 d1 c2 d2
    set next {}
    foreach piece $left {
      lassign $piece x1 y1 x2 y2
      if {$x1 >= $c2 || $c1 >= $x2 || $y1 >= $d2 || $d1 >= $y2} {
        lappend next $piece
        continue
      }
      if {$x1 < $c1} {
        lappend next [list $x1 $y1 $c1 $y2]
      }
      if {$c2 < $x2} {
        lappend next [list $c2 $y1 $x2 $y2]
      }
      set u1 [expr {max($x1, $c1)}]
      set u2 [expr {min($x2, $c2)}]
      if {$y1 < $d1} {
        lappend next [list $u1 $y1 $u2 $d1]
      }
      if {$d2 < $y2} {
        lappend next [list $u1 $d2 $u2 $y2]
      }
    }
    set left $next
  }
  return [expr {[llength $left] == 0}]
}

# Place a via where one list of boxes crosses another, its cut on both
# The via's own metal may reach past the wires, as the router's vias do.
# Returns the via's point nearest the given one, or nothing where none holds it.
proc eco_via_site {via_name near lower upper} {
  set via [[ord::get_db_tech] findVia $via_name]
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  lassign $near near_x near_y
  set best {}
  foreach low $lower {
    lassign $low low_layer a1 b1 a2 b2
    if {$low_layer ne $bottom} {
      continue
    }
    foreach high $upper {
      lassign $high high_layer c1 d1 c2 d2
      if {$high_layer ne $top} {
        continue
      }
      set x1 [expr {max($a1, $c1)}]
      set y1 [expr {max($b1, $d1)}]
      set x2 [expr {min($a2, $c2)}]
      set y2 [expr {min($b2, $d2)}]
      if {$x1 > $x2 || $y1 > $y2} {
        continue
      }
      set x [expr {$near_x >= $x1 && $near_x <= $x2 ? $near_x : ($x1 + $x2) / 2}]
      set y [expr {$near_y >= $y1 && $near_y <= $y2 ? $near_y : ($y1 + $y2) / 2}]
      set fits 1
      foreach box [eco_shape_boxes [list via $via_name $x $y $bottom]] {
        if {[lindex $box 0] ni [list $bottom $top]} {
          set cut [lrange $box 1 end]
          if {![eco_covered [list $bottom {*}$cut] $lower] || ![eco_covered [list $top {*}$cut] $upper]} {
            set fits 0
          }
        }
      }
      set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
      if {$fits && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $x $y $distance]
      }
    }
  }
  return [lrange $best 0 1]
}

# Read a router report into one line per violation
proc eco_violations {report_file} {
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {- kind sources box} [regexp -all -inline {violation type: (\S+)\s+srcs: ([^\n]*)\s+bbox = ([^\n]*)} $text] {
    lappend found "$kind $sources $box"
  }
  return $found
}
