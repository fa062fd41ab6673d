// Core port: request skid toward the crossbar, and response and snoop delivery from the four bank lanes.
module core_port
  import l2c_pkg::*;
#(
  parameter logic [1:0] CORE = 2'd0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      clears_done,

  // REQUEST PINS
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [31:0]               req_addr,
  input  logic [127:0]              req_wdata,
  input  logic                      req_op,
  input  logic [3:0]                req_id,

  // HEAD TOWARD THE CROSSBAR
  output logic [BANKS-1:0]          head_valid,    // one bit per target bank
  output logic [31:0]               head_addr,
  output logic [127:0]              head_wdata,
  output logic                      head_op,
  output logic [3:0]                head_id,
  input  logic [BANKS-1:0]          head_grant,

  // BANK LANES
  input  logic [BANKS-1:0]          lane_valid,
  input  logic [BANKS-1:0][1:0]     lane_core,
  input  logic [BANKS-1:0]          lane_snoop,
  input  logic [BANKS-1:0]          lane_last,
  input  logic [BANKS-1:0][3:0]     lane_id,
  input  logic [BANKS-1:0][127:0]   lane_data,
  output logic [BANKS-1:0]          lane_credit,   // message taken from the lane at this edge

  // RESPONSE PINS
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [127:0]              rsp_data,
  output logic [3:0]                rsp_id,

  // SNOOP PINS
  output logic                      snp_valid,
  output logic [31:0]               snp_addr,
  input  logic                      snp_ack,
  output logic [BANKS-1:0]          snoop_ack      // to the bank whose snoop was acknowledged
);

  localparam int REQUEST_W = 32 + 128 + 1 + 4;

  // REQUEST SKID
  logic [REQUEST_W-1:0] incoming_request;
  logic [REQUEST_W-1:0] head_request;
  logic [REQUEST_W-1:0] second_request;
  logic [1:0]           second_bank;
  logic [1:0]           request_count;
  logic [1:0]           request_count_next;
  logic                 request_push;
  logic                 request_pop;
  logic                 head_load;
  logic                 head_from_second;
  logic                 second_load;
  logic [1:0]           head_bank_next;
  logic                 head_clock;
  logic                 second_clock;

  assign incoming_request = {req_addr, req_wdata, req_op, req_id};
  assign request_push = req_valid & req_ready;
  assign request_pop = |head_grant;
  assign request_count_next = request_count + 2'(request_push) - 2'(request_pop);

  assign head_from_second = request_count == 2'd2;
  assign head_load = request_pop ? (head_from_second | request_push) : (request_count == 2'd0 & request_push);
  assign second_load = request_push & ~request_pop & request_count == 2'd1;
  assign head_bank_next = head_from_second ? second_bank : addr_bank(req_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
      req_ready <= 1'b0;
      head_valid <= '0;
      second_bank <= '0;
    end else begin
      request_count <= request_count_next;
      req_ready <= clears_done & request_count_next != 2'd2;
      if (head_load) begin
        head_valid <= BANKS'(1) << head_bank_next;
      end else if (request_pop) begin
        head_valid <= '0;
      end
      if (second_load) begin
        second_bank <= addr_bank(req_addr);
      end
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_mode),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_request <= head_from_second ? second_request : incoming_request;
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_mode),
    .gated_clk(second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_request <= incoming_request;
  end

  assign {head_addr, head_wdata, head_op, head_id} = head_request;

  // LANE OFFERS
  logic [BANKS-1:0] offered;
  logic [BANKS-1:0] response_request;
  logic [BANKS-1:0] snoop_offered;

  for (genvar b = 0; b < BANKS; b++) begin : g_offer
    assign offered[b] = lane_valid[b] & lane_core[b] == CORE;
  end

  assign response_request = offered & ~lane_snoop;
  assign snoop_offered = offered & lane_snoop;

  // RESPONSE ARBITER
  // The take is returned to the bank as a credit in the same cycle, so that the bank can pop at the edge.
  // The pick therefore uses only registered state, and the lane data only feeds the registers.
  logic [BANKS-1:0] response_rotate;
  logic [1:0]       response_rotate_index;
  logic [BANKS-1:0] response_choice;
  logic [1:0]       response_index;
  logic             response_push;
  logic [BANKS-1:0] response_pop;
  logic [1:0]       response_pointer;
  logic             lock_valid;
  logic [1:0]       lock_lane;
  logic             selected_last;
  logic [127:0]     selected_data;
  logic [3:0]       selected_id;
  logic             skid_valid;
  logic [127:0]     skid_data;
  logic [3:0]       skid_id;
  logic [1:0]       skid_lane;
  logic [1:0]       output_lane;

  round_robin u_response_pick (
    .request(response_request),
    .pointer(response_pointer),
    .grant(response_rotate),
    .grant_index(response_rotate_index)
  );

  // The second beat of a read follows its first with no other beat between them.
  assign response_choice = lock_valid ? (response_request & (BANKS'(1) << lock_lane)) : response_rotate;
  assign response_index = lock_valid ? lock_lane : response_rotate_index;
  assign response_push = |response_choice & ~skid_valid;
  assign response_pop = response_push ? response_choice : '0;
  assign selected_last = |(lane_last & response_choice);

  always_comb begin
    selected_data = '0;
    selected_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_data |= lane_data[b] & {128{response_choice[b]}};
      selected_id |= lane_id[b] & {4{response_choice[b]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_lane <= '0;
      response_pointer <= '0;
    end else if (response_push) begin
      lock_valid <= ~selected_last;
      lock_lane <= response_index;
      if (selected_last) begin
        response_pointer <= response_index + 2'd1;
      end
    end
  end

  // RESPONSE OUTPUT REGISTER AND SKID
  logic output_taken;
  logic output_load;
  logic skid_load;
  logic output_clock;
  logic skid_clock;

  assign output_taken = rsp_valid & rsp_ready;
  assign output_load = skid_valid ? output_taken : response_push & (~rsp_valid | output_taken);
  assign skid_load = ~skid_valid & response_push & rsp_valid & ~output_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
      output_lane <= '0;
      skid_lane <= '0;
    end else begin
      rsp_valid <= output_load | (rsp_valid & ~output_taken);
      skid_valid <= skid_load | (skid_valid & ~output_taken);
      if (output_load) begin
        output_lane <= skid_valid ? skid_lane : response_index;
      end
      if (skid_load) begin
        skid_lane <= response_index;
      end
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_mode),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    rsp_data <= skid_valid ? skid_data : selected_data;
    rsp_id <= skid_valid ? skid_id : selected_id;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_mode),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= selected_data;
    skid_id <= selected_id;
  end

  // SNOOP ARBITER
  logic [BANKS-1:0] older_pending;
  logic [BANKS-1:0] snoop_request;
  logic [BANKS-1:0] snoop_choice;
  logic [1:0]       snoop_index;
  logic [1:0]       snoop_pointer;
  logic             snoop_push;
  logic [BANKS-1:0] snoop_pop;
  logic [26:0]      selected_line;
  logic             snoop_skid_valid;

  // A snoop waits until the beats its bank sent this core before it have left the port.
  for (genvar b = 0; b < BANKS; b++) begin : g_older
    assign older_pending[b] = (rsp_valid & output_lane == 2'(b)) | (skid_valid & skid_lane == 2'(b));
  end

  assign snoop_request = snoop_offered & ~older_pending;

  round_robin u_snoop_pick (
    .request(snoop_request),
    .pointer(snoop_pointer),
    .grant(snoop_choice),
    .grant_index(snoop_index)
  );

  // The snoop skid gives room without looking at snp_ack, which keeps the pin off the credit path
  // and still takes a snoop every 2 cycles when the core acknowledges in the cycle after the offer.
  assign snoop_push = |snoop_request & ~snoop_skid_valid;
  assign snoop_pop = snoop_push ? snoop_choice : '0;

  always_comb begin
    selected_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_line |= lane_data[b][31:5] & {27{snoop_choice[b]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_pointer <= '0;
    end else if (snoop_push) begin
      snoop_pointer <= snoop_index + 2'd1;
    end
  end

  // SNOOP REGISTER AND SKID
  logic        snoop_taken;
  logic        snoop_load;
  logic        snoop_skid_load;
  logic [1:0]  snoop_lane;
  logic [1:0]  snoop_skid_lane;
  logic [26:0] snoop_line;
  logic [26:0] snoop_skid_line;
  logic        snoop_clock;
  logic        snoop_skid_clock;

  assign snoop_taken = snp_valid & snp_ack;
  assign snoop_load = snoop_skid_valid ? snoop_taken : snoop_push & (~snp_valid | snoop_taken);
  assign snoop_skid_load = ~snoop_skid_valid & snoop_push & snp_valid & ~snoop_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      snoop_skid_valid <= 1'b0;
      snoop_lane <= '0;
      snoop_skid_lane <= '0;
      snoop_ack <= '0;
    end else begin
      snp_valid <= snoop_load | (snp_valid & ~snoop_taken);
      snoop_skid_valid <= snoop_skid_load | (snoop_skid_valid & ~snoop_taken);
      if (snoop_load) begin
        snoop_lane <= snoop_skid_valid ? snoop_skid_lane : snoop_index;
      end
      if (snoop_skid_load) begin
        snoop_skid_lane <= snoop_index;
      end
      snoop_ack <= snoop_taken ? BANKS'(1) << snoop_lane : '0;
    end
  end

  clock_gate u_snoop_gate (
    .clk(clk),
    .enable(snoop_load),
    .test_enable(scan_mode),
    .gated_clk(snoop_clock)
  );

  always_ff @(posedge snoop_clock) begin
    snoop_line <= snoop_skid_valid ? snoop_skid_line : selected_line;
  end

  clock_gate u_snoop_skid_gate (
    .clk(clk),
    .enable(snoop_skid_load),
    .test_enable(scan_mode),
    .gated_clk(snoop_skid_clock)
  );

  always_ff @(posedge snoop_skid_clock) begin
    snoop_skid_line <= selected_line;
  end

  assign snp_addr = {snoop_line, 5'd0};

  // CREDITS
  assign lane_credit = response_pop | snoop_pop;

endmodule
