# Spine between the slices

# Find the spine's west and east edges in database units
# The spine runs between the east edge of the west pair and the west edge of
# the east pair.
proc spine_edges {} {
  set block [ord::get_db_block]
  set spine_left 0
  set spine_right [[$block getDieArea] xMax]
  set die_middle [expr {$spine_right / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $die_middle} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
  }
  return [list $spine_left $spine_right]
}
