{
  "top": "iora_pue",
  "files": [
    "rtl/iora_pue.sv",
    "rtl/pue_accum.sv",
    "rtl/pue_adder_tree.sv",
    "rtl/pue_axi_regs.sv",
    "rtl/pue_axi_slave.sv",
    "rtl/pue_broadcast.sv",
    "rtl/pue_carrier.sv",
    "rtl/pue_carrier_ctrl.sv",
    "rtl/pue_clock_gate.sv",
    "rtl/pue_grad_lane.sv",
    "rtl/pue_model_update.sv",
    "rtl/pue_monitor.sv",
    "rtl/pue_projection.sv",
    "rtl/pue_reset_sync.sv",
    "rtl/pue_residual.sv",
    "rtl/pue_sequencer.sv",
    "rtl/pue_sram_1r1w_128x64.sv",
    "rtl/pue_sram_sp_128x64.sv",
    "rtl/pue_tap_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iora_pue_tb",
    "files": [
      "tb/iora_pue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=regs",
      "+test=disabled+timeout",
      "+test=blockerr+model_fault",
      "+test=edge256+projection_range",
      "+test=fullscale+saturation",
      "+test=holdoff+cut",
      "+test=terms+forward",
      "+test=axi_order+reset_handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pue.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "pue_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iora_pue/setup.tcl",
    "sdc": [
      "flow/constraints/iora_pue.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
