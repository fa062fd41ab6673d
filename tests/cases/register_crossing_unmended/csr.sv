// Control registers on clk_core: the core side of the register handshake and the register map.
module csr
  import l2c_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             register_rst_n,    // clk_reg domain reset, carried here as a flag

  // COMMAND FROM THE REGISTER PORT
  input  logic             request_level,     // clk_reg flop
  input  logic             command_write,     // held fields, read only under the synchronized request
  input  logic [7:0]       command_addr,
  input  logic [31:0]      command_wdata,
  output logic             ack_level,
  output logic [31:0]      read_data,         // held while ack_level is high

  // CLEARS
  input  logic [BANKS-1:0] bank_clear_done,
  input  logic             mode_clear_done,
  output logic             clears_done,

  // FLUSH
  output logic             flush_request,
  input  logic             flush_start,
  input  logic             flush_busy,
  input  logic             flush_done,
  output logic             flush_clean,
  output logic [26:0]      flush_base,
  output logic [26:0]      flush_limit,
  output logic [8:0]       flush_window,      // 1 to 256

  // MODE TABLE
  output logic             mode_command_valid,
  output logic             mode_command_write,
  output logic [8:0]       mode_command_row,
  output logic [63:0]      mode_command_wdata,
  input  logic             mode_command_done,
  input  logic             mode_read_load,
  input  logic [63:0]      mode_read_data
);

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_FLUSH_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FLUSH_BASE = 8'h08;
  localparam logic [7:0] ADDR_FLUSH_LIMIT = 8'h0C;
  localparam logic [7:0] ADDR_FLUSH_WINDOW = 8'h10;
  localparam logic [7:0] ADDR_MODE_INDEX = 8'h14;
  localparam logic [7:0] ADDR_MODE_DATA_LO = 8'h18;
  localparam logic [7:0] ADDR_MODE_DATA_HI = 8'h1C;
  localparam logic [7:0] ADDR_MODE_CMD = 8'h20;

  typedef enum logic [1:0] {
    IDLE,
    MODE_WAIT,
    FLUSH_WAIT,
    ACKNOWLEDGE
  } state_t;

  // CROSSINGS
  logic request_seen;
  logic register_in_reset;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_register_reset_flag (
    .clk(clk),
    .rst_n(register_rst_n),
    .d(1'b0),
    .q(register_in_reset)
  );

  // HANDSHAKE
  state_t     state;
  state_t     state_next;
  logic [1:0] sync_fill;
  logic       armed;
  logic       discard;
  logic       take;
  logic       finish;
  logic       write_take;
  logic       flush_go;
  logic       mode_go;

  // The synchronizer shows zero for two edges after reset, so a low request only counts after that.
  assign take = state == IDLE & armed & request_seen & ~register_in_reset;
  assign write_take = take & command_write;
  assign flush_go = command_addr == ADDR_FLUSH_CTRL & command_wdata[0] & ~flush_busy;
  assign mode_go = command_addr == ADDR_MODE_CMD & |command_wdata[1:0];
  assign finish = (state == MODE_WAIT & mode_command_done) | (state == FLUSH_WAIT & flush_start);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          if (command_write & flush_go) begin
            state_next = FLUSH_WAIT;
          end else if (command_write & mode_go) begin
            state_next = MODE_WAIT;
          end else begin
            state_next = ACKNOWLEDGE;
          end
        end
      end
      MODE_WAIT, FLUSH_WAIT: begin
        if (finish) begin
          state_next = (discard | register_in_reset) ? IDLE : ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (~request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A command taken before a register-side reset is finished but not acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
      sync_fill <= '0;
      armed <= 1'b0;
      discard <= 1'b0;
    end else begin
      state <= state_next;
      ack_level <= state_next == ACKNOWLEDGE;
      sync_fill <= {sync_fill[0], 1'b1};
      armed <= ~take & (armed | (sync_fill[1] & ~request_seen & ~register_in_reset));
      discard <= state_next != IDLE & (discard | register_in_reset);
    end
  end

  assign flush_request = state == FLUSH_WAIT;
  assign mode_command_valid = state == MODE_WAIT;

  // REGISTERS
  logic [8:0] window_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_clean <= 1'b0;
      flush_base <= '0;
      flush_limit <= '1;
      window_written <= 9'd256;
      flush_window <= 9'd256;
      mode_command_row <= '0;
      mode_command_wdata <= '0;
      mode_command_write <= 1'b0;
      clears_done <= 1'b0;
    end else begin
      clears_done <= &bank_clear_done & mode_clear_done;
      if (window_written == 9'd0) begin
        flush_window <= 9'd1;
      end else if (window_written > 9'd256) begin
        flush_window <= 9'd256;
      end else begin
        flush_window <= window_written;
      end
      if (write_take) begin
        case (command_addr)
          ADDR_FLUSH_CTRL: begin
            if (~(command_wdata[0] & flush_busy)) begin
              flush_clean <= command_wdata[1];
            end
          end
          ADDR_FLUSH_BASE: flush_base <= command_wdata[31:5];
          ADDR_FLUSH_LIMIT: flush_limit <= command_wdata[31:5];
          ADDR_FLUSH_WINDOW: window_written <= command_wdata[8:0];
          ADDR_MODE_INDEX: mode_command_row <= command_wdata[8:0];
          ADDR_MODE_DATA_LO: mode_command_wdata[31:0] <= command_wdata;
          ADDR_MODE_DATA_HI: mode_command_wdata[63:32] <= command_wdata;
          ADDR_MODE_CMD: mode_command_write <= command_wdata[0];
          default: begin
          end
        endcase
      end
      if (mode_read_load) begin
        mode_command_wdata <= mode_read_data;
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (take & ~command_write) begin
      case (command_addr)
        ADDR_STATUS: read_data <= {29'd0, flush_done, flush_busy, clears_done};
        ADDR_FLUSH_CTRL: read_data <= {30'd0, flush_clean, flush_busy};
        ADDR_FLUSH_BASE: read_data <= {flush_base, 5'd0};
        ADDR_FLUSH_LIMIT: read_data <= {flush_limit, 5'd0};
        ADDR_FLUSH_WINDOW: read_data <= {23'd0, window_written};
        ADDR_MODE_INDEX: read_data <= {23'd0, mode_command_row};
        ADDR_MODE_DATA_LO: read_data <= mode_command_wdata[31:0];
        ADDR_MODE_DATA_HI: read_data <= mode_command_wdata[63:32];
        default: read_data <= '0;
      endcase
    end
  end

endmodule
