// One bank of the L2: 256 sets of two 32-byte ways, with its miss engine, write-back buffer and flush walker.
module l2c_bank
  import l2c_pkg::*;
#(
  parameter int WB_ENTRIES = 6
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // REQUESTS FROM THE CROSSBAR
  input  logic         req_valid,
  output logic         req_ready,        // registered
  input  logic [1:0]   req_core,
  input  logic         req_op,
  input  logic [3:0]   req_id,
  input  logic [31:0]  req_addr,
  input  logic [127:0] req_wdata,

  // RESPONSE AND SNOOP LANE
  output logic         rsp_valid,        // message offered, held unchanged until taken
  output logic [1:0]   rsp_core,
  output logic         rsp_snoop,        // snoop message, address in rsp_data[31:0]
  output logic         rsp_last,         // last beat of a response
  output logic [3:0]   rsp_id,
  output logic [127:0] rsp_data,
  input  logic [3:0]   rsp_credit,       // core port c takes the offered message at this edge

  // MODE LOOKUP
  output logic         mode_valid,       // held with mode_page until mode_ack
  output logic [13:0]  mode_page,
  input  logic         mode_ack,
  input  logic [1:0]   mode_value,

  // MEMORY READS
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [31:0]  rd_addr,          // line address
  input  logic         rd_data_valid,
  input  logic         rd_data_last,
  input  logic [127:0] rd_data,          // shared by all banks

  // WRITE-BACKS AND UNCACHED WRITES
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic         wb_uncached,      // one beat of 16 bytes at wb_addr[4]
  output logic         wb_last,
  output logic [31:0]  wb_addr,
  output logic [127:0] wb_data,
  input  logic         wb_done,          // B of this bank's uncached write

  // SNOOP ACKNOWLEDGES
  input  logic [3:0]   ack_valid,        // one pulse per acknowledged snoop of this bank, by core

  // FLUSH
  input  logic         flush_start,
  input  logic         flush_clean,
  input  logic [26:0]  flush_base,       // first line address of the region
  input  logic [26:0]  flush_limit,      // last line address of the region
  input  logic [8:0]   flush_window,     // sets per window, 1 to 256
  output logic         flush_done,
  output logic         flush_clear_done, // tag clear after reset finished

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // UNIT CONNECTIONS
  bank_request_t       hold;
  logic [1:0]          bank_index;
  logic                next_valid;
  logic                next_replay;
  logic                next_op;
  logic [31:4]         next_addr;
  logic                request_start;
  logic                queue_waiting;

  logic [LINE_W-1:0]   probe_line;
  logic                probe_match;
  logic                wbuf_alloc;
  logic [LINE_W-1:0]   wbuf_alloc_line;
  logic [2:0]          wbuf_tail;
  logic                wbuf_free_one;
  logic                wbuf_empty;
  logic                uncached_valid;
  logic [31:4]         uncached_addr;
  logic [127:0]        uncached_data;
  logic                uncached_taken;

  logic                tag_enable;
  logic                tag_write;
  logic [7:0]          tag_addr;
  tag_word_t           tag_wdata;
  tag_word_t           tag_rdata;
  tag_word_t           tag_word;
  logic                data_enable;
  logic                data_write;
  logic [9:0]          data_addr;
  logic [127:0]        data_wdata;
  logic [127:0]        data_rdata;

  logic                stop;
  logic                defer;
  logic [1:0]          reserve;
  logic [1:0]          release_beats;
  logic                space_read;
  logic                space_write;
  logic                pipe_job_valid;
  logic [LINE_W-1:0]   pipe_job_line;
  logic [CORES-1:0]    pipe_job_mask;
  logic                capture_enable;
  logic [127:0]        capture;
  logic                beat_valid;
  logic                beat_zero;
  logic                beat_last;
  logic [1:0]          beat_core;
  logic [ID_W-1:0]     beat_id;
  logic                copy_valid;
  logic [2:0]          copy_entry;
  logic                copy_row;

  logic                miss_busy;
  logic                retire;
  logic                miss_op_valid;
  logic                miss_op_copy;
  logic                miss_op_fill;
  logic                miss_op_way;
  logic [LINE_W-1:0]   miss_op_line;
  tag_word_t           miss_word;
  logic                miss_op_start;
  logic [127:0]        fill_row0;
  logic [127:0]        fill_row1;
  logic                miss_job_valid;
  logic [LINE_W-1:0]   miss_job_line;
  logic [CORES-1:0]    miss_job_mask;
  logic                miss_message_valid;
  lane_message_t       miss_message;
  logic                miss_message_ready;

  logic                clear_active;
  logic [7:0]          clear_set;
  logic                walk_valid;
  logic                walk_scan;
  logic                walk_update;
  logic                walk_copy;
  logic [7:0]          walk_set;
  logic                walk_way;
  logic [LINE_W-1:0]   walk_line;
  tag_word_t           walk_word;
  logic                walk_start;
  logic                walker_in_set;
  logic                walk_job0_valid;
  logic [LINE_W-1:0]   walk_job0_line;
  logic [CORES-1:0]    walk_job0_mask;
  logic                walk_job1_valid;
  logic [LINE_W-1:0]   walk_job1_line;
  logic [CORES-1:0]    walk_job1_mask;

  logic                snoop_load0_valid;
  logic [LINE_W-1:0]   snoop_load0_line;
  logic [CORES-1:0]    snoop_load0_mask;
  logic                snoop_busy;
  logic                snoop_count_zero;
  logic                snoop_idle;
  logic                snoop_message_valid;
  lane_message_t       snoop_message;
  logic                snoop_message_ready;

  // SCAN
  // Chains are stitched in the netlist.
  assign scan_out = 4'd0;

  // QUEUE
  bank_queue u_queue (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .enable(flush_clear_done),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_core(req_core),
    .req_op(req_op),
    .req_id(req_id),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .next_valid(next_valid),
    .next_replay(next_replay),
    .next_op(next_op),
    .next_addr(next_addr),
    .start(request_start),
    .stop(stop),
    .retire(retire),
    .hold(hold),
    .waiting(queue_waiting),
    .bank_index(bank_index)
  );

  // PIPELINE
  bank_pipe u_pipe (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .next_valid(next_valid),
    .next_replay(next_replay),
    .next_op(next_op),
    .next_addr(next_addr),
    .request_start(request_start),
    .hold_core(hold.core),
    .hold_id(hold.id),
    .hold_addr(hold.addr[31:7]),
    .hold_wdata(hold.wdata),
    .bank_index(bank_index),
    .probe_line(probe_line),
    .probe_match(probe_match),
    .miss_busy(miss_busy),
    .snoop_busy(snoop_busy),
    .snoop_count_zero(snoop_count_zero),
    .space_read(space_read),
    .space_write(space_write),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .walk_valid(walk_valid),
    .walk_scan(walk_scan),
    .walk_update(walk_update),
    .walk_copy(walk_copy),
    .walk_set(walk_set),
    .walk_way(walk_way),
    .walk_line(walk_line),
    .walk_word(walk_word),
    .walker_in_set(walker_in_set),
    .walk_start(walk_start),
    .miss_op_valid(miss_op_valid),
    .miss_op_copy(miss_op_copy),
    .miss_op_fill(miss_op_fill),
    .miss_op_way(miss_op_way),
    .miss_op_line(miss_op_line),
    .miss_word(miss_word),
    .fill_row0(fill_row0),
    .fill_row1(fill_row1),
    .miss_op_start(miss_op_start),
    .wbuf_alloc(wbuf_alloc),
    .wbuf_alloc_line(wbuf_alloc_line),
    .wbuf_tail(wbuf_tail),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .tag_word(tag_word),
    .data_enable(data_enable),
    .data_write(data_write),
    .data_addr(data_addr),
    .data_wdata(data_wdata),
    .stop(stop),
    .defer(defer),
    .reserve(reserve),
    .release_beats(release_beats),
    .job_valid(pipe_job_valid),
    .job_line(pipe_job_line),
    .job_mask(pipe_job_mask),
    .capture_enable(capture_enable),
    .beat_valid(beat_valid),
    .beat_zero(beat_zero),
    .beat_last(beat_last),
    .beat_core(beat_core),
    .beat_id(beat_id),
    .copy_valid(copy_valid),
    .copy_entry(copy_entry),
    .copy_row(copy_row)
  );

  // SRAMS
  sram_1p #(
    .WORDS(256)
  ) u_tag (
    .clk(clk_core),
    .enable(tag_enable),
    .write(tag_write),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .mask('1),
    .rdata(tag_rdata)
  );

  sram_1p #(
    .WORDS(1024)
  ) u_data_low (
    .clk(clk_core),
    .enable(data_enable),
    .write(data_write),
    .addr(data_addr),
    .wdata(data_wdata[63:0]),
    .mask('1),
    .rdata(data_rdata[63:0])
  );

  sram_1p #(
    .WORDS(1024)
  ) u_data_high (
    .clk(clk_core),
    .enable(data_enable),
    .write(data_write),
    .addr(data_addr),
    .wdata(data_wdata[127:64]),
    .mask('1),
    .rdata(data_rdata[127:64])
  );

  // MISS ENGINE
  bank_miss u_miss (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .start_miss(stop),
    .start_defer(defer),
    .hold(hold),
    .tag_word(tag_word),
    .bank_index(bank_index),
    .busy(miss_busy),
    .retire(retire),
    .mode_valid(mode_valid),
    .mode_page(mode_page),
    .mode_ack(mode_ack),
    .mode_value(mode_value),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_data_valid(rd_data_valid),
    .rd_data_last(rd_data_last),
    .rd_data(rd_data),
    .fill_row0(fill_row0),
    .fill_row1(fill_row1),
    .wbuf_free_one(wbuf_free_one),
    .uncached_valid(uncached_valid),
    .uncached_addr(uncached_addr),
    .uncached_data(uncached_data),
    .uncached_taken(uncached_taken),
    .wb_done(wb_done),
    .op_valid(miss_op_valid),
    .op_copy(miss_op_copy),
    .op_fill(miss_op_fill),
    .op_way(miss_op_way),
    .op_line(miss_op_line),
    .op_word(miss_word),
    .op_start(miss_op_start),
    .job_valid(miss_job_valid),
    .job_line(miss_job_line),
    .job_mask(miss_job_mask),
    .snoop_idle(snoop_idle),
    .message_valid(miss_message_valid),
    .message(miss_message),
    .message_ready(miss_message_ready)
  );

  // WRITE-BACK BUFFER
  bank_wbuf #(
    .WB_ENTRIES(WB_ENTRIES)
  ) u_wbuf (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .alloc(wbuf_alloc),
    .alloc_line(wbuf_alloc_line),
    .tail(wbuf_tail),
    .row_write(copy_valid),
    .row_entry(copy_entry),
    .row_select(copy_row),
    .row_data(capture),
    .probe_line(probe_line),
    .probe_match(probe_match),
    .free_one(wbuf_free_one),
    .empty(wbuf_empty),
    .uncached_valid(uncached_valid),
    .uncached_addr(uncached_addr),
    .uncached_data(uncached_data),
    .uncached_taken(uncached_taken),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_uncached(wb_uncached),
    .wb_last(wb_last),
    .wb_addr(wb_addr),
    .wb_data(wb_data)
  );

  // FLUSH WALKER AND TAG CLEAR
  bank_walker u_walker (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .flush_start(flush_start),
    .flush_clean(flush_clean),
    .flush_base(flush_base),
    .flush_limit(flush_limit),
    .flush_window(flush_window),
    .flush_done(flush_done),
    .flush_clear_done(flush_clear_done),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .bank_index(bank_index),
    .queue_waiting(queue_waiting),
    .request_started(request_start),
    .wbuf_free_one(wbuf_free_one),
    .wbuf_empty(wbuf_empty),
    .miss_busy(miss_busy),
    .snoop_busy(snoop_busy),
    .snoop_idle(snoop_idle),
    .tag_word(tag_word),
    .op_valid(walk_valid),
    .op_scan(walk_scan),
    .op_update(walk_update),
    .op_copy(walk_copy),
    .op_set(walk_set),
    .op_way(walk_way),
    .op_line(walk_line),
    .op_word(walk_word),
    .op_start(walk_start),
    .in_set(walker_in_set),
    .job0_valid(walk_job0_valid),
    .job0_line(walk_job0_line),
    .job0_mask(walk_job0_mask),
    .job1_valid(walk_job1_valid),
    .job1_line(walk_job1_line),
    .job1_mask(walk_job1_mask)
  );

  // SNOOPS
  // The pipe, the miss engine and the walker load jobs in cycles that never coincide.
  always_comb begin
    if (pipe_job_valid) begin
      snoop_load0_valid = 1'b1;
      snoop_load0_line = pipe_job_line;
      snoop_load0_mask = pipe_job_mask;
    end else if (miss_job_valid) begin
      snoop_load0_valid = 1'b1;
      snoop_load0_line = miss_job_line;
      snoop_load0_mask = miss_job_mask;
    end else begin
      snoop_load0_valid = walk_job0_valid;
      snoop_load0_line = walk_job0_line;
      snoop_load0_mask = walk_job0_mask;
    end
  end

  bank_snoop u_snoop (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .load0_valid(snoop_load0_valid),
    .load0_line(snoop_load0_line),
    .load0_mask(snoop_load0_mask),
    .load1_valid(walk_job1_valid),
    .load1_line(walk_job1_line),
    .load1_mask(walk_job1_mask),
    .message_valid(snoop_message_valid),
    .message(snoop_message),
    .message_ready(snoop_message_ready),
    .ack_valid(ack_valid),
    .busy(snoop_busy),
    .count_zero(snoop_count_zero),
    .idle(snoop_idle)
  );

  // RESPONSE LANE
  bank_rsp u_rsp (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .data_rdata(data_rdata),
    .capture_enable(capture_enable),
    .capture(capture),
    .beat_valid(beat_valid),
    .beat_zero(beat_zero),
    .beat_last(beat_last),
    .beat_core(beat_core),
    .beat_id(beat_id),
    .reserve(reserve),
    .release_beats(release_beats),
    .space_read(space_read),
    .space_write(space_write),
    .miss_valid(miss_message_valid),
    .miss_message(miss_message),
    .miss_ready(miss_message_ready),
    .snoop_valid(snoop_message_valid),
    .snoop_message(snoop_message),
    .snoop_ready(snoop_message_ready),
    .rsp_valid(rsp_valid),
    .rsp_core(rsp_core),
    .rsp_snoop(rsp_snoop),
    .rsp_last(rsp_last),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit)
  );

endmodule
