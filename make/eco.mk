# ECO 1 on release 1.1: the patched RTL and benches, their synthesis, and
# the change made on release 1.1's routed top database

.PHONY: eco-sources synth-eco

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

# Copies of the released RTL and benches with the patches applied. The
# released files stay as they are, so make still rebuilds release 1.1.
$(ECO)/sources.hash: $(wildcard rtl/*.sv) tb/deskew_tb.sv $(wildcard tb/model/*.sv) design.json \
		$(ECO_PATCHES) scripts/eco_design.py FORCE
	$(content_stamp)

$(ECO_SRC)/design.json: $(ECO)/sources.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -s -d $(ECO_SRC) < $(patch) &&) true
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@

ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call design_files,design.json))
$(ECO_TOP_RTL): $(ECO_SRC)/design.json

eco-sources: $(ECO_SRC)/design.json

# Synthesis of the patched top with release 1.1's script and constraints
ECO_NETLIST := $(ECO)/synth/deskew_top.v

$(ECO)/synth.hash: $(ECO_TOP_RTL) constraints/deskew_top.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(ECO_NETLIST): $(ECO)/synth.hash
	$(call synthesize,deskew_top,$(ECO_TOP_RTL),constraints/deskew_top.sdc,$(ECO)/synth,deskew_partition,$(SLOW_LIBS))

synth-eco: $(ECO_NETLIST)

# Cones to copy: the registers whose function differs between release
# 1.1's routed netlist and the patched RTL's synthesis, and the gates of the
# new netlist that the routed top lacks
ET := $(ECO)/top
ECO_RESULTS := $(ET)/orfs/results/ihp-sg13g2/deskew_top/eco
ECO_SCAN_MASTERS := sg13g2_dfrbpq_1,sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2,sg13g2_sdfrbpq_2,sg13g2_dfrbp_1,sg13g2_sdfrbp_1,sg13g2_dfrbp_2,sg13g2_sdfrbp_2

# The routed top's netlist and database come with its GDS
$(T_ROUTED)/6_final.v $(T_ROUTED)/6_final.odb: $(T_GDS)

$(ET)/cones.hash: $(T_ROUTED)/6_final.v $(ECO_NETLIST) $(T_ROUTED_DEF) $(P_VIEWS)/deskew_partition.lef eco/cones.py FORCE
	$(content_stamp)

$(ET)/plan.tcl: $(ET)/cones.hash
	rm -rf $(ET)/miter && mkdir -p $(ET)/miter
	python3 eco/cones.py --old $(T_ROUTED)/6_final.v --new $(ECO_NETLIST) --liberty $(word 1,$(SLOW_LIBS)) \
	  --def $(T_ROUTED_DEF) --block-lef $(P_VIEWS)/deskew_partition.lef --scan-masters $(ECO_SCAN_MASTERS) \
	  --plan $(ET)/plan.json --plan-tcl $(ET)/plan.tcl.new --report $(ET)/cones.txt --work $(ET)/miter --inserted-ports scan_out \
	  > $(ET)/cones.log 2>&1 || (tail -20 $(ET)/cones.log; exit 1)
	mv $(ET)/plan.tcl.new $@
	head -6 $(ET)/cones.txt

# The ECO on release 1.1's routed database: cells in, dead gates out,
# placement in the fill, chains and trees, incremental routing and fill.
# Its result stands as the flow's filled database of a variant of its own.
$(ET)/layout.hash: $(ET)/plan.tcl $(T_ROUTED)/6_final.odb eco/eco_layout.tcl eco/fill_place.tcl FORCE
	$(content_stamp)

$(ET)/eco_layout.odb: $(ET)/layout.hash
	rm -rf $(ET)/layout && mkdir -p $(ET)/layout
	DB_IN=$(T_ROUTED)/6_final.odb PLAN_TCL=$(ET)/plan.tcl WORK=$(ET)/layout REPORT_OUT=$(ET)/eco.rpt \
	  CHAINS_OUT=$(ET)/scan_chains.rpt RELEASE_CHAINS=$(T)/orfs/reports/ihp-sg13g2/deskew_top/base/scan_chains.rpt \
	  FILL_CELLS="$(ECO_FILL_CELLS)" DB_OUT=$@.new \
	  $(LAYOUT_TCL) eco/eco_layout.tcl > $(ET)/layout.log 2>&1 || (tail -30 $(ET)/layout.log; exit 1)
	mv $@.new $@
	grep -E '^(cells|flops|diodes|reset|fill removed|nets rerouted|chain [0-9]+ length)' $(ET)/eco.rpt

# Repair of the ECO's nets on extracted parasitics, release 1.1's cells
# held as they are: the functional mode, shift, and the functional mode
# again for what the placement into fill moved
ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

include eco/repair_settings.mk

$(ET)/repair.hash: eco/eco_repair.tcl eco/fill_place.tcl eco/repair_settings.mk flow/eco_extract.tcl FORCE
	$(content_stamp)

# $(call eco_repair,ROUND,DB_IN,DB_OUT,MORE_VARIABLES)
define eco_repair
	DB_IN=$(2) SPEF_OUT=$(ET)/repair/round_$(1) $(WIRE_RC) \
	  $(LAYOUT_TCL) flow/eco_extract.tcl > $(ET)/repair/extract_$(1).log 2>&1 || (tail -20 $(ET)/repair/extract_$(1).log; exit 1)
	DB_IN=$(2) DB_OUT=$(3) SPEF_IN=$(ET)/repair/round_$(1) WORK=$(ET)/repair PLAN_TCL=$(ET)/plan.tcl $(4) \
	  LEVEL_SDC=constraints/deskew_top.sdc SDC_STAGE=layout $(WIRE_RC) $(ECO1_REPAIR_SETTINGS) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  SLOW_LIBS="$(SLOW_LIBS) $(P_VIEWS)/deskew_partition_slow.lib" FAST_LIBS="$(CORNER_LIBS_fast) $(P_VIEWS)/deskew_partition_fast.lib" \
	  $(LAYOUT_TCL) eco/eco_repair.tcl > $(ET)/repair/round_$(1).log 2>&1 || (tail -20 $(ET)/repair/round_$(1).log; exit 1)
	$(call no_unmatched,$(ET)/repair/round_$(1).log)
	grep -E 'worst slack|FLW-0990|Number of violations' $(ET)/repair/round_$(1).log | tail -6
endef

$(ECO_RESULTS)/6_1_fill.odb: $(ET)/eco_layout.odb $(ET)/repair.hash
	rm -rf $(ET)/orfs $(ET)/repair && mkdir -p $(ECO_RESULTS) $(ET)/repair
	$(call eco_repair,1,$(ET)/eco_layout.odb,$(ET)/repair/round_1.odb)
	$(call eco_repair,2,$(ET)/repair/round_1.odb,$(ET)/repair/round_2.odb,SIGNOFF_MODE=shift)
	$(call eco_repair,3,$(ET)/repair/round_2.odb,$(ET)/repair/round_3.odb)
	cp $(T_ROUTED)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ET)/repair/round_3.odb $@

# The flow's final report and GDS on the ECO's database
ECO_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath flow/deskew_top/config.mk) WORK_HOME=$(abspath $(ET)/orfs) \
	FLOW_VARIANT=eco NETLIST=$(abspath $(ECO_NETLIST)) VERILOG_FILES=$(abspath $(ECO_NETLIST)) $(PARTITION_VIEWS)
ECO_GDS := $(ET)/deskew_top.gds
ECO_DEF := $(ET)/deskew_top_routed.def

$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb $(T)/final.hash $(P)/deskew_partition_merge.gds
	$(call routed_step,$(ET),final,$(ECO_FLOW),do-6_report do-gds)
	$(call no_unmatched,$(ET)/orfs/logs/ihp-sg13g2/deskew_top/eco/6_*.log)
	DB_IN=$(ECO_RESULTS)/6_final.odb DEF_OUT=$(ECO_DEF) \
	  $(LAYOUT_TCL) flow/write_def.tcl > $(ET)/write_def.log 2>&1 || (tail -20 $(ET)/write_def.log; exit 1)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_DEF): $(ECO_GDS)

.PHONY: eco-top
eco-top: $(ECO_GDS)

# The ECO's routed netlist against the patched RTL's synthesis
include tools/eco.mk

.PHONY: eco-equivalence
eco-equivalence: $(ECO_GDS)
	$(call netlist_equivalence,deskew_top,$(ECO_TOP_RTL),$(ECO_NETLIST),$(ECO_RESULTS)/6_final.v,$(ET)/equivalence,clk_track clk_fabric clk_jtag,$(SLOW_LIBS),deskew_partition)

# The frozen exceptions that the ECO configuration includes, written again
# from the ECO's report; make fails where they differ from the committed
# file, which a reviewer then reads
.PHONY: eco-except eco-except-check
eco-except: $(ECO_GDS)
	python3 eco/except_list.py $(ET)/eco.rpt signoff/deskew_top_eco.except.toml

eco-except-check: $(ECO_GDS)
	python3 eco/except_list.py $(ET)/eco.rpt $(ET)/except.toml
	diff -u signoff/deskew_top_eco.except.toml $(ET)/except.toml

# Early sign-off of the patched top on its synthesized netlist, with the
# placed partition's views that CI writes
.PHONY: ci-early-eco
ci-early-eco: $(ECO_NETLIST)
	$(SIGNOFF) run signoff/deskew_top_eco.toml --early $(ECO_NETLIST) -j $(TOOL_THREADS) -D partition=$(CI_P_VIEWS) \
	  --out $(CI_IMPL)/signoff/deskew_top_eco.early

# Sign-off of the ECO top, after the partition's
.PHONY: signoff-eco-top
signoff-eco-top: $(ECO_GDS) $(ECO_DEF) $(ECO_SRC)/design.json $(ECO_NETLIST) $(P_VIEWS)/views.done
	$(SIGNOFF) run signoff/deskew_top_eco.toml -D impl=$(IMPL) -D eco=$(ECO) --out $(SIGNOFF_OUT)/deskew_top_eco

# Picture of the routed ECO top with the ECO's cells marked, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_GDS)
	mkdir -p $(ET)/pictures
	python3 eco/picture.py $(T_ROUTED_DEF) $(ECO_DEF) $(ET)/eco.rpt $(ET)/pictures/eco.ppm
	convert $(ET)/pictures/eco.ppm -resize 1200x runs/deskew_top_eco_routed.png
