bind bank_wbuf mutant_check u_mutant20_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .original(line_ready),
  .mutant(line_ready_mutant)
);
