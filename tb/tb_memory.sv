`timescale 1ns/1ps

module tb_memory
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    int        id;
    bit [31:0] addr;
    int        len;
    int        beats;
  } burst_t;

  typedef struct {
    int        id;
    bit [26:0] line;
    longint    due;
    bit        uncached;
  } answer_t;

  typedef struct {
    int         id;
    bit [26:0]  line;
    longint     due;
    int         beats;
    bit [127:0] data [2];
  } read_t;

  burst_t  write_queue [$];
  answer_t b_queue [$];
  read_t   r_queue [$];
  int      lines_open [bit [26:0]];
  bit      write_ids_open [16];
  bit      read_ids_open [16];
  bit      b_presented;
  bit      r_presented;
  int      r_current_id;
  bit      r_open_first;
  int      aw_gap_left;

  assign bresp = 2'b00;
  assign rresp = 2'b00;

  function automatic bit pass(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int pick_due(bit in_order, longint limit, ref answer_t queue [$]);
    int chosen [$];
    foreach (queue[i])
      if (queue[i].due <= limit)
        chosen.push_back(i);
    if (chosen.size() == 0)
      return -1;
    if (in_order)
      return chosen[0];
    return chosen[$urandom_range(chosen.size() - 1)];
  endfunction

  // In order, a read that has sent its first beat goes on first.
  function automatic int pick_read(bit in_order, longint limit);
    int chosen [$];
    foreach (r_queue[i])
      if (r_queue[i].beats > 0 || r_queue[i].due <= limit)
        chosen.push_back(i);
    if (chosen.size() == 0)
      return -1;
    if (in_order)
      foreach (chosen[i])
        if (r_queue[chosen[i]].beats > 0)
          return chosen[i];
    if (in_order)
      return chosen[0];
    return chosen[$urandom_range(chosen.size() - 1)];
  endfunction

  function automatic int read_index(int id);
    foreach (r_queue[i])
      if (r_queue[i].id == id)
        return i;
    return -1;
  endfunction


  // CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_queue.delete();
      b_queue.delete();
      r_queue.delete();
      lines_open.delete();
      for (int i = 0; i < 16; i++) begin
        write_ids_open[i] = 0;
        read_ids_open[i]  = 0;
      end
      memory_writes_open = 0;
      memory_reads_open  = 0;
      b_presented  = 0;
      r_presented  = 0;
      r_open_first = 0;
      aw_gap_left  = 0;
      awready <= 0;
      wready  <= 0;
      arready <= 0;
      bvalid  <= 0;
      rvalid  <= 0;
      rlast   <= 0;
    end else begin
      bit slow;
      slow = memory_profile == MEMORY_SLOW;

      // aw
      if (awvalid && awready) begin
        burst_t burst;
        bit [26:0] line;
        line = awaddr[31:5];
        if (awsize != 3'd4 || awburst != 2'd1)
          fail($sformatf("memory AW %h size %0d burst %0d", awaddr, awsize, awburst));
        if (awlen == 8'd1) begin
          if (awaddr[4:0] != 0)
            fail($sformatf("memory write-back AW %h not line aligned", awaddr));
        end else if (awlen == 8'd0) begin
          if (awaddr[3:0] != 0)
            fail($sformatf("memory uncached AW %h not row aligned", awaddr));
        end else begin
          fail($sformatf("memory AW %h with awlen %0d", awaddr, awlen));
        end
        if (!awid[3])
          fail($sformatf("memory AW %h with read-type ID %h", awaddr, awid));
        if (write_ids_open[awid])
          fail($sformatf("memory AW %h reuses open write ID %h", awaddr, awid));
        if (lines_open.exists(line))
          fail($sformatf("memory AW %h (len %0d) while an earlier write of the line awaits B", awaddr, awlen));
        if (!written_lines.exists(line))
          fail($sformatf("memory AW %h for a line that no core has written", awaddr));
        if (trace)
          note($sformatf("memory AW id %h addr %h len %0d", awid, awaddr, awlen));
        burst.id    = int'(awid);
        burst.addr  = awaddr;
        burst.len   = int'(awlen);
        burst.beats = 0;
        write_queue.push_back(burst);
        lines_open[line]     = 1;
        memory_events[line].push_back('{kind: awlen == 8'd1 ? 1 : 2, at: cycle});
        if (awlen == 8'd1)
          writeback_log.push_back('{line: line, at: cycle});
        write_ids_open[awid] = 1;
        memory_writes_open++;
        memory_aw_count++;
        aw_gap_left = memory_aw_gap;
      end

      // w
      if (wvalid && write_queue.size() == 0 && !awvalid)
        fail("memory W offered before its AW");
      if (wvalid && wready && write_queue.size() > 0) begin
        bit [27:0] row;
        if (wstrb != 16'hffff)
          fail($sformatf("memory W strobe %h", wstrb));
        if (wlast != (write_queue[0].beats == write_queue[0].len))
          fail($sformatf("memory W last %0d on beat %0d of %h", wlast, write_queue[0].beats, write_queue[0].addr));
        row = write_queue[0].addr[31:4] + 28'(write_queue[0].beats);
        mem[row] = wdata;
        if (trace)
          note($sformatf("memory W row %h data %h last %0d", {row, 4'h0}, wdata, wlast));
        write_queue[0].beats++;
        if (write_queue[0].beats > write_queue[0].len) begin
          answer_t answer;
          answer.id   = write_queue[0].id;
          answer.line = write_queue[0].addr[31:5];
          answer.uncached = write_queue[0].len == 0;
          answer.due  = slow ? cycle + longint'($urandom_range(memory_b_delay_max, memory_b_delay_min)) : cycle + 4;
          b_queue.push_back(answer);
          void'(write_queue.pop_front());
        end
      end else if (wvalid && wready) begin
        fail("memory W beat with no AW");
      end

      // b
      if (bvalid && bready) begin
        if (trace)
          note($sformatf("memory B id %h", bid));
        foreach (b_queue[i])
          if (b_queue[i].id == int'(bid)) begin
            lines_open.delete(b_queue[i].line);
            memory_events[b_queue[i].line].push_back('{kind: b_queue[i].uncached ? 4 : 3, at: cycle});
            b_queue.delete(i);
            break;
          end
        write_ids_open[bid] = 0;
        memory_writes_open--;
        b_presented = 0;
      end
      if (!b_presented) begin
        int pick;
        pick = pick_due(!slow, cycle + 1, b_queue);
        if (pick >= 0) begin
          b_presented = 1;
          bid <= 4'(b_queue[pick].id);
        end
      end
      bvalid <= b_presented;

      // ar
      if (arvalid && arready) begin
        read_t read;
        bit [26:0] line;
        line = araddr[31:5];
        if (arsize != 3'd4 || arburst != 2'd1 || arlen != 8'd1)
          fail($sformatf("memory AR %h size %0d burst %0d len %0d", araddr, arsize, arburst, arlen));
        if (araddr[4:0] != 0)
          fail($sformatf("memory AR %h not line aligned", araddr));
        if (arid[3:2] != 0 || arid[1:0] != araddr[6:5])
          fail($sformatf("memory AR %h with ID %h, expected the bank", araddr, arid));
        if (read_ids_open[arid])
          fail($sformatf("memory AR %h while bank %0d already has a read open", araddr, arid[1:0]));
        if (lines_open.exists(line))
          fail($sformatf("memory AR %h while a write of the line awaits B", araddr));
        if (!open_lines.exists(line))
          fail($sformatf("memory AR %h for a line that no core has a request open to", araddr));
        if (trace)
          note($sformatf("memory AR id %h addr %h", arid, araddr));
        read.id      = int'(arid);
        read.line    = line;
        read.due     = slow ? cycle + longint'($urandom_range(memory_r_delay_max, 8)) : cycle + 8;
        read.beats   = 0;
        read.data[0] = mem_read({line, 1'b0});
        read.data[1] = mem_read({line, 1'b1});
        r_queue.push_back(read);
        read_ids_open[arid] = 1;
        memory_events[line].push_back('{kind: 0, at: cycle});
        memory_reads_open++;
        memory_ar_count++;
        if (memory_ar_lines.exists(line))
          memory_ar_lines[line]++;
        else
          memory_ar_lines[line] = 1;
      end

      // r
      // The slow profile picks any due read for each beat, so the beats of
      // reads with different IDs interleave.
      if (rvalid && rready) begin
        int index;
        index = read_index(r_current_id);
        if (trace)
          note($sformatf("memory R id %h data %h last %0d", rid, rdata, rlast));
        if (index < 0) begin
          fail($sformatf("memory R beat of ID %h with no read open", rid));
        end else if (r_queue[index].beats == 1) begin
          memory_events[r_queue[index].line].push_back('{kind: 5, at: cycle});
          read_ids_open[r_queue[index].id] = 0;
          memory_reads_open--;
          r_queue.delete(index);
        end else begin
          r_queue[index].beats++;
        end
        r_presented = 0;
      end
      if (!r_presented) begin
        int pick;
        pick = pick_read(!slow, cycle + 1);
        if (pick >= 0 && (!slow || pass(80))) begin
          if (r_open_first && r_queue[pick].id != r_current_id)
            memory_r_interleaved++;
          r_open_first = r_queue[pick].beats == 0;
          r_presented  = 1;
          r_current_id = r_queue[pick].id;
          rvalid <= 1;
          rid    <= 4'(r_queue[pick].id);
          rdata  <= r_queue[pick].data[r_queue[pick].beats];
          rlast  <= r_queue[pick].beats == 1;
        end else begin
          rvalid <= 0;
        end
      end

      // ready
      if (memory_aw_hold > 0)
        memory_aw_hold--;
      if (memory_w_hold > 0)
        memory_w_hold--;
      awready <= memory_aw_hold == 0 && aw_gap_left == 0 && (!slow || pass(memory_ready_percent));
      wready  <= memory_w_hold == 0
                 && (!slow || (pass(memory_ready_percent) && (write_queue.size() > 0 || (awvalid && awready))));
      if (aw_gap_left > 0)
        aw_gap_left--;
      arready <= !slow || pass(memory_ready_percent);
    end
  end

  // CHANNEL RULES
  aw_held : assert property (@(posedge clk) disable iff (!rst_n)
    awvalid && !awready |=> awvalid && $stable(awaddr) && $stable(awid) && $stable(awlen))
  else fail("memory AW dropped or changed before it was taken");

  w_held : assert property (@(posedge clk) disable iff (!rst_n)
    wvalid && !wready |=> wvalid && $stable(wdata) && $stable(wlast))
  else fail("memory W dropped or changed before it was taken");

  ar_held : assert property (@(posedge clk) disable iff (!rst_n)
    arvalid && !arready |=> arvalid && $stable(araddr) && $stable(arid) && $stable(arlen))
  else fail("memory AR dropped or changed before it was taken");

endmodule
