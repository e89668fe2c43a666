{
  "top": "hsscch_detector",
  "files": [
    "rtl/common/bank_ram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/survivor_ram.sv",
    "rtl/common/sync_cell.sv",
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
    "rtl/decoder/viterbi_decoder.sv",
    "rtl/top/bank_crossbar.sv",
    "rtl/top/code_selector.sv",
    "rtl/top/config_store.sv",
    "rtl/top/config_sync.sv",
    "rtl/top/crc_checker.sv",
    "rtl/top/hsscch_detector.sv",
    "rtl/top/input_unit.sv",
    "rtl/top/mask_generator.sv",
    "rtl/top/register_block.sv",
    "rtl/top/report_arbiter.sv",
    "rtl/top/result_queue.sv",
    "rtl/top/scheduler.sv",
    "rtl/top/soft_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsscch_detector_tb",
    "files": [
      "tb/hsscch_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=review +seed=1",
      "+test=review +seed=2",
      "+test=config +seed=3",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=2",
      "+test=both_resets +seed=5",
      "+test=both_resets +seed=6",
      "+test=crossing +seed=7",
      "+test=reset_crossing +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hsscch_model.py",
  "macros": [
    "fakeram7_64x21",
    "viterbi_decoder",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsscch_detector/config.mk",
    "sdc": [
      "constraints/hsscch_detector.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_part1_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 25.212, Multiplexing and channel coding (FDD)"
    ]
  }
}
