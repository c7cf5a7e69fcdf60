{
  "top": "acc_readout",
  "files": [
    "rtl/acc_pkg.sv",
    "rtl/acc_clock_gate.sv",
    "rtl/acc_readout.sv",
    "rtl/acc_readout_absmax.sv",
    "rtl/acc_readout_buffer.sv",
    "rtl/acc_readout_lane.sv",
    "rtl/acc_readout_leading_zeros.sv",
    "rtl/acc_readout_segments.sv",
    "rtl/acc_readout_tiles.sv",
    "rtl/acc_sram_1rw_64x256.sv",
    "rtl/macros/fakeram7_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kingman_acc_tb",
    "files": [
      "rtl/acc_ahb_slave.sv",
      "rtl/acc_bank.sv",
      "rtl/acc_bank_control.sv",
      "rtl/acc_bank_drain.sv",
      "rtl/acc_bank_exponent.sv",
      "rtl/acc_bank_ingress.sv",
      "rtl/acc_bank_lane.sv",
      "rtl/acc_bridge_core.sv",
      "rtl/acc_bridge_fabric.sv",
      "rtl/acc_drain_scheduler.sv",
      "rtl/acc_ingress.sv",
      "rtl/acc_registers.sv",
      "rtl/acc_reset_sync.sv",
      "rtl/acc_sequencer.sv",
      "rtl/acc_sram_1r1w_128x64.sv",
      "rtl/acc_sync.sv",
      "rtl/kingman_acc.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/acc_ref_pkg.sv",
      "tb/acc_model_pkg.sv",
      "tb/acc_ahb_master.sv",
      "tb/acc_mxu_driver.sv",
      "tb/acc_fab_sink.sv",
      "tb/kingman_acc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/numerics.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recurrence",
      "+test=formats",
      "+test=vectors",
      "+test=errors",
      "+test=cancel",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_ahb"
    ],
    "instance": "dut.u_readout"
  },
  "spec": "doc/interface.rst",
  "model": "model/kingman_acc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/acc_readout.tcl",
    "sdc": [
      "constraints/acc_readout.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}