# After the pins: a first global placement, which the flow skips once every
# pin is placed, then the spare cells and the scan stitch, which both work
# from it. The pins are in place, so this placement sees them, as the
# flow's next one does, and registers stay close to where it puts them.

set block [ord::get_db_block]
if {![all_pins_placed] || [llength [lsearch -all -inline -not [lmap inst [$block getInsts] { $inst isPlaced }] 1]] > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set ::spare_pass first
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
