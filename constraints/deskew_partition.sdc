# deskew_partition constraints, one file for every mode

# Sign-off names the mode. Synthesis and layout run without one and leave
# test_mode and scan_en free, so that shift paths get hold repair as well.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# Track clock
set track_period [expr {$mode eq "shift" ? 50.0 : 8.696}]
create_clock -name clk_track -period $track_period [get_ports clk_track]
# Setup uncertainty is 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $track_period) / 1000.0}] [get_clocks clk_track]
set_clock_uncertainty -hold 0.05 [get_clocks clk_track]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls by mode
switch $mode {
  func {
    # Mission mode runs with the memory bypass and scan shift off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift holds test mode and scan enable high with the reset released
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports rst_track_n]
  }
  capture {
    # Capture keeps test mode with shift off and the reset released
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports rst_track_n]
  }
  mbist {
    # Memory test runs in mission mode with the macros on their BIST ports
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set bist_clocks [get_fanin -to [get_pins -hierarchical */A_BIST_EN] -startpoints_only -flat]
    foreach register [get_cells -of_objects $bist_clocks] {
      # The BIST enable register of the macros is held on for the whole run
      set_case_analysis 1 [get_pins [get_full_name $register]/Q]
    }
  }
}

# Drivers and loads at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's fanout limit, on every net. Without it, repair buffers the reset
# and scan enable nets as long chains instead of trees.
set_max_fanout 8 [current_design]

# The SRAM's read data is characterized up to 64 fF of load, while its
# Liberty states a limit that no wire meets. The tables' range is the limit.
# Synthesis reads no limit on a pin, and has no wires yet.
if {[info exists ::env(SDC_STAGE)] || [info exists ::env(SIGNOFF_MODE)]} {
  set_max_capacitance 0.064 [get_pins g_macro*.u_sram.u_macro/A_DOUT*]
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set track [at_mean_arrival clk_track]

# Test ports. test_mode comes from a TAP register and holds still through
# a test, so it has no budget. Scan inputs keep one outside shift too, as
# the timer still sees their paths into the scan flops there.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$track -max [expr {$mode eq "shift" ? 20.0 : 4.5}] $scan_inputs
set_input_delay {*}$track -min 0.2 $scan_inputs
if {$mode eq "flow"} {
  # The flow runs at the functional period with scan_en free. scan_en only
  # changes while shifting at the 50 ns test clock, and sign-off times it in
  # shift mode alone (it is held in every other mode), so the flow gives its
  # 4,500 loads the same window of five functional periods.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$track -max [expr {$mode eq "shift" ? 20.0 : 4.5}] $scan_outputs
set_output_delay {*}$track -min 0.0 $scan_outputs
if {$mode ne "shift"} {
  # Outside shift the chains carry no data, so their outputs are not timed
  set_false_path -to $scan_outputs
}

# Track inputs, straight from the pins above the partition
set track_inputs [get_ports {trk_data* trk_valid*}]
set_input_delay {*}$track -max [expr {$mode eq "shift" ? 20.0 : 4.0}] $track_inputs
set_input_delay {*}$track -min 0.2 $track_inputs

# The reset comes from a pipeline register of its own beside the
# partition's pin, which leaves the partition most of the cycle to spread it
# to its 4,500 registers.
set_input_delay {*}$track -max [expr {$mode eq "shift" ? 20.0 : 2.0}] [get_ports rst_track_n]
set_input_delay {*}$track -min 0.2 [get_ports rst_track_n]

# Hub inputs, each from a register at the top. The spare ports take the same
# budgets, so a metal fix that uses one keeps the path register to register.
set hub_inputs [get_ports {cfg_* cmd_* rd_valid rd_track* rd_slot* rd_word* rd_last cnt_track* cnt_sel* bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_check bist_expect bist_clear spare_in*}]
set_input_delay {*}$track -max [expr {$mode eq "shift" ? 20.0 : 4.5}] $hub_inputs
set_input_delay {*}$track -min 0.2 $hub_inputs

# Outputs to the hub, each from a register here
set hub_outputs [get_ports {slot_* rd_data* cnt_data* bist_fail* spare_out*}]
set_output_delay {*}$track -max [expr {$mode eq "shift" ? 20.0 : 4.5}] $hub_outputs
set_output_delay {*}$track -min 0.0 $hub_outputs
