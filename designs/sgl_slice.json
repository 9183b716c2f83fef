{
  "top": "sgl_slice",
  "files": [
    "rtl/sgl_pkg.sv",
    "rtl/sgl_clock_gate.sv",
    "rtl/sgl_store_ram.sv",
    "rtl/sgl_desc_store.sv",
    "rtl/sgl_fetch.sv",
    "rtl/sgl_decode.sv",
    "rtl/sgl_cmd_ctx.sv",
    "rtl/sgl_xlt_tags.sv",
    "rtl/sgl_release.sv",
    "rtl/sgl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgl_walker_tb",
    "files": [
      "rtl/sgl_sync.sv",
      "rtl/sgl_reset_sync.sv",
      "rtl/sgl_reset_tree.sv",
      "rtl/sgl_row_buffer.sv",
      "rtl/sgl_merge_turn.sv",
      "rtl/sgl_spine_merge.sv",
      "rtl/sgl_cpl_router.sv",
      "rtl/sgl_req_arb.sv",
      "rtl/sgl_dma_merge.sv",
      "rtl/sgl_ring_node.sv",
      "rtl/sgl_mbist.sv",
      "rtl/sgl_walker.sv",
      "model/sgl_ref_pkg.sv",
      "tb/sgl_tb_pkg.sv",
      "tb/sgl_walker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=ordering",
      "+test=reset_core",
      "+test=ring",
      "+test=segment_align",
      "+test=ring_core_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sgl_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgl_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
