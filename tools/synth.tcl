# Synthesis of one level with gatesyn, driven by tools.mk through the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)

# Sources
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set options {}
foreach box $blackboxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)

# Register names stay as written, so that scan, equivalence and the
# sign-off's register matching all see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Constraints in the flow's mode
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_wns -max > $out/wns.txt
report_checks -path_count 10 > $out/paths.txt
