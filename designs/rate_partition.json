{
  "top": "rate_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/memory_128x64.sv",
    "rtl/partition/allocator.sv",
    "rtl/partition/arrival_meter.sv",
    "rtl/partition/candidate_lane.sv",
    "rtl/partition/capacity_estimator.sv",
    "rtl/partition/link_input.sv",
    "rtl/partition/link_slice.sv",
    "rtl/partition/partition_sequencer.sv",
    "rtl/partition/range_divider.sv",
    "rtl/partition/rate_pass.sv",
    "rtl/partition/share_select.sv",
    "rtl/partition/weight_queue.sv",
    "rtl/partition/rate_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rate_partition_tb",
    "files": [
      "tb/rate_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=schedule",
      "+test=reset +seed=1",
      "+test=reset +seed=4",
      "+test=overflow_clip",
      "+test=steady_demand",
      "+test=share_rise",
      "+test=four_cycle_rule",
      "+test=weights",
      "+test=saturation",
      "+test=search",
      "+test=demand"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eru_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/make/rate_partition.mk",
    "sdc": [
      "constraints/rate_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}