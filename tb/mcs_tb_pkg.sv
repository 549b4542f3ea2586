// Testbench types and reference arithmetic
package mcs_tb_pkg;

  // opcodes and completion status
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_MOVE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam int ST_DONE = 0;
  localparam int ST_RANGE = 1;
  localparam int ST_PARTIAL = 2;
  localparam int ST_MAP_FULL = 3;
  localparam int ST_CACHE_FULL = 4;
  localparam int ST_ORDER = 5;
  localparam int ST_NO_EXTENT = 6;

  // AXI responses, plus a bench code for a transaction cut by axi_rst_n
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABORTED = 8;

  // register map
  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_GEOMETRY = 16'h0008;
  localparam logic [15:0] REG_CACHE_CYLINDER = 16'h000C;
  localparam logic [15:0] REG_CACHE_START = 16'h0010;
  localparam logic [15:0] REG_CACHE_END = 16'h0014;
  localparam logic [15:0] REG_CACHE_TAIL = 16'h0018;
  localparam logic [15:0] REG_APPEND = 16'h001C;
  localparam logic [15:0] REG_ACCEPTED = 16'h0020;
  localparam logic [15:0] REG_ISSUED = 16'h0024;
  localparam logic [15:0] REG_REJECTED = 16'h0028;
  localparam logic [15:0] EXTENT_BASE = 16'h2000;
  localparam logic [15:0] BAND_BASE = 16'h4000;
  localparam logic [15:0] SEEK_BASE = 16'h5000;

  typedef struct packed {
    logic [9:0] angle;
    logic [3:0] head;
    logic [19:0] cylinder;
    logic [9:0] band;
    logic [11:0] length;
    logic [31:0] lba;
    logic [5:0] tag;
    logic [1:0] opcode;
  } command_t;

  localparam string STATUS_NAMES[7] = '{"DONE", "RANGE", "PARTIAL", "MAP_FULL", "CACHE_FULL", "ORDER", "NO_EXTENT"};

  function automatic string status_name(int status);
    return (status >= 0 && status < 7) ? STATUS_NAMES[status] : "?";
  endfunction

  function automatic logic [15:0] extent_address(int set, int way, int half);
    return EXTENT_BASE + 16'(set * 16 + way * 8 + half * 4);
  endfunction

  function automatic logic [63:0] extent_word(bit valid, logic [31:0] lba, logic [11:0] length,
                                              logic [25:0] cache);
    return {valid, 1'b0, lba[31:21], lba[11:0], length, 1'b0, cache};
  endfunction

  // Distance class of an absolute cylinder distance
  function automatic int distance_class(int unsigned distance);
    int msb;
    if (distance < 64) return int'(distance);
    msb = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (distance[bit_index]) msb = bit_index;
    return 64 + 4 * (msb - 6) + int'((distance >> (msb - 2)) & 3);
  endfunction

  // Media-cache address to {angle, head, cylinder}
  function automatic logic [33:0] cache_location(logic [25:0] address, int angle_bits, int head_bits,
                                                 logic [19:0] first_cylinder);
    logic [9:0] angle;
    logic [3:0] head;
    logic [19:0] cylinder;
    logic [31:0] wide;
    wide = {6'd0, address};
    angle = (angle_bits == 0) ? 10'd0 : 10'((wide & ((32'd1 << angle_bits) - 1)) << (10 - angle_bits));
    head = (head_bits == 0) ? 4'd0 : 4'((wide >> angle_bits) & ((32'd1 << head_bits) - 1));
    cylinder = 20'(first_cylinder + 20'(wide >> (angle_bits + head_bits)));
    return {angle, head, cylinder};
  endfunction

  // Expected issue beat
  function automatic logic [63:0] issue_beat(logic [33:0] location, logic [11:0] length, bit source,
                                             bit cache, logic [1:0] opcode, logic [5:0] tag);
    return {location, length, 6'd0, source, cache, opcode, 2'd0, tag};
  endfunction

  // Expected completion record
  function automatic logic [37:0] completion_record(bit cache, logic [25:0] address, int status,
                                                    logic [1:0] opcode, logic [5:0] tag);
    return {cache, address, 3'(status), opcode, tag};
  endfunction

  class command_record;
    int id;
    command_t command;
    longint accept_cycle;
    int status;
    bit cache;
    logic [25:0] address;
    logic [33:0] location;
    int source_way;
    int replaced_creator;
    int fill_band;
    int dependencies[$];
    bit source_taken;
    longint source_cycle;
    bit issued;
    bit recorded;
    bit discarded;
    longint issue_cycle;

    function new(int id_value, command_t command_value, longint cycle_value);
      id = id_value;
      command = command_value;
      accept_cycle = cycle_value;
      status = ST_DONE;
      cache = 0;
      address = '0;
      location = '0;
      source_way = -1;
      replaced_creator = -1;
      fill_band = -1;
      source_taken = 0;
      source_cycle = -1;
      issued = 0;
      recorded = 0;
      discarded = 0;
      issue_cycle = -1;
    endfunction

    function logic [63:0] first_beat();
      bit in_cache;
      in_cache = (command.opcode == OP_MOVE) ? 1'b1 : cache;
      return issue_beat(location, command.length, command.opcode == OP_MOVE, in_cache,
                        command.opcode, command.tag);
    endfunction

    function logic [63:0] destination_beat();
      return issue_beat({command.angle, command.head, command.cylinder}, command.length, 1'b0, 1'b0,
                        command.opcode, command.tag);
    endfunction

    function logic [37:0] record();
      return completion_record(cache, address, status, command.opcode, command.tag);
    endfunction

    function logic [32:0] end_lba();
      return {1'b0, command.lba} + 33'(command.length);
    endfunction
  endclass

endpackage
