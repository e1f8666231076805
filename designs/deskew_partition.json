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
    "top": "partition_tb",
    "files": [
      "tests/unit/partition/partition_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sets +seed=1",
      "+test=sets +seed=3 +valid=100",
      "+test=slip +seed=1",
      "+test=control +seed=1",
      "+test=slots +seed=1",
      "+test=slots +seed=2",
      "+test=frees +seed=1",
      "+test=thresholds +seed=1",
      "+test=order +seed=1",
      "+test=bist +seed=1",
      "+test=testmode +seed=1"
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
