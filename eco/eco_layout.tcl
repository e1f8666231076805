# ECO 1 on release 1.1's routed top: the copied cones and new flops go in
# beside the logic they join, join the scan chains and the clock, reset and
# scan enable trees, and only what changed is routed again.

read_db $::env(DB_IN)
source $::env(PLAN_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_OUT) w]

# Nets that this ECO touches, whose routes are redone
set ::touched [dict create]
proc ::touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc ::sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net of the plan: a new one, the net on a pin of the database, or an
# input port's net behind its port buffer
proc ::plan_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 980 "ECO: instance $first is not in the database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_open_[$inst getId]_$second"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $first] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
  }
  utl::error FLW 981 "ECO: reference $reference is not understood"
}

# Routing as the flow set it up, then the incremental mode that reroutes
# only what changes
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -start_incremental

# Copied cones
set new_insts {}
set module_of [dict create]
foreach cell $::eco_cells {
  lassign $cell name master pins module
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set module_of $name $module
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [::plan_net $reference]
  }
  lappend new_insts $inst
}

# New flops, as scan flops; clock, reset, scan enable and scan data join
# once they are placed
set new_flops {}
foreach flop $::eco_flops {
  lassign $flop name master pins anchors
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [::plan_net $reference]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $anchors]
}

# Registers that take their new cones
set freed {}
foreach entry $::eco_reconnect {
  lassign $entry kind name pin reference
  if {$kind ne "pin"} {
    utl::error FLW 982 "ECO: a changed output port is not supported"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [::plan_net $reference]
  lappend freed $old_net
  ::touch $old_net
}

# Gates that drive nothing any more, from the freed nets back
set removed {}
set worklist $freed
while {[llength $worklist] > 0} {
  set net [lindex $worklist end]
  set worklist [lrange $worklist 0 end-1]
  if {[$net isSpecial] || [::sink_count $net] > 0} {
    continue
  }
  set driver [::driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend worklist $input
        ::touch $input
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  } else {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        set diode [$iterm getInst]
        lappend removed "[$diode getName] sg13g2_antennanp"
        odb::dbInst_destroy $diode
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# Diodes beside new gates that a partition drives, as the top's flow puts
# them before global routing
set diode_count 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [::driver_of $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
      set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] "eco_diode_$diode_count"]
      [$diode findITerm A] connect $net
      lappend diodes [list $diode $inst]
      incr diode_count
    }
  }
}

# Places: each new cell at the mean of the cells it connects to, a few
# rounds so that the cones settle between their registers
proc ::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::pin_center {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [::center $inst]
}

# Each net pulls with the mean of its other pins, so that one wide net does
# not outweigh the rest
# A new cell sits with the registers of the module whose register it
# feeds, and with the logic it joins: the module's registers pull as much
# as two nets, and a new flop's Q net does not pull
set prefix_of [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $module_of $name]} {
    set prefix [dict get $module_of $name]
  } elseif {[string first . $name] >= 0} {
    set prefix [string range $name 0 [string last . $name]]
  } else {
    set prefix ""
  }
  if {$prefix ne ""} {
    dict set prefix_of $name $prefix
  }
}
set prefixes [lsort -unique [dict values $prefix_of]]
set sums [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] findMTerm SCE] eq "NULL" || [lsearch -exact $new_insts $other] >= 0} {
    continue
  }
  foreach prefix $prefixes {
    if {[string first $prefix [$other getName]] == 0} {
      lassign [::center $other] x y
      if {![dict exists $sums $prefix]} {
        dict set sums $prefix {0.0 0.0 0}
      }
      lassign [dict get $sums $prefix] sum_x sum_y count
      dict set sums $prefix [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
  }
}
set module_pull [dict create]
dict for {name prefix} $prefix_of {
  if {[dict exists $sums $prefix]} {
    lassign [dict get $sums $prefix] sum_x sum_y count
    dict set module_pull $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

set target [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    set is_flop [expr {[[$inst getMaster] findMTerm SCE] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 || ($is_flop && [$iterm isOutputSignal])} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      set count 0
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $target [$neighbour getName]]} {
          lassign [dict get $target [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [::pin_center $other] x y
        } else {
          continue
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
        set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      if {$count > 0} {
        set sum_x [expr {$sum_x + $net_x / $count}]
        set sum_y [expr {$sum_y + $net_y / $count}]
        incr nets
      }
    }
    if {[dict exists $module_pull [$inst getName]]} {
      lassign [dict get $module_pull [$inst getName]] x y
      set sum_x [expr {$sum_x + 2 * $x}]
      set sum_y [expr {$sum_y + 2 * $y}]
      incr nets 2
    }
    if {$nets > 0} {
      dict set target [$inst getName] [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
    }
  }
}

# A place over a partition moves to the nearest edge of it, into the rows
set keepout [expr {5 * $dbu}]
foreach inst $new_insts {
  if {![dict exists $target [$inst getName]]} {
    continue
  }
  lassign [dict get $target [$inst getName]] x y
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    set box [$partition getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $keepout}] $y] \
                      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $keepout}] $y] \
                      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $keepout}]] \
                      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $keepout}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] gap x y
      dict set target [$inst getName] [list $x $y]
    }
  }
}
foreach entry [expr {[info exists diodes] ? $diodes : {}}] {
  lassign $entry diode gate
  dict set target [$diode getName] [dict get $target [$gate getName]]
  lappend new_insts $diode
}

# Each new cell goes into the run of fill nearest its place
source [file join [file dirname [info script]] fill_place.tcl]
::fill_index

foreach inst $new_insts {
  if {![dict exists $target [$inst getName]]} {
    utl::error FLW 983 "ECO: [$inst getName] connects to nothing placed"
  }
  ::place_in_fill $inst {*}[dict get $target [$inst getName]]
}
check_placement -verbose

# Clock, reset and scan enable of the new flops: the nearest existing
# register of the same net in the new netlist whose leaf has room under
# the fanout limit of 8
proc ::distance {a b} {
  lassign [::center $a] ax ay
  lassign [::center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc ::nearest_leaf {inst anchors pin} {
  set block [ord::get_db_block]
  set scored {}
  foreach name $anchors {
    set anchor [$block findInst $name]
    if {$anchor ne "NULL"} {
      lappend scored [list [::distance $inst $anchor] $anchor]
    }
  }
  foreach entry [lsort -integer -index 0 $scored] {
    set net [[[lindex $entry 1] findITerm $pin] getNet]
    if {$net ne "NULL" && [::sink_count $net] < 8} {
      return [list $net [lindex $entry 0]]
    }
  }
  utl::error FLW 984 "ECO: no $pin net with room near [$inst getName]"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [lsearch -exact $new_insts $inst] < 0} {
    lappend scan_flops [$inst getName]
  }
}
proc ::nearest_anchor {inst anchors} {
  set block [ord::get_db_block]
  set best ""
  foreach name $anchors {
    set anchor [$block findInst $name]
    if {$anchor ne "NULL" && ($best eq "" || [::distance $inst $anchor] < [::distance $inst $best])} {
      set best $anchor
    }
  }
  return $best
}

# A reset leaf with room further than this gets a new leaf buffer beside
# the flop: the nearest register of the same reset moves onto it
set reset_reach [expr {60 * $dbu}]
set reset_leaves 0
foreach entry $new_flops {
  lassign $entry inst anchors
  foreach {pin names} $anchors {
    lassign [::nearest_leaf $inst $names $pin] net distance
    if {$pin eq "RESET_B" && $distance > $reset_reach} {
      set anchor [::nearest_anchor $inst $names]
      set parent [[$anchor findITerm RESET_B] getNet]
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_reset_leaf_$reset_leaves"]
      set net [odb::dbNet_create $block "eco_reset_leaf_net_$reset_leaves"]
      ::place_in_fill $buffer {*}[::center $inst]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
      [$anchor findITerm RESET_B] disconnect
      [$anchor findITerm RESET_B] connect $net
      ::touch $parent
      lappend new_insts $buffer
      incr reset_leaves
      set distance [::distance $inst $anchor]
    }
    [$inst findITerm $pin] connect $net
    ::touch $net
    puts $report "leaf [$inst getName] $pin [$net getName] [::sink_count $net] sinks [format %.1f [expr {$distance / double($dbu)}]] um"
  }
  lassign [::nearest_leaf $inst $scan_flops SCE] net distance
  [$inst findITerm SCE] connect $net
  ::touch $net
  puts $report "leaf [$inst getName] SCE [$net getName] [::sink_count $net] sinks [format %.1f [expr {$distance / double($dbu)}]] um"
}
check_placement -verbose

# Clock root of a register, through buffers, inverters and clock gates
proc ::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    if {[info exists ::root_of([$net getName])]} {
      return $::root_of([$net getName])
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [::driver_of $net]
    if {$driver eq ""} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unknown
}

# Scan chains of the top as they stand. A link runs from a flop's Q,
# through any hold buffers, to the next flop's SCD; feed is the net on SCD.
proc ::next_in_chain {net} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 200} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {!$inverted && (($pin eq "SCD" && [$master findMTerm SCE] ne "NULL")
                         || ($pin eq "D" && [string match sg13g2_dll* [$master getName]]))} {
        return [list $inst $net]
      }
      set kind [$master getName]
      if {[string match sg13g2_buf_* $kind] || [string match sg13g2_dlygate* $kind]} {
        set output [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[string match sg13g2_inv_* $kind]} {
        set output [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  return {}
}

set links {}
set chain_of [dict create]
for {set chain 24} {$chain < 32} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set order {}
  for {set step 0} {$step < 5000} {incr step} {
    set found [::next_in_chain $net]
    if {$found eq {}} {
      break
    }
    lassign $found next feed
    if {[string match sg13g2_dll* [[$next getMaster] getName]]} {
      set previous ""
    } else {
      if {$previous ne ""} {
        lappend links [list $chain $previous $next $feed]
      }
      set previous $next
      lappend order $next
    }
    set net [[$next findITerm Q] getNet]
  }
  dict set chain_of $chain $order
}

# Each new flop goes into the link of its clock domain that it lengthens least,
# with at most eight new flops a chain, 2% of its length, so that the
# chains stay within 5% of each other
set added_to [dict create]
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set domain [::clock_root [$inst findITerm CLK]]
  set best ""
  set best_cost 0
  foreach link $links {
    lassign $link chain previous next feed
    if {[dict exists $added_to $chain] && [dict get $added_to $chain] >= 8} {
      continue
    }
    if {[::clock_root [$previous findITerm CLK]] ne $domain || [::clock_root [$next findITerm CLK]] ne $domain} {
      continue
    }
    set cost [expr {[::distance $previous $inst] + [::distance $inst $next] - [::distance $previous $next]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 985 "ECO: no chain link in the clock domain $domain of [$inst getName]"
  }
  lassign $best chain previous next feed
  [$inst findITerm SCD] connect $feed
  set next_scd [$next findITerm SCD]
  $next_scd disconnect
  $next_scd connect [[$inst findITerm Q] getNet]
  ::touch $feed
  ::touch [[$inst findITerm Q] getNet]
  dict incr added_to $chain
  set index [lsearch -exact $links $best]
  set links [lreplace $links $index $index [list $chain $previous $inst $feed] \
    [list $chain $inst $next [[$inst findITerm Q] getNet]]]
  set order [dict get $chain_of $chain]
  set position [lsearch -exact $order $next]
  dict set chain_of $chain [linsert $order $position $inst]
  puts $report "chain $chain [$inst getName] between [$previous getName] and [$next getName] domain $domain\
    detour [format %.1f [expr {$best_cost / double($dbu)}]] um"
}

# The chain report again, traced from each scan input as the flow's stitch
# writes it, with the partitions' chains as they were
set chains [open $::env(CHAINS_OUT) w]
for {set chain 24} {$chain < 32} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set lockups 0
  while {[set found [::next_in_chain $net]] ne {}} {
    set next [lindex $found 0]
    if {[string match sg13g2_dll* [[$next getMaster] getName]]} {
      incr lockups
    } else {
      lappend flops [$next getName]
    }
    set net [[$next findITerm Q] getNet]
  }
  puts $chains "chain $chain length [llength $flops] lockups $lockups first [lindex $flops 0] last [lindex $flops end]"
  puts $report "chain $chain length [llength $flops] added [expr {[dict exists $added_to $chain] ? [dict get $added_to $chain] : 0}]"
}
set release_chains [open $::env(RELEASE_CHAINS)]
foreach line [split [read $release_chains] "\n"] {
  if {[string match "chain * partition *" $line]} {
    puts $chains $line
  }
}
close $release_chains
close $chains
write_db $::env(WORK)/eco_place.odb

# Routes of every net that the ECO touched are redone
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    ::touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
write_db $::env(WORK)/eco_grt.odb
detailed_route -output_drc $::env(WORK)/eco_route_drc.rpt -verbose 1
write_db $::env(WORK)/eco_route.odb

# Fill back into every gap, supplies joined
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $::env(DB_OUT)

# Counts for the record
puts $report "cells copied [llength $::eco_cells]"
puts $report "flops added [llength $::eco_flops]"
puts $report "diodes added $diode_count"
puts $report "reset leaf buffers added $reset_leaves"
puts $report "cells removed [llength $removed]"
foreach entry $removed {
  puts $report "removed $entry"
}
puts $report "fill removed [llength $fill_removed]"
foreach entry $fill_removed {
  puts $report "fill $entry"
}
puts $report "nets rerouted $rerouted"
close $report
