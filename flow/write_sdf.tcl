# SDF of one routed level in one mode, for gate-level simulation with delays

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture mbist}} {
  error "SIGNOFF_MODE is $mode, not one of func shift capture mbist"
}
set level $::env(LEVEL)

# Liberty of the corner, routed netlist and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# The parasitics also name the antenna diodes, which are physical cells only
sta::redirect_string_begin
read_spef $::env(SPEF)
set spef_warnings [regexp -all -line {^Warning} [sta::redirect_string_end]]
puts "sdf parasitics $::env(SPEF), $spef_warnings names not in the netlist"

# Constraints of the mode with the tree as built, so that the clock nets
# carry their real slews into the cell delays
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Every driver with a load must have extracted wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  error "report_parasitic_annotation gave no counts"
}
set unannotated {}
foreach name $names {
  set driver [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend unannotated $name
  }
}
puts "sdf annotation unannotated [llength $unannotated] partial $partial"
if {[llength $unannotated]} {
  error "drivers without parasitics: [lrange $unannotated 0 9]"
}

set sdf $::env(SDF)
write_sdf -no_timestamp -digits 4 -divider / $sdf.full

# A block that the level reads as a Liberty view is simulated by its own
# netlist and SDF, so its entries are taken out here. The wires to and from
# its pins stay, as the level's parasitics give them.
set blocks {}
if {[info exists ::env(SDF_BLOCKS)]} {
  set blocks $::env(SDF_BLOCKS)
}

# The SRAM's Verilog model conditions its checks on the clock alone, and the
# byte mask's on another signal than the Liberty does, so the simulator
# matches none of the conditioned entries and keeps the model's 1 ns limits.
# An entry without a condition applies whatever the check's condition is.
set plain_checks {}
if {[info exists ::env(SDF_PLAIN_CHECKS)]} {
  set plain_checks $::env(SDF_PLAIN_CHECKS)
}

set in [open $sdf.full]
set out [open $sdf w]
set depth 0
set cells 0
set dropped 0
set plain 0
while {[gets $in line] >= 0} {
  if {$depth == 0 && [regexp {^\s*\(CELL\s*$} $line]} {
    set cell [list $line]
    set depth 1
    continue
  }
  if {$depth == 0} {
    puts $out $line
    continue
  }
  lappend cell $line
  incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  if {$depth > 0} {
    continue
  }

  incr cells
  set text [join $cell \n]
  if {![regexp {\(CELLTYPE\s+"([^"]+)"\)} $text -> type]} {
    error "CELL entry without a type: [lindex $cell 1]"
  }
  if {$type in $blocks} {
    incr dropped
    continue
  }
  if {$type in $plain_checks} {
    set edge {\((?:pos|neg)edge [^()]+\)}
    incr plain [regsub -all "\\(COND \\w+ ($edge)\\)" $text {\1} text]
  }
  puts $out $text
}
close $in
close $out
file delete $sdf.full
if {$depth != 0} {
  error "unbalanced CELL entry at the end of the SDF"
}
if {[llength $blocks] && $dropped == 0} {
  error "no entry of $blocks in the SDF"
}
if {[llength $plain_checks] && $plain == 0} {
  error "no conditioned check of $plain_checks in the SDF"
}
puts "sdf $level $mode $sdf: $cells cells, $dropped blocks left to their own SDF, $plain check conditions dropped"
