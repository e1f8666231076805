# After the clock tree. The port delays count from the mean clock arrival at
# the registers, so the constraints are read again with the tree built, and
# setup and hold are then repaired at both corners.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins move MACRO_CLOCK_LIFT levels up the tree, so the macros
# launch their read data early. The read data leaves a macro 6.8 ns after
# its clock at the slow corner, and the tree builder otherwise balances the
# macros with the registers that capture it. A level is taken only while
# its buffer drives fewer than 8 pins, the kit's fanout limit.
if {[info exists ::env(MACRO_CLOCK_LIFT)]} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set pin [$inst findITerm A_CLK]
    set lifted 0
    while {$lifted < $::env(MACRO_CLOCK_LIFT)} {
      set net [$pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      if {[llength [$upper getBTerms]] > 0 || [llength [$upper getITerms]] >= 9} {
        break
      }
      $pin disconnect
      $pin connect $upper
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr lifted
    }
    utl::info FLW 973 "[$inst getName] clock pin lifted $lifted levels"
  }
  estimate_parasitics -placement
}

# The SRAM's read data is characterized up to 64 fF. Its Liberty limit is
# one that no wire meets, so repair leaves these nets alone. A read-data net
# that spans more than MACRO_PIN_SPAN (um, about 35 fF of wire) gets a buffer
# at the macro pin.
if {[info exists ::env(MACRO_PIN_SPAN)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span > $::env(MACRO_PIN_SPAN)} {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name read_data_buffer \
          -net_name read_data -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr buffered
      }
    }
  }
  estimate_parasitics -placement
  utl::info FLW 971 "$buffered SRAM read-data nets buffered at the pin"
}

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock tree figures
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
foreach corner $::env(CORNERS) {
  with_output_to_variable skew { report_clock_skew -corner $corner -digits 3 }
  with_output_to_variable latency { report_clock_latency -corner $corner -digits 3 }
  puts $report "corner $corner\n$skew\n$latency"
}
close $report
