{
  "top": "csu_lane",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_lane_config.sv",
    "rtl/csu_lane_queue.sv",
    "rtl/csu_lane_reserve.sv",
    "rtl/csu_lane_spawn.sv",
    "rtl/csu_lane_staging.sv",
    "rtl/csu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csu_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/csu_alloc.sv",
      "rtl/csu_alloc_bank.sv",
      "rtl/csu_alloc_reserve.sv",
      "rtl/csu_arm_channel.sv",
      "rtl/csu_bist.sv",
      "rtl/csu_bist_compare.sv",
      "rtl/csu_bist_march.sv",
      "rtl/csu_control.sv",
      "rtl/csu_distrib.sv",
      "rtl/csu_egress.sv",
      "rtl/csu_frame_store.sv",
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
      "rtl/csu_tx_port.sv",
      "sim/fakeram_256x128.v",
      "sim/fakeregfile_64x64.v",
      "sim/fakeregfile_128x64.v",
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
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/lane.mk",
    "sdc": [
      "constraints/csu_lane/func.sdc",
      "constraints/csu_lane/drive.sdc",
      "constraints/csu_lane/ports.sdc"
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
