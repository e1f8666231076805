# deskew_top: four partitions in a row above the hub strip, test and bus
# logic in a column at the west end

export DESIGN_NAME = deskew_top
export DESIGN_NICKNAME = deskew_top
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/deskew_top.sdc

# Outline about 4:1: west column, P0 to P3 with plain channels between them,
# and the hub strip along the south edge under the partitions
export DIE_AREA = 0 0 5839.28 1464.06
export CORE_AREA = 10.08 11.34 5829.12 1452.36
export WEST_COLUMN = 150.24
export WEST_PORT_BAND = 10.08
export SOUTH_STRIP = 257.04
export PARTITION_CHANNEL = 30.24
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2

# Regions: the hub at the placement density in the middle of the strip,
# below a band along its top that stays open (um). Each partition's pipeline
# registers take a box of PIPELINE_BAND (um) under its pins, and its reset
# register one RESET_BOX wide (um) at the reset pin.
export OPEN_BAND = 30.24
export PIPELINE_BAND = 11.34
export RESET_BOX = 30

# Pins: tracks on the north edge above their partitions, the stream and
# track clock centred on the south edge, bus and test ports on the west edge
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/top_floorplan.tcl

# Every port gets a buffer beside its pin. The track inputs' buffers stand in
# a band of six rows along the north edge, above the partitions, tall enough
# for a VDD and a VSS strap of the top grid to cross it (NORTH_BAND, um).
export NORTH_BAND = 22.68

# Power: Metal1 rails and TopMetal1 straps in the standard cell area,
# TopMetal2 straps over everything, which also join the partitions' pins
export PDN_TCL = $(FLOW_DIR)/top_pdn.tcl

# Scan: chains 24 to 31 of the top's flops, the TAP's own flops left out;
# chains 0 to 23 come out of the partitions
export SCAN_CHAINS = 8
export SCAN_FIRST_CHAIN = 24
export SCAN_PARTITION_ENDS = flop
export SCAN_PARTITION_MASTER = deskew_partition
export SCAN_EXCLUDE = u_jtag_tap.*

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60

# Clock tree. Leaves drive at most 8 registers, as the kit's fanout limit
# asks. The tree builder reads each partition's clock latency from its
# timing view and starts the partitions' branches that much earlier.
export CTS_CLUSTER_SIZE = 8

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands, and timing is repaired at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)

# Global routing: diodes at the partitions' outputs and layer capacity
# Spare cells: the first pass takes the whole reach, and the late pass
# leaves 7 um for legalization and repair, which moved a register by up to
# 4 um after the late pass in r15
export SPARE_PLACE_REACH = 150
export SPARE_LATE_REACH = 143

# Cells that global placement leaves over a partition move beside it
# before the late pass, past the partitions' 2 um halo
export CLEAR_BLOCK_GAP = 5

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top_global_route.tcl

# Fill: plain fill cells only, since decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final figures by corner beside the flow's own report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Margins of the repairs before routing, from the residual of the flow's
# wire estimates against sign-off's extraction on the routed top (flow/
# set_rc.tcl; make correlation): setup 0.35 ns, load 10% and slew 35% cover
# the optimistic tail of that residual (at the 95th percentile, 0.263 ns,
# 13.4% and 29.2% on release 1.0's top, 200 worst of each). Margins set to
# those figures left the routed top with 855 more repair cells, as the ECO
# then added 771 buffers for setup (specification, "Wire estimates and the
# ECO").
export SETUP_SLACK_MARGIN = 0.35
export CAP_MARGIN = 10
export SLEW_MARGIN = 35
