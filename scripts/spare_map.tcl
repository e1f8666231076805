# Spare cells of a routed level for a metal-only fix, as CSV: the islands'
# cells, the cells behind the spare ports and the revision tie pairs. Run
# in openroad with LEVEL, OUT (the CSV) and DEF (BLOCK_LEF for the top), or
# with ODB in place of DEF. Exits 1, writing nothing, where the level has
# no spares or a spare scan flop is on no chain.

proc ::fail {message} {
  puts "spare map: $message"
  exit 1
}

foreach name {LEVEL OUT} {
  if {![info exists ::env($name)]} {
    ::fail "$name is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {deskew_partition deskew_top}} {
  ::fail "unknown level $level"
}
if {[info exists ::env(ODB)]} {
  set status [catch {read_db $::env(ODB)} message]
} elseif {[info exists ::env(DEF)]} {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  if {$level eq "deskew_top"} {
    read_lef $::env(BLOCK_LEF)
  }
  set status [catch {read_def $::env(DEF)} message]
} else {
  ::fail "neither DEF nor ODB is set"
}
if {$status || [ord::get_db_block] eq "NULL"} {
  ::fail [expr {$status ? $message : "no design read"}]
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ::find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc ::drivers {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

proc ::loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Clock port of a clock pin, through the tree's buffers and inverters and
# the clock gates
proc ::clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lindex [::drivers $net] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Chains from each scan_in, through repair buffers and inverters, to the
# next scan data pin; a flop's position counts the level's scan flops from
# scan_in, starting at 1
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
    foreach iterm [::loads $net] {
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

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set position 0
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set next [::successors $net]
    if {[llength $next] != 1 || [lindex $next 0 0] eq "port"} {
      break
    }
    set inst [[lindex $next 0 1] getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [string map {scan_in scan_out} [[[lindex $next 0 1] getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
      continue
    }
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr position
      set ::on_chain([$inst getName]) [list $chain $position]
    }
    set output [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "Q_N"}]
    set net [[$inst findITerm $output] getNet]
  }
}

# Rows
set rows {}
proc ::row {inst group island kind {port ""} {net ""}} {
  set box [$inst getBBox]
  set clock ""
  set chain ""
  set position ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [::clock_of [$inst findITerm CLK]]
    if {[info exists ::on_chain([$inst getName])]} {
      lassign $::on_chain([$inst getName]) chain position
    } elseif {[string match *jtag_flop_* [$inst getName]]} {
      set chain unscanned
    } else {
      lappend ::unchained [$inst getName]
    }
  }
  lappend ::rows [list [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {[$box xMin] / $::dbu}]] [format %.2f [expr {[$box yMin] / $::dbu}]] [$inst getOrient] \
    $group $island $kind $clock $chain $position $port $net]
}
set ::unchained {}

# Islands
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> number kind]} {
    dict set islands $number $kind $inst
  }
}
if {[dict size $islands] == 0} {
  ::fail "no spare islands (spare_<n>_*) in the level"
}
foreach number [lsort -integer [dict keys $islands]] {
  foreach kind [lsort [dict keys [dict get $islands $number]]] {
    ::row [dict get $islands $number $kind] island $number $kind
  }
}
if {[llength $::unchained]} {
  ::fail "spare scan flops on no chain: [lrange $::unchained 0 4]"
}

# Port cells, found from the port nets: the partition's spare inputs carry
# a buffer and a diode, its spare outputs are driven by a buffer from a
# tie; at the top a tie and a buffer drive each partition's spare inputs
# and its spare outputs carry a buffer and a diode
proc ::port_cells {net port direction} {
  set found 0
  if {$direction eq "in"} {
    foreach iterm [::loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set kind [expr {[string match *antenna* [[$inst getMaster] getName]] ? "diode" : "buffer"}]
      ::row $inst port "" spare_${::side}_$kind $port [$net getName]
      incr ::port_cells
      if {$kind eq "buffer"} {
        incr found
      }
    }
  } else {
    set driver [lindex [::drivers $net] 0]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      set buffer [$driver getInst]
      ::row $buffer port "" spare_${::side}_buffer $port [$net getName]
      incr ::port_cells
      incr found
      set input [$buffer findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [set tie [lindex [::drivers [$input getNet]] 0]] ne ""} {
        ::row [$tie getInst] port "" spare_${::side}_tie $port [[$input getNet] getName]
        incr ::port_cells
      }
    }
  }
  return $found
}

set port_nets 0
set ::port_cells 0
set buffered 0
if {$level eq "deskew_partition"} {
  foreach ::side {in out} {
    for {set k 0} {[set bterm [$block findBTerm "spare_${::side}\[$k\]"]] ne "NULL"} {incr k} {
      if {[$bterm getNet] ne "NULL"} {
        incr port_nets
        incr buffered [::port_cells [$bterm getNet] [$bterm getName] $::side]
      }
    }
  }
  set expected 8
} else {
  foreach partition [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    set inst [$block findInst $partition]
    foreach ::side {in out} {
      for {set k 0} {[set iterm [$inst findITerm "spare_${::side}\[$k\]"]] ne "NULL"} {incr k} {
        if {[$iterm getNet] ne "NULL"} {
          incr port_nets
          incr buffered [::port_cells [$iterm getNet] "$partition/spare_${::side}\[$k\]" [expr {$::side eq "in" ? "out" : "in"}]]
        }
      }
    }
  }
  set expected 32
}
if {$port_nets != $expected || $buffered != $expected} {
  ::fail "$port_nets of $expected spare port nets found, $buffered of them with their buffer"
}

# Revision pairs
set revision 0
if {$level eq "deskew_top"} {
  for {set bit 0} {$bit < 4} {incr bit} {
    foreach kind {tie_high tie_low} pin {L_HI L_LO} {
      set inst [::find_inst "g_revision\[$bit\].u_bit.u_$kind"]
      if {$inst eq "NULL"} {
        ::fail "no g_revision\[$bit\].u_bit.u_$kind"
      }
      set net [[$inst findITerm $pin] getNet]
      set used [expr {$net ne "NULL" && ([llength [::loads $net]] || [llength [$net getBTerms]])}]
      ::row $inst revision "" $kind "version\[$bit\]" [expr {$used ? [$net getName] : ""}]
      incr revision
    }
  }
}

# Written whole or not at all
file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT).part w]
puts $channel "instance,cell,x_um,y_um,orient,group,island,kind,clock,chain,position,port,net"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
file rename -force $::env(OUT).part $::env(OUT)
set flops [llength [array names ::on_chain spare_*]]
puts "spare map: [dict size $islands] islands, [expr {[llength $rows] - $::port_cells - $revision}] island cells\
  ($flops scan flops on chains), $::port_cells port cells, $revision revision cells to $::env(OUT)"
