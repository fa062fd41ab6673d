// Single-port SRAM wrapper over the kit's 64-bit-wide macros.
module sram_1p #(
  parameter int WORDS = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [63:0]              wdata,
  input  logic [63:0]              mask,
  output logic [63:0]              rdata
);

  localparam int ADDR_BITS = $clog2(WORDS);

  // BIST port tied off
  logic [ADDR_BITS-1:0] bist_addr;
  logic [63:0]          bist_data;

  assign bist_addr = '0;
  assign bist_data = '0;

  // A_DLY is tied high as the macro's datasheet asks.
  if (WORDS == 256) begin : g_256
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_data), .A_BIST_BM(bist_data)
    );
  end else if (WORDS == 512) begin : g_512
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_data), .A_BIST_BM(bist_data)
    );
  end else begin : g_1024
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_data), .A_BIST_BM(bist_data)
    );
  end

endmodule
