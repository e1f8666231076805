# Floorplan and scan targets of a placed level, from its DEF and the flow's
# settings. Run in openroad with LEVEL, DEF and CONFIG set (BLOCK_LEF for
# the top, PLACEMENT=global for a DEF from global placement). Prints one
# line an item and exits 1 if any fails.

set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc ::item {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Flow settings, as the level's config.mk and flow/common.mk export them
set settings {}
foreach file [list $::env(CONFIG) flow/common.mk] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*\??:?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
proc ::um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc ::center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc ::edge_of {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [::center [$bterm getBBox]] x y
  set gaps [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
proc ::pin_x {name} {
  lindex [::center [[[ord::get_db_block] findBTerm $name] getBBox]] 0
}

# Routing layers: signals up to the level's top layer, supplies above it
set top_layer [dict get {deskew_partition Metal5 deskew_top TopMetal1} $level]
set supply_layer [dict get {deskew_partition TopMetal1 deskew_top TopMetal2} $level]
::item routing/max_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the level routes up to $top_layer"
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_number} {
        lappend high [$bterm getName]
      }
    }
  }
}
::item routing/signal_pins [expr {[llength $high] == 0}] "signal pins above $top_layer: [llength $high] [lrange $high 0 4]"
set supply_pins [lsort -unique $supply_pins]
::item routing/supply_pins [expr {$supply_pins eq [list $supply_layer]}] "supply pins on $supply_pins, planned on $supply_layer"

# Macros and their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
# Global placement ignores the halos, which the rows carry until the cells
# are legalized, so its count is reported only
set global [expr {[info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "global"}]
::item macros/halo [expr {$global || [llength $intruders] == 0}] \
  "cells inside a macro or its halo: [llength $intruders] [lrange $intruders 0 2][expr {$global ? " (global placement, reported only)" : ""}]"
set crossing {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend crossing [$row getName]
    }
  }
}
::item macros/halo_rows [expr {[llength $crossing] == 0}] \
  "rows inside a macro or its halo of [dict get $settings MACRO_PLACE_HALO] um: [llength $crossing] [lrange $crossing 0 2]"

# Utilization: standard cells over the core outside the macros and halos
set core [$block getCoreArea]
set free [expr {double(([$core xMax] - [$core xMin])) * ([$core yMax] - [$core yMin])}]
foreach macro $macros {
  set box [$macro getBBox]
  set free [expr {$free - double(([$box xMax] - [$box xMin]) + 2 * $halo_x) * (([$box yMax] - [$box yMin]) + 2 * $halo_y)}]
}
set utilization [expr {100.0 * $cell_area / $free}]
if {$level eq "deskew_partition"} {
  # The partition is sized for 53% once routed. The tree and repairs add
  # 7 to 10 points after placement, so a placed figure from 40% to 60%
  # keeps the routed one between 47% and the 68% that still routes clean.
  ::item utilization [expr {$utilization >= 40.0 && $utilization <= 60.0}] \
    [format "%.1f%% of %.0f um2 (placed, 40%% to 60%%; 53%% planned once routed)" $utilization [::um [::um $free]]]
} else {
  ::item utilization 1 [format "%.1f%% of %.0f um2 outside the partitions (reported only)" $utilization [::um [::um $free]]]
}

if {$level eq "deskew_partition"} {
  # Pins: tracks north in detector order, the rest south
  set order {}
  for {set t 0} {$t < 8} {incr t} {
    lappend order "trk_data\[$t\]" "trk_valid\[$t\]"
  }
  set wrong {}
  foreach name $order {
    if {[::edge_of [$block findBTerm $name]] ne "north"} {
      lappend wrong $name
    }
  }
  set xs [lmap name $order { ::pin_x $name }]
  ::item pins/tracks [expr {[llength $wrong] == 0 && $xs eq [lsort -integer $xs]}] \
    "track pins north from track 0 westward: [expr {[llength $wrong] ? "off the north edge: $wrong" : "in order [expr {$xs eq [lsort -integer $xs]}]"}]"
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![string match trk_* [$bterm getName]] && [::edge_of $bterm] ne "south"} {
      lappend wrong [$bterm getName]
    }
  }
  ::item pins/south [expr {[llength $wrong] == 0}] "other pins off the south edge: [llength $wrong] [lrange $wrong 0 4]"

  # Macro column: M0 and M1 face each other across a channel, as do M2 and M3
  ::item macros/count [expr {[llength $macros] == 4}] "[llength $macros] SRAM macros"
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set faces {}
  foreach macro $stack {
    set pin [::center [[$macro findITerm A_CLK] getBBox]]
    set box [$macro getBBox]
    lappend faces [expr {[lindex $pin 1] > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
  }
  ::item macros/orientation [expr {$faces eq {north south north south}}] \
    "pin edges from the south: $faces ([lmap macro $stack { $macro getOrient }])"
  set channels {}
  foreach {lower upper} $stack {
    lappend channels [format %.2f [::um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]]
  }
  set planned [dict get $settings MACRO_PIN_CHANNEL]
  ::item macros/channels [expr {[lsort -real $channels] eq [lsort -real $channels] && [tcl::mathfunc::min {*}$channels] >= $planned}] \
    "pin channels $channels um, planned $planned um"
  set mouths 0
  foreach {lower upper} $stack {
    set y0 [[$lower getBBox] yMax]
    set y1 [[$upper getBBox] yMin]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box yMin] <= $y0 && [$box yMax] >= $y1
          && ([$box xMin] <= [[$lower getBBox] xMin] || [$box xMax] >= [[$lower getBBox] xMax])} {
        incr mouths
      }
    }
  }
  ::item macros/channel_mouths [expr {$mouths >= 4}] "$mouths soft blockages over the ends of the pin channels, 4 planned"
} else {
  # Outline: a strip of 4:1
  set die [$block getDieArea]
  set width [::um [expr {[$die xMax] - [$die xMin]}]]
  set height [::um [expr {[$die yMax] - [$die yMin]}]]
  set aspect [expr {$width / $height}]
  ::item outline/aspect [expr {$aspect >= 3.9 && $aspect <= 4.1}] \
    [format "width over height %.2f (%.2f by %.2f um), 3.9 to 4.1" $aspect $width $height]

  # Partitions in a row from the west, with plain channels of at most 40 um
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  ::item partitions/order [expr {[lmap inst $row { $inst getName }] eq {u_partition_0 u_partition_1 u_partition_2 u_partition_3}}] \
    "west to east: [lmap inst $row { $inst getName }]"
  set channels {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend channels [format %.2f [::um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
  }
  ::item partitions/channels [expr {[tcl::mathfunc::max {*}$channels] <= 40.0}] "channels $channels um, 40 um at most"
  set turned [lmap inst $row { expr {[$inst getOrient] eq "R0" ? [continue] : [$inst getName]} }]
  ::item partitions/orientation [expr {[llength $turned] == 0}] "partitions not in R0, so their track pins would leave the north side: $turned"
  set first [[lindex $row 0] getBBox]
  ::item partitions/west_column 1 [format "%.1f um west of P0" [::um [expr {[$first xMin] - [$core xMin]}]]]
  ::item partitions/south_strip 1 [format "%.1f um under the partitions" [::um [expr {[$first yMin] - [$core yMin]}]]]

  # Pins: tracks north over their partitions in detector order, the stream
  # south and centred, bus and test ports west
  set wrong {}
  set xs {}
  for {set t 0} {$t < 32} {incr t} {
    set box [[lindex $row [expr {$t / 8}]] getBBox]
    foreach name [list "trk_data\[$t\]" "trk_valid\[$t\]"] {
      set x [::pin_x $name]
      lappend xs $x
      if {[::edge_of [$block findBTerm $name]] ne "north" || $x < [$box xMin] || $x > [$box xMax]} {
        lappend wrong $name
      }
    }
  }
  ::item pins/tracks [expr {[llength $wrong] == 0 && $xs eq [lsort -integer $xs]}] \
    "track pins north over their partitions in order; misplaced: [llength $wrong] [lrange $wrong 0 3]"
  set sides {south {ecc_* clk_track rst_track_n} west {ahb_* clk_fabric rst_fabric_n jtag_* clk_jtag rst_jtag_n scan_*}}
  foreach {side patterns} $sides {
    set wrong {}
    set xs {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend xs [lindex [::center [$bterm getBBox]] 0]
          if {[::edge_of $bterm] ne $side} {
            lappend wrong [$bterm getName]
          }
        }
      }
    }
    ::item pins/$side [expr {[llength $wrong] == 0}] "pins off the $side edge: [llength $wrong] [lrange $wrong 0 3]"
    if {$side eq "south"} {
      set die [$block getDieArea]
      set offset [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) - ([$die xMin] + [$die xMax]) / 2.0}]
      ::item pins/south_centred [expr {abs($offset) <= 0.05 * ([$die xMax] - [$die xMin])}] [format "stream pins centred %.0f um from the middle" [::um $offset]]
    }
  }
}

# Scan chains, traced through the netlist from each scan_in to its scan_out
proc ::is_scan {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# The next element of a chain behind a net, through the buffers and
# inverter pairs that placement and timing repair put on long or heavy nets:
# a scan_out port, or the scan input of a scan flop, lockup latch, chain end
# flop or partition. An element reached through an odd number of inverters
# is reported as inverted.
proc ::scan_successor {net} {
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue] && [llength $found] == 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [::is_scan $inst]) || ($pin eq "D" && [string match sg13g2_dl* $master])
          || ($pin eq "D" && [string match scan_end_* [$inst getName]])
          || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found [list pin $iterm $inverted]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out $inverted]
        }
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {!$inverted}]]
        }
      }
    }
  }
  return $found
}

set chain_range [dict get {deskew_partition {0 5} deskew_top {0 31}} $level]
set lengths {}
set faults {}
set on_chains 0
for {set c [lindex $chain_range 0]} {$c <= [lindex $chain_range 1]} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  set last ""
  set through ""
  set end ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set next [::scan_successor $net]
    if {[llength $next] != 1} {
      lappend faults "chain $c forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind next inverted
    if {$inverted} {
      lappend faults "chain $c is inverted after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
    }
    if {$kind eq "port"} {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$next getMTerm] getName] -> k
      set through "[$inst getName]/scan_out\[$k\]"
      set net [[$inst findITerm "scan_out\[$k\]"] getNet]
      continue
    }
    if {$last ne ""} {
      set ::successor([$last getName]) [$inst getName]
    }
    if {[::is_scan $inst]} {
      incr length
      if {[string match u_jtag_tap* [$inst getName]]} {
        lappend faults "chain $c holds the TAP's [$inst getName]"
      }
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$c\]"} {
    lappend faults "chain $c ends at '$end', not scan_out\[$c\]"
  }
  if {$level eq "deskew_partition" && ($last eq "" || ![string match sg13g2_dllrq* [[$last getMaster] getName]])} {
    lappend faults "chain $c does not end in a lockup latch"
  }
  if {$through eq ""} {
    dict set lengths $c $length
    incr on_chains $length
  } elseif {$last eq "" || ![string match scan_end_* [$last getName]]} {
    lappend faults "chain $c leaves $through without a clk_track flop"
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[::is_scan $inst]} {
    incr flops
  }
}
::item scan/chains [expr {[llength $faults] == 0}] "[expr {[lindex $chain_range 1] - [lindex $chain_range 0] + 1}] chains traced; [join [lrange $faults 0 3] {; }]"
::item scan/all_flops [expr {$on_chains == $flops}] "$on_chains of $flops scan flops of this level on its chains"

# A flop whose only reader is the D pin of a flop on the same clock net,
# such as a synchronizer's first stage, must be followed by that flop on
# its chain
set split {}
foreach inst [$block getInsts] {
  if {![::is_scan $inst] || [set net [[$inst findITerm Q] getNet]] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend readers $iterm
    }
  }
  set reader [lindex $readers 0]
  if {[llength $readers] == 1 && [[$reader getMTerm] getName] eq "D" && [::is_scan [$reader getInst]]
      && [[$inst findITerm CLK] getNet] eq [[[$reader getInst] findITerm CLK] getNet]} {
    set follower [[$reader getInst] getName]
    if {![info exists ::successor([$inst getName])] || $::successor([$inst getName]) ne $follower} {
      lappend split [$inst getName]
    }
  }
}
::item scan/pairs [expr {[llength $split] == 0}] "flops parted from the one flop they feed: [llength $split] [lrange $split 0 2]"

set values [dict values $lengths]
set shortest [tcl::mathfunc::min {*}$values]
set longest [tcl::mathfunc::max {*}$values]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0}]
::item scan/balance [expr {$spread <= 5.0}] [format "%d chains of this level's flops, %d to %d long (%.1f%%, 5%% at most)" [dict size $lengths] $shortest $longest $spread]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
