# deskew_partition: eight track slices around a column of four SRAM macros

export DESIGN_NAME = deskew_partition
export DESIGN_NICKNAME = deskew_partition
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/deskew_partition.sdc

# Outline: the macro column in the middle, slices 0 to 3 west and 4 to 7 east.
# The core is sized for 53% of the area outside the macros and their halos
# once the tree and repairs are in; the design notes derive it.
export DIE_AREA = 0 0 1394.40 1160
export CORE_AREA = 10.08 11.34 1384.32 1145.34

# Macro column: M0 and M1 face each other across a pin channel, as do M2
# and M3; M1 and M2 stand back to back.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/partition_macros.tcl

# The channels are 110 um wide and their mouth blockages meet in the middle,
# so the placer leaves them to the wires that pass the mouths. With 60 um
# channels full of logic, global routing overflowed at the mouths.
export MACRO_PIN_CHANNEL = 110
export MACRO_BACK_GAP = 10.08
export MACRO_CHANNEL_MOUTH = 392
export MACRO_PLACE_HALO = 10 5

# Pins: tracks on the north edge, everything else on the south edge
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/partition_floorplan.tcl

# Power: Metal1 rails, Metal5 straps over the macros' Metal4 supplies and
# TopMetal1 straps that carry the supply pins
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

# Scan: six chains, scan_in[k] to scan_out[k]
export SCAN_CHAINS = 6
export SCAN_FIRST_CHAIN = 0
export SCAN_PARTITION_ENDS = lockup

# Nets with more loads than this, other than clocks, get a buffer tree of 8
# loads a buffer after global placement (flow/fanout_trees.tcl): the scan
# enable, the reset and the BIST data. At placement these take 1,352
# buffers where the design repair alone put 1,650; once routed, the
# partition has 266 fewer cells and 3,000 um2 less cell area than without
# them in the same outline.
export FANOUT_TREE_MIN = 64

# Spare cells: the floorplan's island seeds, then islands where registers
# remain out of reach. Five rows of two columns over each slice band and
# three islands along each pin channel leave no point of any row more than
# 148 um from an island, wherever placement moves a register, so the
# islands added for registers left out may use nearly the whole reach.
export SPARE_SEEDS_TCL = $(FLOW_DIR)/partition_spares.tcl
export SPARE_BAND_ROWS = 5
export SPARE_CHANNEL_ISLANDS = 3
export SPARE_PLACE_REACH = 148
export SPARE_LATE_REACH = 148
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60

# Clock tree. The kit's fanout limit of 8 holds on clock nets too, so each
# leaf buffer drives at most 8 registers. No buffer distance is given: the
# tree builder spaces its own buffers, and a forced distance of 160 um made
# the tree 25 levels deep, with 2.0 ns of latency and more hold buffers.
export CTS_CLUSTER_SIZE = 8

# The port budgets count from the mean clock arrival at the registers, which
# is only known once the tree stands. The hook reads the constraints again
# with the tree built and then repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)

# Global routing: input diodes and the capacity of each layer
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/partition_global_route.tcl

# After global routing and its repairs: one tie cell for each run of up to
# 8 tied macro pins, within the kit's fanout limit (flow/share_ties.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/partition_post_grt.tcl
export TIE_SHARE = 8

# Fill: plain fill cells only, since decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final figures by corner beside the flow's own report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# SRAM read-data nets longer than this (um) get a buffer at the macro pin
export MACRO_PIN_SPAN = 150

# SRAM clock pins hang this many levels above the leaves the tree builder
# gave them (flow/cts_repair.tcl)
export MACRO_CLOCK_LIFT = 2

# Wire estimates: the partition's routes keep closer to their estimates
# than the top's, and its estimates meet sign-off's extraction with no
# neighbours counted (flow/set_rc.tcl)
export WIRE_OCCUPANCY = 0
