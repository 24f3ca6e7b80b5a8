{
  "top": "evt_top",
  "files": [
    "rtl/evt_clock_gate.v",
    "rtl/evt_copy_bus.v",
    "rtl/evt_host.v",
    "rtl/evt_memory.v",
    "rtl/evt_port.v",
    "rtl/evt_port_issue.v",
    "rtl/evt_port_result.v",
    "rtl/evt_port_select.v",
    "rtl/evt_port_write_queue.v",
    "rtl/evt_regfile_128x64.v",
    "rtl/evt_reset_sync.v",
    "rtl/evt_ring_segment.v",
    "rtl/evt_router.v",
    "rtl/evt_scheduler.v",
    "rtl/evt_sram_256x128.v",
    "rtl/evt_sram_256x64.v",
    "rtl/evt_sync.v",
    "rtl/evt_tile.v",
    "rtl/evt_tile_adder.v",
    "rtl/evt_tile_csa_tree.v",
    "rtl/evt_tile_execute.v",
    "rtl/evt_tile_logic.v",
    "rtl/evt_tile_merge.v",
    "rtl/evt_tile_multiply.v",
    "rtl/evt_tile_nb_buffer.v",
    "rtl/evt_tile_operand.v",
    "rtl/evt_tile_result.v",
    "rtl/evt_tile_shift.v",
    "rtl/evt_top.v",
    "rtl/evt_walker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "evt_top_tb",
    "files": [
      "model/evt_ref_pkg.sv",
      "tb/evt_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "BENCH_PORTS_ONLY"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=operations",
      "+test=workload",
      "+test=virus",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=update_region",
      "+test=host",
      "+test=ring",
      "+test=memory",
      "+test=latency",
      "+test=hazards",
      "+test=placement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evt_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "evt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/evt_top/config.mk",
    "sdc": [
      "constraints/evt_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
