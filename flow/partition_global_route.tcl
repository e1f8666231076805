# Before global routing: antenna diodes at the inputs, and the routing
# capacity of each layer.

# At the top, each input pin joins the top's wire to the gate of our input
# buffer, and the partition's abstract carries no antenna figures, so the
# top's router can't see that gate. A diode beside each input protects it,
# however long the top's wire is.
set block [ord::get_db_block]

# The spare ports' nets have their diodes from the spare cell step
set diode_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [[$inst findITerm A] getNet] ne "NULL"} {
    dict set diode_nets [[[$inst findITerm A] getNet] getName] 1
  }
}
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [dict exists $diode_nets [$net getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  set diode [odb::dbInst_create $block $master "port_diode_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 960 "$count input diodes placed"

# Capacity. Every wire that leaves a macro pin channel passes one of its two
# mouths on Metal3 or Metal5, and at the floorplan's reductions these
# overflowed. These lighter ones route the partition with no overflow.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
