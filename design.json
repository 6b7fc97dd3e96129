{
  "top": "herse_henc",
  "files": [
    "rtl/henc_pkg.sv",
    "rtl/henc_cb.sv",
    "rtl/henc_cb_emit.sv",
    "rtl/henc_cb_intake.sv",
    "rtl/henc_cb_tally.sv",
    "rtl/henc_cb_tree.sv",
    "rtl/henc_clock_gate.sv",
    "rtl/henc_cost.sv",
    "rtl/henc_cost_lane.sv",
    "rtl/henc_cost_log.sv",
    "rtl/henc_hdr.sv",
    "rtl/henc_hdr_code.sv",
    "rtl/henc_hdr_count.sv",
    "rtl/henc_hdr_run.sv",
    "rtl/henc_hdr_store.sv",
    "rtl/henc_hist.sv",
    "rtl/henc_hist_dist.sv",
    "rtl/henc_ing.sv",
    "rtl/henc_ing_check.sv",
    "rtl/henc_ktable.sv",
    "rtl/henc_pack.sv",
    "rtl/henc_pack_dist.sv",
    "rtl/henc_pack_output.sv",
    "rtl/henc_prefix.sv",
    "rtl/henc_regfile_128x64.sv",
    "rtl/henc_reset_sync.sv",
    "rtl/henc_ring.sv",
    "rtl/henc_ring_core.sv",
    "rtl/henc_ring_serial.sv",
    "rtl/henc_small_builder.sv",
    "rtl/henc_split.sv",
    "rtl/henc_sram_2048x39.sv",
    "rtl/henc_sram_256x128.sv",
    "rtl/henc_sram_256x256.sv",
    "rtl/henc_sram_256x64.sv",
    "rtl/henc_sync.sv",
    "rtl/henc_tstore.sv",
    "rtl/herse_henc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.11,
      "target_ns": 1.11
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "herse_henc_tb",
    "files": [
      "tb/herse_henc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +traffic=random +seed=1",
      "+test=backpressure +traffic=stall +seed=2",
      "+test=stream_ends +traffic=random +seed=3",
      "+test=code_corners",
      "+test=prefix_release",
      "+test=settings +traffic=random +seed=4",
      "+test=resets +traffic=random +seed=5",
      "+test=ring +case=stream_ends",
      "+test=count_corners",
      "+test=hist_clear +verilator+rand+reset+2",
      "+test=open_group"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/henc.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/herse_henc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 1951, DEFLATE Compressed Data Format Specification version 1.3"
    ]
  }
}
