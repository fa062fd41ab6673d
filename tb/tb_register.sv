`timescale 1ns/1ps

module tb_register
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  longint req_rise_cycle;
  longint ack_rise_cycle;
  realtime ack_rise_time;
  int     edges_since_reset;
  bit     reading;

  initial begin
    reading = 0;
    req   = 0;
    write = 0;
    addr  = 0;
    wdata = 0;
  end

  always @(negedge rst_n)
    req = 0;

  always @(posedge ack) begin
    ack_rise_cycle = cycle;
    ack_rise_time  = $realtime;
  end

  // One command. Returns 0 when rst_reg_n cut it off.
  task automatic access(input bit is_write, input bit [7:0] address, input bit [31:0] data,
                        output bit [31:0] result, output bit done);
    int waited;
    done   = 0;
    result = 0;
    while (!rst_n)
      @(negedge clk);
    @(negedge clk);
    if (!rst_n)
      return;
    write          = is_write;
    addr           = address;
    wdata          = data;
    req            = 1;
    reading        = !is_write;
    req_rise_cycle = cycle;

    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n)
        return;
      if (ack)
        break;
      waited++;
      if (waited == 4000) begin
        fail($sformatf("register %s of %h: no reg_ack in 4000 clk_reg cycles", is_write ? "write" : "read",
                       address));
        return;
      end
    end
    result = rdata;
    if (trace)
      note($sformatf("register %s %h data %h result %h", is_write ? "write" : "read", address, data, result));

    @(negedge clk);
    if (!rst_n)
      return;
    req = 0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n)
        return;
      if (!ack)
        break;
      waited++;
      if (waited == 4000) begin
        fail($sformatf("register access to %h: reg_ack stuck high", address));
        return;
      end
    end
    reading = 0;
    done    = 1;
  endtask

  // COMMAND SERVER
  // Tests hand their commands to this one process, so the access task
  // appears once in the compiled bench.
  bit        command_pending;
  bit        command_write;
  bit [7:0]  command_addr;
  bit [31:0] command_data;
  bit [31:0] command_result;
  bit        command_done;

  initial
    forever begin
      wait (command_pending);
      access(command_write, command_addr, command_data, command_result, command_done);
      command_pending = 0;
    end

  task automatic command(input bit is_write, input bit [7:0] address, input bit [31:0] data,
                         output bit [31:0] result, output bit done);
    command_write   = is_write;
    command_addr    = address;
    command_data    = data;
    command_pending = 1;
    wait (!command_pending);
    result = command_result;
    done   = command_done;
  endtask

  // HANDSHAKE RULES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges_since_reset <= 0;
    else if (edges_since_reset < 8)
      edges_since_reset <= edges_since_reset + 1;
  end

  ack_in_reset : assert property (@(posedge clk) disable iff (!reg_reset_acted)
    !rst_n || edges_since_reset < 2 |-> !ack)
  else fail($sformatf("reg_ack high at clk_reg edge %0d after rst_reg_n (rst_reg_n %0d, time %0t)",
                      edges_since_reset, rst_n, $realtime));

  ack_needs_req : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(ack) |-> $past(req))
  else fail("reg_ack rose without reg_req");

  ack_held : assert property (@(posedge clk) disable iff (!rst_n || edges_since_reset < 3)
    ack && req |=> ack)
  else fail("reg_ack fell while reg_req was high");

  rdata_held : assert property (@(posedge clk) disable iff (!rst_n || edges_since_reset < 3)
    ack && req && reading |=> !ack || $stable(rdata))
  else fail("reg_rdata changed while reg_ack was high");

endmodule
