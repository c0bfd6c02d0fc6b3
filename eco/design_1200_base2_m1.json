{
  "top": "rmsc",
  "files": [
    "build/base2/m1/src/rtl/rmsc_pkg.sv",
    "build/base2/m1/src/rtl/rmsc_sram.sv",
    "build/base2/m1/src/rtl/rmsc_clock_gate.sv",
    "build/base2/m1/src/rtl/rmsc_sync_cell.sv",
    "build/base2/m1/src/rtl/rmsc_reset_sync.sv",
    "build/base2/m1/src/rtl/rmsc_input.sv",
    "build/base2/m1/src/rtl/rmsc_row_buffer.sv",
    "build/base2/m1/src/rtl/rmsc_raw_buffer.sv",
    "build/base2/m1/src/rtl/rmsc_window.sv",
    "build/base2/m1/src/rtl/rmsc_raw_window.sv",
    "build/base2/m1/src/rtl/rmsc_direction_estimator.sv",
    "build/base2/m1/src/rtl/rmsc_interpolator.sv",
    "build/base2/m1/src/rtl/rmsc_chroma_buffer.sv",
    "build/base2/m1/src/rtl/rmsc_chroma_window.sv",
    "build/base2/m1/src/rtl/rmsc_alias_blend.sv",
    "build/base2/m1/src/rtl/rmsc_output.sv",
    "build/base2/m1/src/rtl/rmsc_revision_bit.sv",
    "build/base2/m1/src/rtl/rmsc_ring_node.sv",
    "build/base2/m1/src/rtl/rmsc_config_sync.sv",
    "build/base2/m1/src/rtl/rmsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmsc_tb",
    "files": [
      "build/base2/m1/src/model/rmsc_model.sv",
      "build/base2/m1/src/tb/rmsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=reset_pixel",
      "+test=reset_ring",
      "+test=blanking_reset",
      "+test=ring",
      "+test=commit",
      "+test=pixel_reset_ring",
      "+test=protocol",
      "+test=at_frame",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/base2/m1/src/model/rmsc_model.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rmsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_time_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
