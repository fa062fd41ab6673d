// Register port on clk_reg: the requester side of the handshake toward the control registers.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,        // clk_core domain reset, carried here as a flag

  // REGISTER PINS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // COMMAND TOWARD THE CORE SIDE
  output logic        request_level,
  output logic        command_write,     // not reset, held while a command is in flight
  output logic [7:0]  command_addr,
  output logic [31:0] command_wdata,
  input  logic        ack_level,         // clk_core flop
  input  logic [31:0] read_data          // clk_core flop, held while ack_level is high
);

  // CROSSINGS
  logic ack_seen;
  logic core_in_reset;

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_level),
    .q(ack_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_flag (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(1'b0),
    .q(core_in_reset)
  );

  // HANDSHAKE
  logic [1:0] sync_fill;
  logic       resend;
  logic       start;

  // The acknowledge synchronizer shows zero for two edges after reset, so no command starts before then.
  assign start = reg_req & ~request_level & ~resend & ~reg_ack & sync_fill[1] & ~ack_seen & ~core_in_reset;

  // A core reset drops the request, which is raised again once the core side is back and has seen it low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_fill <= '0;
      request_level <= 1'b0;
      resend <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      sync_fill <= {sync_fill[0], 1'b1};
      if (start) begin
        request_level <= 1'b1;
      end else if (request_level & core_in_reset) begin
        request_level <= 1'b0;
        resend <= 1'b1;
      end else if (request_level & ack_seen) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
      end else if (resend & ~core_in_reset & ~ack_seen) begin
        request_level <= 1'b1;
        resend <= 1'b0;
      end else if (reg_ack & ~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= reg_write;
      command_addr <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (request_level & ack_seen & ~core_in_reset) begin
      reg_rdata <= read_data;
    end
  end

endmodule
