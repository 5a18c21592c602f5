{
  "top": "txg_top",
  "files": [
    "rtl/common/txg_pkg.sv",
    "rtl/common/txg_clock_gate.sv",
    "rtl/common/txg_sync2.sv",
    "rtl/common/txg_ram_128x64.sv",
    "rtl/common/txg_ram_64x64.sv",
    "rtl/top/*.sv",
    "rtl/slice/*.sv",
    "rtl/combine/txg_combine_pkg.sv",
    "rtl/combine/txg_beat_buffer.sv",
    "rtl/combine/txg_combine.sv",
    "rtl/combine/txg_header_patch.sv",
    "rtl/combine/txg_header_store.sv",
    "rtl/combine/txg_header_sum.sv",
    "rtl/combine/txg_job_fields.sv",
    "rtl/combine/txg_merge.sv",
    "rtl/combine/txg_segment_issue.sv",
    "rtl/combine/txg_segment_prep.sv",
    "rtl/combine/txg_step_pipe.sv",
    "rtl/combine/txg_sum_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txg_tb",
    "files": [
      "tb/txg_tb_pkg.sv",
      "tb/txg_tb_apb.sv",
      "tb/txg_tb_desc.sv",
      "tb/txg_tb_fabric.sv",
      "tb/txg_tb_mac.sv",
      "tb/txg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/jobs.hex",
      "tests/cases/expect.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ipv6",
      "+test=small_mss",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=desc_errors",
      "+test=short_jobs",
      "+test=idle_busy",
      "+test=wrap",
      "+test=cases",
      "+test=held_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txg_model.py",
  "macros": [
    "txg_slice",
    "txg_combine",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
