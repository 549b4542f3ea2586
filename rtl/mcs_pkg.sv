// Miyazaki-MCS package

package mcs_pkg;

  // Queue size
  localparam int QUEUE_DEPTH = 24;
  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int GROUPS = QUEUE_DEPTH / 4;
  localparam int ALLOC_BITS = 2;
  localparam int EPOCH_BITS = 2;

  // Completion queue and credits
  localparam int CPL_DEPTH = QUEUE_DEPTH + 4;
  localparam int CPL_BITS = $clog2(CPL_DEPTH);
  localparam int CREDIT_BITS = $clog2(CPL_DEPTH + 1);

  // Port widths
  localparam int CMD_BITS = 96;
  localparam int ISSUE_BITS = 64;
  localparam int RECORD_BITS = 38;

  // Field widths
  localparam int LBA_BITS = 32;
  localparam int OFFSET_BITS = 12;
  localparam int END_BITS = 13;
  localparam int REGION_BITS = 20;
  localparam int LENGTH_BITS = 12;
  localparam int TAG_BITS = 6;
  localparam int BAND_BITS = 10;
  localparam int CYL_BITS = 20;
  localparam int HEAD_BITS = 4;
  localparam int ANGLE_BITS = 10;
  localparam int LOCATION_BITS = 34;
  localparam int CACHE_BITS = 26;
  localparam int SET_BITS = 9;
  localparam int EXTENT_BITS = 64;
  localparam int SEEK_BITS = 16;
  localparam int SEEK_ADDRESS_BITS = 8;
  localparam int DISTANCE_CLASS_BITS = 7;
  localparam int PRICE_BITS = 17;

  // Region size in blocks
  localparam logic [END_BITS-1:0] REGION_BLOCKS = 13'd4096;

  // Opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_MOVE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Completion statuses
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_RANGE = 3'd1;
  localparam logic [2:0] STATUS_PARTIAL = 3'd2;
  localparam logic [2:0] STATUS_MAP_FULL = 3'd3;
  localparam logic [2:0] STATUS_CACHE_FULL = 3'd4;
  localparam logic [2:0] STATUS_ORDER = 3'd5;
  localparam logic [2:0] STATUS_NO_EXTENT = 3'd6;

  // Register word offsets (byte offset / 4)
  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_GEOMETRY = 4'd2;
  localparam logic [3:0] REG_CACHE_CYLINDER = 4'd3;
  localparam logic [3:0] REG_CACHE_START = 4'd4;
  localparam logic [3:0] REG_CACHE_END = 4'd5;
  localparam logic [3:0] REG_CACHE_TAIL = 4'd6;
  localparam logic [3:0] REG_APPEND = 4'd7;
  localparam logic [3:0] REG_ACCEPTED = 4'd8;
  localparam logic [3:0] REG_ISSUED = 4'd9;
  localparam logic [3:0] REG_REJECTED = 4'd10;

  // Merge a write into a word by byte strobes
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[lane*8 +: 8] = strobe[lane] ? new_word[lane*8 +: 8] : old_word[lane*8 +: 8];
    end
  endfunction

endpackage
