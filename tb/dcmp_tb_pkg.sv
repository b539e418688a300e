// Testbench types and constants
package dcmp_tb_pkg;

  typedef struct packed {
    logic [3:0]   present;
    logic [3:0]   channel;
    logic [31:0]  sector;
    logic [255:0] data;
  } sector_record_t;

  typedef struct packed {
    logic [3:0]    present;
    logic [7:0]    klass;
    logic [3:0]    status;
    logic [3:0]    valid;
    logic [3:0]    count;
    logic [31:0]   base;
    logic [7:0]    spare;
    logic [63:0]   address;
    logic [2047:0] data;
  } block_record_t;

  localparam int SECTOR_RECORDS = 8192;
  localparam int BLOCK_RECORDS = 2048;
  localparam string SECTOR_FILE = "tests/cases/sectors.hex";
  localparam string BLOCK_FILE = "tests/cases/blocks.hex";

  // Block classes written by model/gen_cases.py
  localparam logic [7:0] CLASS_WORKLOAD = 8'h01;
  localparam logic [7:0] CLASS_RATE = 8'h02;
  localparam logic [7:0] CLASS_POOL = 8'h03;
  localparam logic [7:0] CLASS_MIXED = 8'h04;
  localparam logic [7:0] CLASS_SEVEN = 8'h05;
  localparam logic [7:0] CLASS_RAW = 8'h06;
  localparam logic [7:0] CLASS_CODE6 = 8'h07;
  localparam logic [7:0] CLASS_CODE7 = 8'h08;
  localparam logic [7:0] CLASS_OVERRUN = 8'h09;
  localparam logic [7:0] CLASS_ALL5 = 8'h0A;
  localparam logic [7:0] CLASS_INVALID = 8'h0B;
  localparam logic [7:0] CLASS_EXACT = 8'h0C;
  localparam logic [7:0] CLASS_WRAP = 8'h0D;
  localparam logic [7:0] CLASS_CONFLICT = 8'h0E;
  localparam logic [7:0] CLASS_EQUAL = 8'h0F;
  localparam logic [7:0] CLASS_CODE = 8'h10;
  localparam logic [7:0] CLASS_PREFETCH = 8'h18;

  // Metadata lines used by directed cases
  localparam int DIRECTED_LINE = 16;
  localparam int POOL_LINE = 17;
  localparam int RATE_LINE = 8;
  localparam int EQUAL_LINE = 32;
  localparam int PREFETCH_LINE = 34;
  localparam int CONFLICT_CHANNEL = 2;
  localparam int RAW_LINE = 21;
  localparam int ABSENT_LINE = 512;

  // Script operations
  localparam logic [7:0] OP_REQUEST = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_RSP_READY = 8'h04;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] META = 2'd2;
  localparam logic [1:0] UNAVAIL = 2'd3;

  localparam logic [27:0] META_BASE = 28'hC000000;

  function automatic logic [38:0] block_address(input int channel, input int block);
    return (39'(block) << 10) | (39'(channel) << 8);
  endfunction

  function automatic logic [38:0] line_address(input int channel, input int meta_line, input int entry, input int line);
    return block_address(channel, meta_line * 16 + entry) | (39'(line) << 6);
  endfunction

  function automatic logic [27:0] meta_sector(input int meta_line);
    return META_BASE + 28'(2 * meta_line);
  endfunction

endpackage
