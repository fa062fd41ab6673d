bind l2c_bank mutant_check u_mutant29_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .original(u_pipe.select_walk),
  .mutant(u_pipe.select_walk_mutant)
);
