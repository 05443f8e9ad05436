{
  "top": "kpd_top",
  "files": [
    "build/eco/count_clear/src/rtl/kpd_pkg.sv",
    "build/eco/count_clear/src/rtl/kpd_clock_gate.sv",
    "build/eco/count_clear/src/rtl/kpd_ram_128x64.sv",
    "build/eco/count_clear/src/rtl/kpd_bank_stage.sv",
    "build/eco/count_clear/src/rtl/kpd_bank_stash.sv",
    "build/eco/count_clear/src/rtl/kpd_bank_queue.sv",
    "build/eco/count_clear/src/rtl/kpd_bank_lookup.sv",
    "build/eco/count_clear/src/rtl/kpd_bank_response.sv",
    "build/eco/count_clear/src/rtl/kpd_bank_clear.sv",
    "build/eco/count_clear/src/rtl/kpd_bank.sv",
    "build/eco/count_clear/src/rtl/kpd_sync.sv",
    "build/eco/count_clear/src/rtl/kpd_ram_32x46.sv",
    "build/eco/count_clear/src/rtl/kpd_fold.sv",
    "build/eco/count_clear/src/rtl/kpd_stream_buffer.sv",
    "build/eco/count_clear/src/rtl/kpd_lane.sv",
    "build/eco/count_clear/src/rtl/kpd_admission.sv",
    "build/eco/count_clear/src/rtl/kpd_landing_buffer.sv",
    "build/eco/count_clear/src/rtl/kpd_response_crossbar.sv",
    "build/eco/count_clear/src/rtl/kpd_counters.sv",
    "build/eco/count_clear/src/rtl/kpd_clear_control.sv",
    "build/eco/count_clear/src/rtl/kpd_apb_regs.sv",
    "build/eco/count_clear/src/rtl/kpd_apb_core.sv",
    "build/eco/count_clear/src/rtl/kpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kpd_tb",
    "files": [
      "build/eco/count_clear/src/tb/kpd_tb_pkg.sv",
      "build/eco/count_clear/src/tb/kpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=single_bank",
      "+test=latency",
      "+test=deep",
      "+test=table_full",
      "+test=conflict",
      "+test=backpressure",
      "+test=apb",
      "+test=resets",
      "+test=count_clear",
      "+test=count_clear_traffic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/count_clear/src/model/kpd_model.py",
  "macros": [
    "kpd_bank",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kpd_top_compact/config.tcl",
    "sdc": [
      "constraints/kpd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tokens_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
