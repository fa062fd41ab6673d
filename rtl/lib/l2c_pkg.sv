// Shared widths, codes and address fields of the L2 controller.
package l2c_pkg;

  localparam int CORES = 4;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int ADDR_W = 32;
  localparam int DATA_W = 128;
  localparam int ID_W = 4;
  localparam int TAG_W = 17;
  localparam int PAGE_W = 14;
  localparam int MEM_ID_W = 4;
  localparam int RSP_FIFO_DEPTH = 6; // response beats a bank buffers toward the spine
  localparam int WRITE_TABLE_ENTRIES = 8;

  // Request op
  localparam logic OP_READ = 1'b0;
  localparam logic OP_WRITE = 1'b1;

  // Page modes
  localparam logic [1:0] MODE_UNCACHED = 2'd0;
  localparam logic [1:0] MODE_PRIVATE = 2'd1;
  localparam logic [1:0] MODE_COHERENT = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // Address fields
  function automatic logic [1:0] addr_bank(input logic [31:0] addr);
    return addr[6:5];
  endfunction

  function automatic logic [7:0] addr_set(input logic [31:0] addr);
    return addr[14:7];
  endfunction

  function automatic logic [TAG_W-1:0] addr_tag(input logic [31:0] addr);
    return addr[31:15];
  endfunction

  function automatic logic [PAGE_W-1:0] addr_page(input logic [31:0] addr);
    return addr[25:12];
  endfunction

  // Lines above 64 MiB are uncached whatever the table says
  function automatic logic addr_outside_table(input logic [31:0] addr);
    return addr[31:26] != 6'd0;
  endfunction

  // Tag word of one set, way 0 in the low bits
  localparam int LINE_W = 27;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic             valid;
    logic             dirty;
    logic [1:0]       mode;
    logic [CORES-1:0] presence;
  } tag_way_t;

  typedef struct packed {
    logic [12:0]     spare;
    logic            replace; // way to replace next
    tag_way_t [1:0]  way;
  } tag_word_t;

  // Request as held in a bank, address bits [3:0] dropped
  typedef struct packed {
    logic [1:0]        core;
    logic              op;
    logic [ID_W-1:0]   id;
    logic [31:4]       addr;
    logic [DATA_W-1:0] wdata;
  } bank_request_t;

  // Message on a bank's response lane
  typedef struct packed {
    logic [1:0]        core;
    logic              snoop;
    logic              last;
    logic [ID_W-1:0]   id;
    logic [DATA_W-1:0] data;
  } lane_message_t;

endpackage
