# Parasitics of a routed database for the ECO, as sign-off extracts them:
# the kit's rules and cut resistances, and the capacitance 12% above and
# below nominal at the slow and fast corners. This session writes no
# database, since extraction drops the router's patches from it.
read_db $::env(DB_IN)

# The flow's estimates wrote their own layer and cut resistances into the
# database (2 ohms a cut). Extraction takes the kit's, from the technology
# LEF, as sign-off does.
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    utl::info FLW 980 "$layer resistance $ohms"
  }
}
close $lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT).spef
set file [open $::env(SPEF_OUT).spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $::env(SPEF_OUT)_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
}
