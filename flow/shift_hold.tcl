# Hold repair in scan shift, on the database after the clock tree. In shift
# the tester pulses all three clocks together, and the bus and TAP trees
# reach their registers about 2.2 ns before the track tree does, so paths
# from those domains into track registers need delay. The flow's own
# constraints leave hold across clocks unchecked, as it is in every other
# mode, so this step reads the shift mode's constraints in a session of its
# own and repairs hold at both corners.

read_db $::env(DB_IN)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
estimate_parasitics -placement

report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
write_db $::env(DB_OUT)
