# Flat timing of deskew_top with each partition's own netlist and parasitics,
# in one mode (SIGNOFF_MODE) at one corner (FLAT_CORNER) a session

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture mbist}} {
  error "SIGNOFF_MODE is $mode, not one of func shift capture mbist"
}

# Liberty of the corner
set corner $::env(FLAT_CORNER)
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  error "FLAT_CORNER is $corner, not slow or fast"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$lib.lib
}

# Netlists
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design deskew_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == deskew_partition" *] { get_full_name $cell }]]
foreach partition $partitions {
  if {[llength [get_cells $partition/*]] == 0} {
    error "$partition is linked as an empty box"
  }
}
puts "flat partitions [llength $partitions] [join $partitions ,]"
puts "flat cells [sta::network_leaf_instance_count]"

# Parasitics. The top's file must come first: a read at the top replaces
# the whole network of every net it names, so it would drop the partition's
# side of each boundary net, which a read with -path adds to the top's.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# Constraints, with the port budgets counted from the clock tree
set sdc constraints/deskew_top.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Port budgets count from the register nearest the mean clock arrival.
# Flat, the mean takes in the partitions' registers too, so the budgets can
# start from another register than in the top's own sign-off.
foreach clock {clk_track clk_fabric clk_jtag} {
  puts [format "flat mean arrival %s %.4f" $clock [mean_clock_arrival $clock]]
}

# Annotation. A driver that reaches no load (an unread input) may have no
# wire to extract, so it is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  error "report_parasitic_annotation gave no counts"
}
set unannotated 0
set unloaded 0
foreach name $names {
  set driver [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded != $count} {
  error "report_parasitic_annotation listed [expr {$unannotated + $unloaded}] of $count drivers"
}
puts "flat annotation unannotated $unannotated partial $partial unloaded $unloaded"

# Setup and hold, recovery and removal included
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat setup wns %.4f tns %.4f failing %d" $setup_wns $setup_tns [sta::endpoint_violation_count max]]
puts [format "flat hold wns %.4f failing %d" $hold_wns [sta::endpoint_violation_count min]]

set reports ""
if {[info exists ::env(FLAT_REPORTS)]} {
  set reports $::env(FLAT_REPORTS)
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
  report_checks -path_delay min_max -slack_max 0 -group_path_count 10000 -format end -digits 3 > $reports/violators.rpt
}

# Read data from each partition to the hub's crossbar register, the leg of
# the read path that grows with the partition's distance from the hub
foreach partition $partitions {
  set path [find_timing_paths -through [get_pins $partition/rd_data*] -path_delay max]
  if {[llength $path] == 0} {
    puts "flat read_path $partition none"
    continue
  }
  puts [format "flat read_path %s from %s to %s setup %.4f" $partition \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

# Chain crossings from each partition's scan_out into the top's end flop.
# Only shift times them, as every other mode cuts the scan outputs.
if {$mode eq "shift"} {
  foreach partition $partitions {
    foreach pin [lsort -dictionary [lmap port [get_pins $partition/scan_out*] { get_full_name $port }]] {
      set path [find_timing_paths -through [get_pins $pin] -path_delay min]
      if {[llength $path] == 0} {
        puts "flat crossing $pin none"
        continue
      }
      puts [format "flat crossing %s from %s to %s hold %.4f" $pin \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      if {$reports ne ""} {
        report_checks -through [get_pins $pin] -path_delay min -fields {slew cap} -digits 3 >> $reports/crossings.rpt
      }
    }
  }
}

puts "flat done"
