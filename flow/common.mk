# Flow settings shared by the partition and the top

export PLATFORM = ihp-sg13g2

# The flow's platform is a folder of links to the kit's, made by the project
# Makefile, in which setRC.tcl is flow/set_rc.tcl: every stage then estimates
# wires from the kit's extraction rules, as sign-off extracts them
ifeq ($(FLOW_PLATFORM),)
  $(error FLOW_PLATFORM is not set; run the flow through the project Makefile)
endif
export PLATFORM_DIR = $(FLOW_PLATFORM)
export NUM_CORES ?= 4

# Netlist from synthesis, handed in by the project Makefile
export SYNTH_NETLIST_FILES = $(NETLIST)

# Corners: setup at the slow one, hold at both
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/lib/$(SRAM)_fast_1p32V_m55C.lib $(BLOCK_FAST_LIBS)
export ADDITIONAL_LEFS = $(KIT)/lef/$(SRAM).lef $(BLOCK_LEF)
export ADDITIONAL_GDS = $(KIT)/gds/$(SRAM).gds $(BLOCK_GDS)

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl

# Placement. Timing-driven global placement stays off, as scan insertion
# on this kit needs.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SKIP_REPORT_METRICS = 1

# Spare cells (flow/spare_cells.tcl). Every register must end within
# SPARE_REACH of an island. Islands are chosen on a grid of SPARE_GRID for
# SPARE_PLACE_REACH on the first global placement, and again for
# SPARE_LATE_REACH on the second one, which moves registers; legalization
# and repair move them a few um more. An island is one abutted row of the
# mix below, its inputs on its own tie cells, and islands that reach TAP
# registers also hold two plain flops on the TAP clock.
export SPARE_REACH = 150
export SPARE_PLACE_REACH = 145
export SPARE_LATE_REACH = 140
export SPARE_GRID = 20
export SPARE_SEARCH = 40
export SPARE_ISLAND = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 tie_0 sg13g2_tielo \
  mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 tie_1 sg13g2_tielo xor2 sg13g2_xor2_1 buffer sg13g2_buf_4 \
  delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp tie_2 sg13g2_tielo flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
export SPARE_TAP_FLOPS = jtag_flop_0 sg13g2_dfrbpq_1 jtag_flop_1 sg13g2_dfrbpq_1

# Revision cells keep their nets from the first layout step on
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_revision.tcl

# Repair margins
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Scan: chains cut from a snake over stripes of this height (um)
export SCAN_STRIPE = 40
export SCAN_EXCLUDE ?=
export SCAN_PARTITION_MASTER ?= none
export SCAN_PARTITION_CHAINS ?= 6

# Constraints that only the layout can read, as it sees through the
# partitions where synthesis has black boxes
export SDC_STAGE = layout
