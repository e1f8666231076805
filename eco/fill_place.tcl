# New cells of an ECO go into the run of fill cells nearest their place,
# and only the fill under them comes out. The rest of a split fill cell is
# filled again after routing.
proc ::fill_index {} {
  global fill_in_row runs rows row_ys row_height fill_removed
  set block [ord::get_db_block]
  set fill_in_row [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fill_in_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set rows [dict create]
  set runs [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    dict set rows $row_y $row
    set row_runs {}
    if {[dict exists $fill_in_row $row_y]} {
      set fills [lsort -integer -index 0 [dict get $fill_in_row $row_y]]
      dict set fill_in_row $row_y $fills
      foreach fill $fills {
        lassign $fill low high
        if {[llength $row_runs] > 0 && [lindex $row_runs end 1] == $low} {
          lset row_runs end 1 $high
        } else {
          lappend row_runs [list $low $high]
        }
      }
    }
    dict set runs $row_y $row_runs
  }
  set first_row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
  set row_ys [lsort -integer [dict keys $rows]]
  set fill_removed {}
}

proc ::place_in_fill {inst x y} {
  global fill_in_row runs rows row_ys row_height fill_removed
  set width [[$inst getMaster] getWidth]

  # A cell of a group stays inside its region
  set boxes {}
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  set best_cost 0
  foreach row_y [lsort -integer -command [list apply {{y a b} {
      expr {abs($a - $y) - abs($b - $y)}}} [expr {$y - $row_height / 2}]] $row_ys] {
    set row_cost [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$best ne "" && $row_cost > $best_cost} {
      break
    }
    set row [dict get $rows $row_y]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach run [dict get $runs $row_y] {
      lassign $run low high
      if {[llength $boxes] > 0} {
        set inside 0
        foreach box $boxes {
          lassign $box box_low box_bottom box_high box_top
          if {$row_y >= $box_bottom && $row_y + $row_height <= $box_top && $high > $box_low && $low < $box_high} {
            set low [expr {max($low, $box_low)}]
            set high [expr {min($high, $box_high)}]
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
      }
      if {$high - $low < $width} {
        continue
      }
      set position [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
      set position [expr {max($low, min($high - $width, $position))}]
      set cost [expr {abs($position + $width / 2 - $x) + $row_cost}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row_y $position]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 986 "ECO: no fill left for [$inst getName]"
  }
  lassign $best row_y position
  $inst setOrient [[dict get $rows $row_y] getOrient]
  $inst setLocation $position $row_y
  $inst setPlacementStatus PLACED
  set kept {}
  foreach fill [dict get $fill_in_row $row_y] {
    lassign $fill low high fill_inst
    if {$high > $position && $low < $position + $width} {
      lappend fill_removed "[$fill_inst getName] [[$fill_inst getMaster] getName] $low $row_y"
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set fill_in_row $row_y $kept
  set split {}
  foreach run [dict get $runs $row_y] {
    lassign $run low high
    if {$high > $position && $low < $position + $width} {
      if {$position > $low} {
        lappend split [list $low $position]
      }
      if {$high > $position + $width} {
        lappend split [list [expr {$position + $width}] $high]
      }
    } else {
      lappend split $run
    }
  }
  dict set runs $row_y $split
}

