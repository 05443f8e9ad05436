{
  "top": "kpd_bank",
  "files": [
    "rtl/kpd_pkg.sv",
    "rtl/kpd_clock_gate.sv",
    "rtl/kpd_ram_128x64.sv",
    "rtl/kpd_bank_stage.sv",
    "rtl/kpd_bank_stash.sv",
    "rtl/kpd_bank_queue.sv",
    "rtl/kpd_bank_lookup.sv",
    "rtl/kpd_bank_response.sv",
    "rtl/kpd_bank_clear.sv",
    "rtl/kpd_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kpd_tb",
    "files": [
      "rtl/kpd_sync.sv",
      "rtl/kpd_ram_32x46.sv",
      "rtl/kpd_fold.sv",
      "rtl/kpd_stream_buffer.sv",
      "rtl/kpd_lane.sv",
      "rtl/kpd_admission.sv",
      "rtl/kpd_landing_buffer.sv",
      "rtl/kpd_response_crossbar.sv",
      "rtl/kpd_counters.sv",
      "rtl/kpd_clear_control.sv",
      "rtl/kpd_apb_regs.sv",
      "rtl/kpd_apb_core.sv",
      "rtl/kpd_top.sv",
      "tb/kpd_tb_pkg.sv",
      "tb/kpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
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
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kpd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kpd_bank_compact/config.tcl",
    "sdc": [
      "constraints/kpd_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_drain_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
