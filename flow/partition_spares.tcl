# Island seeds of the partition, as the floorplan lays it out: a lattice
# over the track slices on both sides of the macro column (two columns and
# SPARE_BAND_ROWS rows a side), three islands in each boundary band above
# and below the column, and SPARE_CHANNEL_ISLANDS along each pin channel.

source $::env(FLOW_DIR)/partition_plan.tcl

proc ::spare_seeds {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column [::partition_column]
  lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set column_x0 [expr {[dict get $column x] - $halo_x}]
  set column_x1 [expr {[dict get $column x] + [dict get $column width] + $halo_x}]
  set height [dict get $column height]
  set channel [dict get $column channel]
  set bottoms [dict get $column bottoms]
  set seeds {}

  # Track slices
  set rows $::env(SPARE_BAND_ROWS)
  foreach {band_x0 band_x1} [list $x0 $column_x0 $column_x1 $x1] {
    foreach share {0.25 0.75} {
      for {set i 0} {$i < $rows} {incr i} {
        lappend seeds [list [expr {$band_x0 + $share * ($band_x1 - $band_x0)}] [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $rows}]]
      }
    }
  }

  # Boundary bands
  set south_y [expr {($y0 + [lindex $bottoms 0] - $halo_y) / 2}]
  set north_y [expr {([lindex $bottoms 3] + $height + $halo_y + $y1) / 2}]
  foreach y [list $south_y $north_y] {
    foreach share {0.1667 0.5 0.8333} {
      lappend seeds [list [expr {$column_x0 + $share * ($column_x1 - $column_x0)}] $y]
    }
  }

  # Pin channels
  set count $::env(SPARE_CHANNEL_ISLANDS)
  foreach lower {0 2} {
    for {set i 0} {$i < $count} {incr i} {
      lappend seeds [list [expr {$column_x0 + ($i + 0.5) * ($column_x1 - $column_x0) / $count}] \
        [expr {[lindex $bottoms $lower] + $height + $channel / 2}]]
    }
  }
  return [lmap seed $seeds { lmap value $seed { expr {round($value * $dbu)} } }]
}
