# One round of the last repairs on the routed top, timed with parasitics
# extracted as sign-off extracts them. The flow's own estimates leave a few
# long nets over their slew and load limits and a few paths short.

read_db $::env(DB_IN)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/set_rc.tcl

# Parasitics from the extraction session
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# An input whose buffer the earlier repairs merged into its loads gets one
# again beside its pin, and the port nets are then left alone
proc ::buffer_inputs {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_name [get_property $clock sources]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer -net_name port_net \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    utl::info FLW 970 "input [$bterm getName] buffered again"
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Repairs, with the routes of the touched nets redone
remove_fillers
global_route -start_incremental
if {$::env(ECO_ROUND) == 1 && $::env(ECO_PORT_BUFFERS)} {
  ::buffer_inputs
}
repair_design -max_wire_length $::env(ECO_MAX_WIRE) -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN) \
  -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose

# Hold buffers come after the first repair, so the nets into them get their
# load and slew checked again
repair_design -max_wire_length $::env(ECO_MAX_WIRE) -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN) \
  -match_cell_footprint
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(WORK)/eco_drc_$::env(ECO_ROUND).rpt -verbose 1
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $::env(DB_OUT)
