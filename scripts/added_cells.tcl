# Cells that the layout flow added to a level, by class, with their area and
# the net each buffer tree hangs from. Reads one database (DB_IN) and writes
# a text report (REPORT_OUT). Classes follow the names that the flow gives
# its cells, as scripts/cell_classes.py does. The spare cells (islands,
# spare port cells) are a class of their own, ahead of the diodes and ties
# among them, and an ECO's cells (eco_*) are one too, listed only where
# there are some. Fails on a missing input or a database with no placed
# cells.

foreach name {DB_IN REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "added_cells: $name is not set"
  }
}
if {![file isfile $::env(DB_IN)] || [file size $::env(DB_IN)] == 0} {
  error "added_cells: $::env(DB_IN) is missing or empty"
}
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc cell_class {name master} {
  if {[[[ord::get_db] findMaster $master] isBlock]} { return block }
  if {[regexp {^(spare_|u_partition_\d+_spare_)} $name]} { return spare }
  if {[string match *antenna* $master]} { return diode }
  if {[string match sg13g2_tie* $master]} { return tie }
  if {[regexp {^(clkbuf_|clkload)} $name]} { return clock }
  if {[regexp {^hold\d} $name]} { return hold }
  if {[regexp {^(input|output|port_buffer)} $name]} { return port }
  if {[regexp {^(scan_lockup_|scan_end_)} $name]} { return scan }
  if {[regexp {^read_data_buffer} $name]} { return read_data }
  if {[regexp {^(load_slew|rebuffer|fanout|remap|max_cap|max_length|split|wire|gate_clone)} $name]} { return repair }
  if {[regexp {^eco_} $name]} { return eco }
  return synthesis
}

# Class, area and kind of every placed cell
set classes {block synthesis repair clock hold port tie diode scan read_data spare eco}
foreach c $classes {
  set count($c) 0
  set area($c) 0.0
}
set placed 0
set synth_buffers 0
set synth_inverters 0
set synth_buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname [$master getName]
  if {[$master isFiller] || [string match *fill* $mname] || [string match *tap* $mname] || [string match *decap* $mname]} {
    continue
  }
  incr placed
  set c [cell_class [$inst getName] $mname]
  set cls($inst) $c
  incr count($c)
  set a [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set area($c) [expr {$area($c) + $a}]
  set cellarea($inst) $a
  if {$c eq "synthesis" && [string match sg13g2_buf_* $mname]} {
    incr synth_buffers
    set synth_buffer_area [expr {$synth_buffer_area + $a}]
  }
  if {$c eq "synthesis" && [string match sg13g2_inv_* $mname]} {
    incr synth_inverters
    set synth_buffer_area [expr {$synth_buffer_area + $a}]
  }
}
if {$placed == 0} {
  error "added_cells: no placed cells in $::env(DB_IN)"
}

# Added buffers and inverters: the net that each tree hangs from
proc is_added_buffer {inst} {
  if {![info exists ::cls($inst)]} { return 0 }
  if {$::cls($inst) ni {repair hold port read_data clock}} { return 0 }
  return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} [[$inst getMaster] getName]]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc root_net {inst} {
  if {[info exists ::root($inst)]} { return $::root($inst) }
  set net [input_net $inst]
  if {$net eq "NULL"} {
    set ::root($inst) "(none)"
    return "(none)"
  }
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [is_added_buffer $driver]} {
    set r [root_net $driver]
  } else {
    set r [$net getName]
  }
  set ::root($inst) $r
  return $r
}
# Loads at the leaves of a tree: pins that are not added buffers
proc leaf_loads {net} {
  set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_added_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr n [leaf_loads [$out getNet]]
        }
      }
    } else {
      incr n
    }
  }
  incr n [llength [$net getBTerms]]
  return $n
}
# Fewest buffers for a tree of N loads with at most F loads on each net
proc fanout_tree_minimum {n f} {
  set total 0
  while {$n > $f} {
    set n [expr {($n + $f - 1) / $f}]
    incr total $n
  }
  return $total
}

foreach c {repair hold port read_data} {
  set trees($c) [dict create]
}
foreach inst [array names cls] {
  set c $cls($inst)
  if {$c ni {repair hold port read_data} || ![is_added_buffer $inst]} {
    continue
  }
  set r [root_net $inst]
  dict incr trees($c) $r
  dict lappend tree_area($c) $r $cellarea($inst)
}

set out [open $::env(REPORT_OUT) w]
puts $out "design [$block getName], $::env(DB_IN)"
puts $out "placed cells $placed (fill, taps and decap left out; blocks are the macros and partitions)"
puts $out ""
puts $out [format "%-10s %8s %12s" class cells area_um2]
set total_area 0.0
foreach c $classes {
  if {$c eq "eco" && $count(eco) == 0} {
    continue
  }
  puts $out [format "%-10s %8d %12.1f" $c $count($c) $area($c)]
  if {$c ne "block"} {
    set total_area [expr {$total_area + $area($c)}]
  }
}
puts $out [format "%-10s %8d %12.1f" "std cells" [expr {$placed - $count(block)}] $total_area]
puts $out ""
puts $out "synthesis buffers $synth_buffers, inverters $synth_inverters, their area [format %.1f $synth_buffer_area] um2"

# Repair trees by their root net, with the least a fanout limit of 8 needs
foreach c {repair hold port read_data} {
  set rows {}
  dict for {r n} $trees($c) {
    lappend rows [list $r $n]
  }
  set rows [lsort -integer -decreasing -index 1 $rows]
  set in_trees 0
  set at_minimum 0
  set small 0
  set small_nets 0
  set tree_rows {}
  foreach row $rows {
    lassign $row r n
    set net [$block findNet $r]
    set loads [expr {$net eq "NULL" ? 0 : [leaf_loads $net]}]
    set least [fanout_tree_minimum $loads 8]
    if {$loads > 8} {
      incr in_trees $n
      incr at_minimum $least
      lappend tree_rows [list $r $n $loads $least]
    } else {
      incr small $n
      incr small_nets
    }
  }
  puts $out ""
  puts $out "$c buffers and inverters: [llength $rows] root nets"
  puts $out "  on roots of more than 8 loads: $in_trees (a fanout-8 tree needs $at_minimum at least)"
  puts $out "  on roots of 8 loads or fewer: $small on $small_nets nets"
  if {$c eq "repair" || $c eq "hold"} {
    puts $out [format "  %-60s %6s %6s %6s" root buffers loads least]
    foreach row [lrange $tree_rows 0 14] {
      lassign $row r n loads least
      puts $out [format "  %-60s %6d %6d %6d" $r $n $loads $least]
    }
  }
}

# Hold buffers: the pins at the end of their chains
proc end_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_added_buffer $inst]} {
      foreach op [$inst getITerms] {
        if {[$op isOutputSignal] && [$op getNet] ne "NULL"} {
          lappend pins {*}[end_pins [$op getNet]]
        }
      }
    } else {
      set master [[$inst getMaster] getName]
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([regexp {df|dll|dlh} $master] ? "register" : "logic")}]
      lappend pins "$kind [[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
set hold_ends [dict create]
foreach inst [array names cls] {
  if {$cls($inst) ne "hold"} { continue }
  set driver [driver_inst [input_net $inst]]
  if {$driver ne "NULL" && [is_added_buffer $driver] && $cls($driver) eq "hold"} { continue }
  foreach op [$inst getITerms] {
    if {[$op isOutputSignal] && [$op getNet] ne "NULL"} {
      foreach pin [lsort -unique [end_pins [$op getNet]]] {
        dict incr hold_ends [regsub {\[\d+\]} $pin {}]
      }
    }
  }
}
puts $out ""
puts $out "hold chains by the pins they end on: [lsort -integer -decreasing -stride 2 -index 1 $hold_ends]"

# Clock tree: leaf buffers against the least that the fanout limit asks for
# under each clock gate and at each root
set leaves 0
set least 0
set domains 0
foreach inst [array names cls] {
  if {$cls($inst) ne "clock"} { continue }
  foreach outp [$inst getITerms] {
    if {![$outp isOutputSignal] || [$outp getNet] eq "NULL"} { continue }
    set sinks 0
    foreach iterm [[$outp getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![is_added_buffer [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$sinks} { incr leaves }
  }
}
# Each net that a clock tree hangs from (the clock port, a clock gate's
# output) needs a leaf for every 8 of the sinks under it
set roots {}
foreach inst [array names cls] {
  if {$cls($inst) eq "clock" && [is_added_buffer $inst]} {
    lappend roots [root_net $inst]
  }
}
foreach r [lsort -unique $roots] {
  set net [$block findNet $r]
  if {$net eq "NULL"} { continue }
  set n [leaf_loads $net]
  incr least [expr {($n + 7) / 8}]
  incr domains
}
puts $out "clock tree: $count(clock) cells, $leaves of them leaves; $domains nets that trees hang from, whose sinks need $least leaves at 8 a leaf"

# Tie cells: loads of each
set ties 0
set tie_pins 0
set tie_hist [dict create]
foreach inst [array names cls] {
  if {$cls($inst) ne "tie"} { continue }
  incr ties
  set n 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          incr n
          dict incr tie_kinds [[$load getMTerm] getName]
        }
      }
    }
  }
  incr tie_pins $n
  dict incr tie_hist $n
}
puts $out ""
puts $out "tie cells $ties driving $tie_pins pins; loads per tie: [lsort -integer -stride 2 -index 0 $tie_hist]"
if {$ties} {
  puts $out "tied pins by name: [lsort -integer -decreasing -stride 2 -index 1 $tie_kinds]"
  puts $out "ties for these pins at 8 loads a tie: [expr {($tie_pins + 7) / 8}] at least"
}
close $out
puts "added_cells: [$block getName] $placed cells, report in $::env(REPORT_OUT)"
