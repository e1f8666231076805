# Layout targets of a routed level, from its DEF. Run in openroad with LEVEL,
# DEF and CONFIG set, BLOCK_LEF for the top, and optionally SCAN_REPORT (the
# stitch report) and LOGS (the folders or files of the level's flow logs).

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

if {[catch {
  set level $::env(LEVEL)
  if {$level ni {deskew_partition deskew_top}} {
    error "unknown level $level"
  }
  foreach name {DEF CONFIG} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) cannot be read"
    }
  }
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  if {$level eq "deskew_top"} {
    read_lef $::env(BLOCK_LEF)
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]

  set halo_x 0
  set halo_y 0
  set channel [open $::env(CONFIG)]
  foreach line [split [read $channel] \n] {
    regexp {^export\s+MACRO_PLACE_HALO\s*\??:?=\s*(\S+)\s+(\S+)} $line -> halo_x halo_y
  }
  close $channel
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]

  # Standard cells and macros
  # Fill and decap are both CORE SPACER in the kit's LEF and count as empty
  # row. Clock and repair buffers, tie cells and antenna diodes count.
  set macros {}
  set cell_area 0.0
  set cells 0
  set hold_area 0.0
  set holds 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    # Hold repair names each buffer or delay cell that it inserts hold<N>,
    # and no other step uses that prefix. hold/naming below holds the count
    # to the repair's own counts in the logs.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
  }
  if {$cells == 0} {
    error "no standard cells in $::env(DEF)"
  }

  # Utilization over the rows outside the macros and their halos
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $um2}]
    foreach macro $macros {
      set keep [$macro getBBox]
      set dx [expr {min([$box xMax], [$keep xMax] + $halo_x) - max([$box xMin], [$keep xMin] - $halo_x)}]
      set dy [expr {min([$box yMax], [$keep yMax] + $halo_y) - max([$box yMin], [$keep yMin] - $halo_y)}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows - double($dx) * $dy / $um2}]
      }
    }
  }
  set utilization [expr {100.0 * $cell_area / $rows}]
  set figure [format "%.1f%% (%.0f um2 of cells over %.0f um2 of rows outside the macros and halos)" \
    $utilization $cell_area $rows]
  if {$level eq "deskew_partition"} {
    # The partitions are sized for 53% at the routed stage: 52.5% to 53.5%,
    # the figures that read as 53%
    ::item utilization [expr {$utilization >= 52.5 && $utilization < 53.5}] "$figure, target 53% (52.5% to 53.5%)"
  } else {
    ::item utilization 1 "$figure, reported only"
  }

  # Channels between the partitions
  if {$level eq "deskew_top"} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [lmap inst $macros { expr {[[$inst getMaster] getName] eq "deskew_partition" ? $inst : [continue]} }]]
    if {[llength $row] != 4} {
      error "[llength $row] partitions placed, 4 expected"
    }
    set channels {}
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      lappend channels [format %.2f [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / double($dbu)}]]
    }
    ::item channels [expr {[tcl::mathfunc::max {*}$channels] <= 40.0}] "[join $channels {, }] um, 40 um at most"
  }

  # Scan chains, traced from each scan_in through the buffers, delay cells
  # and inverters of repair to the next scan data pin. Chains that pass
  # through a partition are that level's and are left out of the balance.
  proc ::successors {net} {
    set queue [list $net]
    set found {}
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SCD" && [$master findMTerm SCD] ne "NULL")
            || ($pin eq "D" && [string match sg13g2_dl* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]])
            || ($pin eq "D" && [string match scan_end_* [$inst getName]])
            || ([$master isBlock] && [string match scan_in* $pin])} {
          lappend found [list pin $iterm]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
    return $found
  }

  set chains [lsort -integer [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k] ? $k : [continue]}
  }]]
  if {[llength $chains] == 0} {
    error "no scan_in ports"
  }
  set lengths {}
  set faults {}
  set through 0
  foreach k $chains {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set crossed 0
    set end ""
    for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
      set next [::successors $net]
      if {[llength $next] != 1} {
        set end [expr {[llength $next] ? "a fork" : "a stop"}]
        break
      }
      lassign [lindex $next 0] kind next
      if {$kind eq "port"} {
        set end [$next getName]
        break
      }
      set inst [$next getInst]
      if {[[$inst getMaster] isBlock]} {
        set crossed 1
        set pin [string map {scan_in scan_out} [[$next getMTerm] getName]]
        set net [[$inst findITerm $pin] getNet]
        continue
      }
      if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr length
      }
      set output [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "Q_N"}]
      set net [[$inst findITerm $output] getNet]
    }
    if {$end ne "scan_out\[$k\]"} {
      lappend faults "chain $k ends at [expr {$end eq "" ? "no port" : $end}] after $length flops"
    } elseif {$crossed} {
      incr through
    } else {
      dict set lengths $k $length
    }
  }
  ::item scan/chains [expr {[llength $faults] == 0}] \
    "[llength $chains] chains traced, [dict size $lengths] on this level's flops alone, $through through partitions[expr {[llength $faults] ? "; [join [lrange $faults 0 3] {; }]" : ""}]"

  if {[dict size $lengths]} {
    set values [dict values $lengths]
    set shortest [tcl::mathfunc::min {*}$values]
    set longest [tcl::mathfunc::max {*}$values]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    ::item scan/balance [expr {[llength $faults] == 0 && $longest > 0 && $spread <= 5.0}] \
      [format "%d to %d flops (%.1f%%, 5%% at most)%s" $shortest $longest $spread \
        [expr {[llength $faults] ? ", over the whole chains only" : ""}]]
  } else {
    ::item scan/balance 0 "no chain of this level's flops traced"
  }

  # The stitch report, where given, must agree with the routed netlist
  if {[info exists ::env(SCAN_REPORT)]} {
    set channel [open $::env(SCAN_REPORT)]
    set differ {}
    set listed 0
    foreach line [split [read $channel] \n] {
      if {[regexp {^chain (\d+) length (\d+)} $line -> k length]} {
        incr listed
        if {![dict exists $lengths $k] || [dict get $lengths $k] != $length} {
          lappend differ "chain $k: $length stitched, [expr {[dict exists $lengths $k] ? [dict get $lengths $k] : "none"}] traced"
        }
      }
    }
    close $channel
    ::item scan/stitch_report [expr {$listed > 0 && [llength $differ] == 0}] \
      "$listed chains in [file tail $::env(SCAN_REPORT)][expr {[llength $differ] ? ", [join [lrange $differ 0 3] {; }]" : ", lengths as traced"}]"
  }

  # Hold buffers
  set share [expr {100.0 * $hold_area / $cell_area}]
  ::item hold/area [expr {$share < 10.0}] \
    [format "%d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (under 10%%)" $holds $hold_area $share $cell_area]
  if {[info exists ::env(LOGS)]} {
    set logs {}
    foreach folder $::env(LOGS) {
      if {[file isdirectory $folder]} {
        lappend logs {*}[glob -nocomplain $folder/*.log]
      } elseif {[file exists $folder]} {
        lappend logs $folder
      }
    }
    if {[llength $logs] == 0} {
      error "no flow logs in $::env(LOGS)"
    }
    set inserted 0
    foreach log $logs {
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[regexp {RSZ-0032\]\s+Inserted (\d+) hold buffers} $line -> count]} {
          incr inserted $count
        }
      }
      close $channel
    }
    # Later repairs may remove some, so the layout can hold fewer
    ::item hold/naming [expr {$holds <= $inserted && ($inserted == 0 || $holds > 0)}] \
      "$holds hold<N> cells in the layout, $inserted inserted by hold repair in the logs"
  }

  # Spare islands: every tie net still driven by its own island's tie and
  # feeding only that island's gate inputs and flop D pins
  set islands {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> number kind]} {
      dict set islands $number $kind $inst
    }
  }
  set faults {}
  set tie_count 0
  dict for {number cells} $islands {
    set tie_nets {}
    dict for {kind inst} $cells {
      if {![string match tie_* $kind]} {
        continue
      }
      set output [$inst findITerm L_LO]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend faults "spare_${number}_$kind drives no net"
        continue
      }
      set net [$output getNet]
      incr tie_count
      lappend tie_nets [$net getName]
      set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }]
      if {$drivers ne [list [$inst getName]] || [llength [$net getBTerms]]} {
        lappend faults "[$net getName] driven by [join $drivers {, }][expr {[llength [$net getBTerms]] ? " and a port" : ""}]"
      }
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
      if {[llength $loads] > 8} {
        lappend faults "[$net getName] has [llength $loads] loads"
      }
      foreach load [lsort -unique $loads] {
        if {![string match spare_${number}_* $load]} {
          lappend faults "[$net getName] reaches $load"
        }
      }
    }
    dict for {kind inst} $cells {
      if {[string match tie_* $kind] || $kind eq "diode"} {
        continue
      }
      if {[string match *flop_* $kind]} {
        set pins [list [$inst findITerm D]]
      } else {
        set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      }
      foreach iterm $pins {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $tie_nets} {
          lappend faults "spare_${number}_$kind/[expr {$iterm eq "NULL" ? "D" : [[$iterm getMTerm] getName]}] is off its island's ties"
        }
      }
    }
  }
  ::item spares/ties [expr {[dict size $islands] > 0 && [llength $faults] == 0}] \
    "$tie_count tie nets in [dict size $islands] islands[expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 3] {; }]" : ", each driven by its own tie"}]"

  # Spare ports with the diodes that global routing adds: in the
  # partition a diode and a buffer on each spare input and each spare output
  # driven by a buffer from a tie; at the top each partition's spare inputs
  # driven through a buffer from a tie, each spare output into a buffer with
  # a diode on its net
  proc ::find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
  }
  proc ::drivers {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
  }
  proc ::has_load {net name master} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ($name eq "" || [$inst getName] eq $name) && [string match $master [[$inst getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }
  proc ::driven_by {net name master} {
    set drivers [::drivers $net]
    expr {[llength $drivers] == 1 && [[[lindex $drivers 0] getInst] getName] eq $name
          && [string match $master [[[[lindex $drivers 0] getInst] getMaster] getName]]}
  }
  proc ::tied_from {net buffer tie} {
    if {![::driven_by $net $buffer sg13g2_buf_*]} {
      return "[$net getName] is not driven by $buffer"
    }
    set input [[[::find_inst $buffer] findITerm A] getNet]
    if {$input eq "NULL" || ![::driven_by $input $tie sg13g2_tielo]} {
      return "$buffer is not fed by $tie"
    }
    return ""
  }
  set faults {}
  set ports 0
  for {set k 0} {$k < 4} {incr k} {
    if {$level eq "deskew_partition"} {
      set bterm [$block findBTerm "spare_in\[$k\]"]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "no net on spare_in\[$k\]"
      } else {
        incr ports
        if {![::has_load [$bterm getNet] "" sg13g2_antennanp]} {
          lappend faults "no diode on spare_in\[$k\]"
        }
        if {![::has_load [$bterm getNet] spare_in_buffer_$k sg13g2_buf_*]} {
          lappend faults "no spare_in_buffer_$k on spare_in\[$k\]"
        }
      }
      set bterm [$block findBTerm "spare_out\[$k\]"]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "no net on spare_out\[$k\]"
      } else {
        incr ports
        lappend faults [::tied_from [$bterm getNet] spare_out_buffer_$k spare_out_tie_$k]
      }
      continue
    }
    foreach partition $macros {
      set name [$partition getName]
      set iterm [$partition findITerm "spare_in\[$k\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "no net on $name/spare_in\[$k\]"
      } else {
        incr ports
        lappend faults [::tied_from [$iterm getNet] ${name}_spare_in_buffer_$k ${name}_spare_in_tie_$k]
      }
      set iterm [$partition findITerm "spare_out\[$k\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "no net on $name/spare_out\[$k\]"
        continue
      }
      incr ports
      if {![::has_load [$iterm getNet] ${name}_spare_out_buffer_$k sg13g2_buf_*]} {
        lappend faults "$name/spare_out\[$k\] does not reach ${name}_spare_out_buffer_$k"
      }
      if {![::has_load [$iterm getNet] "" sg13g2_antennanp]} {
        lappend faults "no diode on $name/spare_out\[$k\]"
      }
    }
  }
  set faults [lsearch -all -inline -not -exact $faults ""]
  set expected [expr {$level eq "deskew_partition" ? 8 : 32}]
  ::item spares/ports [expr {$ports == $expected && [llength $faults] == 0}] \
    "$ports of $expected spare port nets found[expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 3] {; }]" : ""}]"

  # Revision bits: each bit's net driven by one of its own two ties alone,
  # the other tie abutted or within one cell width in the same row, so a
  # metal fix can move the net across
  if {$level eq "deskew_top"} {
    set faults {}
    set version ""
    for {set bit 3} {$bit >= 0} {incr bit -1} {
      set high [::find_inst "g_revision\[$bit\].u_bit.u_tie_high"]
      set low [::find_inst "g_revision\[$bit\].u_bit.u_tie_low"]
      if {$high eq "NULL" || $low eq "NULL"} {
        lappend faults "bit $bit lacks a tie cell"
        append version ?
        continue
      }
      set used {}
      foreach inst [list $high $low] pin {L_HI L_LO} {
        set output [$inst findITerm $pin]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
          continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] || [llength [$net getBTerms]]} {
          lappend used [list $inst $net]
        }
      }
      if {[llength $used] == 2 && [lindex $used 0 1] eq [lindex $used 1 1]} {
        lappend faults "bit $bit: both ties drive [[lindex $used 0 1] getName]"
        append version ?
        continue
      }
      if {[llength $used] != 1} {
        lappend faults "bit $bit: [llength $used] of its ties drive loads"
        append version ?
        continue
      }
      lassign [lindex $used 0] tie net
      set partner [expr {$tie eq $high ? $low : $high}]
      append version [expr {$tie eq $high ? 1 : 0}]
      set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }]
      if {[llength $drivers] != 1} {
        lappend faults "bit $bit: [$net getName] has [llength $drivers] drivers: [join $drivers {, }]"
      }
      set a [$tie getBBox]
      set b [$partner getBBox]
      set gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
      if {[$a yMin] != [$b yMin] || $gap > [[$partner getMaster] getWidth]} {
        lappend faults [format "bit %d: %s stands %.2f um away in x, %.2f um in y" $bit [$partner getName] \
          [expr {$gap / double($dbu)}] [expr {([$b yMin] - [$a yMin]) / double($dbu)}]]
      }
    }
    ::item revision/bits [expr {[llength $faults] == 0}] \
      "bits 3 to 0 taken from ties of value $version[expr {[llength $faults] ? "; [join $faults {; }]" : ", each net driven by one tie with its partner beside it"}]"
  }
} message]} {
  ::item run 0 $message
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
