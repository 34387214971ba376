{
  "top": "hawkshead_pos",
  "files": [
    "rtl/pos_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/sram_32x46.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/slice/fields_pkg.sv",
    "rtl/slice/link_queue.sv",
    "rtl/slice/match_table.sv",
    "rtl/slice/park_queue.sv",
    "rtl/slice/pos_slice.sv",
    "rtl/slice/ready_queue.sv",
    "rtl/slice/response_queue.sv",
    "rtl/slice/retire.sv",
    "rtl/slice/slice_dispatch.sv",
    "rtl/slice/slice_first_one.sv",
    "rtl/slice/slice_request_queue.sv",
    "rtl/slice/slice_reserve.sv",
    "rtl/slice/slice_round_robin.sv",
    "rtl/slice/tracker.sv",
    "rtl/slice/write_buffer.sv",
    "rtl/top/barrier_epoch.sv",
    "rtl/top/burst_check.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/hawkshead_pos.sv",
    "rtl/top/ingress_port.sv",
    "rtl/top/lite_regs.sv",
    "rtl/top/lite_slave.sv",
    "rtl/top/memory_port.sv",
    "rtl/top/pass_through.sv",
    "rtl/top/read_return_buffer.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/response_merge.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/steering_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lite_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "pt_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_hawkshead",
    "files": [
      "tb/cells/asap7_cells.sv",
      "tb/hawkshead_tb_pkg.sv",
      "tb/axi_ingress_master.sv",
      "tb/mem_ctrl_model.sv",
      "tb/axil_master.sv",
      "tb/pt_checker.sv",
      "tb/tb_hawkshead.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_dispatch",
      "+test=ordering +seed=3",
      "+test=barrier +seed=4",
      "+test=lite +seed=5",
      "+test=passthrough +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_lite +seed=8",
      "+test=reset_all +seed=9",
      "+test=random +seed=10 +bresp_error_pct=10 +rresp_error_pct=10",
      "+test=random +seed=11 +valid_gap_pct=30 +ready_low_pct=30",
      "+test=random +seed=12 +mem_shuffle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pos_ref_model.svh",
  "macros": [
    "fakeram_32x46",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "pos_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hawkshead_pos/config.mk",
    "sdc": [
      "constraints/hawkshead_pos.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
