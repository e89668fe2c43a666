{
  "top": "viterbi_decoder",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/survivor_ram.sv",
    "rtl/decoder/acs_array.sv",
    "rtl/decoder/acs_butterfly.sv",
    "rtl/decoder/branch_metric.sv",
    "rtl/decoder/decoder_control.sv",
    "rtl/decoder/fetch_unit.sv",
    "rtl/decoder/job_intake.sv",
    "rtl/decoder/path_metric_store.sv",
    "rtl/decoder/read_select.sv",
    "rtl/decoder/survivor_memory.sv",
    "rtl/decoder/traceback.sv",
    "rtl/decoder/viterbi_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "viterbi_decoder_tb",
    "files": [
      "tb/viterbi_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=plain",
      "+test=contention +seed=1",
      "+test=contention +seed=2",
      "+test=slow_bank",
      "+test=reset +seed=3",
      "+test=reset +seed=4",
      "+test=scaled +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hsscch_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/viterbi_decoder/config.mk",
    "sdc": [
      "constraints/viterbi_decoder.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 25.212, Multiplexing and channel coding (FDD)"
    ]
  }
}
