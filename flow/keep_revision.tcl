# Revision tie pairs and their nets are dont_touch ahead of the floorplan's
# tie repair and dead-logic removal, which would split a bit's tie into one
# a load or drop the unused partner, and a metal fix needs both in place.

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "g_revision*" [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  incr count
}
utl::info FLW 936 "revision cells kept: $count"
