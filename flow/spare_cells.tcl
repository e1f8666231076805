# Spare cells for metal-only fixes: islands of gates and flops within reach
# of every register, the cells behind the partitions' spare ports, and the
# revision tie pairs side by side. The first pass runs on the first global
# placement, ahead of the scan stitch, so that the spare scan flops join
# the chains. The late pass (::spare_pass late) runs on the second global
# placement and adds islands only for registers that it moved out of reach;
# their flops are spliced into the nearest chain of their domain.

source $::env(FLOW_DIR)/clock_domain.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::um_to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Legal places: rows and the boxes already taken by fixed or spare cells
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc ::free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# A free run of the given width on a row near (x, y), nearest rows first;
# returns {x y orient} of its left end or an empty list
proc ::find_run {x y width search} {
  set best {}
  set best_cost {}
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 site orient
    set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$dy > $search || $rx1 - $rx0 < $width} {
      continue
    }
    set start [expr {$x - $width / 2}]
    set start [expr {$rx0 + round(double($start - $rx0) / $site) * $site}]
    for {set step 0} {$step * $site <= $search} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        if {$left < $rx0 || $left + $width > $rx1} {
          continue
        }
        set cost [expr {$dy + $step * $site}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        if {[::free $left $ry0 [expr {$left + $width}] $ry1]} {
          set best [list $left $ry0 $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Cells in one abutted run at a found place, fixed there
proc ::place_run {insts place} {
  if {$place eq ""} {
    utl::error FLW 934 "no free place for [[lindex $insts 0] getName]"
  }
  lassign $place x y orient
  set x0 $x
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set height [[[lindex $insts 0] getMaster] getHeight]
  lappend ::taken [list $x0 $y $x [expr {$y + $height}]]
}

proc ::new_inst {master name} {
  odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}

proc ::keep {object} {
  $object setDoNotTouch 1
}

# Global placement leaves some cells off the rows, in halos and in the gap
# between two macros. Such a register is taken where legalization will put
# it, at the nearest point of a row.
proc ::on_rows {x y} {
  set best {}
  set best_distance {}
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    set px [expr {min(max($x, $rx0), $rx1)}]
    set py [expr {min(max($y, $ry0), $ry1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance == 0} {
      return [list $x $y]
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Registers and their clock domains
set ::registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "*lgcp*" [$master getName]]} {
    continue
  }
  set clock [$master findMTerm CLK]
  if {$clock eq "NULL"} {
    set clock [$master findMTerm GATE_N]
  }
  if {$clock eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set domain [lindex [::clock_domain [$inst findITerm [$clock getName]]] 0]
  set place [::on_rows [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend ::registers [list {*}$place $domain $inst]
}

# Each domain's clock, reset and scan enable: the port's net, the reset net
# that most of its flops use, and the scan enable port
proc ::domain_nets {domain} {
  set block [ord::get_db_block]
  set counts {}
  foreach register $::registers {
    lassign $register - - name inst
    set reset [$inst findITerm RESET_B]
    if {$name ne $domain || $reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    dict incr counts [[$reset getNet] getName]
  }
  if {[dict size $counts] == 0} {
    utl::error FLW 930 "no reset net found for clock domain $domain"
  }
  set reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [list [[$block findBTerm $domain] getNet] [$block findNet $reset]]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Island places: candidates on a grid, taken greedily by the number of
# registers they bring within the placement reach, which is shorter than
# the required reach because placement moves the registers once more
set grid [::um_to_dbu $::env(SPARE_GRID)]
set reach [::um_to_dbu [expr {$::spare_pass eq "late" ? $::env(SPARE_LATE_REACH) : $::env(SPARE_PLACE_REACH)}]]
set ::search [::um_to_dbu $::env(SPARE_SEARCH)]
set width 0
foreach {kind master} $::env(SPARE_ISLAND) {
  incr width [[$db findMaster $master] getWidth]
}
set half [expr {$width / 2}]
set columns [expr {([$core xMax] - [$core xMin]) / $grid + 1}]
set lines [expr {([$core yMax] - [$core yMin]) / $grid + 1}]
set span [expr {($reach + $half) / $grid + 1}]
set tap_width 0
foreach {kind master} $::env(SPARE_TAP_FLOPS) {
  incr tap_width [[$db findMaster $master] getWidth]
}
array unset cover
array unset count
array unset keys
set index 0
foreach register $::registers {
  lassign $register x y
  set i0 [expr {($x - [$core xMin]) / $grid}]
  set j0 [expr {($y - [$core yMin]) / $grid}]
  for {set i [expr {max(0, $i0 - $span)}]} {$i <= min($columns - 1, $i0 + $span)} {incr i} {
    set cx [expr {[$core xMin] + $i * $grid + $grid / 2}]
    set dx [expr {max(0, abs($cx - $x) - $half)}]
    if {$dx > $reach} {
      continue
    }
    for {set j [expr {max(0, $j0 - $span)}]} {$j <= min($lines - 1, $j0 + $span)} {incr j} {
      set cy [expr {[$core yMin] + $j * $grid + $grid / 2}]
      if {$dx + abs($cy - $y) <= $reach} {
        lappend cover($i,$j) $index
        incr count($i,$j)
        lappend keys($index) "$i,$j"
      }
    }
  }
  incr index
}

set uncovered [llength $::registers]
array unset covered
set islands {}

proc ::mark_covered {members} {
  upvar 1 covered covered uncovered uncovered count count keys keys
  foreach member $members {
    if {[info exists covered($member)]} {
      continue
    }
    set covered($member) 1
    incr uncovered -1
    foreach key $keys($member) {
      if {[info exists count($key)]} {
        incr count($key) -1
      }
    }
  }
}

proc ::take_island {place run members near_tap} {
  upvar 1 islands islands covered covered uncovered uncovered count count keys keys
  lappend islands [list $place $members $near_tap]
  lassign $place px py
  lappend ::taken [list $px $py [expr {$px + $run}] [expr {$py + [::um_to_dbu 3.78]}]]
  ::mark_covered $members
}

proc ::reached {place run reach} {
  lassign $place px py
  set members {}
  set index 0
  foreach register $::registers {
    lassign $register x y
    if {max(0, $px - $x, $x - ($px + $run)) + abs($y - $py) <= $reach} {
      lappend members $index
    }
    incr index
  }
  return $members
}

# The late pass counts the islands in place, and numbers its own after them
set number 0
if {$::spare_pass eq "late"} {
  array unset boxes
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
      continue
    }
    set box [$inst getBBox]
    if {[info exists boxes($island)]} {
      lassign $boxes($island) x0 y0 x1 y1
      set boxes($island) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      set boxes($island) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set number [expr {max($number, $island + 1)}]
  }
  foreach island [array names boxes] {
    lassign $boxes($island) x0 y0 x1 y1
    ::mark_covered [::reached [list $x0 [expr {($y0 + $y1) / 2}]] [expr {$x1 - $x0}] $reach]
  }
}

if {$::spare_pass eq "first" && [info exists ::env(SPARE_SEEDS_TCL)]} {
  source $::env(SPARE_SEEDS_TCL)
  foreach seed [::spare_seeds] {
    set place [::find_run {*}$seed $width $::search]
    if {$place eq ""} {
      utl::error FLW 938 "no free run for the island seed at [lmap value $seed { expr {$value / double($dbu)} }]"
    }
    ::take_island $place $width [::reached $place $width $reach] 0
  }
}
while {$uncovered > 0} {
  set best ""
  set best_count 0
  foreach key [array names count] {
    if {$count($key) > $best_count} {
      set best $key
      set best_count $count($key)
    }
  }
  if {$best eq ""} {
    break
  }
  lassign [split $best ,] i j
  set cx [expr {[$core xMin] + $i * $grid + $grid / 2}]
  set cy [expr {[$core yMin] + $j * $grid + $grid / 2}]
  set near_tap 0
  foreach member $cover($best) {
    if {[lindex $::registers $member 2] eq "clk_jtag"} {
      set near_tap 1
    }
  }
  set run [expr {$near_tap ? $width + $tap_width : $width}]
  set place [::find_run $cx $cy $run $::search]
  if {$place eq ""} {
    unset count($best)
    continue
  }
  ::take_island $place $run $cover($best) $near_tap
  unset count($best)
}

# A register that no grid place could serve, such as one deep in a pin
# channel, gets an island at the nearest free run within the reach
set index 0
foreach register $::registers {
  if {[info exists covered($index)]} {
    incr index
    continue
  }
  lassign $register x y domain inst
  set run [expr {$domain eq "clk_jtag" ? $width + $tap_width : $width}]
  set place [::find_run $x $y $run $reach]
  if {$place eq ""} {
    utl::error FLW 931 "register [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has no island place within reach"
  }
  lassign $place px py
  set members {}
  set near_tap 0
  set member 0
  foreach other $::registers {
    lassign $other ox oy odomain
    set dx [expr {max(0, $px - $ox, $ox - ($px + $run))}]
    if {$dx + abs($oy - $py) <= $reach} {
      lappend members $member
      set covered($member) 1
      if {$odomain eq "clk_jtag"} {
        set near_tap 1
      }
    }
    incr member
  }
  if {$near_tap && $run == $width} {
    set place [::find_run $x $y [expr {$width + $tap_width}] $reach]
  }
  lappend islands [list $place $members $near_tap]
  lappend ::taken [list $px $py [expr {$px + $run}] [expr {$py + [::um_to_dbu 3.78]}]]
  utl::info FLW 937 "island for [$inst getName] at a free run [format %.1f [expr {(abs($px + $run / 2 - $x) + abs($py - $y)) / double($dbu)}]] um away"
  incr index
}

# A late island's scan flop joins a chain between the nearest two flops of
# its clock domain that follow each other on it
proc ::splice {flop} {
  set domain [::clock_domain [$flop findITerm CLK]]
  set box [$flop getBBox]
  set best ""
  set best_distance {}
  foreach register $::registers {
    set next [lindex $register 3]
    set link [$next findITerm SCD]
    if {$link eq "NULL" || [$link getNet] eq "NULL" || [::clock_domain [$next findITerm CLK]] ne $domain} {
      continue
    }
    set previous ""
    foreach iterm [[$link getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq "" || [[$previous getMaster] findMTerm SCD] eq "NULL"
        || [::clock_domain [$previous findITerm CLK]] ne $domain
        || [[$next findITerm D] getNet] eq [$link getNet]} {
      continue
    }
    set other [$next getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "no chain link of clock domain $domain for [$flop getName]"
  }
  set net [$best getNet]
  $best disconnect
  [$flop findITerm SCD] connect $net
  set out [odb::dbNet_create [ord::get_db_block] "[$flop getName]_q"]
  [$flop findITerm Q] connect $out
  $best connect $out
  dict incr ::spliced [::chain_of $flop]
}

# The chain a flop is on: the index of the scan_out port that its chain
# reaches through flops, lockup latches and the port buffers that placement
# put in front of the outputs
proc ::chain_of {flop} {
  set net [[$flop findITerm Q] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        set next [[$iterm getInst] findITerm Q]
      } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL" && [lsearch -glob [lmap bterm [[$output getNet] getBTerms] { $bterm getName }] "scan_out*"] >= 0} {
          set buffer $output
        }
      }
    }
    if {$next eq ""} {
      set next $buffer
    }
    if {$next eq ""} {
      break
    }
    set net [$next getNet]
  }
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  utl::error FLW 941 "[$flop getName] reaches no scan_out port: its chain stops at net [$net getName] ($pins)"
}

# The stitch report's lengths, with the flops that the late pass spliced in
proc ::update_chain_report {} {
  set file $::env(REPORTS_DIR)/scan_chains.rpt
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set channel [open $file w]
  foreach line $lines {
    if {[regexp {^chain (\d+) length (\d+)( .*)$} $line -> index length rest] && [dict exists $::spliced $index]} {
      set line "chain $index length [expr {$length + [dict get $::spliced $index]}]$rest"
    }
    puts $channel $line
  }
  close $channel
}

# Islands: gates and diode with their inputs on the island's tie cells,
# scan flops on the local clock domain's nets, and plain TAP flops where
# the island reaches TAP registers
set jtag_root clk_jtag
set first_island $number
set ::spliced {}
set spare_area 0
foreach island $islands {
  lassign $island place members near_tap
  set votes {}
  foreach member $members {
    set domain [lindex $::registers $member 2]
    if {$domain in {clk_track clk_fabric}} {
      dict incr votes $domain
    }
  }
  set domain clk_track
  if {[dict size $votes] > 0} {
    set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  set mix $::env(SPARE_ISLAND)
  if {$near_tap} {
    lappend mix {*}$::env(SPARE_TAP_FLOPS)
  }
  set insts {}
  set inputs {}
  set ties {}
  set kept {}
  foreach {kind master} $mix {
    set inst [::new_inst $master "spare_${number}_$kind"]
    lappend insts $inst
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {[string match sg13g2_tie* $master]} {
      lappend ties $inst
    } elseif {$kind eq "diode"} {
      lappend kept $inst
    } elseif {[string match "*flop*" $kind]} {
      lappend inputs [$inst findITerm D]
      if {[string match "jtag_*" $kind]} {
        lassign [::domain_nets $jtag_root] clock reset
      } else {
        lassign [::domain_nets $domain] clock reset
        [$inst findITerm SCE] connect $scan_enable
      }
      [$inst findITerm CLK] connect $clock
      [$inst findITerm RESET_B] connect $reset
    } else {
      lappend kept $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Eight inputs a tie, the kit's fanout limit
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "spare_${number}_low_$tie_index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * 8}] [expr {$tie_index * 8 + 7}]] {
      $iterm connect $net
    }
    lappend kept $tie $net
    incr tie_index
  }
  foreach object $kept {
    ::keep $object
  }
  if {[llength $inputs] > 8 * [llength $ties]} {
    utl::error FLW 932 "island $number has [llength $inputs] tied inputs for [llength $ties] ties"
  }
  ::place_run $insts $place
  if {$::spare_pass eq "late"} {
    foreach inst $insts {
      if {[$inst findITerm SCD] ne "NULL"} {
        ::splice $inst
      }
    }
  }
  incr number
}
set islands_added [expr {$number - $first_island}]
if {$::spare_pass eq "late"} {
  ::update_chain_report
  utl::info FLW 939 "spare cells, late pass: $islands_added islands, [format %.0f [expr {$spare_area / double($dbu * $dbu)}]] um2"
  return
}

# Port cells: a diode and a buffer on each spare input of the partition, a
# tie and a buffer behind each spare output. The diodes come now rather
# than with the others before global routing, so the placed level shows
# the spare ports whole.
proc ::near_pin {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  list [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}] \
    [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
}

proc ::drop_driver {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set loads 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

proc ::tied_buffer {prefix k net near} {
  set block [ord::get_db_block]
  set tie [::new_inst sg13g2_tielo "${prefix}_tie_$k"]
  set buffer [::new_inst sg13g2_buf_1 "${prefix}_buffer_$k"]
  set low [odb::dbNet_create $block "${prefix}_low_$k"]
  [$tie findITerm L_LO] connect $low
  [$buffer findITerm A] connect $low
  [$buffer findITerm X] connect $net
  foreach object [list $tie $buffer $low $net] {
    ::keep $object
  }
  ::place_run [list $tie $buffer] [::find_run {*}$near [expr {[[$tie getMaster] getWidth] + [[$buffer getMaster] getWidth]}] $::search]
}

set ports 0
for {set k 0} {[$block findBTerm "spare_in\[$k\]"] ne "NULL"} {incr k} {
  set bterm [$block findBTerm "spare_in\[$k\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "spare_in_$k"]
    $bterm connect $net
  }
  set buffer [::new_inst sg13g2_buf_1 "spare_in_buffer_$k"]
  set diode [::new_inst sg13g2_antennanp "spare_in_diode_$k"]
  [$buffer findITerm A] connect $net
  [$diode findITerm A] connect $net
  foreach object [list $buffer $diode $net] {
    ::keep $object
  }
  ::place_run [list $diode $buffer] [::find_run {*}[::near_pin $bterm] \
    [expr {[[$diode getMaster] getWidth] + [[$buffer getMaster] getWidth]}] $::search]

  set bterm [$block findBTerm "spare_out\[$k\]"]
  set net [$bterm getNet]
  ::drop_driver $net
  ::tied_buffer spare_out $k $net [::near_pin $bterm]
  incr ports
}

# At the top: a tie and a buffer drive each partition's spare inputs, and a
# buffer with a diode beside it takes each spare output
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "spare_in\[0\]"] ne "NULL"} {
    lappend partitions $inst
  }
}
foreach partition $partitions {
  set name [$partition getName]
  for {set k 0} {[$partition findITerm "spare_in\[$k\]"] ne "NULL"} {incr k} {
    set iterm [$partition findITerm "spare_in\[$k\]"]
    set box [$iterm getBBox]
    set near [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [::um_to_dbu 4]}]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      set loads [lmap other [$old getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
      if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
        ::drop_driver $old
        odb::dbNet_destroy $old
      }
    }
    set net [odb::dbNet_create $block "${name}_spare_in_$k"]
    $iterm connect $net
    ::tied_buffer "${name}_spare_in" $k $net $near

    set iterm [$partition findITerm "spare_out\[$k\]"]
    set box [$iterm getBBox]
    set near [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [::um_to_dbu 4]}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_spare_out_$k"]
      $iterm connect $net
    }
    set buffer [::new_inst sg13g2_buf_1 "${name}_spare_out_buffer_$k"]
    set diode [::new_inst sg13g2_antennanp "${name}_spare_out_diode_$k"]
    [$buffer findITerm A] connect $net
    [$diode findITerm A] connect $net
    foreach object [list $buffer $diode $net] {
      ::keep $object
    }
    ::place_run [list $diode $buffer] [::find_run {*}$near \
      [expr {[[$diode getMaster] getWidth] + [[$buffer getMaster] getWidth]}] $::search]
    incr ports
  }
}

# Revision pairs, each beside the loads of its bit
set pairs 0
for {set bit 0} {[$block findInst "g_revision\[$bit\].u_bit.u_tie_high"] ne "NULL"} {incr bit} {
  set high [$block findInst "g_revision\[$bit\].u_bit.u_tie_high"]
  set low [$block findInst "g_revision\[$bit\].u_bit.u_tie_low"]
  set x 0
  set y 0
  set loads 0
  foreach pin [list [$high findITerm L_HI] [$low findITerm L_LO]] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
  }
  if {$loads == 0} {
    utl::error FLW 935 "revision bit $bit drives nothing"
  }
  set near [list [expr {$x / $loads}] [expr {$y / $loads}]]
  ::place_run [list $high $low] [::find_run {*}$near [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}] $::search]
  incr pairs
}

utl::info FLW 933 "spare cells: $islands_added islands, [format %.0f [expr {$spare_area / double($dbu * $dbu)}]] um2, $ports spare ports, $pairs revision pairs"
