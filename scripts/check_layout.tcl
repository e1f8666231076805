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
} message]} {
  ::item run 0 $message
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
