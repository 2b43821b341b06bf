// Sizes and encodings shared by the top level and the slices
package hacc_pkg;

  // table geometry
  localparam int PROBE_WIDTH = 8;
  localparam int LINES = 128;
  localparam int LINE_BITS = 7;
  localparam int SLICES = 4;

  // field widths
  localparam int ID_BITS = 32;
  localparam int INCR_BITS = 24;
  localparam int SCORE_BITS = 31;
  localparam int ENTRY_BITS = 64;
  localparam int SPILL_WORDS = 256;

  // posting slot tags
  localparam logic [7:0] TAG_EMPTY = 8'h00;
  localparam logic [7:0] TAG_COMMAND = 8'hFF;

  // command opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_END_QUERY = 4'h3;

  // response status
  localparam logic [3:0] STATUS_OK = 4'h0;
  localparam logic [3:0] STATUS_REFUSED = 4'h1;
  localparam logic [3:0] STATUS_INVALID = 4'h2;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_HASH_ROW0 = 8'h01;
  localparam logic [7:0] REG_HASH_ROW8 = 8'h09;
  localparam logic [7:0] REG_PROBE_LIMIT = 8'h10;
  localparam logic [7:0] REG_MIN_SCORE = 8'h11;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_POSTINGS = 8'h21;
  localparam logic [7:0] REG_SPILLED = 8'h22;
  localparam logic [7:0] REG_DROPPED = 8'h23;

  localparam logic [31:0] BLOCK_ID = 32'h4841_4343;
  localparam logic [7:0] PROBE_LIMIT_RESET = 8'd8;
  localparam logic [30:0] MIN_SCORE_RESET = 31'd1;

  // hash rows 0 and 1 select the slice, rows 2 to 8 the home line
  localparam int HASH_ROWS = 9;
  localparam logic [31:0] HASH_ROW_RESET [HASH_ROWS] = '{
    32'h3C6E_F373, 32'h8DDE_6E67, 32'hBBCD_CCF1, 32'h79B9_9E37, 32'h3733_C6EF,
    32'hE678_DDE6, 32'hCF1B_BCDC, 32'hE377_9B99, 32'h6EF3_733C
  };

  // test access port
  localparam int IR_BITS = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1ACC_0001;

  // through-bus
  localparam int FEAT_BITS = 544;

  // top-level slots and slice queues
  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 8;

endpackage
