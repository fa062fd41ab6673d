// Bank pipeline with slot select, tag compare and update, and data SRAM access.
module bank_pipe
  import l2c_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,

  // NEXT REQUEST
  input  logic                next_valid,
  input  logic                next_replay,
  input  logic                next_op,
  input  logic [31:4]         next_addr,
  output logic                request_start,
  input  logic [1:0]          hold_core,
  input  logic [ID_W-1:0]     hold_id,
  input  logic [31:7]         hold_addr,
  input  logic [127:0]        hold_wdata,
  input  logic [1:0]          bank_index,

  // START CONDITIONS
  output logic [LINE_W-1:0]   probe_line,
  input  logic                probe_match,     // next request's line is in the write-back buffer
  input  logic                miss_busy,
  input  logic                snoop_busy,      // snoop jobs not yet enqueued
  input  logic                snoop_count_zero,
  input  logic                space_read,
  input  logic                space_write,
  input  logic                clear_active,
  input  logic [7:0]          clear_set,

  // WALKER OPERATIONS
  input  logic                walk_valid,
  input  logic                walk_scan,
  input  logic                walk_update,
  input  logic                walk_copy,
  input  logic [7:0]          walk_set,
  input  logic                walk_way,
  input  logic [LINE_W-1:0]   walk_line,
  input  tag_word_t           walk_word,
  input  logic                walker_in_set,
  output logic                walk_start,

  // MISS ENGINE OPERATIONS
  input  logic                miss_op_valid,
  input  logic                miss_op_copy,
  input  logic                miss_op_fill,
  input  logic                miss_op_way,
  input  logic [LINE_W-1:0]   miss_op_line,
  input  tag_word_t           miss_word,
  input  logic [127:0]        fill_row0,
  input  logic [127:0]        fill_row1,
  output logic                miss_op_start,

  // WRITE-BACK BUFFER ALLOCATION
  output logic                wbuf_alloc,
  output logic [LINE_W-1:0]   wbuf_alloc_line,
  input  logic [2:0]          wbuf_tail,

  // TAG SRAM
  output logic                tag_enable,
  output logic                tag_write,
  output logic [7:0]          tag_addr,
  output tag_word_t           tag_wdata,
  input  tag_word_t           tag_rdata,
  output tag_word_t           tag_word,        // set read by the last lookup or walker scan

  // DATA SRAMS
  output logic                data_enable,
  output logic                data_write,
  output logic [9:0]          data_addr,
  output logic [127:0]        data_wdata,

  // SLOT OUTCOME, ONE CYCLE AFTER THE COMPARE
  output logic                stop,            // miss, the request replays after the miss engine
  output logic                defer,           // write hit that snoops, answered once the count is zero
  output logic [1:0]          reserve,
  output logic [1:0]          release_beats,
  output logic                job_valid,
  output logic [LINE_W-1:0]   job_line,
  output logic [CORES-1:0]    job_mask,

  // BEATS AT THE CAPTURE REGISTER
  output logic                capture_enable,
  output logic                beat_valid,
  output logic                beat_zero,
  output logic                beat_last,
  output logic [1:0]          beat_core,
  output logic [ID_W-1:0]     beat_id,
  output logic                copy_valid,
  output logic [2:0]          copy_entry,
  output logic                copy_row
);

  // Select
  logic                slot_free;
  logic                outcome_block;
  logic                request_ok;
  logic                walk_continue;
  logic                select_miss;
  logic                select_walk;
  logic                select_request;
  logic                select_any;
  logic [7:0]          select_set;
  logic                select_copy;

  // Compare stage, loaded at the slot's first edge
  logic                c_valid;
  logic                c_lookup;
  logic                c_read;
  logic                c_write;
  logic                c_scan;
  logic                c_update;
  logic                c_copy;
  logic                c_fill;
  logic                c_from_miss;
  logic [7:0]          c_set;
  logic                c_way;
  logic                c_row;
  logic [2:0]          c_entry;

  // Second data access, loaded at the slot's second edge
  logic                s_row1;
  logic                s_write;
  logic                s_fill;
  logic                s_read_hit;
  logic                s_copy;
  logic [7:0]          s_set;
  logic                s_way;
  logic                s_row;
  logic [2:0]          s_entry;
  logic                s_access;

  // Compare
  logic [TAG_W-1:0]    request_tag;
  logic [CORES-1:0]    core_bit;
  logic [1:0]          way_hit;
  logic                hit;
  logic                way_other;
  logic [CORES-1:0]    snoop_mask;
  logic                snoop_any;
  tag_word_t           base_word;
  logic [CORES-1:0]    presence_next [2];
  logic [CORES-1:0]    other_holders [2];

  // Row descriptors, x while the row is on DOUT and y while it is in the capture register
  logic                x_rsp;
  logic                x_zero;
  logic                x_last;
  logic [1:0]          x_core;
  logic [ID_W-1:0]     x_id;
  logic                x_copy;
  logic [2:0]          x_entry;
  logic                x_row;

  // P0 SELECT
  // A new slot starts at most every other edge, and never in the cycle that follows a slot that
  // stopped, deferred or found holders, so that the outcome reaches the queue, miss engine and snoop unit first.
  assign slot_free = ~c_valid & ~clear_active;
  assign outcome_block = stop | defer | job_valid;
  assign probe_line = next_addr[31:5];

  assign request_ok = next_valid
                    & ~probe_match
                    & ~walker_in_set
                    & ~miss_busy
                    & ~snoop_busy
                    & ~outcome_block
                    & (next_op == OP_WRITE ? space_write & snoop_count_zero : space_read);

  assign walk_continue = walk_update | walk_copy;

  assign select_miss = slot_free & miss_op_valid;
  assign select_walk = slot_free
                     & ~miss_op_valid
                     & walk_valid
                     & ~outcome_block
                     & (walk_continue | ~(request_ok & next_replay));
  assign select_request = slot_free & ~miss_op_valid & ~select_walk & request_ok;
  assign select_any = select_miss | select_walk | select_request;

  assign request_start = select_request;
  assign walk_start = select_walk;
  assign miss_op_start = select_miss;

  always_comb begin
    if (select_request) begin
      select_set = next_addr[14:7];
    end else if (select_miss) begin
      select_set = hold_addr[14:7];
    end else begin
      select_set = walk_set;
    end
  end

  assign select_copy = (select_walk & walk_copy) | (select_miss & miss_op_copy);
  assign wbuf_alloc = select_copy;
  assign wbuf_alloc_line = select_miss ? miss_op_line : walk_line;

  always_comb begin
    if (!select_request) begin
      reserve = 2'd0;
    end else if (next_op == OP_WRITE) begin
      reserve = 2'd1;
    end else begin
      reserve = 2'd2;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_lookup <= 1'b0;
      c_read <= 1'b0;
      c_write <= 1'b0;
      c_scan <= 1'b0;
      c_update <= 1'b0;
      c_copy <= 1'b0;
      c_fill <= 1'b0;
      c_from_miss <= 1'b0;
      c_set <= 8'd0;
      c_way <= 1'b0;
      c_row <= 1'b0;
      c_entry <= 3'd0;
    end else begin
      c_valid <= select_any;
      c_lookup <= select_request;
      c_read <= select_request & (next_op == OP_READ);
      c_write <= select_request & (next_op == OP_WRITE);
      c_scan <= select_walk & walk_scan;
      c_update <= (select_walk & walk_update) | (select_miss & miss_op_fill);
      c_copy <= select_copy;
      c_fill <= select_miss & miss_op_fill;
      c_from_miss <= select_miss;
      if (select_any) begin
        c_set <= select_set;
        c_way <= select_miss ? miss_op_way : walk_way;
        c_row <= select_request & (next_op == OP_WRITE) & next_addr[4];
        c_entry <= wbuf_tail;
      end
    end
  end

  // P2 COMPARE
  // This cycle starts 5.7 ns late with the tag DOUT. Only the way compare and one gate after it stand
  // between DOUT and the data SRAM way bit and the tag DIN. Everything else is registered. A way hits
  // only in a lookup, so the hit needs no further qualifier.
  assign request_tag = hold_addr[31:15];
  assign core_bit = CORES'(1) << hold_core;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic coherent;

    assign way_hit[w] = c_lookup & tag_rdata.way[w].valid & (tag_rdata.way[w].tag == request_tag);
    assign coherent = tag_rdata.way[w].mode == MODE_COHERENT;

    // A read leaves the reader alone in presence, a write keeps the writer if it held the line
    assign presence_next[w] = c_read ? ({CORES{coherent}} & core_bit) : (tag_rdata.way[w].presence & core_bit);
    assign other_holders[w] = tag_rdata.way[w].presence & ~core_bit;
  end

  assign hit = |way_hit;

  // Other holders of each way are found beside the compare and only then picked by the hit
  assign snoop_mask = ({CORES{way_hit[0]}} & other_holders[0]) | ({CORES{way_hit[1]}} & other_holders[1]);
  assign snoop_any = (way_hit[0] & (other_holders[0] != '0)) | (way_hit[1] & (other_holders[1] != '0));

  // TAG SRAM
  // A lookup writes its updated set back at the slot's second edge, so the next slot reads it without a bypass.

  always_comb begin
    if (clear_active) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = clear_set;
    end else if (c_valid) begin
      tag_enable = c_lookup | c_update;
      tag_write = 1'b1;
      tag_addr = c_set;
    end else begin
      tag_enable = (select_request | (select_walk & walk_scan));
      tag_write = 1'b0;
      tag_addr = select_set;
    end
  end

  // Base word without a hit, then the hit way's fields
  always_comb begin
    if (c_lookup) begin
      base_word = tag_rdata;
    end else if (clear_active) begin
      base_word = '0;
    end else if (c_from_miss) begin
      base_word = miss_word;
    end else begin
      base_word = walk_word;
    end
  end

  always_comb begin
    tag_wdata = base_word;
    tag_wdata.spare = '0;
    tag_wdata.replace = way_hit[0] | (base_word.replace & ~way_hit[1]);
    for (int w = 0; w < 2; w++) begin
      tag_wdata.way[w].dirty = base_word.way[w].dirty | (way_hit[w] & c_write);
      tag_wdata.way[w].presence = way_hit[w] ? presence_next[w] : base_word.way[w].presence;
    end
  end

  always_ff @(posedge clk_core) begin
    if (c_lookup | c_scan) begin
      tag_word <= tag_rdata;
    end
  end

  // DATA SRAMS
  // Row 0 is read or filled at the slot's second edge, and row 1 or a write hit's row at the edge after,
  // which no other slot uses. A write miss therefore never reaches the macros, the byte mask stays all ones,
  // and the compare drives only the way bit of the address. The data SRAMs are enabled on every lookup.
  // The compare and the second access never share a cycle, so the way bit is the hit way or a registered way.
  assign s_access = s_row1 | s_write;
  assign way_other = s_access ? s_way : (~c_lookup & c_way);

  always_comb begin
    if (s_access) begin
      data_enable = 1'b1;
      data_write = s_fill | s_write;
      data_addr = {s_set, way_other, s_row};
    end else begin
      data_enable = c_valid & (c_lookup | c_copy | c_fill);
      data_write = c_fill;
      data_addr = {c_set, way_hit[1] | way_other, 1'b0};
    end
  end

  always_comb begin
    if (s_write) begin
      data_wdata = hold_wdata;
    end else if (s_row1) begin
      data_wdata = fill_row1;
    end else begin
      data_wdata = fill_row0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s_row1 <= 1'b0;
      s_write <= 1'b0;
      s_fill <= 1'b0;
      s_read_hit <= 1'b0;
      s_copy <= 1'b0;
      s_set <= 8'd0;
      s_way <= 1'b0;
      s_row <= 1'b0;
      s_entry <= 3'd0;
    end else begin
      s_row1 <= c_valid & ((c_read & hit) | c_copy | c_fill);
      s_write <= c_write & hit;
      s_fill <= c_valid & c_fill;
      s_read_hit <= c_valid & c_read & hit;
      s_copy <= c_valid & c_copy;
      if (c_valid) begin
        s_set <= c_set;
        s_way <= way_hit[1] | (~c_lookup & c_way);
        s_row <= ~c_write | c_row;
        s_entry <= c_entry;
      end
    end
  end

  // SLOT OUTCOME
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b0;
      defer <= 1'b0;
      release_beats <= 2'd0;
      job_valid <= 1'b0;
      job_mask <= '0;
      job_line <= '0;
    end else begin
      stop <= c_lookup & ~hit;
      defer <= c_write & hit & snoop_any;
      if (c_read & ~hit) begin
        release_beats <= 2'd2;
      end else if (c_write & (~hit | snoop_any)) begin
        release_beats <= 2'd1;
      end else begin
        release_beats <= 2'd0;
      end
      job_valid <= c_lookup & hit & snoop_any;
      job_mask <= snoop_mask;
      if (c_lookup) begin
        job_line <= {request_tag, c_set, bank_index};
      end
    end
  end

  // ROW DESCRIPTORS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      x_rsp <= 1'b0;
      x_zero <= 1'b0;
      x_last <= 1'b0;
      x_core <= 2'd0;
      x_id <= '0;
      x_copy <= 1'b0;
      x_entry <= 3'd0;
      x_row <= 1'b0;
    end else if (c_valid) begin
      x_rsp <= c_lookup & hit & ~(c_write & snoop_any);
      x_zero <= c_write;
      x_last <= c_write;
      x_core <= hold_core;
      x_id <= hold_id;
      x_copy <= c_copy;
      x_entry <= c_entry;
      x_row <= 1'b0;
    end else begin
      x_rsp <= s_read_hit;
      x_zero <= 1'b0;
      x_last <= 1'b1;
      x_copy <= s_copy;
      x_entry <= s_entry;
      x_row <= 1'b1;
    end
  end

  assign capture_enable = (x_rsp & ~x_zero) | x_copy;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_zero <= 1'b0;
      beat_last <= 1'b0;
      beat_core <= 2'd0;
      beat_id <= '0;
      copy_valid <= 1'b0;
      copy_entry <= 3'd0;
      copy_row <= 1'b0;
    end else begin
      beat_valid <= x_rsp;
      beat_zero <= x_zero;
      beat_last <= x_last;
      beat_core <= x_core;
      beat_id <= x_id;
      copy_valid <= x_copy;
      copy_entry <= x_entry;
      copy_row <= x_row;
    end
  end

endmodule
