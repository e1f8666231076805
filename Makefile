# Implementation flow of the track deskew aligner: deskew_partition first,
# then deskew_top with the partition's abstract. Tool commands are in
# tools/tools.mk. Stages rerun when the content of their inputs changes.

export PROJECT_ROOT := $(CURDIR)
BUILD ?= build
IMPL := $(BUILD)/impl
include tools/tools.mk
include flow/eco_settings.mk

KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib
# Flow settings and the hooks of the stages up to placement. The later
# stages' hooks are stamped by those stages alone.
FLOW_FILES := flow/common.mk $(addprefix flow/,set_rc.tcl check_macros.tcl check_supplies.tcl check_timing_setup.tcl post_global_place.tcl clear_blocks.tcl fanout_trees.tcl \
	fastroute.tcl make_tracks.tcl rows.tcl scan_stitch.tcl scan_swap.tcl clock_domain.tcl spare_cells.tcl post_global_place_skip_io.tcl keep_revision.tcl partition_spares.tcl report_placed.tcl write_def.tcl \
	partition_plan.tcl partition_macros.tcl partition_floorplan.tcl partition_pdn.tcl \
	top_plan.tcl top_macros.tcl top_floorplan.tcl top_pdn.tcl)
SIGNOFF ?= signoff

# The flow's platform: links to every file of the kit's, with flow/set_rc.tcl
# as its setRC.tcl. flow/common.mk points the flow at it.
export FLOW_PLATFORM := $(abspath $(BUILD)/platform)
PLATFORM_RC := $(FLOW_PLATFORM)/setRC.tcl
$(PLATFORM_RC): flow/set_rc.tcl
	rm -rf $(FLOW_PLATFORM) && mkdir -p $(FLOW_PLATFORM)
	ln -s $(KIT)/* $(FLOW_PLATFORM)/
	ln -sf $(abspath flow/set_rc.tcl) $@

# Wire parasitics of the project's own layout sessions
WIRE_RC := RCX_RULES=$(KIT)/rcx_patterns.rules TECH_LEF=$(KIT)/lef/sg13g2_tech.lef

# RTL as the design files list it; RTL_DIR can point at a copy of rtl/
RTL_DIR ?= rtl
design_files = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
PARTITION_RTL ?= $(call design_files,designs/deskew_partition.json)
TOP_RTL ?= $(call design_files,design.json)

.PHONY: all FORCE synth-partition place-partition synth-top place-top ci \
	early early-partition early-top equivalence-partition check-floorplan check-floorplan-test \
	pictures cts-partition route-partition gds-partition views-partition \
	cts-top route-top gds-top views-top views signoff-partition signoff-top signoff clean \
	scan-shift reset-check bist-gate gate-sim-test check-layout check-layout-test shift-ir shift-ir-test \
	flat-timing flat-timing-signoff flat-timing-test cell-classes cell-classes-test added-cells added-cells-test release-compare-test \
	correlation ir-map ir-map-test identification-test spef-coupling-test released-count-bench released-count-bench-test \
	spare-map spare-map-test spare-pictures spare-cover revision-eco strict-antenna strict-antenna-test \
	topmetal2-space-test

all: place-partition place-top

# A stage's stamp holds the hash of its inputs' content, not of their
# paths, and is rewritten only when that hash changes, so neither dates nor
# the spelling of the build folder start a stage.
define content_stamp
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	  if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; fi
endef

# The placed database is the one after the flow's setup repair that follows
# detailed placement, which is where placed timing is judged
PLACED_DB := 3_6_place_repair_timing.odb

# Layout of one level through placement:
# $(call place_level,LEVEL,NETLIST,WORK_DIR,FLOW_VARIABLES,TIMING_VIEWS)
# The flow starts from the netlist of synthesis. It is handed over as the
# flow's own synthesis results and marked old, so that the flow never
# synthesizes again.
define place_level
	rm -rf $(foreach kind,results logs reports objects,$(3)/orfs/$(kind)/ihp-sg13g2/$(1)/base)
	mkdir -p $(3)/orfs/results/ihp-sg13g2/$(1)/base
	cp $(2) $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp constraints/$(1).sdc $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
	$(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(3)/orfs) \
	  NETLIST=$(abspath $(2)) VERILOG_FILES=$(abspath $(2)) $(4) \
	  -o $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v) \
	  -o $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc) \
	  $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/3_place.odb) \
	  $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/3_place.sdc) \
	  $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/$(PLACED_DB)) > $(3)/place.log 2>&1 \
	  || (tail -40 $(3)/place.log; exit 1)
	$(call no_unmatched,$(3)/orfs/logs/ihp-sg13g2/$(1)/base/*.log)
	DB_IN=$(3)/orfs/results/ihp-sg13g2/$(1)/base/$(PLACED_DB) DEF_OUT=$(3)/$(1)_placed.def \
	  $(LAYOUT_TCL) flow/write_def.tcl > $(3)/write_def.log 2>&1 || (tail -20 $(3)/write_def.log; exit 1)
	DB_IN=$(3)/orfs/results/ihp-sg13g2/$(1)/base/$(PLACED_DB) SDC_IN=$(3)/orfs/results/ihp-sg13g2/$(1)/base/3_place.sdc \
	  LIBS="$(SLOW_LIBS) $(5)" $(WIRE_RC) WIRE_OCCUPANCY=$$(sed -n "s/^export WIRE_OCCUPANCY = //p" flow/$(1)/config.mk) \
	  $(LAYOUT_TCL) flow/report_placed.tcl > $(3)/placed_timing.txt 2>&1 \
	  || (tail -20 $(3)/placed_timing.txt; exit 1)
	grep -E '^(clock|cells|utilization)' $(3)/placed_timing.txt
endef

# Partition
P := $(IMPL)/deskew_partition
P_NETLIST := $(P)/synth/deskew_partition.v
P_RESULTS := $(P)/orfs/results/ihp-sg13g2/deskew_partition/base
P_DEF := $(P)/deskew_partition_placed.def

$(P)/synth.hash: $(PARTITION_RTL) constraints/deskew_partition.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(P_NETLIST): $(P)/synth.hash
	$(call synthesize,deskew_partition,$(PARTITION_RTL),constraints/deskew_partition.sdc,$(P)/synth,,$(SLOW_LIBS))

synth-partition: $(P_NETLIST)

$(P)/place.hash: $(P_NETLIST) $(PLATFORM_RC) constraints/deskew_partition.sdc flow/deskew_partition/config.mk $(filter-out flow/top_%,$(FLOW_FILES)) tools/tools.mk FORCE
	$(content_stamp)

$(P_DEF): $(P)/place.hash
	$(call place_level,deskew_partition,$(P_NETLIST),$(P))

place-partition: $(P_DEF)

# Liberty of each corner
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_typ := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/lib/$(SRAM)_typ_1p20V_25C.lib
CORNER_LIBS_fast := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Top
T := $(IMPL)/deskew_top
T_NETLIST := $(T)/synth/deskew_top.v
T_DEF := $(T)/deskew_top_placed.def
P_VIEWS := $(P)/routed_views
PARTITION_VIEWS := BLOCK_LEF=$(abspath $(P_VIEWS)/deskew_partition.lef) \
	BLOCK_SLOW_LIBS=$(abspath $(P_VIEWS)/deskew_partition_slow.lib) \
	BLOCK_FAST_LIBS=$(abspath $(P_VIEWS)/deskew_partition_fast.lib) \
	BLOCK_GDS=$(abspath $(P)/deskew_partition_merge.gds)
PARTITION_VIEW_FILES := $(P_VIEWS)/deskew_partition.lef $(foreach corner,slow typ fast,$(P_VIEWS)/deskew_partition_$(corner).lib)
$(PARTITION_VIEW_FILES): $(P_VIEWS)/views.done

$(T)/synth.hash: $(TOP_RTL) constraints/deskew_top.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

# The partition is a black box here: its ports are registered on both
# sides, so synthesis needs no timing view of it.
$(T_NETLIST): $(T)/synth.hash
	$(call synthesize,deskew_top,$(TOP_RTL),constraints/deskew_top.sdc,$(T)/synth,deskew_partition,$(SLOW_LIBS))

synth-top: $(T_NETLIST)

$(T)/place.hash: $(T_NETLIST) $(PLATFORM_RC) $(PARTITION_VIEW_FILES) constraints/deskew_top.sdc flow/deskew_top/config.mk $(FLOW_FILES) tools/tools.mk FORCE
	$(content_stamp)

$(T_DEF): $(T)/place.hash
	$(call place_level,deskew_top,$(T_NETLIST),$(T),$(PARTITION_VIEWS),$(abspath $(P_VIEWS)/deskew_partition_slow.lib))

place-top: $(T_DEF)

# Early sign-off: constraints and taps on each placed level
early: early-partition early-top

early-partition: $(P_DEF)
	$(SIGNOFF) run signoff/deskew_partition.toml --early $(P_DEF)

early-top: $(T_DEF)
	$(SIGNOFF) run signoff/deskew_top.toml --early $(T_DEF)

# Equivalence of the placed partition, scan stitched, to its RTL
$(P)/placed_netlist.v: $(P_DEF)
	DB_IN=$(P_RESULTS)/$(PLACED_DB) VERILOG_OUT=$@ $(LAYOUT_TCL) flow/write_netlist.tcl > $(P)/write_netlist.log 2>&1

equivalence-partition: $(P)/placed_netlist.v
	$(call equivalence,deskew_partition,$(PARTITION_RTL),$(P)/placed_netlist.v,$(P)/synth/stages,$(P)/equivalence,clk_track,$(SLOW_LIBS))

# Floorplan, scan and spare-cell targets on the placed levels. The
# databases carry dont_touch, which a DEF does not, so the check reads them.
CHECK_FLOORPLAN = $(LAYOUT_TCL) scripts/check_floorplan.tcl

check-floorplan: $(P_DEF) $(T_DEF)
	@status=0; \
	LEVEL=deskew_partition ODB=$(P_RESULTS)/$(PLACED_DB) CONFIG=flow/deskew_partition/config.mk $(CHECK_FLOORPLAN) || status=1; \
	LEVEL=deskew_top ODB=$(T_RESULTS)/$(PLACED_DB) CONFIG=flow/deskew_top/config.mk $(CHECK_FLOORPLAN) || status=1; \
	exit $$status

# The check must fail on levels placed against their plan
check-floorplan-test: $(P_DEF) $(T_DEF)
	LAYOUT_TCL="$(LAYOUT_TCL)" sh tests/cases/check_floorplan/run.sh $(P_DEF) $(IMPL)/check_floorplan_test $(T_DEF) \
	  $(P_VIEWS)/deskew_partition.lef $(P_RESULTS)/$(PLACED_DB)

ci:
	bash scripts/ci.sh

# Each level after placement: clock tree, routing, GDS and views. These
# stages run in a flow variant of their own that starts from the placed
# database after setup repair, so the placement results stay as they are.
# $(call routed_step,WORK_DIR,NAME,FLOW_COMMAND,FLOW_TARGETS)
define routed_step
	$(3) $(4) > $(1)/$(2).log 2>&1 || (tail -40 $(1)/$(2).log; exit 1)
endef

# $(call start_routed,WORK_DIR,LEVEL)
define start_routed
	rm -rf $(1)/orfs/results/ihp-sg13g2/$(2)/routed $(1)/orfs/logs/ihp-sg13g2/$(2)/routed \
	  $(1)/orfs/reports/ihp-sg13g2/$(2)/routed $(1)/orfs/objects/ihp-sg13g2/$(2)/routed
	mkdir -p $(1)/orfs/results/ihp-sg13g2/$(2)/routed
	cp $(1)/orfs/results/ihp-sg13g2/$(2)/base/$(PLACED_DB) $(1)/orfs/results/ihp-sg13g2/$(2)/routed/3_place.odb
	cp $(1)/orfs/results/ihp-sg13g2/$(2)/base/3_place.sdc $(1)/orfs/results/ihp-sg13g2/$(2)/routed/3_place.sdc
endef

# Partition
P_ROUTED := $(P)/orfs/results/ihp-sg13g2/deskew_partition/routed
P_ROUTED_LOGS := $(P)/orfs/logs/ihp-sg13g2/deskew_partition/routed
P_ROUTED_REPORTS := $(P)/orfs/reports/ihp-sg13g2/deskew_partition/routed
P_ROUTED_DEF := $(P)/deskew_partition_routed.def
P_GDS := $(P_ROUTED)/6_final.gds
P_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath flow/deskew_partition/config.mk) WORK_HOME=$(abspath $(P)/orfs) \
	FLOW_VARIANT=routed NETLIST=$(abspath $(P_NETLIST)) VERILOG_FILES=$(abspath $(P_NETLIST))

$(P)/cts.hash: $(P_DEF) $(PLATFORM_RC) flow/deskew_partition/config.mk flow/common.mk flow/cts_repair.tcl \
		constraints/deskew_partition.sdc tools/tools.mk FORCE
	$(content_stamp)

$(P_ROUTED)/4_cts.odb: $(P)/cts.hash
	$(call start_routed,$(P),deskew_partition)
	$(call routed_step,$(P),cts,$(P_FLOW),do-4_1_cts do-4_cts)
	$(call no_unmatched,$(P_ROUTED_LOGS)/4_*.log)
	grep -E -A4 '^corner|^Clock clk_track' $(P_ROUTED_REPORTS)/4_cts_clock.rpt

$(P)/route.hash: $(PLATFORM_RC) flow/fastroute.tcl flow/partition_global_route.tcl flow/partition_post_grt.tcl flow/share_ties.tcl FORCE
	$(content_stamp)

# One ECO round on the routed partition, as on the top but for the port
# buffers, which the partition keeps from placement with a diode beside
# each input. Its read paths from the macros bind. The round's extraction
# read the worst of them 0.24 ns better than sign-off (r15), so it repairs
# every path within 0.3 ns of failing.
$(P_ROUTED)/5_route.odb: $(P_ROUTED)/4_cts.odb $(P)/route.hash flow/eco.tcl flow/eco_extract.tcl flow/set_rc.tcl
	$(call routed_step,$(P),route,$(P_FLOW),do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call no_unmatched,$(P_ROUTED_LOGS)/5_*.log)
	rm -rf $(P)/eco && mkdir -p $(P)/eco
	$(call eco_round,1,ECO_SETUP_MARGIN=0.3,$(P),deskew_partition,,0)

# Final reports and GDS. Sign-off reads a DEF written from the final database.
$(P)/final.hash: $(PLATFORM_RC) flow/final_report.tcl FORCE
	$(content_stamp)

$(P_GDS): $(P_ROUTED)/5_route.odb $(P)/final.hash
	$(call routed_step,$(P),final,$(P_FLOW),do-finish do-gds)
	$(call no_unmatched,$(P_ROUTED_LOGS)/6_*.log)
	DB_IN=$(P_ROUTED)/6_final.odb DEF_OUT=$(P_ROUTED_DEF) \
	  $(LAYOUT_TCL) flow/write_def.tcl > $(P)/write_routed_def.log 2>&1 || (tail -20 $(P)/write_routed_def.log; exit 1)

$(P_ROUTED_DEF): $(P_GDS)

# The partition's GDS as the top merges it, with its via cells renamed
$(P)/deskew_partition_merge.gds: $(P_GDS) flow/unique_cells.py
	python3 flow/unique_cells.py $(P_GDS) $@ deskew_partition_

# Views of a routed level, one corner a session, with the parasitics that
# the final report extracted, from constraints without driving cells
# $(call level_view,RESULTS_DIR,VIEWS_DIR,LEVEL,CORNER,MORE_LIBERTY,MORE_VARIABLES)
define level_view
	DB_IN=$(1)/6_final.odb SPEF_IN=$(1)/6_final.spef \
	  SDC_IN=$(2)/$(3)_view.sdc DESIGN=$(3) LIBS="$(CORNER_LIBS_$(4)) $(5)" \
	  LIB_OUT=$(2)/$(3)_$(4).lib $(6) \
	  $(LAYOUT_TCL) flow/write_views.tcl > $(2)/$(4).log 2>&1 || (tail -20 $(2)/$(4).log; exit 1)
endef

# $(call level_view_constraints,SDC,VIEWS_DIR,LEVEL)
define level_view_constraints
	rm -rf $(2) && mkdir -p $(2)
	grep -v '^set_driving_cell' $(1) > $(2)/$(3)_view.sdc
endef

# The same for a level routed by the flow's routed variant:
# $(call routed_view,WORK_DIR,LEVEL,CORNER,MORE_LIBERTY,MORE_VARIABLES)
# $(call view_constraints,WORK_DIR,LEVEL)
routed_view = $(call level_view,$(1)/orfs/results/ihp-sg13g2/$(2)/routed,$(1)/routed_views,$(2),$(3),$(4),$(5))
view_constraints = $(call level_view_constraints,$(1)/orfs/results/ihp-sg13g2/$(2)/routed/6_final.sdc,$(1)/routed_views,$(2))

$(P_VIEWS)/views.done: $(P_GDS) flow/write_views.tcl
	$(call view_constraints,$(P),deskew_partition)
	$(call routed_view,$(P),deskew_partition,slow,,LEF_OUT=$(P_VIEWS)/deskew_partition.lef)
	$(call routed_view,$(P),deskew_partition,typ)
	$(call routed_view,$(P),deskew_partition,fast)
	touch $@

cts-partition: $(P_ROUTED)/4_cts.odb
route-partition: $(P_ROUTED)/5_route.odb
gds-partition: $(P_GDS)
views-partition: $(P_VIEWS)/views.done

# Top, on the partition's routed views. Its clock tree counts the
# partitions' clock latency from their timing views.
T_RESULTS := $(T)/orfs/results/ihp-sg13g2/deskew_top/base
T_ROUTED := $(T)/orfs/results/ihp-sg13g2/deskew_top/routed
T_ROUTED_LOGS := $(T)/orfs/logs/ihp-sg13g2/deskew_top/routed
T_ROUTED_REPORTS := $(T)/orfs/reports/ihp-sg13g2/deskew_top/routed
T_ROUTED_DEF := $(T)/deskew_top_routed.def
T_GDS := $(T_ROUTED)/6_final.gds
T_VIEWS := $(T)/routed_views
T_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath flow/deskew_top/config.mk) WORK_HOME=$(abspath $(T)/orfs) \
	FLOW_VARIANT=routed NETLIST=$(abspath $(T_NETLIST)) VERILOG_FILES=$(abspath $(T_NETLIST)) $(PARTITION_VIEWS)

$(T)/cts.hash: $(T_DEF) $(PLATFORM_RC) $(PARTITION_VIEW_FILES) flow/deskew_top/config.mk flow/common.mk flow/cts_repair.tcl flow/shift_hold.tcl \
		constraints/deskew_top.sdc tools/tools.mk FORCE
	$(content_stamp)

$(T_ROUTED)/4_cts.odb: $(T)/cts.hash
	$(call start_routed,$(T),deskew_top)
	$(call routed_step,$(T),cts,$(T_FLOW),do-4_1_cts do-4_cts)
	$(call no_unmatched,$(T_ROUTED_LOGS)/4_*.log)
	grep -E -A4 '^corner|^Clock ' $(T_ROUTED_REPORTS)/4_cts_clock.rpt
	DB_IN=$(T_ROUTED)/4_cts.odb DB_OUT=$(T_ROUTED)/4_cts.odb LEVEL_SDC=constraints/deskew_top.sdc HOLD_SLACK_MARGIN=0.1 $(WIRE_RC) \
	  SLOW_LIBS="$(SLOW_LIBS) $(P_VIEWS)/deskew_partition_slow.lib" FAST_LIBS="$(CORNER_LIBS_fast) $(P_VIEWS)/deskew_partition_fast.lib" \
	  $(LAYOUT_TCL) flow/shift_hold.tcl > $(T)/shift_hold.log 2>&1 || (tail -20 $(T)/shift_hold.log; exit 1)
	$(call no_unmatched,$(T)/shift_hold.log)
	grep -E 'worst slack|RSZ-00(32|46)' $(T)/shift_hold.log

$(T)/route.hash: $(PLATFORM_RC) flow/fastroute.tcl flow/top_global_route.tcl flow/eco_settings.mk flow/chain_end_setup.tcl flow/port_hold.tcl FORCE
	$(content_stamp)

# One ECO round on a routed level: an extraction session, then a repair
# session that routes what it touched. The top's third round times the
# shift mode, whose hold the flow's own constraints leave unchecked across
# clocks. A fourth round times func again on the wires as routed, because
# each round judges its own repairs on estimated wires. On one layout the
# 5.4 mm path from partition 3's BIST fail flag came out of the third round
# 0.68 ns short, with a 3.19 ns slew that no round had seen.
# $(call eco_round,ROUND,MORE_VARIABLES,WORK_DIR,LEVEL,MORE_LIBERTY_SLOW MORE_LIBERTY_FAST,PORT_BUFFERS)
define eco_round
	DB_IN=$(3)/orfs/results/ihp-sg13g2/$(4)/routed/5_route.odb SPEF_OUT=$(3)/eco/round_$(1) $(WIRE_RC) \
	  $(LAYOUT_TCL) flow/eco_extract.tcl > $(3)/eco/extract_$(1).log 2>&1 || (tail -20 $(3)/eco/extract_$(1).log; exit 1)
	DB_IN=$(3)/orfs/results/ihp-sg13g2/$(4)/routed/5_route.odb DB_OUT=$(3)/orfs/results/ihp-sg13g2/$(4)/routed/5_route.odb \
	  SPEF_IN=$(3)/eco/round_$(1) WORK=$(3)/eco ECO_ROUND=$(1) ECO_PORT_BUFFERS=$(6) \
	  LEVEL_SDC=constraints/$(4).sdc SDC_STAGE=layout $(WIRE_RC) \
	  $(ECO_SETTINGS) $(2) \
	  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	  SLOW_LIBS="$(SLOW_LIBS) $(word 1,$(5))" FAST_LIBS="$(CORNER_LIBS_fast) $(word 2,$(5))" \
	  $(LAYOUT_TCL) flow/eco.tcl > $(3)/eco/round_$(1).log 2>&1 || (tail -20 $(3)/eco/round_$(1).log; exit 1)
	$(call no_unmatched,$(3)/eco/round_$(1).log)
	grep -E 'worst slack|RSZ-00(34|36|38|32)|Number of violations' $(3)/eco/round_$(1).log | tail -8
endef
$(T_ROUTED)/5_route.odb: $(T_ROUTED)/4_cts.odb $(T)/route.hash flow/eco.tcl flow/eco_extract.tcl flow/set_rc.tcl
	$(call routed_step,$(T),route,$(T_FLOW),do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call no_unmatched,$(T_ROUTED_LOGS)/5_*.log)
	rm -rf $(T)/eco && mkdir -p $(T)/eco
	$(call eco_round,1,,$(T),deskew_top,$(P_VIEWS)/deskew_partition_slow.lib $(P_VIEWS)/deskew_partition_fast.lib,1)
	$(call eco_round,2,,$(T),deskew_top,$(P_VIEWS)/deskew_partition_slow.lib $(P_VIEWS)/deskew_partition_fast.lib,1)
	$(call eco_round,3,SIGNOFF_MODE=shift,$(T),deskew_top,$(P_VIEWS)/deskew_partition_slow.lib $(P_VIEWS)/deskew_partition_fast.lib,1)
	$(call eco_round,4,,$(T),deskew_top,$(P_VIEWS)/deskew_partition_slow.lib $(P_VIEWS)/deskew_partition_fast.lib,1)
	DB_IN=$(T_ROUTED)/5_route.odb SPEF_OUT=$(T)/eco/chain_end_setup $(WIRE_RC) \
	  $(LAYOUT_TCL) flow/eco_extract.tcl > $(T)/eco/extract_chain_end_setup.log 2>&1 || (tail -20 $(T)/eco/extract_chain_end_setup.log; exit 1)
	DB_IN=$(T_ROUTED)/5_route.odb DB_OUT=$(T_ROUTED)/5_route.odb SPEF_IN=$(T)/eco/chain_end_setup WORK=$(T)/eco \
	  LEVEL_SDC=constraints/deskew_top.sdc SDC_STAGE=layout $(WIRE_RC) CHAIN_END_SETUP_EXTRA=0.3 \
	  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	  SLOW_LIBS="$(SLOW_LIBS) $(P_VIEWS)/deskew_partition_slow.lib" FAST_LIBS="$(CORNER_LIBS_fast) $(P_VIEWS)/deskew_partition_fast.lib" \
	  $(LAYOUT_TCL) flow/chain_end_setup.tcl > $(T)/eco/chain_end_setup.log 2>&1 || (tail -20 $(T)/eco/chain_end_setup.log; exit 1)
	$(call no_unmatched,$(T)/eco/chain_end_setup.log)
	grep -E 'worst slack|chain end setup|RSZ-00(32|34|36|38|46)|Number of violations' $(T)/eco/chain_end_setup.log | tail -8
	DB_IN=$(T_ROUTED)/5_route.odb SPEF_OUT=$(T)/eco/port_hold $(WIRE_RC) \
	  $(LAYOUT_TCL) flow/eco_extract.tcl > $(T)/eco/extract_port_hold.log 2>&1 || (tail -20 $(T)/eco/extract_port_hold.log; exit 1)
	DB_IN=$(T_ROUTED)/5_route.odb DB_OUT=$(T_ROUTED)/5_route.odb SPEF_IN=$(T)/eco/port_hold WORK=$(T)/eco \
	  LEVEL_SDC=constraints/deskew_top.sdc SDC_STAGE=layout $(WIRE_RC) PORT_HOLD_EXTRA=0.3 \
	  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	  SLOW_LIBS="$(SLOW_LIBS) $(P_VIEWS)/deskew_partition_slow.lib" FAST_LIBS="$(CORNER_LIBS_fast) $(P_VIEWS)/deskew_partition_fast.lib" \
	  $(LAYOUT_TCL) flow/port_hold.tcl > $(T)/eco/port_hold.log 2>&1 || (tail -20 $(T)/eco/port_hold.log; exit 1)
	$(call no_unmatched,$(T)/eco/port_hold.log)
	grep -E 'worst slack|RSZ-00(32|46)|Number of violations' $(T)/eco/port_hold.log | tail -6

$(T)/final.hash: $(PLATFORM_RC) flow/final_report.tcl FORCE
	$(content_stamp)

$(T_GDS): $(T_ROUTED)/5_route.odb $(T)/final.hash $(P)/deskew_partition_merge.gds
	$(call routed_step,$(T),final,$(T_FLOW),do-finish do-gds)
	$(call no_unmatched,$(T_ROUTED_LOGS)/6_*.log)
	DB_IN=$(T_ROUTED)/6_final.odb DEF_OUT=$(T_ROUTED_DEF) \
	  $(LAYOUT_TCL) flow/write_def.tcl > $(T)/write_routed_def.log 2>&1 || (tail -20 $(T)/write_routed_def.log; exit 1)

$(T_ROUTED_DEF): $(T_GDS)

$(T_VIEWS)/views.done: $(T_GDS) $(P_VIEWS)/views.done flow/write_views.tcl
	$(call view_constraints,$(T),deskew_top)
	$(call routed_view,$(T),deskew_top,slow,$(P_VIEWS)/deskew_partition_slow.lib,LEF_OUT=$(T_VIEWS)/deskew_top.lef)
	$(call routed_view,$(T),deskew_top,typ,$(P_VIEWS)/deskew_partition_typ.lib)
	$(call routed_view,$(T),deskew_top,fast,$(P_VIEWS)/deskew_partition_fast.lib)
	touch $@

cts-top: $(T_ROUTED)/4_cts.odb
route-top: $(T_ROUTED)/5_route.odb
gds-top: $(T_GDS)
views-top: $(T_VIEWS)/views.done

# The routed top that the project's own checks read, and the folder they
# write to. A later ECO can name its own top on the command line; the
# partition is always the routed one.
CHECKED_TOP_NETLIST ?= $(T_ROUTED)/6_final.v
CHECKED_TOP_DATABASE ?= $(T_ROUTED)/6_final.odb
CHECKED_TOP_DEF ?= $(T_ROUTED_DEF)
CHECKED_TOP_SPEF ?= $(T_ROUTED)/6_final.spef
CHECKED_TOP_GDS ?= $(T_GDS)
CHECKED_TOP_VIEWS ?= $(T_VIEWS)
CHECKED_TOP_CHAINS ?= $(T)/orfs/reports/ihp-sg13g2/deskew_top/base/scan_chains.rpt
CHECKED_TOP_LOGS ?= $(T)/orfs/logs/ihp-sg13g2/deskew_top/base $(T_ROUTED_LOGS) $(T)/shift_hold.log $(T)/eco
CHECKED_TOP_CONFIG ?= signoff/deskew_top.toml
CHECKED_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/deskew_top
CHECKED_TOP_HANDOFF ?= $(HANDOFF)/deskew_top
CHECKS_OUT ?= $(IMPL)

# What the TAP's IDCODE and the ID register must read. The BIST bench reads
# ID only where CHECKED_TOP_ID is given.
CHECKED_TOP_IDCODE ?= 6DE5A001
CHECKED_TOP_ID ?= 44534B06

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist,
# SPEF and the constraints
HANDOFF := $(BUILD)/handoff

# $(call handoff_level,GDS,NETLIST,SPEF,VIEWS_DIR,LEVEL,OUT_DIR)
define handoff_level
	rm -rf $(6) && mkdir -p $(6)
	cp $(1) $(6)/$(5).gds
	cp $(2) $(6)/$(5).v
	cp $(3) $(6)/$(5).spef
	cp $(4)/$(5).lef $(4)/$(5)_slow.lib $(4)/$(5)_typ.lib \
	  $(4)/$(5)_fast.lib $(6)/
endef

# $(call handoff,WORK_DIR,LEVEL)
routed_results = $(1)/orfs/results/ihp-sg13g2/$(2)/routed
handoff = $(call handoff_level,$(routed_results)/6_final.gds,$(routed_results)/6_final.v,$(routed_results)/6_final.spef,$(1)/routed_views,$(2),$(HANDOFF)/$(2))

views: $(P_VIEWS)/views.done $(CHECKED_TOP_VIEWS)/views.done
	$(call handoff,$(P),deskew_partition)
	$(call handoff_level,$(CHECKED_TOP_GDS),$(CHECKED_TOP_NETLIST),$(CHECKED_TOP_SPEF),$(CHECKED_TOP_VIEWS),deskew_top,$(CHECKED_TOP_HANDOFF))
	$(MAKE) views-sdc chain-files spare-map
	ls -l $(HANDOFF)/*

# Spare map of each routed level for a later metal fix: every spare cell
# with its place, domain and chain position, the spare ports and the
# revision cells
SPARE_MAP = $(LAYOUT_TCL) scripts/spare_map.tcl

spare-map: $(P_GDS) $(CHECKED_TOP_GDS)
	LEVEL=deskew_partition ODB=$(P_ROUTED)/6_final.odb OUT=$(HANDOFF)/deskew_partition/spare_map.csv $(SPARE_MAP)
	LEVEL=deskew_top ODB=$(CHECKED_TOP_DATABASE) OUT=$(CHECKED_TOP_HANDOFF)/spare_map.csv $(SPARE_MAP)

spare-map-test: $(P_ROUTED_DEF) $(CHECKED_TOP_DEF)
	sh tests/cases/spare_map/run.sh $(P_ROUTED_DEF) $(CHECKS_OUT)/spare_map_test $(CHECKED_TOP_DEF) $(P_VIEWS)/deskew_partition.lef

# Sign-off of each routed level. The partition comes first, as the top
# reads its views.
SIGNOFF_OUT := $(BUILD)/signoff

signoff-partition: $(P_GDS) $(P_ROUTED_DEF)
	$(SIGNOFF) run signoff/deskew_partition.toml -D impl=$(IMPL) --out $(SIGNOFF_OUT)/deskew_partition

signoff-top: $(T_GDS) $(T_ROUTED_DEF) $(P_VIEWS)/views.done
	$(SIGNOFF) run signoff/deskew_top.toml -D impl=$(IMPL) --out $(SIGNOFF_OUT)/deskew_top

# Everything from a clean checkout: both levels to GDS and views, sign-off
# of each, then the project's own checks and their bad-input cases
signoff: views
	$(MAKE) signoff-partition
	$(MAKE) signoff-top
	$(MAKE) released-count-bench released-count-bench-test
	$(MAKE) flat-timing-signoff scan-shift scan-shift-sdf reset-check bist-gate bist-fault check-layout shift-ir ir-map cell-classes \
	  added-cells worst-paths
	$(MAKE) check-floorplan check-floorplan-test gate-sim-test check-layout-test shift-ir-test flat-timing-test \
	  handoff-test cell-classes-test added-cells-test release-compare-test ir-map-test worst-paths-test identification-test
	$(MAKE) strict-antenna strict-antenna-test topmetal2-space-test

# The released-set counter alone through its wrap, which the top bench
# can't reach, and its bad input: one counter bit stuck
released-count-bench:
	sh tests/unit/released_count/run.sh $(IMPL)/released_count

released-count-bench-test:
	sh tests/cases/released_count/run.sh $(IMPL)/released_count_test

# Gate-level simulation of the routed netlists: chain flush through the
# TAP's scan mode, the four-state reset check and memory BIST
GATE_SIM_INPUTS = PARTITION_NETLIST=$(P_ROUTED)/6_final.v TOP_NETLIST=$(CHECKED_TOP_NETLIST) \
	PARTITION_CHAINS=$(P)/orfs/reports/ihp-sg13g2/deskew_partition/base/scan_chains.rpt \
	TOP_CHAINS=$(CHECKED_TOP_CHAINS) TOP_IDCODE=$(CHECKED_TOP_IDCODE) TOP_ID=$(CHECKED_TOP_ID)

scan-shift: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) GATE_SIM_OUT=$(CHECKS_OUT)/gate_sim/scan_shift bash scripts/gate_sim.sh scan_shift

reset-check: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) GATE_SIM_OUT=$(CHECKS_OUT)/gate_sim/reset bash scripts/gate_sim.sh reset

bist-gate: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) GATE_SIM_OUT=$(CHECKS_OUT)/gate_sim/bist bash scripts/gate_sim.sh bist

# Each gate-level check must fail on its bad input, and the identification
# checks on a value that the top does not hold
gate-sim-test: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) sh tests/cases/scan_shift/run.sh $(CHECKS_OUT)/gate_sim_test/scan_shift
	$(GATE_SIM_INPUTS) sh tests/cases/reset/run.sh $(CHECKS_OUT)/gate_sim_test/reset
	$(GATE_SIM_INPUTS) sh tests/cases/bist/run.sh $(CHECKS_OUT)/gate_sim_test/bist

identification-test: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) sh tests/cases/identification/run.sh $(CHECKS_OUT)/gate_sim_test/identification

# The project's own layout checks of the routed levels: utilization,
# channels, chain balance and hold-buffer area, then the static IR drop of
# scan shift. Each must also fail on its bad inputs.
CHECK_LAYOUT = $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) scripts/check_layout.tcl

check-layout: $(P_ROUTED_DEF) $(CHECKED_TOP_DEF)
	@status=0; \
	LEVEL=deskew_partition DEF=$(P_ROUTED_DEF) CONFIG=flow/deskew_partition/config.mk \
	  SCAN_REPORT=$(P)/orfs/reports/ihp-sg13g2/deskew_partition/base/scan_chains.rpt \
	  LOGS="$(P)/orfs/logs/ihp-sg13g2/deskew_partition/base $(P_ROUTED_LOGS)" $(CHECK_LAYOUT) || status=1; \
	LEVEL=deskew_top DEF=$(CHECKED_TOP_DEF) CONFIG=flow/deskew_top/config.mk BLOCK_LEF=$(P_VIEWS)/deskew_partition.lef \
	  SCAN_REPORT=$(CHECKED_TOP_CHAINS) \
	  LOGS="$(CHECKED_TOP_LOGS)" \
	  $(CHECK_LAYOUT) || status=1; \
	exit $$status

check-layout-test: $(P_ROUTED_DEF) $(CHECKED_TOP_DEF)
	sh tests/cases/check_layout/run.sh $(P_ROUTED_DEF) $(CHECKS_OUT)/check_layout_test $(CHECKED_TOP_DEF) $(P_VIEWS)/deskew_partition.lef

# Shift IR: the top carries each partition's shift power, so the partition
# runs first
SHIFT_IR = $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) scripts/shift_ir.tcl
SHIFT_IR_OUT := $(CHECKS_OUT)/shift_ir

shift-ir: $(P_ROUTED_DEF) $(CHECKED_TOP_DEF)
	mkdir -p $(SHIFT_IR_OUT)
	LEVEL=deskew_partition DEF=$(P_ROUTED_DEF) SPEF=$(P_ROUTED)/6_final.spef SDC=constraints/deskew_partition.sdc \
	  SIGNOFF_CONFIG=signoff/deskew_partition.toml WORK=$(SHIFT_IR_OUT) \
	  $(SHIFT_IR) > $(SHIFT_IR_OUT)/deskew_partition.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|workload|power|PASS|FAIL)' $(SHIFT_IR_OUT)/deskew_partition.log; exit $$status
	LEVEL=deskew_top DEF=$(CHECKED_TOP_DEF) SPEF=$(CHECKED_TOP_SPEF) SDC=constraints/deskew_top.sdc \
	  SIGNOFF_CONFIG=$(CHECKED_TOP_CONFIG) WORK=$(SHIFT_IR_OUT) \
	  BLOCK_LEF=$(P_VIEWS)/deskew_partition.lef BLOCK_LIB=$(P_VIEWS)/deskew_partition_slow.lib \
	  BLOCK_MW=$$(sed -n 's/^power: \([0-9.]*\) mW.*/\1/p' $(SHIFT_IR_OUT)/deskew_partition.log) \
	  $(SHIFT_IR) > $(SHIFT_IR_OUT)/deskew_top.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|workload|power|PASS|FAIL)' $(SHIFT_IR_OUT)/deskew_top.log; exit $$status

shift-ir-test: $(P_ROUTED_DEF)
	sh tests/cases/shift_ir/run.sh $(P_ROUTED_DEF) $(IMPL)/shift_ir_test $(P_ROUTED)/6_final.spef

# Flat timing of the routed block, each partition by its own netlist and
# parasitics: with the flow's parasitics, and with those of the sign-off
# runs one corner at a time, which is what the figures in the documents use.
# Both corners run even where the first fails.
FLAT_TIMING_OUT ?= $(BUILD)/flat_timing

flat-timing: $(P_GDS) $(CHECKED_TOP_GDS)
	FLAT_OUT=$(FLAT_TIMING_OUT)/flow IMPL=$(IMPL) TOP_NETLIST=$(CHECKED_TOP_NETLIST) TOP_SPEF=$(CHECKED_TOP_SPEF) \
	  bash scripts/flat_timing.sh

flat-timing-signoff:
	status=0; \
	for corner in slow_1p08V_125C:slow fast_1p32V_m40C:fast; do \
	  FLAT_CORNERS=$${corner#*:} FLAT_OUT=$(FLAT_TIMING_OUT)/signoff_$${corner#*:} IMPL=$(IMPL) \
	  TOP_NETLIST=$(CHECKED_TOP_NETLIST) TOP_SPEF=$(CHECKED_TOP_SIGNOFF)/parasitics/$${corner%:*}.spef \
	  PARTITION_SPEF=$(SIGNOFF_OUT)/deskew_partition/parasitics/$${corner%:*}.spef \
	  bash scripts/flat_timing.sh || status=1; \
	done; \
	exit $$status

flat-timing-test: $(P_GDS) $(CHECKED_TOP_GDS)
	IMPL=$(IMPL) TOP_NETLIST=$(CHECKED_TOP_NETLIST) TOP_SPEF=$(CHECKED_TOP_SPEF) \
	  sh tests/cases/flat_timing/run.sh $(FLAT_TIMING_OUT)_test

# Placed cells by the step that added them, the partition counted four times
cell-classes: $(P_ROUTED_DEF) $(CHECKED_TOP_DEF)
	python3 scripts/cell_classes.py deskew_partition:4=$(P_ROUTED_DEF) deskew_top=$(CHECKED_TOP_DEF)

cell-classes-test:
	sh tests/cases/cell_classes/run.sh

# Grounded and coupling capacitance of named nets in one SPEF or two, for
# tracing a path that changed between layouts (run r14); its own cases
spef-coupling-test:
	sh tests/cases/spef_coupling/run.sh $(BUILD)/spef_coupling_test

# Cells that the flow added to each routed level, by class with their area,
# the nets that the buffer trees hang from, the pins that hold chains end on,
# the clock tree's leaves and the tie cells' loads
ADDED_CELLS := $(BUILD)/added_cells
added-cells: $(P_GDS) $(CHECKED_TOP_GDS)
	mkdir -p $(ADDED_CELLS)
	DB_IN=$(P_ROUTED)/6_final.odb REPORT_OUT=$(ADDED_CELLS)/deskew_partition.txt \
	  $(LAYOUT_TCL) scripts/added_cells.tcl > $(ADDED_CELLS)/deskew_partition.log 2>&1 \
	  || (tail -20 $(ADDED_CELLS)/deskew_partition.log; exit 1)
	DB_IN=$(CHECKED_TOP_DATABASE) REPORT_OUT=$(ADDED_CELLS)/deskew_top.txt \
	  $(LAYOUT_TCL) scripts/added_cells.tcl > $(ADDED_CELLS)/deskew_top.log 2>&1 \
	  || (tail -20 $(ADDED_CELLS)/deskew_top.log; exit 1)
	sed -n '4,16p' $(ADDED_CELLS)/deskew_partition.txt $(ADDED_CELLS)/deskew_top.txt

added-cells-test:
	LAYOUT="$(LAYOUT_TCL)" sh tests/cases/added_cells/run.sh $(BUILD)/added_cells_test

# The comparison of two sign-off runs for the run records, on its bad inputs
release-compare-test: $(SIGNOFF_OUT)/deskew_partition/report.json
	sh tests/cases/release_compare/run.sh $< $(BUILD)/release_compare_test

# The flow's wire estimates on the routed top, with the kit's setRC.tcl and
# with flow/set_rc.tcl, against the parasitics of a sign-off run: setup at
# the slow corner, hold at the fast one, slews and loads at both
CORRELATION := $(BUILD)/correlation

# $(call correlate,CORNER,SIGNOFF_CORNER)
define correlate
	DB_IN=$(T_ROUTED)/6_final.odb CORNER=$(1) LIBS="$(CORNER_LIBS_$(1)) $(P_VIEWS)/deskew_partition_$(1).lib" \
	  LEVEL_SDC=constraints/deskew_top.sdc SDC_STAGE=layout SPEF_IN=$(CORRELATION)/signoff/parasitics/$(2).spef \
	  BEFORE_RC=$(KIT)/setRC.tcl AFTER_RC=flow/set_rc.tcl $(WIRE_RC) TABLE_OUT=$(CORRELATION)/$(1).rst \
	  $(LAYOUT_TCL) scripts/correlate.tcl > $(CORRELATION)/$(1).log 2>&1 || (tail -20 $(CORRELATION)/$(1).log; exit 1)
	tail -2 $(CORRELATION)/$(1).rst
endef

correlation: $(T_ROUTED_DEF) $(P_VIEWS)/views.done
	rm -rf $(CORRELATION) && mkdir -p $(CORRELATION)
	$(SIGNOFF) run signoff/deskew_top.toml --only slack -D impl=$(IMPL) --out $(CORRELATION)/signoff \
	  > $(CORRELATION)/signoff.log 2>&1 || (tail -20 $(CORRELATION)/signoff.log; exit 1)
	$(call correlate,slow,slow_1p08V_125C)
	$(call correlate,fast,fast_1p32V_m40C)

# Drop map of the top's VDD under the shift workload, the worse of the two
# workloads in run r08, for the documents
IR_MAP_PICTURES ?= runs

ir-map: $(SHIFT_IR_OUT)/deskew_top.VDD.voltage.csv
	mkdir -p $(CHECKS_OUT)/pictures $(IR_MAP_PICTURES)
	for rail in VDD VSS; do \
	  lower=$$(echo $$rail | tr A-Z a-z); \
	  python3 scripts/ir_map.py $(SHIFT_IR_OUT)/deskew_top.$$rail.voltage.csv $$rail 1.08 \
	    $$(sed -n 's/^export DIE_AREA = 0 0 //p' flow/deskew_top/config.mk) $(CHECKS_OUT)/pictures/ir_shift_$$lower.ppm || exit 1; \
	  convert $(CHECKS_OUT)/pictures/ir_shift_$$lower.ppm -scale 200% $(IR_MAP_PICTURES)/deskew_top_ir_shift_$$lower.png || exit 1; \
	done

ir-map-test:
	sh tests/cases/ir_map/run.sh $(IMPL)/ir_map_test

$(SHIFT_IR_OUT)/deskew_top.VDD.voltage.csv:
	$(MAKE) shift-ir

# Layout pictures for the documents, of each level placed and routed
# Each routed level with its spare islands (red), spare port cells (blue)
# and revision tie pairs (green) marked, for the run records and the README
spare-pictures: $(P_ROUTED_DEF) $(T_ROUTED_DEF)
	mkdir -p runs $(IMPL)/pictures
	python3 scripts/spare_picture.py $(P_ROUTED_DEF) $(IMPL)/pictures/partition_spares.ppm 2 $(KIT)/lef/$(SRAM).lef
	python3 scripts/spare_picture.py $(T_ROUTED_DEF) $(IMPL)/pictures/top_spares.ppm 4 $(P_VIEWS)/deskew_partition.lef
	convert $(IMPL)/pictures/partition_spares.ppm -colors 16 runs/deskew_partition_spares.png
	convert $(IMPL)/pictures/top_spares.ppm -resize 1200x -colors 16 runs/deskew_top_spares.png

# Metal-only trial on the routed top: revision bit 1 moves to its other tie
# and only its net is routed again. The trial's own folder mirrors the
# build, with the changed DEF in place of the top's.
REVISION_ECO := $(BUILD)/revision_eco
revision-eco: $(T_GDS) $(T_ROUTED_DEF) $(P_VIEWS)/views.done
	rm -rf $(REVISION_ECO) && mkdir -p $(REVISION_ECO)/impl/deskew_top/synth $(REVISION_ECO)/impl/deskew_partition
	DB_IN=$(T_ROUTED)/6_final.odb REVISION_BIT=1 DB_OUT=$(REVISION_ECO)/eco.odb DRC_OUT=$(REVISION_ECO)/route_drc.rpt \
	  $(LAYOUT_TCL) eco/revision_eco.tcl > $(REVISION_ECO)/eco.log 2>&1 || (tail -20 $(REVISION_ECO)/eco.log; exit 1)
	grep '^revision bit' $(REVISION_ECO)/eco.log
	DB_IN=$(REVISION_ECO)/eco.odb DEF_OUT=$(REVISION_ECO)/impl/deskew_top/deskew_top_routed.def \
	  $(LAYOUT_TCL) flow/write_def.tcl > $(REVISION_ECO)/write_def.log 2>&1 || (tail -20 $(REVISION_ECO)/write_def.log; exit 1)
	ln -s $(abspath $(T_NETLIST)) $(REVISION_ECO)/impl/deskew_top/synth/
	ln -s $(abspath $(P_VIEWS)) $(REVISION_ECO)/impl/deskew_partition/routed_views
	$(SIGNOFF) run eco/revision_eco.toml -D impl=$(REVISION_ECO)/impl --only frozen,routing,antenna -v --out $(SIGNOFF_OUT)/revision_eco

# The kit's antenna deck, made stricter, on the partition and on the top with
# its partitions merged, and its bad inputs
KIT_LIBS := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2
ANTENNA_DECK := $(KIT_LIBS)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
strict-antenna: $(P_GDS) $(T_GDS)
	python3 scripts/strict_antenna.py $(ANTENNA_DECK) $(P_GDS) deskew_partition $(IMPL)/strict_antenna/deskew_partition
	python3 scripts/strict_antenna.py $(ANTENNA_DECK) $(T_GDS) deskew_top $(IMPL)/strict_antenna/deskew_top

strict-antenna-test:
	PYTHON_EXE=$(or $(PYTHON_EXE),python3) sh tests/cases/strict_antenna/run.sh $(ANTENNA_DECK) \
	  $(KIT_LIBS)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(IMPL)/strict_antenna_test

# Sign-off runs rules/topmetal2.drc, the kit's recommended TopMetal2 space
# rule, beside the kit's deck. Its bad and good inputs, and the kit's deck
# on the same straps
topmetal2-space-test:
	PYTHON_EXE=$(or $(PYTHON_EXE),python3) sh tests/cases/topmetal2_space/run.sh \
	  $(KIT_LIBS)/libs.tech/klayout/tech/drc/run_drc.py $(IMPL)/topmetal2_space_test

# Island counts that the routed registers need, at the 150 um reach
spare-cover: $(P_ROUTED_DEF) $(CHECKED_TOP_DEF)
	python3 scripts/spare_cover.py $(P_ROUTED_DEF) $(KIT)/lef/sg13g2_stdcell.lef 150 > $(IMPL)/spare_cover_partition.txt
	python3 scripts/spare_cover.py $(CHECKED_TOP_DEF) $(KIT)/lef/sg13g2_stdcell.lef 150 > $(IMPL)/spare_cover_top.txt
	cat $(IMPL)/spare_cover_partition.txt $(IMPL)/spare_cover_top.txt

pictures: $(P_DEF) $(T_DEF) $(P_ROUTED_DEF) $(T_ROUTED_DEF)
	mkdir -p runs $(IMPL)/pictures
	DEF=$(P_DEF) PNG=$(IMPL)/pictures/partition.png RESOLUTION=1.0 $(PICTURE) flow/picture.tcl
	DEF=$(T_DEF) PNG=$(IMPL)/pictures/top.png RESOLUTION=1.5 \
	  BLOCK_LEF=$(P_VIEWS)/deskew_partition.lef $(PICTURE) flow/picture.tcl
	DEF=$(P_ROUTED_DEF) PNG=$(IMPL)/pictures/partition_routed.png RESOLUTION=1.0 $(PICTURE) flow/picture.tcl
	DEF=$(T_ROUTED_DEF) PNG=$(IMPL)/pictures/top_routed.png RESOLUTION=1.5 \
	  BLOCK_LEF=$(P_VIEWS)/deskew_partition.lef $(PICTURE) flow/picture.tcl
	convert $(IMPL)/pictures/partition.png -resize 600x -colors 32 runs/deskew_partition_placed.png
	convert $(IMPL)/pictures/top.png -resize 1200x -colors 32 runs/deskew_top_placed.png
	convert $(IMPL)/pictures/partition_routed.png -resize 600x -colors 32 runs/deskew_partition_routed.png
	convert $(IMPL)/pictures/top_routed.png -resize 1200x -colors 32 runs/deskew_top_routed.png

clean:
	rm -rf $(IMPL)

FORCE:

.DELETE_ON_ERROR:

include make/handoff.mk
include make/ci.mk
include make/paths.mk
