# Bench of the released-set counter alone, on the patched copy

.PHONY: eco-counter-bench eco-counter-bench-test

# A test can point these at a broken copy and a folder of its own
ECO_COUNTER_SHADOW ?= $(ECO_SRC)/rtl/cfg_shadow.sv
ECO_COUNTER_DIR ?= $(ECO)/counter_bench
ECO_COUNTER_FILES = $(addprefix $(ECO_SRC)/rtl/,cdc_sync.sv handshake_ack.sv clock_gate.sv) $(ECO_COUNTER_SHADOW) \
	tests/unit/model/sg13g2_slgcp_1.v eco/tb/released_count_tb.sv

eco-counter-bench: $(ECO_SRC)/design.json
	rm -rf $(ECO_COUNTER_DIR) && mkdir -p $(ECO_COUNTER_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module released_count_tb --Mdir $(ECO_COUNTER_DIR)/obj -o released_count_tb \
	  $(ECO_COUNTER_FILES) > $(ECO_COUNTER_DIR)/build.log 2>&1 || (tail -20 $(ECO_COUNTER_DIR)/build.log; exit 1)
	@$(ECO_COUNTER_DIR)/obj/released_count_tb > $(ECO_COUNTER_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|[0-9]+ sets sent)' $(ECO_COUNTER_DIR)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS$$' $(ECO_COUNTER_DIR)/run.log || { echo "counter bench failed, see $(ECO_COUNTER_DIR)/run.log"; exit 1; }

# The bench must fail on a counter with one bit stuck
eco-counter-bench-test: $(ECO_SRC)/design.json
	ECO_SRC=$(ECO_SRC) sh tests/cases/eco_counter/run.sh $(ECO)/counter_bench_test
