// Issue register and completion queue

module mcs_issue
  import mcs_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Issue port
  output logic                                      iss_valid,
  input  logic                                      iss_ready,
  output logic [ISSUE_BITS-1:0]                     iss_data,

  // Offer control
  input  logic                                      head_update,
  input  logic                                      load,
  input  logic                                      load_bypass,
  input  logic [ENTRY_BITS-1:0]                     load_index,
  input  logic                                      withdraw,
  input  logic [ISSUE_BITS-1:0]                     bypass_data,
  output logic                                      offer_valid,
  output logic                                      offer_locked,
  output logic [ENTRY_BITS-1:0]                     offer_index,

  // Entry payload
  input  logic [QUEUE_DEPTH-1:0][LBA_BITS-1:0]      entry_lba,
  input  logic [QUEUE_DEPTH-1:0][END_BITS-1:0]      entry_end,
  input  logic [QUEUE_DEPTH-1:0][LENGTH_BITS-1:0]   entry_length,
  input  logic [QUEUE_DEPTH-1:0][1:0]               entry_opcode,
  input  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0]      entry_tag,
  input  logic [QUEUE_DEPTH-1:0][BAND_BITS-1:0]     entry_band,
  input  logic [QUEUE_DEPTH-1:0][LOCATION_BITS-1:0] entry_home,
  input  logic [QUEUE_DEPTH-1:0][LOCATION_BITS-1:0] entry_target,
  input  logic [QUEUE_DEPTH-1:0]                    entry_cache,
  input  logic [QUEUE_DEPTH-1:0][CACHE_BITS-1:0]    entry_address,

  // Transfer
  output logic                                      issue_fire,
  output logic                                      issued,
  output logic [ENTRY_BITS-1:0]                     issued_index,
  output logic [QUEUE_DEPTH-1:0]                    issued_select,
  output logic                                      pointer_write,
  output logic [BAND_BITS-1:0]                      pointer_band,
  output logic [LBA_BITS-1:0]                       pointer_value,

  // Completion port
  input  logic                                      reject_valid,
  input  logic [RECORD_BITS-1:0]                    reject_record,
  output logic                                      cpl_valid,
  input  logic                                      cpl_ready,
  output logic [RECORD_BITS-1:0]                    cpl_data,
  output logic                                      cpl_leave
);

  localparam int SOURCE_BIT = 11;

  logic                    offer_valid_q;
  logic                    offer_locked_q;
  logic [ENTRY_BITS-1:0]   offer_index_q;
  logic [ISSUE_BITS-1:0]   offer_data_q;
  logic [BAND_BITS-1:0]    offer_band_q;
  logic [REGION_BITS-1:0]  offer_region_q;
  logic [END_BITS-1:0]     offer_end_q;

  logic                    issued_q;
  logic [ENTRY_BITS-1:0]   issued_index_q;
  logic [QUEUE_DEPTH-1:0]  issued_select_q;

  logic [CPL_DEPTH-1:0][RECORD_BITS-1:0] storage_q;
  logic [CPL_BITS-1:0]     write_pointer_q;
  logic [CPL_BITS-1:0]     read_pointer_q;
  logic [CREDIT_BITS-1:0]  stored_q;
  logic                    cpl_valid_q;
  logic [RECORD_BITS-1:0]  cpl_data_q;
  logic                    cpl_leave_q;

  logic [ISSUE_BITS-1:0]   entry_data;
  logic [ISSUE_BITS-1:0]   load_data;
  logic [ISSUE_BITS-1:0]   destination_data;
  logic [LBA_BITS-1:0]     source_lba;
  logic                    final_beat;
  logic                    issue_free;
  logic [RECORD_BITS-1:0]  issue_record;
  logic                    write_first;
  logic                    write_both;
  logic [RECORD_BITS-1:0]  first_record;
  logic [CPL_BITS-1:0]     second_pointer;
  logic                    output_free;
  logic                    take;
  logic [CREDIT_BITS-1:0]  stored_written;

  // Build the offer of an entry
  always_comb begin
    entry_data = '0;
    entry_data[63:30] = entry_target[load_index];
    entry_data[29:18] = entry_length[load_index];
    entry_data[SOURCE_BIT] = entry_opcode[load_index] == OP_MOVE;
    entry_data[10] = entry_cache[load_index];
    entry_data[9:8] = entry_opcode[load_index];
    entry_data[5:0] = entry_tag[load_index];
  end

  assign load_data = load_bypass ? bypass_data : entry_data;

  // Build the destination beat of the offered move
  always_comb begin
    destination_data = '0;
    destination_data[63:30] = entry_home[offer_index_q];
    destination_data[29:18] = offer_data_q[29:18];
    destination_data[9:8] = offer_data_q[9:8];
    destination_data[5:0] = offer_data_q[5:0];
  end

  // Start of the offered move
  assign source_lba = entry_lba[offer_index_q];

  // Detect a transfer, which arrives late and only steers the last mux level
  assign issue_fire = offer_valid_q & iss_ready;
  assign final_beat = ~offer_data_q[SOURCE_BIT];
  assign issue_free = issue_fire & final_beat;

  // Offer register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_locked_q <= 1'b0;
    end else if (issue_fire) begin
      offer_valid_q <= ~final_beat;
      offer_locked_q <= ~final_beat;
    end else if (offer_locked_q) begin
      offer_valid_q <= 1'b1;
    end else if (head_update) begin
      offer_valid_q <= 1'b0;
    end else if (load) begin
      offer_valid_q <= 1'b1;
    end else if (withdraw) begin
      offer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      offer_data_q <= destination_data;
    end else if (!offer_locked_q && !head_update && load) begin
      offer_data_q <= load_data;
      offer_index_q <= load_index;
    end
  end

  // Follow the offered entry's band and end until its source beat is taken, without waiting for iss_ready
  always_ff @(posedge clk) begin
    if (!offer_locked_q) begin
      offer_band_q <= entry_band[offer_index_q];
      offer_region_q <= source_lba[LBA_BITS-1:OFFSET_BITS];
      offer_end_q <= entry_end[offer_index_q];
    end
  end

  assign iss_valid = offer_valid_q;
  assign iss_data = offer_data_q;
  assign offer_valid = offer_valid_q;
  assign offer_locked = offer_locked_q;
  assign offer_index = offer_index_q;

  // Band pointer update at the destination beat
  assign pointer_write = issue_fire & offer_locked_q;
  assign pointer_band = offer_band_q;
  assign pointer_value = {offer_region_q + REGION_BITS'(offer_end_q[END_BITS-1]), offer_end_q[OFFSET_BITS-1:0]};

  // Register the transfer for its completion record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= issue_free;
    end
  end

  always_ff @(posedge clk) begin
    issued_index_q <= offer_index_q;
  end

  // Register the issued entry one-hot as well, so that the queue's masks need no decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_select_q <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        issued_select_q[entry] <= issue_free && offer_index_q == ENTRY_BITS'(entry);
      end
    end
  end

  assign issued = issued_q;
  assign issued_index = issued_index_q;
  assign issued_select = issued_select_q;
  assign issue_record = {entry_cache[issued_index_q], entry_address[issued_index_q], STATUS_DONE, entry_opcode[issued_index_q], entry_tag[issued_index_q]};

  // Write records, a rejection ahead of an issue
  assign write_first = reject_valid | issued_q;
  assign write_both = reject_valid & issued_q;
  assign first_record = reject_valid ? reject_record : issue_record;
  assign second_pointer = write_pointer_q == CPL_BITS'(CPL_DEPTH - 1) ? '0 : write_pointer_q + 1'b1;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < CPL_DEPTH; slot++) begin
      if (write_first && write_pointer_q == CPL_BITS'(slot)) begin
        storage_q[slot] <= first_record;
      end else if (write_both && second_pointer == CPL_BITS'(slot)) begin
        storage_q[slot] <= issue_record;
      end
    end
  end

  // Move the oldest record to the port, with the late cpl_ready on the last mux level
  assign stored_written = stored_q + CREDIT_BITS'(write_first) + CREDIT_BITS'(write_both);
  assign output_free = ~cpl_valid_q | cpl_ready;
  assign take = output_free & (stored_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      cpl_valid_q <= 1'b0;
      cpl_leave_q <= 1'b0;
    end else begin
      if (write_both) begin
        write_pointer_q <= second_pointer == CPL_BITS'(CPL_DEPTH - 1) ? '0 : second_pointer + 1'b1;
      end else if (write_first) begin
        write_pointer_q <= second_pointer;
      end
      if (take) begin
        read_pointer_q <= read_pointer_q == CPL_BITS'(CPL_DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      end
      if (take) begin
        stored_q <= stored_written - 1'b1;
      end else begin
        stored_q <= stored_written;
      end
      if (output_free) begin
        cpl_valid_q <= stored_q != '0;
      end
      cpl_leave_q <= cpl_valid_q & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      cpl_data_q <= storage_q[read_pointer_q];
    end
  end

  assign cpl_valid = cpl_valid_q;
  assign cpl_data = cpl_data_q;
  assign cpl_leave = cpl_leave_q;

endmodule
