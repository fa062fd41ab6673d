module mutant19_selects
  import l2c_pkg::*;
(
  input logic clk_core,
  input logic rst_n,
  input logic in_set_mutant,

  // PIPE SELECT INPUTS
  input logic next_valid,
  input logic next_replay,
  input logic next_op,
  input logic probe_match,
  input logic miss_busy,
  input logic snoop_busy,
  input logic snoop_count_zero,
  input logic space_read,
  input logic space_write,
  input logic slot_free,
  input logic outcome_block,
  input logic miss_op_valid,
  input logic walk_valid,
  input logic walk_continue,

  // PIPE SELECTS
  input logic select_walk,
  input logic select_request
);

  logic request_ok_mutant;
  logic select_walk_mutant;
  logic select_request_mutant;

  // SELECTS UNDER THE MUTANT LOCK
  assign request_ok_mutant = next_valid
                           & ~probe_match
                           & ~in_set_mutant
                           & ~miss_busy
                           & ~snoop_busy
                           & ~outcome_block
                           & (next_op == OP_WRITE ? space_write & snoop_count_zero : space_read);
  assign select_walk_mutant = slot_free
                            & ~miss_op_valid
                            & walk_valid
                            & ~outcome_block
                            & (walk_continue | ~(request_ok_mutant & next_replay));
  assign select_request_mutant = slot_free & ~miss_op_valid & ~select_walk_mutant & request_ok_mutant;

  // SAME SELECTS AS THE DESIGN
  mutant_check #(
    .WIDTH(2)
  ) u_check (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .original({select_walk, select_request}),
    .mutant({select_walk_mutant, select_request_mutant})
  );

endmodule

bind l2c_bank mutant19_selects u_mutant19_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .in_set_mutant(u_walker.in_set_mutant),
  .next_valid(u_pipe.next_valid),
  .next_replay(u_pipe.next_replay),
  .next_op(u_pipe.next_op),
  .probe_match(u_pipe.probe_match),
  .miss_busy(u_pipe.miss_busy),
  .snoop_busy(u_pipe.snoop_busy),
  .snoop_count_zero(u_pipe.snoop_count_zero),
  .space_read(u_pipe.space_read),
  .space_write(u_pipe.space_write),
  .slot_free(u_pipe.slot_free),
  .outcome_block(u_pipe.outcome_block),
  .miss_op_valid(u_pipe.miss_op_valid),
  .walk_valid(u_pipe.walk_valid),
  .walk_continue(u_pipe.walk_continue),
  .select_walk(u_pipe.select_walk),
  .select_request(u_pipe.select_request)
);
