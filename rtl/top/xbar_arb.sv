// Crossbar arbiter at a bank's mouth: round-robin over the core heads and the request mux.
module xbar_arb
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // CORE HEADS
  input  logic [CORES-1:0]           head_valid,
  input  logic [CORES-1:0][31:0]     head_addr,
  input  logic [CORES-1:0][127:0]    head_wdata,
  input  logic [CORES-1:0]           head_op,
  input  logic [CORES-1:0][3:0]      head_id,
  output logic [CORES-1:0]           head_grant,

  // BANK REQUEST
  output logic                       req_valid,
  input  logic                       req_ready,
  output logic [1:0]                 req_core,
  output logic                       req_op,
  output logic [3:0]                 req_id,
  output logic [31:0]                req_addr,
  output logic [127:0]               req_wdata
);

  logic [1:0]       pointer;
  logic [CORES-1:0] choice;
  logic [1:0]       choice_index;

  round_robin u_pick (
    .request(head_valid),
    .pointer(pointer),
    .grant(choice),
    .grant_index(choice_index)
  );

  assign head_grant = req_ready ? choice : '0;
  assign req_valid = |head_grant;
  assign req_core = choice_index;

  // REQUEST MUX
  always_comb begin
    req_op = 1'b0;
    req_id = '0;
    req_addr = '0;
    req_wdata = '0;
    for (int c = 0; c < CORES; c++) begin
      req_op |= head_op[c] & choice[c];
      req_id |= head_id[c] & {4{choice[c]}};
      req_addr |= head_addr[c] & {32{choice[c]}};
      req_wdata |= head_wdata[c] & {128{choice[c]}};
    end
  end

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (req_valid) begin
      pointer <= choice_index + 2'd1;
    end
  end

endmodule
