{
  "top": "hornero_rans",
  "files": [
    "rtl/hornero_rans_pkg.sv",
    "rtl/reset_register.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_table_bank.sv",
    "rtl/sram_hist_bank.sv",
    "rtl/stream_skid_buffer.sv",
    "rtl/stream_front_end.sv",
    "rtl/histogram_unit.sv",
    "rtl/frequency_divider.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/cost_accumulator.sv",
    "rtl/table_builder.sv",
    "rtl/lookup_crossbar.sv",
    "rtl/encode_lane.sv",
    "rtl/output_packer.sv",
    "rtl/hornero_rans.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hornero_rans_tb",
    "files": [
      "tb/hornero_rans_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order0",
      "+test=order1",
      "+test=escapes",
      "+test=lengths",
      "+test=saturate",
      "+test=backpressure +seed=1",
      "+test=overlap +then=handover",
      "+test=reset_hist",
      "+test=reset_build",
      "+test=reset_encode",
      "+test=reset_output"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hornero_rans_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
