// Candidate queue

module mcs_queue
  import mcs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // Arrival
  input  logic                                        arrive_valid,
  input  logic [LBA_BITS-1:0]                         arrive_lba,
  input  logic [REGION_BITS-1:0]                      arrive_region_before,
  input  logic [END_BITS-1:0]                         arrive_end,
  input  logic [LENGTH_BITS-1:0]                      arrive_length,
  input  logic [1:0]                                  arrive_opcode,
  input  logic [TAG_BITS-1:0]                         arrive_tag,
  input  logic [BAND_BITS-1:0]                        arrive_band,
  input  logic [LOCATION_BITS-1:0]                    arrive_home,
  output logic [ENTRY_BITS-1:0]                       alloc_index,
  output logic [QUEUE_DEPTH-1:0]                      chain,
  output logic [QUEUE_DEPTH-1:0]                      move_overlap,

  // Band pointer check of an arrival
  input  logic                                        band_init_valid,
  input  logic [ENTRY_BITS-1:0]                       band_init_index,
  input  logic                                        band_init_ok,

  // Resolved location
  input  logic                                        locate_valid,
  input  logic [ENTRY_BITS-1:0]                       locate_index,
  input  logic [LOCATION_BITS-1:0]                    locate_target,
  input  logic                                        locate_cache,
  input  logic [CACHE_BITS-1:0]                       locate_address,

  // Band pointer broadcast
  input  logic                                        pointer_valid,
  input  logic [BAND_BITS-1:0]                        pointer_band,
  input  logic [LBA_BITS-1:0]                         pointer_value,

  // Frees, the issue a cycle after its transfer
  input  logic                                        issue_free,
  input  logic [ENTRY_BITS-1:0]                       issue_index,
  input  logic [QUEUE_DEPTH-1:0]                      issue_clear,
  input  logic                                        reject_free,
  input  logic [ENTRY_BITS-1:0]                       reject_index,

  // Entry state
  output logic [QUEUE_DEPTH-1:0]                      entry_valid,
  output logic [QUEUE_DEPTH-1:0]                      entry_located,
  output logic [QUEUE_DEPTH-1:0]                      entry_ready,
  output logic [QUEUE_DEPTH-1:0]                      entry_eligible,
  output logic [QUEUE_DEPTH-1:0][ALLOC_BITS-1:0]      entry_alloc,
  output logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0]      entry_rank,
  output logic [COUNT_BITS-1:0]                       valid_count,

  // Entry payload
  output logic [QUEUE_DEPTH-1:0][LBA_BITS-1:0]        entry_lba,
  output logic [QUEUE_DEPTH-1:0][END_BITS-1:0]        entry_end,
  output logic [QUEUE_DEPTH-1:0][LENGTH_BITS-1:0]     entry_length,
  output logic [QUEUE_DEPTH-1:0][1:0]                 entry_opcode,
  output logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0]        entry_tag,
  output logic [QUEUE_DEPTH-1:0][BAND_BITS-1:0]       entry_band,
  output logic [QUEUE_DEPTH-1:0][LOCATION_BITS-1:0]   entry_home,
  output logic [QUEUE_DEPTH-1:0][LOCATION_BITS-1:0]   entry_target,
  output logic [QUEUE_DEPTH-1:0]                      entry_cache,
  output logic [QUEUE_DEPTH-1:0][CACHE_BITS-1:0]      entry_address
);

  logic [QUEUE_DEPTH-1:0]                 valid_q;
  logic [QUEUE_DEPTH-1:0]                 located_q;
  logic [QUEUE_DEPTH-1:0]                 band_ok_q;
  logic [QUEUE_DEPTH-1:0][ALLOC_BITS-1:0] alloc_q;
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] rank_q;
  logic [COUNT_BITS-1:0]                  count_q;

  logic [QUEUE_DEPTH-1:0] arrive_write;
  logic [QUEUE_DEPTH-1:0] locate_write;
  logic [QUEUE_DEPTH-1:0] arrive_clk;
  logic [QUEUE_DEPTH-1:0] locate_clk;
  logic [QUEUE_DEPTH-1:0] reject_select;
  logic [QUEUE_DEPTH-1:0] clear;
  logic [QUEUE_DEPTH-1:0] overlap;
  logic [QUEUE_DEPTH-1:0] row_clear;
  logic [QUEUE_DEPTH-1:0] is_move;
  logic [QUEUE_DEPTH-1:0] is_writer;

  logic                   arrive_writer;
  logic [REGION_BITS-1:0] arrive_region;
  logic [END_BITS-1:0]    arrive_start;
  logic                   arrive_at_region_start;
  logic [ENTRY_BITS-1:0]  issue_rank;
  logic [ENTRY_BITS-1:0]  reject_rank;
  logic [COUNT_BITS-1:0]  kept_count;
  logic [COUNT_BITS-1:0]  free_count;
  logic [COUNT_BITS-1:0]  next_count;
  logic [ENTRY_BITS-1:0]  new_rank;

  // Pick the lowest free entry
  always_comb begin
    alloc_index = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        alloc_index = ENTRY_BITS'(entry);
      end
    end
  end

  // Decode writes and frees
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      arrive_write[entry] = arrive_valid && alloc_index == ENTRY_BITS'(entry);
      locate_write[entry] = locate_valid && locate_index == ENTRY_BITS'(entry);
      reject_select[entry] = reject_index == ENTRY_BITS'(entry);
    end
  end

  // Free the issued entry a cycle after its transfer, so that iss_ready never reaches the queue state.
  // Until that edge the entry and its column are masked out of everything that the queue reports.
  assign clear = issue_clear | (reject_select & {QUEUE_DEPTH{reject_free}});

  // Payload registers, one gated clock per field group
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    mcs_clock_gate u_arrive_gate (
      .clk       (clk),
      .enable    (arrive_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (arrive_clk[entry])
    );

    mcs_clock_gate u_locate_gate (
      .clk       (clk),
      .enable    (locate_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (locate_clk[entry])
    );

    logic [LBA_BITS-1:0]      lba_q;
    logic [END_BITS-1:0]      end_q;
    logic [LENGTH_BITS-1:0]   length_q;
    logic [1:0]               opcode_q;
    logic [TAG_BITS-1:0]      tag_q;
    logic [BAND_BITS-1:0]     band_q;
    logic [LOCATION_BITS-1:0] home_q;
    logic [LOCATION_BITS-1:0] target_q;
    logic                     cache_q;
    logic [CACHE_BITS-1:0]    address_q;

    always_ff @(posedge arrive_clk[entry]) begin
      lba_q <= arrive_lba;
      end_q <= arrive_end;
      length_q <= arrive_length;
      opcode_q <= arrive_opcode;
      tag_q <= arrive_tag;
      band_q <= arrive_band;
      home_q <= arrive_home;
    end

    always_ff @(posedge locate_clk[entry]) begin
      target_q <= locate_target;
      cache_q <= locate_cache;
      address_q <= locate_address;
    end

    assign entry_lba[entry] = lba_q;
    assign entry_end[entry] = end_q;
    assign entry_length[entry] = length_q;
    assign entry_opcode[entry] = opcode_q;
    assign entry_tag[entry] = tag_q;
    assign entry_band[entry] = band_q;
    assign entry_home[entry] = home_q;
    assign entry_target[entry] = target_q;
    assign entry_cache[entry] = cache_q;
    assign entry_address[entry] = address_q;
  end

  // Classify entries
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      is_move[entry] = entry_opcode[entry] == OP_MOVE;
      is_writer[entry] = entry_opcode[entry] == OP_WRITE || entry_opcode[entry] == OP_MOVE;
    end
  end

  // Compare the arrival with every entry
  assign arrive_writer = arrive_opcode == OP_WRITE || arrive_opcode == OP_MOVE;
  assign arrive_region = arrive_lba[LBA_BITS-1:OFFSET_BITS];
  assign arrive_start = {1'b0, arrive_lba[OFFSET_BITS-1:0]};
  assign arrive_at_region_start = arrive_lba[OFFSET_BITS-1:0] == '0;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_compare
    logic same_region;
    logic before_region;
    logic ranges_meet;
    logic adjacent;
    logic same_band_move;

    assign same_region = entry_lba[entry][LBA_BITS-1:OFFSET_BITS] == arrive_region;
    assign before_region = entry_lba[entry][LBA_BITS-1:OFFSET_BITS] == arrive_region_before;
    assign ranges_meet = {1'b0, entry_lba[entry][OFFSET_BITS-1:0]} < arrive_end && entry_end[entry] > arrive_start;
    assign adjacent = (same_region && entry_end[entry] == arrive_start) || (before_region && entry_end[entry] == REGION_BLOCKS && arrive_at_region_start);
    assign same_band_move = is_move[entry] && entry_band[entry] == arrive_band;
    assign overlap[entry] = valid_q[entry] && same_region && ranges_meet && (is_writer[entry] || arrive_writer);
    assign chain[entry] = valid_q[entry] && same_band_move && adjacent;
    assign move_overlap[entry] = overlap[entry] && same_band_move;
  end

  // Dependency matrix
  mcs_dependency u_dependency (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (arrive_valid),
    .write_index  (alloc_index),
    .write_row    (overlap),
    .column_clear (clear),
    .issue_clear  (issue_clear),
    .row_clear    (row_clear)
  );

  // Rank of the freed entries
  assign issue_rank = rank_q[issue_index];
  assign reject_rank = rank_q[reject_index];

  // Count entries kept after the frees
  assign kept_count = count_q - COUNT_BITS'(reject_free);
  assign free_count = kept_count - COUNT_BITS'(issue_free);
  assign next_count = free_count + COUNT_BITS'(arrive_valid);
  assign new_rank = free_count[ENTRY_BITS-1:0];

  // Entry control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      located_q <= '0;
      band_ok_q <= '0;
      alloc_q <= '0;
      rank_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= next_count;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        logic [ENTRY_BITS-1:0] rank_after_reject;
        if (arrive_write[entry]) begin
          valid_q[entry] <= 1'b1;
          located_q[entry] <= 1'b0;
          band_ok_q[entry] <= 1'b0;
          alloc_q[entry] <= alloc_q[entry] + 1'b1;
          rank_q[entry] <= new_rank;
        end else begin
          if (clear[entry]) begin
            valid_q[entry] <= 1'b0;
          end
          if (locate_write[entry]) begin
            located_q[entry] <= 1'b1;
          end
          if (pointer_valid && entry_band[entry] == pointer_band) begin
            band_ok_q[entry] <= entry_lba[entry] == pointer_value;
          end else if (band_init_valid && band_init_index == ENTRY_BITS'(entry)) begin
            band_ok_q[entry] <= band_init_ok;
          end
          rank_after_reject = rank_q[entry];
          if (reject_free && rank_q[entry] > reject_rank) begin
            rank_after_reject = rank_after_reject - 1'b1;
          end
          if (issue_free && rank_q[entry] > issue_rank) begin
            rank_q[entry] <= rank_after_reject - 1'b1;
          end else begin
            rank_q[entry] <= rank_after_reject;
          end
        end
      end
    end
  end

  // Eligibility
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_ready[entry] = entry_valid[entry] && row_clear[entry] && (!is_move[entry] || band_ok_q[entry]);
      entry_eligible[entry] = entry_ready[entry] && located_q[entry];
    end
  end

  assign entry_valid = valid_q & ~issue_clear;
  assign entry_located = located_q;
  assign entry_alloc = alloc_q;
  assign entry_rank = rank_q;
  assign valid_count = count_q - COUNT_BITS'(issue_free);

endmodule
