`timescale 1ns/1ps

package tb_pkg;

  typedef class board;

  // RUN STATE
  longint cycle = 0;
  int     errors = 0;
  int     error_limit = 20;
  longint beats_taken = 0;
  longint requests_taken = 0;
  longint snoops_taken = 0;
  longint copy_hits = 0;
  longint shared_id_answers = 0;
  int     flushes_done = 0;
  bit     trace = 0;

  function automatic void fail(string message);
    board::fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // MODE TABLE SHADOW
  localparam int MODE_UNCACHED = 0;
  localparam int MODE_PRIVATE  = 1;
  localparam int MODE_COHERENT = 2;
  localparam int MODE_RESERVED = 3;

  bit [63:0] mode_rows [512];

  function automatic int page_mode(bit [31:0] addr);
    if (addr[31:26] != 0)
      return MODE_UNCACHED;
    return int'(mode_rows[addr[25:17]][2 * addr[16:12] +: 2]);
  endfunction

  function automatic bit cacheable(int mode);
    return mode == MODE_PRIVATE || mode == MODE_COHERENT;
  endfunction

  // MEMORY IMAGE
  bit [127:0] mem [bit [27:0]];

  function automatic bit [127:0] mem_init(bit [27:0] row);
    bit [31:0] hash;
    hash = {row, 4'h3} * 32'h9e3779b1;
    return {hash, ~hash, hash ^ 32'h5bd1e995, {row, 4'hc}};
  endfunction

  function automatic bit [127:0] mem_read(bit [27:0] row);
    bit [127:0] value;
    value = mem_init(row);
    if (mem.exists(row))
      value = mem[row];
    return value;
  endfunction

  // WRITE DATA
  longint data_serial = 0;

  function automatic bit [127:0] make_data(int core);
    return board::make_data(core);
  endfunction

  // SCOREBOARD
  // Each row keeps the writes that some read may still return. A read may
  // return a write unless the order rules of the specification put another
  // write between them (answered before the read was issued, or issued
  // earlier by the reading core, since one core's requests to a bank are
  // performed in order).
  typedef struct {
    bit [127:0] value;
    int         core;         // -1 for the value held before the bench wrote
    longint     serial;
    longint     issue;
    longint     answer;
    bit         answered;
    longint     dead_answer;  // no read issued later may return it
    longint     dead_seen;    // no bank read issued later may return it
  } write_t;

  typedef write_t write_list_t [$];

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  write_list_t rows [bit [27:0]];
  longint      write_serial = 0;
  longint      read_open [4][16];   // issue cycle of each open read, NEVER if none
  bit          written_lines [bit [26:0]];

  function automatic void row_touch(bit [27:0] row);
    board::row_touch(row);
  endfunction

  function automatic bit before_write(write_t first, write_t second);
    return board::before_write(first, second);
  endfunction

  function automatic bit before_read(write_t write, int core, longint issue);
    return board::before_read(write, core, issue);
  endfunction

  function automatic bit candidate(bit [27:0] row, int index, int core, longint issue,
                                   longint response, bit bank_read);
    return board::candidate(row, index, core, issue, response, bank_read);
  endfunction

  function automatic longint oldest_read();
    return board::oldest_read();
  endfunction

  // A bank read could return value, with no side effect on the scoreboard.
  function automatic bit read_possible(int core, bit [27:0] row, bit [127:0] value, longint issue,
                                       longint response);
    return board::read_possible(core, row, value, issue, response);
  endfunction

  function automatic void row_prune(bit [27:0] row);
    board::row_prune(row);
  endfunction

  function automatic string row_candidates(bit [27:0] row, int core, longint issue, longint response,
                                           bit bank_read);
    return board::row_candidates(row, core, issue, response, bank_read);
  endfunction

  function automatic longint write_issue(int core, bit [31:0] addr, bit [127:0] value);
    return board::write_issue(core, addr, value);
  endfunction

  function automatic void write_answer(bit [27:0] row, longint serial);
    board::write_answer(row, serial);
  endfunction

  // A bank read issued at issue and answered at response returned value.
  function automatic bit read_check(int core, bit [27:0] row, bit [127:0] value, longint issue,
                                    longint response, string what);
    return board::read_check(core, row, value, issue, response, what);
  endfunction

  // A core's own copy, or memory after a flush, seen now.
  function automatic bit copy_check(int core, bit [27:0] row, bit [127:0] value, string what);
    return board::copy_check(core, row, value, what);
  endfunction

  function automatic bit memory_check(bit [27:0] row, string what);
    return board::memory_check(row, what);
  endfunction

  // Every row's value is whatever memory holds once a core reset has
  // discarded the cache.
  function automatic void scoreboard_restart();
    board::scoreboard_restart();
  endfunction

  // CORE COPIES
  typedef struct {
    bit [127:0] row [2];
    bit         coherent;
  } copy_t;

  copy_t copies [4][bit [26:0]];
  bit    read_lines [4][bit [26:0]];

  function automatic void copy_audit(bit [26:0] line, int writer, string what);
    board::copy_audit(line, writer, what);
  endfunction

  function automatic void copies_drop_page(bit [31:0] page_base);
    board::copies_drop_page(page_base);
  endfunction

  function automatic void copies_audit_all(string what);
    board::copies_audit_all(what);
  endfunction

  // CORE REQUESTS
  localparam int OP_READ  = 0;  // bank read, copy kept when install is set
  localparam int OP_WRITE = 1;
  localparam int OP_LOAD  = 2;  // own copy if held, else a bank read that keeps a copy
  localparam int OP_DELAY = 3;  // idle for delay cycles
  localparam int OP_DRAIN = 4;  // wait until every request is answered

  typedef struct {
    int         kind;
    bit [31:0]  addr;
    bit [127:0] data;
    bit         install;
    int         delay;
    int         tag;
    int         id;           // -1 for a free ID of the bench's choice
  } op_t;

  typedef struct {
    int         tag;
    bit         write;
    bit [31:0]  addr;
    longint     issue;
    longint     first;
    longint     answer;
    bit [127:0] data [2];
  } done_t;

  typedef struct {
    bit [26:0] line;
    longint    at;
  } snoop_t;

  op_t    core_queue [4][$];
  int     core_open [4] = '{0, 0, 0, 0};
  bit     core_presenting [4] = '{0, 0, 0, 0};
  done_t  done_log [4][$];
  snoop_t snoop_log [4][$];
  int     open_limit [4] = '{16, 16, 16, 16};
  int     open_lines [bit [26:0]];   // open requests of all cores on each line
  bit     hold_through_reset [4] = '{0, 0, 0, 0};

  // CORE BEHAVIOUR
  int rsp_stall_percent [4] = '{0, 0, 0, 0};
  int snoop_delay_min [4] = '{1, 1, 1, 1};  // 0 holds snp_ack high
  int snoop_delay_max [4] = '{1, 1, 1, 1};

  int op_tag = 1;

  function automatic bit core_idle(int core);
    return board::core_idle(core);
  endfunction

  function automatic bit cores_idle();
    return board::cores_idle();
  endfunction

  function automatic int push_op(int core, int kind, bit [31:0] addr, bit [127:0] data, bit install, int delay);
    return board::push_op(core, kind, addr, data, install, delay);
  endfunction

  function automatic void line_open(bit [26:0] line);
    board::line_open(line);
  endfunction

  function automatic void line_close(bit [26:0] line);
    board::line_close(line);
  endfunction

  // MEMORY BEHAVIOUR
  localparam int MEMORY_UNLOADED = 0;
  localparam int MEMORY_SLOW     = 1;

  int  memory_profile = 0;
  int  memory_aw_hold = 0;
  int  memory_aw_gap = 0;     // AWREADY low for this many cycles after each AW
  int  memory_w_hold = 0;
  int  memory_b_delay_min = 4;
  int  memory_b_delay_max = 40;
  int  memory_r_delay_max = 30;
  int  memory_ready_percent = 70;
  int  memory_aw_count = 0;
  int  memory_ar_count = 0;
  int  memory_r_interleaved = 0;
  int  memory_writes_open = 0;
  int  memory_reads_open = 0;
  int  memory_ar_lines [bit [26:0]];

  typedef struct {
    int     kind;    // 0 AR, 1 write-back AW, 2 uncached AW, 3 write-back B, 4 uncached B, 5 last R
    longint at;
  } memory_event_t;

  memory_event_t memory_events [bit [26:0]][$];

  // Write-back AWs in the order the memory took them
  typedef struct {
    bit [26:0] line;
    longint    at;
  } writeback_t;

  writeback_t writeback_log [$];

  function automatic bit memory_event_between(bit [26:0] line, int kind, longint first, longint last);
    if (!memory_events.exists(line))
      return 0;
    foreach (memory_events[line][i])
      if (memory_events[line][i].kind == kind && memory_events[line][i].at >= first
          && memory_events[line][i].at <= last)
        return 1;
    return 0;
  endfunction

  // RESET STATE
  // From a random start a flop behind a reset synchronizer that powers up
  // low sees no reset edge, so outputs are judged only after two clock
  // edges of the first reset.
  bit     reset_acted = 0;
  bit     reg_reset_acted = 0;
  bit     clears_done = 0;
  longint clears_done_cycle = 0;

  function automatic void core_reset_state();
    board::core_reset_state();
  endfunction

  // BODIES
  // Kept in a class so that each is compiled once instead of inlined
  // it at every call.
  class board;

    static function bit core_idle(int core);
      return core_queue[core].size() == 0 && core_open[core] == 0 && !core_presenting[core];
    endfunction

    static function bit cores_idle();
      return core_idle(0) && core_idle(1) && core_idle(2) && core_idle(3);
    endfunction

    static function int push_op(int core, int kind, bit [31:0] addr, bit [127:0] data, bit install, int delay);
      op_t op;
      op_tag++;
      op.kind    = kind;
      op.addr    = addr;
      op.data    = data;
      op.install = install;
      op.delay   = delay;
      op.tag     = op_tag;
      op.id      = -1;
      core_queue[core].push_back(op);
      return op.tag;
    endfunction

    static function void line_open(bit [26:0] line);
      if (open_lines.exists(line))
        open_lines[line]++;
      else
        open_lines[line] = 1;
    endfunction

    static function void line_close(bit [26:0] line);
      if (!open_lines.exists(line))
        return;
      open_lines[line]--;
      if (open_lines[line] == 0)
        open_lines.delete(line);
    endfunction

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    static function bit [127:0] make_data(int core);
      data_serial++;
      return {16'hface, 4'(core), 28'(data_serial), $urandom(), $urandom(), 16'($urandom())};
    endfunction

    static function void row_touch(bit [27:0] row);
      write_t first;
      if (rows.exists(row))
        return;
      first.value       = mem_read(row);
      first.core        = -1;
      first.serial      = 0;
      first.issue       = -2;
      first.answer      = -1;
      first.answered    = 1;
      first.dead_answer = NEVER;
      first.dead_seen   = NEVER;
      rows[row].push_back(first);
    endfunction

    static function bit before_write(write_t first, write_t second);
      if (first.core < 0)
        return 1;
      if (first.answered && first.answer < second.issue)
        return 1;
      return first.core == second.core && first.issue < second.issue;
    endfunction

    static function bit before_read(write_t write, int core, longint issue);
      if (write.core < 0)
        return 1;
      if (write.answered && write.answer < issue)
        return 1;
      return write.core == core && write.issue < issue;
    endfunction

    static function bit candidate(bit [27:0] row, int index, int core, longint issue,
                                     longint response, bit bank_read);
      write_t write;
      write = rows[row][index];
      if (write.core >= 0 && write.issue >= response)
        return 0;
      if (write.core >= 0 && write.core == core && write.issue > issue)
        return 0;
      if (issue > write.dead_answer)
        return 0;
      if (bank_read && issue > write.dead_seen)
        return 0;
      foreach (rows[row][j])
        if (j != index && before_write(write, rows[row][j]) && before_read(rows[row][j], core, issue))
          return 0;
      return 1;
    endfunction

    static function longint oldest_read();
      longint oldest;
      oldest = cycle;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 16; i++)
          if (read_open[c][i] < oldest)
            oldest = read_open[c][i];
      return oldest;
    endfunction

    static function bit read_possible(int core, bit [27:0] row, bit [127:0] value, longint issue,
                                      longint response);
      row_touch(row);
      foreach (rows[row][i])
        if (rows[row][i].value == value && candidate(row, i, core, issue, response, 1))
          return 1;
      return 0;
    endfunction

    static function void row_prune(bit [27:0] row);
      longint oldest;
      oldest = oldest_read();
      for (int i = rows[row].size() - 1; i >= 0; i--)
        if (rows[row].size() > 1 && rows[row][i].dead_answer < oldest)
          rows[row].delete(i);
    endfunction

    static function string row_candidates(bit [27:0] row, int core, longint issue, longint response,
                                             bit bank_read);
      string text;
      text = "";
      foreach (rows[row][i])
        if (candidate(row, i, core, issue, response, bank_read))
          text = {text, $sformatf(" %h(core %0d)", rows[row][i].value, rows[row][i].core)};
      return text;
    endfunction

    static function longint write_issue(int core, bit [31:0] addr, bit [127:0] value);
      write_t write;
      bit [27:0] row;
      row = addr[31:4];
      row_touch(row);
      write_serial++;
      write.value       = value;
      write.core        = core;
      write.serial      = write_serial;
      write.issue       = cycle;
      write.answer      = 0;
      write.answered    = 0;
      write.dead_answer = NEVER;
      write.dead_seen   = NEVER;
      rows[row].push_back(write);
      written_lines[addr[31:5]] = 1;
      return write_serial;
    endfunction

    static function void write_answer(bit [27:0] row, longint serial);
      int index;
      index = -1;
      foreach (rows[row][i])
        if (rows[row][i].serial == serial)
          index = i;
      if (index < 0)
        return;
      rows[row][index].answered = 1;
      rows[row][index].answer   = cycle;
      foreach (rows[row][i])
        if (i != index && before_write(rows[row][i], rows[row][index]) && rows[row][i].dead_answer > cycle)
          rows[row][i].dead_answer = cycle;
      row_prune(row);
    endfunction

    static function bit read_check(int core, bit [27:0] row, bit [127:0] value, longint issue,
                                      longint response, string what);
      int match;
      row_touch(row);
      match = -1;
      foreach (rows[row][i])
        if (rows[row][i].value == value && candidate(row, i, core, issue, response, 1))
          match = i;
      if (match < 0) begin
        fail($sformatf("%s row %h: core %0d read %h (issued %0d), expected one of%s", what, {row, 4'h0},
                       core, value, issue, row_candidates(row, core, issue, response, 1)));
        return 0;
      end

      // What the read saw was the last write before it, so every write that
      // had to come before the read came before that one.
      foreach (rows[row][i])
        if (i != match && before_read(rows[row][i], core, issue) && rows[row][i].dead_seen > response)
          rows[row][i].dead_seen = response;
      return 1;
    endfunction

    static function bit copy_check(int core, bit [27:0] row, bit [127:0] value, string what);
      row_touch(row);
      foreach (rows[row][i])
        if (rows[row][i].value == value && candidate(row, i, core, cycle + 1, cycle + 1, 0))
          return 1;
      fail($sformatf("%s row %h: core %0d holds %h, expected one of%s", what, {row, 4'h0}, core, value,
                     row_candidates(row, core, cycle + 1, cycle + 1, 0)));
      return 0;
    endfunction

    static function bit memory_check(bit [27:0] row, string what);
      row_touch(row);
      foreach (rows[row][i])
        if (rows[row][i].value == mem_read(row) && candidate(row, i, -1, cycle + 1, cycle + 1, 1))
          return 1;
      fail($sformatf("%s row %h: memory holds %h, expected one of%s", what, {row, 4'h0}, mem_read(row),
                     row_candidates(row, -1, cycle + 1, cycle + 1, 1)));
      return 0;
    endfunction

    static function void scoreboard_restart();
      rows.delete();
      written_lines.delete();
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 16; i++)
          read_open[c][i] = NEVER;
    endfunction

    static function void copy_audit(bit [26:0] line, int writer, string what);
      // An associative read of a missing key would insert it, so every read
      // stands inside its own exists test.
      for (int c = 0; c < 4; c++)
        if (c != writer && copies[c].exists(line)) begin
          if (copies[c][line].coherent)
            for (int r = 0; r < 2; r++)
              void'(copy_check(c, {line, 1'(r)}, copies[c][line].row[r], what));
        end
    endfunction

    static function void copies_drop_page(bit [31:0] page_base);
      bit [26:0] line;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 128; k++) begin
          line = page_base[31:5] + 27'(k);
          if (copies[c].exists(line))
            copies[c].delete(line);
        end
    endfunction

    static function void copies_audit_all(string what);
      bit [26:0] line;
      for (int c = 0; c < 4; c++)
        foreach (copies[c][l]) begin
          line = l;
          for (int r = 0; r < 2; r++)
            void'(copy_check(c, {line, 1'(r)}, copies[c][line].row[r], what));
        end
    endfunction

    static function void core_reset_state();
      scoreboard_restart();
      for (int c = 0; c < 4; c++) begin
        copies[c].delete();
        read_lines[c].delete();
        core_queue[c].delete();
        snoop_log[c].delete();
      end
      open_lines.delete();
      for (int r = 0; r < 512; r++)
        mode_rows[r] = 0;
      clears_done = 0;
    endfunction

  endclass

endpackage
