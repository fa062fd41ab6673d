`timescale 1ns/1ps

module tb_core
  import tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_addr,
  output logic [127:0] req_wdata,
  output logic         req_op,
  output logic [3:0]   req_id,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_data,
  input  logic [3:0]   rsp_id,
  input  logic         snp_valid,
  input  logic [31:0]  snp_addr,
  output logic         snp_ack
);

  // OPEN REQUESTS
  // Open requests sit in slots, since a core may give several the same ID.
  typedef struct {
    bit        valid;
    int        id;
    bit        write;
    bit [31:0] addr;
    longint    serial;
    longint    issue;
    longint    first;
    bit        install;
    int        mode;
    int        line_writes;
    int        tag;
  } open_t;

  open_t      open [16];
  int         bank_order [4][$];
  int         line_writes [bit [26:0]];
  op_t        presented;
  int         delay_left;
  bit         second_pending;
  int         second_slot;
  bit [127:0] first_data;
  longint     first_cycle;
  bit         snoop_seen;
  int         snoop_wait;
  longint     quiet_cycles;

  function automatic string who();
    return $sformatf("core%0d", INDEX);
  endfunction

  function automatic bit id_open(int id);
    for (int s = 0; s < 16; s++)
      if (open[s].valid && open[s].id == id)
        return 1;
    return 0;
  endfunction

  function automatic int free_id();
    int count;
    int pick;
    count = 0;
    for (int i = 0; i < 16; i++)
      if (!id_open(i) && !(core_presenting[INDEX] && req_id == 4'(i)))
        count++;
    if (count == 0)
      return -1;
    pick = $urandom_range(count - 1);
    for (int i = 0; i < 16; i++)
      if (!id_open(i) && !(core_presenting[INDEX] && req_id == 4'(i))) begin
        if (pick == 0)
          return i;
        pick--;
      end
    return -1;
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < 16; s++)
      if (!open[s].valid)
        return s;
    return -1;
  endfunction

  // The open request that a response beat answers: the oldest of its bank
  // with the beat's ID. Heads of several banks with one ID are told apart by
  // the beat, which is zero only for a write's answer.
  bit heads_shared;

  function automatic int answer_slot(int id, bit [127:0] data);
    int heads [$];
    int slot;
    for (int b = 0; b < 4; b++)
      if (bank_order[b].size() > 0 && open[bank_order[b][0]].id == id)
        heads.push_back(bank_order[b][0]);
    if (heads.size() == 0)
      return -1;
    heads_shared = heads.size() > 1;
    if (heads.size() > 1)
      foreach (heads[i]) begin
        slot = heads[i];
        if (open[slot].write ? data == 0
                             : data != 0 && read_possible(INDEX, open[slot].addr[31:4] & ~28'h1, data,
                                                          open[slot].issue, cycle))
          return slot;
      end
    return heads[0];
  endfunction

  function automatic void log_done(int tag, bit write, bit [31:0] addr, longint issue, longint first,
                                   bit [127:0] data0, bit [127:0] data1);
    done_t entry;
    if (tag == 0)
      return;
    entry.tag     = tag;
    entry.write   = write;
    entry.addr    = addr;
    entry.issue   = issue;
    entry.first   = first;
    entry.answer  = cycle;
    entry.data[0] = data0;
    entry.data[1] = data1;
    done_log[INDEX].push_back(entry);
  endfunction

  function automatic void close_request(int slot);
    int bank;
    bank = int'(open[slot].addr[6:5]);
    foreach (bank_order[bank][i])
      if (bank_order[bank][i] == slot) begin
        bank_order[bank].delete(i);
        break;
      end
    open[slot].valid       = 0;
    read_open[INDEX][slot] = NEVER;
    core_open[INDEX]--;
    line_close(open[slot].addr[31:5]);
  endfunction

  function automatic void finish_read(int slot, bit [127:0] data1);
    bit [26:0] line;
    copy_t     copy;
    line = open[slot].addr[31:5];
    void'(read_check(INDEX, {line, 1'b1}, data1, open[slot].issue, first_cycle, {who(), " read beat 1"}));
    read_lines[INDEX][line] = 1;

    // Keep a copy only when no own write to the line went out after the read.
    if (!line_writes.exists(line))
      line_writes[line] = 0;
    if (open[slot].install && cacheable(open[slot].mode) && open[slot].addr[31:26] == 0
        && line_writes[line] == open[slot].line_writes) begin
      copy.row[0]   = first_data;
      copy.row[1]   = data1;
      copy.coherent = open[slot].mode == MODE_COHERENT;
      copies[INDEX][line] = copy;
      void'(copy_check(INDEX, {line, 1'b0}, first_data, {who(), " copy at fill"}));
      void'(copy_check(INDEX, {line, 1'b1}, data1, {who(), " copy at fill"}));
    end
    log_done(open[slot].tag, 0, open[slot].addr, open[slot].issue, open[slot].first, first_data, data1);
    close_request(slot);
  endfunction

  function automatic void take_request();
    int        slot;
    bit [26:0] line;
    slot = free_slot();
    line = req_addr[31:5];
    if (trace)
      note($sformatf("%s request id %h %s addr %h data %h", who(), req_id, req_op ? "write" : "read", req_addr,
                     req_wdata));
    if (slot < 0) begin
      fail($sformatf("%s bench took a request with every slot open", who()));
      return;
    end
    if (presented.id < 0 && id_open(int'(req_id)))
      fail($sformatf("%s bench issued ID %0d twice", who(), req_id));
    open[slot].valid       = 1;
    open[slot].id          = int'(req_id);
    open[slot].write       = req_op;
    open[slot].addr        = req_addr;
    open[slot].issue       = cycle;
    open[slot].first       = 0;
    open[slot].install     = presented.install;
    open[slot].mode        = page_mode(req_addr);
    open[slot].tag         = presented.tag;
    open[slot].line_writes = 0;
    if (line_writes.exists(line))
      open[slot].line_writes = line_writes[line];
    bank_order[req_addr[6:5]].push_back(slot);
    line_open(line);
    core_presenting[INDEX] = 0;
    requests_taken++;
    if (req_op) begin
      open[slot].serial = write_issue(INDEX, req_addr, req_wdata);
      line_writes[line] = open[slot].line_writes + 1;
      if (copies[INDEX].exists(line))
        copies[INDEX][line].row[req_addr[4]] = req_wdata;
    end else begin
      read_open[INDEX][slot] = cycle;
    end
  endfunction

  // REQUEST, RESPONSE AND SNOOP
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        open[s].valid       = 0;
        read_open[INDEX][s] = NEVER;
      end
      for (int b = 0; b < 4; b++)
        bank_order[b].delete();
      line_writes.delete();
      core_open[INDEX] = 0;
      second_pending   = 0;
      delay_left       = 0;
      snoop_seen       = 0;
      quiet_cycles     = 0;
      rsp_ready <= 0;
      snp_ack   <= 0;

      // A request may be held on the port through the reset.
      if (hold_through_reset[INDEX] && !core_presenting[INDEX] && core_queue[INDEX].size() > 0
          && core_queue[INDEX][0].kind <= OP_WRITE) begin
        presented = core_queue[INDEX].pop_front();
        core_presenting[INDEX] = 1;
        req_valid <= 1;
        req_addr  <= presented.addr;
        req_wdata <= presented.kind == OP_WRITE ? presented.data : '0;
        req_op    <= presented.kind == OP_WRITE;
        req_id    <= 0;
      end else if (!hold_through_reset[INDEX]) begin
        core_presenting[INDEX] = 0;
        req_valid <= 0;
      end
    end else begin
      // snoop
      if (snp_valid && snp_ack) begin
        if (trace)
          note($sformatf("%s snoop %h", who(), snp_addr));
        if (snp_addr[31:26] != 0)
          fail($sformatf("%s snoop of uncached address %h", who(), snp_addr));
        if (!read_lines[INDEX].exists(snp_addr[31:5]))
          fail($sformatf("%s snoop of line %h that this core never read", who(), snp_addr));
        if (copies[INDEX].exists(snp_addr[31:5]))
          copies[INDEX].delete(snp_addr[31:5]);
        snoop_log[INDEX].push_back('{line: snp_addr[31:5], at: cycle});
        snoops_taken++;
        snoop_seen = 0;
        snp_ack <= snoop_delay_max[INDEX] == 0;
      end else if (snp_valid) begin
        if (!snoop_seen) begin
          snoop_seen = 1;
          snoop_wait = $urandom_range(snoop_delay_max[INDEX], snoop_delay_min[INDEX]) - 1;
        end else begin
          snoop_wait--;
        end
        if (snoop_wait <= 0)
          snp_ack <= 1;
      end else begin
        snp_ack <= snoop_delay_max[INDEX] == 0;
      end

      // response
      if (rsp_valid && !second_pending) begin
        int slot;
        slot = answer_slot(int'(rsp_id), rsp_data);
        if (slot >= 0 && open[slot].first == 0)
          open[slot].first = cycle;
      end
      if (second_pending && rsp_ready && !rsp_valid)
        fail($sformatf("%s second beat of ID %0d missing in the next ready cycle", who(), open[second_slot].id));
      if (rsp_valid && rsp_ready) begin
        int slot;
        int bank;
        beats_taken++;
        quiet_cycles = 0;
        if (trace)
          note($sformatf("%s response id %h data %h", who(), rsp_id, rsp_data));
        if (second_pending) begin
          if (int'(rsp_id) != open[second_slot].id)
            fail($sformatf("%s beat of ID %0d between the beats of ID %0d", who(), rsp_id, open[second_slot].id));
          second_pending = 0;
          finish_read(second_slot, rsp_data);
        end else begin
          heads_shared = 0;
          slot = answer_slot(int'(rsp_id), rsp_data);
          if (heads_shared)
            shared_id_answers++;
          if (slot < 0) begin
            for (int s = 0; s < 16; s++)
              if (open[s].valid && open[s].id == int'(rsp_id))
                slot = s;
            if (slot < 0) begin
              fail($sformatf("%s response with ID %0d that is not outstanding", who(), rsp_id));
            end else begin
              bank = int'(open[slot].addr[6:5]);
              fail($sformatf("%s response ID %0d (addr %h) overtook ID %0d of bank %0d", who(), rsp_id,
                             open[slot].addr, open[bank_order[bank][0]].id, bank));
            end
          end else if (open[slot].write) begin
            if (rsp_data != 0)
              fail($sformatf("%s write answer ID %0d carries data %h", who(), rsp_id, rsp_data));
            if (!cacheable(open[slot].mode)
                && !memory_event_between(open[slot].addr[31:5], 4, open[slot].issue, cycle))
              fail($sformatf("%s uncached write ID %0d (addr %h) answered before its B", who(), rsp_id,
                             open[slot].addr));
            write_answer(open[slot].addr[31:4], open[slot].serial);
            copy_audit(open[slot].addr[31:5], INDEX, $sformatf("copy after core%0d write answer", INDEX));
            log_done(open[slot].tag, 1, open[slot].addr, open[slot].issue, open[slot].first, 0, 0);
            close_request(slot);
          end else begin
            if (!cacheable(open[slot].mode)
                && !memory_event_between(open[slot].addr[31:5], 5, open[slot].issue, cycle))
              fail($sformatf("%s uncached read ID %0d (addr %h) answered before its last R beat", who(), rsp_id,
                             open[slot].addr));
            first_data     = rsp_data;
            first_cycle    = cycle;
            second_pending = 1;
            second_slot    = slot;
            void'(read_check(INDEX, open[slot].addr[31:4] & ~28'h1, rsp_data, open[slot].issue, cycle,
                             {who(), " read beat 0"}));
          end
        end
      end
      rsp_ready <= $urandom_range(99) >= rsp_stall_percent[INDEX];

      // request taken
      if (req_valid && req_ready) begin
        take_request();
        core_open[INDEX]++;
        req_valid <= 0;
      end

      // next request
      if (!req_valid || req_ready) begin
        if (delay_left > 0)
          delay_left--;
        else
          present_next();
      end

      // progress
      if (core_open[INDEX] > 0)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (quiet_cycles == 20000)
        fail($sformatf("%s no response for 20000 cycles with %0d requests open", who(), core_open[INDEX]));
    end
  end

  task automatic present_next();
    op_t       op;
    int        id;
    bit [26:0] line;
    while (core_queue[INDEX].size() > 0) begin
      op = core_queue[INDEX][0];
      case (op.kind)
        OP_DELAY: begin
          void'(core_queue[INDEX].pop_front());
          delay_left = op.delay;
          return;
        end
        OP_DRAIN: begin
          if (core_open[INDEX] > 0)
            return;
          void'(core_queue[INDEX].pop_front());
        end
        OP_LOAD: begin
          line = op.addr[31:5];
          if (copies[INDEX].exists(line)) begin
            copy_hits++;
            void'(copy_check(INDEX, {line, 1'b0}, copies[INDEX][line].row[0], {who(), " own copy"}));
            void'(copy_check(INDEX, {line, 1'b1}, copies[INDEX][line].row[1], {who(), " own copy"}));
            log_done(op.tag, 0, op.addr, cycle, cycle, copies[INDEX][line].row[0],
                     copies[INDEX][line].row[1]);
            void'(core_queue[INDEX].pop_front());
            return;
          end
          core_queue[INDEX][0].kind    = OP_READ;
          core_queue[INDEX][0].install = 1;
        end
        default: begin
          if (core_open[INDEX] >= open_limit[INDEX])
            return;
          id = op.id >= 0 ? op.id : free_id();
          if (id < 0 || free_slot() < 0)
            return;
          presented = core_queue[INDEX].pop_front();
          core_presenting[INDEX] = 1;
          req_valid <= 1;
          req_addr  <= presented.addr;
          req_wdata <= presented.kind == OP_WRITE ? presented.data : '0;
          req_op    <= presented.kind == OP_WRITE;
          req_id    <= 4'(id);
          return;
        end
      endcase
    end
  endtask

  // PORT RULES
  response_held : assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid && !rsp_ready |=> rsp_valid && $stable(rsp_data) && $stable(rsp_id))
  else fail($sformatf("%s response beat changed before it was taken", who()));

  snoop_held : assert property (@(posedge clk) disable iff (!rst_n)
    snp_valid && !snp_ack |=> snp_valid && $stable(snp_addr))
  else fail($sformatf("%s snoop dropped or changed before its acknowledge", who()));

  snoop_aligned : assert property (@(posedge clk) disable iff (!rst_n)
    snp_valid |-> snp_addr[4:0] == 0)
  else fail($sformatf("%s snoop address %h not line aligned", who(), snp_addr));

  request_quiet_in_reset : assert property (@(posedge clk) disable iff (!reset_acted)
    !rst_n |-> !req_ready && !rsp_valid && !snp_valid)
  else fail($sformatf("%s port active while rst_core_n is low: req_ready %0d rsp_valid %0d snp_valid %0d", who(),
                      req_ready, rsp_valid, snp_valid));

endmodule
