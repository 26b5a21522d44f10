{
  "top": "ems_slice",
  "files": [
    "rtl/ems_clock_gate.sv",
    "rtl/ems_sync.sv",
    "rtl/ems_cordic_step.sv",
    "rtl/ems_cordic_stage.sv",
    "rtl/ems_angle.sv",
    "rtl/ems_footprint.sv",
    "rtl/ems_weights.sv",
    "rtl/ems_address.sv",
    "rtl/r64/ems_sram.sv",
    "rtl/ems_line_buffer_row.sv",
    "rtl/ems_line_buffer.sv",
    "rtl/ems_filter.sv",
    "rtl/ems_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.740,
      "target_ns": 0.740
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ems_slice_tb",
    "files": [
      "tb/ems_bench_tb_pkg.sv",
      "tb/ems_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic",
      "+test=seam",
      "+test=poles",
      "+test=clamp",
      "+test=taps",
      "+test=visibility",
      "+test=misses",
      "+test=update",
      "+test=resets",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ems_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ems_slice-r64.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
