{
  "top": "cid3",
  "files": [
    "rtl/cid_sync.sv",
    "rtl/cid_clock_gate.sv",
    "rtl/cid_bank.sv",
    "rtl/cid_queue_ram.sv",
    "rtl/cid_capture.sv",
    "rtl/cid_queue.sv",
    "rtl/cid_regs.sv",
    "rtl/cid_cdc.sv",
    "rtl/cid_booth.sv",
    "rtl/cid_compress.sv",
    "rtl/cid_reciprocal.sv",
    "rtl/cid_sequencer.sv",
    "rtl/cid_broadcast.sv",
    "rtl/cid_lane.sv",
    "rtl/cid_scalar.sv",
    "rtl/cid_weights.sv",
    "rtl/cid.sv",
    "rtl/cid3.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cid_tb",
    "files": [
      "tb/cid_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CID_TB_DUT": "cid3",
      "CID_TB_CASES": "\"tests/cases/cid3/\""
    },
    "data": [
      "tests/cases/cid3"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=init_prime",
      "+test=lambda",
      "+test=windows",
      "+test=overflow",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_edges",
      "+test=apb_errors",
      "+test=rounding",
      "+test=init_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cid_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
