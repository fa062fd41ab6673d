{
  "top": "reset_x_case",
  "files": ["tests/cases/reset_x_unknown/reset_x_case.sv"],
  "clocks": [{"port": "clk_core", "period_ns": 10}],
  "reset": {"port": "rst_core_n", "active": "low"},
  "macros": []
}
