module mutant_check #(
  parameter int WIDTH = 1
) (
  input logic             clk_core,
  input logic             rst_n,
  input logic [WIDTH-1:0] original,
  input logic [WIDTH-1:0] mutant
);

  logic started = 1'b0;

  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  // Reset is held in the first cycle and free after it, so the proof covers a reset at any time.
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      assert (mutant == original);
    end
  end

endmodule
