{
  "top": "alwar_scc",
  "files": [
    "rtl/alwar_scc_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/config_ring.sv",
    "rtl/tap_controller.sv",
    "rtl/memory_bist.sv",
    "rtl/weight_memory.sv",
    "rtl/cordic.sv",
    "rtl/nco_bank.sv",
    "rtl/frequency_loop.sv",
    "rtl/frame_input.sv",
    "rtl/frame_sequencer.sv",
    "rtl/reference_buffer.sv",
    "rtl/lms_lane.sv",
    "rtl/frame_output.sv",
    "rtl/alwar_scc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alwar_scc_tb",
    "files": [
      "tb/alwar_scc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grid",
      "+test=tonemap",
      "+test=loop",
      "+test=resets",
      "+test=ring",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +sram_fault=5",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alwar_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tones_per_channel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
