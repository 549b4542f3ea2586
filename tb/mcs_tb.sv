// Miyazaki-MCS testbench
module mcs_tb;
  import mcs_pkg::QUEUE_DEPTH;
  import mcs_tb_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int SWEEP = DEPTH / 4 + 5;
  localparam int LATENCY_BOUND = 5;
  localparam int STABLE_CYCLES = SWEEP + 12;
  localparam int CREDITS = DEPTH + 4;
  localparam int BANDS = 12;
  localparam int HOST_SETS = 16;
  localparam int BAND_SET_BASE = 64;
  localparam int BAND_REGIONS = 4;
  localparam int SPARE_BAND = 900;
  localparam int FIRMWARE_SET_BASE = 300;
  localparam int FIRMWARE_SETS = 16;
  localparam int AXI_TIMEOUT = 600;
  localparam real RESET_NS = 106.7;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [37:0] cpl_data;
  logic iss_valid;
  logic iss_ready = 1'b0;
  logic [63:0] iss_data;
  logic head_valid = 1'b0;
  logic [33:0] head_data = '0;
  logic master_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic master_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic master_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_rready = 1'b0;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic test_mode = 1'b0;
  logic [7:0] scan_out;

  // Drop the bench's AXI valids at once on axi_rst_n
  wire axi_awvalid = master_awvalid & axi_rst_n;
  wire axi_wvalid = master_wvalid & axi_rst_n;
  wire axi_arvalid = master_arvalid & axi_rst_n;

  mcs dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_data(iss_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  bit close_heads_allowed = 1'b0;
  int close_head_count;

  mcs_tb_ports #(.HEAD_SPACING(SWEEP)) ports (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_data(iss_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .head_valid(head_valid),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .close_heads_allowed(close_heads_allowed),
    .close_head_count(close_head_count)
  );

  // Run options
  longint trace_from = -1;
  longint trace_to = -1;
  string test_name = "workload";
  int seed = 1;
  real clk_period = 13.333;
  longint watchdog_cycles = 400000;

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Verdict
  longint cycle = 0;
  int error_count = 0;
  int status_count[7];
  int move_count = 0;
  int check_count = 0;
  int choice_count = 0;

  function automatic void finish_run();
    $display("summary: %0d cycles, %0d commands, %0d checks, %0d offer choices compared, %0d moves issued", cycle,
             records.size(), check_count, choice_count, move_count);
    for (int status = 0; status < 7; status++)
      $display("summary: status %-10s %0d", status_name(status), status_count[status]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // Report the first errors only, and run on so that the figures are still printed
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR [%0t] cycle %0d: %s", $time, cycle, message);
    if (error_count == 20) $display("ERROR: further errors are counted but not shown");
  endfunction

  // Reference model state

  command_record records[$];
  int tag_owner[64];
  bit tag_reserved[64];
  int tag_last_id[64];
  int pending[$];
  int done_order[$];
  int reject_order[$];
  int destination_id = -1;
  int outstanding = 0;
  longint last_event = 0;
  bit stable_checked = 1'b0;
  bit core_in_reset = 1'b1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  int core_reset_count = 0;

  // registers
  bit intake_enabled = 1'b0;
  bit intake_window = 1'b0;
  bit head_known = 1'b0;
  logic [33:0] head_position = '0;
  logic [31:0] register_value[16];
  logic [25:0] append_point = '0;
  int unsigned accepted_count = 0;
  int unsigned issued_count = 0;
  int unsigned rejected_count = 0;

  // tables
  logic [63:0] map_word[1024];
  logic [63:0] map_mask[1024];
  int map_creator[1024];
  logic [31:0] band_pointer[1024];
  logic [31:0] band_pointer_next[1024];
  bit band_window[1024];
  bit band_moved_in_window[1024];
  bit band_known[1024];
  logic [31:0] seek_table[256];

  typedef struct {
    int index;
    logic [63:0] word;
    logic [63:0] mask;
    longint cycle;
  } map_change_t;

  map_change_t intake_writes[$];
  map_change_t uncertain_words[$];

  typedef struct {
    int band;
    logic [31:0] value;
    longint cycle;
  } band_change_t;

  band_change_t band_changes[$];

  // firmware log for recovery after rst_n
  logic [25:0] log_extent[logic [43:0]];
  logic [31:0] log_pointer[1024];

  // measurements
  int latency_id = -1;
  longint latency_start = 0;
  int latency_max = -1;
  int latency_samples = 0;
  longint rerank_start = -1;
  bit rerank_old_taken = 1'b0;
  int rerank_max = -1;
  int rerank_samples = 0;
  bit lone_watch = 1'b0;
  int lone_id = -1;
  longint lone_start = 0;
  int lone_samples = 0;
  longint burst_cycles = 0;
  longint burst_accepts = 0;
  int table_busy = 0;

  // stimulus
  typedef struct {
    logic [1:0] opcode;
    logic [31:0] lba;
    int length;
    int band;
    int idle;
    logic [33:0] home;
    int serial;
    int expected_status;
  } queued_command_t;

  queued_command_t command_queue[$];
  command_t current_command;
  int current_serial = -1;
  int current_expected = -1;
  int sent_count = 0;
  int serial_record[int];
  bit presenting = 1'b0;
  bit presenting_burst = 1'b0;
  bit burst_active = 1'b0;
  int generator_budget = 0;
  int iss_ready_percent = 100;
  int cpl_ready_percent = 100;
  int bready_percent = 100;
  int rready_percent = 100;
  bit iss_pulse = 1'b0;
  bit head_auto = 1'b0;
  int head_spread = 40;
  longint head_last_drive = -1000;
  int head_next_gap = SWEEP;
  bit head_request = 1'b0;
  logic [33:0] head_request_position = '0;

  // generator weights and state
  int percent_odd = 2;
  int percent_move = 18;
  int percent_fill = 12;
  int percent_write = 13;

  typedef struct {
    int band;
    logic [31:0] lba;
    logic [11:0] length;
  } fill_t;

  fill_t fills[$];
  int band_region[BANDS];
  int band_offset[BANDS];
  bit band_retired[BANDS];
  int fill_band_of_tag[64];
  logic [25:0] saved_append = '0;
  logic [31:0] saved_tail = '0;

  // Model helpers

  function automatic logic [31:0] lba_of(int lba_high, int set, int offset);
    return (32'(lba_high) << 21) | (32'(set) << 12) | 32'(offset);
  endfunction

  function automatic int angle_bits();
    return int'(register_value[REG_GEOMETRY >> 2][3:0]);
  endfunction

  function automatic int head_bits();
    return int'(register_value[REG_GEOMETRY >> 2][6:4]);
  endfunction

  function automatic logic [33:0] location_of(logic [25:0] address);
    return cache_location(address, angle_bits(), head_bits(), register_value[REG_CACHE_CYLINDER >> 2][19:0]);
  endfunction

  function automatic void note_event();
    last_event = cycle;
    stable_checked = 1'b0;
  endfunction

  function automatic bit ranges_meet(command_t a, command_t b);
    logic [32:0] a_end;
    logic [32:0] b_end;
    a_end = {1'b0, a.lba} + 33'(a.length);
    b_end = {1'b0, b.lba} + 33'(b.length);
    return ({1'b0, a.lba} < b_end) && ({1'b0, b.lba} < a_end);
  endfunction

  function automatic bit commands_overlap(command_t a, command_t b);
    if (a.opcode == OP_READ && b.opcode == OP_READ) return 1'b0;
    return ranges_meet(a, b);
  endfunction

  function automatic bit pointer_matches(int band, logic [31:0] lba);
    return (lba == band_pointer[band]) || (band_window[band] && lba == band_pointer_next[band]);
  endfunction

  function automatic bit eligible(command_record r);
    foreach (r.dependencies[i])
      if (!records[r.dependencies[i]].issued) return 1'b0;
    if (r.command.opcode == OP_MOVE) return pointer_matches(int'(r.command.band), r.command.lba);
    return 1'b1;
  endfunction

  function automatic int seek_of(logic [33:0] target, logic [33:0] from);
    int distance;
    int address;
    distance = int'(target[19:0]) - int'(from[19:0]);
    if (distance < 0) distance = -distance;
    address = ((target[23:20] != from[23:20]) ? 128 : 0) + distance_class(distance);
    return int'(seek_table[address][15:0]);
  endfunction

  function automatic int price_of(logic [33:0] target, logic [33:0] from);
    int seek;
    int rotation;
    seek = seek_of(target, from);
    rotation = (int'(target[33:24]) - (int'(from[33:24]) + seek)) & 1023;
    return seek + rotation;
  endfunction

  function automatic void remove_value(ref int list[$], input int value);
    foreach (list[i])
      if (list[i] == value) begin
        list.delete(i);
        return;
      end
  endfunction

  function automatic void log_map_write(int index, logic [63:0] word, logic [63:0] mask);
    map_change_t change;
    change.index = index;
    change.word = map_word[index];
    change.mask = map_mask[index];
    change.cycle = cycle;
    intake_writes.push_back(change);
    if (intake_writes.size() > 32) void'(intake_writes.pop_front());
    map_word[index] = word;
    map_mask[index] = mask;
  endfunction

  function automatic void log_band(int band, logic [31:0] value);
    band_change_t change;
    change.band = band;
    change.value = value;
    change.cycle = cycle;
    band_changes.push_back(change);
    if (band_changes.size() > 256) void'(band_changes.pop_front());
  endfunction

  // Intake reference

  function automatic void intake(command_record r);
    command_t c;
    int set;
    int offset;
    int way;
    bit valid[2];
    bit overlap[2];
    bit covers[2];
    bit exact[2];
    logic [63:0] word[2];
    logic [32:0] used;
    logic [32:0] free_blocks;
    logic [25:0] address;
    logic [25:0] next_append;
    logic [25:0] start;
    logic [25:0] stop;
    logic [25:0] tail;
    bit queued_end;
    bit queued_overlap;

    c = r.command;
    set = int'(c.lba[20:12]);
    offset = int'(c.lba[11:0]);

    // Range check
    if (c.opcode == OP_RESERVED || c.length == 0 || offset + int'(c.length) > 4096) begin
      r.status = ST_RANGE;
      return;
    end

    // Look up both ways
    for (int w = 0; w < 2; w++) begin
      int index;
      int extent_start;
      int extent_end;
      index = set * 2 + w;
      word[w] = map_word[index];
      if (!map_mask[index][63] || (map_word[index][63] && map_mask[index] != '1))
        fail($sformatf("bench: lookup of set %0d way %0d, which was never loaded", set, w));
      valid[w] = word[w][63];
      extent_start = int'(word[w][50:39]);
      extent_end = extent_start + int'(word[w][38:27]);
      overlap[w] = valid[w] && word[w][61:51] == c.lba[31:21] && extent_start < offset + int'(c.length)
                   && offset < extent_end;
      covers[w] = valid[w] && word[w][61:51] == c.lba[31:21] && extent_start <= offset
                  && offset + int'(c.length) <= extent_end;
      exact[w] = valid[w] && word[w][61:51] == c.lba[31:21] && extent_start == offset
                 && word[w][38:27] == c.length;
    end

    case (c.opcode)
      OP_READ: begin
        way = covers[0] ? 0 : (covers[1] ? 1 : -1);
        if (way >= 0) begin
          r.cache = 1'b1;
          r.address = 26'(word[way][25:0] + 26'(offset - int'(word[way][50:39])));
          r.location = location_of(r.address);
        end else if (!overlap[0] && !overlap[1]) begin
          r.location = {c.angle, c.head, c.cylinder};
        end else begin
          r.status = ST_PARTIAL;
        end
      end

      OP_WRITE: begin
        way = exact[0] ? 0 : (exact[1] ? 1 : -1);
        if (way < 0 && (overlap[0] || overlap[1])) begin
          r.status = ST_PARTIAL;
          return;
        end
        if (way >= 0) begin
          r.replaced_creator = map_creator[set * 2 + way];
        end else begin
          way = !valid[0] ? 0 : (!valid[1] ? 1 : -1);
          if (way < 0) begin
            r.status = ST_MAP_FULL;
            return;
          end
        end

        // Cache space
        start = register_value[REG_CACHE_START >> 2][25:0];
        stop = register_value[REG_CACHE_END >> 2][25:0];
        tail = register_value[REG_CACHE_TAIL >> 2][25:0];
        if ({7'd0, append_point} + 33'(c.length) <= {7'd0, stop}) begin
          used = 33'(c.length);
          address = append_point;
          next_append = 26'(append_point + 26'(c.length));
        end else begin
          used = 33'(stop - append_point) + 33'(c.length);
          address = start;
          next_append = 26'(start + 26'(c.length));
        end
        if (next_append == stop) next_append = start;
        if (append_point < tail) free_blocks = 33'(tail - append_point);
        else free_blocks = 33'(stop - append_point) + 33'(tail - start);
        if (!(used < free_blocks)) begin
          r.status = ST_CACHE_FULL;
          r.replaced_creator = -1;
          return;
        end
        append_point = next_append;
        r.cache = 1'b1;
        r.address = address;
        r.location = location_of(address);
        log_map_write(set * 2 + way, extent_word(1'b1, c.lba, c.length, address), '1);
        map_creator[set * 2 + way] = r.id;
      end

      OP_MOVE: begin
        way = exact[0] ? 0 : (exact[1] ? 1 : -1);
        if (way < 0) begin
          r.status = ST_NO_EXTENT;
          return;
        end
        if (!band_known[c.band])
          fail($sformatf("bench: move to band %0d, whose pointer was never loaded", c.band));
        queued_end = 1'b0;
        queued_overlap = 1'b0;
        foreach (pending[i]) begin
          command_record p;
          p = records[pending[i]];
          if (p.command.opcode == OP_MOVE && p.command.band == c.band && p.end_lba() == {1'b0, c.lba})
            queued_end = 1'b1;
          if (p.command.opcode == OP_MOVE && p.command.band == c.band && ranges_meet(p.command, c))
            queued_overlap = 1'b1;
        end
        if (band_window[c.band] && !queued_end
            && ((c.lba == band_pointer[c.band]) != (c.lba == band_pointer_next[c.band])))
          fail($sformatf("bench: move to band %0d sent during a write of its pointer", c.band));
        if ((!queued_end && c.lba != band_pointer[c.band]) || queued_overlap) begin
          r.status = ST_ORDER;
          return;
        end
        r.source_way = way;
        r.cache = 1'b1;
        r.address = word[way][25:0];
        r.location = location_of(r.address);
        r.replaced_creator = map_creator[set * 2 + way];
        log_map_write(set * 2 + way, {1'b0, word[way][62:0]}, '1);
        map_creator[set * 2 + way] = -1;
      end

      default: r.status = ST_RANGE;
    endcase
  endfunction

  // Port monitors

  function automatic command_record check_offer(logic [63:0] data);
    command_record r;
    int id;
    id = tag_owner[data[5:0]];
    check_count++;
    if (id < 0) begin
      fail($sformatf("offer of tag %0d, which has no outstanding command: %h", data[5:0], data));
      return null;
    end
    r = records[id];
    if (r.status != ST_DONE) begin
      fail($sformatf("offer of tag %0d, rejected %s at intake", data[5:0], status_name(r.status)));
      return null;
    end
    if (r.source_taken || r.issued) begin
      fail($sformatf("offer of tag %0d, issued at cycle %0d", data[5:0], r.issue_cycle));
      return null;
    end
    if (data != r.first_beat()) begin
      fail($sformatf("offer of tag %0d is %h, expected %h", data[5:0], data, r.first_beat()));
      return null;
    end
    if (!eligible(r)) begin
      string reason;
      reason = "";
      foreach (r.dependencies[i])
        if (!records[r.dependencies[i]].issued)
          reason = {reason, $sformatf(" waits for tag %0d", records[r.dependencies[i]].command.tag)};
      if (r.command.opcode == OP_MOVE && !pointer_matches(int'(r.command.band), r.command.lba))
        reason = {reason, $sformatf(" band %0d pointer %h, move at %h", r.command.band,
                                    band_pointer[r.command.band], r.command.lba)};
      fail($sformatf("offer of tag %0d before it is eligible:%s", data[5:0], reason));
      return null;
    end
    return r;
  endfunction

  function automatic void finish_issue(command_record r);
    r.issued = 1'b1;
    r.issue_cycle = cycle;
    remove_value(pending, r.id);
    done_order.push_back(r.id);
    issued_count++;
    if (r.command.opcode == OP_MOVE) begin
      if (band_window[r.command.band]) band_moved_in_window[r.command.band] = 1'b1;
      band_pointer[r.command.band] = r.end_lba()[31:0];
      log_band(int'(r.command.band), r.end_lba()[31:0]);
      move_count++;
    end
    note_event();
  endfunction

  // Start the lone-entry clock when an issue leaves exactly one queued command eligible
  function automatic void watch_lone_entry();
    if (!lone_watch || destination_id >= 0 || count_eligible_located() != 1) return;
    foreach (pending[i])
      if (cycle - records[pending[i]].accept_cycle >= 6 && eligible(records[pending[i]])) begin
        lone_id = pending[i];
        lone_start = cycle;
      end
  endfunction

  function automatic void observe_issue();
    command_record r;

    // Offer timing
    if (lone_id >= 0) begin
      if (iss_valid && iss_data[5:0] == records[lone_id].command.tag) begin
        lone_samples++;
        lone_id = -1;
      end else if (cycle - lone_start >= LATENCY_BOUND) begin
        fail($sformatf("lone eligible tag %0d not offered %0d cycles after its predecessor issued",
                       records[lone_id].command.tag, cycle - lone_start));
        lone_id = -1;
      end
    end
    if (iss_valid && latency_id >= 0) begin
      int latency;
      latency = int'(cycle - latency_start);
      latency_samples++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("first offer %0d cycles after acceptance into an empty scheduler", latency));
      latency_id = -1;
    end
    if (iss_valid && rerank_start >= 0 && cycle >= rerank_start + 2) begin
      int rerank;
      rerank = int'(cycle - rerank_start);
      rerank_samples++;
      if (rerank > rerank_max) rerank_max = rerank;
      if (rerank > SWEEP)
        fail($sformatf("re-ranked offer %0d cycles after the head update, bound %0d%s", rerank, SWEEP,
                       rerank_old_taken ? ", old offer taken after the update" : ""));
      rerank_start = -1;
    end

    // Second beat of a move
    if (destination_id >= 0) begin
      r = records[destination_id];
      check_count++;
      if (!iss_valid || iss_data != r.destination_beat()) begin
        fail($sformatf("destination beat of tag %0d: valid %b data %h, expected %h", r.command.tag,
                       iss_valid, iss_data, r.destination_beat()));
        destination_id = -1;
        return;
      end
      if (iss_ready) begin
        destination_id = -1;
        finish_issue(r);
        watch_lone_entry();
      end
      return;
    end

    if (!iss_valid) return;
    r = check_offer(iss_data);
    if (r == null || !iss_ready) return;

    if (rerank_start >= 0 && cycle == rerank_start + 1) rerank_old_taken = 1'b1;

    // First beat taken
    if (r.command.opcode == OP_MOVE) begin
      r.source_taken = 1'b1;
      r.source_cycle = cycle;
      destination_id = r.id;
      note_event();
    end else begin
      finish_issue(r);
      watch_lone_entry();
    end
  endfunction

  function automatic void observe_completion();
    command_record r;
    int id;
    if (!(cpl_valid && cpl_ready)) return;
    check_count++;
    id = tag_owner[cpl_data[5:0]];
    if (id < 0) begin
      fail($sformatf("completion record for tag %0d, which has no outstanding command: %h",
                     cpl_data[5:0], cpl_data));
      return;
    end
    r = records[id];
    if (cpl_data != r.record())
      fail($sformatf("completion of tag %0d is %h (status %s), expected %h (status %s)", cpl_data[5:0],
                     cpl_data, status_name(int'(cpl_data[10:8])), r.record(), status_name(r.status)));
    if (r.status == ST_DONE) begin
      if (!r.issued || cycle <= r.issue_cycle)
        fail($sformatf("completion of tag %0d before its issue", r.command.tag));
      else if (done_order.size() == 0 || done_order[0] != id)
        fail($sformatf("completion of tag %0d out of issue order", r.command.tag));
      foreach (reject_order[i])
        if (records[reject_order[i]].accept_cycle + 8 < r.issue_cycle)
          fail($sformatf("completion of tag %0d overtook the rejection of tag %0d", r.command.tag,
                         records[reject_order[i]].command.tag));
      remove_value(done_order, id);
    end else begin
      if (reject_order.size() == 0 || reject_order[0] != id)
        fail($sformatf("rejection of tag %0d out of order", r.command.tag));
      if (done_order.size() > 0 && records[done_order[0]].issue_cycle + 4 < r.accept_cycle)
        fail($sformatf("rejection of tag %0d overtook the completion of tag %0d", r.command.tag,
                       records[done_order[0]].command.tag));
      remove_value(reject_order, id);
    end
    r.recorded = 1'b1;
    tag_owner[r.command.tag] = -1;
    release_tag(int'(r.command.tag));
    outstanding--;

    // Firmware log
    if (r.status == ST_DONE && r.command.opcode == OP_WRITE)
      log_extent[{r.command.lba, r.command.length}] = r.address;
    if (r.status == ST_DONE && r.command.opcode == OP_MOVE) begin
      log_extent.delete({r.command.lba, r.command.length});
      log_pointer[r.command.band] = r.end_lba()[31:0];
    end
  endfunction

  function automatic int count_eligible_located();
    int count;
    count = 0;
    foreach (pending[i]) begin
      command_record p;
      p = records[pending[i]];
      if (cycle - p.accept_cycle >= 6 && !p.source_taken && eligible(p)) count++;
    end
    return count;
  endfunction

  function automatic void observe_acceptance();
    command_record r;
    command_t c;
    int band;
    bit empty_before;

    if (cmd_valid && presenting_burst) burst_cycles++;
    if (!(cmd_valid && cmd_ready)) return;

    c = command_t'(cmd_data);
    check_count++;
    if (!intake_enabled && !intake_window)
      fail($sformatf("command tag %0d accepted while intake is disabled", c.tag));
    if (pending.size() >= DEPTH)
      fail($sformatf("command tag %0d accepted with %0d commands queued", c.tag, pending.size()));
    if (outstanding >= CREDITS)
      fail($sformatf("command tag %0d accepted with %0d records outstanding", c.tag, outstanding));
    if (tag_owner[c.tag] >= 0)
      fail($sformatf("bench: tag %0d sent while outstanding", c.tag));

    empty_before = pending.size() == 0 && destination_id < 0;
    r = new(records.size(), c, cycle);
    records.push_back(r);
    intake(r);
    tag_owner[c.tag] = r.id;
    tag_last_id[c.tag] = r.id;
    outstanding++;
    accepted_count++;
    status_count[r.status]++;
    if (presenting_burst) burst_accepts++;
    if (current_serial >= 0) serial_record[current_serial] = r.id;
    if (current_expected >= 0 && r.status != current_expected)
      fail($sformatf("command %0d (tag %0d) takes status %s in the model, the test expects %s", current_serial,
                     c.tag, status_name(r.status), status_name(current_expected)));
    note_event();

    if (r.status == ST_DONE) begin
      foreach (pending[i])
        if (commands_overlap(records[pending[i]].command, c)) r.dependencies.push_back(pending[i]);
      pending.push_back(r.id);
      if (empty_before && table_busy == 0 && eligible(r)) begin
        latency_id = r.id;
        latency_start = cycle;
      end
    end else begin
      reject_order.push_back(r.id);
      rejected_count++;
    end

    // Generator bookkeeping
    band = fill_band_of_tag[c.tag];
    fill_band_of_tag[c.tag] = -1;
    if (band >= 0) begin
      if (r.status == ST_DONE) begin
        fill_t fill;
        fill.band = band;
        fill.lba = c.lba;
        fill.length = c.length;
        fills.push_back(fill);
      end else begin
        band_region[band] = int'(c.lba[20:12]) - BAND_SET_BASE - 4 * band;
        band_offset[band] = int'(c.lba[11:0]);
      end
    end
    if (c.opcode == OP_MOVE && r.status == ST_DONE)
      foreach (fills[i])
        if (fills[i].lba == c.lba && fills[i].length == c.length) begin
          fills.delete(i);
          break;
        end
  endfunction

  // Offer against the reference choice once nothing has changed for a full pass
  function automatic void check_stable_offer();
    command_record best;
    int best_price;
    if (stable_checked || cycle - last_event < STABLE_CYCLES) return;

    // Eligibility is open to either pointer while a firmware write is on its way
    if (firmware_requests.size() > 0 || table_busy != 0) return;
    stable_checked = 1'b1;
    best = null;
    best_price = 0;
    foreach (pending[i]) begin
      command_record p;
      int price;
      p = records[pending[i]];
      if (!eligible(p)) continue;
      if (!head_known) begin
        if (best == null) best = p;
        continue;
      end
      price = price_of(p.location, head_position);
      if (best == null || price < best_price
          || (price == best_price && p.command.opcode == OP_READ && best.command.opcode != OP_READ)) begin
        best = p;
        best_price = price;
      end
    end
    if (best == null) return;
    check_count++;
    if (!iss_valid) begin
      fail($sformatf("no offer %0d cycles after the last change, tag %0d is eligible", cycle - last_event,
                     best.command.tag));
      return;
    end
    choice_count++;
    if (iss_data[5:0] != best.command.tag) begin
      command_record offered;
      offered = records[tag_owner[iss_data[5:0]]];
      if (!head_known)
        fail($sformatf("offer of tag %0d, expected the oldest eligible, tag %0d (head unknown)", iss_data[5:0],
                       best.command.tag));
      else
        fail($sformatf("offer of tag %0d (opcode %0d, lba %h, price %0d), expected tag %0d (opcode %0d, lba %h, price %0d%s)",
                       iss_data[5:0], offered.command.opcode, offered.command.lba,
                       price_of(offered.location, head_position), best.command.tag, best.command.opcode,
                       best.command.lba, best_price,
                       best.command.opcode == OP_MOVE ? $sformatf(", %0d at its destination",
                         price_of({best.command.angle, best.command.head, best.command.cylinder}, head_position)) : ""));
    end
  endfunction

  function automatic void enter_core_reset();
    core_reset_cycle = cycle;
    core_reset_count++;
    foreach (records[i])
      if (!records[i].recorded && !records[i].discarded) begin
        records[i].discarded = 1'b1;
        tag_owner[records[i].command.tag] = -1;
        release_tag(int'(records[i].command.tag));
      end
    pending.delete();
    done_order.delete();
    reject_order.delete();
    destination_id = -1;
    outstanding = 0;
    intake_enabled = 1'b0;
    head_known = 1'b0;
    latency_id = -1;
    rerank_start = -1;
    lone_id = -1;
    foreach (register_value[i]) register_value[i] = '0;
    append_point = '0;
    accepted_count = 0;
    issued_count = 0;
    rejected_count = 0;
    foreach (intake_writes[i])
      if (intake_writes[i].cycle + 12 >= cycle) uncertain_words.push_back(intake_writes[i]);
    note_event();
  endfunction

  // Generator

  function automatic command_t new_command(logic [1:0] opcode, logic [31:0] lba, int length, int band,
                                           int tag);
    command_t c;
    c.angle = 10'(random32());
    c.head = 4'(random32());
    c.cylinder = 20'(random_below(1 << 17));
    c.band = 10'(band);
    c.length = 12'(length);
    c.lba = lba;
    c.tag = 6'(tag);
    c.opcode = opcode;
    return c;
  endfunction

  int free_tags[$];

  function automatic int take_tag();
    int position;
    int tag;
    if (free_tags.size() == 0) return -1;
    position = random_below(free_tags.size());
    tag = free_tags[position];
    free_tags.delete(position);
    tag_reserved[tag] = 1'b1;
    return tag;
  endfunction

  function automatic void release_tag(int tag);
    if (!tag_reserved[tag]) return;
    tag_reserved[tag] = 1'b0;
    free_tags.push_back(tag);
  endfunction

  function automatic int traffic_set();
    return chance(50) ? random_below(HOST_SETS) : BAND_SET_BASE + random_below(BANDS * BAND_REGIONS);
  endfunction

  function automatic bit pick_extent(output logic [31:0] lba, output int length);
    for (int attempt = 0; attempt < 6; attempt++) begin
      int set;
      int index;
      set = traffic_set();
      index = set * 2 + random_below(2);
      if (map_mask[index] == '1 && map_word[index][63]) begin
        lba = {map_word[index][61:51], 9'(set), map_word[index][50:39]};
        length = int'(map_word[index][38:27]);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] chain_end(int band);
    for (int i = pending.size() - 1; i >= 0; i--) begin
      command_record p;
      p = records[pending[i]];
      if (p.command.opcode == OP_MOVE && p.command.band == band) return p.end_lba()[31:0];
    end
    return band_pointer[band];
  endfunction

  function automatic bit make_destage(int tag, output command_t c);
    int first;
    first = random_below(BANDS);
    for (int step = 0; step < BANDS; step++) begin
      int band;
      band = (first + step) % BANDS;
      if (band_retired[band]) continue;
      foreach (fills[i])
        if (fills[i].band == band) begin
          if (fills[i].lba == chain_end(band)) begin
            c = new_command(OP_MOVE, fills[i].lba, int'(fills[i].length), band, tag);
            return 1'b1;
          end
          break;
        end
    end
    return 1'b0;
  endfunction

  function automatic bit make_fill(int tag, output command_t c);
    int band;
    int set;
    int length;
    band = random_below(BANDS);
    if (band_retired[band] || band_region[band] >= BAND_REGIONS) return 1'b0;
    set = BAND_SET_BASE + 4 * band + band_region[band];
    if (map_word[set * 2][63] && map_word[set * 2 + 1][63]) return 1'b0;
    length = 256 + random_below(1024);
    if (length > 4096 - band_offset[band]) length = 4096 - band_offset[band];
    c = new_command(OP_WRITE, lba_of(0, set, band_offset[band]), length, band, tag);
    fill_band_of_tag[tag] = band;
    band_offset[band] += length;
    if (band_offset[band] >= 4096) begin
      band_offset[band] = 0;
      band_region[band]++;
    end
    return 1'b1;
  endfunction

  function automatic command_t make_host_write(int tag);
    logic [31:0] lba;
    int length;
    int offset;
    if (chance(50) && pick_extent(lba, length)) return new_command(OP_WRITE, lba, length, 0, tag);
    offset = random_below(4096);
    length = 1 + random_below(64);
    if (offset + length > 4096) length = 4096 - offset;
    return new_command(OP_WRITE, lba_of(random_below(3), random_below(HOST_SETS), offset), length, 0, tag);
  endfunction

  function automatic command_t make_read(int tag);
    logic [31:0] lba;
    int length;
    int offset;
    int set;
    if (chance(55) && pick_extent(lba, length)) begin
      offset = random_below(length);
      length = 1 + random_below(length - offset);
      if (length > 64) length = 64;
      return new_command(OP_READ, lba + 32'(offset), length, 0, tag);
    end
    set = traffic_set();
    offset = random_below(4096);
    length = 1 + random_below(64);
    if (offset + length > 4096) length = 4096 - offset;
    return new_command(OP_READ, lba_of(set < HOST_SETS ? random_below(3) : 0, set, offset), length, 0, tag);
  endfunction

  function automatic command_t make_odd(int tag);
    logic [31:0] lba;
    int length;
    case (random_below(5))
      0: return new_command(OP_READ, lba_of(0, random_below(HOST_SETS), 4000 + random_below(96)), 200, 0, tag);
      1: return new_command(OP_WRITE, lba_of(0, random_below(HOST_SETS), random_below(4096)), 0, 0, tag);
      2: return new_command(OP_RESERVED, lba_of(0, random_below(HOST_SETS), 16), 8, 0, tag);
      3: return new_command(OP_MOVE, lba_of(random_below(3), random_below(HOST_SETS), random_below(2048)),
                            1 + random_below(4095), SPARE_BAND, tag);
      default: begin
        if (pick_extent(lba, length) && lba[20:12] < HOST_SETS)
          return new_command(OP_MOVE, lba, length, SPARE_BAND, tag);
        return new_command(OP_RESERVED, lba_of(0, 1, 0), 1, 0, tag);
      end
    endcase
  endfunction

  function automatic bit generate_command(output command_t c);
    int tag;
    int pick;
    tag = take_tag();
    if (tag < 0) return 1'b0;
    pick = random_below(100);
    if (pick < percent_odd) begin
      c = make_odd(tag);
      return 1'b1;
    end
    pick -= percent_odd;
    if (pick < percent_move && make_destage(tag, c)) return 1'b1;
    pick -= percent_move;
    if (pick < percent_fill && make_fill(tag, c)) return 1'b1;
    pick -= percent_fill;
    if (pick >= 0 && pick < percent_write) begin
      c = make_host_write(tag);
      return 1'b1;
    end
    c = make_read(tag);
    return 1'b1;
  endfunction

  // Core clock engine: monitors, then the next cycle's drive

  always @(posedge clk) begin
    bit accepted;
    cycle++;
    accepted = 1'b0;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: head %b cmd %b/%b iss %b/%b tag %0d src %b cpl %b/%b tag %0d pending %0d", cycle,
               head_valid, cmd_valid, cmd_ready, iss_valid, iss_ready, iss_data[5:0], iss_data[11], cpl_valid,
               cpl_ready, cpl_data[5:0], pending.size());

    if (!rst_n) begin
      if (!core_in_reset) enter_core_reset();
      core_in_reset = 1'b1;
    end else begin
      if (core_in_reset) core_release_cycle = cycle;
      core_in_reset = 1'b0;
      if (table_busy != 0) begin
        latency_id = -1;
        rerank_start = -1;
      end
      // A head update withdraws the offer, so the acceptance bound no longer applies
      if (head_valid) begin
        head_known = 1'b1;
        head_position = head_data;
        latency_id = -1;
        note_event();
      end
      observe_issue();
      observe_completion();
      accepted = cmd_valid && cmd_ready;
      observe_acceptance();
      if (cmd_ready && !intake_enabled && !intake_window)
        fail("cmd_ready high while intake is disabled");
      if (head_valid) begin
        rerank_start = -1;
        rerank_old_taken = 1'b0;
        if (destination_id < 0 && table_busy == 0 && count_eligible_located() >= 2) rerank_start = cycle;
      end
      check_stable_offer();
    end

    // Present the next command
    if (presenting && accepted) presenting = 1'b0;
    if (!presenting && rst_n) begin
      if (command_queue.size() > 0) begin
        if (command_queue[0].idle > 0) begin
          command_queue[0].idle--;
        end else begin
          int tag;
          queued_command_t item;
          tag = take_tag();
          if (tag >= 0) begin
            item = command_queue.pop_front();
            current_command = new_command(item.opcode, item.lba, item.length, item.band, tag);
            if (item.home != '1) {current_command.angle, current_command.head, current_command.cylinder} = item.home;
            current_serial = item.serial;
            current_expected = item.expected_status;
            presenting = 1'b1;
            presenting_burst = 1'b0;
          end
        end
      end else if (generator_budget > 0) begin
        if (generate_command(current_command)) begin
          current_serial = -1;
          current_expected = -1;
          presenting = 1'b1;
          presenting_burst = burst_active;
          generator_budget--;
        end
      end
    end
    if (!presenting && generator_budget == 0) burst_active = 1'b0;
    cmd_valid <= presenting;
    cmd_data <= current_command;

    // Ready inputs
    iss_ready <= iss_pulse || chance(iss_ready_percent);
    iss_pulse = 1'b0;
    cpl_ready <= chance(cpl_ready_percent);

    // Head position
    head_valid <= 1'b0;
    if (head_request) begin
      head_valid <= 1'b1;
      head_data <= head_request_position;
      head_request = 1'b0;
      head_last_drive = cycle;
    end else if (head_auto && rst_n && cycle - core_release_cycle > 16 && cycle - head_last_drive >= head_next_gap) begin
      head_valid <= 1'b1;
      head_data <= {10'(random32()), 4'(random32()), 20'(random_below(1 << 17))};
      head_last_drive = cycle;
      head_next_gap = SWEEP + random_below(head_spread);
    end
  end

  // AXI4-Lite master

  always @(posedge axi_clk) begin
    axi_bready <= chance(bready_percent);
    axi_rready <= chance(rready_percent);
  end

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_tickets = 0;
  int axi_served = 0;
  event axi_done;
  int axi_responses[int];
  logic [31:0] axi_read_data[int];

  // Queue one transaction for the master and wait for its answer
  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output int response);
    axi_request_t request;
    int ticket;
    ticket = axi_tickets;
    axi_tickets++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    axi_requests.push_back(request);
    while (axi_served <= ticket) @(axi_done);
    response = axi_responses[ticket];
    read_data = axi_read_data[ticket];
    axi_responses.delete(ticket);
    axi_read_data.delete(ticket);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    logic [31:0] unused;
    axi_access(1'b1, address, data, strobe, unused, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    axi_access(1'b0, address, 32'd0, 4'h0, data, response);
  endtask

  always @(posedge axi_clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace axi [%0t] rst_n %b axi_rst_n %b aw %b/%b w %b/%b b %b/%b resp %0d ar %b/%b r %b/%b", $time, rst_n,
               axi_rst_n, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp,
               axi_arvalid, axi_arready, axi_rvalid, axi_rready);

  // The one AXI4-Lite master, serving the request queue in order
  initial begin
    axi_request_t request;
    bit address_done;
    bit data_done;
    int waited;
    int response;
    logic [31:0] data;
    bit table_access;
    forever begin
      wait (axi_requests.size() > 0);
      request = axi_requests[0];
      table_access = request.address >= EXTENT_BASE;
      if (table_access) table_busy++;
      address_done = 1'b0;
      data_done = !request.write;
      waited = 0;
      response = -1;
      data = '0;
      @(posedge axi_clk);
      if (request.write) begin
        master_awvalid <= 1'b1;
        axi_awaddr <= request.address;
        master_wvalid <= 1'b1;
        axi_wdata <= request.data;
        axi_wstrb <= request.strobe;
      end else begin
        master_arvalid <= 1'b1;
        axi_araddr <= request.address;
      end
      while (response < 0) begin
        @(posedge axi_clk);
        waited++;
        if (!axi_rst_n) begin
          master_awvalid <= 1'b0;
          master_wvalid <= 1'b0;
          master_arvalid <= 1'b0;
          response = RESP_ABORTED;
        end else begin
          if (axi_bvalid && !(request.write && address_done && data_done))
            fail($sformatf("axi_bvalid with no write taken (address %h)", request.address));
          if (axi_rvalid && !(!request.write && address_done))
            fail($sformatf("axi_rvalid with no read taken (address %h)", request.address));
          if (request.write && axi_bvalid && axi_bready) response = int'(axi_bresp);
          if (!request.write && axi_rvalid && axi_rready) begin
            response = int'(axi_rresp);
            data = axi_rdata;
          end
          if (axi_awvalid && axi_awready) begin
            address_done = 1'b1;
            master_awvalid <= 1'b0;
          end
          if (axi_wvalid && axi_wready) begin
            data_done = 1'b1;
            master_wvalid <= 1'b0;
          end
          if (axi_arvalid && axi_arready) begin
            address_done = 1'b1;
            master_arvalid <= 1'b0;
          end
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI %s of %h got no response in %0d cycles", request.write ? "write" : "read",
                           request.address, waited));
            master_awvalid <= 1'b0;
            master_wvalid <= 1'b0;
            master_arvalid <= 1'b0;
            response = RESP_ABORTED;
          end
        end
      end
      if (table_access) table_busy--;
      axi_responses[axi_served] = response;
      axi_read_data[axi_served] = data;
      void'(axi_requests.pop_front());
      axi_served++;
      -> axi_done;
    end
  end

  // Firmware operations with their model updates

  function automatic logic [31:0] register_mask(logic [15:0] address);
    case (address)
      REG_CONTROL: return 32'h1;
      REG_GEOMETRY: return 32'h7F;
      REG_CACHE_CYLINDER: return 32'hF_FFFF;
      REG_CACHE_START, REG_CACHE_END, REG_CACHE_TAIL, REG_APPEND: return 32'h3FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (strobe[byte_index]) merged[byte_index * 8 +: 8] = value[byte_index * 8 +: 8];
    return merged;
  endfunction

  function automatic logic [31:0] expected_register(logic [15:0] address);
    case (address)
      REG_APPEND: return {6'd0, append_point};
      REG_STATUS: return {8'd0, 8'(outstanding), 8'(pending.size()), 6'd0, pending.size() == 0, head_known};
      REG_ACCEPTED: return accepted_count;
      REG_ISSUED: return issued_count;
      REG_REJECTED: return rejected_count;
      default: return register_value[address >> 2];
    endcase
  endfunction

  function automatic void apply_register(logic [15:0] address, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] merged;
    if (register_mask(address) == 0) return;
    merged = strobe_merge(expected_register(address), value, strobe) & register_mask(address);
    register_value[address >> 2] = merged;
    if (address == REG_APPEND) append_point = merged[25:0];
    if (address == REG_CONTROL) intake_enabled = merged[0];
  endfunction

  typedef enum int {
    FW_REGISTER_WRITE,
    FW_REGISTER_READ,
    FW_CHECK_REGISTER,
    FW_EXTENT_WRITE,
    FW_CHECK_EXTENT,
    FW_BAND_WRITE,
    FW_BAND_POLL,
    FW_SEEK_WRITE
  } firmware_operation_t;

  typedef struct {
    firmware_operation_t operation;
    logic [15:0] address;
    logic [63:0] value;
    logic [3:0] strobe;
    int index;
    int way;
    string name;
  } firmware_request_t;

  firmware_request_t firmware_requests[$];
  int firmware_tickets = 0;
  int firmware_served = 0;
  event firmware_done;
  logic [31:0] firmware_results[int];

  // Queue one firmware operation and wait until it and its model update are done
  task automatic firmware(firmware_operation_t operation, logic [15:0] address, logic [63:0] value,
                          logic [3:0] strobe, int index, int way, string name, output logic [31:0] result);
    firmware_request_t request;
    int ticket;
    ticket = firmware_tickets;
    firmware_tickets++;
    request.operation = operation;
    request.address = address;
    request.value = value;
    request.strobe = strobe;
    request.index = index;
    request.way = way;
    request.name = name;
    firmware_requests.push_back(request);
    while (firmware_served <= ticket) @(firmware_done);
    result = firmware_results[ticket];
    firmware_results.delete(ticket);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    firmware(FW_REGISTER_WRITE, address, {32'd0, value}, strobe, 0, 0, "", unused);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    firmware(FW_REGISTER_READ, address, '0, 4'h0, 0, 0, "", value);
  endtask

  task automatic check_register(logic [15:0] address, string name);
    logic [31:0] unused;
    firmware(FW_CHECK_REGISTER, address, '0, 4'h0, 0, 0, name, unused);
  endtask

  task automatic set_intake(bit enable);
    register_write(REG_CONTROL, {31'd0, enable});
    if (!enable) repeat (8) @(negedge clk);
  endtask

  task automatic extent_write(int set, int way, logic [63:0] word);
    logic [31:0] unused;
    firmware(FW_EXTENT_WRITE, '0, word, 4'hF, set, way, "", unused);
  endtask

  task automatic check_extent(int set, int way);
    logic [31:0] unused;
    firmware(FW_CHECK_EXTENT, '0, '0, 4'h0, set, way, "", unused);
  endtask

  task automatic band_write(int band, logic [31:0] value);
    logic [31:0] unused;
    firmware(FW_BAND_WRITE, '0, {32'd0, value}, 4'hF, band, 0, "", unused);
  endtask

  task automatic band_poll(int band);
    logic [31:0] unused;
    firmware(FW_BAND_POLL, '0, '0, 4'h0, band, 0, "", unused);
  endtask

  task automatic seek_write(int address, logic [31:0] value);
    logic [31:0] unused;
    firmware(FW_SEEK_WRITE, '0, {32'd0, value}, 4'hF, address, 0, "", unused);
  endtask

  // The firmware: one operation at a time, each followed by its model update on a falling edge
  initial begin
    firmware_request_t request;
    logic [31:0] result;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] current;
    logic [63:0] mask;
    int response;
    int index;
    int band;
    longint opened;
    int resets_before;
    bit seen;
    forever begin
      wait (firmware_requests.size() > 0);
      request = firmware_requests[0];
      result = '0;
      index = request.index * 2 + request.way;
      band = request.index;
      case (request.operation)
        FW_REGISTER_WRITE: begin
          if (request.address == REG_CONTROL) begin
            @(negedge clk);
            intake_window = 1'b1;
          end
          axi_write(request.address, request.value[31:0], request.strobe, response);
          @(negedge clk);
          if (response != RESP_OKAY)
            fail($sformatf("write of %h to register %h answered %0d", request.value[31:0], request.address, response));
          else apply_register(request.address, request.value[31:0], request.strobe);
          intake_window = 1'b0;
          note_event();
        end

        FW_REGISTER_READ, FW_CHECK_REGISTER: begin
          axi_read(request.address, result, response);
          @(negedge clk);
          if (response != RESP_OKAY) fail($sformatf("read of register %h answered %0d", request.address, response));
          if (request.operation == FW_CHECK_REGISTER) begin
            check_count++;
            if (result != expected_register(request.address))
              fail($sformatf("%s reads %h, expected %h", request.name, result, expected_register(request.address)));
          end
        end

        FW_EXTENT_WRITE: begin
          note_event();
          axi_write(extent_address(request.index, request.way, 0), request.value[31:0], 4'hF, response);
          if (response != RESP_OKAY)
            fail($sformatf("extent write, set %0d way %0d, answered %0d", request.index, request.way, response));
          axi_write(extent_address(request.index, request.way, 1), request.value[63:32], 4'hF, response);
          if (response != RESP_OKAY)
            fail($sformatf("extent write, set %0d way %0d, answered %0d", request.index, request.way, response));
          @(negedge clk);
          map_word[index] = request.value;
          map_mask[index] = '1;
          map_creator[index] = -1;
          note_event();
        end

        FW_CHECK_EXTENT: begin
          axi_read(extent_address(request.index, request.way, 0), low, response);
          if (response != RESP_OKAY)
            fail($sformatf("extent read, set %0d way %0d, answered %0d", request.index, request.way, response));
          axi_read(extent_address(request.index, request.way, 1), high, response);
          if (response != RESP_OKAY)
            fail($sformatf("extent read, set %0d way %0d, answered %0d", request.index, request.way, response));
          @(negedge clk);
          mask = map_mask[index];
          check_count++;
          if ((({high, low} ^ map_word[index]) & mask) != 0)
            fail($sformatf("extent set %0d way %0d reads %h, expected %h under mask %h", request.index,
                           request.way, {high, low}, map_word[index], mask));
        end

        FW_BAND_WRITE: begin
          @(negedge clk);
          band_window[band] = 1'b1;
          band_moved_in_window[band] = 1'b0;
          band_pointer_next[band] = request.value[31:0];
          note_event();
          axi_write(BAND_BASE + 16'(band * 4), request.value[31:0], 4'hF, response);
          @(negedge clk);
          if (response != RESP_OKAY) fail($sformatf("band %0d pointer write answered %0d", band, response));
          // A move issued inside the window was released by this write, so its pointer stands
          if (!band_moved_in_window[band]) band_pointer[band] = request.value[31:0];
          band_known[band] = 1'b1;
          band_window[band] = 1'b0;
          log_pointer[band] = request.value[31:0];
          log_band(band, request.value[31:0]);
          note_event();
        end

        // A poll returns a value that the pointer held while the read was open
        FW_BAND_POLL: begin
          opened = cycle;
          resets_before = core_reset_count;
          axi_read(BAND_BASE + 16'(band * 4), result, response);
          @(negedge clk);
          check_count++;
          if (response == RESP_SLVERR && core_reset_count != resets_before) begin
            if (result != 0) fail($sformatf("band %0d pointer read cut by rst_n returned %h", band, result));
          end else if (response != RESP_OKAY) begin
            fail($sformatf("band %0d pointer read answered %0d", band, response));
          end else begin
            seen = result == band_pointer[band] || (band_window[band] && result == band_pointer_next[band]);
            foreach (band_changes[i])
              if (band_changes[i].band == band && band_changes[i].cycle + 4 >= opened
                  && band_changes[i].value == result)
                seen = 1'b1;
            current = band_pointer[band];
            for (int i = band_changes.size() - 1; i >= 0; i--)
              if (band_changes[i].band == band && band_changes[i].cycle + 4 < opened) begin
                if (band_changes[i].value == result) seen = 1'b1;
                break;
              end
            if (!seen) fail($sformatf("band %0d pointer reads %h, current %h", band, result, current));
          end
        end

        FW_SEEK_WRITE: begin
          @(negedge clk);
          note_event();
          axi_write(SEEK_BASE + 16'(request.index * 4), request.value[31:0], 4'hF, response);
          @(negedge clk);
          if (response != RESP_OKAY) fail($sformatf("seek word %0d write answered %0d", request.index, response));
          seek_table[request.index] = request.value[31:0];
          note_event();
        end

        default: fail("bench: unknown firmware operation");
      endcase
      firmware_results[firmware_served] = result;
      void'(firmware_requests.pop_front());
      firmware_served++;
      -> firmware_done;
    end
  end

  // Stimulus helpers, called on the falling edge

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Queue a command; the engine gives it a free tag when it is presented
  function automatic void send(logic [1:0] opcode, logic [31:0] lba, int length, int band = 0, int idle = 0,
                               logic [33:0] home = '1);
    queued_command_t item;
    item.opcode = opcode;
    item.lba = lba;
    item.length = length;
    item.band = band;
    item.idle = idle;
    item.home = home;
    item.serial = sent_count;
    item.expected_status = -1;
    sent_count++;
    command_queue.push_back(item);
  endfunction

  function automatic int last_sent();
    return command_queue[command_queue.size() - 1].serial;
  endfunction

  function automatic void expect_status_later(int status);
    command_queue[command_queue.size() - 1].expected_status = status;
  endfunction

  function automatic command_record record_of(int serial);
    if (!serial_record.exists(serial)) begin
      fail($sformatf("bench: command %0d was never accepted", serial));
      return records[records.size() - 1];
    end
    return records[serial_record[serial]];
  endfunction

  task automatic wait_sent();
    while (command_queue.size() > 0 || presenting || generator_budget > 0) @(negedge clk);
  endtask

  function automatic int queued_total();
    return pending.size() + command_queue.size() + int'(presenting);
  endfunction

  function automatic bit head_allowed();
    return cycle - head_last_drive > SWEEP + 1 && !head_request;
  endfunction

  function automatic bit quiet();
    return command_queue.size() == 0 && !presenting && generator_budget == 0 && pending.size() == 0
           && done_order.size() == 0 && reject_order.size() == 0 && destination_id < 0;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d queued, %0d records due, cmd_ready %b", limit,
                       pending.size(), done_order.size() + reject_order.size(), cmd_ready));
        finish_run();
      end
    end
  endtask

  task automatic drain();
    iss_ready_percent = 100;
    cpl_ready_percent = 100;
    wait_quiet();
  endtask

  task automatic head_update(logic [33:0] position);
    @(negedge clk);
    head_request_position = position;
    head_request = 1'b1;
    @(negedge clk);
  endtask

  function automatic logic [33:0] random_position();
    return {10'(random32()), 4'(random32()), 20'(random_below(1 << 17))};
  endfunction

  // Pick a home location priced above a bound from the given head position
  function automatic logic [33:0] location_above(logic [33:0] from, int bound);
    logic [33:0] location;
    do location = random_position(); while (price_of(location, from) <= bound);
    return location;
  endfunction

  // Place a target on the head's own track, the given rotational wait past the shortest seek
  function automatic logic [33:0] location_after(logic [33:0] from, int rotation);
    return {10'(int'(from[33:24]) + int'(seek_table[0][15:0]) + rotation), from[23:0]};
  endfunction

  task automatic pulse_iss_ready();
    @(negedge clk);
    iss_pulse = 1'b1;
  endtask

  task automatic run_burst(int size);
    @(negedge clk);
    burst_active = 1'b1;
    generator_budget = size;
    wait_sent();
  endtask

  task automatic run_generator(int count);
    @(negedge clk);
    generator_budget = count;
    wait_sent();
  endtask

  function automatic bit room_for(int size);
    return pending.size() + size + 4 <= DEPTH && outstanding + size + 4 <= CREDITS;
  endfunction

  task automatic check_counters(string where);
    check_register(REG_STATUS, {where, " STATUS"});
    check_register(REG_ACCEPTED, {where, " ACCEPTED"});
    check_register(REG_ISSUED, {where, " ISSUED"});
    check_register(REG_REJECTED, {where, " REJECTED"});
    check_register(REG_APPEND, {where, " APPEND"});
  endtask

  // Bring-up and recovery

  task automatic load_cache(logic [25:0] start, logic [25:0] stop, logic [25:0] tail, logic [25:0] append);
    register_write(REG_CACHE_START, {6'd0, start});
    register_write(REG_CACHE_END, {6'd0, stop});
    register_write(REG_CACHE_TAIL, {6'd0, tail});
    register_write(REG_APPEND, {6'd0, append});
  endtask

  task automatic load_registers();
    register_write(REG_GEOMETRY, 32'h2A);
    register_write(REG_CACHE_CYLINDER, 32'd100000);
    load_cache(26'h1000, 26'h1000 + 26'h10_0000, 26'h1000, 26'h1000);
  endtask

  task automatic load_seek_table();
    for (int address = 0; address < 256; address++) begin
      int read_seek;
      read_seek = 16 + 6 * (address % 128) + ((address >= 128) ? 90 : 0) + random_below(8);
      seek_write(address, {16'(read_seek + 40), 16'(read_seek)});
    end
  endtask

  task automatic clear_sets(int first, int count);
    for (int set = first; set < first + count; set++)
      for (int way = 0; way < 2; way++) extent_write(set, way, '0);
  endtask

  task automatic load_bands();
    for (int band = 0; band < BANDS; band++) begin
      band_write(band, lba_of(0, BAND_SET_BASE + 4 * band, 0));
      band_region[band] = 0;
      band_offset[band] = 0;
      band_retired[band] = 1'b0;
    end
    band_write(SPARE_BAND, 32'hFFFF_FFFF);
  endtask

  task automatic release_resets();
    repeat (10) @(posedge axi_clk);
    #(real'(random_below(20000)) / 1000.0);
    axi_rst_n = 1'b1;
    #(real'(random_below(20000)) / 1000.0);
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic bring_up(bit clear_traffic_sets = 1'b1);
    $display("[%0t] bring-up: resets, registers, seek table, band pointers", $time);
    release_resets();
    load_registers();
    load_seek_table();
    load_bands();
    if (clear_traffic_sets) begin
      $display("[%0t] bring-up: clearing the traffic sets of the extent map", $time);
      clear_sets(0, HOST_SETS);
      clear_sets(BAND_SET_BASE, BANDS * BAND_REGIONS);
    end
    set_intake(1'b1);
  endtask

  // Rebuild the tables from the completion log, as firmware does after rst_n
  task automatic recover();
    logic [43:0] key;
    logic [43:0] kept[$];
    logic [43:0] surplus[$];
    int surplus_set[$];
    $display("[%0t] recovery: rewriting traffic sets and band pointers from the completion log", $time);
    wait_cycles(4);
    for (int region = 0; region < HOST_SETS + BANDS * BAND_REGIONS; region++) begin
      int set;
      logic [63:0] word[2];
      set = (region < HOST_SETS) ? region : BAND_SET_BASE + region - HOST_SETS;
      word[0] = '0;
      word[1] = '0;
      kept.delete();
      if (log_extent.first(key))
        do
          if (int'(key[32:24]) == set) begin
            if (kept.size() < 2) begin
              word[kept.size()] = extent_word(1'b1, key[43:12], key[11:0], log_extent[key]);
              kept.push_back(key);
            end else begin
              surplus.push_back(key);
              surplus_set.push_back(set);
            end
          end
        while (log_extent.next(key));
      extent_write(set, 0, word[0]);
      extent_write(set, 1, word[1]);
    end
    for (int band = 0; band < BANDS; band++) begin
      logic [31:0] cursor;
      band_write(band, log_pointer[band]);
      cursor = log_pointer[band];
      for (int i = fills.size() - 1; i >= 0; i--)
        if (fills[i].band == band && !log_extent.exists({fills[i].lba, fills[i].length})) fills.delete(i);
      foreach (fills[i])
        if (fills[i].band == band) begin
          if (fills[i].lba != cursor) band_retired[band] = 1'b1;
          cursor = fills[i].lba + 32'(fills[i].length);
        end
      if (presenting && fill_band_of_tag[current_command.tag] == band) begin
        if (current_command.lba != cursor) band_retired[band] = 1'b1;
        cursor = current_command.lba + 32'(current_command.length);
      end
      band_region[band] = int'(cursor[20:12]) - BAND_SET_BASE - 4 * band;
      band_offset[band] = int'(cursor[11:0]);
    end
    load_registers_keeping_append();
    set_intake(1'b1);

    // Destage the way-0 extent of a set that held more than two, then restore the surplus there
    foreach (surplus[i]) begin
      logic [63:0] word;
      $display("[%0t] recovery: set %0d held three extents, destaging one first", $time, surplus_set[i]);
      word = map_word[surplus_set[i] * 2];
      band_write(SPARE_BAND, {word[61:51], 9'(surplus_set[i]), word[50:39]});
      send(OP_MOVE, {word[61:51], 9'(surplus_set[i]), word[50:39]}, int'(word[38:27]), SPARE_BAND);
      expect_status_later(ST_DONE);
      wait_quiet();
      band_write(SPARE_BAND, 32'hFFFF_FFFF);
      extent_write(surplus_set[i], 0, extent_word(1'b1, surplus[i][43:12], surplus[i][11:0], log_extent[surplus[i]]));
    end
  endtask

  task automatic load_registers_keeping_append();
    logic [25:0] append;
    logic [31:0] tail;
    append = saved_append;
    tail = saved_tail;
    register_write(REG_GEOMETRY, 32'h2A);
    register_write(REG_CACHE_CYLINDER, 32'd100000);
    load_cache(26'h1000, 26'h1000 + 26'h10_0000, tail[25:0], append);
  endtask

  // Hold rst_n low for the minimum length from a random phase
  task automatic core_reset(real length = RESET_NS, int phase_ps = 13333);
    saved_append = append_point;
    saved_tail = register_value[REG_CACHE_TAIL >> 2];
    #(real'(random_below(phase_ps)) / 1000.0);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(real length = RESET_NS, int phase_ps = 13333);
    #(real'(random_below(phase_ps)) / 1000.0);
    axi_rst_n = 1'b0;
    #(length);
    axi_rst_n = 1'b1;
  endtask

  `include "mcs_tb_tests.svh"

  // Clocks and test selection

  initial begin
    int phase_ps;
    int half_ps;
    real axi_period;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    half_ps = int'(clk_period * 1000.0) / 2;
    axi_period = clk_period * 26.667 / 13.333;
    phase_ps = 1001 + 2 * ((seed * 7919) % 9000);
    fork
      forever begin
        #(real'(int'(clk_period * 1000.0) - half_ps) / 1000.0);
        clk = 1'b1;
        #(real'(half_ps) / 1000.0);
        clk = 1'b0;
      end
      begin
        #(real'(phase_ps) / 1000.0);
        forever begin
          axi_clk = 1'b1;
          #(axi_period / 2.0);
          axi_clk = 1'b0;
          #(axi_period / 2.0);
        end
      end
    join
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random32());
    foreach (tag_owner[i]) begin
      tag_owner[i] = -1;
      tag_reserved[i] = 1'b1;
      release_tag(i);
      tag_last_id[i] = -1;
      fill_band_of_tag[i] = -1;
    end
    foreach (map_word[i]) begin
      map_word[i] = '0;
      map_mask[i] = '0;
      map_creator[i] = -1;
    end
    foreach (band_pointer[i]) begin
      band_pointer[i] = '0;
      band_pointer_next[i] = '0;
      band_window[i] = 1'b0;
      band_moved_in_window[i] = 1'b0;
      band_known[i] = 1'b0;
      log_pointer[i] = '0;
    end
    foreach (seek_table[i]) seek_table[i] = '0;
    foreach (register_value[i]) register_value[i] = '0;
    foreach (status_count[i]) status_count[i] = 0;
    $timeformat(-9, 0, " ns", 0);
    $display("[%0t] test %s, seed %0d, QUEUE_DEPTH %0d, clk %0.3f ns", $time, test_name, seed, DEPTH,
             clk_period);

    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "status": test_status();
      "destage": test_destage();
      "pricing": test_pricing();
      "ready": test_ready();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "tables": test_tables();
      "model_cases": test_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Every accepted command has had its one record
    if (!quiet())
      fail($sformatf("test ended with %0d commands queued and %0d records due", pending.size(),
                     done_order.size() + reject_order.size()));
    finish_run();
  end

endmodule
