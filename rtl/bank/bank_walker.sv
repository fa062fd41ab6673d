// Flush walker with its window count, and the tag clear after reset.
module bank_walker
  import l2c_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,

  // FLUSH CONTROL
  input  logic                flush_start,
  input  logic                flush_clean,
  input  logic [26:0]         flush_base,
  input  logic [26:0]         flush_limit,
  input  logic [8:0]          flush_window,
  output logic                flush_done,
  output logic                flush_clear_done,

  // TAG CLEAR
  output logic                clear_active,
  output logic [7:0]          clear_set,

  // BANK STATE
  input  logic [1:0]          bank_index,
  input  logic                queue_waiting,
  input  logic                request_started,
  input  logic                wbuf_free_one,
  input  logic                wbuf_empty,
  input  logic                miss_busy,
  input  logic                snoop_busy,
  input  logic                snoop_idle,
  input  tag_word_t           tag_word,

  // PIPE OPERATIONS
  output logic                op_valid,
  output logic                op_scan,
  output logic                op_update,
  output logic                op_copy,
  output logic [7:0]          op_set,
  output logic                op_way,
  output logic [LINE_W-1:0]   op_line,
  output tag_word_t           op_word,
  input  logic                op_start,
  output logic                in_set,

  // SNOOPS OF FLUSHED COHERENT LINES
  output logic                job0_valid,
  output logic [LINE_W-1:0]   job0_line,
  output logic [CORES-1:0]    job0_mask,
  output logic                job1_valid,
  output logic [LINE_W-1:0]   job1_line,
  output logic [CORES-1:0]    job1_mask
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    SETUP,
    SCAN,
    READ,
    DECIDE,
    UPDATE,
    COPY,
    FINISH,
    YIELD
  } state_t;

  state_t              state;
  logic                clean;
  logic [26:0]         base;
  logic [26:0]         limit;
  logic [8:0]          window;
  logic [7:0]          set;
  logic [8:0]          sets_left;
  logic [8:0]          window_left;
  logic [3:0]          yield_count;
  logic [24:0]         set_span;
  logic [8:0]          set_count;
  logic                region_empty;
  logic [LINE_W-1:0]   line [2];
  logic [1:0]          act;
  logic [1:0]          copy;
  logic                set_done;
  logic                window_done;

  // REGION
  // The set count follows the sets the region touches, so a region shorter than 32 KiB that starts
  // late in the set range still wraps over every set it reaches.
  assign region_empty = limit < base;
  assign set_span = limit[26:2] - base[26:2];
  assign set_count = (set_span >= 25'd255) ? 9'd256 : {1'b0, set_span[7:0]} + 9'd1;

  // WAYS OF THE SCANNED SET
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign line[w] = {tag_word.way[w].tag, set, bank_index};
    assign act[w] = tag_word.way[w].valid
                  & (line[w] >= base)
                  & (line[w] <= limit)
                  & (tag_word.way[w].dirty | clean);
    assign copy[w] = act[w] & tag_word.way[w].dirty;
  end

  always_comb begin
    op_word = tag_word;
    op_word.spare = '0;
    for (int w = 0; w < 2; w++) begin
      if (act[w]) begin
        op_word.way[w] = '0;
      end
    end
  end

  assign job0_valid = (state == DECIDE) & act[0] & (tag_word.way[0].presence != '0);
  assign job0_line = line[0];
  assign job0_mask = tag_word.way[0].presence;
  assign job1_valid = (state == DECIDE) & act[1] & (tag_word.way[1].presence != '0);
  assign job1_line = line[1];
  assign job1_mask = tag_word.way[1].presence;

  // OPERATIONS
  // A scan starts only with a free write-back entry and no snoop job pending, so the set's update
  // and first copy follow it at once. A second copy waits for an entry. Requests stay held until
  // the set is finished, which is the set lock.
  assign op_scan = state == SCAN;
  assign op_update = (state == DECIDE) | (state == UPDATE);
  assign op_copy = (op_update & (copy != 2'b00)) | (state == COPY);
  assign op_set = set;
  assign op_way = (state == COPY) | ~copy[0];
  assign op_line = line[op_way];

  always_comb begin
    case (state)
      SCAN: op_valid = wbuf_free_one & ~snoop_busy & ~miss_busy;
      DECIDE: op_valid = act != 2'b00;
      UPDATE: op_valid = 1'b1;
      COPY: op_valid = wbuf_free_one;
      default: op_valid = 1'b0;
    endcase
  end

  assign in_set = (state == READ) | (state == DECIDE) | (state == UPDATE) | (state == COPY) | (state == FINISH);

  // The update slot forms its word from the set register in its compare cycle, so the set
  // advances only after that cycle.
  assign set_done = ((state == DECIDE) & (act == 2'b00))
                  | (state == FINISH)
                  | ((state == COPY) & op_start);
  assign window_done = window_left == 9'd1;

  // STATE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_set <= 8'd0;
      flush_clear_done <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          clear_set <= clear_set + 8'd1;
          if (clear_set == 8'd255) begin
            state <= IDLE;
            flush_clear_done <= 1'b1;
          end
        end
        IDLE: begin
          if (flush_start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= region_empty ? IDLE : SCAN;
        end
        SCAN: begin
          if (op_start) begin
            state <= READ;
          end
        end
        READ: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (op_start) begin
            state <= (copy == 2'b11) ? COPY : FINISH;
          end else if (act != 2'b00) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (op_start) begin
            state <= (copy == 2'b11) ? COPY : FINISH;
          end
        end
        YIELD: begin
          if (~queue_waiting | (yield_count == 4'd8)) begin
            state <= SCAN;
          end
        end
        default: begin
        end
      endcase
      if (set_done) begin
        if (sets_left == 9'd1) begin
          state <= IDLE;
        end else if (window_done) begin
          state <= YIELD;
        end else begin
          state <= SCAN;
        end
      end
    end
  end

  // REGION AND COUNTERS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      clean <= 1'b0;
      base <= '0;
      limit <= '0;
      window <= 9'd1;
      set <= 8'd0;
      sets_left <= 9'd0;
      window_left <= 9'd0;
      yield_count <= 4'd0;
    end else begin
      if (state == IDLE & flush_start) begin
        clean <= flush_clean;
        base <= flush_base;
        limit <= flush_limit;
        if (flush_window == 9'd0) begin
          window <= 9'd1;
        end else if (flush_window > 9'd256) begin
          window <= 9'd256;
        end else begin
          window <= flush_window;
        end
      end
      if (state == SETUP) begin
        set <= base[9:2];
        sets_left <= set_count;
        window_left <= window;
      end else if (set_done) begin
        set <= set + 8'd1;
        sets_left <= sets_left - 9'd1;
        window_left <= window_done ? window : window_left - 9'd1;
      end
      if (state != YIELD) begin
        yield_count <= 4'd0;
      end else if (request_started) begin
        yield_count <= yield_count + 4'd1;
      end
    end
  end

  // FLUSH DONE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= ((state == IDLE & ~flush_start) | (state == CLEAR & clear_set == 8'd255)) & snoop_idle & wbuf_empty;
    end
  end

  assign clear_active = state == CLEAR;

endmodule
