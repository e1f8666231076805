# Buffer trees of the high-fanout nets, built from the placement of their
# loads. Left to the design repair, the scan enable and the reset nets got
# trees 20 to 40 buffers deep, with most buffers driving 4 to 6 loads: 929
# buffers for the top's 3,419 scan-enable loads, where a tree of 8 loads a
# buffer needs 489 (release 1.0, scripts/added_cells.tcl). Here each net
# with more than FANOUT_TREE_MIN loads, other than a clock, gets such a
# tree: its loads are cut into groups of at most 8 by recursive bisection of
# their places, each group gets a buffer at its centre, and the buffers are
# grouped the same way, level by level, until 8 or fewer remain on the
# net. The design repair that follows sizes the buffers and mends slew and
# load on the long upper branches.

proc ::fanout_tree_groups {points fanout} {
  # points: {x y object} triples; groups of at most $fanout, all full but one
  set n [llength $points]
  if {$n <= $fanout} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set groups [expr {($n + $fanout - 1) / $fanout}]
  set left [expr {($groups / 2) * $fanout}]
  concat [::fanout_tree_groups [lrange $sorted 0 $left-1] $fanout] \
    [::fanout_tree_groups [lrange $sorted $left end] $fanout]
}

proc ::fanout_tree {net fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set masters [list [$db findMaster sg13g2_buf_1] [$db findMaster sg13g2_buf_2] [$db findMaster sg13g2_buf_4]]
  # Loads and their places
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y $iterm]
  }
  set added 0
  set level 0
  while {[llength $points] > $fanout} {
    set master [lindex $masters [expr {min($level, 2)}]]
    set next {}
    foreach group [::fanout_tree_groups $points $fanout] {
      set sx 0.0
      set sy 0.0
      foreach p $group {
        set sx [expr {$sx + [lindex $p 0]}]
        set sy [expr {$sy + [lindex $p 1]}]
      }
      set x [expr {round($sx / [llength $group])}]
      set y [expr {round($sy / [llength $group])}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
      set name "fanout_tree_$::fanout_tree_count"
      incr ::fanout_tree_count
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block "${name}_net"]
      foreach p $group {
        set iterm [lindex $p 2]
        $iterm disconnect
        $iterm connect $out
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
          lappend next [list $x $y $iterm]
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out
        }
      }
      incr added
    }
    set points $next
    incr level
  }
  return [list $added $level]
}

set ::fanout_tree_count 0
set block [ord::get_db_block]
set built {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock && $loads > $::env(FANOUT_TREE_MIN)} {
    lappend built [list $net $loads]
  }
}
foreach item $built {
  lassign $item net loads
  set name [$net getName]
  lassign [::fanout_tree $net 8] added levels
  utl::info FLW 973 "Fanout tree of $name: $loads loads, $added buffers in $levels levels"
}
global_connect
