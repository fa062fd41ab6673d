// Four-bank selective-coherence L2 controller with its crossbar, mode table, memory port and registers.
module l2c
  import l2c_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // CORE 0
  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [31:0]  core0_req_addr,
  input  logic [127:0] core0_req_wdata,
  input  logic         core0_req_op,
  input  logic [3:0]   core0_req_id,
  output logic         core0_rsp_valid,
  input  logic         core0_rsp_ready,
  output logic [127:0] core0_rsp_data,
  output logic [3:0]   core0_rsp_id,
  output logic         core0_snp_valid,
  output logic [31:0]  core0_snp_addr,
  input  logic         core0_snp_ack,

  // CORE 1
  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [31:0]  core1_req_addr,
  input  logic [127:0] core1_req_wdata,
  input  logic         core1_req_op,
  input  logic [3:0]   core1_req_id,
  output logic         core1_rsp_valid,
  input  logic         core1_rsp_ready,
  output logic [127:0] core1_rsp_data,
  output logic [3:0]   core1_rsp_id,
  output logic         core1_snp_valid,
  output logic [31:0]  core1_snp_addr,
  input  logic         core1_snp_ack,

  // CORE 2
  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [31:0]  core2_req_addr,
  input  logic [127:0] core2_req_wdata,
  input  logic         core2_req_op,
  input  logic [3:0]   core2_req_id,
  output logic         core2_rsp_valid,
  input  logic         core2_rsp_ready,
  output logic [127:0] core2_rsp_data,
  output logic [3:0]   core2_rsp_id,
  output logic         core2_snp_valid,
  output logic [31:0]  core2_snp_addr,
  input  logic         core2_snp_ack,

  // CORE 3
  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [31:0]  core3_req_addr,
  input  logic [127:0] core3_req_wdata,
  input  logic         core3_req_op,
  input  logic [3:0]   core3_req_id,
  output logic         core3_rsp_valid,
  input  logic         core3_rsp_ready,
  output logic [127:0] core3_rsp_data,
  output logic [3:0]   core3_rsp_id,
  output logic         core3_snp_valid,
  output logic [31:0]  core3_snp_addr,
  input  logic         core3_snp_ack,

  // MEMORY PORT (AXI4 MANAGER)
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [3:0]   mem_awid,
  output logic [31:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic [2:0]   mem_awsize,
  output logic [1:0]   mem_awburst,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [127:0] mem_wdata,
  output logic [15:0]  mem_wstrb,
  output logic         mem_wlast,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [3:0]   mem_bid,
  input  logic [1:0]   mem_bresp,
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [3:0]   mem_arid,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [3:0]   mem_rid,
  input  logic [127:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  // REGISTER PORT (CLK_REG)
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  logic rst_core_sync_n;
  logic rst_reg_sync_n;

  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync_n)
  );

  reset_sync u_reset_reg (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_reg_sync_n)
  );

  // CORE PINS
  logic [CORES-1:0]         core_req_valid;
  logic [CORES-1:0]         core_req_ready;
  logic [CORES-1:0][31:0]   core_req_addr;
  logic [CORES-1:0][127:0]  core_req_wdata;
  logic [CORES-1:0]         core_req_op;
  logic [CORES-1:0][3:0]    core_req_id;
  logic [CORES-1:0]         core_rsp_valid;
  logic [CORES-1:0]         core_rsp_ready;
  logic [CORES-1:0][127:0]  core_rsp_data;
  logic [CORES-1:0][3:0]    core_rsp_id;
  logic [CORES-1:0]         core_snp_valid;
  logic [CORES-1:0][31:0]   core_snp_addr;
  logic [CORES-1:0]         core_snp_ack;

  assign core_req_valid = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
  assign core_req_addr = {core3_req_addr, core2_req_addr, core1_req_addr, core0_req_addr};
  assign core_req_wdata = {core3_req_wdata, core2_req_wdata, core1_req_wdata, core0_req_wdata};
  assign core_req_op = {core3_req_op, core2_req_op, core1_req_op, core0_req_op};
  assign core_req_id = {core3_req_id, core2_req_id, core1_req_id, core0_req_id};
  assign core_rsp_ready = {core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};
  assign core_snp_ack = {core3_snp_ack, core2_snp_ack, core1_snp_ack, core0_snp_ack};

  assign {core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready} = core_req_ready;
  assign {core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid} = core_rsp_valid;
  assign {core3_rsp_data, core2_rsp_data, core1_rsp_data, core0_rsp_data} = core_rsp_data;
  assign {core3_rsp_id, core2_rsp_id, core1_rsp_id, core0_rsp_id} = core_rsp_id;
  assign {core3_snp_valid, core2_snp_valid, core1_snp_valid, core0_snp_valid} = core_snp_valid;
  assign {core3_snp_addr, core2_snp_addr, core1_snp_addr, core0_snp_addr} = core_snp_addr;

  // CROSSBAR AND LANE WIRES
  logic [CORES-1:0][BANKS-1:0] head_valid;
  logic [CORES-1:0][31:0]      head_addr;
  logic [CORES-1:0][127:0]     head_wdata;
  logic [CORES-1:0]            head_op;
  logic [CORES-1:0][3:0]       head_id;
  logic [BANKS-1:0][CORES-1:0] bank_grant;
  logic [CORES-1:0][BANKS-1:0] core_grant;

  logic [BANKS-1:0]            bank_req_valid;
  logic [BANKS-1:0]            bank_req_ready;
  logic [BANKS-1:0][1:0]       bank_req_core;
  logic [BANKS-1:0]            bank_req_op;
  logic [BANKS-1:0][3:0]       bank_req_id;
  logic [BANKS-1:0][31:0]      bank_req_addr;
  logic [BANKS-1:0][127:0]     bank_req_wdata;

  logic [BANKS-1:0]            lane_valid;
  logic [BANKS-1:0][1:0]       lane_core;
  logic [BANKS-1:0]            lane_snoop;
  logic [BANKS-1:0]            lane_last;
  logic [BANKS-1:0][3:0]       lane_id;
  logic [BANKS-1:0][127:0]     lane_data;
  logic [CORES-1:0][BANKS-1:0] core_credit;
  logic [BANKS-1:0][CORES-1:0] bank_credit;
  logic [CORES-1:0][BANKS-1:0] core_snoop_ack;
  logic [BANKS-1:0][CORES-1:0] bank_snoop_ack;

  // Transpose the core-by-bank signals to bank-by-core.
  for (genvar c = 0; c < CORES; c++) begin : g_transpose_core
    for (genvar b = 0; b < BANKS; b++) begin : g_transpose_bank
      assign core_grant[c][b] = bank_grant[b][c];
      assign bank_credit[b][c] = core_credit[c][b];
      assign bank_snoop_ack[b][c] = core_snoop_ack[c][b];
    end
  end

  // CONTROL WIRES
  logic                    clears_done;
  logic [BANKS-1:0]        bank_clear_done;
  logic [BANKS-1:0]        bank_flush_done;
  logic                    mode_clear_done;
  logic                    memory_idle;
  logic                    flush_request;
  logic                    flush_start;
  logic                    flush_busy;
  logic                    flush_done;
  logic                    flush_clean;
  logic [26:0]             flush_base;
  logic [26:0]             flush_limit;
  logic [8:0]              flush_window;

  logic [BANKS-1:0]        mode_valid;
  logic [BANKS-1:0][13:0]  mode_page;
  logic [BANKS-1:0]        mode_ack;
  logic [1:0]              mode_value;
  logic                    mode_command_valid;
  logic                    mode_command_write;
  logic [8:0]              mode_command_row;
  logic [63:0]             mode_command_wdata;
  logic                    mode_command_done;
  logic                    mode_read_load;
  logic [63:0]             mode_read_data;

  logic [BANKS-1:0]        rd_valid;
  logic [BANKS-1:0]        rd_ready;
  logic [BANKS-1:0][31:0]  rd_addr;
  logic [BANKS-1:0]        rd_data_valid;
  logic                    rd_data_last;
  logic [127:0]            rd_data;
  logic [BANKS-1:0]        wb_valid;
  logic [BANKS-1:0]        wb_ready;
  logic [BANKS-1:0]        wb_uncached;
  logic [BANKS-1:0]        wb_last;
  logic [BANKS-1:0][31:0]  wb_addr;
  logic [BANKS-1:0][127:0] wb_data;
  logic [BANKS-1:0]        wb_done;

  logic                    request_level;
  logic                    command_write;
  logic [7:0]              command_addr;
  logic [31:0]             command_wdata;
  logic                    ack_level;
  logic [31:0]             read_data;

  // CORE PORTS
  for (genvar c = 0; c < CORES; c++) begin : g_core
    core_port #(
      .CORE(2'(c))
    ) u_core_port (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .scan_mode(scan_mode),
      .clears_done(clears_done),
      .req_valid(core_req_valid[c]),
      .req_ready(core_req_ready[c]),
      .req_addr(core_req_addr[c]),
      .req_wdata(core_req_wdata[c]),
      .req_op(core_req_op[c]),
      .req_id(core_req_id[c]),
      .head_valid(head_valid[c]),
      .head_addr(head_addr[c]),
      .head_wdata(head_wdata[c]),
      .head_op(head_op[c]),
      .head_id(head_id[c]),
      .head_grant(core_grant[c]),
      .lane_valid(lane_valid),
      .lane_core(lane_core),
      .lane_snoop(lane_snoop),
      .lane_last(lane_last),
      .lane_id(lane_id),
      .lane_data(lane_data),
      .lane_credit(core_credit[c]),
      .rsp_valid(core_rsp_valid[c]),
      .rsp_ready(core_rsp_ready[c]),
      .rsp_data(core_rsp_data[c]),
      .rsp_id(core_rsp_id[c]),
      .snp_valid(core_snp_valid[c]),
      .snp_addr(core_snp_addr[c]),
      .snp_ack(core_snp_ack[c]),
      .snoop_ack(core_snoop_ack[c])
    );
  end

  // CROSSBAR ARBITERS
  for (genvar b = 0; b < BANKS; b++) begin : g_xbar
    logic [CORES-1:0] addressed;

    for (genvar c = 0; c < CORES; c++) begin : g_addressed
      assign addressed[c] = head_valid[c][b];
    end

    xbar_arb u_xbar_arb (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .head_valid(addressed),
      .head_addr(head_addr),
      .head_wdata(head_wdata),
      .head_op(head_op),
      .head_id(head_id),
      .head_grant(bank_grant[b]),
      .req_valid(bank_req_valid[b]),
      .req_ready(bank_req_ready[b]),
      .req_core(bank_req_core[b]),
      .req_op(bank_req_op[b]),
      .req_id(bank_req_id[b]),
      .req_addr(bank_req_addr[b]),
      .req_wdata(bank_req_wdata[b])
    );
  end

  // BANKS
  l2c_bank u_bank0 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n),
    .req_valid(bank_req_valid[0]),
    .req_ready(bank_req_ready[0]),
    .req_core(bank_req_core[0]),
    .req_op(bank_req_op[0]),
    .req_id(bank_req_id[0]),
    .req_addr(bank_req_addr[0]),
    .req_wdata(bank_req_wdata[0]),
    .rsp_valid(lane_valid[0]),
    .rsp_core(lane_core[0]),
    .rsp_snoop(lane_snoop[0]),
    .rsp_last(lane_last[0]),
    .rsp_id(lane_id[0]),
    .rsp_data(lane_data[0]),
    .rsp_credit(bank_credit[0]),
    .mode_valid(mode_valid[0]),
    .mode_page(mode_page[0]),
    .mode_ack(mode_ack[0]),
    .mode_value(mode_value),
    .rd_valid(rd_valid[0]),
    .rd_ready(rd_ready[0]),
    .rd_addr(rd_addr[0]),
    .rd_data_valid(rd_data_valid[0]),
    .rd_data_last(rd_data_last),
    .rd_data(rd_data),
    .wb_valid(wb_valid[0]),
    .wb_ready(wb_ready[0]),
    .wb_uncached(wb_uncached[0]),
    .wb_last(wb_last[0]),
    .wb_addr(wb_addr[0]),
    .wb_data(wb_data[0]),
    .wb_done(wb_done[0]),
    .ack_valid(bank_snoop_ack[0]),
    .flush_start(flush_start),
    .flush_clean(flush_clean),
    .flush_base(flush_base),
    .flush_limit(flush_limit),
    .flush_window(flush_window),
    .flush_done(bank_flush_done[0]),
    .flush_clear_done(bank_clear_done[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  l2c_bank u_bank1 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n),
    .req_valid(bank_req_valid[1]),
    .req_ready(bank_req_ready[1]),
    .req_core(bank_req_core[1]),
    .req_op(bank_req_op[1]),
    .req_id(bank_req_id[1]),
    .req_addr(bank_req_addr[1]),
    .req_wdata(bank_req_wdata[1]),
    .rsp_valid(lane_valid[1]),
    .rsp_core(lane_core[1]),
    .rsp_snoop(lane_snoop[1]),
    .rsp_last(lane_last[1]),
    .rsp_id(lane_id[1]),
    .rsp_data(lane_data[1]),
    .rsp_credit(bank_credit[1]),
    .mode_valid(mode_valid[1]),
    .mode_page(mode_page[1]),
    .mode_ack(mode_ack[1]),
    .mode_value(mode_value),
    .rd_valid(rd_valid[1]),
    .rd_ready(rd_ready[1]),
    .rd_addr(rd_addr[1]),
    .rd_data_valid(rd_data_valid[1]),
    .rd_data_last(rd_data_last),
    .rd_data(rd_data),
    .wb_valid(wb_valid[1]),
    .wb_ready(wb_ready[1]),
    .wb_uncached(wb_uncached[1]),
    .wb_last(wb_last[1]),
    .wb_addr(wb_addr[1]),
    .wb_data(wb_data[1]),
    .wb_done(wb_done[1]),
    .ack_valid(bank_snoop_ack[1]),
    .flush_start(flush_start),
    .flush_clean(flush_clean),
    .flush_base(flush_base),
    .flush_limit(flush_limit),
    .flush_window(flush_window),
    .flush_done(bank_flush_done[1]),
    .flush_clear_done(bank_clear_done[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  l2c_bank u_bank2 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n),
    .req_valid(bank_req_valid[2]),
    .req_ready(bank_req_ready[2]),
    .req_core(bank_req_core[2]),
    .req_op(bank_req_op[2]),
    .req_id(bank_req_id[2]),
    .req_addr(bank_req_addr[2]),
    .req_wdata(bank_req_wdata[2]),
    .rsp_valid(lane_valid[2]),
    .rsp_core(lane_core[2]),
    .rsp_snoop(lane_snoop[2]),
    .rsp_last(lane_last[2]),
    .rsp_id(lane_id[2]),
    .rsp_data(lane_data[2]),
    .rsp_credit(bank_credit[2]),
    .mode_valid(mode_valid[2]),
    .mode_page(mode_page[2]),
    .mode_ack(mode_ack[2]),
    .mode_value(mode_value),
    .rd_valid(rd_valid[2]),
    .rd_ready(rd_ready[2]),
    .rd_addr(rd_addr[2]),
    .rd_data_valid(rd_data_valid[2]),
    .rd_data_last(rd_data_last),
    .rd_data(rd_data),
    .wb_valid(wb_valid[2]),
    .wb_ready(wb_ready[2]),
    .wb_uncached(wb_uncached[2]),
    .wb_last(wb_last[2]),
    .wb_addr(wb_addr[2]),
    .wb_data(wb_data[2]),
    .wb_done(wb_done[2]),
    .ack_valid(bank_snoop_ack[2]),
    .flush_start(flush_start),
    .flush_clean(flush_clean),
    .flush_base(flush_base),
    .flush_limit(flush_limit),
    .flush_window(flush_window),
    .flush_done(bank_flush_done[2]),
    .flush_clear_done(bank_clear_done[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  l2c_bank u_bank3 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n),
    .req_valid(bank_req_valid[3]),
    .req_ready(bank_req_ready[3]),
    .req_core(bank_req_core[3]),
    .req_op(bank_req_op[3]),
    .req_id(bank_req_id[3]),
    .req_addr(bank_req_addr[3]),
    .req_wdata(bank_req_wdata[3]),
    .rsp_valid(lane_valid[3]),
    .rsp_core(lane_core[3]),
    .rsp_snoop(lane_snoop[3]),
    .rsp_last(lane_last[3]),
    .rsp_id(lane_id[3]),
    .rsp_data(lane_data[3]),
    .rsp_credit(bank_credit[3]),
    .mode_valid(mode_valid[3]),
    .mode_page(mode_page[3]),
    .mode_ack(mode_ack[3]),
    .mode_value(mode_value),
    .rd_valid(rd_valid[3]),
    .rd_ready(rd_ready[3]),
    .rd_addr(rd_addr[3]),
    .rd_data_valid(rd_data_valid[3]),
    .rd_data_last(rd_data_last),
    .rd_data(rd_data),
    .wb_valid(wb_valid[3]),
    .wb_ready(wb_ready[3]),
    .wb_uncached(wb_uncached[3]),
    .wb_last(wb_last[3]),
    .wb_addr(wb_addr[3]),
    .wb_data(wb_data[3]),
    .wb_done(wb_done[3]),
    .ack_valid(bank_snoop_ack[3]),
    .flush_start(flush_start),
    .flush_clean(flush_clean),
    .flush_base(flush_base),
    .flush_limit(flush_limit),
    .flush_window(flush_window),
    .flush_done(bank_flush_done[3]),
    .flush_clear_done(bank_clear_done[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // The top's own chains are stitched into the netlist by the scan step.
  assign scan_out[3:0] = '0;

  // MODE TABLE
  mode_table u_mode_table (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .clears_done(clears_done),
    .clear_done(mode_clear_done),
    .lookup_valid(mode_valid),
    .lookup_page(mode_page),
    .lookup_ack(mode_ack),
    .lookup_value(mode_value),
    .command_valid(mode_command_valid),
    .command_write(mode_command_write),
    .command_row(mode_command_row),
    .command_wdata(mode_command_wdata),
    .command_done(mode_command_done),
    .command_read_load(mode_read_load),
    .command_rdata(mode_read_data)
  );

  // MEMORY PORT
  mem_arb u_mem_arb (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_mode(scan_mode),
    .clears_done(clears_done),
    .idle(memory_idle),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_data_valid(rd_data_valid),
    .rd_data_last(rd_data_last),
    .rd_data(rd_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_uncached(wb_uncached),
    .wb_last(wb_last),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_done(wb_done),
    .mem_awvalid(mem_awvalid),
    .mem_awready(mem_awready),
    .mem_awid(mem_awid),
    .mem_awaddr(mem_awaddr),
    .mem_awlen(mem_awlen),
    .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_wvalid(mem_wvalid),
    .mem_wready(mem_wready),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_wlast(mem_wlast),
    .mem_bvalid(mem_bvalid),
    .mem_bready(mem_bready),
    .mem_bentry(mem_bid[2:0]),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_arid(mem_arid),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rbank(mem_rid[1:0]),
    .mem_rdata(mem_rdata),
    .mem_rlast(mem_rlast)
  );

  // FLUSH
  flush_seq u_flush_seq (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .clears_done(clears_done),
    .start_request(flush_request),
    .bank_done(bank_flush_done),
    .memory_idle(memory_idle),
    .flush_start(flush_start),
    .busy(flush_busy),
    .done(flush_done)
  );

  // REGISTERS
  csr u_csr (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .register_rst_n(rst_reg_sync_n),
    .request_level(request_level),
    .command_write(command_write),
    .command_addr(command_addr),
    .command_wdata(command_wdata),
    .ack_level(ack_level),
    .read_data(read_data),
    .bank_clear_done(bank_clear_done),
    .mode_clear_done(mode_clear_done),
    .clears_done(clears_done),
    .flush_request(flush_request),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .flush_done(flush_done),
    .flush_clean(flush_clean),
    .flush_base(flush_base),
    .flush_limit(flush_limit),
    .flush_window(flush_window),
    .mode_command_valid(mode_command_valid),
    .mode_command_write(mode_command_write),
    .mode_command_row(mode_command_row),
    .mode_command_wdata(mode_command_wdata),
    .mode_command_done(mode_command_done),
    .mode_read_load(mode_read_load),
    .mode_read_data(mode_read_data)
  );

  reg_port u_reg_port (
    .clk(clk_reg),
    .rst_n(rst_reg_sync_n),
    .core_rst_n(rst_core_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .command_write(command_write),
    .command_addr(command_addr),
    .command_wdata(command_wdata),
    .ack_level(ack_level),
    .read_data(read_data)
  );

endmodule
