# deskew_partition: eight track slices around a column of four SRAM macros

export DESIGN_NAME = deskew_partition
export DESIGN_NICKNAME = deskew_partition
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/deskew_partition.sdc

# Outline: the macro column in the middle, slices 0 to 3 west and 4 to 7 east.
# The core is sized for 53% of the area outside the macros and their halos
# once the tree and repairs are in; the design notes derive it.
export DIE_AREA = 0 0 1320 1270
export CORE_AREA = 10.08 11.34 1309.92 1254.96

# Macro column: M0 and M1 face each other across a pin channel, as do M2
# and M3; M1 and M2 stand back to back.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/partition_macros.tcl
export MACRO_PIN_CHANNEL = 60
export MACRO_BACK_GAP = 10.08
export MACRO_CHANNEL_MOUTH = 40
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

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
