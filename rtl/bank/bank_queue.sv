// Input skid of two requests and the replay hold of the request in flight.
module bank_queue
  import l2c_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          enable,        // tag clear finished

  // CROSSBAR SIDE
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_core,
  input  logic          req_op,
  input  logic [3:0]    req_id,
  input  logic [31:0]   req_addr,
  input  logic [127:0]  req_wdata,

  // NEXT REQUEST FOR THE PIPE
  output logic          next_valid,
  output logic          next_replay,
  output logic          next_op,
  output logic [31:4]   next_addr,
  input  logic          start,         // next request starts a slot at this edge
  input  logic          stop,          // request in flight stopped in P2
  input  logic          retire,        // held request finished without replay

  // REQUEST IN FLIGHT OR WAITING FOR REPLAY
  output bank_request_t hold,
  output logic          waiting,       // a request waits to start
  output logic [1:0]    bank_index
);

  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  pop;
  logic                  replay;
  logic [1:0]            entry_load;
  logic [1:0]            entry_clk;
  logic                  hold_load;
  logic                  hold_clk;
  bank_request_t         entry [2];
  bank_request_t         incoming;
  bank_request_t         head;

  // SKID ENTRIES
  assign push = req_valid & req_ready;
  assign pop = start & ~replay;

  assign incoming.core = req_core;
  assign incoming.op = req_op;
  assign incoming.id = req_id;
  assign incoming.addr = req_addr[31:4];
  assign incoming.wdata = req_wdata;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = push & (write_pointer == e[0]);

    clock_gate u_gate (
      .clk(clk_core),
      .enable(entry_load[e]),
      .test_enable(scan_mode),
      .gated_clk(entry_clk[e])
    );

    bank_request_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_pointer];

  // POINTERS AND READY
  // Ready is registered, so it is computed from the count after this edge and leaves room for one more push.
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      req_ready <= enable & (count_next != 2'd2);
    end
  end

  // Bank bits of the line address, the same in every request this bank takes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bank_index <= 2'd0;
    end else if (push) begin
      bank_index <= req_addr[6:5];
    end
  end

  // REPLAY HOLD
  assign hold_load = pop;

  clock_gate u_gate_hold (
    .clk(clk_core),
    .enable(hold_load),
    .test_enable(scan_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= head;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else if (stop) begin
      replay <= 1'b1;
    end else if (start | retire) begin
      replay <= 1'b0;
    end
  end

  // NEXT REQUEST
  assign next_valid = replay | (count != 2'd0);
  assign next_replay = replay;
  assign next_op = replay ? hold.op : head.op;
  assign next_addr = replay ? hold.addr : head.addr;
  assign waiting = next_valid;

endmodule
