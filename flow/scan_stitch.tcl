# Scan stitching by location, after a first global placement. Chains run
# scan_in[c] to scan_out[c] for c from SCAN_FIRST_CHAIN on. A lockup latch
# (sg13g2_dllrq_1, open while its clock is low) follows the last flop of a
# clock domain wherever a chain changes domain, and ends every chain of a
# partition. At the top, each chain that a partition brings ends in a new
# clk_track flop beside its scan_out pin.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of pins and ports
proc ::net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc ::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc ::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source $::env(FLOW_DIR)/clock_domain.tcl

# Scan flops, joined where one flop's only reader is the next one's D pin,
# so that a synchronizer's first stage is always followed by its second.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
    set ::domain([$inst getName]) [::clock_domain [$inst findITerm CLK]]
  }
}
set next {}
set taken {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $readers] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set reader [lindex $readers 0]
  set follower [$reader getInst]
  if {[[$reader getMTerm] getName] eq "D" && [[$follower getMaster] findMTerm SCD] ne "NULL"
      && $::domain([$inst getName]) eq $::domain([$follower getName])
      && ![dict exists $taken [$follower getName]] && $follower ne $inst} {
    dict set next [$inst getName] $follower
    dict set taken [$follower getName] 1
  }
}
set units {}
foreach inst $flops {
  if {[dict exists $taken [$inst getName]]} {
    continue
  }
  set unit [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[dict exists $next [[lindex $unit end] getName]]} {
    set follower [dict get $next [[lindex $unit end] getName]]
    if {[dict exists $seen [$follower getName]]} {
      break
    }
    dict set seen [$follower getName] 1
    lappend unit $follower
  }
  lappend units $unit
}

# Snake order over horizontal stripes, one clock domain after another
set stripe [expr {round($::env(SCAN_STRIPE) * $dbu)}]
set keyed {}
foreach unit $units {
  lassign [::center [lindex $unit 0]] x y
  set row [expr {$y / $stripe}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $::domain([[lindex $unit 0] getName]) $row $along $unit]
}
# Top flop domains run from the TAP clock to the track clock, so that a
# chain of the top ends on clk_track wherever it can.
set domain_order [lsort -unique [lmap item $keyed { lindex $item 0 }]]
set ordered {}
foreach domain [lsort -command {apply {{a b} {
    set rank {clk_jtag 0 clk_fabric 1 clk_track 2}
    set ra [expr {[dict exists $rank [lindex $a 0]] ? [dict get $rank [lindex $a 0]] : 3}]
    set rb [expr {[dict exists $rank [lindex $b 0]] ? [dict get $rank [lindex $b 0]] : 3}]
    expr {$ra != $rb ? $ra - $rb : [string compare $a $b]}
  }}} $domain_order] {
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    if {[lindex $item 0] eq $domain} {
      lappend ordered [lindex $item 3]
    }
  }
}

# Cut into chains of equal length at unit boundaries
set total [llength $flops]
set chain_count $::env(SCAN_CHAINS)
set chains {}
set current {}
set done 0
foreach unit $ordered {
  set boundary [expr {double($total) * ([llength $chains] + 1) / $chain_count}]
  if {[llength $current] > 0 && [llength $chains] < $chain_count - 1 && $done + [llength $unit] / 2.0 > $boundary} {
    lappend chains $current
    set current {}
  }
  lappend current {*}$unit
  incr done [llength $unit]
}
lappend chains $current

# A top chain drives its scan_out straight from its last flop, which outside
# shift holds functional data. A flop without a reset would leave the port
# unknown after reset, so the nearest flop before it that has one, of the
# same domain and not joined to a neighbour, goes to the end.
proc ::has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

if {$::env(SCAN_PARTITION_ENDS) eq "flop"} {
  set joined $taken
  foreach name [dict keys $next] {
    dict set joined $name 1
  }
  set reordered {}
  foreach chain $chains {
    set last [lindex $chain end]
    if {![::has_reset $last]} {
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        set inst [lindex $chain $i]
        if {[::has_reset $inst] && ![dict exists $joined [$inst getName]]
            && $::domain([$inst getName]) eq $::domain([$last getName])} {
          set chain [linsert [lreplace $chain $i $i] end $inst]
          utl::info FLW 921 "scan chain ends on [$inst getName] in place of [$last getName]"
          break
        }
      }
    }
    lappend reordered $chain
  }
  set chains $reordered
}

# New cells near a place, tied off where they need it
proc ::new_cell {master name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::tie_high {iterm near} {
  set name "[[$iterm getInst] getName]_tie"
  set tie [::new_cell sg13g2_tiehi $name $near]
  set net [odb::dbNet_create [ord::get_db_block] "${name}_hi"]
  [$tie findITerm L_HI] connect $net
  $iterm connect $net
}

proc ::lockup {name data clock near} {
  set latch [::new_cell sg13g2_dllrq_1 $name $near]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  ::tie_high [$latch findITerm RESET_B] $near
  return [::net_of [$latch findITerm Q] "${name}_q"]
}

# Hands an output port over from its RTL tie to the chain
proc ::drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

set first $::env(SCAN_FIRST_CHAIN)
set partition [expr {$::env(SCAN_PARTITION_ENDS) eq "lockup"}]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index $first
foreach chain $chains {
  set data [::port_net "scan_in\[$index\]"]
  set previous ""
  set lockups 0
  foreach inst $chain {
    if {$previous ne "" && $::domain([$inst getName]) ne $::domain([$previous getName])} {
      set data [::lockup "scan_lockup_${index}_$lockups" $data [[$previous findITerm CLK] getNet] [::center $previous]]
      incr lockups
    }
    [$inst findITerm SCD] connect $data
    set data [::net_of [$inst findITerm Q] "[$inst getName]_q"]
    set previous $inst
  }
  if {$partition} {
    set data [::lockup "scan_lockup_${index}_end" $data [[$previous findITerm CLK] getNet] [::center $previous]]
    incr lockups
  }
  ::drive_port "scan_out\[$index\]" $data
  puts $report "chain $index length [llength $chain] lockups $lockups first [[lindex $chain 0] getName] last [$previous getName]"
  incr index
}

# Chains that pass through partitions: scan_in[6p+k] reaches partition p's
# scan_in[k], and its scan_out[k] goes through one clk_track flop to the
# top's scan_out[6p+k].
set track_clock [::port_net clk_track]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_PARTITION_MASTER)} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> part
  for {set k 0} {$k < $::env(SCAN_PARTITION_CHAINS)} {incr k} {
    set index [expr {$part * $::env(SCAN_PARTITION_CHAINS) + $k}]
    set input [$inst findITerm "scan_in\[$k\]"]
    set wanted [::port_net "scan_in\[$index\]"]
    if {[$input getNet] ne $wanted} {
      $input disconnect
      $input connect $wanted
    }
    set pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set near [list [expr {[$pin xMax] + 20 * $dbu}] [$pin yMin]]
    set flop [::new_cell sg13g2_dfrbpq_1 "scan_end_$index" $near]
    [$flop findITerm D] connect [::net_of [$inst findITerm "scan_out\[$k\]"] "[$inst getName]_scan_out_$k"]
    [$flop findITerm CLK] connect $track_clock
    ::tie_high [$flop findITerm RESET_B] $near
    ::drive_port "scan_out\[$index\]" [::net_of [$flop findITerm Q] "scan_end_${index}_q"]

    # Fixed beside the pin, where the spare islands of the west column
    # reach it; placement would draw it towards the partition
    set tie [$block findInst "scan_end_${index}_tie"]
    ::place_run [list $tie $flop] [::find_run {*}$near [expr {[[$tie getMaster] getWidth] + [[$flop getMaster] getWidth]}] $::search]
    puts $report "chain $index partition [$inst getName] scan_out\[$k\] end scan_end_$index"
  }
}
close $report
utl::info FLW 911 "scan stitch: [llength $flops] flops in [llength $chains] chains from scan_in\[$first\]"
