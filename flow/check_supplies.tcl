# Every supply pin on its net, and each supply net one connected grid

set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  utl::error FLW 930 "[llength $open] supply pins are on no net, such as [lrange $open 0 4]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
