# One fault of the spare ties, spare ports or revision cells in a copy of a
# routed level. Run in openroad with FAULT, DEF, OUT and, for the top,
# BLOCK_LEF.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)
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

# The tie of revision bit 0 that drives its loads, and its partner
proc ::revision_pair {} {
  set high [::cell "g_revision\[0\].u_bit.u_tie_high"]
  set low [::cell "g_revision\[0\].u_bit.u_tie_low"]
  set net [[$high findITerm L_HI] getNet]
  if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
    return [list $high L_HI $low L_LO]
  }
  return [list $low L_LO $high L_HI]
}

switch $::env(FAULT) {
  swapped_ties {
    # Islands 0 and 1 trade their first tie cells
    set first [[::cell spare_0_tie_0] findITerm L_LO]
    set second [[::cell spare_1_tie_0] findITerm L_LO]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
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
  shorted_revision {
    lassign [::revision_pair] tie pin partner partner_pin
    set output [$partner findITerm $partner_pin]
    $output disconnect
    $output connect [[$tie findITerm $pin] getNet]
  }
  parted_revision {
    lassign [::revision_pair] tie pin partner partner_pin
    set status [$partner getPlacementStatus]
    $partner setPlacementStatus PLACED
    lassign [$partner getLocation] x y
    $partner setLocation [expr {$x + 20 * $dbu}] $y
    $partner setPlacementStatus $status
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_def $::env(OUT)
