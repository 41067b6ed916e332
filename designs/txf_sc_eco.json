{
  "top": "txf_sc",
  "files": [
    "build/eco/rtl/txf_clock_gate.sv",
    "build/eco/rtl/txf_ram_128x64.sv",
    "build/eco/rtl/txf_ram_64x28.sv",
    "build/eco/rtl/txf_param_set.sv",
    "build/eco/rtl/txf_interleaver.sv",
    "build/eco/rtl/txf_gearbox.sv",
    "build/eco/rtl/txf_mapper.sv",
    "build/eco/rtl/txf_marker_insert.sv",
    "build/eco/rtl/txf_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txf_tb",
    "instance": "dut.g_sc[0].u_sc",
    "files": [
      "build/eco/rtl/txf_sync.sv",
      "build/eco/rtl/txf_reset_sync.sv",
      "build/eco/rtl/txf_apb_regs.sv",
      "build/eco/rtl/txf_cfg_bridge.sv",
      "build/eco/rtl/txf_sf_ctrl.sv",
      "build/eco/rtl/txf_broadcast_stage.sv",
      "build/eco/rtl/txf_lane_in.sv",
      "build/eco/rtl/txf_lane_station.sv",
      "build/eco/rtl/txf_xbar_slice.sv",
      "build/eco/rtl/txf_readback_stage.sv",
      "build/eco/rtl/txf_top.sv",
      "build/eco/tb/txf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=latency_qpsk",
      "+test=latency_8qam",
      "+test=change",
      "+test=enable_change",
      "+test=underrun",
      "+test=arm_refuse",
      "+test=arm_races",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb_errors",
      "+test=marker_six"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/txf_sc/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
