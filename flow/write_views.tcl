# Abstract of a placed level at one corner: its LEF and a timing model.
# One corner a session, so that each view keeps its own clock-to-output, and
# constraints without driving cells, so that no arc counts the port driver.

read_db $::env(DB_IN)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name $::env(DESIGN) -library_name [file rootname [file tail $::env(LIB_OUT)]] $::env(LIB_OUT)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
