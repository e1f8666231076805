{
  "top": "deskew_partition",
  "files": [
    "rtl/deskew_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/track_correlator.sv",
    "rtl/track_sync_control.sv",
    "rtl/track_rll_decoder.sv",
    "rtl/track_crc_check.sv",
    "rtl/track_framer.sv",
    "rtl/track_slot_table.sv",
    "rtl/track_counters.sv",
    "rtl/track_slice.sv",
    "rtl/partition_macro_arbiter.sv",
    "rtl/partition_read_port.sv",
    "rtl/partition_slot_sender.sv",
    "rtl/partition_counter_port.sv",
    "rtl/partition_bist.sv",
    "rtl/deskew_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_track",
      "period_ns": 8.696,
      "target_ns": 8.696
    }
  ],
  "reset": {
    "port": "rst_track_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "deskew_tb",
    "files": [
      "rtl/cdc_sync.sv",
      "rtl/handshake_req.sv",
      "rtl/handshake_ack.sv",
      "rtl/ahb_regs.sv",
      "rtl/cfg_shadow.sv",
      "rtl/jtag_tap.sv",
      "rtl/mbist_engine.sv",
      "rtl/hub_slot_copy.sv",
      "rtl/hub_aligner.sv",
      "rtl/hub_scheduler.sv",
      "rtl/hub_lane.sv",
      "rtl/hub_stream.sv",
      "rtl/hub.sv",
      "rtl/deskew_top.sv",
      "tb/model/tape_pkg.sv",
      "tb/model/receiver_pkg.sv",
      "tb/model/scoreboard_pkg.sv",
      "tb/deskew_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deskew_partition/config.mk",
    "sdc": [
      "constraints/deskew_partition.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
