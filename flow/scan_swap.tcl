# Scan flop swap, after the floorplan and ahead of the power grid. Each
# flop of the netlist becomes the kit's scan flop of the same drive and
# keeps its name. SCE joins scan_en now and SCD is stitched after the first
# global placement.

set ::scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc ::scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $::scan_masters $old_master]} {
    continue
  }
  set name [$inst getName]
  if {[::scan_excluded $name]} {
    lappend kept $name
    continue
  }

  # New cell beside the old one, then the old one's nets and name
  set new [odb::dbInst_create $block [$db findMaster [dict get $::scan_masters $old_master]] "scan_swap_$swapped"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$new findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $new rename $name
  incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
utl::info FLW 910 "scan swap: $swapped flops, [llength $kept] kept as they are"
