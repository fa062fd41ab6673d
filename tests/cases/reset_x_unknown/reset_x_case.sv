// Request stage whose ready flag is a register without reset, loaded only while a request is offered.
module reset_x_case (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       in_ready,
  output logic       out_valid,
  output logic [7:0] out_data
);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      in_ready <= ~out_valid;
      out_data <= in_data;
    end
  end

endmodule
