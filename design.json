{
  "top": "ouzel_dsch",
  "files": [
    "rtl/dsch_heap_pkg.sv",
    "rtl/dsch_sync.sv",
    "rtl/dsch_clock_gate.sv",
    "rtl/dsch_sram_1p.sv",
    "rtl/dsch_sram_2p.sv",
    "rtl/dsch_apb.sv",
    "rtl/dsch_cfg_bridge.sv",
    "rtl/dsch_regs_field.sv",
    "rtl/dsch_regs_counter.sv",
    "rtl/dsch_regs.sv",
    "rtl/dsch_queue_free.sv",
    "rtl/dsch_queue_lines.sv",
    "rtl/dsch_queue_peek.sv",
    "rtl/dsch_queue.sv",
    "rtl/dsch_tmsg_compile.sv",
    "rtl/dsch_tmsg.sv",
    "rtl/dsch_boundary_fetch.sv",
    "rtl/dsch_boundary_stage.sv",
    "rtl/dsch_boundary_list.sv",
    "rtl/dsch_boundary_eligible.sv",
    "rtl/dsch_boundary_obuf.sv",
    "rtl/dsch_boundary_pick.sv",
    "rtl/dsch_boundary.sv",
    "rtl/dsch_heap_issue.sv",
    "rtl/dsch_heap_flop_level.sv",
    "rtl/dsch_heap_ram_level.sv",
    "rtl/dsch_heap.sv",
    "rtl/dsch_residential_time.sv",
    "rtl/dsch_shaper.sv",
    "rtl/dsch_grant_enqueue.sv",
    "rtl/dsch_grant_return.sv",
    "rtl/dsch_grant_transit.sv",
    "rtl/dsch_grant.sv",
    "rtl/dsch_burst_pipe.sv",
    "rtl/ouzel_dsch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ouzel_dsch_tb",
    "files": [
      "tb/dsch_ref_model.sv",
      "tb/dsch_tb_source.sv",
      "tb/dsch_tb_sink.sv",
      "tb/dsch_tb_apb_master.sv",
      "tb/dsch_tb_handshake_monitor.sv",
      "tb/ouzel_dsch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=12",
      "+test=heap_order",
      "+test=window_merge",
      "+test=stall",
      "+test=rejects",
      "+test=shaper",
      "+test=limits",
      "+test=single_flow",
      "+test=protection",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=random +seed=19"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dsch_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mdesc_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
