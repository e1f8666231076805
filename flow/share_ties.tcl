# Tie cells at the SRAM pins. Synthesis gives each tied pin a tie cell of
# its own, and the floorplan's tie repair keeps one a pin: 516 tie-high
# cells a partition, nearly all on the macros' bit-mask pins (A_BM, A_BIST_BM)
# and A_DLY. The flow's design repair gives every macro pin a tie cell of its
# own again, even two pins 1.4 um apart, so the sharing runs after the last
# design repair, once global routing stands (flow/partition_post_grt.tcl).
# The tied pins of each macro are taken in the order in which they stand
# along its edge, and each run of up to TIE_SHARE pins (the kit's fanout
# limit) is served by the run's first tie cell, which stands beside it.
# Ties elsewhere keep one a pin.

proc ::share_macro_ties {share} {
  set block [ord::get_db_block]
  set kept 0
  set removed 0
  # Macros first: the loop below destroys tie instances
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    # Tied pins of this macro: {tie-master x iterm tie-instance}
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver NULL
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]
          || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      set box [[$iterm getMTerm] getBBox]
      lappend tied [list [[$driver getMaster] getName] [$box xMin] $iterm $driver]
    }
    foreach master [lsort -unique [lmap t $tied {lindex $t 0}]] {
      set run [lsort -integer -index 1 [lsearch -all -inline -index 0 $tied $master]]
      for {set i 0} {$i < [llength $run]} {incr i $share} {
        set group [lrange $run $i [expr {$i + $share - 1}]]
        set keeper [[lindex $group 0 2] getNet]
        incr kept
        foreach member [lrange $group 1 end] {
          lassign $member - - iterm tie
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $keeper
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
          incr removed
        }
      }
    }
  }
  utl::info FLW 972 "Tie cells at macro pins: $kept kept, $removed removed, up to $share pins a tie"
}

::share_macro_ties $::env(TIE_SHARE)
