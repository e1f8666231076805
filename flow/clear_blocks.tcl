# Cells that global placement left over a hardened block move to just
# beside its nearest edge, about where legalization puts them anyway, so
# that the late spare pass judges their reach from there. Legalization
# alone once took two such registers 500 um away, out of every island's
# reach.

set block [ord::get_db_block]
set core [$block getCoreArea]
set gap [expr {round($::env(CLEAR_BLOCK_GAP) * [$block getDbUnitsPerMicron])}]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set x [expr {$x0 + $width / 2}]
  set y [expr {$y0 + $height / 2}]
  foreach area $blocks {
    if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} {
      continue
    }

    # Nearest edge, then clamped to the core
    set choices [list \
      [list [expr {$x - [$area xMin]}] [expr {[$area xMin] - $gap - $width}] $y0] \
      [list [expr {[$area xMax] - $x}] [expr {[$area xMax] + $gap}] $y0] \
      [list [expr {$y - [$area yMin]}] $x0 [expr {[$area yMin] - $gap - $height}]] \
      [list [expr {[$area yMax] - $y}] $x0 [expr {[$area yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
    set new_x [expr {max([$core xMin], min($new_x, [$core xMax] - $width))}]
    set new_y [expr {max([$core yMin], min($new_y, [$core yMax] - $height))}]
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "cells moved off hardened blocks: $moved"
