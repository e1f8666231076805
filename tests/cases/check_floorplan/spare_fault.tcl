# One spare-cell fault in a copy of a placed level. Run in openroad with
# FAULT, OUT and DEF (BLOCK_LEF for the top), or in the program that reads
# the flow's databases with ODB in place of DEF; writes the same kind.

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no $name to change"
  }
  return $inst
}

proc ::island {number} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${number}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "no island $number"
  }
  return $cells
}

proc ::corner {cells} {
  set x {}
  foreach inst $cells {
    lassign [$inst getLocation] cx cy
    if {$x eq "" || $cx < $x} {
      set x $cx
      set y $cy
    }
  }
  list $x $y
}

# Fixed and firm cells move only once released
proc ::move {inst x y {orient ""}} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc ::move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

switch $::env(FAULT) {
  far_island {
    # Island 0 onto the island farthest from it
    lassign [::corner [::island 0]] x0 y0
    set far 0
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(\d+)_tie_0$} [$inst getName] -> number]} {
        lassign [::corner [::island $number]] x y
        if {abs($x - $x0) + abs($y - $y0) > $far} {
          set far [expr {abs($x - $x0) + abs($y - $y0)}]
          set target [list $x $y [[lindex [::island $number] 0] getOrient]]
        }
      }
    }
    lassign $target x y orient
    foreach inst [::island 0] {
      lassign [$inst getLocation] cx cy
      ::move $inst [expr {$cx - $x0 + $x}] $y $orient
    }
  }
  missing_cell {
    odb::dbInst_destroy [::cell spare_1_xor2]
  }
  foreign_input {
    set pin [[::cell spare_0_nand2] findITerm A]
    $pin disconnect
    $pin connect [[[::cell spare_1_tie_2] findITerm L_LO] getNet]
  }
  unchained_flop {
    # The chain passes from the flop's scan input straight to its successor
    set flop [::cell spare_0_flop_0]
    set scan [[$flop findITerm SCD] getNet]
    ::move_loads [[$flop findITerm Q] getNet] $scan
    [$flop findITerm SCD] disconnect
  }
  chained_tap_flop {
    # The first TAP spare between a spare scan flop and its successor
    foreach inst [$block getInsts] {
      if {[string match spare_*_jtag_flop_0 [$inst getName]]} {
        set tap $inst
        break
      }
    }
    regexp {^spare_(\d+)_} [$tap getName] -> number
    set before [[[::cell spare_${number}_flop_1] findITerm Q] getNet]
    set after [odb::dbNet_create $block "[$tap getName]_q"]
    ::move_loads $before $after
    [$tap findITerm Q] connect $after
    [$tap findITerm D] disconnect
    [$tap findITerm D] connect $before
  }
  no_port_diode {
    if {[$block findBTerm "spare_in\[0\]"] ne "NULL"} {
      set net [[$block findBTerm "spare_in\[0\]"] getNet]
    } elseif {[[::cell u_partition_0] findITerm "spare_out\[0\]"] ne "NULL"} {
      set net [[[::cell u_partition_0] findITerm "spare_out\[0\]"] getNet]
    } else {
      error "no spare port"
    }
    set diodes [lmap iterm [$net getITerms] {
      expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? [$iterm getInst] : [continue]}
    }]
    if {[llength $diodes] == 0} {
      error "no diode on [$net getName] to remove"
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
  }
  split_revision {
    set tie [::cell "g_revision\[0\].u_bit.u_tie_low"]
    lassign [$tie getLocation] x y
    ::move $tie [expr {$x + 20 * $dbu}] $y
  }
  touch_flags {
    # A gate left free and a spare flop kept
    [::cell spare_0_nand2] setDoNotTouch 0
    [::cell spare_0_flop_0] setDoNotTouch 1
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

if {[info exists ::env(ODB)]} {
  write_db $::env(OUT)
} else {
  write_def $::env(OUT)
}
