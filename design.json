{
  "top": "arbroath_sic",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_sram_512x32.sv",
    "rtl/sic_sram_1024x8.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_reset_sync.sv",
    "rtl/sic_chip_writer.sv",
    "rtl/sic_code_tracker.sv",
    "rtl/sic_antenna_buffer.sv",
    "rtl/sic_broadcast.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_lane_array.sv",
    "rtl/sic_channel_est.sv",
    "rtl/sic_covariance.sv",
    "rtl/sic_combiner.sv",
    "rtl/sic_canceller.sv",
    "rtl/sic_output_link.sv",
    "rtl/sic_sequencer.sv",
    "rtl/sic_finger_table.sv",
    "rtl/sic_apb_if.sv",
    "rtl/arbroath_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tb_arbroath_sic",
    "files": [
      "tb/tb_apb_master.sv",
      "tb/tb_arbroath_sic.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=channels",
      "+test=antennas",
      "+test=pilots",
      "+test=ratio",
      "+test=frame",
      "+test=sync",
      "+test=regs",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
