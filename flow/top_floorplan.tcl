# Top pins, then the scan flop swap

source $::env(FLOW_DIR)/top_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pin_size {0.3 1.0}

proc ::bus_bits {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  return [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
}

# Track pins on the north edge, each straight above the pin of its
# partition, so that track t sits over partition t / 8 in detector order
set placed 0
set part 0
foreach {inst x y} [::top_partitions] {
  set master [$inst getMaster]
  for {set i 0} {$i < 8} {incr i} {
    set track [expr {8 * $part + $i}]
    foreach bus {trk_data trk_valid} {
      set box [[$master findMTerm "$bus\[$i\]"] getBBox]
      set pin_x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name "$bus\[$track\]" -layer Metal4 -location [list $pin_x $die_y1] -pin_size $pin_size -force_to_die_boundary
      incr placed
    }
  }
  incr part
}

# Output stream, track clock and reset centred on the south edge
set south {}
foreach pattern {ecc_data* ecc_track* ecc_count* ecc_first ecc_last ecc_flags* ecc_valid ecc_ready clk_track rst_track_n} {
  lappend south {*}[::bus_bits $pattern]
}
set pitch 4.8
set x [expr {round(($die_x1 - $pitch * [llength $south]) / 2 / 0.48) * 0.48}]
foreach name $south {
  place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr placed
}

# Bus, JTAG and scan ports on the west edge, from the south up. The chain
# inputs come first, those of the far partitions lowest, because they run
# along the strip to partition pins up to 5 mm away.
set west [lreverse [::bus_bits scan_in*]]
foreach pattern {scan_en clk_fabric rst_fabric_n ahb_* clk_jtag rst_jtag_n jtag_* scan_out*} {
  lappend west {*}[::bus_bits $pattern]
}
set pitch [expr {floor(($die_y1 - 40.0) / [llength $west] / 0.42) * 0.42}]
set y 20.16
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size [lreverse $pin_size] -force_to_die_boundary
  set y [expr {$y + $pitch}]
  incr placed
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 904 "pin plan covers $placed of [llength [$block getBTerms]] ports"
}

source $::env(FLOW_DIR)/scan_swap.tcl
