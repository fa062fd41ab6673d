// Miss engine with mode lookup, victim choice, refill, uncached pass-through and deferred write answers.
module bank_miss
  import l2c_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_mode,

  // FROM THE PIPE
  input  logic                start_miss,
  input  logic                start_defer,
  input  bank_request_t       hold,
  input  tag_word_t           tag_word,
  input  logic [1:0]          bank_index,
  output logic                busy,
  output logic                retire,

  // MODE LOOKUP
  output logic                mode_valid,
  output logic [13:0]         mode_page,
  input  logic                mode_ack,
  input  logic [1:0]          mode_value,

  // MEMORY READS
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [31:0]         rd_addr,
  input  logic                rd_data_valid,
  input  logic                rd_data_last,
  input  logic [127:0]        rd_data,
  output logic [127:0]        fill_row0,
  output logic [127:0]        fill_row1,

  // WRITE-BACK BUFFER AND UNCACHED WRITES
  input  logic                wbuf_free_one,
  output logic                uncached_valid,
  output logic [31:4]         uncached_addr,
  output logic [127:0]        uncached_data,
  input  logic                uncached_taken,
  input  logic                wb_done,

  // PIPE OPERATIONS
  output logic                op_valid,
  output logic                op_copy,
  output logic                op_fill,
  output logic                op_way,
  output logic [LINE_W-1:0]   op_line,
  output tag_word_t           op_word,
  input  logic                op_start,

  // VICTIM SNOOPS
  output logic                job_valid,
  output logic [LINE_W-1:0]   job_line,
  output logic [CORES-1:0]    job_mask,
  input  logic                snoop_idle,

  // ANSWERS
  output logic                message_valid,
  output lane_message_t       message,
  input  logic                message_ready
);

  typedef enum logic [3:0] {
    IDLE,
    MODE,
    CACHE,
    UNCACHED_READ,
    UNCACHED_BEAT0,
    UNCACHED_BEAT1,
    UNCACHED_WRITE,
    UNCACHED_WAIT,
    ANSWER,
    DEFER
  } state_t;

  state_t              state;
  state_t              uncached_state;
  logic [1:0]          mode;
  logic                cache_first;
  logic                evict_pending;
  logic                fill_ready;
  logic                enter_cache;
  logic                enter_uncached;
  logic                victim_way;
  logic [TAG_W-1:0]    victim_tag;
  logic                victim_valid;
  logic                victim_dirty;
  logic [CORES-1:0]    victim_presence;
  logic                row0_load;
  logic                row1_load;
  logic                row0_clk;
  logic                row1_clk;

  // VICTIM
  // The set was read by the missing lookup and no slot has touched it since.
  always_comb begin
    if (!tag_word.way[0].valid) begin
      victim_way = 1'b0;
    end else if (!tag_word.way[1].valid) begin
      victim_way = 1'b1;
    end else begin
      victim_way = tag_word.replace;
    end
  end

  assign victim_tag = tag_word.way[victim_way].tag;
  assign victim_valid = tag_word.way[victim_way].valid;
  assign victim_dirty = tag_word.way[victim_way].dirty;
  assign victim_presence = tag_word.way[victim_way].presence;

  always_comb begin
    op_word = tag_word;
    op_word.spare = '0;
    op_word.replace = ~victim_way;
    op_word.way[victim_way].tag = hold.addr[31:15];
    op_word.way[victim_way].valid = 1'b1;
    op_word.way[victim_way].dirty = 1'b0;
    op_word.way[victim_way].mode = mode;
    op_word.way[victim_way].presence = '0;
  end

  assign op_way = victim_way;
  assign op_line = {victim_tag, hold.addr[14:7], bank_index};
  assign op_copy = evict_pending;
  assign op_fill = ~evict_pending;
  assign op_valid = (state == CACHE) & (evict_pending ? wbuf_free_one : fill_ready & ~rd_valid);

  assign job_valid = cache_first & victim_valid & (victim_presence != '0);
  assign job_line = op_line;
  assign job_mask = victim_presence;

  // STATE
  assign uncached_state = (hold.op == OP_WRITE) ? UNCACHED_WRITE : UNCACHED_READ;
  assign enter_uncached = (state == IDLE & start_miss & addr_outside_table({hold.addr, 4'd0}))
                        | (state == MODE & mode_ack & (mode_value == MODE_UNCACHED | mode_value == MODE_RESERVED));
  assign enter_cache = state == MODE & mode_ack & (mode_value == MODE_PRIVATE | mode_value == MODE_COHERENT);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_defer) begin
            state <= DEFER;
          end else if (enter_uncached) begin
            state <= uncached_state;
          end else if (start_miss) begin
            state <= MODE;
          end
        end
        MODE: begin
          if (enter_cache) begin
            state <= CACHE;
          end else if (enter_uncached) begin
            state <= uncached_state;
          end
        end
        CACHE: begin
          if (op_start & op_fill) begin
            state <= IDLE;
          end
        end
        UNCACHED_READ: begin
          if (rd_data_valid & rd_data_last) begin
            state <= UNCACHED_BEAT0;
          end
        end
        UNCACHED_BEAT0: begin
          if (message_ready) begin
            state <= UNCACHED_BEAT1;
          end
        end
        UNCACHED_BEAT1: begin
          if (message_ready) begin
            state <= IDLE;
          end
        end
        UNCACHED_WRITE: begin
          if (uncached_taken) begin
            state <= UNCACHED_WAIT;
          end
        end
        UNCACHED_WAIT: begin
          if (wb_done) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (message_ready) begin
            state <= IDLE;
          end
        end
        DEFER: begin
          if (snoop_idle) begin
            state <= ANSWER;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign retire = message_valid & message_ready & message.last;

  // MODE LOOKUP
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mode_valid <= 1'b0;
      mode_page <= '0;
      mode <= MODE_UNCACHED;
    end else begin
      if (state == IDLE & start_miss & ~start_defer & ~enter_uncached) begin
        mode_valid <= 1'b1;
        mode_page <= hold.addr[25:12];
      end else if (mode_ack) begin
        mode_valid <= 1'b0;
      end
      if (mode_ack) begin
        mode <= mode_value;
      end
    end
  end

  // MEMORY READ
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr <= '0;
    end else begin
      if (enter_cache | (enter_uncached & hold.op == OP_READ)) begin
        rd_valid <= 1'b1;
        rd_addr <= {hold.addr[31:5], 5'd0};
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // REFILL
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cache_first <= 1'b0;
      evict_pending <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      cache_first <= enter_cache;
      if (enter_cache) begin
        evict_pending <= victim_valid & victim_dirty;
      end else if (op_start & op_copy) begin
        evict_pending <= 1'b0;
      end
      if (enter_cache) begin
        fill_ready <= 1'b0;
      end else if (rd_data_valid & rd_data_last) begin
        fill_ready <= 1'b1;
      end
    end
  end

  // FILL LINE BUFFER
  assign row0_load = rd_data_valid & ~rd_data_last;
  assign row1_load = rd_data_valid & rd_data_last;

  clock_gate u_gate_row0 (
    .clk(clk_core),
    .enable(row0_load),
    .test_enable(scan_mode),
    .gated_clk(row0_clk)
  );

  clock_gate u_gate_row1 (
    .clk(clk_core),
    .enable(row1_load),
    .test_enable(scan_mode),
    .gated_clk(row1_clk)
  );

  always_ff @(posedge row0_clk) begin
    fill_row0 <= rd_data;
  end

  always_ff @(posedge row1_clk) begin
    fill_row1 <= rd_data;
  end

  // UNCACHED WRITE
  assign uncached_valid = state == UNCACHED_WRITE;
  assign uncached_addr = hold.addr;
  assign uncached_data = hold.wdata;

  // ANSWERS
  assign message_valid = (state == UNCACHED_BEAT0) | (state == UNCACHED_BEAT1) | (state == ANSWER);
  assign message.core = hold.core;
  assign message.snoop = 1'b0;
  assign message.last = state != UNCACHED_BEAT0;
  assign message.id = hold.id;

  always_comb begin
    case (state)
      UNCACHED_BEAT0: message.data = fill_row0;
      UNCACHED_BEAT1: message.data = fill_row1;
      default: message.data = '0;
    endcase
  end

endmodule
