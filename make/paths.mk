# The ten worst setup and hold endpoints of both routed levels in every
# mode at the slow and fast corners, and their tables for the run record

.PHONY: worst-paths worst-paths-test

PATHS_OUT := $(CHECKS_OUT)/worst_paths
PATHS_STA ?= sta -no_init -no_splash -exit -threads $(TOOL_THREADS)
PATHS_SPEF_slow := slow_1p08V_125C
PATHS_SPEF_fast := fast_1p32V_m40C

# Each session reads sign-off's netlist of the level, not the routed one:
# only sign-off's holds the partition's port diodes, whose load its
# parasitics count, and without them the hold slack from the inputs comes
# out 2 ps short.
# $(call paths_session,LEVEL,MODE,CORNER,SIGNOFF_RUN,MORE_LIBERTY)
define paths_session
	LEVEL=$(1) SIGNOFF_MODE=$(2) PATHS_CORNER=$(3) LIBS="$(CORNER_LIBS_$(3)) $(5)" \
	  NETLIST=$(4)/layout/final.v SPEF=$(4)/parasitics/$(PATHS_SPEF_$(3)).spef \
	  $(PATHS_STA) scripts/worst_paths.tcl > $(PATHS_OUT)/$(1)_$(2)_$(3).log 2>&1 \
	  || (tail -n 5 $(PATHS_OUT)/$(1)_$(2)_$(3).log; exit 1)

endef

worst-paths:
	rm -rf $(PATHS_OUT) && mkdir -p $(PATHS_OUT)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	  $(call paths_session,deskew_partition,$(mode),$(corner),$(SIGNOFF_OUT)/deskew_partition) \
	  $(call paths_session,deskew_top,$(mode),$(corner),$(CHECKED_TOP_SIGNOFF),$(P_VIEWS)/deskew_partition_$(corner).lib)))
	python3 scripts/worst_paths.py --all-corners --out $(PATHS_OUT)/worst_paths.rst $(PATHS_OUT)/*.log

# Must fail on a missing or wrong input, on a session that finds too few
# paths, and on a broken log
worst-paths-test:
	NETLIST=$(SIGNOFF_OUT)/deskew_partition/layout/final.v \
	  SPEF=$(SIGNOFF_OUT)/deskew_partition/parasitics/$(PATHS_SPEF_slow).spef \
	  TOP_SPEF=$(CHECKED_TOP_SIGNOFF)/parasitics/$(PATHS_SPEF_slow).spef \
	  LIBS="$(CORNER_LIBS_slow)" PATHS_STA="$(PATHS_STA)" \
	  sh tests/cases/worst_paths/run.sh $(CHECKS_OUT)/worst_paths_test
