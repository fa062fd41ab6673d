// Flush sequencer: starts the four walkers and reports done once banks and memory port are drained.
module flush_seq
  import l2c_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clears_done,
  input  logic             start_request,   // held until flush_start
  input  logic [BANKS-1:0] bank_done,
  input  logic             memory_idle,
  output logic             flush_start,
  output logic             busy,
  output logic             done
);

  logic             start;
  logic [BANKS-1:0] seen_low;
  logic             finished;
  logic             finished_before;

  assign start = start_request & clears_done & ~busy & ~flush_start;

  // Every bank must have dropped its done after the start before its done is believed.
  assign finished = &seen_low & &bank_done & memory_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      seen_low <= '0;
      finished_before <= 1'b0;
    end else begin
      flush_start <= start;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        seen_low <= '0;
        finished_before <= 1'b0;
      end else if (busy) begin
        seen_low <= seen_low | ~bank_done;
        finished_before <= finished;
        if (finished & finished_before) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
