# Placed timing at the slow corner: worst and total negative slack for
# each clock, with wires estimated from the placement

read_db $::env(DB_IN)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_IN)
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts [format "cells %d standard cell area %.0f um2" $cells $area]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns 0.0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set hold [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
  set whs [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "none"}]
  puts [format "clock %s setup WNS %s ns TNS %.3f ns hold WNS %s ns" $name $wns $tns $whs]
}
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -fields {slew cap fanout}
}
