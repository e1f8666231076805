# Constraints of one level in one mode, resolved into a file that stands
# alone (MODE_SDC_STEP write), and the check of such a file against the
# level's own constraints (MODE_SDC_STEP check)

set step $::env(MODE_SDC_STEP)
set mode $::env(SIGNOFF_MODE)
if {$step ni {write check}} {
  error "MODE_SDC_STEP is $step, not write or check"
}
if {$mode ni {func shift capture mbist}} {
  error "SIGNOFF_MODE is $mode, not one of func shift capture mbist"
}

# Hand-off views: Liberty, routed netlist and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# The parasitics also name the antenna diodes, which are physical cells
# only and not in the netlist. Both steps read the same file, so the
# warnings are counted here and not listed.
sta::redirect_string_begin
read_spef $::env(SPEF)
set spef_warnings [regexp -all -line {^Warning} [sta::redirect_string_end]]
puts "parasitics $::env(SPEF), $spef_warnings names not in the netlist"

# Worst setup and hold slack, recovery and removal included, over all
# paths and by the clock at their end
proc slack_figures {} {
  set figures [dict create "setup all" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    "hold all" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach {side check} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set key "$check [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]"
      set slack [get_property $path slack]
      if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
        dict set figures $key $slack
      }
    }
  }
  return $figures
}

if {$step eq "write"} {
  # Port budgets count from the register nearest the mean clock arrival,
  # with the tree taken as built, as in sign-off
  set clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set source [slack_figures]

  write_sdc -no_timestamp -digits 6 $::env(MODE_SDC)
  set sdc_file [open $::env(MODE_SDC)]
  set text [read $sdc_file]
  close $sdc_file
  set sdc_file [open $::env(MODE_SDC) w]
  puts $sdc_file "# $::env(LEVEL) in $mode mode, written from $::env(SDC) by flow/write_mode_sdc.tcl"
  puts -nonewline $sdc_file $text
  close $sdc_file

  set figures [open $::env(FIGURES) w]
  puts $figures "$::env(LEVEL) $mode"
  dict for {key slack} $source {
    puts $figures [format "%s %.6f" $key $slack]
  }
  close $figures
  puts [format "mode_sdc %s %s written, setup %.4f hold %.4f" $::env(LEVEL) $mode \
    [dict get $source "setup all"] [dict get $source "hold all"]]
  exit 0
}

# The written file must not lean on the environment or on other files
set sdc_file [open $::env(MODE_SDC)]
set text [read $sdc_file]
close $sdc_file
set problems {}
foreach {pattern what} {
  {(^|\n)\s*source\s} "sources another file"
  {::env|getenv|\$env\(} "reads the environment"
  {SIGNOFF_MODE|at_mean_arrival|mean_clock_arrival} "still names the mode or the budget procedures"
} {
  if {[regexp $pattern $text]} {
    lappend problems $what
  }
}
if {![regexp {(^|\n)set_case_analysis } $text]} {
  lappend problems "sets no case analysis"
}

# Read it with every message kept, then compare the slack with the figures
# that the level's own constraints gave in the write session
if {[catch {sta::redirect_string_begin; read_sdc $::env(MODE_SDC)} message]} {
  lappend problems "read_sdc: $message"
}
set log [sta::redirect_string_end]
puts -nonewline $log
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems $line
  }
}

set figures_file [open $::env(FIGURES)]
set source {}
if {[gets $figures_file] ne "$::env(LEVEL) $mode"} {
  lappend problems "$::env(FIGURES) holds the figures of another level or mode"
}
while {[gets $figures_file line] >= 0} {
  if {[scan $line "%s %s %f" check clock slack] != 3} {
    lappend problems "unparsed line in $::env(FIGURES): $line"
    continue
  }
  dict set source "$check $clock" $slack
}
close $figures_file
if {![dict exists $source "setup all"] || ![dict exists $source "hold all"]} {
  lappend problems "$::env(FIGURES) gives no worst slack"
}

# Slack must agree to half a picosecond
set written [slack_figures]
foreach key [lsort -unique [concat [dict keys $source] [dict keys $written]]] {
  set before none
  set after none
  if {[dict exists $source $key]} {
    set before [format %.4f [dict get $source $key]]
  }
  if {[dict exists $written $key]} {
    set after [format %.4f [dict get $written $key]]
  }
  puts "mode_sdc $::env(LEVEL) $mode $key slack $after (source $before)"
  if {$before eq "none" || $after eq "none" || abs($after - $before) > 0.0005} {
    lappend problems "$key slack $after against $before with the level's constraints"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $::env(LEVEL) $mode: $problem"
  }
  exit 1
}
puts "PASS $::env(LEVEL) $mode"
