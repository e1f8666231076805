# Repair of ECO 1's nets on the routed top, timed with parasitics extracted
# as sign-off extracts them. Every cell of release 1.1 is held as it is:
# only buffers go in, into the fill beside where the repair puts them, and
# the new cells may change size.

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
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Release 1.1's cells and port nets stay untouched
source $::env(PLAN_TCL)
set new_flops [dict create]
foreach flop $::eco_flops {
  dict set new_flops [lindex $flop 0] 1
}
set block [ord::get_db_block]
set held {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![string match eco_* [$inst getName]] && ![dict exists $new_flops [$inst getName]]} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

global_route -start_incremental
repair_design -max_wire_length $::env(ECO_MAX_WIRE) -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# The repair's buffers go into the fill nearest to where it put them
source [file join [file dirname [info script]] fill_place.tcl]
proc ::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# New buffers, and new cells that the repair made larger, go into fill
set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr resized
  }
}
# The repair puts a buffer into the group of the register that drives it,
# whose region is a strip of three rows along a partition. The buffer
# leaves the group, so that it goes into the fill where the repair wanted
# it rather than into the strip up to a millimetre away.
foreach inst $added {
  set group [$inst getGroup]
  if {$group ne "NULL" && ![dict exists $before [$inst getName]]} {
    $group removeInst $inst
  }
  $inst setPlacementStatus UNPLACED
}
::fill_index
set touched [dict create]
foreach inst $added {
  ::place_in_fill $inst {*}[::center $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
check_placement -verbose

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(WORK)/repair_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
utl::info FLW 990 "ECO repair: [expr {[llength $added] - $resized}] buffers added, $resized new cells resized, [llength $::fill_removed] fill cells taken out"
write_db $::env(DB_OUT)
