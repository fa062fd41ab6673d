// Round-robin pick of one of four requesters, searching from the pointer upward.
module round_robin (
  input  logic [3:0] request,
  input  logic [1:0] pointer,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  always_comb begin
    grant = '0;
    grant_index = pointer;
    for (int step = 3; step >= 0; step--) begin
      if (request[pointer + 2'(step)]) begin
        grant = '0;
        grant[pointer + 2'(step)] = 1'b1;
        grant_index = pointer + 2'(step);
      end
    end
  end

endmodule
