# Partition pins, then the scan flop swap. Hook scripts run inside a proc,
# so shared names live in the global namespace.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pitch 0.48
set pin_layer Metal4
set pin_size {0.3 1.0}

# Track pins on the north edge in detector order, local track 0 westmost.
# Tracks 0 to 3 sit above the west slices and 4 to 7 above the east ones.
source $::env(FLOW_DIR)/partition_plan.tcl
set column [::partition_column]
set macro_x0 [dict get $column x]
set macro_x1 [expr {$macro_x0 + [dict get $column width]}]
foreach {first band_x0 band_x1} [list 0 0 $macro_x0 4 $macro_x1 $die_x1] {
  set step [expr {($band_x1 - $band_x0) / 8.0}]
  for {set i 0} {$i < 4} {incr i} {
    set track [expr {$first + $i}]
    foreach name [list "trk_data\[$track\]" "trk_valid\[$track\]"] offset {0.5 1.5} {
      set x [expr {round(($band_x0 + (2 * $i + $offset) * $step) / $pitch) * $pitch}]
      place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y1] -pin_size $pin_size -force_to_die_boundary
    }
  }
}

# Every other pin on the south edge: test pins to the west, then the reset,
# the hub's inputs and the outputs, spread over the edge. The spare ports
# close the input and output groups.
proc ::bus_bits {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  set found [lsearch -all -inline -glob $names $pattern]
  return [lsort -dictionary $found]
}
set groups {
  test_mode scan_en scan_in* scan_out* clk_track rst_track_n
  cfg_run cfg_track_en* cfg_thr_fsync* cfg_thr_bsync* cfg_thr_resync* cfg_search*
  cmd_valid cmd_track* cmd_slot* cmd_drop
  rd_valid rd_track* rd_slot* rd_word* rd_last
  cnt_track* cnt_sel*
  bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_check bist_expect bist_clear spare_in*
  slot_track* slot_index* slot_state* slot_count* slot_length* slot_flags* slot_epoch slot_trigger slot_newest slot_sync
  rd_data* cnt_data* bist_fail* spare_out*
}
set south {}
foreach pattern $groups {
  lappend south {*}[::bus_bits $pattern]
}
# The clock pin goes to the middle of the edge, under the macro column, so
# that the tree starts from the centre of the partition
set south [lsearch -all -inline -exact -not $south clk_track]
set south [linsert $south [expr {[llength $south] / 2}] clk_track]
set placed [llength [::bus_bits trk_*]]
if {$placed + [llength $south] != [llength [$block getBTerms]]} {
  utl::error FLW 902 "pin plan covers [expr {$placed + [llength $south]}] of [llength [$block getBTerms]] ports"
}
set margin 20.0
set step [expr {($die_x1 - 2 * $margin) / [llength $south]}]
set i 0
foreach name $south {
  set x [expr {round(($margin + ($i + 0.5) * $step) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  incr i
}

source $::env(FLOW_DIR)/scan_swap.tcl
