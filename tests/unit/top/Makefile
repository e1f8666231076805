# Unit bench of the top's control and test logic, with stand-ins for the
# partitions and the hub

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top_unit

RTL := $(addprefix $(ROOT)/rtl/, \
  deskew_pkg.sv cdc_sync.sv clock_gate.sv handshake_req.sv handshake_ack.sv \
  cfg_shadow.sv mbist_engine.sv jtag_tap.sv revision_bit.sv ahb_regs.sv deskew_top.sv)
STUBS := $(wildcard $(CURDIR)/stubs/*.sv)
CELL_MODEL := $(addprefix $(ROOT)/tests/unit/model/,sg13g2_slgcp_1.v sg13g2_tiehi.v sg13g2_tielo.v)
BENCH := $(CURDIR)/deskew_top_tb.sv

# Whole design for lint, with the kit's SRAM model
SRAM_MODEL := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
ALL_RTL := $(ROOT)/rtl/deskew_pkg.sv $(filter-out %/deskew_pkg.sv, $(wildcard $(ROOT)/rtl/*.sv))

.PHONY: sim lint clean

sim: $(BUILD)/obj/deskew_top_tb
	cd $(ROOT) && $(BUILD)/obj/deskew_top_tb | tee $(BUILD)/sim.log
	grep -q "^UNIT PASS" $(BUILD)/sim.log

$(BUILD)/obj/deskew_top_tb: $(RTL) $(STUBS) $(CELL_MODEL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module deskew_top_tb --Mdir $(BUILD)/obj -o deskew_top_tb \
	  $(RTL) $(STUBS) $(CELL_MODEL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; false)

# Warnings are listed, not fatal: the unread scan inputs and HTRANS[0] are expected
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module deskew_top \
	  $(ALL_RTL) $(CELL_MODEL) $(SRAM_MODEL) 2>&1 \
	  | grep -v "sg13g2_sram/verilog" | tee $(BUILD)/lint.log
	! grep -q "^%Error" $(BUILD)/lint.log

clean:
	rm -rf $(BUILD)/obj
