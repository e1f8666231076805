# Partitions placed as planned, unturned, so that their track pins face
# north and the rest face the hub strip. The channels between them stay
# plain: a placement blockage keeps cells out of each.

source $::env(FLOW_DIR)/top_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set previous ""
foreach {inst x y} [::top_partitions] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$previous ne ""} {
    odb::dbBlockage_create $block [$previous xMax] [$box yMin] [$box xMin] [$box yMax]
  }
  set previous $box
}

# Regions: the bus, TAP and BIST logic in the west column, and the hub in
# the middle of the strip over the stream pins, as wide as its cells need
# at the placement density.
set core [$block getCoreArea]
set first [lindex [::top_partitions] 0]
set strip_top [[$first getBBox] yMin]
proc ::region_of {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  return $area
}
set column_x1 [expr {[$core xMin] + round($::env(WEST_COLUMN) * $dbu)}]
::region_of west_column [list [$core xMin] [$core yMin] $column_x1 [$core yMax]] {u_ahb_regs.* u_jtag_tap.* u_mbist_engine.*}

set hub_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_hub.* [$inst getName]]} {
    set master [$inst getMaster]
    set hub_area [expr {$hub_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set strip_height [expr {$strip_top - [$core yMin]}]
set hub_width [expr {round($hub_area / $::env(PLACE_DENSITY) / $strip_height)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
::region_of hub [list [expr {$middle - $hub_width / 2}] [$core yMin] [expr {$middle + $hub_width / 2}] $strip_top] {u_hub.*}
utl::info FLW 912 [format "hub region %.0f um wide in the strip" [expr {$hub_width / double($dbu)}]]
