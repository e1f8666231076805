# Wire and via parasitics for estimates, from the kit's extraction rules and
# technology LEF, so that estimates come close to sign-off's extraction

# A quarter of the neighbouring tracks on each side of a wire hold another
# wire, with wires on the layers just below and above. This was fitted where
# estimates from the global routes of the routed top meet sign-off's
# extraction in load and setup slack. The global routes run longer than the
# detailed ones, whose own wires come closer to one half. A level can set
# its own share in WIRE_OCCUPANCY.
set occupancy 0.25
if {[info exists ::env(WIRE_OCCUPANCY)] && $::env(WIRE_OCCUPANCY) ne ""} {
  set occupancy $::env(WIRE_OCCUPANCY)
}

# Sign-off scales extracted capacitance by these factors and keeps
# resistance nominal
set corner_scales {slow 1.12 fast 0.88}

# Cut resistance from the technology LEF. The database can't serve, as
# set_layer_rc writes its via values into it and they are saved with it.
set cuts [dict create]
set file [open $::env(TECH_LEF)]
set layer ""
while {[gets $file line] >= 0} {
  set line [lindex [split $line #] 0]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  }
  regexp {^\s*TYPE\s+(\S+)} $line -> type
  if {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    set below [[[ord::get_db_tech] findLayer $layer] getLowerLayer]
    if {$below ne "NULL" && [$below getType] eq "ROUTING"} {
      dict set cuts $layer $ohms
    }
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $file
if {![dict size $cuts]} {
  error "no cut resistance in $::env(TECH_LEF)"
}

# Rules tables by level and context, rows of spacing (um), coupling and
# fringe (fF/nm) and resistance (ohm/nm)
set rules [dict create]
set file [open $::env(RCX_RULES)]
while {[gets $file line] >= 0} {
  if {[regexp {^Metal (\d+) ((?:RES)?OVER \d+(?: UNDER \d+)?|UNDER \d+)\s*$} $line -> level context]} {
    set table [list $level $context]
    dict set rules $table {}
  } elseif {[info exists table] && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    dict lappend rules $table $line
  }
}
close $file
if {![dict size $rules]} {
  error "no extraction tables in $::env(RCX_RULES)"
}

# Capacitance per side (fF/nm) at a spacing, between the table's rows
proc side_capacitance {rows spacing} {
  set previous [lindex $rows 0]
  foreach row $rows {
    lassign $previous s0 cc0 fr0
    lassign $row s1 cc1 fr1
    if {$spacing <= $s1 || $row eq [lindex $rows end]} {
      set share [expr {$s1 > $s0 ? min(1.0, max(0.0, ($spacing - $s0) / ($s1 - $s0))) : 0.0}]
      return [expr {$cc0 + $fr0 + $share * ($cc1 + $fr1 - $cc0 - $fr0)}]
    }
    set previous $row
  }
}

# Routing layers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set wires [dict create]
set signal_h {}
set signal_v {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || ![dict exists $rules [list $level "RESOVER 0"]]} {
    continue
  }
  set name [$layer getName]
  set ohms [expr {1000.0 * [lindex [dict get $rules [list $level "RESOVER 0"]] 0 3]}]

  set rows {}
  foreach context [list "OVER [expr {$level - 1}] UNDER [expr {$level + 1}]" "UNDER [expr {$level + 1}]" "OVER [expr {$level - 1}]"] {
    if {[dict exists $rules [list $level $context]] && [llength [dict get $rules [list $level $context]]]} {
      set rows [dict get $rules [list $level $context]]
      break
    }
  }
  if {![llength $rows]} {
    error "no capacitance table for $name in $::env(RCX_RULES)"
  }
  set spacing [expr {max([$layer getPitch] - [$layer getWidth], [$layer getSpacing]) / double($dbu)}]
  set near [side_capacitance $rows $spacing]
  set far [side_capacitance $rows [lindex $rows end 0]]
  set farads [expr {2e-12 * ($occupancy * $near + (1.0 - $occupancy) * $far)}]
  dict set wires $name [list $ohms $farads]
  utl::info FLW 980 [format "%s: %.4f ohm/um, %.4f fF/um nominal" $name $ohms [expr {$farads * 1e15}]]

  if {$level >= 2 && $level <= 5} {
    lappend signal_[expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}] [list $ohms $farads]
  }
}
if {![dict size $wires]} {
  error "no routing layer of the database in $::env(RCX_RULES)"
}

# Signal and clock wires of placement estimates take the mean of Metal2 to
# Metal5, by direction
proc mean_rc {pairs} {
  set ohms 0.0
  set farads 0.0
  foreach pair $pairs {
    set ohms [expr {$ohms + [lindex $pair 0] / [llength $pairs]}]
    set farads [expr {$farads + [lindex $pair 1] / [llength $pairs]}]
  }
  list $ohms $farads
}
lassign [mean_rc $signal_h] h_ohms h_farads
lassign [mean_rc $signal_v] v_ohms v_farads

# Wires by corner, or nominal in a session without the corners
set corners {}
foreach {corner scale} $corner_scales {
  if {[sta::find_scene $corner] ne "NULL"} {
    lappend corners [list -corner $corner] $scale
  }
}
if {![llength $corners]} {
  set corners {{} 1.0}
}
foreach {where scale} $corners {
  dict for {name pair} $wires {
    lassign $pair ohms farads
    set_layer_rc -layer $name {*}$where -resistance [sta::resistance_sta_ui $ohms] \
      -capacitance [sta::capacitance_sta_ui [expr {$scale * $farads}]]
  }
  foreach kind {-signal -clock} {
    set_wire_rc $kind {*}$where \
      -h_resistance [sta::resistance_sta_ui $h_ohms] -h_capacitance [sta::capacitance_sta_ui [expr {$scale * $h_farads}]] \
      -v_resistance [sta::resistance_sta_ui $v_ohms] -v_capacitance [sta::capacitance_sta_ui [expr {$scale * $v_farads}]]
  }
}

# Cuts
dict for {layer ohms} $cuts {
  set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
  utl::info FLW 981 "$layer: $ohms ohm"
}
