// Snoop message issue and the count of snoops not yet acknowledged.
module bank_snoop
  import l2c_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,

  // JOBS, LOADED ONLY WHILE NONE IS PENDING
  input  logic                load0_valid,
  input  logic [LINE_W-1:0]   load0_line,
  input  logic [CORES-1:0]    load0_mask,
  input  logic                load1_valid,
  input  logic [LINE_W-1:0]   load1_line,
  input  logic [CORES-1:0]    load1_mask,

  // MESSAGES
  output logic                message_valid,
  output lane_message_t       message,
  input  logic                message_ready,

  // ACKNOWLEDGES
  input  logic [CORES-1:0]    ack_valid,

  output logic                busy,           // jobs not yet enqueued
  output logic                count_zero,
  output logic                idle            // no job and no snoop outstanding
);

  localparam int COUNT_W = 6;

  logic [1:0]              job_valid;
  logic [LINE_W-1:0]       job_line [2];
  logic [CORES-1:0]        job_mask [2];
  logic [1:0]              target;
  logic [CORES-1:0]        target_bit;
  logic                    issue;
  logic                    job_finished;
  logic [COUNT_W-1:0]      count;
  logic [2:0]              acknowledged;

  // TARGET CORE, LOWEST HOLDER FIRST
  always_comb begin
    target = 2'd0;
    for (int c = CORES - 1; c >= 0; c--) begin
      if (job_mask[0][c]) begin
        target = c[1:0];
      end
    end
  end

  assign target_bit = CORES'(1) << target;
  assign message_valid = job_valid[0];
  assign message.core = target;
  assign message.snoop = 1'b1;
  assign message.last = 1'b1;
  assign message.id = '0;
  assign message.data = {96'd0, job_line[0], 5'd0};

  assign issue = message_valid & message_ready;
  assign job_finished = issue & ((job_mask[0] & ~target_bit) == '0);

  // JOB QUEUE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 2'b00;
      job_mask[0] <= '0;
      job_mask[1] <= '0;
    end else if (load0_valid | load1_valid) begin
      job_valid <= {load0_valid & load1_valid, 1'b1};
      job_mask[0] <= load0_valid ? load0_mask : load1_mask;
      job_mask[1] <= load1_mask;
    end else if (job_finished) begin
      job_valid <= {1'b0, job_valid[1]};
      job_mask[0] <= job_mask[1];
    end else if (issue) begin
      job_mask[0] <= job_mask[0] & ~target_bit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load0_valid | load1_valid) begin
      job_line[0] <= load0_valid ? load0_line : load1_line;
      job_line[1] <= load1_line;
    end else if (job_finished) begin
      job_line[0] <= job_line[1];
    end
  end

  assign busy = |job_valid;

  // OUTSTANDING COUNT
  always_comb begin
    acknowledged = '0;
    for (int c = 0; c < CORES; c++) begin
      acknowledged = acknowledged + {2'd0, ack_valid[c]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(issue) - COUNT_W'(acknowledged);
    end
  end

  assign count_zero = count == '0;
  assign idle = ~busy & count_zero;

endmodule
