{
  "top": "txf_sc",
  "files": [
    "rtl/txf_clock_gate.sv",
    "rtl/txf_ram_128x64.sv",
    "rtl/txf_ram_64x28.sv",
    "rtl/txf_param_set.sv",
    "rtl/txf_interleaver.sv",
    "rtl/txf_gearbox.sv",
    "rtl/txf_mapper.sv",
    "rtl/txf_marker_insert.sv",
    "rtl/txf_sc.sv"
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
      "rtl/txf_sync.sv",
      "rtl/txf_reset_sync.sv",
      "rtl/txf_apb_regs.sv",
      "rtl/txf_cfg_bridge.sv",
      "rtl/txf_sf_ctrl.sv",
      "rtl/txf_broadcast_stage.sv",
      "rtl/txf_lane_in.sv",
      "rtl/txf_lane_station.sv",
      "rtl/txf_xbar_slice.sv",
      "rtl/txf_readback_stage.sv",
      "rtl/txf_top.sv",
      "tb/txf_tb.sv"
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
      "+test=apb_errors"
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
    "config": "flow/txf_sc/config.mk",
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
