// Access-time lane

module mcs_lane
  import mcs_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // L1 candidates, entry 4g+LANE for group g
  input  logic                                   group_enter,
  input  logic                                   group_start,
  input  logic [GROUPS-1:0]                      prefetch_select,
  input  logic [GROUPS-1:0]                      candidate_valid,
  input  logic [GROUPS-1:0][LOCATION_BITS-1:0]   candidate_target,
  input  logic [GROUPS-1:0][1:0]                 candidate_kind,
  input  logic [GROUPS-1:0][ALLOC_BITS-1:0]      candidate_alloc,

  // Head position
  input  logic [LOCATION_BITS-1:0]               head_position,
  input  logic                                   head_known,

  // Seek-table port
  output logic [SEEK_ADDRESS_BITS-1:0]           seek_address,
  input  logic [31:0]                            seek_word,

  // L3 result
  output logic                                   result_valid,
  output logic [ENTRY_BITS-1:0]                  result_index,
  output logic [1:0]                             result_kind,
  output logic [ALLOC_BITS-1:0]                  result_alloc,
  output logic [PRICE_BITS-1:0]                  result_price
);

  logic [LOCATION_BITS-1:0]     target;
  logic [1:0]                   kind;
  logic [ALLOC_BITS-1:0]        alloc;
  logic [ENTRY_BITS-3:0]        group_index;
  logic                         candidate_ok;
  logic                         entering;
  logic [CYL_BITS-1:6]          leading;

  logic [LOCATION_BITS-1:0]     next_target;
  logic [1:0]                   next_kind;
  logic [ALLOC_BITS-1:0]        next_alloc;
  logic [ENTRY_BITS-3:0]        next_group;
  logic                         next_ok;
  logic [LOCATION_BITS-1:0]     prefetch_target_q;
  logic [1:0]                   prefetch_kind_q;
  logic [ALLOC_BITS-1:0]        prefetch_alloc_q;
  logic [ENTRY_BITS-3:0]        prefetch_group_q;
  logic                         prefetch_ok_q;
  logic [CYL_BITS-1:0]          target_cyl;
  logic [CYL_BITS-1:0]          head_cyl;
  logic [CYL_BITS:0]            ahead;
  logic [CYL_BITS:0]            behind;
  logic [CYL_BITS-1:0]          distance;
  logic [DISTANCE_CLASS_BITS-1:0] distance_class;
  logic                         head_switch;
  logic [ANGLE_BITS-1:0]        angle_gap;
  logic [SEEK_BITS:0]           revolutions;

  logic                         l1_valid_q;
  logic [ENTRY_BITS-1:0]        l1_index_q;
  logic [1:0]                   l1_kind_q;
  logic [ALLOC_BITS-1:0]        l1_alloc_q;
  logic [ANGLE_BITS-1:0]        l1_angle_gap_q;

  logic                         l2_valid_q;
  logic [ENTRY_BITS-1:0]        l2_index_q;
  logic [1:0]                   l2_kind_q;
  logic [ALLOC_BITS-1:0]        l2_alloc_q;
  logic [ANGLE_BITS-1:0]        l2_angle_gap_q;
  logic [SEEK_BITS-1:0]         seek_q;

  // Snapshot the next group's entry a cycle ahead
  always_comb begin
    next_target = '0;
    next_kind = '0;
    next_alloc = '0;
    next_group = '0;
    next_ok = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      next_target = next_target | ({LOCATION_BITS{prefetch_select[group]}} & candidate_target[group]);
      next_kind = next_kind | ({2{prefetch_select[group]}} & candidate_kind[group]);
      next_alloc = next_alloc | ({ALLOC_BITS{prefetch_select[group]}} & candidate_alloc[group]);
      next_group = next_group | ({(ENTRY_BITS-2){prefetch_select[group]}} & (ENTRY_BITS-2)'(group));
      next_ok = next_ok | (prefetch_select[group] & candidate_valid[group]);
    end
  end

  always_ff @(posedge clk) begin
    prefetch_target_q <= next_target;
    prefetch_kind_q <= next_kind;
    prefetch_alloc_q <= next_alloc;
    prefetch_group_q <= next_group;
    prefetch_ok_q <= next_ok;
  end

  // Take group 0 straight from its entry when a pass starts, else the snapshot
  assign target = group_start ? candidate_target[0] : prefetch_target_q;
  assign kind = group_start ? candidate_kind[0] : prefetch_kind_q;
  assign alloc = group_start ? candidate_alloc[0] : prefetch_alloc_q;
  assign group_index = group_start ? '0 : prefetch_group_q;
  assign candidate_ok = group_start ? candidate_valid[0] : prefetch_ok_q;
  assign entering = group_enter & candidate_ok;

  // Cylinder distance
  assign target_cyl = target[CYL_BITS-1:0];
  assign head_cyl = head_position[CYL_BITS-1:0];
  assign ahead = {1'b0, target_cyl} - {1'b0, head_cyl};
  assign behind = {1'b0, head_cyl} - {1'b0, target_cyl};
  assign distance = ahead[CYL_BITS] ? behind[CYL_BITS-1:0] : ahead[CYL_BITS-1:0];

  // Find the leading one above the exact range
  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int bit_index = CYL_BITS - 1; bit_index >= 6; bit_index--) begin
      leading[bit_index] = distance[bit_index] & ~higher;
      higher = higher | distance[bit_index];
    end
  end

  // Class the distance, exact below 64 and four classes an octave above
  always_comb begin
    distance_class = |leading ? '0 : {1'b0, distance[5:0]};
    for (int bit_index = 6; bit_index < CYL_BITS; bit_index++) begin
      distance_class = distance_class | ({DISTANCE_CLASS_BITS{leading[bit_index]}} & (7'd64 + 7'((bit_index - 6) * 4) + {5'b0, distance[bit_index-1 -: 2]}));
    end
  end

  assign head_switch = target[CYL_BITS +: HEAD_BITS] != head_position[CYL_BITS +: HEAD_BITS];
  assign seek_address = {head_switch, distance_class};

  // Rotational gap from the head angle to the target angle
  assign angle_gap = target[CYL_BITS+HEAD_BITS +: ANGLE_BITS] - head_position[CYL_BITS+HEAD_BITS +: ANGLE_BITS];

  // L1 registers, loaded with the seek-table address edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= entering;
    end
  end

  always_ff @(posedge clk) begin
    l1_index_q <= {group_index, 2'(LANE)};
    l1_kind_q <= kind;
    l1_alloc_q <= alloc;
    l1_angle_gap_q <= angle_gap;
  end

  // L2 registers, seek_q straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid_q <= 1'b0;
    end else begin
      l2_valid_q <= l1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    seek_q <= seek_word[SEEK_BITS-1:0];
    l2_index_q <= l1_index_q;
    l2_kind_q <= l1_kind_q;
    l2_alloc_q <= l1_alloc_q;
    l2_angle_gap_q <= l1_angle_gap_q;
  end

  // Add whole revolutions to the gap while the seek outlasts it, which equals seek plus wait.
  assign revolutions = {1'b0, seek_q} + {7'b0, ~l2_angle_gap_q};

  // L3 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= l2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= l2_index_q;
    result_kind <= l2_kind_q;
    result_alloc <= l2_alloc_q;
    if (head_known) begin
      result_price <= {revolutions[SEEK_BITS:ANGLE_BITS], l2_angle_gap_q};
    end else begin
      result_price <= '0;
    end
  end

endmodule
