{
  "top": "lane_module",
  "files": [
    "build/rev13/rtl/common/clock_gate.sv",
    "build/rev13/rtl/common/reset_sync.sv",
    "build/rev13/rtl/common/schedule_ram.sv",
    "build/rev13/rtl/common/sync_cell.sv",
    "build/rev13/rtl/lane_module/stream_crossbar.sv",
    "build/rev13/rtl/lane_module/schedule_sequencer.sv",
    "build/rev13/rtl/lane_module/tx_remap.sv",
    "build/rev13/rtl/lane_module/rx_remap.sv",
    "build/rev13/rtl/lane_module/phase_fifo.sv",
    "build/rev13/rtl/lane_module/slip_monitor.sv",
    "build/rev13/rtl/lane_module/lane_training.sv",
    "build/rev13/rtl/lane_module/config_slave.sv",
    "build/rev13/rtl/lane_module/lane_module.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fwd_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "d2d_adapter_tb",
    "files": [
      "build/rev13/rtl/d2d_adapter/config_master.sv",
      "build/rev13/rtl/d2d_adapter/core_reset.sv",
      "build/rev13/rtl/d2d_adapter/mesh_pipeline.sv",
      "build/rev13/rtl/d2d_adapter/reg_port.sv",
      "build/rev13/rtl/d2d_adapter/slot_counter.sv",
      "build/rev13/rtl/d2d_adapter/stream_pipeline.sv",
      "build/rev13/rtl/d2d_adapter/training_control.sv",
      "build/rev13/rtl/d2d_adapter/d2d_adapter.sv",
      "sim/fakeram_256x64.sv",
      "build/rev13/tb/d2d_tb_pkg.sv",
      "build/rev13/tb/reg_master.sv",
      "build/rev13/tb/far_die.sv",
      "build/rev13/tb/stream_agent.sv",
      "build/rev13/tb/d2d_adapter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=swaps +seed=2",
      "+test=repair +seed=3",
      "+test=training +seed=4",
      "+test=phase +seed=5",
      "+test=clock_faults +seed=6",
      "+test=control_tracks +seed=7",
      "+test=resets +seed=8",
      "+test=registers +seed=9",
      "+test=crossbar +seed=10",
      "+test=frames +seed=11",
      "+test=retrain_edge +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/d2d_model/module.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rev13.mk",
    "sdc": [
      "constraints/lane_module/func_rev13.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
