// Miyazaki-MCS media cache scheduler

module mcs
  import mcs_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [95:0] cmd_data,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [37:0] cpl_data,

  output logic        iss_valid,
  input  logic        iss_ready,
  output logic [63:0] iss_data,

  input  logic        head_valid,
  input  logic [33:0] head_data,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Resets
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic axi_rst_async_n;
  logic axi_rst_sync_n;

  // AXI request path
  logic        axi_req_valid;
  logic        axi_req_write;
  logic [15:0] axi_req_addr;
  logic [31:0] axi_req_wdata;
  logic [3:0]  axi_req_wstrb;
  logic        axi_rsp_valid;
  logic [31:0] axi_rsp_rdata;
  logic        axi_rsp_error;
  logic        axi_peer_ready;
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic [3:0]  reg_req_wstrb;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;

  // Head position
  logic [LOCATION_BITS-1:0] head_position_q;
  logic                     head_update_q;
  logic                     head_known_q;

  // Configuration
  logic                   intake_enable;
  logic [3:0]             angle_bits;
  logic [2:0]             head_bits;
  logic [CYL_BITS-1:0]    cache_cylinder;
  logic [CACHE_BITS-1:0]  cache_start;
  logic [CACHE_BITS-1:0]  cache_end;
  logic [CACHE_BITS-1:0]  cache_tail;
  logic [CACHE_BITS-1:0]  append;
  logic                   append_write;
  logic [CACHE_BITS-1:0]  append_write_value;

  // Firmware table access
  logic                   table_write;
  logic [31:0]            table_wdata;
  logic [3:0]             table_wstrb;
  logic                   extent_request;
  logic [SET_BITS-1:0]    extent_set;
  logic                   extent_way;
  logic                   extent_half;
  logic                   extent_done;
  logic [31:0]            extent_rdata;
  logic                   extent_slot;
  logic                   extent_slot_next;
  logic [SET_BITS-1:0]    extent_write_set_next;
  logic                   band_request;
  logic [BAND_BITS-1:0]   band_index;
  logic                   band_done;
  logic [31:0]            band_rdata;
  logic                   seek_request;
  logic [SEEK_ADDRESS_BITS-1:0] seek_address;
  logic                   seek_done;
  logic [31:0]            seek_rdata;
  logic                   seek_stall;

  // Intake
  logic                   lookup_start;
  logic [SET_BITS-1:0]    lookup_set;
  logic [BAND_BITS-1:0]   lookup_band;
  logic [1:0][EXTENT_BITS-1:0] extent_word;
  logic [LBA_BITS-1:0]    band_pointer;
  logic                   extent_write_valid;
  logic [SET_BITS-1:0]    extent_write_set;
  logic                   extent_write_way;
  logic [EXTENT_BITS-1:0] extent_write_data;
  logic [CREDIT_BITS-1:0] credits_used;
  logic                   accepted;
  logic                   rejected;
  logic                   issued;

  // Queue
  logic                   arrive_valid;
  logic [LBA_BITS-1:0]    arrive_lba;
  logic [REGION_BITS-1:0] arrive_region_before;
  logic [END_BITS-1:0]    arrive_end;
  logic [LENGTH_BITS-1:0] arrive_length;
  logic [1:0]             arrive_opcode;
  logic [TAG_BITS-1:0]    arrive_tag;
  logic [BAND_BITS-1:0]   arrive_band;
  logic [LOCATION_BITS-1:0] arrive_home;
  logic [ENTRY_BITS-1:0]  alloc_index;
  logic [QUEUE_DEPTH-1:0] chain;
  logic [QUEUE_DEPTH-1:0] move_overlap;
  logic                   band_init_valid;
  logic [ENTRY_BITS-1:0]  band_init_index;
  logic                   band_init_ok;
  logic                   locate_valid;
  logic [ENTRY_BITS-1:0]  locate_index;
  logic [LOCATION_BITS-1:0] locate_target;
  logic                   locate_cache;
  logic [CACHE_BITS-1:0]  locate_address;
  logic [ISSUE_BITS-1:0]  locate_offer;
  logic                   reject_valid;
  logic [ENTRY_BITS-1:0]  reject_index;
  logic [RECORD_BITS-1:0] reject_record;
  logic                   pointer_valid;
  logic [BAND_BITS-1:0]   pointer_band;
  logic [LBA_BITS-1:0]    pointer_value;

  logic [QUEUE_DEPTH-1:0]                      entry_valid;
  logic [QUEUE_DEPTH-1:0]                      entry_located;
  logic [QUEUE_DEPTH-1:0]                      entry_ready;
  logic [QUEUE_DEPTH-1:0]                      entry_eligible;
  logic [QUEUE_DEPTH-1:0][ALLOC_BITS-1:0]      entry_alloc;
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0]      entry_rank;
  logic [COUNT_BITS-1:0]                       valid_count;
  logic [QUEUE_DEPTH-1:0][LBA_BITS-1:0]        entry_lba;
  logic [QUEUE_DEPTH-1:0][END_BITS-1:0]        entry_end;
  logic [QUEUE_DEPTH-1:0][LENGTH_BITS-1:0]     entry_length;
  logic [QUEUE_DEPTH-1:0][1:0]                 entry_opcode;
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0]        entry_tag;
  logic [QUEUE_DEPTH-1:0][BAND_BITS-1:0]       entry_band;
  logic [QUEUE_DEPTH-1:0][LOCATION_BITS-1:0]   entry_home;
  logic [QUEUE_DEPTH-1:0][LOCATION_BITS-1:0]   entry_target;
  logic [QUEUE_DEPTH-1:0]                      entry_cache;
  logic [QUEUE_DEPTH-1:0][CACHE_BITS-1:0]      entry_address;

  // Pricing
  logic [GROUPS-1:0]                    group_select;
  logic                                 group_start;
  logic [GROUPS-1:0]                    prefetch_select;
  logic                                 lane_enable;
  logic                                 lane_clk;
  logic [3:0][SEEK_ADDRESS_BITS-1:0]    lane_address;
  logic [3:0][31:0]                     lane_word;
  logic [3:0]                           lane_valid;
  logic [3:0][ENTRY_BITS-1:0]           lane_index;
  logic [3:0][1:0]                      lane_kind;
  logic [3:0][ALLOC_BITS-1:0]           lane_alloc;
  logic [3:0][PRICE_BITS-1:0]           lane_price;
  logic [3:0][GROUPS-1:0]               candidate_valid;
  logic [3:0][GROUPS-1:0][LOCATION_BITS-1:0] candidate_target;
  logic [3:0][GROUPS-1:0][1:0]          candidate_kind;
  logic [3:0][GROUPS-1:0][ALLOC_BITS-1:0] candidate_alloc;

  // Offer
  logic                   offer_load;
  logic                   offer_bypass;
  logic [ENTRY_BITS-1:0]  offer_load_index;
  logic                   offer_withdraw;
  logic                   offer_valid;
  logic                   offer_locked;
  logic [ENTRY_BITS-1:0]  offer_index;
  logic                   issue_fire;
  logic [ENTRY_BITS-1:0]  issued_index;
  logic [QUEUE_DEPTH-1:0] issued_select;
  logic                   pointer_write;
  logic [BAND_BITS-1:0]   pointer_write_band;
  logic [LBA_BITS-1:0]    pointer_write_value;
  logic                   cpl_leave;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset synchronizers
  mcs_reset_synchronizer u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  mcs_reset_synchronizer u_axi_reset (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (axi_rst_async_n),
    .rst_sync_n  (axi_rst_sync_n)
  );

  // AXI4-Lite slave and crossing
  mcs_axi u_axi (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_async_n),
    .peer_ready  (axi_peer_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req_valid   (axi_req_valid),
    .req_write   (axi_req_write),
    .req_addr    (axi_req_addr),
    .req_wdata   (axi_req_wdata),
    .req_wstrb   (axi_req_wstrb),
    .rsp_valid   (axi_rsp_valid),
    .rsp_rdata   (axi_rsp_rdata),
    .rsp_error   (axi_rsp_error)
  );

  mcs_crossing u_crossing (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_async_n),
    .axi_req_valid  (axi_req_valid),
    .axi_req_write  (axi_req_write),
    .axi_req_addr   (axi_req_addr),
    .axi_req_wdata  (axi_req_wdata),
    .axi_req_wstrb  (axi_req_wstrb),
    .axi_rsp_valid  (axi_rsp_valid),
    .axi_rsp_rdata  (axi_rsp_rdata),
    .axi_rsp_error  (axi_rsp_error),
    .axi_peer_ready (axi_peer_ready),
    .clk            (clk),
    .rst_n          (core_rst_async_n),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_req_wstrb  (reg_req_wstrb),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_rdata  (reg_rsp_rdata),
    .reg_rsp_error  (reg_rsp_error)
  );

  // Register bank
  mcs_registers u_registers (
    .clk                (clk),
    .rst_n              (core_rst_async_n),
    .scan_en            (scan_en),
    .reg_req_valid      (reg_req_valid),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_req_wstrb      (reg_req_wstrb),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .reg_rsp_error      (reg_rsp_error),
    .head_known         (head_known_q),
    .valid_count        (valid_count),
    .credits_used       (credits_used),
    .accepted           (accepted),
    .issued             (issued),
    .rejected           (rejected),
    .intake_enable      (intake_enable),
    .angle_bits         (angle_bits),
    .head_bits          (head_bits),
    .cache_cylinder     (cache_cylinder),
    .cache_start        (cache_start),
    .cache_end          (cache_end),
    .cache_tail         (cache_tail),
    .append             (append),
    .append_write       (append_write),
    .append_write_value (append_write_value),
    .table_write        (table_write),
    .table_wdata        (table_wdata),
    .table_wstrb        (table_wstrb),
    .extent_request     (extent_request),
    .extent_set         (extent_set),
    .extent_way         (extent_way),
    .extent_half        (extent_half),
    .extent_done        (extent_done),
    .extent_rdata       (extent_rdata),
    .band_request       (band_request),
    .band_index         (band_index),
    .band_done          (band_done),
    .band_rdata         (band_rdata),
    .seek_request       (seek_request),
    .seek_address       (seek_address),
    .seek_done          (seek_done),
    .seek_rdata         (seek_rdata)
  );

  // Reset head_update_q synchronously because it steers the seek-table address.
  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      head_update_q <= 1'b0;
    end else begin
      head_update_q <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      head_position_q <= head_data;
    end
  end

  always_ff @(posedge clk or negedge core_rst_async_n) begin
    if (!core_rst_async_n) begin
      head_known_q <= 1'b0;
    end else if (head_valid) begin
      head_known_q <= 1'b1;
    end
  end

  // Intake
  mcs_intake u_intake (
    .clk                (clk),
    .rst_n              (core_rst_async_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .intake_enable      (intake_enable),
    .valid_count        (valid_count),
    .cpl_leave          (cpl_leave),
    .credits_used       (credits_used),
    .extent_request     (extent_request),
    .extent_slot        (extent_slot),
    .extent_slot_next   (extent_slot_next),
    .lookup_start       (lookup_start),
    .lookup_set         (lookup_set),
    .lookup_band        (lookup_band),
    .extent_word        (extent_word),
    .band_pointer       (band_pointer),
    .extent_write_valid (extent_write_valid),
    .extent_write_set   (extent_write_set),
    .extent_write_way   (extent_write_way),
    .extent_write_data  (extent_write_data),
    .extent_write_set_next (extent_write_set_next),
    .arrive_valid       (arrive_valid),
    .arrive_lba         (arrive_lba),
    .arrive_region_before (arrive_region_before),
    .arrive_end         (arrive_end),
    .arrive_length      (arrive_length),
    .arrive_opcode      (arrive_opcode),
    .arrive_tag         (arrive_tag),
    .arrive_band        (arrive_band),
    .arrive_home        (arrive_home),
    .alloc_index        (alloc_index),
    .chain              (chain),
    .move_overlap       (move_overlap),
    .band_init_valid    (band_init_valid),
    .band_init_index    (band_init_index),
    .band_init_ok       (band_init_ok),
    .locate_valid       (locate_valid),
    .locate_index       (locate_index),
    .locate_target      (locate_target),
    .locate_cache       (locate_cache),
    .locate_address     (locate_address),
    .locate_offer       (locate_offer),
    .reject_valid       (reject_valid),
    .reject_index       (reject_index),
    .reject_record      (reject_record),
    .cache_start        (cache_start),
    .cache_end          (cache_end),
    .cache_tail         (cache_tail),
    .angle_bits         (angle_bits),
    .head_bits          (head_bits),
    .cache_cylinder     (cache_cylinder),
    .append_write       (append_write),
    .append_write_value (append_write_value),
    .append             (append),
    .accepted           (accepted),
    .rejected           (rejected)
  );

  // Tables
  mcs_extent_map u_extent_map (
    .clk          (clk),
    .rst_n        (core_rst_async_n),
    .rst_sync_n   (core_rst_sync_n),
    .lookup_start (lookup_start),
    .lookup_set   (lookup_set),
    .lookup_word  (extent_word),
    .write_valid  (extent_write_valid),
    .write_set    (extent_write_set),
    .write_way    (extent_write_way),
    .write_data   (extent_write_data),
    .write_set_next (extent_write_set_next),
    .fw_slot      (extent_slot),
    .fw_slot_next (extent_slot_next),
    .fw_request   (extent_request),
    .fw_write     (table_write),
    .fw_set       (extent_set),
    .fw_way       (extent_way),
    .fw_half      (extent_half),
    .fw_wdata     (table_wdata),
    .fw_wstrb     (table_wstrb),
    .fw_done      (extent_done),
    .fw_rdata     (extent_rdata)
  );

  mcs_band_table u_band_table (
    .clk               (clk),
    .rst_n             (core_rst_async_n),
    .rst_sync_n        (core_rst_sync_n),
    .lookup_start      (lookup_start),
    .lookup_band       (lookup_band),
    .lookup_pointer    (band_pointer),
    .issue_write       (pointer_write),
    .issue_band        (pointer_write_band),
    .issue_pointer     (pointer_write_value),
    .fw_request        (band_request),
    .fw_write          (table_write),
    .fw_band           (band_index),
    .fw_wdata          (table_wdata),
    .fw_wstrb          (table_wstrb),
    .fw_done           (band_done),
    .fw_rdata          (band_rdata),
    .broadcast_valid   (pointer_valid),
    .broadcast_band    (pointer_band),
    .broadcast_pointer (pointer_value)
  );

  mcs_seek_table u_seek_table (
    .clk          (clk),
    .rst_sync_n   (core_rst_sync_n),
    .lane_read    (|group_select),
    .lane_address (lane_address),
    .lane_word    (lane_word),
    .fw_request   (seek_request),
    .fw_write     (table_write),
    .fw_address   (seek_address),
    .fw_wdata     (table_wdata),
    .fw_wstrb     (table_wstrb),
    .fw_done      (seek_done),
    .fw_rdata     (seek_rdata),
    .stall        (seek_stall)
  );

  // Candidate queue
  mcs_queue u_queue (
    .clk             (clk),
    .rst_n           (core_rst_async_n),
    .scan_en         (scan_en),
    .arrive_valid    (arrive_valid),
    .arrive_lba      (arrive_lba),
    .arrive_region_before (arrive_region_before),
    .arrive_end      (arrive_end),
    .arrive_length   (arrive_length),
    .arrive_opcode   (arrive_opcode),
    .arrive_tag      (arrive_tag),
    .arrive_band     (arrive_band),
    .arrive_home     (arrive_home),
    .alloc_index     (alloc_index),
    .chain           (chain),
    .move_overlap    (move_overlap),
    .band_init_valid (band_init_valid),
    .band_init_index (band_init_index),
    .band_init_ok    (band_init_ok),
    .locate_valid    (locate_valid),
    .locate_index    (locate_index),
    .locate_target   (locate_target),
    .locate_cache    (locate_cache),
    .locate_address  (locate_address),
    .pointer_valid   (pointer_valid),
    .pointer_band    (pointer_band),
    .pointer_value   (pointer_value),
    .issue_free      (issued),
    .issue_index     (issued_index),
    .issue_clear     (issued_select),
    .reject_free     (reject_valid),
    .reject_index    (reject_index),
    .entry_valid     (entry_valid),
    .entry_located   (entry_located),
    .entry_ready     (entry_ready),
    .entry_eligible  (entry_eligible),
    .entry_alloc     (entry_alloc),
    .entry_rank      (entry_rank),
    .valid_count     (valid_count),
    .entry_lba       (entry_lba),
    .entry_end       (entry_end),
    .entry_length    (entry_length),
    .entry_opcode    (entry_opcode),
    .entry_tag       (entry_tag),
    .entry_band      (entry_band),
    .entry_home      (entry_home),
    .entry_target    (entry_target),
    .entry_cache     (entry_cache),
    .entry_address   (entry_address)
  );

  // Lane k prices entry 4g+k in group g
  for (genvar lane = 0; lane < 4; lane++) begin : g_candidate_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_candidate_group
      assign candidate_valid[lane][group] = entry_valid[4*group+lane] & entry_located[4*group+lane];
      assign candidate_target[lane][group] = entry_target[4*group+lane];
      assign candidate_kind[lane][group] = entry_opcode[4*group+lane];
      assign candidate_alloc[lane][group] = entry_alloc[4*group+lane];
    end
  end

  mcs_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  mcs_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk              (lane_clk),
    .rst_n            (core_rst_async_n),
    .group_enter      (|group_select),
    .group_start      (group_start),
    .prefetch_select  (prefetch_select),
    .candidate_valid  (candidate_valid[0]),
    .candidate_target (candidate_target[0]),
    .candidate_kind   (candidate_kind[0]),
    .candidate_alloc  (candidate_alloc[0]),
    .head_position    (head_position_q),
    .head_known       (head_known_q),
    .seek_address     (lane_address[0]),
    .seek_word        (lane_word[0]),
    .result_valid     (lane_valid[0]),
    .result_index     (lane_index[0]),
    .result_kind      (lane_kind[0]),
    .result_alloc     (lane_alloc[0]),
    .result_price     (lane_price[0])
  );

  mcs_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk              (lane_clk),
    .rst_n            (core_rst_async_n),
    .group_enter      (|group_select),
    .group_start      (group_start),
    .prefetch_select  (prefetch_select),
    .candidate_valid  (candidate_valid[1]),
    .candidate_target (candidate_target[1]),
    .candidate_kind   (candidate_kind[1]),
    .candidate_alloc  (candidate_alloc[1]),
    .head_position    (head_position_q),
    .head_known       (head_known_q),
    .seek_address     (lane_address[1]),
    .seek_word        (lane_word[1]),
    .result_valid     (lane_valid[1]),
    .result_index     (lane_index[1]),
    .result_kind      (lane_kind[1]),
    .result_alloc     (lane_alloc[1]),
    .result_price     (lane_price[1])
  );

  mcs_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk              (lane_clk),
    .rst_n            (core_rst_async_n),
    .group_enter      (|group_select),
    .group_start      (group_start),
    .prefetch_select  (prefetch_select),
    .candidate_valid  (candidate_valid[2]),
    .candidate_target (candidate_target[2]),
    .candidate_kind   (candidate_kind[2]),
    .candidate_alloc  (candidate_alloc[2]),
    .head_position    (head_position_q),
    .head_known       (head_known_q),
    .seek_address     (lane_address[2]),
    .seek_word        (lane_word[2]),
    .result_valid     (lane_valid[2]),
    .result_index     (lane_index[2]),
    .result_kind      (lane_kind[2]),
    .result_alloc     (lane_alloc[2]),
    .result_price     (lane_price[2])
  );

  mcs_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk              (lane_clk),
    .rst_n            (core_rst_async_n),
    .group_enter      (|group_select),
    .group_start      (group_start),
    .prefetch_select  (prefetch_select),
    .candidate_valid  (candidate_valid[3]),
    .candidate_target (candidate_target[3]),
    .candidate_kind   (candidate_kind[3]),
    .candidate_alloc  (candidate_alloc[3]),
    .head_position    (head_position_q),
    .head_known       (head_known_q),
    .seek_address     (lane_address[3]),
    .seek_word        (lane_word[3]),
    .result_valid     (lane_valid[3]),
    .result_index     (lane_index[3]),
    .result_kind      (lane_kind[3]),
    .result_alloc     (lane_alloc[3]),
    .result_price     (lane_price[3])
  );

  // Pass control and running minimum
  mcs_select u_select (
    .clk            (clk),
    .rst_n          (core_rst_async_n),
    .rst_sync_n     (core_rst_sync_n),
    .head_update    (head_update_q),
    .head_known     (head_known_q),
    .issue_fire     (issue_fire),
    .seek_stall     (seek_stall),
    .group_select   (group_select),
    .group_start    (group_start),
    .prefetch_select (prefetch_select),
    .lane_enable    (lane_enable),
    .lane_valid     (lane_valid),
    .lane_index     (lane_index),
    .lane_kind      (lane_kind),
    .lane_alloc     (lane_alloc),
    .lane_price     (lane_price),
    .entry_valid    (entry_valid),
    .entry_located  (entry_located),
    .entry_ready    (entry_ready),
    .entry_eligible (entry_eligible),
    .entry_alloc    (entry_alloc),
    .entry_rank     (entry_rank),
    .intake_valid   (locate_valid),
    .intake_index   (locate_index),
    .offer_valid    (offer_valid),
    .offer_locked   (offer_locked),
    .offer_index    (offer_index),
    .load           (offer_load),
    .load_bypass    (offer_bypass),
    .load_index     (offer_load_index),
    .withdraw       (offer_withdraw)
  );

  // Issue and completion ports
  mcs_issue u_issue (
    .clk           (clk),
    .rst_n         (core_rst_async_n),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_data      (iss_data),
    .head_update   (head_update_q),
    .load          (offer_load),
    .load_bypass   (offer_bypass),
    .load_index    (offer_load_index),
    .withdraw      (offer_withdraw),
    .bypass_data   (locate_offer),
    .offer_valid   (offer_valid),
    .offer_locked  (offer_locked),
    .offer_index   (offer_index),
    .entry_lba     (entry_lba),
    .entry_end     (entry_end),
    .entry_length  (entry_length),
    .entry_opcode  (entry_opcode),
    .entry_tag     (entry_tag),
    .entry_band    (entry_band),
    .entry_home    (entry_home),
    .entry_target  (entry_target),
    .entry_cache   (entry_cache),
    .entry_address (entry_address),
    .issue_fire    (issue_fire),
    .issued        (issued),
    .issued_index  (issued_index),
    .issued_select (issued_select),
    .pointer_write (pointer_write),
    .pointer_band  (pointer_write_band),
    .pointer_value (pointer_write_value),
    .reject_valid  (reject_valid),
    .reject_record (reject_record),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .cpl_leave     (cpl_leave)
  );

endmodule
