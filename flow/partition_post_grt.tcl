# After global routing, its repairs and its antenna repair: tie cells at the
# macro pins shared (flow/share_ties.tcl), and the changed nets routed again
# incrementally.

global_route -start_incremental
source $::env(FLOW_DIR)/share_ties.tcl
global_route -end_incremental
