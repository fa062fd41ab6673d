// Formal harness of the register crossing, with both clocks and both resets placed on one formal step.
module register_crossing (
  input logic        formal_clock,     // one step of the formal model, runs every flop of this harness
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic        raise,
  input logic        drop,
  input logic        next_write,
  input logic [7:0]  next_addr,
  input logic [31:0] next_wdata
);

  // The flops of the design run on the clocks below, each edge one formal step. Every one of them samples its
  // D pin either one or two steps before its edge, a free choice for each bit at each edge, so that a signal that
  // changes beside the edge is seen old by some flops and new by others. A signal of the flop's own clock is
  // stable over both steps, since a clock period is at least three steps long.

  localparam int CORE_PERIOD = 3;
  localparam int REG_PERIOD = 13;
  localparam int REG_HIGH = 6;

  localparam logic [7:0] ADDR_FLUSH_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FLUSH_BASE = 8'h08;
  localparam logic [7:0] ADDR_FLUSH_LIMIT = 8'h0C;
  localparam logic [7:0] ADDR_MODE_CMD = 8'h20;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] MODE_WAIT = 2'd1;
  localparam logic [1:0] FLUSH_WAIT = 2'd2;

  // CLOCKS
  // clk_core has a period of 3 steps and clk_reg one of 13, a step longer than four clk_core periods. Each clk_reg
  // edge therefore falls one step later against clk_core than the one before, and every third edge takes each
  // phase. Both clocks start at a free phase. A clk_reg period chosen afresh each period made the bound several
  // times slower, so the period is fixed and the phase walks.
  logic [1:0] core_step;
  logic [3:0] reg_step;
  logic       reg_period_ends;
  logic       clk_core;
  logic       clk_reg;

  assign reg_period_ends = reg_step == 4'(REG_PERIOD - 1);

  always_ff @(posedge formal_clock) begin
    core_step <= core_step == 2'(CORE_PERIOD - 1) ? 2'd0 : core_step + 2'd1;
    reg_step <= reg_period_ends ? 4'd0 : reg_step + 4'd1;
  end

  assign clk_core = core_step == 2'd0;
  assign clk_reg = reg_step < 4'(REG_HIGH);

  always_comb begin
    assume (core_step < 2'(CORE_PERIOD));
    assume (reg_step < 4'(REG_PERIOD));
  end

  // RESETS
  // Both resets are low in the first step and free after it, at any step and for any length.
  logic started = 1'b0;

  always_ff @(posedge formal_clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n & !rst_reg_n);
    end
  end

  // DESIGN
  logic        reg_req = 1'b0;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  l2c u_l2c (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0)
  );

  // The blocks around the csr are cut out and their outputs are free. The three that steer the csr's state
  // change only at a clk_core edge, as the flops that drive them do.
  logic flush_busy_last;
  logic flush_start_last;
  logic mode_command_done_last;

  always_ff @(posedge formal_clock) begin
    flush_busy_last <= u_l2c.flush_busy;
    flush_start_last <= u_l2c.flush_start;
    mode_command_done_last <= u_l2c.mode_command_done;
  end

  always_comb begin
    if (started & !clk_core) begin
      assume (u_l2c.flush_busy == flush_busy_last);
      assume (u_l2c.flush_start == flush_start_last);
      assume (u_l2c.mode_command_done == mode_command_done_last);
    end
  end

  // REQUESTER
  // The requester acts at clk_reg edges. It raises reg_req with new fields once reg_ack is low, holds both until
  // reg_ack, and may then drop reg_req at any edge. A register-side reset cuts off the command in flight, which
  // then gets no acknowledge, so the requester may also drop reg_req while that reset lasts.
  logic register_reset;

  assign register_reset = !u_l2c.rst_reg_sync_n;

  always_ff @(posedge formal_clock) begin
    if (reg_period_ends) begin
      if (!reg_req) begin
        if (!reg_ack & raise) begin
          reg_req <= 1'b1;
          reg_write <= next_write;
          reg_addr <= next_addr;
          reg_wdata <= next_wdata;
        end
      end else if ((reg_ack | register_reset) & drop) begin
        reg_req <= 1'b0;
      end
    end
  end

  // OBSERVED
  logic [1:0]  csr_state;
  logic        csr_running;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic [26:0] flush_base;
  logic [26:0] flush_limit;
  logic        mode_command_write;
  logic [31:0] read_data;

  assign csr_state = u_l2c.u_csr.state;
  assign csr_running = u_l2c.rst_core_sync_n;
  assign command_write = u_l2c.u_csr.command_write;
  assign command_addr = u_l2c.u_csr.command_addr;
  assign command_wdata = u_l2c.u_csr.command_wdata;
  assign flush_base = u_l2c.u_csr.flush_base;
  assign flush_limit = u_l2c.u_csr.flush_limit;
  assign mode_command_write = u_l2c.u_csr.mode_command_write;
  assign read_data = u_l2c.u_csr.read_data;

  logic [1:0]  csr_state_last;
  logic [26:0] flush_base_last;
  logic [26:0] flush_limit_last;
  logic        mode_command_write_last;
  logic        reg_req_last = 1'b0;
  logic        reg_ack_last;
  logic        register_reset_last = 1'b1;

  always_ff @(posedge formal_clock) begin
    csr_state_last <= csr_state;
    flush_base_last <= flush_base;
    flush_limit_last <= flush_limit;
    mode_command_write_last <= mode_command_write;
    reg_req_last <= reg_req;
    reg_ack_last <= reg_ack;
    register_reset_last <= register_reset;
  end

  // EVENTS OF THIS STEP
  // A command begins when reg_req rises, or when the register side leaves a reset with reg_req high. The csr
  // takes a command when its state leaves IDLE. A reset only ever returns the state to IDLE.
  logic command_begins;
  logic acknowledge;
  logic take;

  assign command_begins = reg_req & !register_reset & (!reg_req_last | register_reset_last);
  assign acknowledge = reg_ack & !reg_ack_last;
  assign take = csr_state_last == IDLE & csr_state != IDLE;

  // COMMAND IN FLIGHT
  // in_flight: begun and neither acknowledged nor cut off by a register-side reset
  // performed: taken by the csr since the command began and since the last rst_core_n
  // performed_ever: taken by the csr since the command began
  logic        in_flight = 1'b0;
  logic        performed = 1'b0;
  logic        performed_ever = 1'b0;
  logic [31:0] read_value;

  always_ff @(posedge formal_clock) begin
    if (register_reset) begin
      in_flight <= 1'b0;
      performed <= 1'b0;
      performed_ever <= 1'b0;
    end else if (command_begins) begin
      in_flight <= 1'b1;
      performed <= 1'b0;
      performed_ever <= 1'b0;
    end else begin
      if (acknowledge) begin
        in_flight <= 1'b0;
      end
      if (!rst_core_n) begin
        performed <= 1'b0;
      end else if (take) begin
        performed <= 1'b1;
      end
      if (take) begin
        performed_ever <= 1'b1;
      end
    end
    if (take & !command_write) begin
      read_value <= read_data;
    end
  end

  // RULES UNDER RST_REG_N
  // A command is performed whole or not at all.
  always_comb begin
    if (started & csr_running) begin
      if (flush_base != flush_base_last) begin
        flush_base_whole: assert (command_write & command_addr == ADDR_FLUSH_BASE
                                  & flush_base == command_wdata[31:5]);
      end
      if (flush_limit != flush_limit_last) begin
        flush_limit_whole: assert (command_write & command_addr == ADDR_FLUSH_LIMIT
                                   & flush_limit == command_wdata[31:5]);
      end
      if (csr_state_last == IDLE & csr_state == MODE_WAIT) begin
        mode_wait_entry: assert (command_write & command_addr == ADDR_MODE_CMD & command_wdata[1:0] != 2'b00);
      end
      if (csr_state_last == IDLE & csr_state == FLUSH_WAIT) begin
        flush_wait_entry: assert (command_write & command_addr == ADDR_FLUSH_CTRL & command_wdata[0]
                                  & !flush_busy_last);
      end
      if (mode_command_write != mode_command_write_last) begin
        mode_command_written: assert (command_write & command_addr == ADDR_MODE_CMD
                                      & mode_command_write == command_wdata[0]);
      end
    end
  end

  // CORE RESET SEEN BY THE REGISTER SIDE
  // The register side may still raise reg_ack at the first two clk_reg edges after rst_core_n falls, and at the
  // third where the first stage of its synchronizer goes metastable. An edge in the step of the fall samples D pins
  // from before it and does not count. The first stage can only miss the fall at an edge in the step after it.
  logic       rst_core_n_last = 1'b1;
  logic       core_reset_falls;
  logic       fell_last_step = 1'b0;
  logic [1:0] edges_after_fall = 2'd3;
  logic       first_stage_missed = 1'b0;
  logic       reset_unseen;

  assign core_reset_falls = rst_core_n_last & !rst_core_n;

  always_ff @(posedge formal_clock) begin
    rst_core_n_last <= rst_core_n;
    fell_last_step <= core_reset_falls;
    if (core_reset_falls) begin
      edges_after_fall <= 2'd0;
      first_stage_missed <= 1'b0;
    end else if (reg_step == 4'd0 & edges_after_fall != 2'd3) begin
      edges_after_fall <= edges_after_fall + 2'd1;
      if (edges_after_fall == 2'd0) begin
        first_stage_missed <= fell_last_step;
      end
    end
  end

  assign reset_unseen = edges_after_fall <= 2'd1 | (edges_after_fall == 2'd2 & first_stage_missed);

  // RULES UNDER RST_CORE_N
  // A command in flight is performed again after the reset, once, and acknowledged then, with the data read.
  // Of the write data, take_fields checks bits 0 and 1, which steer the csr, and bit 2 for the rest. Bits 2 to 31
  // only ever reach data registers, so a trace that breaks one of them breaks bit 2 once the inputs of the two bits
  // are swapped.
  always_comb begin
    if (started) begin
      if (take & !register_reset) begin
        take_in_flight: assert (in_flight);
        take_fields: assert (command_write == reg_write & command_addr == reg_addr
                             & command_wdata[2:0] == reg_wdata[2:0]);
        take_once: assert (!performed);
      end
      if (acknowledge) begin
        acknowledge_once: assert (in_flight);
        acknowledge_performed: assert (performed_ever);
        acknowledge_after_core_reset: assert (performed);
        acknowledge_after_seen_reset: assert (performed | reset_unseen);
        if (!reg_write) begin
          read_data_low: assert (reg_rdata[15:0] == read_value[15:0]);
          read_data_high: assert (reg_rdata[31:16] == read_value[31:16]);
        end
      end
    end
  end

  // REACH OF THE BOUND
  // Each of these fails on the first trace in which a command that the csr had taken is hit by a reset, and a
  // command is then performed and acknowledged. Their failure shows that the bound covers that case.
  logic core_reset_hit = 1'b0;
  logic register_reset_hit = 1'b0;

  always_ff @(posedge formal_clock) begin
    if (in_flight & performed_ever & !rst_core_n) begin
      core_reset_hit <= 1'b1;
    end
    if (in_flight & performed_ever & register_reset) begin
      register_reset_hit <= 1'b1;
    end
  end

  always_comb begin
    if (started & acknowledge & performed) begin
      reach_core_reset: assert (!core_reset_hit);
      reach_register_reset: assert (!register_reset_hit);
    end
  end

endmodule
