{
  "top": "bcd",
  "files": [
    "rtl/bcd_pkg.sv",
    "rtl/bcd_sched_pkg.sv",
    "rtl/bcd_sync.sv",
    "rtl/bcd_rst_sync.sv",
    "rtl/bcd_clkgate.sv",
    "rtl/bcd_sram.sv",
    "rtl/bcd_adder.sv",
    "rtl/bcd_csa_tree.sv",
    "rtl/bcd_booth_rows.sv",
    "rtl/bcd_multiplier.sv",
    "rtl/bcd_square.sv",
    "rtl/bcd_apb_bridge.sv",
    "rtl/bcd_regs.sv",
    "rtl/bcd_input_stream.sv",
    "rtl/bcd_input.sv",
    "rtl/bcd_result.sv",
    "rtl/bcd_builder.sv",
    "rtl/bcd_recip.sv",
    "rtl/bcd_decide.sv",
    "rtl/bcd_window.sv",
    "rtl/bcd_lane.sv",
    "rtl/bcd_reduce.sv",
    "rtl/bcd_ctrl.sv",
    "rtl/bcd_engine.sv",
    "rtl/bcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.888,
      "target_ns": 13.888
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "bcd_tb",
    "files": [
      "model/bcd_model.sv",
      "tb/bcd_slots.sv",
      "tb/bcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=reset_rst_mid",
      "+test=reset_apb",
      "+test=reset_first_access",
      "+test=cfg_during_slot",
      "+test=edge_sets",
      "+test=sf1",
      "+test=stalls",
      "+test=apb_regs",
      "+test=pairing",
      "+test=apb_clocks",
      "+test=reset_in_rounds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcd_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bcd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An efficient linear-phase FIR filter architecture design for wireless embedded system"
    ]
  }
}
