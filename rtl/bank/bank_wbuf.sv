// Write-back buffer of whole lines and the write port toward the top's write-back queue.
module bank_wbuf
  import l2c_pkg::*;
#(
  parameter int WB_ENTRIES = 4
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_mode,

  // ALLOCATION AT THE START OF A COPY SLOT
  input  logic                alloc,
  input  logic [LINE_W-1:0]   alloc_line,
  output logic [2:0]          tail,

  // ROWS FROM THE CAPTURE REGISTER
  input  logic                row_write,
  input  logic [2:0]          row_entry,
  input  logic                row_select,
  input  logic [127:0]        row_data,

  // HAZARD
  input  logic [LINE_W-1:0]   probe_line,
  output logic                probe_match,

  output logic                free_one,
  output logic                empty,

  // UNCACHED WRITE
  input  logic                uncached_valid,
  input  logic [31:4]         uncached_addr,
  input  logic [127:0]        uncached_data,
  output logic                uncached_taken,

  // WRITE PORT
  output logic                wb_valid,
  input  logic                wb_ready,
  output logic                wb_uncached,
  output logic                wb_last,
  output logic [31:0]         wb_addr,
  output logic [127:0]        wb_data
);

  localparam int COUNT_W = $clog2(WB_ENTRIES + 1);
  localparam int INDEX_W = $clog2(WB_ENTRIES);

  logic [WB_ENTRIES-1:0]    entry_valid;
  logic [WB_ENTRIES-1:0]    entry_full;
  logic [LINE_W-1:0]        entry_line [WB_ENTRIES];
  logic [127:0]             entry_row0 [WB_ENTRIES];
  logic [127:0]             entry_row1 [WB_ENTRIES];
  logic [WB_ENTRIES-1:0]    row0_clk;
  logic [WB_ENTRIES-1:0]    row1_clk;
  logic [WB_ENTRIES-1:0]    row0_load;
  logic [WB_ENTRIES-1:0]    row1_load;
  logic [WB_ENTRIES-1:0]    match;
  logic [INDEX_W-1:0]       tail_pointer;
  logic [INDEX_W-1:0]       head;
  logic [INDEX_W-1:0]       send_pointer;
  logic                     send_row;
  logic [COUNT_W-1:0]       count;
  logic [COUNT_W-1:0]       unsent;
  logic                     output_free;
  logic                     line_ready;
  logic                     load_line;
  logic                     load_uncached;
  logic                     release_line;
  logic                     output_clk;

  // ENTRIES
  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_entry
    assign row0_load[e] = row_write & (row_entry == e[2:0]) & ~row_select;
    assign row1_load[e] = row_write & (row_entry == e[2:0]) & row_select;

    clock_gate u_gate_row0 (
      .clk(clk_core),
      .enable(row0_load[e]),
      .test_enable(scan_mode),
      .gated_clk(row0_clk[e])
    );

    clock_gate u_gate_row1 (
      .clk(clk_core),
      .enable(row1_load[e]),
      .test_enable(scan_mode),
      .gated_clk(row1_clk[e])
    );

    logic [127:0] row0;
    logic [127:0] row1;

    always_ff @(posedge row0_clk[e]) begin
      row0 <= row_data;
    end

    always_ff @(posedge row1_clk[e]) begin
      row1 <= row_data;
    end

    assign entry_row0[e] = row0;
    assign entry_row1[e] = row1;

    always_ff @(posedge clk_core) begin
      if (alloc & (tail_pointer == INDEX_W'(e))) begin
        entry_line[e] <= alloc_line;
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_full[e] <= 1'b0;
      end else begin
        if (alloc & (tail_pointer == INDEX_W'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_full[e] <= 1'b0;
        end else if (release_line & (head == INDEX_W'(e))) begin
          entry_valid[e] <= 1'b0;
        end
        if (row1_load[e]) begin
          entry_full[e] <= 1'b1;
        end
      end
    end

    assign match[e] = entry_valid[e] & (entry_line[e] == probe_line);
  end

  assign probe_match = |match;

  // POINTERS
  // Lines leave in the order they were allocated. An entry stays allocated, and keeps requests to its
  // line waiting, until the top has taken its last beat.
  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] pointer);
    return (pointer == INDEX_W'(WB_ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign output_free = ~wb_valid | wb_ready;
  assign line_ready = (unsent != '0) & entry_full[send_pointer];
  assign load_uncached = output_free & ~send_row & uncached_valid;
  assign load_line = output_free & ~load_uncached & (send_row | line_ready);
  assign uncached_taken = load_uncached;
  assign release_line = wb_valid & wb_ready & wb_last & ~wb_uncached;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tail_pointer <= '0;
      head <= '0;
      send_pointer <= '0;
      send_row <= 1'b0;
      count <= '0;
      unsent <= '0;
    end else begin
      if (alloc) begin
        tail_pointer <= advance(tail_pointer);
      end
      if (release_line) begin
        head <= advance(head);
      end
      if (load_line) begin
        send_row <= ~send_row;
      end
      if (load_line & send_row) begin
        send_pointer <= advance(send_pointer);
      end
      count <= count + COUNT_W'(alloc) - COUNT_W'(release_line);
      unsent <= unsent + COUNT_W'(alloc) - COUNT_W'(load_line & send_row);
    end
  end

  assign tail = 3'(tail_pointer);
  assign free_one = count <= COUNT_W'(WB_ENTRIES - 1);
  assign empty = (count == '0) & ~wb_valid;

  // WRITE PORT REGISTER
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_uncached <= 1'b0;
      wb_last <= 1'b0;
    end else if (output_free) begin
      wb_valid <= load_line | load_uncached;
      wb_uncached <= load_uncached;
      wb_last <= load_uncached | send_row;
    end
  end

  clock_gate u_gate_output (
    .clk(clk_core),
    .enable(load_line | load_uncached),
    .test_enable(scan_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load_uncached) begin
      wb_addr <= {uncached_addr, 4'd0};
      wb_data <= uncached_data;
    end else begin
      wb_addr <= {entry_line[send_pointer], 5'd0};
      wb_data <= send_row ? entry_row1[send_pointer] : entry_row0[send_pointer];
    end
  end

endmodule
