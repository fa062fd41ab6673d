// Page-mode table: one 512x64 SRAM with its clear, lookup arbiter and register access.
module mode_table
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clears_done,     // every post-reset clear finished
  output logic                     clear_done,      // own clear finished

  // BANK LOOKUPS
  input  logic [BANKS-1:0]         lookup_valid,
  input  logic [BANKS-1:0][13:0]   lookup_page,
  output logic [BANKS-1:0]         lookup_ack,
  output logic [1:0]               lookup_value,

  // REGISTER ACCESS
  input  logic                     command_valid,   // held until command_done
  input  logic                     command_write,
  input  logic [8:0]               command_row,
  input  logic [63:0]              command_wdata,
  output logic                     command_done,
  output logic                     command_read_load,
  output logic [63:0]              command_rdata
);

  localparam int ROWS = 512;

  // CLEAR
  logic       clearing;
  logic [8:0] clear_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      clear_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 9'd1;
        if (clear_row == 9'(ROWS - 1)) begin
          clearing <= 1'b0;
        end
      end
      clear_done <= ~clearing;
    end
  end

  // ARBITRATION
  logic [BANKS-1:0] lookup_busy;
  logic [BANKS-1:0] lookup_request;
  logic [BANKS-1:0] lookup_choice;
  logic [1:0]       lookup_index;
  logic [1:0]       lookup_pointer;
  logic             command_busy;
  logic             command_take;
  logic             lookup_take;
  logic [13:0]      chosen_page;

  // A requester stays masked from its grant until the cycle after its acknowledge, when it has dropped valid.
  assign command_take = command_valid & ~command_busy & clears_done & ~clearing;
  assign lookup_request = lookup_valid & ~lookup_busy & {BANKS{~clearing}};
  assign lookup_take = |lookup_request & ~command_take;

  round_robin u_lookup_pick (
    .request(lookup_request),
    .pointer(lookup_pointer),
    .grant(lookup_choice),
    .grant_index(lookup_index)
  );

  always_comb begin
    chosen_page = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen_page |= lookup_page[b] & {14{lookup_choice[b]}};
    end
  end

  // STAGE 1: SRAM ACCESS
  logic       access_valid;
  logic       access_write;
  logic       access_clear;
  logic       access_command;
  logic [1:0] access_bank;
  logic [8:0] access_row;
  logic [4:0] access_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_clear <= 1'b0;
      access_command <= 1'b0;
      access_bank <= '0;
      access_row <= '0;
      access_field <= '0;
      lookup_busy <= '0;
      lookup_pointer <= '0;
      command_busy <= 1'b0;
    end else begin
      access_valid <= clearing | command_take | lookup_take;
      access_write <= clearing | (command_take & command_write);
      access_clear <= clearing;
      access_command <= command_take;
      if (clearing) begin
        access_row <= clear_row;
      end else if (command_take) begin
        access_row <= command_row;
      end else if (lookup_take) begin
        access_row <= chosen_page[13:5];
        access_field <= chosen_page[4:0];
        access_bank <= lookup_index;
      end
      if (lookup_take) begin
        lookup_pointer <= lookup_index + 2'd1;
      end
      lookup_busy <= (lookup_busy | (lookup_take ? lookup_choice : '0)) & ~lookup_ack;
      command_busy <= (command_busy | command_take) & ~command_done;
    end
  end

  // SRAM
  logic [63:0] sram_rdata;

  sram_1p #(
    .WORDS(ROWS)
  ) u_sram (
    .clk(clk),
    .enable(access_valid),
    .write(access_write),
    .addr(access_row),
    .wdata(access_clear ? 64'd0 : command_wdata),
    .mask({64{1'b1}}),
    .rdata(sram_rdata)
  );

  // STAGE 2: READ DATA
  logic       result_lookup;
  logic       result_command;
  logic       result_read;
  logic [1:0] result_bank;
  logic [4:0] result_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_lookup <= 1'b0;
      result_command <= 1'b0;
      result_read <= 1'b0;
      result_bank <= '0;
      result_field <= '0;
    end else begin
      result_lookup <= access_valid & ~access_clear & ~access_command;
      result_command <= access_command;
      result_read <= access_command & ~access_write;
      result_bank <= access_bank;
      result_field <= access_field;
    end
  end

  // STAGE 3: ANSWERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_ack <= '0;
      lookup_value <= '0;
      command_done <= 1'b0;
    end else begin
      lookup_ack <= result_lookup ? BANKS'(1) << result_bank : '0;
      if (result_lookup) begin
        lookup_value <= sram_rdata[2*result_field +: 2];
      end
      command_done <= result_command;
    end
  end

  assign command_read_load = result_read;
  assign command_rdata = sram_rdata;

endmodule
