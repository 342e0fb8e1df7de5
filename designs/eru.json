{
  "top": "eru",
  "files": [
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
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
    "rtl/partition/rate_partition.sv",
    "rtl/top/cell_builder.sv",
    "rtl/top/cell_fifo.sv",
    "rtl/top/interval_timer.sv",
    "rtl/top/isolation_clamp.sv",
    "rtl/top/link_config_bank.sv",
    "rtl/top/power_sequencer.sv",
    "rtl/top/rate_bus.sv",
    "rtl/top/register_file.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/weight_write_bus.sv",
    "rtl/top/eru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "eru_tb",
    "files": [
      "tb/eru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eru"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_both +seed=7",
      "+test=power_cycle",
      "+test=four_cycle_rule",
      "+test=backpressure",
      "+test=weight_credits",
      "+test=commit_at_start",
      "+test=ramp",
      "+test=allocation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eru_model.py",
  "macros": [
    "rate_partition",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/make/eru.mk",
    "sdc": [
      "constraints/eru/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rates_per_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}