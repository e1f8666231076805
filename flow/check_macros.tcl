# Every macro placed and fixed inside the core, on the site grid, clear of
# the others

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0} {
    lappend faults "$name is off the site grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $faults] > 0} {
  utl::error FLW 950 "illegal macros: [join $faults {; }]"
}
utl::info FLW 951 "[expr {[llength $boxes] / 2}] macros placed legally"
