`timescale 1ns/1ps

module l2c_tb;
  import tb_pkg::*;

  // REGISTER MAP
  localparam bit [7:0] STATUS       = 8'h00;
  localparam bit [7:0] FLUSH_CTRL   = 8'h04;
  localparam bit [7:0] FLUSH_BASE   = 8'h08;
  localparam bit [7:0] FLUSH_LIMIT  = 8'h0c;
  localparam bit [7:0] FLUSH_WINDOW = 8'h10;
  localparam bit [7:0] MODE_INDEX   = 8'h14;
  localparam bit [7:0] MODE_DATA_LO = 8'h18;
  localparam bit [7:0] MODE_DATA_HI = 8'h1c;
  localparam bit [7:0] MODE_CMD     = 8'h20;

  localparam int FLUSH_BOUND   = 4600;
  localparam int LATENCY_BOUND = 11;
  localparam int READY_BOUND   = 520;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_reg  = 0;
  logic rst_core_n = 1;
  logic rst_reg_n  = 1;
  real  core_period = 10.0;
  real  reg_period  = 40.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #7.3;
        forever #(reg_period / 2.0) clk_reg = ~clk_reg;
      end
    join
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // CORE PORTS
  logic         req_valid [4];
  logic         req_ready [4];
  logic [31:0]  req_addr [4];
  logic [127:0] req_wdata [4];
  logic         req_op [4];
  logic [3:0]   req_id [4];
  logic         rsp_valid [4];
  logic         rsp_ready [4];
  logic [127:0] rsp_data [4];
  logic [3:0]   rsp_id [4];
  logic         snp_valid [4];
  logic [31:0]  snp_addr [4];
  logic         snp_ack [4];

  // MEMORY PORT
  logic         mem_awvalid;
  logic         mem_awready;
  logic [3:0]   mem_awid;
  logic [31:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic [2:0]   mem_awsize;
  logic [1:0]   mem_awburst;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [127:0] mem_wdata;
  logic [15:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [3:0]   mem_bid;
  logic [1:0]   mem_bresp;
  logic         mem_arvalid;
  logic         mem_arready;
  logic [3:0]   mem_arid;
  logic [31:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [3:0]   mem_rid;
  logic [127:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;

  // REGISTER PORT AND SCAN
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  l2c dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_addr  (req_addr[0]),
    .core0_req_wdata (req_wdata[0]),
    .core0_req_op    (req_op[0]),
    .core0_req_id    (req_id[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core0_rsp_data  (rsp_data[0]),
    .core0_rsp_id    (rsp_id[0]),
    .core0_snp_valid (snp_valid[0]),
    .core0_snp_addr  (snp_addr[0]),
    .core0_snp_ack   (snp_ack[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_addr  (req_addr[1]),
    .core1_req_wdata (req_wdata[1]),
    .core1_req_op    (req_op[1]),
    .core1_req_id    (req_id[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core1_rsp_data  (rsp_data[1]),
    .core1_rsp_id    (rsp_id[1]),
    .core1_snp_valid (snp_valid[1]),
    .core1_snp_addr  (snp_addr[1]),
    .core1_snp_ack   (snp_ack[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_addr  (req_addr[2]),
    .core2_req_wdata (req_wdata[2]),
    .core2_req_op    (req_op[2]),
    .core2_req_id    (req_id[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core2_rsp_data  (rsp_data[2]),
    .core2_rsp_id    (rsp_id[2]),
    .core2_snp_valid (snp_valid[2]),
    .core2_snp_addr  (snp_addr[2]),
    .core2_snp_ack   (snp_ack[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_addr  (req_addr[3]),
    .core3_req_wdata (req_wdata[3]),
    .core3_req_op    (req_op[3]),
    .core3_req_id    (req_id[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core3_rsp_data  (rsp_data[3]),
    .core3_rsp_id    (rsp_id[3]),
    .core3_snp_valid (snp_valid[3]),
    .core3_snp_addr  (snp_addr[3]),
    .core3_snp_ack   (snp_ack[3]),
    .mem_awvalid     (mem_awvalid),
    .mem_awready     (mem_awready),
    .mem_awid        (mem_awid),
    .mem_awaddr      (mem_awaddr),
    .mem_awlen       (mem_awlen),
    .mem_awsize      (mem_awsize),
    .mem_awburst     (mem_awburst),
    .mem_wvalid      (mem_wvalid),
    .mem_wready      (mem_wready),
    .mem_wdata       (mem_wdata),
    .mem_wstrb       (mem_wstrb),
    .mem_wlast       (mem_wlast),
    .mem_bvalid      (mem_bvalid),
    .mem_bready      (mem_bready),
    .mem_bid         (mem_bid),
    .mem_bresp       (mem_bresp),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_arid        (mem_arid),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready),
    .mem_rid         (mem_rid),
    .mem_rdata       (mem_rdata),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // MODELS
  for (genvar g = 0; g < 4; g++) begin : g_core
    tb_core #(.INDEX(g)) u_core (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .req_valid (req_valid[g]),
      .req_ready (req_ready[g]),
      .req_addr  (req_addr[g]),
      .req_wdata (req_wdata[g]),
      .req_op    (req_op[g]),
      .req_id    (req_id[g]),
      .rsp_valid (rsp_valid[g]),
      .rsp_ready (rsp_ready[g]),
      .rsp_data  (rsp_data[g]),
      .rsp_id    (rsp_id[g]),
      .snp_valid (snp_valid[g]),
      .snp_addr  (snp_addr[g]),
      .snp_ack   (snp_ack[g])
    );
  end

  tb_memory u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (mem_awvalid),
    .awready (mem_awready),
    .awid    (mem_awid),
    .awaddr  (mem_awaddr),
    .awlen   (mem_awlen),
    .awsize  (mem_awsize),
    .awburst (mem_awburst),
    .wvalid  (mem_wvalid),
    .wready  (mem_wready),
    .wdata   (mem_wdata),
    .wstrb   (mem_wstrb),
    .wlast   (mem_wlast),
    .bvalid  (mem_bvalid),
    .bready  (mem_bready),
    .bid     (mem_bid),
    .bresp   (mem_bresp),
    .arvalid (mem_arvalid),
    .arready (mem_arready),
    .arid    (mem_arid),
    .araddr  (mem_araddr),
    .arlen   (mem_arlen),
    .arsize  (mem_arsize),
    .arburst (mem_arburst),
    .rvalid  (mem_rvalid),
    .rready  (mem_rready),
    .rid     (mem_rid),
    .rdata   (mem_rdata),
    .rresp   (mem_rresp),
    .rlast   (mem_rlast)
  );

  tb_register u_register (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .req   (reg_req),
    .write (reg_write),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .ack   (reg_ack),
    .rdata (reg_rdata)
  );

  // RESET RULES
  int      edges_after_reset;
  bit [3:0] ready_seen;
  longint  ready_cycle [4];
  realtime clears_done_time;
  bit      ready_late_reported;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      edges_after_reset   = 0;
      ready_seen          = 0;
      ready_late_reported = 0;
      clears_done         = 0;
    end else begin
      edges_after_reset++;
      for (int c = 0; c < 4; c++)
        if (req_ready[c] && !ready_seen[c]) begin
          ready_seen[c]  = 1;
          ready_cycle[c] = cycle;

          // Sampled high at this edge, so it rose at the edge before.
          if (edges_after_reset - 2 > READY_BOUND)
            fail($sformatf("core%0d_req_ready rose %0d edges after the first edge out of reset, bound %0d", c,
                           edges_after_reset - 2, READY_BOUND));
        end
      if (ready_seen == 0) begin
        for (int c = 0; c < 4; c++)
          if (rsp_valid[c] || snp_valid[c])
            fail($sformatf("core%0d response or snoop offered before the clears are done", c));
        if (mem_awvalid || mem_wvalid || mem_arvalid || mem_bready || mem_rready)
          fail("memory port active before the clears are done");
        if (edges_after_reset > READY_BOUND + 2 && !ready_late_reported) begin
          ready_late_reported = 1;
          fail($sformatf("no req_ready within %0d edges after rst_core_n", READY_BOUND));
        end
      end
      if (ready_seen == 4'hf && !clears_done) begin
        clears_done       = 1;
        clears_done_cycle = cycle;
        clears_done_time  = $realtime;
      end
    end
  end

  int core_reset_edges = 0;
  int reg_reset_edges  = 0;

  always @(posedge clk_core)
    if (!rst_core_n && core_reset_edges < 2)
      core_reset_edges <= core_reset_edges + 1;
    else if (core_reset_edges == 2)
      reset_acted <= 1;

  always @(posedge clk_reg)
    if (!rst_reg_n && reg_reset_edges < 2)
      reg_reset_edges <= reg_reset_edges + 1;
    else if (reg_reset_edges == 2)
      reg_reset_acted <= 1;

  memory_quiet_in_reset : assert property (@(posedge clk_core) disable iff (!reset_acted)
    !rst_core_n |-> !mem_awvalid && !mem_wvalid && !mem_arvalid && !mem_bready && !mem_rready)
  else fail($sformatf("memory port active while rst_core_n is low: awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d",
                      mem_awvalid, mem_wvalid, mem_arvalid, mem_bready, mem_rready));

  memory_ready_out_of_reset : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    clears_done && cycle > clears_done_cycle + 1 |-> mem_bready && mem_rready)
  else fail("mem_bready or mem_rready low out of reset");

  // TEST STATE
  // Test loops add loop_base, set to zero at run time, to their bounds.
  // Otherwise the simulator unrolls them into copies of every inlined request.
  int     loop_base;
  bit     run_started = 0;
  string  test_name;
  string  case_name;
  int     seed;
  bit     traffic_on = 0;
  int     traffic_depth = 3;

  typedef struct {
    bit [31:0] base;
    int        mode;
    int        owner;
    bit        fixed;   // beyond the table, always uncached
  } page_t;

  page_t pool [$];
  int    pool_lines [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 32, 33};

  // TEST STEPS
  function automatic bit [31:0] line_addr(int page, int line);
    return 32'(page) * 32'd4096 + 32'(line) * 32'd32;
  endfunction

  function automatic int push(int core, int kind, bit [31:0] addr, bit [127:0] data = '0, bit install = 1,
                              int delay = 0);
    return push_op(core, kind, addr, data, install, delay);
  endfunction

  function automatic int read(int core, bit [31:0] addr, bit install = 1);
    return push(core, OP_READ, addr, '0, install);
  endfunction

  function automatic int write(int core, bit [31:0] addr);
    return push(core, OP_WRITE, addr, make_data(core));
  endfunction

  function automatic void pause(int core, int cycles);
    void'(push(core, OP_DELAY, 0, '0, 0, cycles));
  endfunction

  function automatic void drain(int core);
    void'(push(core, OP_DRAIN, 0));
  endfunction

  event stop_request;

  task automatic stop_run();
    -> stop_request;
    @(posedge clk_core);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(int limit = 200000);
    int waited;
    waited = 0;
    @(posedge clk_core);
    while (!cores_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("cores not idle after %0d cycles (open %0d %0d %0d %0d)", limit, core_open[0],
                       core_open[1], core_open[2], core_open[3]));
        stop_run();
        return;
      end
    end
    clocks(2);
  endtask

  function automatic bit find_done(int core, int tag, output done_t entry);
    foreach (done_log[core][i])
      if (done_log[core][i].tag == tag) begin
        entry = done_log[core][i];
        return 1;
      end
    return 0;
  endfunction

  task automatic get_done(int core, int tag, output done_t entry);
    if (!find_done(core, tag, entry))
      fail($sformatf("core%0d request tag %0d never answered", core, tag));
  endtask

  function automatic int snoops_of(int core, bit [31:0] addr, output longint at);
    int count;
    count = 0;
    at    = 0;
    foreach (snoop_log[core][i])
      if (snoop_log[core][i].line == addr[31:5]) begin
        count++;
        at = snoop_log[core][i].at;
      end
    return count;
  endfunction

  function automatic int ar_count(bit [31:0] addr);
    int count;
    count = 0;
    if (memory_ar_lines.exists(addr[31:5]))
      count = memory_ar_lines[addr[31:5]];
    return count;
  endfunction

  // Cycle of the last memory event of a kind on a line, or -1
  function automatic longint memory_last(bit [31:0] addr, int kind);
    longint at;
    at = -1;
    if (memory_events.exists(addr[31:5]))
      foreach (memory_events[addr[31:5]][i])
        if (memory_events[addr[31:5]][i].kind == kind)
          at = memory_events[addr[31:5]][i].at;
    return at;
  endfunction

  function automatic void clear_logs();
    for (int c = 0; c < 4; c++) begin
      snoop_log[c].delete();
      done_log[c].delete();
    end
  endfunction

  // REGISTER ACCESS
  task automatic register_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] result;
    bit        done;
    u_register.command(1, addr, data, result, done);
    if (!done)
      fail($sformatf("register write %h cut off", addr));
  endtask

  task automatic register_read(bit [7:0] addr, output bit [31:0] data);
    bit done;
    u_register.command(0, addr, 0, data, done);
    if (!done)
      fail($sformatf("register read %h cut off", addr));
  endtask

  task automatic register_expect(bit [7:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    register_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic mode_write_row(int row, bit [63:0] value);
    register_write(MODE_INDEX, 32'(row));
    register_write(MODE_DATA_LO, value[31:0]);
    register_write(MODE_DATA_HI, value[63:32]);
    register_write(MODE_CMD, 32'h1);
    mode_rows[row] = value;
  endtask

  task automatic mode_read_row(int row, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    register_write(MODE_INDEX, 32'(row));
    register_write(MODE_CMD, 32'h2);
    register_read(MODE_DATA_LO, low);
    register_read(MODE_DATA_HI, high);
    value = {high, low};
  endtask

  task automatic set_page_mode(int page, int mode);
    bit [63:0] value;
    value = mode_rows[page[13:5]];
    value[2 * page[4:0] +: 2] = 2'(mode);
    mode_write_row(int'(page[13:5]), value);
  endtask

  // FLUSH
  longint flush_started;

  task automatic flush_start(bit [31:0] base, bit [31:0] limit, int window, bit clean);
    register_write(FLUSH_BASE, base);
    register_write(FLUSH_LIMIT, limit);
    register_write(FLUSH_WINDOW, 32'(window));
    register_write(FLUSH_CTRL, {30'd0, clean, 1'b1});
    flush_started = u_register.req_rise_cycle;
  endtask

  // Start command's reg_req rise to the reg_ack of the STATUS read that shows done.
  int busy_reads;

  task automatic flush_wait(output longint cycles);
    bit [31:0] status;
    longint    start;
    start      = flush_started;
    busy_reads = 0;
    forever begin
      register_read(STATUS, status);
      if (status[31:3] != 0 || !status[0])
        fail($sformatf("STATUS %h during a flush", status));
      if (status[2] && status[1])
        fail($sformatf("STATUS %h shows busy and done", status));
      if (status[2])
        break;
      if (status[1])
        busy_reads++;
      if (cycle - start > 400000) begin
        fail("flush not done after 400000 cycles");
        stop_run();
        return;
      end
    end
    cycles = u_register.ack_rise_cycle - start;
    flushes_done++;
  endtask

  task automatic flush(bit [31:0] base, bit [31:0] limit, int window, bit clean, output longint cycles);
    flush_start(base, limit, window, clean);
    flush_wait(cycles);
  endtask

  task automatic flush_all();
    longint cycles;
    flush(32'h0, 32'hffff_ffe0, 256, 1, cycles);
  endtask

  // Memory holds every row of the region that was last written before the flush began.
  function automatic void check_flushed(bit [31:0] base, bit [31:0] limit, longint start, string what);
    bit        settled;
    bit [27:0] row;
    foreach (rows[r]) begin
      row = r;
      if ({row, 4'h0} < {base[31:5], 5'h0} || {row, 4'h0} > {limit[31:5], 5'h1f})
        continue;
      settled = 1;
      foreach (rows[row][i])
        if (rows[row][i].core >= 0 && (!rows[row][i].answered || rows[row][i].answer >= start
                                       || rows[row][i].issue >= start))
          settled = 0;
      if (settled)
        void'(memory_check(row, what));
    end
  endfunction

  function automatic void check_memory_all(string what);
    bit [27:0] row;
    foreach (rows[r]) begin
      row = r;
      void'(memory_check(row, what));
    end
  endfunction

  // RESETS
  realtime core_reset_fall_time = 0;
  realtime core_reset_release_time = 0;
  realtime reg_edges_in_reset [$];

  // The times are kept here rather than by processes on rst_core_n, which would race a test that
  // resumes in the same step.
  task automatic core_reset_assert();
    @(negedge clk_core);
    #1;
    rst_core_n = 0;
    core_reset_fall_time = $realtime;
    reg_edges_in_reset.delete();
    core_reset_state();
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    #1;
    rst_core_n = 1;
    core_reset_release_time = $realtime;
  endtask

  // REGISTER ACKNOWLEDGE AGAINST RST_CORE_N
  // The register side may still raise reg_ack at the first two clk_reg edges after the fall, for a
  // command performed before the reset. No simulation here makes the synchronizer metastable, so a
  // third edge never counts.
  always @(posedge clk_reg)
    if (!rst_core_n)
      reg_edges_in_reset.push_back($realtime);

  // Count of clk_reg edges from the fall of rst_core_n up to a time
  function automatic int reg_edge_after_reset(realtime at);
    int count;
    count = 0;
    foreach (reg_edges_in_reset[i])
      if (reg_edges_in_reset[i] <= at)
        count = i + 1;
    return count;
  endfunction

  // The edges are counted 1 ns after the rise, so that this clk_reg edge is already in the list.
  always @(posedge reg_ack)
    if (reg_reset_acted && !rst_core_n) begin
      realtime rise_time;
      int      edge_index;
      rise_time = $realtime;
      #1;
      edge_index = reg_edge_after_reset(rise_time);
      if (edge_index != 1 && edge_index != 2)
        fail($sformatf("reg_ack rose at %0.1f ns while rst_core_n was low, at clk_reg edge %0d after its fall at %0.1f ns",
                       rise_time, edge_index, core_reset_fall_time));
    end

  typedef enum int {
    ACK_BEFORE_RESET,
    ACK_IN_FIRST_EDGES,
    ACK_AFTER_RESET,
    ACK_IN_RESET
  } reset_outcome_t;

  // Outcome of a register command against the last core reset, once that reset has ended
  function automatic reset_outcome_t core_reset_outcome(realtime ack_time);
    int edge_index;
    if (ack_time < core_reset_fall_time)
      return ACK_BEFORE_RESET;
    if (ack_time >= core_reset_release_time)
      return ACK_AFTER_RESET;
    edge_index = reg_edge_after_reset(ack_time);
    if (edge_index == 1 || edge_index == 2)
      return ACK_IN_FIRST_EDGES;
    return ACK_IN_RESET;
  endfunction

  task automatic wait_clears();
    int waited;
    waited = 0;
    while (!clears_done) begin
      @(posedge clk_core);
      waited++;
      if (waited > READY_BOUND + 200) begin
        fail("clears never done after rst_core_n");
        stop_run();
        return;
      end
    end
  endtask

  // Both resets fall at 1 ns, so that every flop is reset before the first clock edge.
  task automatic reset_all();
    #1;
    rst_core_n = 0;
    rst_reg_n  = 0;
    core_reset_state();
    clocks(10);
    @(negedge clk_reg);
    #3;
    rst_reg_n = 1;
    core_reset_release();
    wait_clears();
    clocks(4);
  endtask

  // CONFIGURATION
  task automatic defaults();
    memory_profile     = MEMORY_UNLOADED;
    memory_aw_hold     = 0;
    memory_aw_gap      = 0;
    memory_w_hold      = 0;
    memory_b_delay_min = 4;
    memory_b_delay_max = 40;
    memory_r_delay_max = 30;
    for (int c = 0; c < 4; c++) begin
      rsp_stall_percent[c] = 0;
      snoop_delay_min[c]   = 1;
      snoop_delay_max[c]   = 1;
      open_limit[c]        = 16;
      hold_through_reset[c] = 0;
    end
  endtask

  task automatic randomize_cores();
    for (int c = 0; c < 4; c++) begin
      rsp_stall_percent[c] = $urandom_range(40);
      snoop_delay_min[c]   = $urandom_range(2);
      snoop_delay_max[c]   = snoop_delay_min[c] + $urandom_range(8);
      if ($urandom_range(3) == 0) begin
        snoop_delay_min[c] = 0;
        snoop_delay_max[c] = 0;
      end
    end
  endtask

  // RANDOM TRAFFIC
  function automatic void pool_add(int page, int mode, int owner, bit fixed = 0);
    page_t entry;
    entry.base  = fixed ? 32'(page) : line_addr(page, 0);
    entry.mode  = mode;
    entry.owner = owner;
    entry.fixed = fixed;
    pool.push_back(entry);
  endfunction

  task automatic pool_program();
    foreach (pool[i])
      if (!pool[i].fixed)
        set_page_mode(int'(pool[i].base[25:12]), pool[i].mode);
  endtask

  function automatic bit [31:0] pick_addr(int core, output bit found);
    int choices [$];
    int entry;
    foreach (pool[i])
      if (pool[i].mode != MODE_PRIVATE || pool[i].owner == core)
        choices.push_back(i);
    found = choices.size() > 0;
    if (!found)
      return 0;
    entry = choices[$urandom_range(choices.size() - 1)];
    return pool[entry].base + 32'(pool_lines[$urandom_range(pool_lines.size() - 1)]) * 32
           + ($urandom_range(1) ? 32'h10 : 32'h0);
  endfunction

  task automatic traffic_process();
    bit        found;
    bit [31:0] addr;
    int        pick;
    forever begin
      @(posedge clk_core);
      if (!traffic_on || !rst_core_n)
        continue;
      for (int c = 0; c < 4; c++) begin
        if (core_queue[c].size() >= traffic_depth)
          continue;
        addr = pick_addr(c, found);
        if (!found)
          continue;
        pick = $urandom_range(99);
        if (pick < 45)
          void'(push(c, OP_LOAD, addr));
        else if (pick < 85)
          void'(push(c, OP_WRITE, addr, make_data(c)));
        else if (pick < 95)
          void'(push(c, OP_READ, addr, '0, 0));
        else
          pause(c, $urandom_range(6, 1));
      end
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    wait_idle();
  endtask

  // The specification's sequence for changing a page's mode.
  task automatic mode_change(int index, int mode, int owner);
    longint cycles;
    bit [31:0] base;
    bit was_on;
    was_on = traffic_on;
    traffic_stop();
    base = pool[index].base;
    set_page_mode(int'(base[25:12]), mode);
    flush(base, base + 32'hfe0, $urandom_range(256, 1), 1, cycles);
    copies_drop_page(base);
    pool[index].mode  = mode;
    pool[index].owner = owner;
    traffic_on = was_on;
  endtask

  task automatic random_phase(int rounds, bit mode_changes);
    longint    cycles;
    bit [31:0] base;
    bit [31:0] limit;
    int        window;
    int        index;
    traffic_on = 1;
    for (int round = 0; round < rounds; round++) begin
      clocks($urandom_range(900, 300));
      if ($urandom_range(1) == 0) begin
        index  = $urandom_range(pool.size() - 1);
        base   = pool[index].base + 32'($urandom_range(40)) * 32;
        limit  = base + 32'($urandom_range(2000)) * 32;
        window = $urandom_range(3) == 0 ? ($urandom_range(1) ? 0 : 300) : $urandom_range(256, 1);
        flush_start(base, limit, window, 1'($urandom_range(1)));
        flush_wait(cycles);
        check_flushed(base, limit, flush_started, "memory after a flush under traffic");
      end
      if (mode_changes && $urandom_range(2) == 0) begin
        do
          index = $urandom_range(pool.size() - 1);
        while (pool[index].fixed);
        mode_change(index, $urandom_range(3), $urandom_range(3));
      end
      if ($urandom_range(3) == 0)
        randomize_cores();
      if (memory_profile == MEMORY_SLOW && $urandom_range(2) == 0)
        memory_aw_hold = $urandom_range(40, 5);
    end
    traffic_stop();
  endtask

  task automatic final_check();
    traffic_stop();
    copies_audit_all("copy at the end");
    flush_all();
    check_memory_all("memory after the final flush");
  endtask

  // ------------------------------------------------------------------
  // RUN: WORKLOAD
  task automatic test_workload();
    longint start;
    longint beats;
    real    rate;
    int     window;

    // Cores 0 and 1 stream coherent lines, 2 and 3 private lines, each
    // from its own bank, so every bank serves one core a line every 2 cycles.
    mode_write_row(0, 64'h0000_0000_0000_55aa);
    for (int c = 0; c < 4 + loop_base; c++)
      for (int k = 0; k < 64 + loop_base; k++)
        void'(read(c, 32'(c) * 8192 + 32'(4 * k + c) * 32));
    wait_idle();

    for (int c = 0; c < 4 + loop_base; c++)
      for (int round = 0; round < 12 + loop_base; round++)
        for (int k = 0; k < 64 + loop_base; k++)
          void'(read(c, 32'(c) * 8192 + 32'(4 * k + c) * 32, 0));
    clocks(200);
    window = 1000;
    start  = beats_taken;
    clocks(window);
    beats = beats_taken - start;
    rate  = real'(beats) * 16.0 / real'(window);
    $display("FIGURE hit_bytes_per_cycle %0.2f", rate);
    if (rate < 64.0)
      fail($sformatf("hit throughput %0.2f bytes per cycle, required 64.0", rate));
    wait_idle();

    // Mixed traffic for activity
    pool.delete();
    pool_add(16'h100, MODE_COHERENT, 0);
    pool_add(16'h108, MODE_PRIVATE, 1);
    pool_add(16'h110, MODE_COHERENT, 2);
    pool_add(16'h101, MODE_PRIVATE, 3);
    pool_add(16'h3ff9, MODE_UNCACHED, 0);
    pool_add(32'h8000_0000, MODE_UNCACHED, 0, 1);
    pool_program();
    randomize_cores();
    traffic_on = 1;
    clocks(3000);
    final_check();
  endtask

  // ------------------------------------------------------------------
  // RUN: FLUSH
  task automatic fill_dirty(int mode);
    mode_write_row(0, mode == MODE_COHERENT ? 64'h0000_0000_aaaa_aaaa : 64'h0000_0000_5555_5555);
    for (int i = 0; i < 2048; i++)
      void'(write(i % 4, 32'(i) * 32 + 32'((i / 4) % 2) * 16));
    wait_idle();
  endtask

  task automatic test_flush();
    longint cycles;
    int     aw_before;

    // Coherent lines, each held by core 0
    fill_dirty(MODE_COHERENT);
    for (int i = 0; i < 2048; i++)
      void'(read(0, 32'(i) * 32));
    wait_idle();
    if (copies[0].num() != 2048)
      fail($sformatf("core0 holds %0d lines before the flush, expected 2048", copies[0].num()));
    clear_logs();
    aw_before = memory_aw_count;
    flush(32'h0, 32'h0000_ffe0, 256, 0, cycles);
    $display("FIGURE flush_cycles %0d", cycles);
    if (busy_reads == 0)
      fail("STATUS never showed the coherent flush busy");
    if (cycles > FLUSH_BOUND)
      fail($sformatf("coherent flush took %0d cycles, bound %0d", cycles, FLUSH_BOUND));
    if (memory_aw_count - aw_before != 2048)
      fail($sformatf("coherent flush wrote back %0d lines, expected 2048", memory_aw_count - aw_before));
    if (snoop_log[0].size() != 2048)
      fail($sformatf("coherent flush sent %0d snoops to core0, expected 2048", snoop_log[0].size()));
    if (copies[0].num() != 0)
      fail($sformatf("core0 still holds %0d lines after the flush", copies[0].num()));
    check_memory_all("memory after the coherent flush");

    // Private lines
    fill_dirty(MODE_PRIVATE);
    aw_before = memory_aw_count;
    flush(32'h0, 32'h0000_ffe0, 256, 0, cycles);
    $display("flush of 2048 private dirty lines: %0d cycles", cycles);
    if (cycles > FLUSH_BOUND)
      fail($sformatf("private flush took %0d cycles, bound %0d", cycles, FLUSH_BOUND));
    if (memory_aw_count - aw_before != 2048)
      fail($sformatf("private flush wrote back %0d lines, expected 2048", memory_aw_count - aw_before));
    check_memory_all("memory after the private flush");

    // Nothing is left to write back.
    aw_before = memory_aw_count;
    flush_all();
    if (memory_aw_count != aw_before)
      fail("a second flush of a flushed cache wrote lines back");
  endtask

  // ------------------------------------------------------------------
  // RUN: LATENCY
  int latency_worst;

  task automatic measure(int core, int kind, bit [31:0] addr, string what, output int latency);
    int    tag;
    done_t entry;
    tag = kind == OP_WRITE ? write(core, addr) : read(core, addr);
    wait_idle();
    get_done(core, tag, entry);
    latency = int'(entry.first - entry.issue);
    $display("latency %-28s core%0d bank%0d: %0d cycles", what, core, addr[6:5], latency);
  endtask

  task automatic test_latency();
    int        latency;
    int        other;
    int        worst_write_snoop;
    longint    at;
    bit [31:0] line;

    // Pages 0 to 3 private (one for each core), page 4 coherent
    mode_write_row(0, 64'h0000_0000_0000_0255);
    for (int c = 0; c < 4 + loop_base; c++)
      open_limit[c] = 1;
    latency_worst     = 0;
    worst_write_snoop = 0;

    for (int c = 0; c < 4 + loop_base; c++)
      for (int b = 0; b < 4 + loop_base; b++) begin
        other = (c + 1) % 4;

        line = line_addr(c, b);
        void'(read(c, line));
        wait_idle();
        measure(c, OP_READ, line, "read hit private", latency);
        latency_worst = latency > latency_worst ? latency : latency_worst;
        measure(c, OP_WRITE, line, "write hit private", latency);
        latency_worst = latency > latency_worst ? latency : latency_worst;

        line = line_addr(4, 4 * c + b);
        void'(read(other, line));
        wait_idle();
        clear_logs();
        measure(c, OP_READ, line, "read hit that snoops", latency);
        latency_worst = latency > latency_worst ? latency : latency_worst;
        if (snoops_of(other, line, at) != 1)
          fail($sformatf("read hit of %h by core%0d did not snoop core%0d", line, c, other));
        measure(c, OP_READ, line, "read hit coherent", latency);
        latency_worst = latency > latency_worst ? latency : latency_worst;
        measure(other, OP_WRITE, line, "write hit that snoops", latency);
        worst_write_snoop = latency > worst_write_snoop ? latency : worst_write_snoop;
        measure(c, OP_WRITE, line, "write hit coherent", latency);
        latency_worst = latency > latency_worst ? latency : latency_worst;
      end

    $display("write hit that snoops, worst: %0d cycles with the acknowledge a cycle after the snoop",
             worst_write_snoop);
    $display("FIGURE hit_latency_cycles %0d", latency_worst);
    if (latency_worst > LATENCY_BOUND)
      fail($sformatf("hit latency %0d cycles, bound %0d", latency_worst, LATENCY_BOUND));
    for (int c = 0; c < 4 + loop_base; c++)
      open_limit[c] = 16;
  endtask

  // ------------------------------------------------------------------
  // RUN: RESET_CORE
  bit [31:0] reset_lines [$];

  task automatic core_reset_in_command(bit is_write, bit [7:0] addr, bit [31:0] data, int delay,
                                       output bit [31:0] result, output realtime ack_time,
                                       output reset_outcome_t outcome);
    bit done;
    fork
      begin
        u_register.command(is_write, addr, data, result, done);
        ack_time = u_register.ack_rise_time;
        if (!done)
          fail($sformatf("register command %h cut off by rst_core_n", addr));
      end
      begin
        @(posedge reg_req);
        clocks(delay);
        core_reset_assert();

        // Four clk_reg cycles, so that the edges after the first two fall inside the reset too
        clocks(16);
        core_reset_release();
      end
    join
    outcome = core_reset_outcome(ack_time);
    wait_clears();
  endtask

  // Core reset with dirty lines held in every bank's write-back buffer and in
  // the top's queue by a memory that withholds AWREADY or WREADY, a refill
  // held behind one of those write-backs, and an uncached write behind a full
  // buffer. The reset discards all of it, so nothing may reach memory or a
  // core afterwards, and every line reads back as memory holds it.
  task automatic reset_with_writebacks_held(bit hold_w);
    string     what;
    bit [31:0] held_line;
    bit [31:0] uncached_line;
    bit [31:0] lines [$];
    int        ar_lines [$];
    int        held_ar;
    int        tag;
    done_t     entry;

    what = hold_w ? "WREADY held" : "AWREADY held";
    set_page_mode(16'h60, MODE_PRIVATE);
    set_page_mode(16'h68, MODE_COHERENT);
    set_page_mode(16'h70, MODE_PRIVATE);

    // Both ways of the first 32 sets of every bank dirty
    for (int k = 0; k < 128 + loop_base; k++) begin
      void'(write(k % 4, line_addr(16'h60, k)));
      void'(write(k % 4, line_addr(16'h68, k)));
    end
    wait_idle();

    // Dirty victim in the top's queue, and its refill behind it
    if (hold_w)
      memory_w_hold = 100000;
    else
      memory_aw_hold = 100000;
    held_line = line_addr(16'h60, 0);
    tag = write(1, line_addr(16'h70, 0));
    while (!find_done(1, tag, entry))
      @(posedge clk_core);
    held_ar = ar_count(held_line);
    void'(read(2, held_line, 0));

    // Walkers fill the write-back buffers, and an uncached write waits behind one
    flush_start(line_addr(16'h60, 0), line_addr(16'h68, 127), 256, 0);
    uncached_line = line_addr(16'h78, 1);
    void'(write(3, uncached_line));
    void'(read(0, line_addr(16'h60, 1), 0));
    clocks(200);
    if (ar_count(held_line) != held_ar)
      fail($sformatf("reset with %s: the refill of %h went out while its write-back was held", what, held_line));

    core_reset_assert();
    defaults();
    clocks(6);
    core_reset_release();
    wait_clears();
    check_quiet_after_reset(what);

    // Every line read once from memory
    set_page_mode(16'h60, MODE_PRIVATE);
    set_page_mode(16'h68, MODE_COHERENT);
    set_page_mode(16'h70, MODE_PRIVATE);
    for (int k = 0; k < 128 + loop_base; k++) begin
      lines.push_back(line_addr(16'h60, k));
      lines.push_back(line_addr(16'h68, k));
    end
    lines.push_back(line_addr(16'h70, 0));
    lines.push_back(uncached_line);
    foreach (lines[i]) begin
      ar_lines.push_back(ar_count(lines[i]));
      void'(read(i % 4, lines[i], 0));
    end
    wait_idle();
    foreach (lines[i])
      if (ar_count(lines[i]) != ar_lines[i] + 1)
        fail($sformatf("reset with %s: read of %h after rst_core_n made %0d ARs, expected 1", what, lines[i],
                       ar_count(lines[i]) - ar_lines[i]));
    check_clean_after_reset(line_addr(16'h60, 0), line_addr(16'h78, 127), what);
  endtask

  // Memory port quiet after the clears while no request is open
  task automatic check_quiet_after_reset(string what);
    int aw_before;
    int ar_before;
    aw_before = memory_aw_count;
    ar_before = memory_ar_count;
    clocks(200);
    if (memory_aw_count != aw_before || memory_ar_count != ar_before)
      fail($sformatf("reset with %s: %0d AW and %0d AR after rst_core_n with no request open", what,
                     memory_aw_count - aw_before, memory_ar_count - ar_before));
  endtask

  // Only reads since the reset, so a flush finds nothing dirty.
  task automatic check_clean_after_reset(bit [31:0] base, bit [31:0] limit, string what);
    int     aw_before;
    longint cycles;
    aw_before = memory_aw_count;
    flush(base, limit, 256, 0, cycles);
    if (memory_aw_count != aw_before)
      fail($sformatf("reset with %s: flush after rst_core_n wrote back %0d lines of the discarded cache", what,
                     memory_aw_count - aw_before));
  endtask

  // Core reset while misses of all four banks, two reads and two writes, wait
  // for their mode lookups. The offsets span the four lookups and the ARs that
  // follow them. Each line is then read once from memory.
  task automatic reset_with_lookups_waiting();
    string     what;
    bit [31:0] lines [4];
    int        ar_lines [4];
    int        ar_before;
    int        before_ar;

    before_ar = 0;
    for (int offset = 0; offset < 24 + loop_base; offset++) begin
      what = $sformatf("four misses %0d cycles in", 2 + offset);
      for (int c = 0; c < 4 + loop_base; c++)
        lines[c] = line_addr(16'h60, 4 * offset + c);
      set_page_mode(16'h60, MODE_PRIVATE);
      ar_before = memory_ar_count;
      for (int c = 0; c < 4 + loop_base; c++)
        if (c % 2 == 0)
          void'(read(c, lines[c], 0));
        else
          void'(write(c, lines[c]));
      clocks(2 + offset);
      before_ar += memory_ar_count == ar_before;

      core_reset_assert();
      defaults();
      clocks(4);
      core_reset_release();
      wait_clears();
      check_quiet_after_reset(what);

      set_page_mode(16'h60, MODE_PRIVATE);
      for (int c = 0; c < 4 + loop_base; c++) begin
        ar_lines[c] = ar_count(lines[c]);
        void'(read(c, lines[c], 0));
      end
      wait_idle();
      for (int c = 0; c < 4 + loop_base; c++)
        if (ar_count(lines[c]) != ar_lines[c] + 1)
          fail($sformatf("reset with %s: read of %h after rst_core_n made %0d ARs, expected 1", what, lines[c],
                         ar_count(lines[c]) - ar_lines[c]));
    end
    check_clean_after_reset(line_addr(16'h60, 0), line_addr(16'h60, 127), "four misses");
    $display("four misses against rst_core_n: reset before the first AR at %0d of 24 offsets", before_ar);
    if (before_ar == 0 || before_ar == 24)
      fail("the reset offsets did not reach both sides of the first AR");
  endtask

  task automatic test_reset_core();
    bit [31:0] result;
    bit [63:0] row;
    bit [31:0] expected;
    realtime   ack_time;
    reset_outcome_t outcome;
    int        ar_before [$];
    int        tag [4];
    done_t     entry;
    longint    cycles;
    int        aw_before;
    bit        done;
    int        start_delays [$] = '{1, 5, 9, 13, 17};
    int        acked_before;
    int        acked_in_edges;
    int        in_flight;

    // Mid-traffic, mid-write
    pool.delete();
    pool_add(16'h40, MODE_PRIVATE, 0);
    pool_add(16'h41, MODE_PRIVATE, 1);
    pool_add(16'h42, MODE_COHERENT, 0);
    pool_add(16'h48, MODE_COHERENT, 0);
    pool_add(16'h49, MODE_UNCACHED, 0);
    pool_program();
    randomize_cores();
    memory_profile = MEMORY_SLOW;
    traffic_on = 1;
    clocks(800);
    reset_lines.delete();
    foreach (written_lines[l])
      reset_lines.push_back({l, 5'h0});
    traffic_on = 0;
    fork
      begin
        u_register.command(1, FLUSH_WINDOW, 32'd77, result, done);
        if (!done)
          fail("FLUSH_WINDOW write cut off by rst_core_n");
      end
      begin
        @(posedge reg_req);
        clocks(3);
        core_reset_assert();
        defaults();
        clocks(6);

        // Every port holds a read of set 255 from the first edge out of reset.
        for (int c = 0; c < 4 + loop_base; c++) begin
          hold_through_reset[c] = 1;
          tag[c] = read(c, 32'h0000_7f80 + 32'(c) * 32, 0);
        end
        clocks(2);
        for (int c = 0; c < 4 + loop_base; c++)
          if (!req_valid[c])
            fail($sformatf("core%0d could not hold its request in reset", c));
        core_reset_release();
      end
    join
    outcome = core_reset_outcome(u_register.ack_rise_time);
    if (outcome != ACK_AFTER_RESET)
      fail("FLUSH_WINDOW write of 77 was not in flight at rst_core_n");
    wait_clears();
    wait_idle();
    for (int c = 0; c < 4 + loop_base; c++) begin
      hold_through_reset[c] = 0;
      get_done(c, tag[c], entry);
      if (entry.issue != ready_cycle[c])
        fail($sformatf("core%0d held request taken at cycle %0d, req_ready first high at %0d", c, entry.issue,
                       ready_cycle[c]));
    end
    $display("req_ready after rst_core_n: first high at cycle %0d of the clears", clears_done_cycle);

    // Register values after the reset, with the interrupted write done once.
    register_expect(STATUS, 32'h1, "STATUS after rst_core_n");
    register_expect(FLUSH_CTRL, 32'h0, "FLUSH_CTRL after rst_core_n");
    register_expect(FLUSH_BASE, 32'h0, "FLUSH_BASE after rst_core_n");
    register_expect(FLUSH_LIMIT, 32'hffff_ffe0, "FLUSH_LIMIT after rst_core_n");
    register_expect(FLUSH_WINDOW, outcome == ACK_AFTER_RESET ? 32'd77 : 32'd256, "FLUSH_WINDOW written across rst_core_n");
    register_expect(MODE_INDEX, 32'h0, "MODE_INDEX after rst_core_n");
    register_expect(MODE_DATA_LO, 32'h0, "MODE_DATA_LO after rst_core_n");
    register_expect(MODE_DATA_HI, 32'h0, "MODE_DATA_HI after rst_core_n");

    // Mid-read
    register_write(FLUSH_LIMIT, 32'h00ab_cde0);
    core_reset_in_command(0, FLUSH_LIMIT, 0, 2, result, ack_time, outcome);
    if (outcome != ACK_AFTER_RESET)
      fail("FLUSH_LIMIT read was not in flight at rst_core_n");
    expected = outcome == ACK_AFTER_RESET ? 32'hffff_ffe0 : 32'h00ab_cde0;
    if (outcome != ACK_IN_RESET && result != expected)
      fail($sformatf("FLUSH_LIMIT read across rst_core_n returned %h, expected %h", result, expected));
    register_expect(FLUSH_WINDOW, 32'd256, "FLUSH_WINDOW after a read across rst_core_n");

    // A mode-table write cut by the reset waits for the clears and uses the reset fields.
    register_write(MODE_INDEX, 32'd7);
    register_write(MODE_DATA_LO, 32'h1234_5678);
    register_write(MODE_DATA_HI, 32'h9abc_def0);
    core_reset_in_command(1, MODE_CMD, 32'h1, 2, result, ack_time, outcome);
    if (outcome != ACK_AFTER_RESET)
      fail("MODE_CMD write was not in flight at rst_core_n");
    if (outcome == ACK_AFTER_RESET && ack_time < clears_done_time)
      fail("MODE_CMD acknowledged before the clears were done");

    // A register command offered during the reset waits for its end. Its reg_req rises after the fall, so
    // it cannot have been performed before the reset and no reg_ack is allowed while rst_core_n is low.
    core_reset_assert();
    fork
      register_write(FLUSH_BASE, 32'h0000_2000);
      begin
        clocks(100);
        core_reset_release();
      end
    join
    if (u_register.ack_rise_time < core_reset_release_time)
      fail("register write acknowledged while rst_core_n was low");
    wait_clears();
    register_expect(FLUSH_BASE, 32'h0000_2000, "FLUSH_BASE written during rst_core_n");

    // Register access in the first cycle after the reset, done from the 33rd edge without waiting for the clears
    core_reset_assert();
    clocks(8);
    core_reset_release();
    fork
      register_write(FLUSH_BASE, 32'h0000_1000);
      wait_clears();
    join
    if (u_register.ack_rise_time > clears_done_time)
      fail("FLUSH_BASE write after rst_core_n held until the clears were done");
    register_expect(FLUSH_BASE, 32'h0000_1000, "FLUSH_BASE written in the first cycle after rst_core_n");

    // The table is all uncached and the cache empty.
    for (int r = 0; r < 512; r++) begin
      mode_read_row(r, row);
      if (row != 0)
        fail($sformatf("mode-table row %0d holds %h after rst_core_n", r, row));
    end
    mode_write_row(2, 64'h0000_0000_0005_0015);
    foreach (reset_lines[i]) begin
      ar_before.push_back(ar_count(reset_lines[i]));
      void'(read(i % 4, reset_lines[i], 0));
    end
    wait_idle();
    foreach (reset_lines[i])
      if (reset_lines[i][31:26] == 0 && ar_count(reset_lines[i]) != ar_before[i] + 1)
        fail($sformatf("read of %h after rst_core_n did not go to memory", reset_lines[i]));

    // (c) a flush start cut by rst_core_n is done once the clears are done.
    for (int k = 0; k < 64 + loop_base; k++)
      void'(write(k % 4, line_addr(16'h40, k)));
    wait_idle();
    aw_before = memory_aw_count;
    core_reset_in_command(1, FLUSH_CTRL, 32'h1, 3, result, ack_time, outcome);
    if (outcome != ACK_AFTER_RESET)
      fail("flush start was not in flight at rst_core_n");
    if (outcome == ACK_AFTER_RESET && ack_time < clears_done_time)
      fail("flush start acknowledged before the clears were done");
    flush_started = cycle;
    flush_wait(cycles);
    if (memory_aw_count != aw_before)
      fail($sformatf("flush after rst_core_n wrote back %0d lines of a discarded cache",
                     memory_aw_count - aw_before));
    register_expect(FLUSH_WINDOW, 32'd256, "FLUSH_WINDOW after the flush start across rst_core_n");

    // Sweep of reset times against a write. A write acknowledged before the reset, or at the first two
    // clk_reg edges after its fall, was performed before it and leaves the reset value. One in flight
    // when the register side sees the reset is performed once after it.
    acked_before   = 0;
    acked_in_edges = 0;
    in_flight      = 0;
    for (int delay = 0; delay < 24 + loop_base; delay++) begin
      core_reset_in_command(1, FLUSH_WINDOW, 32'(100 + delay), delay, result, ack_time, outcome);
      case (outcome)
        ACK_BEFORE_RESET: acked_before++;
        ACK_IN_FIRST_EDGES: acked_in_edges++;
        ACK_AFTER_RESET: in_flight++;
        ACK_IN_RESET: continue;
      endcase
      expected = outcome == ACK_AFTER_RESET ? 32'(100 + delay) : 32'd256;
      register_expect(FLUSH_WINDOW, expected,
                      $sformatf("FLUSH_WINDOW after a write with rst_core_n %0d cycles after reg_req", delay));
    end
    $display("FLUSH_WINDOW write against rst_core_n: acknowledged before it at %0d, at its first two clk_reg edges at %0d, in flight at %0d of 24 reset times",
             acked_before, acked_in_edges, in_flight);
    if (acked_before == 0 || acked_in_edges == 0 || in_flight == 0)
      fail("the reset times did not reach every case of reg_ack against the reset");

    // The same for a flush start, which is held until the clears are done
    foreach (start_delays[i]) begin
      core_reset_in_command(1, FLUSH_CTRL, 32'h1, start_delays[i], result, ack_time, outcome);
      if (outcome == ACK_IN_RESET)
        continue;
      if (outcome != ACK_AFTER_RESET) begin
        register_expect(STATUS, 32'h1, $sformatf("STATUS after a flush start performed before rst_core_n (%0d cycles)",
                                                 start_delays[i]));
        continue;
      end
      if (ack_time < clears_done_time)
        fail($sformatf("flush start in flight at rst_core_n (%0d cycles) acknowledged before the clears were done",
                       start_delays[i]));
      flush_started = cycle;
      flush_wait(cycles);
      for (int k = 0; k < 6 + loop_base; k++) begin
        clocks(40);
        register_expect(STATUS, 32'h5, $sformatf("STATUS after a flush start in flight at rst_core_n (%0d cycles)",
                                                 start_delays[i]));
      end
    end

    // Write-backs and lookups cut by the reset
    reset_with_writebacks_held(0);
    reset_with_writebacks_held(1);
    reset_with_lookups_waiting();

    // Traffic again after all that
    pool_program();
    traffic_on = 1;
    clocks(600);
    final_check();
  endtask

  // ------------------------------------------------------------------
  // RUN: RESET_REG
  task automatic reg_reset_in_command(bit is_write, bit [7:0] addr, bit [31:0] data, real delay);
    bit [31:0] result;
    bit        done;
    fork
      u_register.command(is_write, addr, data, result, done);
      begin
        @(posedge reg_req);
        #(delay);
        rst_reg_n = 0;
      end
    join
    repeat (3) @(posedge clk_reg);
    #11.1;
    rst_reg_n = 1;
  endtask

  task automatic test_reset_reg();
    real       delays [$] = '{5.0, 20.0, 35.0, 60.0, 95.0, 140.0, 260.0};
    bit [63:0] old_row;
    bit [63:0] new_row;
    bit [63:0] row;
    bit [31:0] value;
    longint    cycles;

    pool.delete();
    pool_add(16'h50, MODE_COHERENT, 0);
    pool_add(16'h58, MODE_PRIVATE, 1);
    pool_add(16'h51, MODE_PRIVATE, 2);
    pool_add(16'h59, MODE_UNCACHED, 0);
    pool_add(32'h0400_0000, MODE_UNCACHED, 0, 1);
    pool_program();
    randomize_cores();
    traffic_on = 1;

    // A mode-table write is done whole or not at all, and done for sure once
    // the core side must have taken it (one clk_reg cycle and four clk_core edges).
    foreach (delays[i]) begin
      old_row = mode_rows[200 + i];
      new_row = {$urandom(), $urandom()};
      register_write(MODE_INDEX, 32'(200 + i));
      register_write(MODE_DATA_LO, new_row[31:0]);
      register_write(MODE_DATA_HI, new_row[63:32]);
      reg_reset_in_command(1, MODE_CMD, 32'h1, delays[i]);
      register_expect(MODE_INDEX, 32'(200 + i), "MODE_INDEX read in the first cycle after rst_reg_n");
      mode_read_row(200 + i, row);
      if (row != old_row && row != new_row)
        fail($sformatf("mode row %0d is %h after a write cut by rst_reg_n, neither old %h nor new %h",
                       200 + i, row, old_row, new_row));
      if (delays[i] > reg_period + 4.0 * core_period + 5.0 && row != new_row)
        fail($sformatf("mode write cut by rst_reg_n %0.1f ns after reg_req was not performed", delays[i]));
      $display("mode write cut by rst_reg_n after %0.1f ns: %s", delays[i], row == new_row ? "done" : "not done");
      mode_rows[200 + i] = row;
    end

    // A register write and a read cut by the reset
    register_write(FLUSH_BASE, 32'h0001_2340);
    reg_reset_in_command(1, FLUSH_WINDOW, 32'd99, 130.0);
    register_expect(FLUSH_WINDOW, 32'd99, "FLUSH_WINDOW write cut late by rst_reg_n");
    reg_reset_in_command(0, FLUSH_LIMIT, 0, 15.0);
    register_expect(FLUSH_BASE, 32'h0001_2340, "FLUSH_BASE read after a read cut by rst_reg_n");
    reg_reset_in_command(0, FLUSH_BASE, 0, 70.0);
    register_expect(FLUSH_BASE, 32'h0001_2340, "FLUSH_BASE read after a read cut late by rst_reg_n");

    // A flush goes on across the reset.
    flush_start(line_addr(16'h50, 0), line_addr(16'h59, 127), 16, 0);
    rst_reg_n = 0;
    repeat (2) @(posedge clk_reg);
    #5.5;
    rst_reg_n = 1;
    flush_wait(cycles);
    check_flushed(line_addr(16'h50, 0), line_addr(16'h59, 127), flush_started, "memory after a flush across rst_reg_n");

    clocks(500);
    final_check();
  endtask

  // ------------------------------------------------------------------
  // RUN: REVIEW
  // Expected snoop counts from the reference model, one word for each case and core
  bit [7:0] model_snoops [12];

  function automatic int model_expect(int case_index, int core);
    if (model_snoops[4 * case_index + core] === 8'hff)
      fail("expected snoops missing from tests/cases/review_snoops.hex");
    return int'(model_snoops[4 * case_index + core]);
  endfunction

  // R1: consecutive-slot reads of one coherent line and then a write, and a
  // walker with a window of 1 beside writes to its next set.
  task automatic case_r1();
    bit [31:0] line;
    longint    at;
    longint    cycles;
    set_page_mode(16'h60, MODE_COHERENT);
    set_page_mode(16'h61, MODE_COHERENT);
    line = line_addr(16'h60, 0);
    void'(read(2, line));
    wait_idle();
    clear_logs();
    void'(read(0, line));
    void'(read(1, line));
    pause(3, 2);
    void'(write(3, line));
    wait_idle();
    for (int c = 0; c < 4 + loop_base; c++)
      if (snoops_of(c, line, at) != model_expect(0, c))
        fail($sformatf("R1: core%0d got %0d snoops of %h, the model expects %0d", c, snoops_of(c, line, at), line,
                       model_expect(0, c)));
    for (int c = 0; c < 3 + loop_base; c++)
      if (copies[c].exists(line[31:5]))
        fail($sformatf("R1: core%0d still holds %h after the write", c, line));

    for (int k = 0; k < 128 + loop_base; k++)
      void'(write(k % 4, line_addr(16'h61, k)));
    wait_idle();
    fork
      begin
        flush_start(line_addr(16'h61, 0), line_addr(16'h61, 127), 1, 0);
        flush_wait(cycles);
      end
      begin
        for (int round = 0; round < 3 + loop_base; round++)
          for (int k = 0; k < 128 + loop_base; k++)
            void'(write(1 + k % 3, line_addr(16'h61, k) + 32'((round % 2) * 16)));
        wait_idle();
      end
    join
    for (int k = 0; k < 128 + loop_base; k++)
      void'(read(0, line_addr(16'h61, k), 0));
    wait_idle();
  endtask

  // R2: a dirty victim held behind AWREADY, then read by another core.
  task automatic case_r2();
    bit [31:0] line_a;
    int        tag;
    done_t     entry;
    set_page_mode(16'h68, MODE_COHERENT);
    set_page_mode(16'h70, MODE_COHERENT);
    set_page_mode(16'h78, MODE_COHERENT);
    line_a = line_addr(16'h68, 5);
    void'(write(0, line_a));
    void'(read(0, line_addr(16'h70, 5)));
    wait_idle();
    memory_aw_hold = 40;
    tag = read(0, line_addr(16'h78, 5));
    while (!find_done(0, tag, entry))
      @(posedge clk_core);
    tag = read(1, line_a);
    wait_idle();
    get_done(1, tag, entry);
    if (memory_last(line_a, 1) < 0 || entry.issue >= memory_last(line_a, 1))
      fail("R2: core1's read did not meet the write-back in the queue");
    if (memory_last(line_a, 0) <= memory_last(line_a, 3))
      fail($sformatf("R2: refill AR at %0d not after the write-back's B at %0d", memory_last(line_a, 0),
                     memory_last(line_a, 3)));
  endtask

  // R3: one core streams lines across the banks while another loads bank 1.
  task automatic case_r3();
    set_page_mode(16'h80, MODE_PRIVATE);
    set_page_mode(16'h81, MODE_PRIVATE);
    for (int k = 0; k < 64 + loop_base; k++)
      void'(read(0, line_addr(16'h80, k)));
    for (int k = 0; k < 32 + loop_base; k++)
      void'(read(1, line_addr(16'h81, 4 * k + 1)));
    wait_idle();
    rsp_stall_percent[0] = 30;
    rsp_stall_percent[1] = 20;
    for (int round = 0; round < 4 + loop_base; round++)
      for (int k = 0; k < 64 + loop_base; k++)
        void'(read(0, line_addr(16'h80, k), 0));
    for (int round = 0; round < 8 + loop_base; round++)
      for (int k = 0; k < 32 + loop_base; k++)
        void'(read(1, line_addr(16'h81, 4 * k + 1), 0));
    wait_idle();
    rsp_stall_percent[0] = 0;
    rsp_stall_percent[1] = 0;
  endtask

  // R9: a write waits for an older read's snoop.
  task automatic case_r9();
    bit [31:0] line_x;
    bit [31:0] line_y;
    int        read_tag;
    int        write_tag;
    done_t     read_done;
    done_t     write_done;
    longint    acked;
    set_page_mode(16'h88, MODE_COHERENT);
    set_page_mode(16'h89, MODE_PRIVATE);
    line_x = line_addr(16'h88, 2);
    line_y = line_addr(16'h89, 6);
    void'(read(0, line_y));
    void'(read(1, line_x));
    wait_idle();
    clear_logs();
    snoop_delay_min[1] = 40;
    snoop_delay_max[1] = 40;
    read_tag  = read(0, line_x);
    write_tag = write(0, line_y);
    wait_idle();
    get_done(0, read_tag, read_done);
    get_done(0, write_tag, write_done);
    if (snoops_of(1, line_x, acked) != 1)
      fail("R9: core1 not snooped by core0's read");
    if (read_done.first >= acked)
      fail($sformatf("R9: read answered at %0d, not before the snoop acknowledge at %0d", read_done.first, acked));
    if (write_done.first <= acked)
      fail($sformatf("R9: write answered at %0d, before the snoop acknowledge at %0d", write_done.first, acked));
    snoop_delay_min[1] = 1;
    snoop_delay_max[1] = 1;
  endtask

  // R10: cores 0 and 1 read L of a private page, the page turns coherent
  // and is flushed without and then with the clean bit, then core 1 writes L.
  task automatic case_r10();
    bit [31:0] line;
    longint    cycles;
    longint    at;
    int        ar_previous;
    int        page;
    page = 16'h90;
    line = line_addr(page, 3);
    for (int clean = 0; clean < 2 + loop_base; clean++) begin
      set_page_mode(page, MODE_PRIVATE);
      flush(line_addr(page, 0), line_addr(page, 127), 256, 1, cycles);
      copies_drop_page(line_addr(page, 0));
      void'(read(0, line));
      void'(read(1, line));
      wait_idle();

      set_page_mode(page, MODE_COHERENT);
      flush(line_addr(page, 0), line_addr(page, 127), 256, 1'(clean), cycles);
      copies_drop_page(line_addr(page, 0));

      ar_previous = ar_count(line);
      clear_logs();
      void'(read(0, line, clean));
      wait_idle();
      void'(write(1, line));
      wait_idle();
      clocks(50);
      if (clean) begin
        if (ar_count(line) != ar_previous + 1)
          fail("R10: line still cached after a flush with the clean bit");
        if (snoops_of(0, line, at) != model_expect(2, 0))
          fail("R10: core1's write did not snoop core0 after the flush with the clean bit");
        if (copies[0].exists(line[31:5]))
          fail("R10: core0 still holds the line after core1's write");
      end else begin
        if (ar_count(line) != ar_previous)
          fail("R10: flush without the clean bit dropped a clean line");
        if (snoops_of(0, line, at) != model_expect(1, 0))
          fail("R10: snoop of a line filled as private");
        $display("R10 without the clean bit: the line stays private, core1's write is answered with no snoop",
                 " to core0, so a copy core0 kept would be stale");
      end
    end
  endtask

  // (a) A write waiting for earlier snoops does not hang its bank.
  task automatic case_a();
    bit [31:0] line_z;
    bit [31:0] line_w;
    int        tag;
    done_t     entry;
    longint    acked;
    set_page_mode(16'h98, MODE_COHERENT);
    set_page_mode(16'h99, MODE_PRIVATE);
    line_z = line_addr(16'h98, 0);
    line_w = line_addr(16'h99, 4);
    void'(read(2, line_w));
    void'(read(1, line_z));
    wait_idle();
    snoop_delay_min[1] = 30;
    snoop_delay_max[1] = 30;
    clear_logs();
    void'(read(0, line_z));
    tag = write(2, line_w);
    pause(3, 2);
    void'(read(3, line_z));
    wait_idle(2000);
    get_done(2, tag, entry);
    if (snoops_of(1, line_z, acked) != 1)
      fail("(a): core0's read did not snoop core1");
    if (entry.first <= acked)
      fail($sformatf("(a): write answered at %0d, before the snoop acknowledge at %0d", entry.first, acked));
    snoop_delay_min[1] = 1;
    snoop_delay_max[1] = 1;
  endtask

  // (b) An uncached write to a line whose write-back awaits B lands last.
  task automatic case_b();
    bit [31:0] line;
    bit [31:0] line_other;
    int        tag;
    done_t     entry;
    memory_profile     = MEMORY_SLOW;
    memory_b_delay_min = 60;
    memory_b_delay_max = 120;
    set_page_mode(16'ha0, MODE_PRIVATE);
    set_page_mode(16'ha8, MODE_PRIVATE);
    set_page_mode(16'hb0, MODE_PRIVATE);
    set_page_mode(16'ha1, MODE_PRIVATE);
    set_page_mode(16'ha9, MODE_PRIVATE);
    set_page_mode(16'hb1, MODE_PRIVATE);
    line       = line_addr(16'ha0, 9);
    line_other = line_addr(16'ha1, 10);
    void'(write(0, line));
    void'(write(1, line_other));
    wait_idle();

    // The page turns uncached with its line still dirty, which skips the
    // mode-change sequence on purpose.
    set_page_mode(16'ha0, MODE_UNCACHED);
    void'(read(1, line_addr(16'ha9, 10)));
    void'(read(1, line_addr(16'hb1, 10)));
    void'(read(0, line_addr(16'ha8, 9)));
    void'(read(0, line_addr(16'hb0, 9)));
    tag = write(0, line);
    drain(0);
    void'(read(0, line, 0));
    wait_idle();
    get_done(0, tag, entry);
    if (memory_last(line, 1) < 0 || entry.issue >= memory_last(line, 3))
      fail("(b): the uncached write did not meet the write-back awaiting B");
    if (memory_last(line, 2) <= memory_last(line, 3))
      fail($sformatf("(b): uncached AW at %0d not after the write-back's B at %0d", memory_last(line, 2),
                     memory_last(line, 3)));
    void'(memory_check(line[31:4], "(b): memory after an uncached write behind a write-back"));
    void'(memory_check(line_other[31:4], "(b): memory after the other bank's write-back"));
    memory_profile     = MEMORY_UNLOADED;
    memory_b_delay_min = 4;
    memory_b_delay_max = 40;
  endtask

  // (d) Flush done only once every written-back line has its B.
  task automatic case_d();
    longint    cycles;
    bit [27:0] row;
    bit [127:0] expected [bit [27:0]];
    memory_profile     = MEMORY_SLOW;
    memory_b_delay_max = 100;
    for (int c = 0; c < 4 + loop_base; c++)
      set_page_mode(16'hc0 + c, MODE_PRIVATE);
    for (int c = 0; c < 4 + loop_base; c++)
      for (int k = 0; k < 64 + loop_base; k++)
        void'(write(c, line_addr(16'hc0 + c, k)));
    wait_idle();
    flush(line_addr(16'hc0, 0), line_addr(16'hc3, 127), 16, 0, cycles);
    if (memory_writes_open != 0)
      fail($sformatf("(d): flush done with %0d writes awaiting B", memory_writes_open));

    // Dirty victims evicted just before a flush of an empty region
    for (int c = 0; c < 4 + loop_base; c++) begin
      set_page_mode(16'hc8 + c, MODE_PRIVATE);
      set_page_mode(16'hd0 + c, MODE_PRIVATE);
    end
    for (int k = 0; k < 64 + loop_base; k++)
      void'(write(k % 4, line_addr(16'hc0 + k % 4, k)));
    wait_idle();
    for (int k = 0; k < 64 + loop_base; k++) begin
      void'(read(k % 4, line_addr(16'hc8 + k % 4, k), 0));
      void'(read(k % 4, line_addr(16'hd0 + k % 4, k), 0));
    end
    wait_idle();
    flush(line_addr(16'hf0, 0), line_addr(16'hf0, 127), 256, 0, cycles);
    if (memory_writes_open != 0)
      fail($sformatf("(d): flush done with %0d evicted lines awaiting B", memory_writes_open));
    foreach (rows[r]) begin
      row = r;
      if ({row, 4'h0} >= line_addr(16'hc0, 0) && {row, 4'h0} <= line_addr(16'hc3, 127))
        foreach (rows[row][i])
          if (candidate(row, i, -1, cycle + 1, cycle + 1, 1))
            expected[row] = rows[row][i].value;
    end
    core_reset_assert();
    clocks(5);
    core_reset_release();
    wait_clears();
    foreach (expected[r])
      if (mem_read(r) != expected[r])
        fail($sformatf("(d): row %h lost across rst_core_n after flush done", {r, 4'h0}));
    memory_profile     = MEMORY_UNLOADED;
    memory_b_delay_max = 40;
  endtask

  // (e) Private to coherent with caching cores
  task automatic case_e();
    int index;
    pool.delete();
    pool_add(16'hd0, MODE_PRIVATE, 2);
    pool_program();
    pool_lines = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    traffic_on = 1;
    clocks(600);
    mode_change(0, MODE_COHERENT, 0);
    clocks(1500);
    traffic_stop();
    copies_audit_all("(e) copy after the mode change");
    pool_lines = '{0, 1, 2, 3, 4, 5, 6, 7, 32, 33};
  endtask

  // Register map, masks, and a start while a flush is busy
  task automatic case_registers();
    bit [31:0] data;
    longint    cycles;
    int        aw_before;
    bit [7:0]  unlisted [$] = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hfc};
    bit [31:0] windows [$] = '{32'd0, 32'd1, 32'd255, 32'd256, 32'd257, 32'd300, 32'h1ff, 32'hffff_ffff};
    register_write(FLUSH_BASE, 32'hffff_ffff);
    register_expect(FLUSH_BASE, 32'hffff_ffe0, "FLUSH_BASE low bits");
    register_write(FLUSH_LIMIT, 32'h1234_567f);
    register_expect(FLUSH_LIMIT, 32'h1234_5660, "FLUSH_LIMIT low bits");
    register_write(MODE_INDEX, 32'hffff_ffff);
    register_expect(MODE_INDEX, 32'h0000_01ff, "MODE_INDEX width");
    register_write(MODE_DATA_LO, 32'hdead_beef);
    register_write(MODE_DATA_HI, 32'h0bad_f00d);
    register_expect(MODE_DATA_LO, 32'hdead_beef, "MODE_DATA_LO");
    register_expect(MODE_DATA_HI, 32'h0bad_f00d, "MODE_DATA_HI");
    foreach (unlisted[i]) begin
      register_write(unlisted[i], 32'hffff_ffff);
      register_expect(unlisted[i], 32'h0, "unlisted address");
    end
    register_expect(FLUSH_BASE, 32'hffff_ffe0, "FLUSH_BASE after writes to unlisted addresses");

    // FLUSH_WINDOW reads back as written, whatever the walkers make of it.
    foreach (windows[i]) begin
      register_write(FLUSH_WINDOW, windows[i]);
      register_expect(FLUSH_WINDOW, windows[i] & 32'h1ff, "FLUSH_WINDOW read back");
    end

    // Both command bits: the write is done and the read is not.
    register_write(MODE_INDEX, 32'd300);
    register_write(MODE_DATA_LO, 32'h1111_2222);
    register_write(MODE_DATA_HI, 32'h3333_4444);
    register_write(MODE_CMD, 32'h3);
    register_expect(MODE_CMD, 32'h0, "MODE_CMD after a write of 3");
    register_write(MODE_DATA_LO, 32'h0);
    register_write(MODE_DATA_HI, 32'h0);
    register_write(MODE_CMD, 32'h2);
    register_expect(MODE_CMD, 32'h0, "MODE_CMD after a write of 2");
    register_expect(MODE_DATA_LO, 32'h1111_2222, "mode row written with both command bits");
    register_expect(MODE_DATA_HI, 32'h3333_4444, "mode row written with both command bits");
    mode_rows[300] = 64'h3333_4444_1111_2222;

    // The clean bit alone, then a start while busy is ignored.
    register_write(FLUSH_CTRL, 32'h2);
    register_expect(FLUSH_CTRL, 32'h2, "FLUSH_CTRL clean bit without start");
    set_page_mode(16'he0, MODE_PRIVATE);
    set_page_mode(16'he8, MODE_PRIVATE);
    for (int k = 0; k < 128 + loop_base; k++) begin
      void'(write(k % 4, line_addr(16'he0, k)));
      void'(write(k % 4, line_addr(16'he8, k)));
    end
    wait_idle();
    flush_start(line_addr(16'he0, 0), line_addr(16'he8, 127), 1, 0);
    register_write(FLUSH_CTRL, 32'h3);
    register_read(FLUSH_CTRL, data);
    if (data[1])
      fail("FLUSH_CTRL start while busy changed the clean bit");
    if (!data[0])
      $display("FLUSH_CTRL read not busy right after the start, the flush was short");
    flush_wait(cycles);
    register_expect(FLUSH_CTRL, 32'h0, "FLUSH_CTRL after the flush");
    check_flushed(line_addr(16'he0, 0), line_addr(16'he8, 127), flush_started, "memory after the window-1 flush");

    // Windows of 0 and 300 sets, a region of one line, and a region that ends before it starts
    for (int pass = 0; pass < 4 + loop_base; pass++) begin
      for (int k = 0; k < 32 + loop_base; k++)
        void'(write(k % 4, line_addr(16'he0, k)));
      wait_idle();
      aw_before = memory_aw_count;
      case (pass)
        0: flush(line_addr(16'he0, 0), line_addr(16'he0, 127), 0, 0, cycles);
        1: flush(line_addr(16'he0, 0), line_addr(16'he0, 127), 300, 1, cycles);
        2: flush(line_addr(16'he0, 5), line_addr(16'he0, 5), 256, 0, cycles);
        default: flush(line_addr(16'he0, 127), line_addr(16'he0, 0), 256, 0, cycles);
      endcase
      if (pass < 2 && memory_aw_count - aw_before != 32)
        fail($sformatf("flush with window register %0d wrote back %0d of 32 lines", pass == 0 ? 0 : 300,
                       memory_aw_count - aw_before));
      if (pass == 2 && memory_aw_count - aw_before != 1)
        fail($sformatf("flush of one line wrote back %0d lines", memory_aw_count - aw_before));
      if (pass == 3 && memory_aw_count != aw_before)
        fail($sformatf("flush with FLUSH_BASE above FLUSH_LIMIT wrote back %0d lines, expected none",
                       memory_aw_count - aw_before));
      if (pass == 3)
        $display("flush with FLUSH_BASE above FLUSH_LIMIT: done after %0d cycles", cycles);
    end
    flush(line_addr(16'he0, 0), line_addr(16'he0, 127), 256, 0, cycles);
    check_flushed(line_addr(16'he0, 0), line_addr(16'he0, 127), flush_started, "memory after the window flushes");
  endtask

  // Requests waiting behind a window-1 flush go first after each set.
  localparam int WINDOW_WAIT_BOUND = 200;

  task automatic case_window();
    longint    cycles;
    longint    worst [2];
    int        windows [2] = '{1, 256};
    int        tag;
    done_t     entry;
    bit [31:0] line;
    bit        flushing;
    for (int k = 0; k < 8 + loop_base; k++)
      set_page_mode(16'hf8 + k, MODE_PRIVATE);
    line = line_addr(16'h1f0, 0);
    set_page_mode(16'h1f0, MODE_PRIVATE);
    for (int pass = 0; pass < 2 + loop_base; pass++) begin
      for (int k = 0; k < 1024 + loop_base; k++)
        void'(write(k % 4, line_addr(16'hf8, 0) + 32'(k) * 32));
      void'(read(1, line));
      wait_idle();
      worst[pass] = 0;
      flushing    = 1;
      fork
        begin
          flush(line_addr(16'hf8, 0), line_addr(16'hff, 127), windows[pass], 0, cycles);
          flushing = 0;
        end
        while (flushing) begin
          tag = read(1, line, 0);
          while (!find_done(1, tag, entry))
            @(posedge clk_core);
          if (flushing && entry.first - entry.issue > worst[pass])
            worst[pass] = entry.first - entry.issue;
        end
      join
      $display("window %0d: a hit behind the flush waited at most %0d cycles, flush %0d cycles", windows[pass],
               worst[pass], cycles);
    end
    if (worst[0] > WINDOW_WAIT_BOUND)
      fail($sformatf("a hit waited %0d cycles behind a flush with a window of 1 set", worst[0]));
    check_memory_all("memory after the window flushes");
  endtask

  // PROTOCOL MODEL FINDINGS
  // Write answer waiting in the lane, with the walker's snoop outstanding
  task automatic case_lane_wait();
    bit [31:0] line_z;
    bit [31:0] line_w;
    int        tag;
    done_t     entry;
    longint    acked;
    longint    cycles;
    set_page_mode(16'h130, MODE_COHERENT);
    set_page_mode(16'h131, MODE_PRIVATE);
    line_z = line_addr(16'h130, 4);
    line_w = line_addr(16'h131, 8);
    void'(read(2, line_w));
    void'(read(1, line_z));
    wait_idle();
    clear_logs();
    snoop_delay_min[1] = 60;
    snoop_delay_max[1] = 60;
    fork
      flush(line_z, line_z, 1, 1, cycles);
      begin
        while (snoop_log[1].size() == 0 && !snp_valid[1])
          @(posedge clk_core);
        tag = write(2, line_w);
        void'(read(3, line_z));
        wait_idle(3000);
      end
    join
    get_done(2, tag, entry);
    if (snoops_of(1, line_z, acked) != 1)
      fail("lane_wait: the walker did not snoop core1");
    if (entry.first <= acked)
      fail($sformatf("lane_wait: write answered at %0d, before the walker's snoop was acknowledged at %0d",
                     entry.first, acked));
    snoop_delay_min[1] = 1;
    snoop_delay_max[1] = 1;
  endtask

  // Uncached write behind a flush write-back whose B is late
  task automatic case_uncached_flush();
    bit [31:0] line;
    longint    cycles;
    int        tag;
    done_t     entry;
    memory_profile     = MEMORY_SLOW;
    memory_b_delay_min = 300;
    memory_b_delay_max = 400;
    set_page_mode(16'h138, MODE_PRIVATE);
    line = line_addr(16'h138, 6);
    void'(write(1, line));
    void'(write(1, line + 32'h10));
    for (int k = 0; k < 16 + loop_base; k++)
      void'(write(k % 4, line_addr(16'h138, 64 + k)));
    wait_idle();
    flush_start(line_addr(16'h138, 0), line_addr(16'h138, 127), 256, 0);
    while (memory_last(line, 1) < 0)
      @(posedge clk_core);

    // The page turns uncached while its write-back awaits B, which skips
    // the mode-change sequence on purpose.
    set_page_mode(16'h138, MODE_UNCACHED);
    tag = write(0, line);
    drain(0);
    void'(read(0, line, 0));
    flush_wait(cycles);
    wait_idle();
    get_done(0, tag, entry);
    if (entry.issue >= memory_last(line, 3))
      fail("uncached_flush: the uncached write did not meet the write-back awaiting B");
    if (memory_last(line, 2) <= memory_last(line, 3))
      fail("uncached_flush: the uncached AW did not wait for the write-back's B");
    void'(memory_check(line[31:4], "uncached_flush: memory after the uncached write"));
    memory_profile     = MEMORY_UNLOADED;
    memory_b_delay_min = 4;
    memory_b_delay_max = 40;
  endtask

  // Flush done with AWREADY held low
  task automatic case_done_awready();
    bit [31:0] line;
    longint    cycles;
    set_page_mode(16'h140, MODE_COHERENT);
    line = line_addr(16'h140, 2);
    void'(write(0, line));
    wait_idle();
    memory_aw_hold = 300;
    flush(line, line, 256, 0, cycles);
    if (memory_writes_open != 0 || memory_last(line, 3) < 0)
      fail("done_awready: flush done before the write-back's B");
    void'(memory_check(line[31:4], "done_awready: memory at flush done"));
    memory_aw_hold = 0;
  endtask

  // Walker slot right behind the fill slot of a write miss to the same set
  task automatic case_walker_fill();
    bit [31:0] line;
    longint    cycles;
    longint    start;
    int        tag;
    done_t     entry;
    set_page_mode(16'h148, MODE_PRIVATE);
    for (int offset = 0; offset < 24 + loop_base; offset++) begin
      line = line_addr(16'h148, 4 * offset);
      fork
        flush(line, line_addr(16'h148, 127), 1, 0, cycles);
        begin
          @(posedge reg_req);
          clocks(offset);
          tag = write(0, line);
        end
      join
      wait_idle();
      get_done(0, tag, entry);
      if (entry.answer < flush_started)
        void'(memory_check(line[31:4], "walker_fill: a write answered before the start"));
      void'(read(1, line, 0));
      wait_idle();
    end
  endtask

  // Walker with the write-back buffer full
  task automatic case_walker_full();
    longint cycles;
    int     tag;
    done_t  entry;
    set_page_mode(16'h150, MODE_PRIVATE);
    set_page_mode(16'h158, MODE_PRIVATE);
    for (int k = 0; k < 128 + loop_base; k++) begin
      void'(write(k % 4, line_addr(16'h150, k)));
      void'(write(k % 4, line_addr(16'h158, k)));
    end
    wait_idle();
    memory_aw_hold = 400;
    fork
      flush(line_addr(16'h150, 0), line_addr(16'h158, 127), 1, 0, cycles);
      begin
        clocks(150);
        tag = write(3, line_addr(16'h158, 2));
        wait_idle(3000);
      end
    join
    get_done(3, tag, entry);
    if (entry.first < memory_last(line_addr(16'h150, 0), 1))
      $display("walker_full: the write was answered before AWREADY returned");
    for (int k = 0; k < 128 + loop_base; k++) begin
      void'(read(2, line_addr(16'h150, k), 0));
      void'(read(2, line_addr(16'h158, k), 0));
    end
    wait_idle();
    memory_aw_hold = 0;
  endtask

  // ------------------------------------------------------------------
  // RUN: RULES
  // Four cores keep one bank busy with read hits. The bank answers hits in the
  // order it takes them, each a fixed latency after the take, so the order of
  // the first beats is the order of its arbiter. A core waits from the take
  // of the request that its oldest open request would have had on an idle
  // bank, and for one cycle more after its own last take.
  task automatic case_fairness();
    int     tags [4][$];
    longint issue [4][$];
    longint first [4][$];
    int     next [4];
    int     run [4];
    done_t  entry;
    int     latency;
    int     worst;
    int     core;
    longint at;
    set_page_mode(16'h160, MODE_PRIVATE);
    for (int bank = 0; bank < 4 + loop_base; bank++) begin
      for (int k = 0; k < 8 + loop_base; k++)
        void'(read(0, line_addr(16'h160, 4 * k + bank), 0));
      wait_idle();
      clear_logs();
      latency = 0;
      for (int c = 0; c < 4 + loop_base; c++) begin
        tags[c].delete();
        tags[c].push_back(read(c, line_addr(16'h160, bank), 0));
        wait_idle();
        get_done(c, tags[c][0], entry);
        latency = entry.first - entry.issue > latency ? int'(entry.first - entry.issue) : latency;
      end

      for (int c = 0; c < 4 + loop_base; c++) begin
        tags[c].delete();
        issue[c].delete();
        first[c].delete();
        for (int r = 0; r < 24 + loop_base; r++)
          tags[c].push_back(read(c, line_addr(16'h160, 4 * ((r + c) % 8) + bank), 0));
      end
      wait_idle();
      for (int c = 0; c < 4 + loop_base; c++) begin
        foreach (tags[c][i]) begin
          get_done(c, tags[c][i], entry);
          issue[c].push_back(entry.issue);
          first[c].push_back(entry.first);
        end
        next[c] = 0;
        run[c]  = 0;
      end

      // Answers in order, counting for each waiting core the others taken
      worst = 0;
      forever begin
        core = -1;
        at   = NEVER;
        for (int c = 0; c < 4 + loop_base; c++)
          if (next[c] < first[c].size() && first[c][next[c]] < at) begin
            core = c;
            at   = first[c][next[c]];
          end
        if (core < 0)
          break;
        for (int c = 0; c < 4 + loop_base; c++) begin
          if (c == core)
            continue;
          if (next[c] < first[c].size() && issue[c][next[c]] + latency + 1 <= at
              && (next[c] == 0 || first[c][next[c] - 1] + 2 <= at)) begin
            run[c]++;
            worst = run[c] > worst ? run[c] : worst;
            if (run[c] == 4)
              fail($sformatf("fairness: bank %0d took 4 requests of other cores while core%0d waited (answer at %0d)",
                             bank, c, at));
          end else begin
            run[c] = 0;
          end
        end
        run[core] = 0;
        next[core]++;
      end
      $display("fairness bank %0d: at most %0d other requests taken while one core waited, hit latency %0d", bank,
               worst, latency);
    end
  endtask

  // A request waiting in a bank starts before its walker has finished
  // FLUSH_WINDOW + 1 further sets. One bank's write-backs leave in set order,
  // so the sets it writes back between a request's take and its answer bound
  // the walker's progress, give or take the lines still in the buffers. The
  // bank buffers and the top's queue hold at most 8 lines, 4 sets of two
  // dirty ways.
  localparam int WINDOW_SLACK_SETS = 4;

  function automatic int sets_written(int bank, longint first, longint last);
    bit seen [256];
    int count;
    count = 0;
    foreach (writeback_log[i])
      if (writeback_log[i].line[1:0] == 2'(bank) && writeback_log[i].at > first && writeback_log[i].at <= last
          && !seen[writeback_log[i].line[9:2]]) begin
        seen[writeback_log[i].line[9:2]] = 1;
        count++;
      end
    return count;
  endfunction

  task automatic case_window_progress();
    int        windows [2] = '{1, 4};
    bit [31:0] base;
    bit [31:0] limit;
    bit [31:0] addr;
    longint    cycles;
    int        tag;
    done_t     entry;
    int        sets;
    int        worst;
    int        measured;
    bit        flushing;
    base  = line_addr(16'h180, 0);
    limit = line_addr(16'h18f, 127);
    mode_write_row(12, 64'h0000_0000_5555_5555);
    for (int pass = 0; pass < 2 + loop_base; pass++)
      for (int bank = 0; bank < 4 + loop_base; bank++) begin
        // Both ways of every set of the bank dirty
        for (int k = 0; k < 512 + loop_base; k++)
          void'(write((bank + 2) % 4, base + 32'(k) * 128 + 32'(bank) * 32));
        wait_idle();
        writeback_log.delete();
        worst    = 0;
        measured = 0;
        flushing = 1;
        fork
          begin
            flush(base, limit, windows[pass], 0, cycles);
            flushing = 0;
          end
          while (flushing) begin
            // A set well ahead of the walker, so mostly a hit
            sets = 0;
            foreach (writeback_log[i])
              if (writeback_log[i].line[1:0] == 2'(bank))
                sets++;
            if (sets > 320) begin
              @(posedge clk_core);
              continue;
            end
            addr = base + 32'(((sets / 2 + 100) % 256) * 128 + bank * 32);
            tag  = read((bank + 1) % 4, addr, 0);
            while (!find_done((bank + 1) % 4, tag, entry))
              @(posedge clk_core);
            if (!flushing)
              break;
            sets = sets_written(bank, entry.issue, entry.first);
            measured++;
            worst = sets > worst ? sets : worst;
            if (sets > windows[pass] + 1 + WINDOW_SLACK_SETS)
              fail($sformatf("window_progress: bank %0d wrote back %0d sets between the take of a read at %0d and its answer at %0d, window %0d",
                             bank, sets, entry.issue, entry.first, windows[pass]));
            clocks(3);
          end
        join
        if (measured < 4)
          fail($sformatf("window_progress: only %0d reads measured behind the flush of bank %0d", measured, bank));
        $display("window %0d bank %0d: %0d reads, at most %0d sets written back while one waited, flush %0d cycles",
                 windows[pass], bank, measured, worst, cycles);
        check_flushed(base, limit, flush_started, "window_progress: memory after the flush");
      end
  endtask

  // The walkers take the region, window and clean bit at the start. Sets 0
  // to 127 of the region hold dirty lines and sets 128 to 255 clean ones, so
  // register writes made early in the flush come before the walkers reach
  // the clean lines.
  task automatic case_flush_registers();
    bit [31:0] base;
    bit [31:0] limit;
    bit [31:0] status;
    longint    cycles;
    int        aw_before;
    int        ar_before [1024];
    base  = line_addr(16'h1a0, 0);
    limit = line_addr(16'h1a7, 127);
    mode_write_row(13, 64'h0000_0000_0000_5555);
    for (int pass = 0; pass < 2 + loop_base; pass++) begin
      for (int k = 0; k < 512 + loop_base; k++)
        void'(write(k % 4, base + 32'(k) * 32));
      for (int k = 512; k < 1024 + loop_base; k++)
        void'(read(k % 4, base + 32'(k) * 32, 0));
      wait_idle();
      for (int k = 0; k < 1024 + loop_base; k++)
        ar_before[k] = ar_count(base + 32'(k) * 32);
      aw_before = memory_aw_count;

      // The clean bit and the region change during the flush.
      flush_start(base, limit, 256, 1'(pass));
      register_write(FLUSH_CTRL, pass == 0 ? 32'h2 : 32'h0);
      register_write(FLUSH_BASE, base + 32'd768 * 32);
      register_write(FLUSH_LIMIT, limit);
      register_write(FLUSH_WINDOW, 32'd3);
      register_read(STATUS, status);
      if (!status[1])
        fail($sformatf("flush_registers: flush done before the register writes (STATUS %h)", status));
      flush_wait(cycles);
      register_expect(FLUSH_CTRL, pass == 0 ? 32'h2 : 32'h0, "flush_registers: FLUSH_CTRL after the flush");
      register_expect(FLUSH_BASE, base + 32'd768 * 32, "flush_registers: FLUSH_BASE after the flush");
      register_expect(FLUSH_WINDOW, 32'd3, "flush_registers: FLUSH_WINDOW after the flush");
      if (memory_aw_count - aw_before != 512)
        fail($sformatf("flush_registers: flush wrote back %0d lines, expected the 512 dirty ones",
                       memory_aw_count - aw_before));
      check_flushed(base, limit, flush_started, "flush_registers: memory after the flush");
      for (int k = 512; k < 1024 + loop_base; k++)
        void'(read(k % 4, base + 32'(k) * 32, 0));
      wait_idle();
      for (int k = 512; k < 1024 + loop_base; k++)
        if (ar_count(base + 32'(k) * 32) != ar_before[k] + pass)
          fail($sformatf("flush_registers: clean line %h %s by a flush started with the clean bit %0d",
                         base + 32'(k) * 32, pass == 0 ? "dropped" : "kept", pass));

      // The next flush takes the region and the clean bit as written during the last one.
      if (pass == 0) begin
        for (int k = 512; k < 1024 + loop_base; k++)
          ar_before[k] = ar_count(base + 32'(k) * 32);
        register_write(FLUSH_CTRL, 32'h3);
        flush_started = u_register.req_rise_cycle;
        flush_wait(cycles);
        for (int k = 512; k < 1024 + loop_base; k++)
          void'(read(k % 4, base + 32'(k) * 32, 0));
        wait_idle();
        for (int k = 512; k < 1024 + loop_base; k++)
          if (ar_count(base + 32'(k) * 32) != ar_before[k] + (k >= 768 ? 1 : 0))
            fail($sformatf("flush_registers: clean line %h %s by the next flush of lines 768 to 1023",
                           base + 32'(k) * 32, k >= 768 ? "kept" : "dropped"));
      end
    end
  endtask

  // Each core gives its requests a few IDs: reads of any bank share them,
  // and writes to one bank share one. Two writes with one ID in different
  // banks are left out, since their answers cannot be told apart.
  task automatic case_duplicate_ids();
    int        bank;
    int        page;
    int        tag;
    bit [31:0] addr;
    longint    shared_before;
    shared_before = shared_id_answers;
    mode_write_row(14, mode_rows[14] | 64'h0000_0055_0055_0055);
    for (int round = 0; round < 3 + loop_base; round++) begin
      for (int c = 0; c < 4 + loop_base; c++)
        for (int k = 0; k < 48 + loop_base; k++) begin
          bank = $urandom_range(3);
          page = 16'h1c0 + 8 * $urandom_range(2) + c;
          addr = line_addr(page, 4 * $urandom_range(7) + bank) + ($urandom_range(1) ? 32'h10 : 32'h0);
          if ($urandom_range(2) == 0) begin
            tag = write(c, addr);
            core_queue[c][core_queue[c].size() - 1].id = 8 + bank;
          end else begin
            tag = read(c, addr, 0);
            core_queue[c][core_queue[c].size() - 1].id = 8 + $urandom_range(3);
          end
        end
      wait_idle();
    end
    $display("duplicate_ids: %0d answers with the ID of the oldest request of more than one bank",
             shared_id_answers - shared_before);
    if (shared_id_answers == shared_before)
      fail("duplicate_ids: no answer had an ID that two banks' oldest requests shared");
  endtask

  // Write-backs of all four banks back to back while AWREADY and WREADY
  // stall, with misses that evict dirty victims beside a flush
  task automatic case_writeback_stalls();
    longint cycles;
    int     tag;
    memory_profile       = MEMORY_SLOW;
    memory_ready_percent = 35;
    memory_b_delay_min   = 2;
    memory_b_delay_max   = 30;
    mode_write_row(15, 64'h0000_0000_5555_5555);
    for (int round = 0; round < 2 + loop_base; round++) begin
      for (int k = 0; k < 1024 + loop_base; k++)
        void'(write(k % 4, line_addr(16'h1e0, 0) + 32'(k) * 32 + 32'(round) * 16));
      wait_idle();
      fork
        flush(line_addr(16'h1e0, 0), line_addr(16'h1e3, 127), 2 + 60 * round, 0, cycles);
        begin
          for (int k = 0; k < 256 + loop_base; k++)
            void'(write(k % 4, line_addr(16'h1e8, 0) + 32'(k) * 32));
          wait_idle();
        end
        begin
          clocks(200);
          memory_aw_hold = 30;
          clocks(400);
          memory_aw_hold = 25;
        end
      join
      for (int k = 0; k < 1024 + loop_base; k++)
        void'(read(k % 4, line_addr(16'h1e0, 0) + 32'(k) * 32, 0));
      wait_idle();
      flush(line_addr(16'h1e0, 0), line_addr(16'h1ef, 127), 256, 1, cycles);
      check_flushed(line_addr(16'h1e0, 0), line_addr(16'h1ef, 127), flush_started,
                    "writeback_stalls: memory after the flushes");
    end
    memory_profile       = MEMORY_UNLOADED;
    memory_ready_percent = 70;
    memory_b_delay_min   = 4;
    memory_b_delay_max   = 40;
  endtask

  // All four walkers flush a fully dirty cache while AWREADY drops for 2 or
  // 4 cycles after each AW. A line's buffer in the queue frees when its
  // first W beat leaves, after the AW, so the queue waits 1 or 3 cycles
  // between lines. Until the first bank's last write-back every bank has a
  // line to offer. Besides the four lines of one rotation, a line can reach
  // memory behind the two held in the queue's line buffers, so a bank may
  // see 4 + 2 other banks' write-backs between two of its own.
  localparam int ROTATION_SLACK_LINES = 2;

  task automatic case_writeback_order();
    int        gaps [2] = '{2, 4};
    bit [31:0] base;
    bit [31:0] limit;
    longint    cycles;
    int        last [4];
    int        stop;
    int        others [4];
    int        worst [4];
    int        bank;
    int        reported;
    base  = line_addr(16'h200, 0);
    limit = line_addr(16'h20f, 127);
    mode_write_row(16, 64'h0000_0000_5555_5555);
    for (int pass = 0; pass < 2 + loop_base; pass++) begin
      for (int k = 0; k < 2048 + loop_base; k++)
        void'(write(k % 4, base + 32'(k) * 32));
      wait_idle();
      writeback_log.delete();
      memory_aw_gap = gaps[pass];
      flush(base, limit, 256, 0, cycles);
      memory_aw_gap = 0;

      // Judged up to the first bank's last write-back
      for (int b = 0; b < 4 + loop_base; b++)
        last[b] = -1;
      foreach (writeback_log[i])
        last[writeback_log[i].line[1:0]] = i;
      stop = writeback_log.size();
      for (int b = 0; b < 4 + loop_base; b++)
        stop = last[b] < stop ? last[b] : stop;
      if (stop < 0)
        fail($sformatf("writeback_order: a bank wrote back no line in the flush with AWREADY gaps of %0d", gaps[pass]));
      for (int b = 0; b < 4 + loop_base; b++) begin
        others[b] = 0;
        worst[b]  = 0;
      end
      reported = 0;
      for (int i = 0; i <= stop; i++) begin
        bank = writeback_log[i].line[1:0];
        for (int b = 0; b < 4 + loop_base; b++) begin
          if (b == bank)
            continue;
          others[b]++;
          worst[b] = others[b] > worst[b] ? others[b] : worst[b];
          if (others[b] > 4 + ROTATION_SLACK_LINES && !reported) begin
            reported = 1;
            fail($sformatf("writeback_order: bank %0d saw %0d other write-backs in a row up to AW %h at %0d, AWREADY gaps of %0d",
                           b, others[b], {writeback_log[i].line, 5'h0}, writeback_log[i].at, gaps[pass]));
          end
        end
        others[bank] = 0;
      end
      $display("writeback_order: AWREADY gaps of %0d, %0d of %0d write-backs judged, most others between a bank's own %0d %0d %0d %0d, flush %0d cycles",
               gaps[pass], stop + 1, writeback_log.size(), worst[0], worst[1], worst[2], worst[3], cycles);
      check_flushed(base, limit, flush_started, "writeback_order: memory after the flush");
    end
  endtask

  function automatic int writebacks_since(bit [31:0] addr, longint start);
    int count;
    count = 0;
    if (memory_events.exists(addr[31:5]))
      foreach (memory_events[addr[31:5]][i])
        if (memory_events[addr[31:5]][i].kind == 1 && memory_events[addr[31:5]][i].at >= start)
          count++;
    return count;
  endfunction

  // A request to the set under the walker waits until the walker has
  // finished that set. AWREADY is held, so the write-back path fills after a
  // few lines and the walker stops for a free entry. Each pass puts one more
  // set with a single dirty line ahead of a set with both ways dirty, so in
  // one pass the walker has copied that set's first line and waits to copy
  // its second, the set's last step. A read of the second line taken then
  // must return the line's dirty data, and any refill of it must follow the
  // line's write-back.
  task automatic case_walker_last_step();
    bit [31:0] base;
    bit [31:0] limit;
    bit [31:0] line;
    longint    cycles;
    longint    start;
    int        ar_before;
    int        tag;
    done_t     entry;
    int        missed;
    set_page_mode(16'h230, MODE_PRIVATE);
    set_page_mode(16'h238, MODE_PRIVATE);
    base   = line_addr(16'h230, 0);
    limit  = line_addr(16'h238, 127);
    missed = 0;
    for (int ahead = 4; ahead < 12 + loop_base; ahead++) begin
      // Sets 0 to ahead - 1 of bank 0 with one dirty line, set ahead with two
      for (int k = 0; k < ahead + 1 + loop_base; k++)
        void'(write(k % 4, line_addr(16'h230, 4 * k)));
      line = line_addr(16'h238, 4 * ahead);
      void'(write(2, line));
      void'(write(3, line + 32'h10));
      wait_idle();

      ar_before      = ar_count(line);
      start          = cycle;
      memory_aw_hold = 400;
      flush_start(base, limit, 256, 0);
      clocks(120);
      tag = read(1, line, 0);
      void'(write(1, line + 32'h10));
      flush_wait(cycles);
      wait_idle();
      get_done(1, tag, entry);

      if (writebacks_since(line, start) != 1)
        fail($sformatf("walker_last_step: %h written back %0d times by the flush, expected once", line,
                       writebacks_since(line, start)));
      if (ar_count(line) != ar_before) begin
        missed++;
        if (!memory_event_between(line[31:5], 3, start, memory_last(line, 0)))
          fail($sformatf("walker_last_step: refill AR of %h at %0d with no write-back B of it before (%0d sets ahead)",
                         line, memory_last(line, 0), ahead));
      end
      check_flushed(base, limit, start, "walker_last_step: memory after the flush");
    end
    $display("walker_last_step: the read of the set's second line missed in %0d of 8 passes", missed);
    if (missed == 0 || missed == 8)
      fail("walker_last_step: the passes did not reach both sides of the walker");
  endtask

  // An operation that misses stops the bank until the miss engine has
  // finished, and the walker waits with it. A write misses in a set whose
  // two ways are dirty, so its refill evicts one of them, while a flush of
  // one of those lines starts at 24 offsets around it. The write's data
  // must stay, and no dirty line is written back twice.
  task automatic case_walker_miss();
    bit [31:0] line_a;
    bit [31:0] line_b;
    bit [31:0] line_c;
    longint    cycles;
    longint    start;
    int        tag;
    done_t     entry;
    set_page_mode(16'h240, MODE_PRIVATE);
    set_page_mode(16'h248, MODE_PRIVATE);
    set_page_mode(16'h250, MODE_PRIVATE);
    for (int offset = 0; offset < 24 + loop_base; offset++) begin
      line_a = line_addr(16'h240, 4 * offset);
      line_b = line_addr(16'h248, 4 * offset);
      line_c = line_addr(16'h250, 4 * offset);
      void'(write(0, line_a));
      void'(write(0, line_b));
      void'(write(1, line_a + 32'h10));
      void'(write(1, line_b + 32'h10));
      wait_idle();

      start = cycle;
      register_write(FLUSH_BASE, line_a);
      register_write(FLUSH_LIMIT, line_a);
      register_write(FLUSH_WINDOW, 32'd256);
      fork
        begin
          register_write(FLUSH_CTRL, 32'h1);
          flush_started = u_register.req_rise_cycle;
          flush_wait(cycles);
        end
        begin
          @(posedge reg_req);
          clocks(offset);
          tag = write(2, line_c);
        end
      join
      wait_idle();
      get_done(2, tag, entry);

      if (writebacks_since(line_a, start) != 1 || writebacks_since(line_b, start) > 1)
        fail($sformatf("walker_miss: %h written back %0d times and %h %0d times, expected once and at most once (offset %0d)",
                       line_a, writebacks_since(line_a, start), line_b, writebacks_since(line_b, start), offset));
      if (writebacks_since(line_c, start) != 0)
        fail($sformatf("walker_miss: %h written back while it stayed in the cache (offset %0d)", line_c, offset));
      void'(read(3, line_a, 0));
      void'(read(3, line_b, 0));
      void'(read(3, line_c, 0));
      wait_idle();
    end
  endtask

  task automatic review_case(string name);
    if (case_name != "" && case_name != name)
      return;
    $display("CASE %s", name);
    case (name)
      "r1": case_r1();
      "r2": case_r2();
      "r3": case_r3();
      "r9": case_r9();
      "r10": case_r10();
      "a": case_a();
      "b": case_b();
      "e": case_e();
      "d": case_d();
      "registers": case_registers();
      "window": case_window();
      "lane_wait": case_lane_wait();
      "uncached_flush": case_uncached_flush();
      "done_awready": case_done_awready();
      "walker_fill": case_walker_fill();
      "walker_full": case_walker_full();
      "fairness": case_fairness();
      "window_progress": case_window_progress();
      "flush_registers": case_flush_registers();
      "duplicate_ids": case_duplicate_ids();
      "writeback_stalls": case_writeback_stalls();
      "writeback_order": case_writeback_order();
      "walker_last_step": case_walker_last_step();
      "walker_miss": case_walker_miss();
      default: fail($sformatf("no case %s", name));
    endcase
    wait_idle();
    $display("CASE %s done", name);
  endtask

  task automatic test_review();
    string names [$] = '{"registers", "window", "r1", "r2", "r3", "r9", "r10", "a", "b", "e", "lane_wait",
                         "uncached_flush", "done_awready", "walker_fill", "walker_full", "d"};
    for (int i = 0; i < names.size() + loop_base; i++)
      review_case(names[i]);
    if (rst_core_n && clears_done && (case_name == "" || case_name != "d")) begin
      flush_all();
      check_memory_all("memory after the review cases");
    end
  endtask

  task automatic test_rules();
    string names [$] = '{"fairness", "window_progress", "flush_registers", "duplicate_ids", "writeback_stalls",
                         "writeback_order", "walker_last_step", "walker_miss"};
    for (int i = 0; i < names.size() + loop_base; i++)
      review_case(names[i]);
    if (rst_core_n && clears_done) begin
      flush_all();
      check_memory_all("memory after the rule cases");
    end
  endtask

  // ------------------------------------------------------------------
  // RUN: RANDOM
  task automatic test_random();
    int modes [4] = '{MODE_UNCACHED, MODE_PRIVATE, MODE_COHERENT, MODE_RESERVED};
    int pages [$] = '{16'h100, 16'h108, 16'h110, 16'h118, 16'h101, 16'h3ff9, 16'h2a09};
    pool.delete();
    foreach (pages[i])
      pool_add(pages[i], i < 3 ? MODE_COHERENT : modes[$urandom_range(3)], $urandom_range(3));
    pool_add(32'h8000_0000, MODE_UNCACHED, 0, 1);
    pool_add(32'h0400_0000, MODE_UNCACHED, 0, 1);
    pool_program();
    randomize_cores();
    if ($test$plusargs("memory=slow"))
      memory_profile = MEMORY_SLOW;
    void'($value$plusargs("depth=%d", traffic_depth));
    random_phase(30, 1);
    final_check();
    if (memory_profile == MEMORY_SLOW && memory_r_interleaved == 0)
      fail("the slow memory never interleaved the R beats of two reads");
  endtask

  // ------------------------------------------------------------------
  // RUN CONTROL
  task automatic finish_run();
    clocks(20);
    for (int c = 0; c < 4 + loop_base; c++)
      if (!core_idle(c))
        fail($sformatf("core%0d still has requests open at the end", c));
    $display("activity: %0d requests, %0d beats, %0d snoops, %0d copy hits, %0d AR, %0d AW, %0d R interleaved, %0d shared IDs, %0d flushes",
             requests_taken, beats_taken, snoops_taken, copy_hits, memory_ar_count, memory_aw_count,
             memory_r_interleaved, shared_id_answers, flushes_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    longint watchdog_cycles;
    loop_base = 0;
    test_name = "workload";
    case_name = "";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    scoreboard_restart();
    defaults();
    for (int i = 0; i < 12; i++)
      model_snoops[i] = 8'hff;
    $readmemh("tests/cases/review_snoops.hex", model_snoops);
    watchdog_cycles = 600000;
    fork
      begin
        clocks(int'(watchdog_cycles));
        fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_cycles));
        stop_run();
      end
      begin
        @(stop_request);
        finish_run();
      end
      traffic_process();
    join_none

    $display("run %s seed %0d", test_name, seed);
    reset_all();
    run_started = 1;
    case (test_name)
      "workload", "flush", "latency", "reset_core", "reset_reg", "review", "rules", "random": ;
      default: begin
        fail($sformatf("no run named %s", test_name));
        stop_run();
      end
    endcase
  end

  // One process for each run, which keeps each compiled process small
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      stop_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "flush") begin
      test_flush();
      stop_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      test_latency();
      stop_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      stop_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      stop_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "review") begin
      test_review();
      stop_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "rules") begin
      test_rules();
      stop_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      stop_run();
    end
  end

endmodule
