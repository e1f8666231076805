# Every endpoint constrained once the cells are placed

with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints }
if {[regexp -nocase {unconstrained} $findings]} {
  puts $findings
  utl::error FLW 940 "unconstrained endpoints after global placement"
}
