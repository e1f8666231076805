# Equivalence of ECO 1's routed netlist to the patched RTL's synthesis.
# Both are gate netlists of the same cells; the partition is a black box
# whose ports come from a reference of the patched RTL. scan_out leaves
# both, as the chains drive it only in the ECO's netlist, and scan_en is
# held at 0. The chains' end flops and lockup latch have no partner in the
# synthesis, so registers pair by behaviour in mode replace, as in the
# placed netlist's check against the RTL.
# $(call netlist_equivalence,TOP,SOURCES,GOLDEN,CANDIDATE,WORK_DIR,CLOCKS,LIBERTY,BLACKBOXES)
define netlist_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(7),--lib $(lib)) $(foreach box,$(8),--blackbox $(box)) --remove-port scan_out \
	  -o $(5)/in/ref.v --findings $(5)/in/ref.findings $(abspath $(2)) > $(5)/ref.log 2>&1 || (tail -20 $(5)/ref.log; exit 1)
	python3 tools/drop_port.py scan_out < $(3) > $(5)/in/golden.v
	python3 tools/drop_port.py scan_out < $(4) > $(5)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(7),'$(lib)'))]" \
	  "mode: replace" \
	  "clock: [$(subst $(space),$(comma) ,$(6))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml > result.txt 2>&1; \
	  status=$$?; tail -5 result.txt; exit $$status
endef
