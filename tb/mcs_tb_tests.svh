// Testbench test sequences

  bit firmware_write_open = 1'b0;
  logic [15:0] read_only_registers[4] = '{REG_STATUS, REG_ACCEPTED, REG_ISSUED, REG_REJECTED};
  logic [15:0] unmapped_addresses[6] = '{16'h002C, 16'h0100, 16'h1000, 16'h5400, 16'h6000, 16'hFFFC};

  function automatic logic [31:0] home_read_lba();
    return lba_of(3, random_below(HOST_SETS), random_below(4000));
  endfunction

  // Sustained workload

  task automatic test_workload();
    int commands;
    int next_report;
    watchdog_cycles = 200000;
    bring_up();
    iss_ready_percent = 90;
    cpl_ready_percent = 90;

    $display("[%0t] workload: first burst before any head update", $time);
    run_burst(8);
    wait_cycles(40);

    $display("[%0t] workload: bursts with head updates", $time);
    head_auto = 1'b1;
    head_spread = 60;
    commands = 8;
    next_report = 250;
    while (commands < 1500) begin
      int size;
      size = 4 + random_below(12);
      if (chance(12)) begin
        wait_quiet();
        wait_cycles(2 + random_below(6));
      end
      while (!room_for(size)) @(negedge clk);
      run_burst(size);
      commands += size;
      wait_cycles(random_below(20));
      if (commands >= next_report) begin
        $display("[%0t] workload: %0d commands, %0d moves issued", $time, commands, move_count);
        next_report += 250;
      end
    end
    drain();
    head_auto = 1'b0;
    wait_cycles(SWEEP + 4);
    check_counters("workload end");

    if (burst_cycles == 0 || latency_samples == 0 || rerank_samples == 0)
      fail($sformatf("workload measured nothing: %0d burst cycles, %0d latency and %0d re-rank samples",
                     burst_cycles, latency_samples, rerank_samples));
    $display("workload: %0d accepts in %0d burst cycles, %0d latency and %0d re-rank samples", burst_accepts,
             burst_cycles, latency_samples, rerank_samples);
    $display("FIGURE accepts_per_cycle %0.3f", real'(burst_accepts) / real'(burst_cycles));
    $display("FIGURE issue_latency_cycles %0d", latency_max);
    $display("FIGURE rerank_cycles %0d", rerank_max);
    $display("FIGURE queue_depth %0d", DEPTH);
  endtask

  // Ordering of overlapping commands

  task automatic test_order();
    logic [31:0] base;
    logic [31:0] extent;
    watchdog_cycles = 150000;
    bring_up();
    head_update(random_position());

    // Back-to-back and spaced overlaps, write forwarding
    for (int gap = 0; gap < 4; gap++) begin
      $display("[%0t] order: write, write, read and replacement at a gap of %0d", $time, gap);
      base = lba_of(0, gap, 64);
      send(OP_WRITE, base, 32);
      send(OP_WRITE, base + 200, 16, 0, gap);
      send(OP_READ, base + 4, 8, 0, gap);
      send(OP_WRITE, base, 32, 0, gap);
      send(OP_READ, base, 32, 0, gap);
      send(OP_WRITE, lba_of(0, 8 + gap, 0), 8, 0, gap);
      send(OP_READ, base + 200, 4, 0, gap);
      send(OP_WRITE, base + 200, 16, 0, gap);
      send(OP_READ, base + 210, 6, 0, gap);
      wait_quiet();
    end

    $display("[%0t] order: the same chains queued behind iss_ready low", $time);
    iss_ready_percent = 0;
    for (int gap = 0; gap < 4; gap++) begin
      base = lba_of(0, gap, 64);
      send(OP_READ, base, 16, 0, gap);
      send(OP_WRITE, base, 32, 0, gap);
      send(OP_READ, base + 8, 8, 0, gap);
      send(OP_WRITE, base, 32, 0, gap);
      send(OP_READ, base + 16, 16, 0, gap);
    end
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_quiet();

    $display("[%0t] order: dependents offered once their predecessor issues", $time);
    for (int round = 0; round < 6; round++) begin
      base = lba_of(0, 4 + round % 2, 512 * round);
      send(OP_WRITE, base, 24);
      send(OP_READ, base, 24);
      send(OP_WRITE, base, 24);
      send(OP_READ, base + 8, 8);
      wait_quiet();
    end

    // Rejections ahead of overlapping commands
    $display("[%0t] order: rejections followed one and two cycles later by overlapping commands", $time);
    send(OP_WRITE, lba_of(1, 6, 0), 64);
    send(OP_WRITE, lba_of(2, 6, 0), 64);
    send(OP_WRITE, lba_of(0, 7, 0), 64);
    send(OP_WRITE, lba_of(0, 12, 0), 64);
    wait_quiet();
    iss_ready_percent = 0;
    for (int gap = 1; gap <= 2; gap++) begin
      send(OP_WRITE, lba_of(0, 6, 0), 32);
      expect_status_later(ST_MAP_FULL);
      send(OP_READ, lba_of(0, 6, 8), 8, 0, gap - 1);
      send(OP_WRITE, lba_of(0, 6, 16), 8);
    end
    for (int gap = 1; gap <= 2; gap++) begin
      int set;
      set = (gap == 1) ? 7 : 12;
      send(OP_WRITE, lba_of(0, set, 32), 64);
      expect_status_later(ST_PARTIAL);
      send(OP_READ, lba_of(0, set, 70 + gap * 8), 8, 0, gap - 1);
      send(OP_WRITE, lba_of(0, set, 72 + gap * 8), 4);
      send(OP_READ, lba_of(0, set, 72 + gap * 8), 2);
    end
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_quiet();

    // Arrivals into freed entries
    $display("[%0t] order: arrivals into freed entries at each offset from a head update", $time);
    extent = lba_of(0, 0, 64);
    iss_ready_percent = 0;
    for (int i = 0; i < 8; i++) send(OP_READ, home_read_lba(), 8);
    for (int offset = 0; offset <= SWEEP + 3; offset++) begin
      head_update(random_position());
      wait_cycles(offset);
      pulse_iss_ready();
      send(OP_WRITE, extent, 32);
      send(OP_READ, extent + 8, 8);
      wait_sent();
      while (pending.size() > DEPTH - 6) begin
        pulse_iss_ready();
        wait_cycles(SWEEP + 3);
      end
      wait_cycles(STABLE_CYCLES + 2);
    end
    iss_ready_percent = 100;
    wait_quiet();

    // One-cycle iss_ready around a pass end
    $display("[%0t] order: one-cycle iss_ready at each offset from a head update", $time);
    iss_ready_percent = 0;
    for (int i = 0; i < 10; i++) send(OP_READ, home_read_lba(), 8);
    wait_sent();
    for (int offset = 0; offset <= SWEEP + 5; offset++) begin
      head_update(random_position());
      wait_cycles(offset);
      pulse_iss_ready();
      wait_cycles(SWEEP + 6);
      send(OP_READ, home_read_lba(), 8);
    end
    $display("[%0t] order: second one-cycle iss_ready at each offset from an issue", $time);
    for (int offset = 1; offset <= SWEEP + 5; offset++) begin
      pulse_iss_ready();
      wait_cycles(offset);
      pulse_iss_ready();
      wait_cycles(SWEEP + 6);
      send(OP_READ, home_read_lba(), 8);
      send(OP_READ, home_read_lba(), 8);
    end
    iss_ready_percent = 100;
    wait_quiet();

    $display("[%0t] order: a lone dependent offered without a pass once its predecessor issues", $time);
    iss_ready_percent = 0;
    lone_watch = 1'b1;
    base = lba_of(0, 13, 1024);
    for (int round = 0; round < 4; round++) begin
      send(OP_WRITE, base, 16);
      send(OP_READ, base + 4, 8, 0, round);
      if (round % 2 == 1) send(OP_WRITE, base, 16);
      wait_sent();
      while (pending.size() > 0) begin
        wait_cycles(STABLE_CYCLES + 4);
        pulse_iss_ready();
      end
      wait_quiet();
    end
    lone_watch = 1'b0;
    check_count++;
    if (lone_samples == 0) fail("no lone dependent was measured");

    // Set 14 holds two extents, so a new write there is refused with MAP_FULL
    $display("[%0t] order: a rejection ahead of overlapping reads at every queue occupancy", $time);
    iss_ready_percent = 100;
    send(OP_WRITE, lba_of(1, 14, 0), 64);
    send(OP_WRITE, lba_of(2, 14, 0), 64);
    wait_quiet();
    for (int fill = 0; fill <= DEPTH - 5; fill++) begin
      iss_ready_percent = 0;
      for (int i = 0; i < fill; i++) send(OP_READ, home_read_lba(), 8);
      send(OP_WRITE, lba_of(0, 14, 0), 32);
      expect_status_later(ST_MAP_FULL);
      for (int i = 0; i < 4; i++) send(OP_READ, lba_of(0, 14, 8 * i), 8);
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
    end

    // The read shares the write's cache location and would win the tie, were it eligible
    $display("[%0t] order: a read behind a write at every queue occupancy", $time);
    base = lba_of(0, 13, 1024);
    for (int fill = 0; fill <= DEPTH - 2; fill++) begin
      logic [33:0] target;
      logic [33:0] position;
      target = location_of(append_point);
      position = {target[33:24] - 10'(seek_table[0][15:0]) - 10'd5, target[23:0]};
      while (!head_allowed()) @(negedge clk);
      head_update(position);
      iss_ready_percent = 0;
      for (int i = 0; i < fill; i++)
        send(OP_READ, home_read_lba(), 8, 0, 0, location_above(position, price_of(target, position)));
      send(OP_WRITE, base, 16);
      send(OP_READ, base, 8);
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
    end

    // Issue one command of a nearly full queue, then send a rejection and overlapping reads
    // back to back, so that they take the freed entry and the last ones
    $display("[%0t] order: a rejection ahead of overlapping reads into a nearly full queue", $time);
    for (int step = 0; step < 2 * (DEPTH - 2); step++) begin
      logic [33:0] position;
      int hole;
      int fill;
      hole = step / 2;
      fill = DEPTH - 2 - step % 2;
      if (hole >= fill) continue;
      position = random_position();
      while (!head_allowed()) @(negedge clk);
      head_update(position);
      iss_ready_percent = 0;
      for (int i = 0; i < fill; i++)
        send(OP_READ, home_read_lba(), 8, 0, 0,
             i == hole ? location_after(position, 0) : location_above(position, 200));
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      pulse_iss_ready();
      wait_cycles(STABLE_CYCLES + 4);
      send(OP_WRITE, lba_of(0, 14, 0), 32);
      expect_status_later(ST_MAP_FULL);
      for (int i = 0; i < 3; i++) send(OP_READ, lba_of(0, 14, 8 * i), 8, 0, 0, location_above(position, 200));
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
    end

    // The write is the cheapest of a queue one short of full, and the read of its blocks
    // arrives around the write's transfer into the last free entry
    $display("[%0t] order: a read arriving as the write it follows issues, in a full queue", $time);
    for (int step = 0; step < 3 * (DEPTH - 1); step++) begin
      logic [33:0] target;
      logic [33:0] position;
      int slot;
      slot = step / 3;
      target = location_of(append_point);
      position = {target[33:24] - 10'(seek_table[0][15:0]) - 10'd5, target[23:0]};
      while (!head_allowed()) @(negedge clk);
      head_update(position);
      iss_ready_percent = 0;
      for (int i = 0; i < DEPTH - 1; i++)
        if (i == slot) send(OP_WRITE, base, 16);
        else send(OP_READ, home_read_lba(), 8, 0, 0, location_above(position, 200));
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      send(OP_READ, base, 8);
      wait_cycles(step % 3);
      pulse_iss_ready();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
    end

    check_counters("order end");
  endtask


  // Every completion status, range and cache arithmetic, registers

  task automatic cache_case(logic [25:0] start, logic [25:0] stop, logic [25:0] tail, logic [25:0] append,
                            int length, int set, int offset);
    set_intake(1'b0);
    load_cache(start, stop, tail, append);
    set_intake(1'b1);
    send(OP_WRITE, lba_of(0, set, offset), length);
    wait_quiet();
    check_register(REG_APPEND, "APPEND after a cache case");
  endtask

  // Present reads and writes of one register on both channels at once, each channel
  // raising its next request as soon as the last is answered
  task automatic axi_contention(int count);
    int reads_left;
    int writes_left;
    int read_state;
    int write_state;
    int last_kind;
    bit address_done;
    bit data_done;
    logic [31:0] current;
    logic [31:0] value;
    wait (axi_requests.size() == 0);
    reads_left = count;
    writes_left = count;
    read_state = 0;
    write_state = 0;
    last_kind = -1;
    address_done = 1'b0;
    data_done = 1'b0;
    value = '0;
    current = register_value[REG_CACHE_CYLINDER >> 2];
    while (reads_left > 0 || writes_left > 0 || read_state != 0 || write_state != 0) begin

      // Raise the next request on each idle channel
      if (read_state == 0 && reads_left > 0) begin
        master_arvalid <= 1'b1;
        axi_araddr <= REG_CACHE_CYLINDER;
        read_state = 1;
        reads_left--;
      end
      if (write_state == 0 && writes_left > 0) begin
        value = 32'(random_below(1 << 20));
        master_awvalid <= 1'b1;
        axi_awaddr <= REG_CACHE_CYLINDER;
        master_wvalid <= 1'b1;
        axi_wdata <= value;
        axi_wstrb <= 4'hF;
        address_done = 1'b0;
        data_done = 1'b0;
        write_state = 1;
        writes_left--;
      end
      @(posedge axi_clk);

      // Take the handshakes seen at this edge
      if (axi_arvalid && axi_arready) begin
        master_arvalid <= 1'b0;
        read_state = 2;
        check_count++;
        if (write_state == 2) fail("read taken while a write is open");
        else if (last_kind == 0 && write_state == 1) fail("two reads taken in a row while a write was waiting");
        last_kind = 0;
      end
      if (axi_awvalid && axi_awready) begin
        master_awvalid <= 1'b0;
        address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        master_wvalid <= 1'b0;
        data_done = 1'b1;
      end
      if (write_state == 1 && (address_done || data_done)) begin
        write_state = 2;
        check_count++;
        if (read_state == 2) fail("write taken while a read is open");
        else if (last_kind == 1 && read_state == 1) fail("two writes taken in a row while a read was waiting");
        last_kind = 1;
      end
      if (axi_rvalid && axi_rready) begin
        check_count++;
        if (read_state != 2) fail("axi_rvalid with no read taken");
        else if (axi_rresp != 2'(RESP_OKAY) || axi_rdata != current)
          fail($sformatf("CACHE_CYLINDER reads %h (response %0d) between writes, expected %h", axi_rdata,
                         axi_rresp, current));
        read_state = 0;
      end
      if (axi_bvalid && axi_bready) begin
        check_count++;
        if (write_state != 2 || !address_done || !data_done) fail("axi_bvalid with no write taken");
        else if (axi_bresp != 2'(RESP_OKAY)) fail($sformatf("CACHE_CYLINDER write answered %0d", axi_bresp));
        current = value;
        write_state = 0;
      end
    end
    @(negedge clk);
    register_value[REG_CACHE_CYLINDER >> 2] = current;
    check_register(REG_CACHE_CYLINDER, "CACHE_CYLINDER after reads and writes together");
  endtask

  task automatic test_status();
    logic [31:0] value;
    int response;
    logic [25:0] start;
    logic [25:0] stop;
    logic [31:0] pointer;
    int set;
    watchdog_cycles = 150000;
    bring_up();
    clear_sets(16, 24);
    head_update(random_position());

    $display("[%0t] status: RANGE at the region edge, zero length and the reserved opcode", $time);
    send(OP_READ, lba_of(3, 1, 4095), 1);
    expect_status_later(ST_DONE);
    send(OP_READ, lba_of(3, 1, 4095), 2);
    expect_status_later(ST_RANGE);
    send(OP_READ, lba_of(3, 2, 0), 4095);
    expect_status_later(ST_DONE);
    send(OP_READ, lba_of(3, 2, 1), 4095);
    expect_status_later(ST_DONE);
    send(OP_READ, lba_of(3, 2, 2), 4095);
    expect_status_later(ST_RANGE);
    send(OP_READ, lba_of(3, 3, 0), 0);
    expect_status_later(ST_RANGE);
    send(OP_RESERVED, lba_of(3, 3, 0), 8);
    expect_status_later(ST_RANGE);
    send(OP_WRITE, lba_of(0, 3, 4000), 97);
    expect_status_later(ST_RANGE);
    send(OP_MOVE, lba_of(0, 3, 4095), 2, SPARE_BAND);
    expect_status_later(ST_RANGE);
    send(OP_WRITE, lba_of(0, 4, 0), 4095);
    expect_status_later(ST_DONE);
    send(OP_WRITE, lba_of(0, 5, 1), 4095);
    expect_status_later(ST_DONE);
    wait_sent();
    wait_quiet();

    $display("[%0t] status: PARTIAL and MAP_FULL, reads from the cache and the home band", $time);
    send(OP_WRITE, lba_of(0, 12, 0), 64);
    send(OP_WRITE, lba_of(0, 12, 100), 64);
    send(OP_WRITE, lba_of(0, 12, 32), 64);
    expect_status_later(ST_PARTIAL);
    send(OP_WRITE, lba_of(1, 12, 0), 10);
    expect_status_later(ST_MAP_FULL);
    send(OP_READ, lba_of(0, 12, 60), 10);
    expect_status_later(ST_PARTIAL);
    send(OP_READ, lba_of(0, 12, 110), 10);
    expect_status_later(ST_DONE);
    send(OP_READ, lba_of(0, 12, 70), 20);
    expect_status_later(ST_DONE);
    send(OP_READ, lba_of(0, 12, 50), 70);
    expect_status_later(ST_PARTIAL);
    send(OP_READ, lba_of(1, 12, 0), 10);
    expect_status_later(ST_DONE);
    send(OP_WRITE, lba_of(0, 12, 0), 64);
    expect_status_later(ST_DONE);
    wait_sent();
    wait_quiet();

    $display("[%0t] status: NO_EXTENT and ORDER", $time);
    send(OP_MOVE, lba_of(0, 12, 0), 63, SPARE_BAND);
    expect_status_later(ST_NO_EXTENT);
    send(OP_MOVE, lba_of(0, 13, 0), 8, SPARE_BAND);
    expect_status_later(ST_NO_EXTENT);
    send(OP_MOVE, lba_of(0, 12, 0), 64, SPARE_BAND);
    expect_status_later(ST_ORDER);
    pointer = band_pointer[1];
    send(OP_WRITE, pointer, 2048);
    send(OP_WRITE, pointer + 2048, 2048);
    send(OP_WRITE, pointer + 4096, 100);
    wait_quiet();
    iss_ready_percent = 0;
    send(OP_MOVE, pointer + 2048, 2048, 1);
    expect_status_later(ST_ORDER);
    send(OP_MOVE, pointer + 4096, 100, 1);
    expect_status_later(ST_ORDER);
    send(OP_MOVE, pointer, 2048, 1);
    expect_status_later(ST_DONE);
    send(OP_MOVE, pointer + 2048, 2048, 1);
    expect_status_later(ST_DONE);
    send(OP_MOVE, pointer + 4096, 100, 1);
    expect_status_later(ST_DONE);
    send(OP_MOVE, pointer + 4096, 100, 1);
    expect_status_later(ST_NO_EXTENT);

    // Rewrite moved blocks and move them again while the first move is queued
    send(OP_WRITE, pointer, 2048);
    expect_status_later(ST_DONE);
    send(OP_MOVE, pointer, 2048, 1);
    expect_status_later(ST_ORDER);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_quiet();

    $display("[%0t] status: CACHE_FULL, wrap and tail arithmetic", $time);
    start = 26'h200;
    stop = 26'h200 + 26'd1000;
    set = 16;
    cache_case(start, stop, start, start, 999, set, 0);
    send(OP_WRITE, lba_of(0, set, 2000), 1);
    expect_status_later(ST_CACHE_FULL);
    wait_sent();
    wait_quiet();
    cache_case(start, stop, start + 500, stop - 1, 1, set + 1, 0);
    cache_case(start, stop, start + 500, stop - 1, 2, set + 1, 100);
    cache_case(start, stop, start + 500, start + 400, 100, set + 2, 0);
    cache_case(start, stop, start + 500, start + 400, 99, set + 2, 200);
    cache_case(start, stop, start + 5, stop - 10, 5, set + 3, 0);
    cache_case(start, stop, start + 5, stop - 5, 8, set + 3, 100);
    cache_case(start, stop, start + 5, stop - 5, 4, set + 3, 200);
    cache_case(start, stop, start + 10, start + 10, 999, set + 4, 0);
    cache_case(start, stop, start + 10, start + 10, 989, set + 4, 1000);
    cache_case(start, stop, start, stop - 1, 1, set + 5, 0);
    for (int i = 0; i < 24; i++) begin
      logic [25:0] tail;
      logic [25:0] append;
      tail = start + 26'(random_below(1000));
      append = start + 26'(random_below(1000));
      cache_case(start, stop, tail, append, 1 + random_below(chance(50) ? 40 : 1000), 22 + i % 18, 2048 * (i / 18));
    end
    set_intake(1'b0);
    load_cache(26'h1000, 26'h1000 + 26'h10_0000, 26'h8_0000, 26'h8_0000);
    set_intake(1'b1);

    $display("[%0t] status: CONTROL and GEOMETRY written without byte 0", $time);
    register_write(REG_CONTROL, 32'hFFFF_FF00, 4'b1110);
    check_register(REG_CONTROL, "CONTROL after clearing with byte 0 off");
    register_write(REG_GEOMETRY, 32'hFFFF_FF00, 4'b1110);
    check_register(REG_GEOMETRY, "GEOMETRY after clearing with byte 0 off");
    send(OP_WRITE, lba_of(0, 16, 3000), 8);
    expect_status_later(ST_DONE);
    send(OP_READ, lba_of(0, 16, 3002), 4);
    expect_status_later(ST_DONE);
    wait_quiet();
    set_intake(1'b0);
    register_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    check_register(REG_CONTROL, "CONTROL after setting with byte 0 off");
    register_write(REG_GEOMETRY, 32'hFFFF_FF55, 4'b1110);
    check_register(REG_GEOMETRY, "GEOMETRY after setting with byte 0 off");

    $display("[%0t] status: register access rules", $time);
    foreach (read_only_registers[i]) begin
      axi_write(read_only_registers[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != RESP_OKAY) fail($sformatf("write to read-only %h answered %0d", read_only_registers[i], response));
    end
    @(negedge clk);
    check_counters("after writes to read-only registers");
    foreach (unmapped_addresses[i]) begin
      axi_write(unmapped_addresses[i], 32'h1234_5678, 4'hF, response);
      if (response != RESP_SLVERR)
        fail($sformatf("write to unmapped %h answered %0d", unmapped_addresses[i], response));
      axi_read(unmapped_addresses[i], value, response);
      if (response != RESP_SLVERR)
        fail($sformatf("read of unmapped %h answered %0d", unmapped_addresses[i], response));
    end
    register_write(REG_CACHE_CYLINDER, 32'hFFAB_CDEF, 4'b0101);
    check_register(REG_CACHE_CYLINDER, "CACHE_CYLINDER after a strobed write");
    register_write(REG_GEOMETRY, 32'hFFFF_FF2A);
    check_register(REG_GEOMETRY, "GEOMETRY with unlisted bits written");
    register_write(REG_CACHE_CYLINDER, 32'd100000);
    register_write(REG_CACHE_TAIL, 32'hFFFF_FFFF, 4'b1000);
    check_register(REG_CACHE_TAIL, "CACHE_TAIL after a strobed write");
    register_write(REG_CACHE_TAIL, 32'h8_0000);
    axi_write(extent_address(40, 1, 0), 32'hA5A5_A5A5, 4'hF, response);
    axi_write(extent_address(40, 1, 0), 32'h0000_3C00, 4'b0010, response);
    axi_write(extent_address(40, 1, 1), 32'h1122_3344, 4'hF, response);
    @(negedge clk);
    map_word[81] = 64'h1122_3344_A5A5_3CA5;
    map_mask[81] = '1;
    check_extent(40, 1);

    $display("[%0t] status: byte writes into each word of an extent set", $time);
    for (int way = 0; way < 2; way++)
      extent_write(41, way, {2{32'h3030_3030 + 32'h0202_0202 * way}} + 64'h0101_0101_0000_0000);
    for (int word = 3; word >= 0; word--)
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] data;
        int index;
        index = 41 * 2 + word / 2;
        data = 32'hC5C5_C5C5 ^ 32'(lane * 32'h0101_0101);
        axi_write(extent_address(41, word / 2, word % 2), data, 4'(1 << lane), response);
        if (response != RESP_OKAY) fail($sformatf("extent byte write answered %0d", response));
        @(negedge clk);
        if (word % 2 == 1) map_word[index][63:32] = strobe_merge(map_word[index][63:32], data, 4'(1 << lane));
        else map_word[index][31:0] = strobe_merge(map_word[index][31:0], data, 4'(1 << lane));
        check_extent(41, 0);
        check_extent(41, 1);
      end

    $display("[%0t] status: reads and writes waiting together", $time);
    axi_contention(6);
    axi_read(SEEK_BASE + 16'(17 * 4), value, response);
    if (response != RESP_OKAY || value != seek_table[17])
      fail($sformatf("seek word 17 reads %h (%0d), expected %h", value, response, seek_table[17]));
    check_register(REG_CONTROL, "CONTROL");
    extent_write(42, 0, extent_word(1'b1, lba_of(0, 42, 0), 64, 26'h12_3456));
    extent_write(42, 1, extent_word(1'b1, lba_of(0, 42, 256), 64, 26'h2A_5A5A));
    set_intake(1'b1);

    // Each write stores the bytes already there and flips the others in its data, so every
    // read resolves the same way on either side of the intake gap
    $display("[%0t] status: firmware byte writes forwarded to lookups of the same set", $time);
    for (int word = 0; word < 4; word++)
      for (int pattern = 0; pattern < 9; pattern++) begin
        logic [3:0] strobe;
        logic [31:0] stored;
        logic [31:0] data;
        int index;
        index = 42 * 2 + word / 2;
        strobe = (pattern % 3 == 0) ? 4'b1011 : (pattern % 3 == 1) ? 4'b0001 : 4'b1000;
        stored = (word % 2 == 1) ? map_word[index][63:32] : map_word[index][31:0];
        data = stored ^ ~{{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        fork
          begin
            axi_write(extent_address(42, word / 2, word % 2), data, strobe, response);
            if (response != RESP_OKAY) fail($sformatf("extent byte write answered %0d", response));
          end
          begin
            wait_cycles(pattern / 3 * 6);
            for (int i = 0; i < 16; i++) send(OP_READ, lba_of(0, 42, (i % 2) * 256 + ((i % 4 >= 2) ? 60 : 4 * i)), 8);
          end
        join
        wait_sent();
        wait_quiet();
      end
    check_extent(42, 0);
    check_extent(42, 1);
    check_counters("status end");
  endtask


  // Destage moves

  task automatic check_band_pointer(int band, logic [31:0] expected);
    logic [31:0] value;
    int response;
    axi_read(BAND_BASE + 16'(band * 4), value, response);
    @(negedge clk);
    check_count++;
    if (response != RESP_OKAY || value != expected)
      fail($sformatf("band %0d pointer reads %h (response %0d), expected %h", band, value, response, expected));
  endtask

  task automatic test_destage();
    logic [31:0] pointer;
    logic [25:0] start;
    int tag_read;
    int tag_write;
    int taken;
    watchdog_cycles = 150000;
    for (int band = 8; band < BANDS; band++) band_retired[band] = 1'b1;
    bring_up();
    for (int band = 8; band < BANDS; band++) band_retired[band] = 1'b1;
    head_update(random_position());

    $display("[%0t] destage: chained moves wait on their band pointer", $time);
    pointer = band_pointer[8];
    send(OP_WRITE, pointer, 2048);
    send(OP_WRITE, pointer + 2048, 2048);
    send(OP_WRITE, pointer + 4096, 1000);
    wait_quiet();
    iss_ready_percent = 0;
    send(OP_MOVE, pointer + 4096, 1000, 8);
    expect_status_later(ST_ORDER);
    send(OP_MOVE, pointer, 2048, 8);
    send(OP_READ, pointer + 2100, 16);
    send(OP_MOVE, pointer + 2048, 2048, 8);
    send(OP_READ, pointer + 2100, 16);
    send(OP_READ, pointer + 4100, 16);
    send(OP_MOVE, pointer + 4096, 1000, 8);
    expect_status_later(ST_DONE);
    send(OP_READ, pointer + 4100, 16);
    send(OP_WRITE, pointer + 4096, 1000);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 50;
    head_auto = 1'b1;
    wait_quiet();
    head_auto = 1'b0;

    $display("[%0t] destage: beats stay together across head updates and iss_ready low", $time);
    pointer = band_pointer[9];
    for (int i = 0; i < 4; i++) send(OP_WRITE, pointer + 32'(2048 * i), 2048);
    wait_quiet();
    iss_ready_percent = 0;
    for (int i = 0; i < 4; i++) send(OP_MOVE, pointer + 32'(2048 * i), 2048, 9);
    for (int i = 0; i < 4; i++) send(OP_READ, home_read_lba(), 8);
    wait_sent();
    taken = 0;
    while (taken < 4) begin
      @(negedge clk);
      if (iss_valid && iss_data[11] && !iss_ready) begin
        iss_pulse = 1'b1;
        @(negedge clk);
        if (head_allowed()) begin
          head_request_position = random_position();
          head_request = 1'b1;
        end
        wait_cycles(1 + random_below(5));
        iss_pulse = 1'b1;
        @(negedge clk);
        taken++;
      end else if (iss_valid && !iss_data[11] && chance(30)) begin
        iss_pulse = 1'b1;
        @(negedge clk);
      end
      if (cycle - last_event > 4 * SWEEP && head_allowed()) begin
        head_request_position = random_position();
        head_request = 1'b1;
      end
    end
    iss_ready_percent = 100;
    wait_quiet();

    $display("[%0t] destage: a firmware pointer write releases a waiting move", $time);
    pointer = band_pointer[10];
    send(OP_WRITE, pointer, 100);
    send(OP_WRITE, pointer + 100, 100);
    wait_quiet();
    iss_ready_percent = 0;
    send(OP_WRITE, pointer, 100);
    send(OP_MOVE, pointer, 100, 10);
    send(OP_MOVE, pointer + 100, 100, 10);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    band_write(10, pointer + 100);
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_cycles(4 * SWEEP);
    wait_cycles(STABLE_CYCLES + 4);
    check_count++;
    if (pending.size() != 1 || records[pending[0]].command.lba != pointer)
      fail($sformatf("%0d commands left after the pointer write, expected the move at %h", pending.size(), pointer));
    band_write(10, pointer);
    wait_quiet();

    // Move the pointer past a queued move, so that the waiting move is the only eligible one
    pointer = band_pointer[10];
    send(OP_WRITE, pointer, 100);
    send(OP_WRITE, pointer + 100, 100);
    wait_quiet();
    iss_ready_percent = 0;
    send(OP_MOVE, pointer, 100, 10);
    send(OP_MOVE, pointer + 100, 100, 10);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    band_write(10, pointer + 100);
    wait_cycles(STABLE_CYCLES + 4);
    band_write(10, pointer);
    iss_ready_percent = 100;
    wait_quiet();

    $display("[%0t] destage: the tail rule keeps a queued read's data", $time);
    start = 26'h3000;
    set_intake(1'b0);
    load_cache(start, start + 600, start, start);
    set_intake(1'b1);
    send(OP_WRITE, lba_of(0, 13, 0), 200);
    wait_quiet();
    iss_ready_percent = 0;
    send(OP_READ, lba_of(0, 13, 10), 20);
    tag_read = last_sent();
    send(OP_WRITE, lba_of(0, 13, 0), 200);
    tag_write = last_sent();
    send(OP_WRITE, lba_of(0, 11, 1000), 150);
    expect_status_later(ST_DONE);
    send(OP_WRITE, lba_of(0, 11, 2000), 100);
    expect_status_later(ST_CACHE_FULL);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_quiet();
    check_count++;
    if (record_of(tag_read).address != start + 10 || record_of(tag_write).address != start + 200)
      fail($sformatf("tail case: read at %h, replacing write at %h", record_of(tag_read).address,
                     record_of(tag_write).address));
    set_intake(1'b0);
    register_write(REG_CACHE_TAIL, {6'd0, start + 26'd200});
    set_intake(1'b1);
    send(OP_WRITE, lba_of(0, 11, 2000), 100);
    expect_status_later(ST_DONE);
    wait_sent();
    wait_quiet();
    check_count++;
    if (records[records.size() - 1].address != start)
      fail($sformatf("write after the tail moved placed at %h, expected %h", records[records.size() - 1].address, start));
    set_intake(1'b0);
    load_cache(26'h1000, 26'h1000 + 26'h10_0000, 26'h8_0000, 26'h8_0000);
    set_intake(1'b1);

    $display("[%0t] destage: a move waiting on its pointer at every queue occupancy", $time);
    for (int fill = 0; fill <= DEPTH - 2; fill++) begin
      logic [33:0] source;
      logic [33:0] position;
      int cheapest;
      pointer = band_pointer[BANDS - 1];
      iss_ready_percent = 100;
      send(OP_WRITE, pointer, 16);
      send(OP_WRITE, pointer + 16, 16);
      wait_quiet();

      // Put the head just ahead of the second move's source, so that it would be the cheapest
      source = records[records.size() - 1].location;
      position = {source[33:24] - 10'(seek_table[0][15:0]), source[23:0]};
      cheapest = price_of(source, position);
      while (!head_allowed()) @(negedge clk);
      head_update(position);
      iss_ready_percent = 0;
      for (int i = 0; i < fill; i++) send(OP_READ, home_read_lba(), 8, 0, 0, location_above(position, cheapest + 1));
      send(OP_MOVE, pointer, 16, BANDS - 1);
      expect_status_later(ST_DONE);
      send(OP_MOVE, pointer + 16, 16, BANDS - 1);
      expect_status_later(ST_DONE);
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
    end

    // The strobed bytes equal the pointer both before and after the move, so every
    // ordering of the two writes leaves the move's end in the pointer.
    $display("[%0t] destage: firmware byte writes to a band pointer while its move issues", $time);
    clear_sets(21, 1);
    for (int delay = 0; delay <= 40; delay++) begin
      logic [31:0] value;
      logic [3:0] strobe;
      int response;
      pointer = lba_of(0, 21, 12'h400);
      strobe = (delay % 4 == 0) ? 4'b0001 : (delay % 4 == 1) ? 4'b0100 : (delay % 4 == 2) ? 4'b1000 : 4'b1101;
      band_write(20, pointer);
      iss_ready_percent = 100;
      send(OP_WRITE, pointer, 256);
      wait_quiet();
      iss_ready_percent = 0;
      send(OP_MOVE, pointer, 256, 20);
      expect_status_later(ST_DONE);
      wait_sent();
      wait_cycles(LATENCY_BOUND + 4);
      fork
        axi_write(BAND_BASE + 16'(20 * 4), pointer, strobe, response);
        begin
          wait_cycles(delay);
          iss_ready_percent = 100;
        end
      join
      wait_quiet();
      axi_read(BAND_BASE + 16'(20 * 4), value, response);
      check_count++;
      if (response != RESP_OKAY || value != pointer + 32'd256)
        fail($sformatf("band 20 pointer reads %h (response %0d) after a byte write with strobe %b, move %0d cycles in, expected %h",
                       value, response, strobe, delay, pointer + 32'd256));
    end

    $display("[%0t] destage: chained moves of a band in the upper half of the band table", $time);
    clear_sets(23, 1);
    pointer = lba_of(0, 23, 0);
    band_write(1023, pointer);
    send(OP_WRITE, pointer, 32);
    send(OP_WRITE, pointer + 32, 32);
    wait_quiet();
    iss_ready_percent = 0;
    send(OP_MOVE, pointer, 32, 1023);
    expect_status_later(ST_DONE);
    send(OP_MOVE, pointer + 32, 32, 1023);
    expect_status_later(ST_DONE);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_quiet();
    check_band_pointer(1023, pointer + 64);

    // The second move arrives after the first has left the queue, so only the pointer that
    // the first move's issue has just written can admit it
    $display("[%0t] destage: upper-half moves accepted 0 to 4 cycles after the previous destination beat", $time);
    for (int offset = 0; offset <= 4; offset++) begin
      int band;
      longint offered;
      int first;
      int second;
      band = 512 + 100 * offset;
      pointer = lba_of(0, 23, 256 * (offset + 1));
      band_write(band, pointer);
      iss_ready_percent = 100;
      send(OP_WRITE, pointer, 32);
      send(OP_WRITE, pointer + 32, 32);
      wait_quiet();

      // Take the source beat, then the destination beat in the next cycle
      iss_ready_percent = 0;
      send(OP_MOVE, pointer, 32, band);
      expect_status_later(ST_DONE);
      first = last_sent();
      wait_sent();
      wait_source_offer("upper-half move");
      offered = cycle;
      take_at(offered + 2);
      take_at(offered + 3);
      while (cycle < offered + 1 + offset) @(negedge clk);
      send(OP_MOVE, pointer + 32, 32, band);
      expect_status_later(ST_DONE);
      second = last_sent();
      wait_sent();
      check_count++;
      if (record_of(first).issue_cycle != offered + 3 || record_of(second).accept_cycle != offered + 3 + offset)
        fail($sformatf("upper-half move: destination beat at cycle %0d and next move accepted at %0d, the step needs %0d and %0d",
                       record_of(first).issue_cycle, record_of(second).accept_cycle, offered + 3, offered + 3 + offset));
      iss_ready_percent = 100;
      wait_quiet();
      check_band_pointer(band, pointer + 64);
    end

    $display("[%0t] destage: destage-heavy traffic with random iss_ready", $time);
    percent_move = 35;
    percent_fill = 25;
    iss_ready_percent = 70;
    cpl_ready_percent = 80;
    head_auto = 1'b1;
    for (int burst = 0; burst < 60; burst++) begin
      while (!room_for(8)) @(negedge clk);
      run_generator(8);
      wait_cycles(random_below(30));
    end
    drain();
    head_auto = 1'b0;
    check_counters("destage end");
  endtask


  // Pricing and the offer

  // A destage move standing as the offer is taken in the two cycles after a head update, which frees a read that
  // waited for it; meanwhile a dearer read was the only offerable entry. Between the second cycle after the update
  // and the re-rank bound nothing but the re-ranked winner may be offered (interface, Pricing and the offer).
  task automatic offer_inside_rerank();
    logic [31:0] x;
    logic [33:0] source;
    logic [33:0] old_head;
    logic [33:0] new_head;
    logic [33:0] dear;
    int move;
    int lone;
    int waiter;
    int band;
    $display("[%0t] pricing: no early offer inside the re-rank after a move's two beats", $time);
    x = lba_of(0, 12, 0);
    band = 45;
    clear_sets(12, 1);
    band_write(band, x);
    iss_ready_percent = 100;
    send(OP_WRITE, x, 1);
    expect_status_later(ST_DONE);
    wait_quiet();

    iss_ready_percent = 0;
    send(OP_MOVE, x, 1, band);
    expect_status_later(ST_DONE);
    move = last_sent();
    wait_sent();
    source = record_of(move).location;

    // The move, and the read of its blocks, lie a short wait past both head positions; the other read far off
    old_head = {10'(int'(source[33:24]) - int'(seek_table[0][15:0]) - 20), source[23:0]};
    new_head = {10'(int'(source[33:24]) - int'(seek_table[0][15:0]) - 60), source[23:0]};
    do dear = random_position(); while (price_of(dear, old_head) <= 800 || price_of(dear, new_head) <= 800);
    while (!head_allowed()) @(negedge clk);
    head_update(old_head);
    send(OP_READ, home_read_lba(), 8, 0, 0, dear);
    lone = last_sent();
    send(OP_READ, x, 1);
    waiter = last_sent();
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    check_count++;
    if (!(iss_valid && iss_data[11] && iss_data[5:0] == record_of(move).command.tag)) begin
      fail($sformatf("offer inside re-rank: the move (tag %0d) is not the standing offer: valid %b data %h",
                     record_of(move).command.tag, iss_valid, iss_data));
      drain();
      return;
    end
    if (price_of(record_of(waiter).location, new_head) >= price_of(record_of(lone).location, new_head))
      fail("bench: offer inside re-rank: the waiting read is not the cheaper at the new head");
    while (!head_allowed()) @(negedge clk);

    // Cycle 0 carries head_valid; iss_ready is high in cycles 1 and 2 only
    @(negedge clk);
    head_request_position = new_head;
    head_request = 1'b1;
    @(negedge clk);
    check_count++;
    if (!head_valid) fail("bench: offer inside re-rank: head_valid not driven");
    iss_pulse = 1'b1;
    @(negedge clk);
    iss_pulse = 1'b1;
    for (int step = 2; step <= SWEEP; step++) begin
      @(negedge clk);
      check_count++;
      if (step >= 3 && iss_valid && iss_data[5:0] != record_of(waiter).command.tag)
        fail($sformatf("offer of tag %0d in cycle %0d after a head update, inside the re-rank; the re-ranked winner is tag %0d",
                       iss_data[5:0], step, record_of(waiter).command.tag));
    end
    check_count++;
    if (!record_of(move).issued) fail("bench: offer inside re-rank: the move was not taken in cycles 1 and 2");
    drain();
  endtask

  task automatic test_pricing();
    logic [33:0] location;
    logic [33:0] position;
    logic [33:0] tied;
    logic [33:0] cheaper;
    int updates;
    watchdog_cycles = 150000;
    bring_up();
    iss_ready_percent = 0;

    $display("[%0t] pricing: oldest first before the first head update", $time);
    for (int i = 0; i < 8; i++) send(OP_READ, home_read_lba(), 8);
    send(OP_WRITE, lba_of(0, 15, 0), 16);
    send(OP_WRITE, lba_of(0, 15, 100), 16);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    repeat (4) begin
      pulse_iss_ready();
      wait_cycles(STABLE_CYCLES + 4);
    end

    $display("[%0t] pricing: cheapest first after head updates", $time);
    head_update(random_position());
    wait_cycles(STABLE_CYCLES + 4);
    repeat (4) begin
      pulse_iss_ready();
      wait_cycles(STABLE_CYCLES + 4);
    end
    for (int round = 0; round < 10; round++) begin
      while (queued_total() < 12) send(OP_READ, home_read_lba(), 8 + random_below(8));
      wait_sent();
      head_update(random_position());
      wait_cycles(STABLE_CYCLES + 4);
      pulse_iss_ready();
      wait_cycles(STABLE_CYCLES + 4);
    end
    drain();

    $display("[%0t] pricing: single candidate offered without a pass", $time);
    for (int i = 0; i < 6; i++) begin
      send(OP_READ, home_read_lba(), 8);
      wait_quiet();
      wait_cycles(3);
    end

    $display("[%0t] pricing: equal prices go to reads, then to the oldest", $time);
    iss_ready_percent = 0;
    position = random_position();
    head_update(position);
    location = location_of(append_point);
    send(OP_WRITE, lba_of(0, 14, 0), 8);
    send(OP_READ, home_read_lba(), 8, 0, 0, location);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_quiet();

    // Sweep a write and an equal-priced read arriving together across a pass
    for (int offset = 0; offset <= SWEEP + 2; offset++) begin
      iss_ready_percent = 0;
      head_update(random_position());
      wait_cycles(offset);
      location = location_of(append_point);
      send(OP_WRITE, lba_of(1, 14, 0), 8);
      send(OP_READ, home_read_lba(), 8, 0, 0, location);
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
      wait_cycles(SWEEP);
    end

    // Offer a write alone, then add a read of equal price
    iss_ready_percent = 0;
    location = location_of(append_point);
    send(OP_WRITE, lba_of(0, 14, 0), 8);
    expect_status_later(ST_DONE);
    wait_sent();
    repeat (SWEEP) if (!iss_valid) @(negedge clk);
    send(OP_READ, home_read_lba(), 8, 0, 0, location);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    iss_ready_percent = 100;
    wait_quiet();
    iss_ready_percent = 0;
    location = random_position();
    for (int i = 0; i < 3; i++) send(OP_READ, home_read_lba(), 8, 0, 0, location);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    repeat (2) begin
      pulse_iss_ready();
      wait_cycles(STABLE_CYCLES + 4);
    end
    iss_ready_percent = 100;
    wait_quiet();

    $display("[%0t] pricing: equal prices after an issue out of age order", $time);
    while (!head_allowed()) @(negedge clk);
    position = random_position();
    head_update(position);
    tied = location_after(position, 200 + random_below(400));
    cheaper = location_after(position, random_below(150));
    for (int slot = 0; slot < 4; slot++) begin
      iss_ready_percent = 0;
      for (int i = 0; i < 4; i++) send(OP_READ, home_read_lba(), 8, 0, 0, i == slot ? cheaper : tied);
      wait_sent();
      repeat (4) begin
        wait_cycles(STABLE_CYCLES + 4);
        pulse_iss_ready();
      end
      wait_quiet();
    end

    // A rejected command holds an entry for a few cycles, so its neighbours in age are renumbered
    $display("[%0t] pricing: equal prices after rejections", $time);
    for (int round = 0; round < 6; round++) begin
      iss_ready_percent = 0;
      send(OP_READ, home_read_lba(), 8, 0, 0, tied);
      case (round % 3)
        0: send(OP_READ, lba_of(3, 1, 0), 0);
        1: send(OP_RESERVED, lba_of(3, 1, 0), 8);
        default: send(OP_READ, lba_of(0, 15, 8), 16);
      endcase
      expect_status_later(round % 3 == 2 ? ST_PARTIAL : ST_RANGE);
      send(OP_READ, home_read_lba(), 8, 0, round / 3, tied);
      send(OP_READ, home_read_lba(), 8, 0, 0, tied);
      send(OP_READ, home_read_lba(), 8, 0, 6, tied);
      wait_sent();
      repeat (4) begin
        wait_cycles(STABLE_CYCLES + 4);
        pulse_iss_ready();
      end
      wait_quiet();
    end

    $display("[%0t] pricing: equal prices around a rejection at every queue occupancy", $time);
    for (int fill = 1; fill <= DEPTH - 2; fill++) begin
      iss_ready_percent = 0;
      for (int i = 0; i < fill - 1; i++) send(OP_READ, home_read_lba(), 8, 0, 0, location_above(position, 800));
      send(OP_READ, home_read_lba(), 8, 0, 0, tied);
      if (fill % 2 == 0) send(OP_READ, lba_of(0, 15, 8), 16);
      else send(OP_READ, lba_of(3, 1, 0), 0);
      expect_status_later(fill % 2 == 0 ? ST_PARTIAL : ST_RANGE);
      send(OP_READ, home_read_lba(), 8, 0, 0, tied);
      if (fill + 3 <= DEPTH) send(OP_READ, home_read_lba(), 8, 0, 0, tied);
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      pulse_iss_ready();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
    end

    $display("[%0t] pricing: equal prices at every queue occupancy", $time);
    for (int fill = 0; fill <= DEPTH - 2; fill++) begin
      iss_ready_percent = 0;
      for (int i = 0; i < fill; i++) send(OP_READ, home_read_lba(), 8, 0, 0, location_above(position, 800));
      send(OP_READ, home_read_lba(), 8, 0, 0, tied);
      send(OP_READ, home_read_lba(), 8, 0, 0, tied);
      wait_sent();
      wait_cycles(STABLE_CYCLES + 4);
      iss_ready_percent = 100;
      wait_quiet();
    end

    $display("[%0t] pricing: seek table rewritten during a pass", $time);
    iss_ready_percent = 0;
    for (int i = 0; i < 12; i++) send(OP_READ, home_read_lba(), 8);
    wait_sent();
    position = random_position();
    head_update(position);
    wait_cycles(3);
    foreach (pending[i]) begin
      int address;
      int distance;
      logic [33:0] target;
      target = records[pending[i]].location;
      distance = int'(target[19:0]) - int'(position[19:0]);
      if (distance < 0) distance = -distance;
      address = ((target[23:20] != position[23:20]) ? 128 : 0) + distance_class(distance);
      seek_write(address, {16'd900, 16'(random_below(1000))});
    end
    head_update(position);
    wait_cycles(STABLE_CYCLES + 4);
    pulse_iss_ready();
    wait_cycles(STABLE_CYCLES + 4);
    load_seek_table();
    head_update(random_position());
    wait_cycles(STABLE_CYCLES + 4);

    $display("[%0t] pricing: head updates closer than the re-rank time", $time);
    while (queued_total() < 16) send(OP_READ, home_read_lba(), 8);
    wait_sent();
    wait_cycles(SWEEP + 2);
    close_heads_allowed = 1'b1;
    updates = 0;
    repeat (12) begin
      head_update(random_position());
      wait_cycles(random_below(SWEEP - 4));
      updates++;
    end
    wait_cycles(SWEEP + 2);
    close_heads_allowed = 1'b0;
    wait_cycles(STABLE_CYCLES + 4);
    check_count++;
    if (close_head_count == 0) fail("the head spacing assertion never fired on close updates");
    $display("[%0t] pricing: head spacing assertion fired %0d times over %0d close updates, as intended", $time,
             close_head_count, updates);

    $display("[%0t] pricing: re-rank time with a full queue", $time);
    while (queued_total() < DEPTH - 4) send(OP_READ, home_read_lba(), 8);
    wait_sent();
    repeat (8) begin
      wait_cycles(SWEEP + 2);
      head_update(random_position());
      wait_cycles(STABLE_CYCLES + 4);
    end
    drain();
    offer_inside_rerank();
    $display("pricing: re-rank at most %0d cycles over %0d updates, first offer at most %0d cycles", rerank_max,
             rerank_samples, latency_max);
    check_counters("pricing end");
  endtask

  // Ready inputs

  task automatic firmware_traffic(int operations, ref bit stop);
    logic [31:0] value;
    int response;
    for (int i = 0; i < operations && !stop; i++) begin
      int set;
      int way;
      case (random_below(4))
        0: begin
          axi_read(REG_STATUS, value, response);
          if (response != RESP_OKAY) fail($sformatf("STATUS read answered %0d", response));
        end
        1: begin
          set = FIRMWARE_SET_BASE + random_below(FIRMWARE_SETS);
          way = random_below(2);
          extent_write(set, way, {1'b0, 31'(random32()), random32()});
        end
        2: begin
          set = FIRMWARE_SET_BASE + random_below(FIRMWARE_SETS);
          check_extent(set, random_below(2));
        end
        default: band_poll(random_below(BANDS));
      endcase
      wait_cycles(random_below(10));
    end
  endtask

  task automatic test_ready();
    bit stop;
    watchdog_cycles = 150000;
    bring_up();
    clear_sets(FIRMWARE_SET_BASE, FIRMWARE_SETS);
    head_update(random_position());
    head_auto = 1'b1;

    $display("[%0t] ready: iss_ready, cpl_ready, axi_bready and axi_rready toggled at random", $time);
    iss_ready_percent = 50;
    cpl_ready_percent = 50;
    bready_percent = 50;
    rready_percent = 50;
    stop = 1'b0;
    fork
      begin
        for (int burst = 0; burst < 50; burst++) begin
          while (!room_for(10)) @(negedge clk);
          run_burst(4 + random_below(6));
          wait_cycles(random_below(20));
        end
        stop = 1'b1;
      end
      firmware_traffic(100000, stop);
    join
    drain();

    $display("[%0t] ready: all ready inputs held high", $time);
    bready_percent = 100;
    rready_percent = 100;
    stop = 1'b0;
    fork
      begin
        for (int burst = 0; burst < 30; burst++) begin
          while (!room_for(10)) @(negedge clk);
          run_burst(4 + random_below(6));
        end
        stop = 1'b1;
      end
      firmware_traffic(100000, stop);
    join
    drain();
    head_auto = 1'b0;

    $display("[%0t] ready: cpl_ready low for 2000 cycles with a full queue and PARTIAL reads", $time);
    send(OP_WRITE, lba_of(0, 14, 0), 64);
    wait_quiet();
    iss_ready_percent = 0;
    cpl_ready_percent = 0;
    for (int i = 0; i < DEPTH; i++) send(OP_READ, home_read_lba(), 8);
    for (int i = 0; i < 40; i++) send(OP_READ, lba_of(0, 14, 60), 10);
    wait_cycles(600);
    iss_ready_percent = 100;
    wait_cycles(1400);
    check_register(REG_STATUS, "STATUS with cpl_ready held low");
    $display("[%0t] ready: %0d records held, %0d commands queued, %0d waiting", $time, outstanding, pending.size(),
             command_queue.size());
    check_count++;
    if (outstanding > CREDITS) fail($sformatf("%0d records outstanding, above %0d credits", outstanding, CREDITS));
    cpl_ready_percent = 100;
    wait_quiet();
    check_count++;
    if (accepted_count != issued_count + rejected_count)
      fail($sformatf("%0d accepted, %0d issued and %0d rejected", accepted_count, issued_count, rejected_count));
    check_counters("ready end");
  endtask

  // rst_n alone

  // Hold a command on the port across the reset and check that it waits for intake
  task automatic core_reset_with_access();
    bit head_was_auto;
    @(negedge clk);
    head_was_auto = head_auto;
    head_auto = 1'b0;
    generator_budget = 0;
    while (presenting) @(negedge clk);
    send(OP_READ, home_read_lba(), 8);
    while (!presenting) @(negedge clk);
    core_reset(RESET_NS, 6000);
    check_register(REG_STATUS, "STATUS in the first AXI access after rst_n");
    check_register(REG_CONTROL, "CONTROL after rst_n");
    check_register(REG_GEOMETRY, "GEOMETRY after rst_n");
    // Every configuration register reads its reset value of 0 until firmware writes it again
    check_register(REG_CACHE_CYLINDER, "CACHE_CYLINDER after rst_n");
    check_register(REG_CACHE_START, "CACHE_START after rst_n");
    check_register(REG_CACHE_END, "CACHE_END after rst_n");
    check_register(REG_CACHE_TAIL, "CACHE_TAIL after rst_n");
    check_register(REG_APPEND, "APPEND after rst_n");
    wait_cycles(20);
    check_count++;
    if (!presenting) fail("the command held across rst_n was taken before intake was enabled");
    head_auto = head_was_auto;
  endtask

  task automatic test_core_reset();
    logic [31:0] pointer;
    int tag_second;
    int tag_read;
    logic [25:0] address;
    watchdog_cycles = 150000;
    band_retired[BANDS - 1] = 1'b1;
    bring_up();
    band_retired[BANDS - 1] = 1'b1;
    head_update(random_position());

    $display("[%0t] core reset: rst_n while a move waits on its band pointer", $time);
    pointer = band_pointer[BANDS - 1];
    send(OP_WRITE, pointer, 300);
    send(OP_WRITE, pointer + 300, 200);
    tag_second = last_sent();
    wait_quiet();
    address = record_of(tag_second).address;
    iss_ready_percent = 0;
    send(OP_MOVE, pointer, 300, BANDS - 1);
    send(OP_MOVE, pointer + 300, 200, BANDS - 1);
    wait_sent();
    wait_cycles(30);
    core_reset_with_access();
    recover();
    iss_ready_percent = 100;
    wait_quiet();
    send(OP_READ, pointer + 310, 20);
    tag_read = last_sent();
    wait_quiet();
    check_count++;
    if (!record_of(tag_read).cache || record_of(tag_read).address != address + 10)
      fail($sformatf("read after recovery resolved to %h, expected cache address %h", record_of(tag_read).address,
                     address + 10));
    send(OP_MOVE, pointer, 300, BANDS - 1);
    send(OP_MOVE, pointer + 300, 200, BANDS - 1);
    send(OP_READ, pointer + 310, 20);
    wait_quiet();

    for (int round = 0; round < 3; round++) begin
      $display("[%0t] core reset %0d: rst_n for %0.1f ns in random traffic", $time, round, RESET_NS);
      iss_ready_percent = 85;
      cpl_ready_percent = 85;
      head_auto = 1'b1;
      @(negedge clk);
      generator_budget = 100000;
      wait_cycles(150 + random_below(600));
      core_reset_with_access();
      recover();
      run_generator(100);
      drain();
      head_auto = 1'b0;
    end

    // Raise test_mode with both resets high, which must change nothing
    $display("[%0t] core reset: test_mode raised with commands queued", $time);
    iss_ready_percent = 0;
    for (int i = 0; i < 4; i++) send(OP_READ, home_read_lba(), 8);
    wait_sent();
    wait_cycles(STABLE_CYCLES + 4);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    check_counters("test_mode raised");
    check_register(REG_CONTROL, "CONTROL with test_mode raised");

    $display("[%0t] core reset: axi_rst_n in test mode, across a register write", $time);
    for (int offset = 4; offset < 32; offset += 8) cut_access(1, 0, offset);
    check_counters("axi_rst_n in test mode");
    check_register(REG_CONTROL, "CONTROL after axi_rst_n in test mode");
    check_register(REG_GEOMETRY, "GEOMETRY after axi_rst_n in test mode");

    $display("[%0t] core reset: rst_n in test mode", $time);
    core_reset_with_access();
    check_counters("rst_n in test mode");
    check_extent(0, 0);
    check_extent(0, 1);
    recover();
    iss_ready_percent = 100;
    wait_quiet();

    $display("[%0t] core reset: test_mode dropped, then rst_n", $time);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);
    core_reset_with_access();
    recover();
    run_generator(50);
    drain();
    wait_cycles(SWEEP + 4);
    check_counters("core reset end");
  endtask

  // axi_rst_n alone, both resets, and resets across an AXI transfer

  // Kind 0 is rst_n alone, 1 axi_rst_n alone, 2 both from the same instant
  task automatic reset_kind(int kind, int phase_ps = 13333);
    #(real'(random_below(phase_ps)) / 1000.0);
    fork
      if (kind != 1) core_reset(RESET_NS, 1);
      if (kind != 0) axi_reset(RESET_NS, 1);
    join
  endtask

  // One firmware access cut by a reset at a given cycle offset
  task automatic cut_access(int kind, int operation, int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [15:0] address;
    int response;
    int readback;
    int set;
    int index;
    realtime answered;
    realtime cut;
    bit answered_first;
    bit ok;
    set = FIRMWARE_SET_BASE + offset % FIRMWARE_SETS;
    index = set * 2;
    address = (operation == 0) ? REG_CACHE_CYLINDER : extent_address(set, 0, 0);
    old_value = (operation == 0) ? register_value[REG_CACHE_CYLINDER >> 2] : map_word[index][31:0];
    new_value = (operation == 0) ? 32'(random_below(1 << 20)) : random32();
    answered = 0;
    cut = 0;
    @(negedge clk);
    fork
      begin
        if (operation == 2) axi_read(address, value, response);
        else axi_write(address, new_value, 4'hF, response);
        answered = $realtime;
      end
      begin
        wait_cycles(offset);
        cut = $realtime;
        reset_kind(kind);
      end
    join
    wait_cycles(12);
    answered_first = answered < cut && response != RESP_ABORTED;
    check_count++;

    // Response
    if (kind == 0 && response == RESP_ABORTED) fail("rst_n alone aborted an AXI transfer");
    if (response != RESP_OKAY && response != RESP_SLVERR && response != RESP_ABORTED)
      fail($sformatf("reset cut: response %0d", response));
    if (answered_first && response != RESP_OKAY)
      fail($sformatf("reset cut: response %0d before the reset", response));
    if (operation == 2 && response == RESP_OKAY && value != old_value)
      fail($sformatf("reset cut: table read returned %h, expected %h", value, old_value));
    if (operation == 2 && response == RESP_SLVERR && value != 0)
      fail($sformatf("reset cut: aborted read returned %h, expected 0", value));

    // Target after the reset
    if (operation == 0) begin
      register_read(REG_CACHE_CYLINDER, value);
      if (kind == 1) ok = answered_first ? value == new_value : (value == new_value || value == old_value);
      else if (kind == 0) ok = value == 0 || (value == new_value && response == RESP_OKAY && !answered_first);
      else ok = answered_first ? value == 0 : (value == 0 || value == new_value);
      register_value[REG_CACHE_CYLINDER >> 2] = value;
    end else begin
      axi_read(address, value, readback);
      @(negedge clk);
      if (readback != RESP_OKAY) fail($sformatf("table read after a reset answered %0d", readback));
      if (operation == 2) ok = value == old_value;
      else if (answered_first || (kind == 0 && response == RESP_OKAY)) ok = value == new_value;
      else ok = value == new_value || value == old_value;
      map_word[index][31:0] = value;
    end
    if (!ok)
      fail($sformatf("reset kind %0d cut operation %0d at offset %0d: target holds %h, old %h, new %h (response %0d)",
                     kind, operation, offset, value, old_value, new_value, response));

    // The slave still works
    register_write(REG_CACHE_CYLINDER, 32'(random_below(1 << 20)));
    check_register(REG_CACHE_CYLINDER, "CACHE_CYLINDER after a reset cut");
  endtask

  task automatic test_axi_reset();
    bit stop;
    longint accepted_before;
    logic [31:0] value;
    int response;
    int length;
    realtime started;
    watchdog_cycles = 200000;
    bring_up();
    clear_sets(FIRMWARE_SET_BASE, FIRMWARE_SETS);
    head_update(random_position());
    head_auto = 1'b1;
    iss_ready_percent = 90;
    cpl_ready_percent = 90;

    $display("[%0t] axi reset: axi_rst_n alone in mid-traffic", $time);
    for (int round = 0; round < 3; round++) begin
      @(negedge clk);
      generator_budget = 100000;
      wait_cycles(100 + random_below(300));
      stop = 1'b0;
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            int set;
            set = FIRMWARE_SET_BASE + random_below(FIRMWARE_SETS);
            axi_read(REG_STATUS, value, response);
            axi_write(extent_address(set, 0, 1), 32'h0000_0000, 4'hF, response);
            @(negedge clk);
            if (response == RESP_OKAY) map_word[set * 2][63:32] = '0;
            else if (response != RESP_ABORTED) fail($sformatf("extent write answered %0d", response));
          end
        end
        begin
          wait_cycles(20 + random_below(60));
          axi_reset();
          accepted_before = accepted_count;
          check_extent(FIRMWARE_SET_BASE, 0);
        end
      join
      wait_cycles(30);
      check_count++;
      if (accepted_count == accepted_before) fail("intake stopped after axi_rst_n");
      generator_budget = 0;
      wait_quiet();
      for (int set = FIRMWARE_SET_BASE; set < FIRMWARE_SET_BASE + FIRMWARE_SETS; set++) check_extent(set, 0);
    end

    $display("[%0t] axi reset: both resets together in mid-traffic", $time);
    @(negedge clk);
    generator_budget = 100000;
    wait_cycles(200 + random_below(300));
    head_auto = 1'b0;
    generator_budget = 0;
    while (presenting) @(negedge clk);
    send(OP_READ, home_read_lba(), 8);
    while (!presenting) @(negedge clk);
    reset_kind(2, 6000);
    check_register(REG_STATUS, "STATUS in the first AXI access after both resets");
    wait_cycles(20);
    check_count++;
    if (!presenting) fail("the command held across both resets was taken before intake was enabled");
    recover();
    drain();
    head_auto = 1'b0;

    $display("[%0t] axi reset: each reset at every cycle of a firmware access", $time);
    set_intake(1'b0);
    started = $realtime;
    axi_write(extent_address(FIRMWARE_SET_BASE, 0, 0), 32'h0, 4'hF, response);
    length = int'(($realtime - started) / clk_period) + 2;
    $display("[%0t] axi reset: an undisturbed write takes %0d clk cycles", $time, length);
    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 3; operation++) begin
        for (int offset = 0; offset <= length; offset++) cut_access(kind, operation, offset);
        $display("[%0t] axi reset: kind %0d, operation %0d, %0d offsets done", $time, kind, operation, length + 1);
      end
    recover();
    run_generator(100);
    drain();
    check_counters("axi reset end");
  endtask

  // Tables under reset and firmware traffic

  task automatic check_whole_map();
    logic [31:0] value;
    int response;
    int mismatches;
    mismatches = 0;
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 2; way++)
        for (int half = 0; half < 2; half++) begin
          int index;
          bit ok;
          logic [31:0] word;
          logic [31:0] mask;
          index = set * 2 + way;
          axi_read(extent_address(set, way, half), value, response);
          if (response != RESP_OKAY) fail($sformatf("map read set %0d answered %0d", set, response));
          word = half ? map_word[index][63:32] : map_word[index][31:0];
          mask = half ? map_mask[index][63:32] : map_mask[index][31:0];
          ok = ((value ^ word) & mask) == 0;
          foreach (uncertain_words[i])
            if (uncertain_words[i].index == index) begin
              word = half ? uncertain_words[i].word[63:32] : uncertain_words[i].word[31:0];
              mask = half ? uncertain_words[i].mask[63:32] : uncertain_words[i].mask[31:0];
              if (((value ^ word) & mask) == 0) ok = 1'b1;
            end
          check_count++;
          if (!ok) begin
            mismatches++;
            fail($sformatf("extent map set %0d way %0d half %0d reads %h, expected %h", set, way, half, value,
                           half ? map_word[index][63:32] : map_word[index][31:0]));
          end
        end
    $display("[%0t] tables: whole extent map read back, %0d mismatches, %0d words allowed either value", $time,
             mismatches, uncertain_words.size());
  endtask


  task automatic firmware_table_traffic(ref bit stop);
    logic [31:0] value;
    int response;
    while (!stop) begin
      int set;
      int way;
      int half;
      int index;
      case (random_below(4))
        0, 1: begin
          set = FIRMWARE_SET_BASE + random_below(FIRMWARE_SETS);
          way = random_below(2);
          half = random_below(2);
          index = set * 2 + way;
          value = random32();

          // Load no valid extent while intake runs
          if (half == 1) value[31] = 1'b0;
          firmware_write_open = 1'b1;
          axi_write(extent_address(set, way, half), value, 4'hF, response);
          firmware_write_open = 1'b0;
          @(negedge clk);
          if (response == RESP_OKAY) begin
            if (half) map_word[index][63:32] = value;
            else map_word[index][31:0] = value;
          end else begin
            map_change_t change;
            change.index = index;
            change.word = half ? {value, 32'd0} : {32'd0, value};
            change.mask = half ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
            change.cycle = cycle;
            uncertain_words.push_back(change);
          end
        end
        2: band_poll(random_below(BANDS));
        default: begin
          axi_read(REG_STATUS, value, response);
          if (response != RESP_OKAY && rst_n) fail($sformatf("STATUS read answered %0d", response));
        end
      endcase
      wait_cycles(random_below(6));
    end
  endtask

  task automatic test_tables();
    bit stop;
    watchdog_cycles = 400000;
    release_resets();
    load_registers();
    load_seek_table();
    load_bands();

    $display("[%0t] tables: writing a pattern over the whole extent map", $time);
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 2; way++) begin
        logic [63:0] word;
        bit traffic;
        int response;
        traffic = set < HOST_SETS || (set >= BAND_SET_BASE && set < BAND_SET_BASE + BANDS * BAND_REGIONS);
        word = {traffic ? 1'b0 : 1'(random32()), 31'(random32()), random32()};
        axi_write(extent_address(set, way, 0), word[31:0], 4'hF, response);
        if (response != RESP_OKAY) fail($sformatf("pattern write answered %0d", response));
        axi_write(extent_address(set, way, 1), word[63:32], 4'hF, response);
        if (response != RESP_OKAY) fail($sformatf("pattern write answered %0d", response));
        map_word[set * 2 + way] = word;
        map_mask[set * 2 + way] = '1;
        if (set % 128 == 127 && way == 1) $display("[%0t] tables: %0d sets written", $time, set + 1);
      end
    set_intake(1'b1);
    head_update(random_position());
    head_auto = 1'b1;
    iss_ready_percent = 90;
    cpl_ready_percent = 90;
    percent_move = 30;
    percent_fill = 20;

    $display("[%0t] tables: rst_n during intake and firmware table writes", $time);
    stop = 1'b0;
    @(negedge clk);
    generator_budget = 100000;
    fork
      firmware_table_traffic(stop);
      begin
        int attempts;
        bit hit;
        wait_cycles(400 + random_below(600));

        // Wait for a write just accepted while a firmware table write is open
        hit = 1'b0;
        attempts = 0;
        while (!hit && attempts < 3000) begin
          @(negedge clk);
          attempts++;
          hit = firmware_write_open && records.size() > 0 && records[records.size() - 1].status == ST_DONE
                && records[records.size() - 1].command.opcode == OP_WRITE
                && records[records.size() - 1].accept_cycle + 2 >= cycle;
        end
        if (hit) $display("[%0t] tables: rst_n right after a write was accepted, with a firmware write open", $time);
        else fail("tables: no write was accepted while a firmware table write was open");
        generator_budget = 0;
        core_reset(RESET_NS, 6000);
        wait_cycles(10);
        stop = 1'b1;
      end
    join
    check_whole_map();
    uncertain_words.delete();
    for (int set = FIRMWARE_SET_BASE; set < FIRMWARE_SET_BASE + FIRMWARE_SETS; set++)
      for (int way = 0; way < 2; way++) extent_write(set, way, {1'b0, 31'(random32()), random32()});
    recover();

    $display("[%0t] tables: band polls and firmware map writes during destage-heavy traffic", $time);
    stop = 1'b0;
    fork
      firmware_table_traffic(stop);
      begin
        for (int burst = 0; burst < 50; burst++) begin
          while (!room_for(8)) @(negedge clk);
          run_generator(8);
          wait_cycles(random_below(20));
        end
        stop = 1'b1;
      end
    join
    drain();
    head_auto = 1'b0;
    for (int set = FIRMWARE_SET_BASE; set < FIRMWARE_SET_BASE + FIRMWARE_SETS; set++)
      for (int way = 0; way < 2; way++) check_extent(set, way);
    check_counters("tables end");
  endtask


  // Counterexamples of the ordering models

  // Raise iss_ready for exactly the given bench cycle
  task automatic take_at(longint when);
    while (cycle < when - 2) @(negedge clk);
    if (cycle != when - 2) fail($sformatf("bench: iss_ready for cycle %0d asked at cycle %0d", when, cycle));
    iss_pulse = 1'b1;
  endtask

  function automatic void check_spacing(string name, int first, int second, int cycles);
    check_count++;
    if (record_of(second).accept_cycle - record_of(first).accept_cycle != cycles)
      fail($sformatf("%s: accepted %0d cycles apart, the case needs %0d", name,
                     record_of(second).accept_cycle - record_of(first).accept_cycle, cycles));
  endfunction

  task automatic wait_source_offer(string name);
    int waited;
    waited = 0;
    while (!(iss_valid && iss_data[11]) && waited < 4 * SWEEP) begin
      @(negedge clk);
      waited++;
    end
    if (!(iss_valid && iss_data[11])) fail($sformatf("%s: no source beat offered", name));
  endtask

  task automatic test_model_cases();
    logic [31:0] x;
    int band;
    int first;
    int second;
    int third;
    int last_read;
    longint start;
    int response;
    watchdog_cycles = 60000;
    bring_up();

    $display("[%0t] model case 1: a second move of the same blocks while the first is queued", $time);
    band = 30;
    for (int step = 0; step < 9; step++) begin
      x = lba_of(0, 1, 64 * step);
      clear_sets(1, 1);
      band_write(band, x);
      iss_ready_percent = 100;
      send(OP_WRITE, x, 1);
      expect_status_later(ST_DONE);
      wait_quiet();
      iss_ready_percent = 0;
      send(OP_MOVE, x, 1, band);
      expect_status_later(ST_DONE);
      first = last_sent();
      send(OP_WRITE, x, 1, 0, step / 3);
      expect_status_later(ST_DONE);
      second = last_sent();
      send(OP_MOVE, x, 1, band, 1 + step % 3);
      expect_status_later(ST_ORDER);
      third = last_sent();
      wait_sent();
      check_spacing("model case 1, write after move", first, second, 1 + step / 3);
      check_spacing("model case 1, second move", second, third, 2 + step % 3);
      iss_ready_percent = 100;
      wait_quiet();
    end

    $display("[%0t] model case 2: a band pointer rewound after its move completes", $time);
    x = lba_of(0, 2, 0);
    band = 31;
    band_write(band, x);
    send(OP_WRITE, x, 1);
    wait_quiet();
    send(OP_MOVE, x, 1, band);
    expect_status_later(ST_DONE);
    wait_quiet();
    send(OP_WRITE, x, 1);
    expect_status_later(ST_DONE);
    wait_quiet();
    send(OP_MOVE, x, 1, band);
    expect_status_later(ST_ORDER);
    wait_quiet();
    band_write(band, x);
    send(OP_WRITE, x, 1);
    expect_status_later(ST_DONE);
    send(OP_MOVE, x, 1, band);
    expect_status_later(ST_DONE);
    wait_quiet();

    // Reads after the gap must miss, so the reference word is cleared in the gap cycle itself
    $display("[%0t] model case 3: reads of an extent streamed over a firmware write that clears it", $time);
    x = lba_of(0, 3, 0);
    send(OP_WRITE, x, 1);
    wait_quiet();
    iss_ready_percent = 0;
    fork
      begin
        axi_write(extent_address(3, 0, 1), 32'h0, 4'hF, response);
        if (response != RESP_OKAY) fail($sformatf("model case 3: extent write answered %0d", response));
      end
      for (int i = 0; i < 20; i++) send(OP_READ, x, 1);
      begin
        bit gap;
        gap = 1'b0;
        start = cycle;
        while (!gap && cycle < start + 40) begin
          @(negedge clk);
          if (cmd_valid && !cmd_ready) begin
            map_word[6][63:32] = '0;
            gap = 1'b1;
            $display("[%0t] model case 3: intake gap at cycle %0d", $time, cycle);
          end
        end
        check_count++;
        if (!gap) fail("model case 3: no intake gap while the firmware write was open");
      end
    join
    wait_sent();
    iss_ready_percent = 100;
    wait_quiet();
    check_extent(3, 0);

    $display("[%0t] model case 4: a read of a write's blocks 1 to 4 cycles behind it", $time);
    for (int offset = 1; offset <= 4; offset++) begin
      x = lba_of(0, 4, 64 * offset);
      clear_sets(4, 1);
      iss_ready_percent = 0;
      send(OP_WRITE, x, 1);
      expect_status_later(ST_DONE);
      first = last_sent();
      send(OP_READ, x, 1, 0, offset - 1);
      second = last_sent();
      wait_sent();
      check_spacing("model case 4", first, second, offset);
      check_count++;
      if (!record_of(second).cache || record_of(second).address != record_of(first).address)
        fail("bench: model case 4 read does not resolve to the write");
      iss_ready_percent = 100;
      wait_quiet();
    end

    $display("[%0t] model case 5: a chained move accepted while its predecessor issues", $time);
    for (int offset = 0; offset <= 2; offset++) begin
      x = lba_of(0, 5, 64 * offset);
      band = 32 + offset;
      clear_sets(5, 1);
      band_write(band, x);
      iss_ready_percent = 100;
      send(OP_WRITE, x, 1);
      expect_status_later(ST_DONE);
      send(OP_WRITE, x + 1, 1);
      expect_status_later(ST_DONE);
      wait_quiet();
      iss_ready_percent = 0;
      send(OP_MOVE, x, 1, band);
      expect_status_later(ST_DONE);
      first = last_sent();
      wait_sent();
      wait_source_offer("model case 5");
      start = cycle;
      send(OP_MOVE, x + 1, 1, band);
      expect_status_later(ST_DONE);
      second = last_sent();
      take_at(start + 2 + offset);
      wait_cycles(4);
      check_count++;
      if (record_of(second).accept_cycle != start + 2 || record_of(first).source_cycle != start + 2 + offset)
        fail($sformatf("model case 5: move accepted at cycle %0d, source beat of its predecessor at %0d, the case needs %0d and %0d",
                       record_of(second).accept_cycle, record_of(first).source_cycle, start + 2, start + 2 + offset));
      iss_ready_percent = 100;
      wait_quiet();

      // Same timing with a rewrite between, so the new move overlaps the one issuing
      x = lba_of(0, 6, 64 * offset);
      band = 40 + offset;
      clear_sets(6, 1);
      band_write(band, x);
      send(OP_WRITE, x, 1);
      expect_status_later(ST_DONE);
      wait_quiet();
      iss_ready_percent = 0;
      send(OP_MOVE, x, 1, band);
      expect_status_later(ST_DONE);
      first = last_sent();
      send(OP_WRITE, x, 1);
      expect_status_later(ST_DONE);
      wait_sent();
      wait_source_offer("model case 5");
      start = cycle;
      send(OP_MOVE, x, 1, band);
      expect_status_later(ST_ORDER);
      second = last_sent();
      take_at(start + 2 + offset);
      wait_cycles(4);
      check_count++;
      if (record_of(second).accept_cycle != start + 2 || record_of(first).source_cycle != start + 2 + offset)
        fail("model case 5: the overlapping move missed its timing");
      iss_ready_percent = 100;
      wait_quiet();
    end

    $display("[%0t] model case 6: a read 1 to 3 cycles behind a move refused with NO_EXTENT", $time);
    for (int offset = 1; offset <= 3; offset++) begin
      x = lba_of(0, 7, 64 * offset);
      iss_ready_percent = 0;
      send(OP_MOVE, x, 1, 30);
      expect_status_later(ST_NO_EXTENT);
      first = last_sent();
      send(OP_READ, x, 1, 0, offset - 1);
      expect_status_later(ST_DONE);
      second = last_sent();
      wait_sent();
      check_spacing("model case 6", first, second, offset);
      iss_ready_percent = 100;
      wait_quiet();
    end

    $display("[%0t] model case 7: a read arriving as the write it follows issues", $time);
    for (int offset = 3; offset <= 5; offset++) begin
      x = lba_of(0, 8, 64 * offset);
      clear_sets(8, 1);
      iss_ready_percent = 0;
      @(negedge clk);
      start = cycle;
      send(OP_WRITE, x, 1);
      expect_status_later(ST_DONE);
      first = last_sent();
      send(OP_READ, x, 1, 0, offset - 1);
      second = last_sent();
      take_at(start + 2 + LATENCY_BOUND);
      wait_sent();
      wait_cycles(4);
      check_spacing("model case 7", first, second, offset);
      check_count++;
      if (record_of(first).accept_cycle != start + 2 || record_of(first).issue_cycle != start + 2 + LATENCY_BOUND)
        fail($sformatf("model case 7: write accepted at cycle %0d and issued at %0d, the case needs %0d and %0d",
                       record_of(first).accept_cycle, record_of(first).issue_cycle, start + 2, start + 2 + LATENCY_BOUND));
      iss_ready_percent = 100;
      wait_quiet();
    end

    $display("[%0t] model case 8: two reads taken at once with iss_ready held high", $time);
    for (int offset = 1; offset <= 3; offset++) begin
      x = lba_of(0, 9, 64 * offset);
      iss_ready_percent = 100;
      send(OP_READ, x, 1);
      send(OP_READ, x + 1, 1, 0, offset - 1);
      wait_quiet();
      repeat (SWEEP + 5) begin
        @(negedge clk);
        if (iss_valid) fail($sformatf("model case 8: offer of tag %0d after both reads issued", iss_data[5:0]));
      end
    end

    $display("[%0t] model case 9: QUEUE_DEPTH + 1 reads back to back", $time);
    iss_ready_percent = 0;
    for (int i = 0; i <= DEPTH; i++) send(OP_READ, home_read_lba(), 8);
    last_read = last_sent();
    wait_cycles(DEPTH + STABLE_CYCLES);
    check_count++;
    if (pending.size() != DEPTH || !presenting)
      fail($sformatf("model case 9: %0d reads queued and the last %s", pending.size(),
                     presenting ? "waiting" : "taken"));
    start = cycle + 3;
    take_at(start);
    wait_sent();
    check_count++;
    if (record_of(last_read).accept_cycle <= start)
      fail($sformatf("model case 9: last read accepted at cycle %0d, not after the first transfer at %0d",
                     record_of(last_read).accept_cycle, start));
    iss_ready_percent = 100;
    wait_quiet();
    check_counters("model cases end");
  endtask
