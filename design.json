{
  "top": "feedback_controller",
  "files": [
    "rtl/fc_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/lane_receiver.sv",
    "rtl/capture_writer.sv",
    "rtl/snapshot_store.sv",
    "rtl/complex_mac.sv",
    "rtl/energy_accumulator.sv",
    "rtl/correlator.sv",
    "rtl/fft32.sv",
    "rtl/power_spectrum.sv",
    "rtl/ringing_detector.sv",
    "rtl/gain_controller.sv",
    "rtl/update_sequencer.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/feedback_controller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 32.552,
      "target_ns": 32.552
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
    "top": "feedback_controller_tb",
    "files": [
      "tb/feedback_controller_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=feedback",
      "+test=noise_tone",
      "+test=level_step",
      "+test=full_scale",
      "+test=apb",
      "+test=apb_reset",
      "+test=resets",
      "+test=lane_faults",
      "+test=overrun",
      "+test=collisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_period_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}