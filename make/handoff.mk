# Hand-off files beyond the views: constraints that stand alone in each
# mode, one file per scan chain, and a BIST run with a faulty macro

.PHONY: views-sdc views-sdc-top chain-files bist-fault handoff-test views-sdc-test chain-files-test bist-fault-test

HANDOFF_MODES := func shift capture mbist
MODE_SDC_WORK := $(CHECKS_OUT)/mode_sdc

# Constraints by mode. Each is written in a session of its own from the
# level's constraints, then read back alone in a fresh one, which must give
# the same slack without a warning. OpenSTA runs both, as sign-off times
# with it. The router's timer chose other reference registers for the port
# budgets, and its warnings bypass the script, which could not then see a
# name that matches nothing. The log is searched as well.
MODE_SDC_STA ?= sta -no_init -no_splash -exit -threads $(TOOL_THREADS)

# $(call mode_sdc,STEP,LEVEL,NETLIST,SPEF,OUT_DIR,MORE_LIBERTY), in a loop over $$mode
define mode_sdc
MODE_SDC_STEP=$(1) LEVEL=$(2) SIGNOFF_MODE=$$mode LIBS="$(SLOW_LIBS) $(6)" \
	  NETLIST=$(3) SPEF=$(4) SDC=constraints/$(2).sdc \
	  MODE_SDC=$(5)/$(2)_$$mode.sdc FIGURES=$(MODE_SDC_WORK)/$(2)_$$mode.txt \
	  $(MODE_SDC_STA) flow/write_mode_sdc.tcl > $(MODE_SDC_WORK)/$(2)_$${mode}_$(1).log 2>&1
endef

# $(call mode_sdc_level,LEVEL,NETLIST,SPEF,OUT_DIR,MORE_LIBERTY)
define mode_sdc_level
	mkdir -p $(MODE_SDC_WORK) $(4)
	@status=0; for mode in $(HANDOFF_MODES); do \
	  rm -f $(4)/$(1)_$$mode.sdc $(MODE_SDC_WORK)/$(1)_$$mode.txt $(MODE_SDC_WORK)/$(1)_$${mode}_*.log; \
	  if $(call mode_sdc,write,$(1),$(2),$(3),$(4),$(5)) && $(call mode_sdc,check,$(1),$(2),$(3),$(4),$(5)) \
	      && ! grep -q -E '$(UNMATCHED)' $(MODE_SDC_WORK)/$(1)_$${mode}_check.log; then \
	    grep -h '^PASS' $(MODE_SDC_WORK)/$(1)_$${mode}_check.log; \
	  else \
	    status=1; echo "FAIL $(1) $$mode"; \
	    grep -h -E '^(FAIL|Error)|$(UNMATCHED)' $(MODE_SDC_WORK)/$(1)_$${mode}_*.log; \
	  fi; \
	  grep -h '^mode_sdc .* all slack' $(MODE_SDC_WORK)/$(1)_$${mode}_check.log 2>/dev/null; \
	done; exit $$status
endef

views-sdc: $(P_VIEWS)/views.done $(CHECKED_TOP_VIEWS)/views.done
	$(call mode_sdc_level,deskew_partition,$(P_ROUTED)/6_final.v,$(P_ROUTED)/6_final.spef,$(HANDOFF)/deskew_partition)
	$(call mode_sdc_level,deskew_top,$(CHECKED_TOP_NETLIST),$(CHECKED_TOP_SPEF),$(CHECKED_TOP_HANDOFF),$(P_VIEWS)/deskew_partition_slow.lib)

# The top's alone, for a top that replaces release 1.1's
views-sdc-top: $(P_VIEWS)/views.done $(CHECKED_TOP_VIEWS)/views.done
	$(call mode_sdc_level,deskew_top,$(CHECKED_TOP_NETLIST),$(CHECKED_TOP_SPEF),$(CHECKED_TOP_HANDOFF),$(P_VIEWS)/deskew_partition_slow.lib)

# Scan chains traced through both routed netlists, checked against the
# stitch reports
CHAIN_FILES := $(HANDOFF)/chains

chain-files: $(P_GDS) $(CHECKED_TOP_GDS)
	python3 scripts/chain_files.py --partition-netlist $(P_ROUTED)/6_final.v --top-netlist $(CHECKED_TOP_NETLIST) \
	  --partition-report $(P)/orfs/reports/ihp-sg13g2/deskew_partition/base/scan_chains.rpt \
	  --top-report $(CHECKED_TOP_CHAINS) \
	  $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --out $(CHAIN_FILES)

# BIST with bit 0 of one macro's read data stuck at 0 in the testbench's
# model: both runs must flag that macro alone. BIST_FAULT is 4p+m for macro
# m of partition p.
BIST_FAULT ?= 6

bist-fault: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) GATE_SIM_OUT=$(CHECKS_OUT)/gate_sim/bist_fault \
	  bash scripts/gate_sim.sh bist_fault +fault=$(BIST_FAULT) +expect_fault=$(BIST_FAULT)

# Each must fail on its bad inputs
handoff-test: views-sdc-test chain-files-test bist-fault-test scan-shift-sdf-test spare-map-test

views-sdc-test: $(P_VIEWS)/views.done
	NETLIST=$(P_ROUTED)/6_final.v SPEF=$(P_ROUTED)/6_final.spef LIBS="$(SLOW_LIBS)" MODE_SDC_STA="$(MODE_SDC_STA)" \
	  sh tests/cases/mode_sdc/run.sh $(IMPL)/mode_sdc_test

chain-files-test: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) LIBERTY="$(SLOW_LIBS)" sh tests/cases/chain_files/run.sh $(CHECKS_OUT)/chain_files_test

bist-fault-test: $(P_GDS) $(CHECKED_TOP_GDS)
	$(GATE_SIM_INPUTS) sh tests/cases/bist_fault/run.sh $(CHECKS_OUT)/gate_sim_test/bist_fault

# Scan shift with delays. Each level's SDF is written at the fast corner in
# shift mode, from the sign-off parasitics where a sign-off run left them.
# The top reads the partition's view only to time its own side of the
# pins, and the partition's SDF goes into each of its four copies.
SDF_DIR := $(CHECKS_OUT)/sdf
P_SDF := $(SDF_DIR)/deskew_partition_shift_fast.sdf
T_SDF := $(SDF_DIR)/deskew_top_shift_fast.sdf
SDF_STA ?= sta -no_init -no_splash -exit -threads $(TOOL_THREADS)
# $(call fast_spef,SIGNOFF_RUN,FLOW_SPEF)
fast_spef = $(firstword $(wildcard $(1)/parasitics/fast_1p32V_m40C.spef) $(2))
P_FAST_SPEF := $(call fast_spef,$(SIGNOFF_OUT)/deskew_partition,$(P_ROUTED)/6_final.spef)
T_FAST_SPEF := $(call fast_spef,$(CHECKED_TOP_SIGNOFF),$(CHECKED_TOP_SPEF))

# $(call write_sdf,LEVEL,NETLIST,SPEF,MORE_LIBERTY,MORE_VARIABLES)
define write_sdf
	mkdir -p $(SDF_DIR)
	SIGNOFF_MODE=shift LEVEL=$(1) LIBS="$(CORNER_LIBS_fast) $(4)" NETLIST=$(2) \
	  SPEF=$(3) SDC=constraints/$(1).sdc SDF=$@ $(5) \
	  $(SDF_STA) flow/write_sdf.tcl > $(SDF_DIR)/$(1).log 2>&1 || (tail -20 $(SDF_DIR)/$(1).log; exit 1)
	grep '^sdf ' $(SDF_DIR)/$(1).log
endef

$(P_SDF): $(P_GDS) $(P_FAST_SPEF) flow/write_sdf.tcl constraints/deskew_partition.sdc
	$(call write_sdf,deskew_partition,$(P_ROUTED)/6_final.v,$(P_FAST_SPEF),,SDF_PLAIN_CHECKS=$(SRAM))

$(T_SDF): $(CHECKED_TOP_GDS) $(P_VIEWS)/deskew_partition_fast.lib $(T_FAST_SPEF) flow/write_sdf.tcl \
		constraints/deskew_top.sdc
	$(call write_sdf,deskew_top,$(CHECKED_TOP_NETLIST),$(T_FAST_SPEF),$(P_VIEWS)/deskew_partition_fast.lib,SDF_BLOCKS=deskew_partition)

SDF_INPUTS = $(GATE_SIM_INPUTS) TOP_SDF=$(T_SDF) PARTITION_SDF=$(P_SDF)

.PHONY: shift-sdf scan-shift-sdf scan-shift-sdf-test

shift-sdf: $(P_SDF) $(T_SDF)

scan-shift-sdf: $(P_SDF) $(T_SDF)
	$(SDF_INPUTS) GATE_SIM_OUT=$(CHECKS_OUT)/gate_sim/scan_shift_sdf bash scripts/gate_sim.sh scan_shift_sdf

scan-shift-sdf-test: $(P_SDF) $(T_SDF)
	$(SDF_INPUTS) sh tests/cases/scan_shift_sdf/run.sh $(CHECKS_OUT)/gate_sim_test/scan_shift_sdf
