# Views of a level at one corner: a timing model, and the LEF abstract when
# asked for. One corner a session, so that each model keeps its own
# clock-to-output, and constraints without driving cells, so that no arc
# counts the port driver. A routed level brings its extracted parasitics
# (SPEF_IN) and propagated clocks; a placed one has its wires estimated from
# the placement (RC_TCL) and its clocks still ideal.

read_db $::env(DB_IN)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_IN)
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  read_spef $::env(SPEF_IN)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(RC_TCL)] && $::env(RC_TCL) ne ""} {
  source $::env(RC_TCL)
  estimate_parasitics -placement
} else {
  error "write_views: neither SPEF_IN nor RC_TCL is given"
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -cell_name $::env(DESIGN) -library_name [file rootname [file tail $::env(LIB_OUT)]] $::env(LIB_OUT)
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
