{
  "top": "sctp_demux",
  "files": [
    "rtl/sctp_demux_pkg.sv",
    "rtl/assoc_lookup.sv",
    "rtl/axil_bridge.sv",
    "rtl/buffer_allocator.sv",
    "rtl/buffer_write_queue.sv",
    "rtl/byte_rotator.sv",
    "rtl/chunk_buffer.sv",
    "rtl/chunk_splitter.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/ingress_slice.sv",
    "rtl/reorder_commit.sv",
    "rtl/reorder_find_first.sv",
    "rtl/reorder_hold.sv",
    "rtl/reorder_manager.sv",
    "rtl/reorder_serializer.sv",
    "rtl/reset_sync.sv",
    "rtl/rewriter.sv",
    "rtl/rewriter_egress.sv",
    "rtl/session_stage.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sctp_demux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sctp_demux_tb",
    "files": [
      "tb/sctp_demux_if.sv",
      "tb/sctp_demux_tb_pkg.sv",
      "tb/sctp_demux_env_pkg.sv",
      "tb/sctp_demux_tests_pkg.sv",
      "tb/sctp_demux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +mixed",
      "+test=reordering",
      "+test=malformed +header_cut",
      "+test=associations",
      "+test=fragments",
      "+test=backpressure",
      "+test=registers",
      "+test=resets +bus_resets +stream_edge",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=invariants +seed=1",
      "+test=model_traces"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sctp_demux_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
