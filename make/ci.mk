# Continuous integration: both levels as far as global placement, in a
# folder of their own so that the sign-off build is left alone

CI_IMPL := $(BUILD)/ci
CI_P := $(CI_IMPL)/deskew_partition
CI_T := $(CI_IMPL)/deskew_top
CI_STAGE := 3_3_place_gp
CI_P_RESULTS := $(CI_P)/orfs/results/ihp-sg13g2/deskew_partition/base
CI_P_DEF := $(CI_P)/deskew_partition_gp.def
CI_T_DEF := $(CI_T)/deskew_top_gp.def

.PHONY: ci-place-partition ci-abstract-partition ci-place-top ci-early-partition ci-early-top \
	ci-equivalence-partition ci-check-floorplan ci-check-floorplan-test

# One level through global placement. The flow's hooks stop it with an
# error of their own, and no log may hold one or an unmatched constraint.
# $(call ci_place,LEVEL,NETLIST,WORK_DIR,FLOW_VARIABLES)
define ci_place
	rm -rf $(3)/orfs && mkdir -p $(3)/orfs/results/ihp-sg13g2/$(1)/base
	cp $(2) $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp constraints/$(1).sdc $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
	$(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(3)/orfs) \
	  NETLIST=$(abspath $(2)) VERILOG_FILES=$(abspath $(2)) $(4) \
	  -o $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v) \
	  -o $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc) \
	  $(abspath $(3)/orfs/results/ihp-sg13g2/$(1)/base/$(CI_STAGE).odb) > $(3)/place.log 2>&1 \
	  || (tail -40 $(3)/place.log; exit 1)
	$(call no_unmatched,$(3)/orfs/logs/ihp-sg13g2/$(1)/base/*.log)
	@! grep -H '\[ERROR' $(3)/orfs/logs/ihp-sg13g2/$(1)/base/*.log || (echo "errors in the flow's logs"; exit 1)
	DB_IN=$(3)/orfs/results/ihp-sg13g2/$(1)/base/$(CI_STAGE).odb DEF_OUT=$(3)/$(1)_gp.def \
	  $(LAYOUT_TCL) flow/write_def.tcl > $(3)/write_def.log 2>&1 || (tail -20 $(3)/write_def.log; exit 1)
endef

# Partition
$(CI_P)/place.hash: $(P_NETLIST) $(PLATFORM_RC) constraints/deskew_partition.sdc flow/deskew_partition/config.mk \
		$(filter-out flow/top_%,$(FLOW_FILES)) tools/tools.mk make/ci.mk FORCE
	$(content_stamp)

$(CI_P_DEF): $(CI_P)/place.hash
	$(call ci_place,deskew_partition,$(P_NETLIST),$(CI_P))

ci-place-partition: $(CI_P_DEF)

# Abstract and timing views of the placed partition, with ideal clocks and
# wires estimated from the placement, for the top's layout and its early
# sign-off
CI_P_VIEWS := $(CI_P)/views
CI_PARTITION_VIEWS := BLOCK_LEF=$(abspath $(CI_P_VIEWS)/deskew_partition.lef) \
	BLOCK_SLOW_LIBS=$(abspath $(CI_P_VIEWS)/deskew_partition_slow.lib) \
	BLOCK_FAST_LIBS=$(abspath $(CI_P_VIEWS)/deskew_partition_fast.lib)

# One corner a session, as for the routed views: with several corners
# loaded, the fast view would take the slow corner's clock-to-output and
# hide hold misses at the top
# $(call ci_view,CORNER,MORE_VARIABLES)
define ci_view
	DB_IN=$(CI_P_RESULTS)/$(CI_STAGE).odb SDC_IN=$(CI_P_VIEWS)/deskew_partition_view.sdc DESIGN=deskew_partition \
	  LIBS="$(CORNER_LIBS_$(1))" LIB_OUT=$(CI_P_VIEWS)/deskew_partition_$(1).lib RC_TCL=$(PLATFORM_RC) $(WIRE_RC) \
	  WIRE_OCCUPANCY=$$(sed -n "s/^export WIRE_OCCUPANCY = //p" flow/deskew_partition/config.mk) $(2) \
	  $(LAYOUT_TCL) flow/write_views.tcl > $(CI_P_VIEWS)/$(1).log 2>&1 || (tail -20 $(CI_P_VIEWS)/$(1).log; exit 1)
endef

$(CI_P_VIEWS)/views.done: $(CI_P_DEF) $(PLATFORM_RC) flow/write_views.tcl
	rm -rf $(CI_P_VIEWS) && mkdir -p $(CI_P_VIEWS)
	grep -v '^set_driving_cell' $(CI_P_RESULTS)/2_floorplan.sdc > $(CI_P_VIEWS)/deskew_partition_view.sdc
	$(call ci_view,slow,LEF_OUT=$(CI_P_VIEWS)/deskew_partition.lef)
	$(call ci_view,typ)
	$(call ci_view,fast)
	touch $@

CI_P_VIEW_FILES := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(CI_P_VIEWS)/deskew_partition$(view))
$(CI_P_VIEW_FILES): $(CI_P_VIEWS)/views.done

ci-abstract-partition: $(CI_P_VIEWS)/views.done

# Top, on the placed partition's views
$(CI_T)/place.hash: $(T_NETLIST) $(PLATFORM_RC) $(CI_P_VIEW_FILES) constraints/deskew_top.sdc flow/deskew_top/config.mk \
		$(FLOW_FILES) tools/tools.mk make/ci.mk FORCE
	$(content_stamp)

$(CI_T_DEF): $(CI_T)/place.hash
	$(call ci_place,deskew_top,$(T_NETLIST),$(CI_T),$(CI_PARTITION_VIEWS))

ci-place-top: $(CI_T_DEF)

# Early sign-off of both placed levels, the top with the placed partition's
# views in place of the routed ones
ci-early-partition: $(CI_P_DEF)
	$(SIGNOFF) run signoff/deskew_partition.toml --early $(CI_P_DEF) -j $(TOOL_THREADS) \
	  --out $(CI_IMPL)/signoff/deskew_partition.early

ci-early-top: $(CI_T_DEF)
	$(SIGNOFF) run signoff/deskew_top.toml --early $(CI_T_DEF) -j $(TOOL_THREADS) -D partition=$(CI_P_VIEWS) \
	  --out $(CI_IMPL)/signoff/deskew_top.early

# Equivalence of the placed, scan stitched partition to its RTL
$(CI_P)/placed_netlist.v: $(CI_P_DEF)
	DB_IN=$(CI_P_RESULTS)/$(CI_STAGE).odb VERILOG_OUT=$@ $(LAYOUT_TCL) flow/write_netlist.tcl \
	  > $(CI_P)/write_netlist.log 2>&1 || (tail -20 $(CI_P)/write_netlist.log; exit 1)

ci-equivalence-partition: $(CI_P)/placed_netlist.v
	$(call equivalence,deskew_partition,$(PARTITION_RTL),$<,$(P)/synth/stages,$(CI_P)/equivalence,clk_track,$(SLOW_LIBS))

# Floorplan and scan targets of both levels after global placement
ci-check-floorplan: $(CI_P_DEF) $(CI_T_DEF)
	@status=0; \
	PLACEMENT=global LEVEL=deskew_partition ODB=$(CI_P_RESULTS)/$(CI_STAGE).odb CONFIG=flow/deskew_partition/config.mk \
	  $(CHECK_FLOORPLAN) || status=1; \
	PLACEMENT=global LEVEL=deskew_top ODB=$(CI_T)/orfs/results/ihp-sg13g2/deskew_top/base/$(CI_STAGE).odb \
	  CONFIG=flow/deskew_top/config.mk $(CHECK_FLOORPLAN) || status=1; \
	exit $$status

ci-check-floorplan-test: $(CI_P_DEF) $(CI_T_DEF)
	PLACEMENT=global LAYOUT_TCL="$(LAYOUT_TCL)" sh tests/cases/check_floorplan/run.sh $(CI_P_DEF) $(CI_IMPL)/check_floorplan_test \
	  $(CI_T_DEF) $(CI_P_VIEWS)/deskew_partition.lef $(CI_P_RESULTS)/$(CI_STAGE).odb
