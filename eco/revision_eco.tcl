# Metal-only change of one revision bit on the routed top: the bit's net
# moves from its tie cell to the partner of the other polarity beside it,
# and only that net is routed again. No cell is added, removed or moved.

read_db $::env(DB_IN)
set block [ord::get_db_block]
set bit $::env(REVISION_BIT)

set high [$block findInst "g_revision\[$bit\].u_bit.u_tie_high"]
set low [$block findInst "g_revision\[$bit\].u_bit.u_tie_low"]
if {$high eq "NULL" || $low eq "NULL"} {
  utl::error FLW 990 "revision bit $bit has no tie pair"
}
set high_pin [$high findITerm L_HI]
set low_pin [$low findITerm L_LO]

# A tie drives the bit when its net has loads; the partner's output is open
# or on a net of its own alone
proc ::drives {pin} {
  set net [$pin getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}
if {[::drives $high_pin] && ![::drives $low_pin]} {
  set from $high_pin
  set to $low_pin
} elseif {[::drives $low_pin] && ![::drives $high_pin]} {
  set from $low_pin
  set to $high_pin
} else {
  utl::error FLW 991 "revision bit $bit does not have exactly one tie driving it"
}
set net [$from getNet]

# Routing as the flow set it up, in the incremental mode
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -start_incremental

# The moved connection. The pair and its nets are dont_touch from the
# floorplan on, so they are released for the move and held again after.
set held [list $high $low $net]
set open_net [$to getNet]
if {$open_net ne "NULL"} {
  $open_net setDoNotTouch 0
}
foreach object $held {
  $object setDoNotTouch 0
}
if {$open_net ne "NULL"} {
  $to disconnect
  odb::dbNet_destroy $open_net
}
$from disconnect
$to connect $net
foreach object $held {
  $object setDoNotTouch 1
}
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_OUT) -verbose 1

write_db $::env(DB_OUT)
puts "revision bit $bit: net [$net getName] moved from [[$from getInst] getName] to [[$to getInst] getName]"
