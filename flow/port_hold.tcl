# Hold at the scan outputs, padded on the routed top as a last ECO. Their
# budget is taken against the register nearest the mean clock arrival. In
# the top's own view that is a top register, and across the hierarchy it is
# a partition register, whose deeper tree reaches it later, so the chain
# ends at the top can meet hold here and miss it in flat timing. This session asks for
# PORT_HOLD_EXTRA ns more hold at every scan_out in shift and repairs only
# the paths that then fall short, with their nets routed again.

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
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)_$corner.spef
}

# Stricter hold at the chain outputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_track] -min [expr {-$::env(PORT_HOLD_EXTRA)}] $scan_outputs
report_worst_slack -min -digits 3
report_checks -path_delay min -to $scan_outputs -group_path_count 3 -format end -digits 3

# Repairs, with the routes of the touched nets redone
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0 -match_cell_footprint -verbose
report_checks -path_delay min -to $scan_outputs -group_path_count 3 -format end -digits 3
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(WORK)/port_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $::env(DB_OUT)
