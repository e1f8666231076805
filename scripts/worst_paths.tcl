# Worst setup and hold endpoints of one routed level in one mode at one
# corner, a line each for scripts/worst_paths.py

package require json

proc fail {message} {
  puts "paths error $message"
  exit 1
}

set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(PATHS_CORNER)
if {$level ni {deskew_partition deskew_top}} {
  fail "LEVEL is $level, not deskew_partition or deskew_top"
}
if {$mode ni {func shift capture mbist}} {
  fail "SIGNOFF_MODE is $mode, not one of func shift capture mbist"
}
if {$corner ni {slow fast}} {
  fail "PATHS_CORNER is $corner, not slow or fast"
}
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
set session "$level $mode $corner"

# Inputs
set libs $::env(LIBS)
foreach file [concat $libs [list $::env(NETLIST) $::env(SPEF) $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file missing or empty"
  }
}
foreach lib $libs {
  if {![string match *_${corner}* [file tail $lib]]} {
    fail "$lib is not a $corner Liberty file"
  }
}
set spef_file [open $::env(SPEF)]
set spef_head [read $spef_file 2000]
close $spef_file
if {![regexp -line {^\*DESIGN "(.*)"$} $spef_head -> spef_design] || $spef_design ne $level} {
  fail "$::env(SPEF) holds no parasitics of $level"
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# Parasitics. Names of the SPEF that the netlist lacks are counted: the
# routed netlist leaves out the partition's port diodes, which sign-off's
# own netlist and its parasitics both hold.
sta::redirect_string_begin
read_spef $::env(SPEF)
set unmatched [regexp -all -line {^Warning} [sta::redirect_string_end]]

# Constraints, with the port budgets counted from the clock tree. OpenSTA
# counts the SRAMs' clock pins into the mean arrival, which sign-off's
# timer leaves out, so a budget can count from another register than in
# sign-off (a fraction of a picosecond on the partition's inputs).
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "session $session netlist $::env(NETLIST) spef $::env(SPEF) unmatched $unmatched"
puts [format "worst %s setup %.4f hold %.4f" $session $worst_setup $worst_hold]

# Buffers and inverters by Liberty cell, looked up once each
set buffering {}
proc is_buffer {cell} {
  global buffering
  if {![dict exists $buffering $cell]} {
    set view [lindex [get_lib_cells -quiet */$cell] 0]
    dict set buffering $cell [expr {$view ne "" && ([$view is_buffer] || [$view is_inverter])}]
  }
  return [dict get $buffering $cell]
}

# What a path point is: a port, an SRAM pin, a partition pin or a cell
proc kind {point} {
  set cell [dict get $point cell]
  if {[dict get $point instance] eq ""} {
    return port
  }
  if {[string match RM_IHPSG13* $cell]} {
    return sram
  }
  if {$cell eq "deskew_partition"} {
    return partition
  }
  return cell
}

# The level's block that holds a point: a generate copy or a submodule
# (g_partition[2], u_hub, u_partition_0), "top" for the level's own cells
proc block {point} {
  set instance [dict get $point instance]
  if {$instance eq ""} {
    return port
  }
  if {[regexp {^([ug]_\w+(\[\d+\])?)(\.|$)} $instance -> name]} {
    return $name
  }
  return top
}

# Latency of a clock path in ns: its last arrival from its first, the
# clock's edge at the source
proc latency {check key} {
  if {![dict exists $check $key] || [llength [dict get $check $key]] == 0} {
    return ""
  }
  set points [dict get $check $key]
  expr {([dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]) * 1e9}
}

proc value {number} {
  if {$number eq ""} {
    return -
  }
  format %.4f $number
}

# Paths. Every path group gives its worst endpoints, one path each, so the
# worst of them all are among these.
foreach {side check} {max setup min hold} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format json
  set report [sta::redirect_string_end]
  # The timer's warnings come first in the same text (clocks with no
  # common period, for one)
  set at [string first "\{\"checks\"" $report]
  if {$at < 0} {
    fail "$session $check: no path report"
  }
  foreach line [split [string trim [string range $report 0 $at-1]] \n] {
    if {$line ne "" && ![string match Warning* $line]} {
      fail "$session $check: $line"
    }
  }
  set checks [dict get [json::json2dict [string range $report $at end]] checks]

  set ranked {}
  foreach path $checks {
    lappend ranked [list [dict get $path slack] $path]
  }
  set seen {}
  set rank 0
  foreach entry [lsort -real -index 0 $ranked] {
    set path [lindex $entry 1]
    set end [dict get $path endpoint]
    if {[dict exists $seen $end]} {
      continue
    }
    dict set seen $end 1
    if {[incr rank] > $count} {
      break
    }

    set points [dict get $path source_path]
    set first [lindex $points 0]
    set launch_latency [latency $path source_clock_path]
    set capture_latency [latency $path target_clock_path]
    set skew ""
    if {$launch_latency ne "" && $capture_latency ne ""} {
      set skew [expr {$capture_latency - $launch_latency}]
    }

    # The data path counts from the launching clock pin, so that it holds
    # the register's or macro's clock-to-output delay. A max delay that
    # ignores clock latency takes the launch clock's tree off the data
    # arrival, and neither tree enters its check, so it has no skew.
    set arrival [dict get [lindex $points end] arrival]
    set data_start [dict get $first arrival]
    if {$launch_latency ne ""} {
      set data_start [dict get [lindex [dict get $path source_clock_path] end] arrival]
    }
    set data [expr {($arrival - $data_start) * 1e9}]
    if {[dict get $path data_arrival_time] < $arrival - 1e-12} {
      set skew ""
    }

    set boundary 0
    foreach point $points {
      if {[kind $point] eq "partition"} {
        incr boundary
      }
    }
    set repeaters {}
    set hold_buffers {}
    set logic {}
    foreach point [lrange $points 1 end-1] {
      set instance [dict get $point instance]
      if {[kind $point] ne "cell"} {
        continue
      }
      if {[regexp {^(load_slew|max_length|rebuffer)\d+$} $instance]} {
        dict set repeaters $instance 1
      } elseif {[regexp {^hold\d+$} $instance]} {
        dict set hold_buffers $instance 1
      } elseif {![is_buffer [dict get $point cell]]} {
        dict set logic $instance 1
      }
    }

    set launch [expr {[dict exists $path source_clock] ? [dict get $path source_clock] : "-"}]
    set capture [expr {[dict exists $path target_clock] ? [dict get $path target_clock] : "-"}]
    puts [format "path %s %s %d %.4f %s %s group=%s launch=%s capture=%s data=%.4f launch_latency=%s capture_latency=%s skew=%s start_kind=%s end_kind=%s start_block=%s end_block=%s boundary=%d repeaters=%d hold_buffers=%d logic=%d" \
      $session $check $rank [expr {[dict get $path slack] * 1e9}] [dict get $path startpoint] $end \
      [string map {" " _} [dict get $path path_group]] $launch $capture $data \
      [value $launch_latency] [value $capture_latency] [value $skew] \
      [kind $first] [kind [lindex $points end]] [block $first] [block [lindex $points end]] $boundary \
      [dict size $repeaters] [dict size $hold_buffers] [dict size $logic]]
  }

  set found [dict size $seen]
  if {$found < $count} {
    fail "$session $check: $found endpoints, $count expected"
  }
  # The report gives slack to four significant digits, so from 10 ns on
  # the worst path can differ from the worst slack by the rounding alone
  set worst [expr {$check eq "setup" ? $worst_setup : $worst_hold}]
  set first_slack [expr {[lindex [lsort -real -index 0 $ranked] 0 0] * 1e9}]
  set rounding [expr {$worst == 0 ? 0 : 0.5 * 10 ** (floor(log10(abs($worst))) - 3)}]
  if {abs($first_slack - $worst) > max(0.001, $rounding)} {
    fail [format "%s %s: worst path %.4f, worst slack %.4f" $session $check $first_slack $worst]
  }
}

puts "paths done $session"
