# Flow estimates against sign-off's extracted parasitics on a routed level,
# at one corner, as tables for a run record

foreach name {DB_IN CORNER LIBS LEVEL_SDC SPEF_IN BEFORE_RC AFTER_RC TABLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "correlate: $name is not set"
  }
}
foreach file [list $::env(DB_IN) {*}$::env(LIBS) $::env(LEVEL_SDC) $::env(SPEF_IN) $::env(BEFORE_RC) $::env(AFTER_RC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "correlate: $file is missing or empty"
  }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]

# Design at the corner, clocks propagated
define_corners $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
set delay [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "max" ? "Setup" : "Hold"}]

# Global routes where the database has them
set estimate -global_routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr routed
  }
}
if {!$routed} {
  set estimate -placement
}

# Rows of one limit report: {pin {limit value}}
proc limit_rows {kind pins} {
  set rows {}
  foreach pin $pins {
    with_output_to_variable text [list report_check_types $kind -net [get_nets -of_objects $pin] \
      -max_count 1000 -digits 4 -no_line_splits]
    set name [get_full_name $pin]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> row limit value]
          && $row eq $name} {
        dict set rows $name [list $limit $value]
      }
    }
    if {![dict exists $rows $name]} {
      error "correlate: no $kind row for $name"
    }
  }
  return $rows
}

# Worst pins of a limit report under the current parasitics
proc worst_pins {kind count} {
  with_output_to_variable text [list report_check_types $kind -max_count $count -digits 4 -no_line_splits]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
        error "correlate: $name of the $kind report is no single pin"
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "correlate: the $kind report is empty"
  }
  return $pins
}

# Sign-off's view picks the endpoints and pins
set ends [lrange [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 $count-1]
if {![llength $ends]} {
  error "correlate: no [string tolower $check] paths"
}
set endpoints [lmap end $ends { get_property $end endpoint }]
set slews [worst_pins -max_slew $count]
set loads [worst_pins -max_capacitance $count]

proc slack_at {pin delay} {
  set end [find_timing_paths -to $pin -path_delay $delay -endpoint_path_count 1]
  if {![llength $end]} {
    error "correlate: no path to [get_full_name $pin]"
  }
  get_property [lindex $end 0] slack
}

# Each view: {endpoint slacks} {slew rows} {load rows}
proc view {endpoints delay slews loads} {
  list [lmap pin $endpoints { slack_at $pin $delay }] \
    [limit_rows -max_slew $slews] [limit_rows -max_capacitance $loads]
}
dict set views signoff [view $endpoints $delay $slews $loads]
report_worst_slack -$delay -digits 3

source $::env(BEFORE_RC)
estimate_parasitics $estimate
dict set views before [view $endpoints $delay $slews $loads]
report_worst_slack -$delay -digits 3

source $::env(AFTER_RC)
estimate_parasitics $estimate
dict set views after [view $endpoints $delay $slews $loads]
report_worst_slack -$delay -digits 3

# reStructuredText simple table from a header row and rows
proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines \n
}

proc stats {values} {
  set total 0.0
  set worst 0.0
  foreach value $values {
    set total [expr {$total + $value}]
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  list [expr {$total / [llength $values]}] $worst
}

# Endpoint slacks
set rows {}
set residual {before {} after {}}
foreach pin $endpoints before [lindex [dict get $views before] 0] after [lindex [dict get $views after] 0] \
    signoff [lindex [dict get $views signoff] 0] {
  dict lappend residual before [expr {$before - $signoff}]
  dict lappend residual after [expr {$after - $signoff}]
  lappend rows [list [get_full_name $pin] {*}[lmap value [list $before $after $signoff] { format %.3f $value }] \
    [format %+.3f [expr {$before - $signoff}]] [format %+.3f [expr {$after - $signoff}]]]
}
set text "$check endpoints at $::env(CORNER), slack in ns (flow estimates $estimate)\n\n"
append text [rst_table {Endpoint Before After Sign-off "Before - sign-off" "After - sign-off"} $rows]

# Slew and load against their limits, and each view's error against sign-off
foreach {kind pins key unit scale title} [list \
    -max_slew $slews 1 ns 1.0 "Slew at the worst pins, ns" \
    -max_capacitance $loads 2 fF 1000.0 "Load of the worst nets, fF"] {
  set rows {}
  foreach pin $pins {
    set name [get_full_name $pin]
    lassign [dict get [lindex [dict get $views signoff] $key] $name] limit signoff
    set row [list $name [format %.3f [expr {$scale * $limit}]]]
    foreach view {before after signoff} {
      set value [lindex [dict get [lindex [dict get $views $view] $key] $name] 1]
      lappend row [format %.3f [expr {$scale * $value}]]
      if {$view ne "signoff" && $signoff > 0} {
        dict lappend residual "$view$kind" [expr {100.0 * ($value / $signoff - 1.0)}]
      }
    }
    lappend rows $row
  }
  append text "\n\n$title at $::env(CORNER)\n\n"
  append text [rst_table [list [expr {$key == 1 ? "Pin" : "Driver"}] Limit Before After Sign-off] $rows]
}

# Summary: mean and largest residual, flow minus sign-off
append text "\n\n"
foreach view {before after} {
  lassign [stats [dict get $residual $view]] mean worst
  lassign [stats [dict get $residual $view-max_slew]] slew_mean slew_worst
  lassign [stats [dict get $residual $view-max_capacitance]] load_mean load_worst
  append text [format "%s at %s: %s slack %+.3f ns mean, %+.3f ns largest; slew %+.1f%% mean, %+.1f%% largest; load %+.1f%% mean, %+.1f%% largest\n" \
    [string totitle $view] $::env(CORNER) [string tolower $check] $mean $worst $slew_mean $slew_worst $load_mean $load_worst]
}

# Signed margins: how far the flow's figure errs on the optimistic side at the
# 95th percentile of the rows (never below zero). Slack errs so where the
# flow reads more than sign-off, slew and load where it reads less.
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  lindex $sorted [expr {max(0, $index)}]
}
foreach view {before after} {
  set slack_margin [expr {max(0.0, [percentile [dict get $residual $view] 0.95])}]
  set slew_margin [expr {max(0.0, -[percentile [dict get $residual $view-max_slew] 0.05])}]
  set load_margin [expr {max(0.0, -[percentile [dict get $residual $view-max_capacitance] 0.05])}]
  append text [format "%s at %s, optimistic error at the 95th percentile: %s slack %.3f ns; slew %.1f%%; load %.1f%%\n" \
    [string totitle $view] $::env(CORNER) [string tolower $check] $slack_margin $slew_margin $load_margin]
}

set file [open $::env(TABLE_OUT) w]
puts -nonewline $file $text
close $file
puts $text
