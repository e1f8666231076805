# Margins of the top's ECO rounds on the routed database. The ECO extracts
# its wires as sign-off does (flow/eco_extract.tcl), so its margins only
# cover what changes after it: the nets that it touched are routed again
# before the next round or sign-off. Setup 0.1 ns and 5% of the slew and load
# limits; hold 0.01 ns. No wire is cut for its length alone (ECO_MAX_WIRE 0):
# on extracted wires the load and slew limits find every long wire that
# needs a buffer, where a length of 1,400 um cut 413 wires of which 21 broke
# a limit (specification, "Wire estimates and the ECO").
ECO_SETTINGS = ECO_MAX_WIRE=0 ECO_MARGIN=5 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.01
