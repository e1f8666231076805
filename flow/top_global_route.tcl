# Before global routing: antenna diodes where top nets meet the partitions,
# and the routing capacity of each layer.

# The partitions' abstracts carry no antenna figures, so the router can't
# tell how much gate or diffusion lies behind their pins. Each partition
# already holds a diode beside every one of its inputs. On the other side,
# a top gate that a partition output drives may be joined to that driver
# only through a higher metal, so each such gate gets a diode beside it.
set block [ord::get_db_block]

# The spare ports' nets have their diodes from the spare cell step
set diode_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [[$inst findITerm A] getNet] ne "NULL"} {
    dict set diode_nets [[[$inst findITerm A] getNet] getName] 1
  }
}
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $diode_nets [$net getName]]} {
        continue
      }
      set diode [odb::dbInst_create $block $master "partition_diode_$count"]
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 961 "$count diodes placed at gates driven by partitions"

# Capacity, as in the partition to start with
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
