{
  "top": "ajloun_hdr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/carry_save_tree.sv",
    "rtl/carry_select_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/lane_array.sv",
    "rtl/weight_loader.sv",
    "rtl/network_sequencer.sv",
    "rtl/requantizer.sv",
    "rtl/raw_window.sv",
    "rtl/feature_window.sv",
    "rtl/kernel_apply.sv",
    "rtl/exposure_merge.sv",
    "rtl/register_port.sv",
    "rtl/stream_frontend.sv",
    "rtl/row_sequencer.sv",
    "rtl/apply_window.sv",
    "rtl/ajloun_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ajloun_hdr_tb",
    "files": [
      "tb/ajloun_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_pressure +seed=1",
      "+test=back_to_back",
      "+test=weight_swap",
      "+test=edges",
      "+test=levels",
      "+test=core_reset",
      "+test=config_reset",
      "+test=handshake_reset",
      "+test=weight_rules",
      "+test=registers",
      "+test=stream_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ajloun_hdr.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Use of multiple numeration systems for architecture and design of a high performance FIR filter netlist generator",
      "High-speed parallel multiplier with square-root carry-select adder"
    ]
  }
}