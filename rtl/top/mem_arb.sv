// Memory arbiter: bank reads and write-backs onto the AXI4 manager port, with the outstanding-write table.
module mem_arb
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,
  input  logic                     clears_done,
  output logic                     idle,            // queue and table empty

  // BANK READS
  input  logic [BANKS-1:0]         rd_valid,
  output logic [BANKS-1:0]         rd_ready,
  input  logic [BANKS-1:0][31:0]   rd_addr,
  output logic [BANKS-1:0]         rd_data_valid,
  output logic                     rd_data_last,
  output logic [127:0]             rd_data,

  // BANK WRITES
  input  logic [BANKS-1:0]         wb_valid,
  output logic [BANKS-1:0]         wb_ready,
  input  logic [BANKS-1:0]         wb_uncached,
  input  logic [BANKS-1:0]         wb_last,
  input  logic [BANKS-1:0][31:0]   wb_addr,
  input  logic [BANKS-1:0][127:0]  wb_data,
  output logic [BANKS-1:0]         wb_done,

  // AXI4 MANAGER
  output logic                     mem_awvalid,
  input  logic                     mem_awready,
  output logic [3:0]               mem_awid,
  output logic [31:0]              mem_awaddr,
  output logic [7:0]               mem_awlen,
  output logic [2:0]               mem_awsize,
  output logic [1:0]               mem_awburst,
  output logic                     mem_wvalid,
  input  logic                     mem_wready,
  output logic [127:0]             mem_wdata,
  output logic [15:0]              mem_wstrb,
  output logic                     mem_wlast,
  input  logic                     mem_bvalid,
  output logic                     mem_bready,
  input  logic [2:0]               mem_bentry,      // mem_bid[2:0]
  output logic                     mem_arvalid,
  input  logic                     mem_arready,
  output logic [3:0]               mem_arid,
  output logic [31:0]              mem_araddr,
  output logic [7:0]               mem_arlen,
  output logic [2:0]               mem_arsize,
  output logic [1:0]               mem_arburst,
  input  logic                     mem_rvalid,
  output logic                     mem_rready,
  input  logic [1:0]               mem_rbank,       // mem_rid[1:0]
  input  logic [127:0]             mem_rdata,
  input  logic                     mem_rlast
);

  localparam int ENTRIES = WRITE_TABLE_ENTRIES;
  localparam int ENTRY_W = $clog2(ENTRIES);

  // FIXED FIELDS
  assign mem_awsize = 3'd4;
  assign mem_awburst = 2'd1;
  assign mem_wstrb = {16{1'b1}};
  assign mem_arlen = 8'd1;
  assign mem_arsize = 3'd4;
  assign mem_arburst = 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bready <= 1'b0;
      mem_rready <= 1'b0;
    end else begin
      mem_bready <= clears_done;
      mem_rready <= clears_done;
    end
  end

  // OUTSTANDING-WRITE TABLE
  logic [ENTRIES-1:0]        table_valid;
  logic [ENTRIES-1:0][26:0]  table_line;
  logic [ENTRIES-1:0][1:0]   table_bank;
  logic [ENTRIES-1:0]        table_uncached;
  logic [ENTRIES-1:0]        allocate_onehot;
  logic [ENTRY_W-1:0]        allocate_entry;
  logic [ENTRIES-1:0]        response_clear;
  logic                      write_response;

  assign write_response = mem_bvalid & mem_bready;
  assign response_clear = write_response ? ENTRIES'(1) << mem_bentry : '0;

  always_comb begin
    allocate_onehot = '0;
    allocate_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (~table_valid[i]) begin
        allocate_onehot = ENTRIES'(1) << i;
        allocate_entry = ENTRY_W'(i);
      end
    end
  end

  // WRITE INTAKE
  logic [BANKS-1:0] wb_taken;
  logic             beat_taken;
  logic [1:0]       taken_bank;
  logic             incoming_uncached;
  logic             incoming_last;
  logic [31:0]      incoming_addr;
  logic [127:0]     incoming_data;
  logic             first_taken;
  logic             second_taken;
  logic             fill_slot;
  logic             fill_lock;
  logic [1:0]       fill_bank;
  logic             fill_slot_next;
  logic             fill_lock_next;
  logic [1:0]       fill_bank_next;
  logic [1:0]       write_pointer;
  logic [BANKS-1:0] write_choice;
  logic [1:0]       write_choice_index;
  logic             entry_available;

  assign wb_taken = wb_valid & wb_ready;
  assign beat_taken = |wb_taken;

  always_comb begin
    taken_bank = '0;
    incoming_uncached = 1'b0;
    incoming_last = 1'b0;
    incoming_addr = '0;
    incoming_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken_bank |= 2'(b) & {2{wb_ready[b]}};
      incoming_uncached |= wb_uncached[b] & wb_ready[b];
      incoming_last |= wb_last[b] & wb_ready[b];
      incoming_addr |= wb_addr[b] & {32{wb_ready[b]}};
      incoming_data |= wb_data[b] & {128{wb_ready[b]}};
    end
  end

  assign first_taken = beat_taken & ~fill_lock;
  assign second_taken = beat_taken & fill_lock;

  // WRITE QUEUE SLOTS
  logic [1:0]              slot_first;         // beat 0 and the line's header held
  logic [1:0]              slot_second;        // beat 1 held
  logic [1:0]              slot_aw_pending;
  logic [1:0]              slot_aw_accepted;
  logic [1:0]              slot_uncached;
  logic [1:0][27:0]        slot_addr;          // addr[31:4]
  logic [1:0][ENTRY_W-1:0] slot_entry;
  logic [1:0][ENTRIES-1:0] slot_older;         // table entries older than the line
  logic [1:0][127:0]       slot_data0;
  logic [1:0][127:0]       slot_data1;

  // Table entries freed at this edge are not counted, so the grant never runs ahead of the table.
  assign entry_available = |(~table_valid & ~(first_taken ? allocate_onehot : '0));

  assign fill_lock_next = fill_lock ? ~beat_taken : (beat_taken & ~incoming_last);
  assign fill_bank_next = fill_lock ? fill_bank : taken_bank;
  assign fill_slot_next = fill_slot ^ (beat_taken & (fill_lock | incoming_last));

  round_robin u_write_pick (
    .request(wb_valid),
    .pointer(write_pointer),
    .grant(write_choice),
    .grant_index(write_choice_index)
  );

  // wb_ready is registered, so each grant is decided a cycle ahead from the slots' registered state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_ready <= '0;
      write_pointer <= '0;
      fill_slot <= 1'b0;
      fill_lock <= 1'b0;
      fill_bank <= '0;
    end else begin
      fill_slot <= fill_slot_next;
      fill_lock <= fill_lock_next;
      fill_bank <= fill_bank_next;
      if (fill_lock_next) begin
        wb_ready <= slot_second[fill_slot_next] ? '0 : BANKS'(1) << fill_bank_next;
      end else if (~slot_first[fill_slot_next] & entry_available) begin
        wb_ready <= write_choice;
        if (|wb_valid) begin
          write_pointer <= write_choice_index + 2'd1;
        end
      end else begin
        wb_ready <= '0;
      end
    end
  end

  // AW ISSUE
  logic             aw_slot;
  logic             aw_register_slot;
  logic             aw_handshake;
  logic             aw_blocked;
  logic             aw_load;
  logic [27:0]      aw_source_addr;

  assign aw_handshake = mem_awvalid & mem_awready;
  assign aw_source_addr = slot_addr[aw_slot];

  // A write waits for the B of every older write of its line.
  always_comb begin
    aw_blocked = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      aw_blocked |= slot_older[aw_slot][i] & table_valid[i] & table_line[i] == aw_source_addr[27:1];
    end
  end

  assign aw_load = slot_aw_pending[aw_slot] & ~aw_blocked & (~mem_awvalid | mem_awready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_awvalid <= 1'b0;
      aw_slot <= 1'b0;
      aw_register_slot <= 1'b0;
    end else begin
      if (aw_load) begin
        mem_awvalid <= 1'b1;
        aw_slot <= ~aw_slot;
        aw_register_slot <= aw_slot;
      end else if (aw_handshake) begin
        mem_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      mem_awid <= {1'b1, slot_entry[aw_slot]};
      mem_awaddr <= slot_uncached[aw_slot] ? {aw_source_addr, 4'd0} : {aw_source_addr[27:1], 5'd0};
      mem_awlen <= slot_uncached[aw_slot] ? 8'd0 : 8'd1;
    end
  end

  // W ISSUE
  logic w_slot;
  logic w_beat;
  logic w_free;
  logic w_first_ready;
  logic w_load;
  logic w_clock;

  assign w_free = ~mem_wvalid | mem_wready;
  assign w_first_ready = slot_first[w_slot] & (slot_aw_accepted[w_slot] | (aw_handshake & aw_register_slot == w_slot));
  assign w_load = w_free & (w_beat ? slot_second[w_slot] : w_first_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wvalid <= 1'b0;
      mem_wlast <= 1'b0;
      w_slot <= 1'b0;
      w_beat <= 1'b0;
    end else begin
      if (w_load) begin
        mem_wvalid <= 1'b1;
        mem_wlast <= w_beat | slot_uncached[w_slot];
        if (w_beat | slot_uncached[w_slot]) begin
          w_slot <= ~w_slot;
          w_beat <= 1'b0;
        end else begin
          w_beat <= 1'b1;
        end
      end else if (mem_wvalid & mem_wready) begin
        mem_wvalid <= 1'b0;
      end
    end
  end

  clock_gate u_w_gate (
    .clk(clk),
    .enable(w_load),
    .test_enable(scan_mode),
    .gated_clk(w_clock)
  );

  always_ff @(posedge w_clock) begin
    mem_wdata <= w_beat ? slot_data1[w_slot] : slot_data0[w_slot];
  end

  // SLOT STATE
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         first_write;
    logic         second_write;
    logic         first_clock;
    logic         second_clock;
    logic [127:0] data0;
    logic [127:0] data1;

    assign first_write = first_taken & fill_slot == 1'(s);
    assign second_write = second_taken & fill_slot == 1'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_first[s] <= 1'b0;
        slot_second[s] <= 1'b0;
        slot_aw_pending[s] <= 1'b0;
        slot_aw_accepted[s] <= 1'b0;
        slot_uncached[s] <= 1'b0;
        slot_addr[s] <= '0;
        slot_entry[s] <= '0;
        slot_older[s] <= '0;
      end else begin
        if (first_write) begin
          slot_first[s] <= 1'b1;
          slot_aw_pending[s] <= 1'b1;
          slot_aw_accepted[s] <= 1'b0;
          slot_uncached[s] <= incoming_uncached;
          slot_addr[s] <= incoming_addr[31:4];
          slot_entry[s] <= allocate_entry;
          slot_older[s] <= table_valid;
        end else begin
          if (w_load & ~w_beat & w_slot == 1'(s)) begin
            slot_first[s] <= 1'b0;
          end
          if (aw_load & aw_slot == 1'(s)) begin
            slot_aw_pending[s] <= 1'b0;
          end
          if (aw_handshake & aw_register_slot == 1'(s)) begin
            slot_aw_accepted[s] <= 1'b1;
          end
          slot_older[s] <= slot_older[s] & table_valid;
        end
        if (second_write) begin
          slot_second[s] <= 1'b1;
        end else if (w_load & w_beat & w_slot == 1'(s)) begin
          slot_second[s] <= 1'b0;
        end
      end
    end

    clock_gate u_first_gate (
      .clk(clk),
      .enable(first_write),
      .test_enable(scan_mode),
      .gated_clk(first_clock)
    );

    always_ff @(posedge first_clock) begin
      data0 <= incoming_data;
    end

    assign slot_data0[s] = data0;

    clock_gate u_second_gate (
      .clk(clk),
      .enable(second_write),
      .test_enable(scan_mode),
      .gated_clk(second_clock)
    );

    always_ff @(posedge second_clock) begin
      data1 <= incoming_data;
    end

    assign slot_data1[s] = data1;
  end

  // TABLE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_line <= '0;
      table_bank <= '0;
      table_uncached <= '0;
      wb_done <= '0;
      idle <= 1'b1;
    end else begin
      table_valid <= (table_valid & ~response_clear) | (first_taken ? allocate_onehot : '0);
      if (first_taken) begin
        table_line[allocate_entry] <= incoming_addr[31:5];
        table_bank[allocate_entry] <= taken_bank;
        table_uncached[allocate_entry] <= incoming_uncached;
      end
      wb_done <= (write_response & table_uncached[mem_bentry]) ? BANKS'(1) << table_bank[mem_bentry] : '0;
      idle <= ~|table_valid;
    end
  end

  // READ ISSUE
  logic [1:0]       read_pointer;
  logic [BANKS-1:0] read_choice;
  logic [1:0]       read_choice_index;
  logic [BANKS-1:0] read_taken;
  logic             read_transfer;
  logic             ar_loaded;
  logic             ar_empty_next;
  logic             ar_blocked;
  logic [31:0]      read_addr;
  logic [1:0]       read_bank;

  round_robin u_read_pick (
    .request(rd_valid),
    .pointer(read_pointer),
    .grant(read_choice),
    .grant_index(read_choice_index)
  );

  assign read_taken = rd_valid & rd_ready;
  assign read_transfer = |read_taken;
  assign ar_empty_next = ~ar_loaded | (mem_arvalid & mem_arready);

  always_comb begin
    read_addr = '0;
    read_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_addr |= rd_addr[b] & {32{rd_ready[b]}};
      read_bank |= 2'(b) & {2{rd_ready[b]}};
    end
  end

  // A read waits while any write of its line is queued or awaits its B.
  always_comb begin
    ar_blocked = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      ar_blocked |= table_valid[i] & table_line[i] == mem_araddr[31:5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= '0;
      read_pointer <= '0;
      ar_loaded <= 1'b0;
      mem_arvalid <= 1'b0;
    end else begin
      if (ar_empty_next & ~|rd_ready & |rd_valid) begin
        rd_ready <= read_choice;
        read_pointer <= read_choice_index + 2'd1;
      end else begin
        rd_ready <= '0;
      end
      if (read_transfer) begin
        ar_loaded <= 1'b1;
      end else if (mem_arvalid & mem_arready) begin
        ar_loaded <= 1'b0;
      end
      if (mem_arvalid & mem_arready) begin
        mem_arvalid <= 1'b0;
      end else if (ar_loaded & ~mem_arvalid & ~ar_blocked) begin
        mem_arvalid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_transfer) begin
      mem_araddr <= {read_addr[31:5], 5'd0};
      mem_arid <= {2'b00, read_bank};
    end
  end

  // READ DATA
  logic read_beat;
  logic read_clock;

  assign read_beat = mem_rvalid & mem_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= '0;
      rd_data_last <= 1'b0;
    end else begin
      rd_data_valid <= read_beat ? BANKS'(1) << mem_rbank : '0;
      if (read_beat) begin
        rd_data_last <= mem_rlast;
      end
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_beat),
    .test_enable(scan_mode),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    rd_data <= mem_rdata;
  end

endmodule
