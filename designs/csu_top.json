{
  "top": "csu_top",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_alloc.sv",
    "rtl/csu_alloc_bank.sv",
    "rtl/csu_alloc_reserve.sv",
    "rtl/csu_arm_channel.sv",
    "rtl/csu_bist.sv",
    "rtl/csu_bist_compare.sv",
    "rtl/csu_bist_march.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_control.sv",
    "rtl/csu_distrib.sv",
    "rtl/csu_egress.sv",
    "rtl/csu_frame_store.sv",
    "rtl/csu_lane.sv",
    "rtl/csu_lane_config.sv",
    "rtl/csu_lane_queue.sv",
    "rtl/csu_lane_reserve.sv",
    "rtl/csu_lane_spawn.sv",
    "rtl/csu_lane_staging.sv",
    "rtl/csu_queue_control.sv",
    "rtl/csu_regs.sv",
    "rtl/csu_reset.sv",
    "rtl/csu_ring_node.sv",
    "rtl/csu_rx_credit.sv",
    "rtl/csu_rx_port.sv",
    "rtl/csu_spawn_stage.sv",
    "rtl/csu_sram_frame.sv",
    "rtl/csu_sram_rf128.sv",
    "rtl/csu_sram_rf64.sv",
    "rtl/csu_sync.sv",
    "rtl/csu_top.sv",
    "rtl/csu_tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csu_tb",
    "files": [
      "tb/csu_tb_scoreboard.sv",
      "tb/csu_tb_router.sv",
      "tb/csu_tb_cores.sv",
      "tb/csu_tb_ring.sv",
      "tb/csu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=credit_return",
      "+test=order_stall",
      "+test=reserve_size",
      "+test=lane_control",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "csu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/csu_top/func.sdc",
      "constraints/csu_top/drive.sdc",
      "constraints/csu_top/ports.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
