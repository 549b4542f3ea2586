// Command intake

module mcs_intake
  import mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Command port
  input  logic                         cmd_valid,
  output logic                         cmd_ready,
  input  logic [CMD_BITS-1:0]          cmd_data,

  // Room
  input  logic                         intake_enable,
  input  logic [COUNT_BITS-1:0]        valid_count,
  input  logic                         cpl_leave,
  output logic [CREDIT_BITS-1:0]       credits_used,

  // Firmware gap on the extent map
  input  logic                         extent_request,
  output logic                         extent_slot,
  output logic                         extent_slot_next,

  // Table lookups
  output logic                         lookup_start,
  output logic [SET_BITS-1:0]          lookup_set,
  output logic [BAND_BITS-1:0]         lookup_band,
  input  logic [1:0][EXTENT_BITS-1:0]  extent_word,
  input  logic [LBA_BITS-1:0]          band_pointer,

  // Extent write
  output logic                         extent_write_valid,
  output logic [SET_BITS-1:0]          extent_write_set,
  output logic                         extent_write_way,
  output logic [EXTENT_BITS-1:0]       extent_write_data,
  output logic [SET_BITS-1:0]          extent_write_set_next,

  // Queue arrival
  output logic                         arrive_valid,
  output logic [LBA_BITS-1:0]          arrive_lba,
  output logic [REGION_BITS-1:0]       arrive_region_before,
  output logic [END_BITS-1:0]          arrive_end,
  output logic [LENGTH_BITS-1:0]       arrive_length,
  output logic [1:0]                   arrive_opcode,
  output logic [TAG_BITS-1:0]          arrive_tag,
  output logic [BAND_BITS-1:0]         arrive_band,
  output logic [LOCATION_BITS-1:0]     arrive_home,
  input  logic [ENTRY_BITS-1:0]        alloc_index,
  input  logic [QUEUE_DEPTH-1:0]       chain,
  input  logic [QUEUE_DEPTH-1:0]       move_overlap,

  // Band pointer check
  output logic                         band_init_valid,
  output logic [ENTRY_BITS-1:0]        band_init_index,
  output logic                         band_init_ok,

  // Resolved location
  output logic                         locate_valid,
  output logic [ENTRY_BITS-1:0]        locate_index,
  output logic [LOCATION_BITS-1:0]     locate_target,
  output logic                         locate_cache,
  output logic [CACHE_BITS-1:0]        locate_address,
  output logic [ISSUE_BITS-1:0]        locate_offer,

  // Rejection
  output logic                         reject_valid,
  output logic [ENTRY_BITS-1:0]        reject_index,
  output logic [RECORD_BITS-1:0]       reject_record,

  // Cache registers
  input  logic [CACHE_BITS-1:0]        cache_start,
  input  logic [CACHE_BITS-1:0]        cache_end,
  input  logic [CACHE_BITS-1:0]        cache_tail,
  input  logic [3:0]                   angle_bits,
  input  logic [2:0]                   head_bits,
  input  logic [CYL_BITS-1:0]          cache_cylinder,
  input  logic                         append_write,
  input  logic [CACHE_BITS-1:0]        append_write_value,
  output logic [CACHE_BITS-1:0]        append,

  // Counter events
  output logic                         accepted,
  output logic                         rejected
);

  // Cycle 1
  logic                        cmd_ready_q;
  logic                        s1_valid_q;
  logic [CMD_BITS-1:0]         cmd_q;
  logic [CREDIT_BITS-1:0]      credits_q;
  logic                        gap_started_q;
  logic [4:0]                  gap_token_q;

  logic [1:0]                  s1_opcode;
  logic [LBA_BITS-1:0]         s1_lba;
  logic [LENGTH_BITS-1:0]      s1_length;
  logic [END_BITS-1:0]         s1_end;
  logic                        s1_range;
  logic                        gap_start;
  logic [COUNT_BITS:0]         entries_needed;
  logic [CREDIT_BITS:0]        credits_needed;

  // Cycle 2
  logic                        s2_valid_q;
  logic [LBA_BITS-1:0]         s2_lba_q;
  logic [LENGTH_BITS-1:0]      s2_length_q;
  logic [END_BITS-1:0]         s2_end_q;
  logic [1:0]                  s2_opcode_q;
  logic [TAG_BITS-1:0]         s2_tag_q;
  logic [BAND_BITS-1:0]        s2_band_q;
  logic [REGION_BITS-1:0]      s2_region_before_q;
  logic [LOCATION_BITS-1:0]    s2_home_q;
  logic                        s2_range_q;

  // Cycle 3
  logic                        s3_valid_q;
  logic [ENTRY_BITS-1:0]       s3_index_q;
  logic [LBA_BITS-1:0]         s3_lba_q;
  logic [LENGTH_BITS-1:0]      s3_length_q;
  logic [END_BITS-1:0]         s3_end_q;
  logic [1:0]                  s3_opcode_q;
  logic [TAG_BITS-1:0]         s3_tag_q;
  logic [LOCATION_BITS-1:0]    s3_home_q;
  logic                        s3_range_q;
  logic [QUEUE_DEPTH-1:0]      s3_chain_q;
  logic [QUEUE_DEPTH-1:0]      s3_move_overlap_q;
  logic [CACHE_BITS-1:0]       append_q;
  logic [CACHE_BITS:0]         room_end_q;
  logic [CACHE_BITS:0]         room_tail_q;
  logic [CACHE_BITS:0]         length_wide;
  logic [CACHE_BITS:0]         tail_span;
  logic [CACHE_BITS:0]         room_end_moved;
  logic [CACHE_BITS:0]         room_tail_moved;
  logic [CACHE_BITS:0]         room_end_held;
  logic [CACHE_BITS:0]         room_tail_held;
  logic                        append_taken;
  logic [1:0][CACHE_BITS-1:0]  choice_append;
  logic [1:0][CACHE_BITS:0]    choice_room_end;
  logic [1:0][CACHE_BITS:0]    choice_room_tail;
  logic [1:0]                  choice_space_ok;
  logic [1:0][CACHE_BITS-1:0]  choice_write_address;
  logic [1:0][CACHE_BITS-1:0]  choice_next_append;
  logic                        s4_append_taken_q;
  logic [CACHE_BITS-1:0]       s4_next_append_q;
  logic [CACHE_BITS:0]         s4_room_end_q;
  logic [CACHE_BITS:0]         s4_room_tail_q;

  logic [1:0]                  way_valid;
  logic [1:0]                  way_match;
  logic [1:0]                  way_overlap;
  logic [1:0]                  way_cover;
  logic [1:0]                  way_exact;
  logic [1:0][CACHE_BITS-1:0]  way_address;
  logic [EXTENT_BITS-1:0]      source_word;
  logic [CACHE_BITS:0]         wrapped_sum;
  logic                        space_ok;
  logic [CACHE_BITS-1:0]       write_address;
  logic [CACHE_BITS-1:0]       next_append;
  logic                        order_ok;
  logic [QUEUE_DEPTH-1:0]      reject_clear;
  logic [2:0]                  status;
  logic                        accept;
  logic                        target_cache;
  logic [CACHE_BITS-1:0]       target_address;
  logic                        table_write;
  logic                        table_way;
  logic [EXTENT_BITS-1:0]      table_data;

  // Cycle 4
  logic                        s4_valid_q;
  logic                        s4_accept_q;
  logic [2:0]                  s4_status_q;
  logic [ENTRY_BITS-1:0]       s4_index_q;
  logic [1:0]                  s4_opcode_q;
  logic [TAG_BITS-1:0]         s4_tag_q;
  logic [LENGTH_BITS-1:0]      s4_length_q;
  logic [LOCATION_BITS-1:0]    s4_home_q;
  logic                        s4_cache_q;
  logic [CACHE_BITS-1:0]       s4_address_q;
  logic                        s4_table_write_q;
  logic                        s4_table_way_q;
  logic [EXTENT_BITS-1:0]      s4_table_data_q;
  logic [SET_BITS-1:0]         s4_set_q;

  logic [3:0]                  angle_shift;
  logic [ANGLE_BITS-1:0]       cache_angle;
  logic [HEAD_BITS-1:0]        cache_head;
  logic [CACHE_BITS-1:0]       cache_track;
  logic [CYL_BITS-1:0]         cache_cyl;
  logic [LOCATION_BITS-1:0]    target;

  // Register the port
  always_ff @(posedge clk) begin
    cmd_q <= cmd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= cmd_valid & cmd_ready_q;
    end
  end

  assign lookup_start = cmd_valid & cmd_ready_q;

  // Count the entries and credits that commands still in flight will take
  assign entries_needed = (COUNT_BITS+1)'(valid_count) + (COUNT_BITS+1)'(s1_valid_q) + (COUNT_BITS+1)'(s2_valid_q) + (COUNT_BITS+1)'(cmd_ready_q);
  assign credits_needed = (CREDIT_BITS+1)'(credits_q) + (CREDIT_BITS+1)'(s1_valid_q) + (CREDIT_BITS+1)'(cmd_ready_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + CREDIT_BITS'(s1_valid_q) - CREDIT_BITS'(cpl_leave);
    end
  end

  assign credits_used = credits_q;

  // Drop cmd_ready for one cycle so that port 0 of the extent map is free five cycles later
  assign gap_start = extent_request & ~gap_started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
      gap_started_q <= 1'b0;
      gap_token_q <= '0;
    end else begin
      cmd_ready_q <= intake_enable && !gap_start && entries_needed < (COUNT_BITS+1)'(QUEUE_DEPTH) && credits_needed < (CREDIT_BITS+1)'(CPL_DEPTH);
      gap_started_q <= extent_request;
      gap_token_q <= {gap_token_q[3:0], gap_start};
    end
  end

  assign cmd_ready = cmd_ready_q;
  assign extent_slot = gap_token_q[4];
  assign extent_slot_next = gap_token_q[3];

  // Decode the command
  assign s1_opcode = cmd_q[1:0];
  assign s1_lba = cmd_q[39:8];
  assign s1_length = cmd_q[51:40];
  assign s1_end = {1'b0, s1_lba[OFFSET_BITS-1:0]} + {1'b0, s1_length};
  assign s1_range = s1_length == '0 || s1_end > REGION_BLOCKS || s1_opcode == OP_RESERVED;

  assign lookup_set = s1_lba[OFFSET_BITS +: SET_BITS];
  assign lookup_band = cmd_q[61:52];

  assign accepted = s1_valid_q;

  // Allocate an entry and check overlap in cycle 2, while the macros read
  assign arrive_valid = s2_valid_q;
  assign arrive_lba = s2_lba_q;
  assign arrive_region_before = s2_region_before_q;
  assign arrive_end = s2_end_q;
  assign arrive_length = s2_length_q;
  assign arrive_opcode = s2_opcode_q;
  assign arrive_tag = s2_tag_q;
  assign arrive_band = s2_band_q;
  assign arrive_home = s2_home_q;

  // A rejected move no longer extends its band's chain or blocks an overlapping move
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      reject_clear[entry] = reject_valid && reject_index == ENTRY_BITS'(entry);
    end
  end

  // Cycle 2 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_lba_q <= s1_lba;
    s2_length_q <= s1_length;
    s2_end_q <= s1_end;
    s2_opcode_q <= s1_opcode;
    s2_tag_q <= cmd_q[7:2];
    s2_band_q <= cmd_q[61:52];
    s2_region_before_q <= s1_lba[LBA_BITS-1:OFFSET_BITS] - 1'b1;
    s2_home_q <= cmd_q[95:62];
    s2_range_q <= s1_range;
    s3_index_q <= alloc_index;
    s3_lba_q <= s2_lba_q;
    s3_length_q <= s2_length_q;
    s3_end_q <= s2_end_q;
    s3_opcode_q <= s2_opcode_q;
    s3_tag_q <= s2_tag_q;
    s3_home_q <= s2_home_q;
    s3_range_q <= s2_range_q;
    s3_chain_q <= chain & ~reject_clear;
    s3_move_overlap_q <= move_overlap & ~reject_clear;
  end

  // Compare both ways of the set
  for (genvar way = 0; way < 2; way++) begin : g_way
    logic [OFFSET_BITS-1:0] extent_low;
    logic [LENGTH_BITS-1:0] extent_length;
    logic [END_BITS-1:0]    extent_end;

    assign extent_low = extent_word[way][50:39];
    assign extent_length = extent_word[way][38:27];
    assign extent_end = {1'b0, extent_low} + {1'b0, extent_length};
    assign way_valid[way] = extent_word[way][63];
    assign way_match[way] = way_valid[way] && extent_word[way][61:51] == s3_lba_q[LBA_BITS-1:21];
    assign way_overlap[way] = way_match[way] && {1'b0, extent_low} < s3_end_q && {1'b0, s3_lba_q[OFFSET_BITS-1:0]} < extent_end;
    assign way_cover[way] = way_match[way] && extent_low <= s3_lba_q[OFFSET_BITS-1:0] && s3_end_q <= extent_end;
    assign way_exact[way] = way_match[way] && extent_low == s3_lba_q[OFFSET_BITS-1:0] && extent_length == s3_length_q;
    assign way_address[way] = extent_word[way][CACHE_BITS-1:0] + CACHE_BITS'(s3_lba_q[OFFSET_BITS-1:0] - extent_low);
  end

  // Source extent of a move
  assign source_word = way_exact[0] ? extent_word[0] : extent_word[1];

  // Work out the cache space for both outcomes of the write one cycle ahead, and pick one last
  assign choice_append[0] = append_q;
  assign choice_append[1] = s4_next_append_q;
  assign choice_room_end[0] = room_end_q;
  assign choice_room_end[1] = s4_room_end_q;
  assign choice_room_tail[0] = room_tail_q;
  assign choice_room_tail[1] = s4_room_tail_q;
  assign length_wide = (CACHE_BITS+1)'(s3_length_q);
  assign wrapped_sum = {1'b0, cache_start} + length_wide;
  assign tail_span = {1'b0, cache_tail} - {1'b0, cache_start};

  for (genvar choice = 0; choice < 2; choice++) begin : g_space
    logic [CACHE_BITS:0] append_sum;
    logic                fits;
    logic                below_tail;

    assign append_sum = {1'b0, choice_append[choice]} + length_wide;
    assign fits = !choice_room_end[choice][CACHE_BITS] && length_wide <= choice_room_end[choice];
    assign below_tail = !choice_room_tail[choice][CACHE_BITS] && choice_room_tail[choice] != '0;
    assign choice_space_ok[choice] = !fits ? !below_tail && !tail_span[CACHE_BITS] && length_wide < tail_span
                                   : below_tail ? length_wide < choice_room_tail[choice]
                                   : tail_span != '0 || length_wide < choice_room_end[choice];
    assign choice_write_address[choice] = fits ? choice_append[choice] : cache_start;
    assign choice_next_append[choice] = !fits ? wrapped_sum[CACHE_BITS-1:0] : (length_wide == choice_room_end[choice] ? cache_start : append_sum[CACHE_BITS-1:0]);
  end

  assign space_ok = s4_append_taken_q ? choice_space_ok[1] : choice_space_ok[0];
  assign write_address = s4_append_taken_q ? choice_write_address[1] : choice_write_address[0];
  assign next_append = s4_append_taken_q ? choice_next_append[1] : choice_next_append[0];

  // Band order of a move, which must also overlap no move of its band ahead of it
  assign order_ok = (s3_lba_q == band_pointer || |(s3_chain_q & ~reject_clear)) && !(|(s3_move_overlap_q & ~reject_clear));

  // Choose the target and the extent word by opcode alone, so that the status only gates the writes
  always_comb begin
    if (s3_opcode_q == OP_READ) begin
      target_cache = |way_cover;
      target_address = way_cover[0] ? way_address[0] : way_address[1];
    end else if (s3_opcode_q == OP_WRITE) begin
      target_cache = 1'b1;
      target_address = write_address;
    end else begin
      target_cache = 1'b1;
      target_address = source_word[CACHE_BITS-1:0];
    end
  end

  assign table_way = s3_opcode_q == OP_WRITE ? (way_exact[0] ? 1'b0 : way_exact[1] ? 1'b1 : way_valid[0]) : !way_exact[0];
  assign table_data = s3_opcode_q == OP_WRITE ? {1'b1, 1'b0, s3_lba_q[LBA_BITS-1:21], s3_lba_q[OFFSET_BITS-1:0], s3_length_q, 1'b0, write_address} : {1'b0, source_word[EXTENT_BITS-2:0]};

  // Resolve the status
  always_comb begin
    status = STATUS_DONE;
    if (s3_range_q) begin
      status = STATUS_RANGE;
    end else if (s3_opcode_q == OP_READ) begin
      if (!(|way_cover) && |way_overlap) begin
        status = STATUS_PARTIAL;
      end
    end else if (s3_opcode_q == OP_WRITE) begin
      if ((way_overlap[0] && !way_exact[0]) || (way_overlap[1] && !way_exact[1])) begin
        status = STATUS_PARTIAL;
      end else if (!(|way_exact) && &way_valid) begin
        status = STATUS_MAP_FULL;
      end else if (!space_ok) begin
        status = STATUS_CACHE_FULL;
      end
    end else begin
      if (!(|way_exact)) begin
        status = STATUS_NO_EXTENT;
      end else if (!order_ok) begin
        status = STATUS_ORDER;
      end
    end
  end

  assign accept = status == STATUS_DONE;
  assign table_write = accept && s3_opcode_q != OP_READ;

  // Record the new or retired extent a cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_table_write_q <= 1'b0;
    end else begin
      s4_table_write_q <= s3_valid_q && table_write;
    end
  end

  always_ff @(posedge clk) begin
    s4_table_way_q <= table_way;
    s4_table_data_q <= table_data;
    s4_set_q <= s3_lba_q[OFFSET_BITS +: SET_BITS];
  end

  assign extent_write_valid = s4_table_write_q;
  assign extent_write_set = s4_set_q;
  assign extent_write_way = s4_table_way_q;
  assign extent_write_data = s4_table_data_q;
  assign extent_write_set_next = s3_lba_q[OFFSET_BITS +: SET_BITS];

  // Entry band check
  assign band_init_valid = s3_valid_q;
  assign band_init_index = s3_index_q;
  assign band_init_ok = s3_lba_q == band_pointer;

  // Advance the append point a cycle after each accepted write, so that the decision stays out of the loop.
  assign append_taken = s3_valid_q && table_write && s3_opcode_q == OP_WRITE;
  assign room_end_moved = {1'b0, cache_end} - {1'b0, next_append};
  assign room_tail_moved = {1'b0, cache_tail} - {1'b0, next_append};
  assign room_end_held = {1'b0, cache_end} - {1'b0, append_q};
  assign room_tail_held = {1'b0, cache_tail} - {1'b0, append_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_append_taken_q <= 1'b0;
      append_q <= '0;
      room_end_q <= '0;
      room_tail_q <= '0;
    end else begin
      s4_append_taken_q <= append_taken;
      if (append_write) begin
        append_q <= append_write_value;
      end else if (s4_append_taken_q) begin
        append_q <= s4_next_append_q;
      end
      if (s4_append_taken_q) begin
        room_end_q <= s4_room_end_q;
        room_tail_q <= s4_room_tail_q;
      end else begin
        room_end_q <= room_end_held;
        room_tail_q <= room_tail_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    s4_next_append_q <= next_append;
    s4_room_end_q <= room_end_moved;
    s4_room_tail_q <= room_tail_moved;
  end

  assign append = append_q;

  // Cycle 4 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_accept_q <= accept;
    s4_status_q <= status;
    s4_index_q <= s3_index_q;
    s4_opcode_q <= s3_opcode_q;
    s4_tag_q <= s3_tag_q;
    s4_length_q <= s3_length_q;
    s4_home_q <= s3_home_q;
    s4_cache_q <= target_cache;
    s4_address_q <= target_address;
  end

  // Map the cache address to cylinder, head and angle
  assign angle_shift = 4'd10 - angle_bits;
  assign cache_angle = s4_address_q[ANGLE_BITS-1:0] << angle_shift;
  assign cache_head = HEAD_BITS'(s4_address_q >> angle_bits) & ~(4'hf << head_bits);
  assign cache_track = s4_address_q >> (angle_bits + 4'(head_bits));
  assign cache_cyl = cache_cylinder + cache_track[CYL_BITS-1:0];
  assign target = s4_cache_q ? {cache_angle, cache_head, cache_cyl} : s4_home_q;

  // Write the location into the entry
  assign locate_valid = s4_valid_q && s4_accept_q;
  assign locate_index = s4_index_q;
  assign locate_target = target;
  assign locate_cache = s4_cache_q;
  assign locate_address = s4_cache_q ? s4_address_q : '0;

  // Offer for the single-candidate bypass
  always_comb begin
    locate_offer = '0;
    locate_offer[63:30] = target;
    locate_offer[29:18] = s4_length_q;
    locate_offer[11] = s4_opcode_q == OP_MOVE;
    locate_offer[10] = s4_cache_q;
    locate_offer[9:8] = s4_opcode_q;
    locate_offer[5:0] = s4_tag_q;
  end

  // Free a rejected entry and write its record
  assign reject_valid = s4_valid_q && !s4_accept_q;
  assign reject_index = s4_index_q;
  assign reject_record = {1'b0, {CACHE_BITS{1'b0}}, s4_status_q, s4_opcode_q, s4_tag_q};
  assign rejected = reject_valid;

endmodule
