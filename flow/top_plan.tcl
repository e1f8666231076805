# Partition row of the top, shared by the pin and macro scripts: P0 to P3
# from west to east after the west column, above the hub strip, with plain
# channels between them. Partitions are found by master and name.

proc ::top_partitions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "deskew_partition"} {
      lappend parts $inst
    }
  }
  set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
  if {[llength $parts] != 4} {
    utl::error FLW 903 "expected four partitions, found [llength $parts]"
  }
  set core [$block getCoreArea]
  set width [expr {[[[lindex $parts 0] getMaster] getWidth] / double($dbu)}]
  set x [expr {[$core xMin] / double($dbu) + $::env(WEST_COLUMN)}]
  set y [expr {[$core yMin] / double($dbu) + $::env(SOUTH_STRIP)}]
  set plan {}
  foreach inst $parts {
    lappend plan $inst $x $y
    set x [expr {$x + $width + $::env(PARTITION_CHANNEL)}]
  }
  return $plan
}
