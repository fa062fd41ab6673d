// Response lane of a bank with data capture, response FIFO and the output register that the core ports take from.
module bank_rsp
  import l2c_pkg::*;
#(
  parameter int DEPTH = RSP_FIFO_DEPTH
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_mode,

  // DATA SRAM OUTPUT
  input  logic [127:0]        data_rdata,
  input  logic                capture_enable,
  output logic [127:0]        capture,

  // PIPE BEATS
  input  logic                beat_valid,
  input  logic                beat_zero,
  input  logic                beat_last,
  input  logic [1:0]          beat_core,
  input  logic [ID_W-1:0]     beat_id,

  // SPACE
  input  logic [1:0]          reserve,
  input  logic [1:0]          release_beats,
  output logic                space_read,
  output logic                space_write,

  // MISS ENGINE MESSAGES
  input  logic                miss_valid,
  input  lane_message_t       miss_message,
  output logic                miss_ready,

  // SNOOP MESSAGES
  input  logic                snoop_valid,
  input  lane_message_t       snoop_message,
  output logic                snoop_ready,

  // LANE
  output logic                rsp_valid,
  output logic [1:0]          rsp_core,
  output logic                rsp_snoop,
  output logic                rsp_last,
  output logic [3:0]          rsp_id,
  output logic [127:0]        rsp_data,
  input  logic [CORES-1:0]    rsp_credit
);

  // The output register holds one of the DEPTH beats, so the FIFO behind it has one entry less.
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int ENTRY_COUNT_W = $clog2(ENTRIES + 1);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                     capture_clk;
  logic [COUNT_W-1:0]       committed;
  logic [COUNT_W-1:0]       committed_kept;
  logic                     side_ok;
  logic                     side_write;
  logic                     in_valid;
  lane_message_t            in_message;
  lane_message_t            beat_message;
  logic [POINTER_W-1:0]     write_pointer;
  logic [POINTER_W-1:0]     read_pointer;
  logic [ENTRY_COUNT_W-1:0] fifo_count;
  logic                     fifo_empty;
  logic                     push;
  logic                     pop;
  lane_message_t            fifo [ENTRIES];
  logic [ENTRIES-1:0]       entry_load;
  logic [ENTRIES-1:0]       entry_clk;
  lane_message_t            next_message;
  logic                     next_valid;
  logic                     taken;
  logic                     load;
  logic                     output_load;
  logic                     output_clk;

  // CAPTURE
  // Plain flops straight at DOUT, which leaves only 1.4 ns after the macro's 8.1 ns clock to output.
  clock_gate u_gate_capture (
    .clk(clk_core),
    .enable(capture_enable),
    .test_enable(scan_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= data_rdata;
  end

  // INCOMING MESSAGE
  // Pipe beats have fixed slots. Miss engine and snoop messages take a cycle without a beat and need room,
  // since they hold no reservation.
  assign beat_message.core = beat_core;
  assign beat_message.snoop = 1'b0;
  assign beat_message.last = beat_last;
  assign beat_message.id = beat_id;
  assign beat_message.data = beat_zero ? '0 : capture;

  // The miss engine offers an uncached read's second beat right after its first, and while the engine is busy
  // no pipe beat, reservation or snoop comes between them. When the lane is full the first take makes room,
  // long before the first beat reaches the output register. So the second beat is always next behind it.
  assign side_ok = ~beat_valid & (committed < COUNT_W'(DEPTH)) & (reserve == 2'd0);
  assign miss_ready = side_ok;
  assign snoop_ready = side_ok & ~miss_valid;
  assign side_write = (miss_valid & miss_ready) | (snoop_valid & snoop_ready);

  always_comb begin
    if (beat_valid) begin
      in_message = beat_message;
    end else if (miss_valid) begin
      in_message = miss_message;
    end else begin
      in_message = snoop_message;
    end
  end

  assign in_valid = beat_valid | side_write;

  // TAKE
  // Core port c raises rsp_credit[c] late in the cycle in which it takes the offered message. It only
  // chooses between holding the output register and loading the next message, which is formed from
  // registered state alone.
  assign taken = |rsp_credit;
  assign load = ~rsp_valid | taken;

  // SPACE
  // Committed counts the output register, the FIFO entries and the beats reserved by reads and writes in
  // the pipe. Each take returns one.
  assign committed_kept = committed + COUNT_W'(reserve) - COUNT_W'(release_beats) + COUNT_W'(side_write);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= taken ? committed_kept - 1'b1 : committed_kept;
    end
  end

  assign space_read = committed <= COUNT_W'(DEPTH - 2);
  assign space_write = committed <= COUNT_W'(DEPTH - 1);

  // FIFO
  // The entry at the write pointer is written with every incoming message, so its clock gate does not
  // wait for the take. The pointer moves only when the message does not go straight to the output register.
  assign fifo_empty = fifo_count == '0;
  assign push = in_valid & ~(fifo_empty & load);
  assign pop = ~fifo_empty & load;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_load[e] = in_valid & (write_pointer == POINTER_W'(e));

    clock_gate u_gate (
      .clk(clk_core),
      .enable(entry_load[e]),
      .test_enable(scan_mode),
      .gated_clk(entry_clk[e])
    );

    lane_message_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= in_message;
    end

    assign fifo[e] = stored;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + ENTRY_COUNT_W'(push) - ENTRY_COUNT_W'(pop);
    end
  end

  // OUTPUT REGISTER
  // An empty FIFO is bypassed, so a beat captured at one edge is offered from the next.
  assign next_message = fifo_empty ? in_message : fifo[read_pointer];
  assign next_valid = ~fifo_empty | in_valid;
  assign output_load = load & next_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= next_valid | ~load;
    end
  end

  clock_gate u_gate_output (
    .clk(clk_core),
    .enable(output_load),
    .test_enable(scan_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_core <= 2'd0;
      rsp_snoop <= 1'b0;
      rsp_last <= 1'b0;
      rsp_id <= '0;
    end else begin
      rsp_core <= next_message.core;
      rsp_snoop <= next_message.snoop;
      rsp_last <= next_message.last;
      rsp_id <= next_message.id;
    end
  end

  always_ff @(posedge output_clk) begin
    rsp_data <= next_message.data;
  end

endmodule
