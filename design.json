{
  "top": "rmsc",
  "files": [
    "rtl/rmsc_pkg.sv",
    "rtl/rmsc_sram.sv",
    "rtl/rmsc_clock_gate.sv",
    "rtl/rmsc_sync_cell.sv",
    "rtl/rmsc_reset_sync.sv",
    "rtl/rmsc_input.sv",
    "rtl/rmsc_row_buffer.sv",
    "rtl/rmsc_raw_buffer.sv",
    "rtl/rmsc_window.sv",
    "rtl/rmsc_raw_window.sv",
    "rtl/rmsc_direction_estimator.sv",
    "rtl/rmsc_interpolator.sv",
    "rtl/rmsc_chroma_buffer.sv",
    "rtl/rmsc_chroma_window.sv",
    "rtl/rmsc_alias_blend.sv",
    "rtl/rmsc_output.sv",
    "rtl/rmsc_ring_node.sv",
    "rtl/rmsc_config_sync.sv",
    "rtl/rmsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "model/rmsc_model.sv",
      "tb/rmsc_tb.sv"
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
      "+test=short_reset",
      "+test=at_frame",
      "+test=frame_wrap",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmsc_model.sv",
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
