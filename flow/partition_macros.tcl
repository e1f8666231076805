# Macro column of the partition: four SRAMs stacked in the middle of the
# core, found by master and taken in name order as M0 to M3 from the south.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} {
  utl::error FLW 901 "expected four SRAM macros, found [llength $macros]"
}

# Pins are on the macro's south edge in R0, so M0 and M2 are mirrored to
# face north across their channels.
source $::env(FLOW_DIR)/partition_plan.tcl
set column [::partition_column]
set x [dict get $column x]
set width [dict get $column width]
set height [dict get $column height]
set channel [dict get $column channel]
set bottoms [dict get $column bottoms]
foreach inst $macros bottom $bottoms orient {MX R0 MX R0} {
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Soft blockages from both mouths of each pin channel keep global placement
# from filling the channel, whose wires all leave through its ends. Only the
# registers and buffers at the macro pins, which the placer still puts there,
# remain in it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set mouth $::env(MACRO_CHANNEL_MOUTH)
foreach lower {0 2} {
  set y0 [expr {round(([lindex $bottoms $lower] + $height) * $dbu)}]
  set y1 [expr {round(([lindex $bottoms $lower] + $height + $channel) * $dbu)}]
  foreach {x0 x1} [list [expr {$x - $halo_x}] [expr {$x + $mouth}] [expr {$x + $width - $mouth}] [expr {$x + $width + $halo_x}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1]
    $blockage setSoft
  }
}
