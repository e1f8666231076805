# Floorplan, scan and spare-cell targets of a placed level, from its DEF or
# database and the flow's settings. Run in openroad with LEVEL, DEF and
# CONFIG set (BLOCK_LEF for the top, PLACEMENT=global for a DEF from global
# placement), or with ODB, the placed database, in place of DEF. Prints one
# line an item and exits 1 if any fails.

set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Only the database carries dont_touch. It is written by the layout's own
# program, which must then run this script, as openroad can't read it.
if {[info exists ::env(ODB)]} {
  set status [catch {read_db $::env(ODB)} message]
} else {
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
  }
  set status [catch {read_def $::env(DEF)} message]
}
if {$status || [ord::get_db_block] eq "NULL"} {
  puts "FAIL input: [expr {$status ? $message : "no design read"}]"
  puts "0 passed, 1 failed"
  exit 1
}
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
# is reported as inverted. The TAP's spare flops count as elements, so that
# one wired into a chain is found there rather than ending the trace.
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
          || ($pin eq "D" && [string match spare_*_jtag_flop_* [$inst getName]])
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
    set ::on_chain([$inst getName]) [list $c $length]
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

# Spare cells for metal-only fixes. Each island spare_<n>_* is one abutted
# row of this mix, and islands that reach TAP registers add the TAP pair.
set spare_mix {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1
  buffer sg13g2_buf_4 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
  tie_0 sg13g2_tielo tie_1 sg13g2_tielo tie_2 sg13g2_tielo
}
set tap_mix {jtag_flop_0 sg13g2_dfrbpq_1 jtag_flop_1 sg13g2_dfrbpq_1}
set spare_reach 150.0
set tie_loads 8
set kept_cells {}
set kept_nets {}
set free_cells {}

proc ::find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc ::is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
    return 0
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Where a pin's signal comes from, through buffers, delay cells, inverters
# and the clock pins of clock gates: {port NAME}, {cell NAME} or open
proc ::root_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return open
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell [$inst getName]]
    }
  }
  return open
}

proc ::driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc ::loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> number kind]} {
    dict set islands $number $kind $inst
  }
}
set numbers [lsort -integer [dict keys $islands]]
set boxes {}
foreach number $numbers {
  set x0 {}
  foreach inst [dict values [dict get $islands $number]] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list $x0 $y0 $x1 $y1 $number]
}

# Reach: every register's centre within 150 um of an island's outline, and
# every TAP register within 150 um of an island with TAP flops
set registers {}
foreach inst [$block getInsts] {
  if {[::is_register $inst]} {
    lappend registers $inst
  }
}
set worst -1
set worst_text ""
set beyond {}
set tap_worst -1
set tap_text ""
set tap_beyond {}
# After global placement alone some cells still stand off the rows, in a
# halo or between two blocks. Such a register is measured from where
# legalization will put it, the nearest point of a row.
set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
proc ::onto_rows {x y boxes} {
  set best {}
  set best_distance -1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance == 0} {
      return [list $x $y]
    }
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}
foreach inst $registers {
  lassign [::center [$inst getBBox]] x y
  if {$global} {
    lassign [::onto_rows $x $y $row_boxes] x y
  }
  set nearest -1
  set nearest_tap -1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 number
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set island $number
    }
    if {[dict exists $islands $number jtag_flop_0] && ($nearest_tap < 0 || $distance < $nearest_tap)} {
      set nearest_tap $distance
    }
  }
  if {$nearest < 0} {
    break
  }
  set nearest [::um $nearest]
  if {$nearest > $spare_reach} {
    lappend beyond [$inst getName]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_text [format "%s at %.1f um from island %d" [$inst getName] $nearest $island]
  }
  if {[string match u_jtag_tap.* [$inst getName]]} {
    set nearest_tap [expr {$nearest_tap < 0 ? 1e9 : [::um $nearest_tap]}]
    if {$nearest_tap > $spare_reach} {
      lappend tap_beyond [$inst getName]
    }
    if {$nearest_tap > $tap_worst} {
      set tap_worst $nearest_tap
      set tap_text [format "; TAP registers: %s at %.1f um from TAP flops" [$inst getName] $nearest_tap]
    }
  }
}
if {[llength $numbers] == 0 || [llength $registers] == 0} {
  ::item spares/reach 0 "[llength $numbers] spare islands, [llength $registers] registers"
} else {
  ::item spares/reach [expr {[llength $beyond] == 0 && [llength $tap_beyond] == 0}] \
    [format "%d registers, the farthest %s (%.0f um at most), beyond: %d %s%s" [llength $registers] $worst_text \
      $spare_reach [expr {[llength $beyond] + [llength $tap_beyond]}] [lrange [concat $beyond $tap_beyond] 0 2] $tap_text]
}

# Contents: the mix and its masters, in one row of abutted cells
set faults {}
set spare_area 0.0
set tap_islands 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1 number
  set cells [dict get $islands $number]
  set wanted $spare_mix
  if {[dict exists $cells jtag_flop_0] || [dict exists $cells jtag_flop_1]} {
    lappend wanted {*}$tap_mix
    incr tap_islands
  }
  set width 0
  foreach {kind inst} $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    incr width [$master getWidth]
    if {![dict exists $wanted $kind]} {
      lappend faults "spare_${number}_$kind is not of the mix"
    } elseif {[$master getName] ne [dict get $wanted $kind]} {
      lappend faults "spare_${number}_$kind is [$master getName], not [dict get $wanted $kind]"
    }
    if {[[$inst getBBox] yMin] != $y0 || [[$inst getBBox] yMax] != $y1} {
      lappend faults "spare_${number}_$kind is off the island's row"
    }
  }
  foreach kind [dict keys $wanted] {
    if {![dict exists $cells $kind]} {
      lappend faults "island $number has no $kind"
    }
  }
  if {$x1 - $x0 != $width} {
    lappend faults [format "island %d spans %.2f um for %.2f um of cells" $number [::um [expr {$x1 - $x0}]] [::um $width]]
  }
}
set spare_area [::um [::um $spare_area]]
set cell_um2 [::um [::um $cell_area]]
::item spares/contents [expr {[llength $numbers] > 0 && [llength $faults] == 0}] \
  [format "%d islands (%d with TAP flops), %.0f um2, %.2f%% of %.0f um2 of standard cells (aim 1%% to 2%%)%s" \
    [llength $numbers] $tap_islands $spare_area [expr {$cell_um2 > 0 ? 100.0 * $spare_area / $cell_um2 : 0}] $cell_um2 \
    [expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 3] {; }]" : ""}]]

# Tied inputs: every gate input and flop D pin on one of its own island's
# ties, at most 8 pins a tie, the diode unconnected
set faults {}
set tied 0
foreach number $numbers {
  set cells [dict get $islands $number]
  set tie_nets {}
  foreach {kind inst} $cells {
    if {![string match tie_* $kind]} {
      continue
    }
    lappend kept_cells $inst
    set output [$inst findITerm L_LO]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      lappend faults "spare_${number}_$kind drives no net"
      continue
    }
    lappend kept_nets $net
    lappend tie_nets [$net getName]
    set drivers [::driver_of $net]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      lappend faults "[$net getName] has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
    }
    set loads [::loads_of $net]
    if {[llength $loads] > $tie_loads} {
      lappend faults "spare_${number}_$kind drives [llength $loads] pins"
    }
    foreach load $loads {
      if {![string match spare_${number}_* [[$load getInst] getName]]} {
        lappend faults "[$net getName] reaches [[$load getInst] getName]"
      }
    }
  }
  foreach {kind inst} $cells {
    if {[string match tie_* $kind]} {
      continue
    }
    if {$kind eq "diode"} {
      lappend kept_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend faults "spare_${number}_diode is on [[$iterm getNet] getName]"
        }
      }
      continue
    }
    if {[string match *flop_* $kind]} {
      lappend free_cells $inst
      set pins [list [$inst findITerm D]]
    } else {
      lappend kept_cells $inst
      set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    foreach iterm $pins {
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $tie_nets} {
        incr tied
      } else {
        lappend faults "spare_${number}_$kind/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}
::item spares/tied [expr {[llength $numbers] > 0 && [llength $faults] == 0}] \
  "$tied spare inputs on their islands' ties, $tie_loads at most a tie[expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 3] {; }]" : ""}]"

# Spare flops: scan flops on their domain's clock, reset and scan enable
# and on its chains, TAP flops on the TAP's clock and reset and on no chain
set domains [dict get {deskew_partition {clk_track} deskew_top {clk_track clk_fabric}} $level]
set resets {}
set tap_resets {}
foreach inst $registers {
  if {[string match spare_* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set reset [::root_of [$inst findITerm RESET_B]]
  dict set resets [::root_of [$inst findITerm CLK]] $reset 1
  if {[string match u_jtag_tap.* [$inst getName]]} {
    dict set tap_resets $reset 1
  }
}
set faults {}
set scanned 0
set unscanned 0
set chains_used {}
foreach number $numbers {
  foreach {kind inst} [dict get $islands $number] {
    if {![string match *flop_* $kind] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set clock [::root_of [$inst findITerm CLK]]
    set reset [::root_of [$inst findITerm RESET_B]]
    if {[string match jtag_* $kind]} {
      if {[info exists ::on_chain($name)]} {
        lappend faults "$name is on chain [lindex $::on_chain($name) 0]"
      } else {
        incr unscanned
      }
      if {$clock ne {port clk_jtag}} {
        lappend faults "$name is clocked from $clock"
      }
      if {![dict exists $tap_resets $reset]} {
        lappend faults "$name is reset from $reset, not the TAP's reset"
      }
      continue
    }
    if {[info exists ::on_chain($name)]} {
      incr scanned
      dict set chains_used [lindex $::on_chain($name) 0] 1
    } else {
      lappend faults "$name is on no chain"
    }
    if {[lindex $clock 0] ne "port" || [lindex $clock 1] ni $domains} {
      lappend faults "$name is clocked from $clock"
    } elseif {![dict exists $resets $clock $reset]} {
      lappend faults "$name is reset from $reset, which no [lindex $clock 1] flop uses"
    }
    if {[$inst findITerm SCE] eq "NULL" || [::root_of [$inst findITerm SCE]] ne {port scan_en}} {
      lappend faults "$name has its scan enable from [expr {[$inst findITerm SCE] eq "NULL" ? "nowhere" : [::root_of [$inst findITerm SCE]]}]"
    }
  }
}
::item spares/flops [expr {[llength $numbers] > 0 && $scanned > 0 && [llength $faults] == 0}] \
  "$scanned spare scan flops on [dict size $chains_used] chains, $unscanned TAP spares on none[expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 3] {; }]" : ""}]"

# Spare ports. The partition: a diode and a buffer on each spare input,
# each spare output driven by a buffer from a tie. The top: each
# partition's spare inputs driven through a buffer from a tie, each spare
# output into a buffer with a diode on its net.
proc ::driven_by {net name master pin} {
  set drivers [::driver_of $net]
  if {[llength $drivers] != 1} {
    return 0
  }
  set inst [[lindex $drivers 0] getInst]
  expr {[$inst getName] eq $name && [string match $master [[$inst getMaster] getName]]
        && [[[lindex $drivers 0] getMTerm] getName] eq $pin}
}

proc ::has_load {net name master} {
  foreach iterm [::loads_of $net] {
    set inst [$iterm getInst]
    if {($name eq "" || [$inst getName] eq $name) && [string match $master [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ::tied_from {net buffer tie faults} {
  upvar $faults found
  if {![::driven_by $net $buffer sg13g2_buf_* X]} {
    lappend found "[$net getName] is not driven by $buffer"
    return
  }
  set input [[[::find_inst $buffer] findITerm A] getNet]
  if {$input eq "NULL" || ![::driven_by $input $tie sg13g2_tielo L_LO]} {
    lappend found "$buffer is not fed by $tie"
    return
  }
  lappend ::kept_cells [::find_inst $buffer] [::find_inst $tie]
  lappend ::kept_nets $net $input
}

set faults {}
set ports 0
if {$level eq "deskew_partition"} {
  for {set k 0} {$k < 4} {incr k} {
    set bterm [$block findBTerm "spare_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "no net on spare_in\[$k\]"
    } else {
      set net [$bterm getNet]
      if {![::has_load $net "" sg13g2_antennanp]} {
        lappend faults "no diode on spare_in\[$k\]"
      }
      if {![::has_load $net spare_in_buffer_$k sg13g2_buf_*]} {
        lappend faults "no spare_in_buffer_$k on spare_in\[$k\]"
      } else {
        lappend kept_cells [::find_inst spare_in_buffer_$k]
        lappend kept_nets $net
      }
      incr ports
    }
    set bterm [$block findBTerm "spare_out\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "no net on spare_out\[$k\]"
    } else {
      ::tied_from [$bterm getNet] spare_out_buffer_$k spare_out_tie_$k faults
      incr ports
    }
  }
} else {
  foreach partition $macros {
    if {[[$partition getMaster] getName] ne "deskew_partition"} {
      continue
    }
    set name [$partition getName]
    for {set k 0} {$k < 4} {incr k} {
      set iterm [$partition findITerm "spare_in\[$k\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "no net on $name/spare_in\[$k\]"
      } else {
        ::tied_from [$iterm getNet] ${name}_spare_in_buffer_$k ${name}_spare_in_tie_$k faults
        incr ports
      }
      set iterm [$partition findITerm "spare_out\[$k\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "no net on $name/spare_out\[$k\]"
        continue
      }
      set net [$iterm getNet]
      if {![::has_load $net ${name}_spare_out_buffer_$k sg13g2_buf_*]} {
        lappend faults "$name/spare_out\[$k\] does not reach ${name}_spare_out_buffer_$k"
      } else {
        lappend kept_cells [::find_inst ${name}_spare_out_buffer_$k]
        lappend kept_nets $net
      }
      if {![::has_load $net "" sg13g2_antennanp]} {
        lappend faults "no diode on $name/spare_out\[$k\]"
      }
      incr ports
    }
  }
}
set expected [expr {$level eq "deskew_partition" ? 8 : 32}]
::item spares/ports [expr {$ports == $expected && [llength $faults] == 0}] \
  "$ports of $expected spare port nets found[expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 3] {; }]" : ""}]"

# Revision cells: each bit's tie-high and tie-low side by side in one row
if {$level eq "deskew_top"} {
  set faults {}
  set rows {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set high [::find_inst "g_revision\[$bit\].u_bit.u_tie_high"]
    set low [::find_inst "g_revision\[$bit\].u_bit.u_tie_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
      lappend faults "bit $bit lacks a tie cell"
      continue
    }
    if {[[$high getMaster] getName] ne "sg13g2_tiehi" || [[$low getMaster] getName] ne "sg13g2_tielo"} {
      lappend faults "bit $bit ties are [[$high getMaster] getName] and [[$low getMaster] getName]"
    }
    lappend kept_cells $high $low
    foreach pin {L_HI L_LO} inst [list $high $low] {
      if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend kept_nets [[$inst findITerm $pin] getNet]
      }
    }
    set a [$high getBBox]
    set b [$low getBBox]
    if {[$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin])} {
      lappend faults [format "bit %d ties at (%.2f, %.2f) and (%.2f, %.2f) um" $bit \
        [::um [$a xMin]] [::um [$a yMin]] [::um [$b xMin]] [::um [$b yMin]]]
    } else {
      lappend rows [format "%.2f" [::um [$a yMin]]]
    }
  }
  ::item spares/revision [expr {[llength $faults] == 0}] \
    "[llength $rows] of 4 tie pairs abutted[expr {[llength $rows] ? ", in rows at y [join $rows {, }] um" : ""}][expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
}

# dont_touch, from the database only: gates, ties, diodes, port and revision
# cells and their nets kept, spare flops free for the tree builder
if {![info exists ::env(ODB)]} {
  ::item spares/dont_touch 0 "a DEF carries no dont_touch: give the placed database as ODB"
} else {
  set faults {}
  foreach inst $kept_cells {
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
  }
  foreach net $kept_nets {
    if {![$net isDoNotTouch]} {
      lappend faults "net [$net getName] is not dont_touch"
    }
  }
  foreach inst $free_cells {
    if {[$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is dont_touch"
    }
  }
  ::item spares/dont_touch [expr {[llength $numbers] > 0 && [llength $faults] == 0}] \
    "[llength $kept_cells] cells and [llength $kept_nets] nets kept, [llength $free_cells] spare flops free[expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 3] {; }]" : ""}]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
