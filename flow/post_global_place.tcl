# After global placement: cells off the hardened blocks where the level
# asks for it (CLEAR_BLOCK_GAP), islands for registers that it moved out of
# the spares' reach, every endpoint constrained, then the buffer trees of the
# high-fanout nets where the level asks for them (FANOUT_TREE_MIN).
# The top asks for none: there the repairs after placement rebuild such
# trees along the block's length, and with them the scan enable and the
# hub's reset ended with 1,893 buffers against 1,761 without.

if {[info exists ::env(CLEAR_BLOCK_GAP)]} {
  source $::env(FLOW_DIR)/clear_blocks.tcl
}
set ::spare_pass late
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/check_timing_setup.tcl
if {[info exists ::env(FANOUT_TREE_MIN)] && $::env(FANOUT_TREE_MIN) > 0} {
  source $::env(FLOW_DIR)/fanout_trees.tcl
}
