// Pass control and running minimum

module mcs_select
  import mcs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   rst_sync_n,

  // Pass triggers
  input  logic                                   head_update,
  input  logic                                   head_known,
  input  logic                                   issue_fire,
  input  logic                                   seek_stall,

  // Lanes
  output logic [GROUPS-1:0]                      group_select,
  output logic                                   group_start,
  output logic [GROUPS-1:0]                      prefetch_select,
  output logic                                   lane_enable,
  input  logic [3:0]                             lane_valid,
  input  logic [3:0][ENTRY_BITS-1:0]             lane_index,
  input  logic [3:0][1:0]                        lane_kind,
  input  logic [3:0][ALLOC_BITS-1:0]             lane_alloc,
  input  logic [3:0][PRICE_BITS-1:0]             lane_price,

  // Queue state
  input  logic [QUEUE_DEPTH-1:0]                 entry_valid,
  input  logic [QUEUE_DEPTH-1:0]                 entry_located,
  input  logic [QUEUE_DEPTH-1:0]                 entry_ready,
  input  logic [QUEUE_DEPTH-1:0]                 entry_eligible,
  input  logic [QUEUE_DEPTH-1:0][ALLOC_BITS-1:0] entry_alloc,
  input  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry_rank,

  // Intake entry located this cycle
  input  logic                                   intake_valid,
  input  logic [ENTRY_BITS-1:0]                  intake_index,

  // Current offer
  input  logic                                   offer_valid,
  input  logic                                   offer_locked,
  input  logic [ENTRY_BITS-1:0]                  offer_index,

  // Offer control
  output logic                                   load,
  output logic                                   load_bypass,
  output logic [ENTRY_BITS-1:0]                  load_index,
  output logic                                   withdraw
);

  localparam int KEY_BITS = PRICE_BITS + 1 + ENTRY_BITS;
  localparam int CANDIDATES = 5;
  localparam int RUNNING = 4;

  logic [GROUPS-1:0]     group_q;
  logic                  transfer_q;
  logic                  active_q;
  logic [EPOCH_BITS-1:0] epoch_q;

  logic                  p1_valid_q;
  logic                  p1_first_q;
  logic                  p1_last_q;
  logic [EPOCH_BITS-1:0] p1_epoch_q;
  logic                  p2_valid_q;
  logic                  p2_first_q;
  logic                  p2_last_q;
  logic [EPOCH_BITS-1:0] p2_epoch_q;
  logic                  p3_valid_q;
  logic                  p3_first_q;
  logic                  p3_last_q;
  logic [EPOCH_BITS-1:0] p3_epoch_q;

  logic                  running_valid_q;
  logic [ENTRY_BITS-1:0] running_index_q;
  logic [ALLOC_BITS-1:0] running_alloc_q;
  logic [PRICE_BITS-1:0] running_price_q;
  logic                  running_nonread_q;

  logic                  final_valid_q;
  logic                  final_found_q;
  logic [ENTRY_BITS-1:0] final_index_q;

  logic                  lone_valid_q;
  logic [ENTRY_BITS-1:0] lone_index_q;

  logic                  restart;
  logic                  start;
  logic [GROUPS-1:0]     group_current;
  logic [GROUPS-1:0]     group_rotated;
  logic [GROUPS-1:0]     group_next;
  logic                  entering;
  logic [EPOCH_BITS-1:0] epoch_now;
  logic                  pass_ok;

  logic [CANDIDATES-1:0]                       present;
  logic [CANDIDATES-1:0][KEY_BITS-1:0]         key;
  logic [CANDIDATES-1:0][ENTRY_BITS-1:0]       candidate_index;
  logic [CANDIDATES-1:0][ALLOC_BITS-1:0]       candidate_alloc;
  logic [CANDIDATES-1:0][PRICE_BITS-1:0]       candidate_price;
  logic [CANDIDATES-1:0]                       candidate_nonread;
  logic [CANDIDATES-1:0]                       win;
  logic                                        found;
  logic [ENTRY_BITS-1:0]                       win_index;
  logic [ALLOC_BITS-1:0]                       win_alloc;
  logic [PRICE_BITS-1:0]                       win_price;
  logic                                        win_nonread;

  logic [QUEUE_DEPTH-1:0] offerable;
  logic                  several_eligible;
  logic [ENTRY_BITS-1:0] eligible_index;
  logic                  final_ready;
  logic                  final_current;
  logic                  final_load;
  logic                  lone_load;
  logic                  bypass_load;

  // A transfer restarts the pass unless a pass starts in its own cycle. A move counts once, at its source
  // beat, so its destination beat never restarts the pass.

  // Reset the pass triggers synchronously because they steer the seek-table address.
  // Run passes only while an entry is located, so that the pass started by an arrival into an idle queue
  // prices that arrival in its first group instead of a pass later.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_q <= '0;
      transfer_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      transfer_q <= issue_fire & ~offer_locked & ~restart;
      active_q <= |(entry_valid & entry_located);
      group_q <= group_next;
    end
  end

  // Choose the group entering L1
  assign restart = head_update | transfer_q;
  assign start = restart | ~|group_q;
  assign group_current = start ? GROUPS'(1) : group_q;
  assign group_rotated = {group_current[GROUPS-2:0], group_current[GROUPS-1]};
  assign entering = active_q & ~seek_stall;
  assign group_select = entering ? group_current : '0;
  assign group_start = start;

  // Lanes snapshot the entries of the group that enters next
  assign group_next = !active_q ? '0 : seek_stall ? group_current : group_rotated;
  assign prefetch_select = group_next;
  assign epoch_now = epoch_q + EPOCH_BITS'(restart);

  // Gate the lanes while no group is in flight
  assign lane_enable = active_q | p1_valid_q | p2_valid_q;

  // Follow each group from L1 to L4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= '0;
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p3_valid_q <= 1'b0;
    end else begin
      epoch_q <= epoch_now;
      p1_valid_q <= |group_select;
      p2_valid_q <= p1_valid_q;
      p3_valid_q <= p2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p1_first_q <= group_select[0];
    p1_last_q <= group_select[GROUPS-1];
    p1_epoch_q <= epoch_now;
    p2_first_q <= p1_first_q;
    p2_last_q <= p1_last_q;
    p2_epoch_q <= p1_epoch_q;
    p3_first_q <= p2_first_q;
    p3_last_q <= p2_last_q;
    p3_epoch_q <= p2_epoch_q;
  end

  // Take a move out of the running from its source beat on
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      offerable[entry] = entry_eligible[entry] && !(offer_locked && offer_index == ENTRY_BITS'(entry));
    end
  end

  // Drop groups of a pass that was restarted
  assign pass_ok = p3_valid_q && p3_epoch_q == epoch_now;

  // Gather the four lanes and the running minimum
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate_index[lane] = lane_index[lane];
      candidate_alloc[lane] = lane_alloc[lane];
      candidate_price[lane] = lane_price[lane];
      candidate_nonread[lane] = head_known && lane_kind[lane] != OP_READ;
      present[lane] = pass_ok && lane_valid[lane] && offerable[lane_index[lane]] && entry_alloc[lane_index[lane]] == lane_alloc[lane];
    end
    candidate_index[RUNNING] = running_index_q;
    candidate_alloc[RUNNING] = running_alloc_q;
    candidate_price[RUNNING] = running_price_q;
    candidate_nonread[RUNNING] = running_nonread_q;
    present[RUNNING] = pass_ok && !p3_first_q && running_valid_q && offerable[running_index_q] && entry_alloc[running_index_q] == running_alloc_q;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      key[candidate] = {candidate_price[candidate], candidate_nonread[candidate], entry_rank[candidate_index[candidate]]};
    end
  end

  // Lowest key wins: price, then reads, then age
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      win[candidate] = present[candidate];
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate) begin
          win[candidate] = win[candidate] & (~present[other] | (key[candidate] < key[other]));
        end else if (other > candidate) begin
          win[candidate] = win[candidate] & (~present[other] | (key[candidate] <= key[other]));
        end
      end
    end
  end

  always_comb begin
    found = |win;
    win_index = '0;
    win_alloc = '0;
    win_price = '0;
    win_nonread = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      win_index = win_index | ({ENTRY_BITS{win[candidate]}} & candidate_index[candidate]);
      win_alloc = win_alloc | ({ALLOC_BITS{win[candidate]}} & candidate_alloc[candidate]);
      win_price = win_price | ({PRICE_BITS{win[candidate]}} & candidate_price[candidate]);
      win_nonread = win_nonread | (win[candidate] & candidate_nonread[candidate]);
    end
  end

  // Running minimum and pass result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_valid_q <= 1'b0;
      final_valid_q <= 1'b0;
    end else begin
      if (pass_ok) begin
        running_valid_q <= found;
      end
      final_valid_q <= pass_ok && p3_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_ok) begin
      running_index_q <= win_index;
      running_alloc_q <= win_alloc;
      running_price_q <= win_price;
      running_nonread_q <= win_nonread;
    end
    final_found_q <= found;
    final_index_q <= win_index;
  end

  // Detect a lone eligible entry
  always_comb begin
    logic seen;
    seen = 1'b0;
    several_eligible = 1'b0;
    eligible_index = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      several_eligible = several_eligible | (seen & offerable[entry]);
      seen = seen | offerable[entry];
      eligible_index = eligible_index | ({ENTRY_BITS{offerable[entry]}} & ENTRY_BITS'(entry));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lone_valid_q <= 1'b0;
    end else begin
      lone_valid_q <= |offerable && !several_eligible;
    end
  end

  always_ff @(posedge clk) begin
    lone_index_q <= eligible_index;
  end

  // Offer a finished pass, a lone entry, or an arrival into an empty scheduler.
  // The lone entry is registered a cycle ahead, so it loads only while it is still the only offerable entry.
  // A pass result is registered with the epoch of its own cycle, so it is current exactly when no restart
  // follows. The head update is left out of the index choice because the offer register ignores a load then.
  assign final_ready = final_valid_q && final_found_q && !transfer_q;
  assign final_current = final_ready && !head_update;
  assign final_load = final_current && offerable[final_index_q];
  assign lone_load = !final_current && lone_valid_q && !offer_valid && offerable[lone_index_q] && !several_eligible;
  assign bypass_load = !final_current && !lone_valid_q && !offer_valid && intake_valid && entry_ready[intake_index] && !(|entry_eligible);

  assign load = final_load | lone_load | bypass_load;
  assign load_bypass = !final_ready && !lone_valid_q;

  // Pick the index from registers alone, so that the entry mux starts early
  always_comb begin
    if (final_ready) begin
      load_index = final_index_q;
    end else if (lone_valid_q) begin
      load_index = lone_index_q;
    end else begin
      load_index = intake_index;
    end
  end

  // Withdraw an offer whose entry lost eligibility
  assign withdraw = offer_valid && !offer_locked && !entry_eligible[offer_index];

endmodule
