{
  "top": "case_part",
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ]
}
