# The project's own checks on the ECO top (release 1.2) with release 1.1's
# partition, and the ECO top's hand-off views

.PHONY: eco-checks eco-checks-test eco-views

ECO_CHECKS := $(ECO)/checks
ECO_HANDOFF := $(HANDOFF)/deskew_top_eco
ECO_VIEWS := $(ET)/routed_views

# The top under check. The ECO starts from release 1.1's routed top, so
# the hold buffers that it keeps were counted in release 1.1's logs, which
# are read with the ECO's own.
ECO_LOGS := $(T)/orfs/logs/ihp-sg13g2/deskew_top/base $(T_ROUTED_LOGS) $(T)/shift_hold.log $(T)/eco \
	$(ET)/layout.log $(ET)/repair $(ET)/orfs/logs/ihp-sg13g2/deskew_top/eco
ECO_TOP = CHECKED_TOP_NETLIST=$(ECO_RESULTS)/6_final.v CHECKED_TOP_DATABASE=$(ECO_RESULTS)/6_final.odb \
	CHECKED_TOP_DEF=$(ECO_DEF) CHECKED_TOP_SPEF=$(ECO_RESULTS)/6_final.spef CHECKED_TOP_GDS=$(ECO_GDS) \
	CHECKED_TOP_VIEWS=$(ECO_VIEWS) CHECKED_TOP_CHAINS=$(ET)/scan_chains.rpt \
	CHECKED_TOP_LOGS="$(ECO_LOGS)" \
	CHECKED_TOP_CONFIG=signoff/deskew_top_eco.toml CHECKED_TOP_SIGNOFF=$(SIGNOFF_OUT)/deskew_top_eco \
	CHECKED_TOP_HANDOFF=$(ECO_HANDOFF) CHECKED_TOP_IDCODE=2DE5A001 CHECKED_TOP_ID=44534B02 \
	CHECKS_OUT=$(ECO_CHECKS) FLAT_TIMING_OUT=$(ECO_CHECKS)/flat_timing ADDED_CELLS=$(ECO_CHECKS)/added_cells \
	IR_MAP_PICTURES=$(ECO_CHECKS)/pictures CHAIN_FILES=$(ECO_HANDOFF)/chains

# Views one corner a session, as for release 1.1. The ECO's final stage
# writes only the report and GDS, so its constraints are those of its fill
# stage, which are release 1.1's final ones.
$(ECO_VIEWS)/views.done: $(ECO_GDS) $(P_VIEWS)/views.done flow/write_views.tcl
	$(call level_view_constraints,$(ECO_RESULTS)/6_1_fill.sdc,$(ECO_VIEWS),deskew_top)
	$(call level_view,$(ECO_RESULTS),$(ECO_VIEWS),deskew_top,slow,$(P_VIEWS)/deskew_partition_slow.lib,LEF_OUT=$(ECO_VIEWS)/deskew_top.lef)
	$(call level_view,$(ECO_RESULTS),$(ECO_VIEWS),deskew_top,typ,$(P_VIEWS)/deskew_partition_typ.lib)
	$(call level_view,$(ECO_RESULTS),$(ECO_VIEWS),deskew_top,fast,$(P_VIEWS)/deskew_partition_fast.lib)
	touch $@

# Hand-off of the ECO top. The partition's stays in $(HANDOFF)/deskew_partition.
eco-views: $(ECO_VIEWS)/views.done
	$(call handoff_level,$(ECO_GDS),$(ECO_RESULTS)/6_final.v,$(ECO_RESULTS)/6_final.spef,$(ECO_VIEWS),deskew_top,$(ECO_HANDOFF))
	$(MAKE) --no-print-directory $(ECO_TOP) views-sdc-top chain-files
	ls -l $(ECO_HANDOFF)

# Every check runs, even after one has failed, and the failures are listed
# at the end. Flat timing and the worst paths read the sign-off runs of the
# ECO top ($(SIGNOFF_OUT)/deskew_top_eco) and of the partition
# ($(SIGNOFF_OUT)/deskew_partition), for which --only slack is enough. Only
# the bad-input cases that read the top's netlist, stitch report, SDF or DEF
# run again, as the others do not depend on the top.
ECO_CHECK_TARGETS := eco-views flat-timing-signoff scan-shift scan-shift-sdf reset-check bist-gate bist-fault \
	check-layout shift-ir ir-map cell-classes added-cells worst-paths
ECO_TEST_TARGETS := gate-sim-test identification-test bist-fault-test scan-shift-sdf-test chain-files-test \
	check-layout-test worst-paths-test

# $(call eco_run,TARGETS,NAME)
define eco_run
	@passed=0; failed=0; failing=""; \
	for target in $(1); do \
	  echo "== $(2): $$target"; \
	  if $(MAKE) --no-print-directory $(ECO_TOP) $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failing="$$failing $$target"; \
	  fi; \
	done; \
	echo "== $(2): failed:$${failing:- none}"; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]
endef

eco-checks:
	$(call eco_run,$(ECO_CHECK_TARGETS),eco-checks)

eco-checks-test:
	$(call eco_run,$(ECO_TEST_TARGETS),eco-checks-test)
