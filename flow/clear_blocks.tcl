# Cells that global placement left over a hardened block move to just
# beside its nearest edge where they may stand, outside the regions of
# other groups, about where legalization puts them anyway, so that the late
# spare pass judges their reach from there. Legalization alone once took
# two such registers 500 um away, out of every island's reach. The channels
# between two blocks are kept clear too, since no island fits in one: a
# register moved into the middle of a channel was out of every island's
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

proc ::excluded {inst x y} {
  set group [$inst getGroup]
  set own [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  foreach region [[ord::get_db_block] getRegions] {
    if {$own ne "NULL" && [$region getName] eq [$own getName]} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  foreach area $::blocks {
    if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
      return 1
    }
  }

  # Channels: between two blocks side by side, or one above the other
  foreach a $::blocks {
    foreach b $::blocks {
      if {$x > [$a xMax] && $x < [$b xMin] && $y > max([$a yMin], [$b yMin]) && $y < min([$a yMax], [$b yMax])} {
        return 1
      }
      if {$y > [$a yMax] && $y < [$b yMin] && $x > max([$a xMin], [$b xMin]) && $x < min([$a xMax], [$b xMax])} {
        return 1
      }
    }
  }
  return 0
}

set ::blocks $blocks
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

    # Nearest free place beside an edge: step outward past any region that
    # keeps the cell out, then take the shortest move
    set best ""
    foreach {distance new_x new_y step_x step_y} [list \
        [expr {$x - [$area xMin]}] [expr {[$area xMin] - $gap - $width}] $y0 -$height 0 \
        [expr {[$area xMax] - $x}] [expr {[$area xMax] + $gap}] $y0 $height 0 \
        [expr {$y - [$area yMin]}] $x0 [expr {[$area yMin] - $gap - $height}] 0 -$height \
        [expr {[$area yMax] - $y}] $x0 [expr {[$area yMax] + $gap}] 0 $height] {
      while {$new_x >= [$core xMin] && $new_x <= [$core xMax] - $width
             && $new_y >= [$core yMin] && $new_y <= [$core yMax] - $height
             && [::excluded $inst [expr {$new_x + $width / 2}] [expr {$new_y + $height / 2}]]} {
        set new_x [expr {$new_x + $step_x}]
        set new_y [expr {$new_y + $step_y}]
        set distance [expr {$distance + abs($step_x) + abs($step_y)}]
      }
      if {$new_x < [$core xMin] || $new_x > [$core xMax] - $width
          || $new_y < [$core yMin] || $new_y > [$core yMax] - $height} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $new_x $new_y]
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
    break
  }
}
puts "cells moved off hardened blocks: $moved"
