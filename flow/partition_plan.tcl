# Macro column of the partition, shared by the pin and macro scripts: the
# column is centred in the core on the site grid and rows, and holds M0 to
# M3 from the south with a pin channel inside each facing pair.

proc ::partition_column {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set channel $::env(MACRO_PIN_CHANNEL)
  set back $::env(MACRO_BACK_GAP)
  set column [expr {4 * $height + 2 * $channel + $back}]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set x [expr {$x0 + round((($x1 - $x0 - $width) / 2) / 0.48) * 0.48}]
  set y [expr {$y0 + round((($y1 - $y0 - $column) / 2) / 3.78) * 3.78}]
  set bottoms [list $y \
    [expr {$y + $height + $channel}] \
    [expr {$y + 2 * $height + $channel + $back}] \
    [expr {$y + 3 * $height + 2 * $channel + $back}]]
  return [dict create x $x width $width height $height channel $channel bottoms $bottoms]
}
