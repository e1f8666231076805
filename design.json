{
  "top": "deskew_top",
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
    "rtl/deskew_partition.sv",
    "rtl/cdc_sync.sv",
    "rtl/handshake_req.sv",
    "rtl/handshake_ack.sv",
    "rtl/revision_bit.sv",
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
    "rtl/deskew_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_track",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_jtag",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_track_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_jtag_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deskew_tb",
    "files": [
      "tb/model/tape_pkg.sv",
      "tb/model/receiver_pkg.sv",
      "tb/model/scoreboard_pkg.sv",
      "tb/deskew_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dropout",
      "+test=skew",
      "+test=wrap",
      "+test=backpressure",
      "+test=resets",
      "+test=ahb",
      "+test=bist",
      "+test=tap",
      "+test=short_sets",
      "+test=restart",
      "+test=repairs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/scoreboard_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "deskew_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deskew_top/config.mk",
    "sdc": [
      "constraints/deskew_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
