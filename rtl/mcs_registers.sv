// Register bank

module mcs_registers
  import mcs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Requests from the crossing
  input  logic                     reg_req_valid,
  input  logic                     reg_req_write,
  input  logic [15:0]              reg_req_addr,
  input  logic [31:0]              reg_req_wdata,
  input  logic [3:0]               reg_req_wstrb,
  output logic                     reg_rsp_valid,
  output logic [31:0]              reg_rsp_rdata,
  output logic                     reg_rsp_error,

  // Status and events
  input  logic                     head_known,
  input  logic [COUNT_BITS-1:0]    valid_count,
  input  logic [CREDIT_BITS-1:0]   credits_used,
  input  logic                     accepted,
  input  logic                     issued,
  input  logic                     rejected,

  // Configuration
  output logic                     intake_enable,
  output logic [3:0]               angle_bits,
  output logic [2:0]               head_bits,
  output logic [CYL_BITS-1:0]      cache_cylinder,
  output logic [CACHE_BITS-1:0]    cache_start,
  output logic [CACHE_BITS-1:0]    cache_end,
  output logic [CACHE_BITS-1:0]    cache_tail,
  input  logic [CACHE_BITS-1:0]    append,
  output logic                     append_write,
  output logic [CACHE_BITS-1:0]    append_write_value,

  // Table access
  output logic                     table_write,
  output logic [31:0]              table_wdata,
  output logic [3:0]               table_wstrb,
  output logic                     extent_request,
  output logic [SET_BITS-1:0]      extent_set,
  output logic                     extent_way,
  output logic                     extent_half,
  input  logic                     extent_done,
  input  logic [31:0]              extent_rdata,
  output logic                     band_request,
  output logic [BAND_BITS-1:0]     band_index,
  input  logic                     band_done,
  input  logic [31:0]              band_rdata,
  output logic                     seek_request,
  output logic [SEEK_ADDRESS_BITS-1:0] seek_address,
  input  logic                     seek_done,
  input  logic [31:0]              seek_rdata
);

  localparam int CONFIG_REGISTERS = 6;

  logic                   control_q;
  logic [6:0]             geometry_q;
  logic [CYL_BITS-1:0]    cylinder_q;
  logic [CACHE_BITS-1:0]  start_q;
  logic [CACHE_BITS-1:0]  end_q;
  logic [CACHE_BITS-1:0]  tail_q;
  logic [31:0]            accepted_count_q;
  logic [31:0]            issued_count_q;
  logic [31:0]            rejected_count_q;

  logic                   extent_pending_q;
  logic                   band_pending_q;
  logic                   seek_pending_q;
  logic                   rsp_valid_q;
  logic [31:0]            rsp_rdata_q;
  logic                   rsp_error_q;

  logic                   local_hit;
  logic                   extent_hit;
  logic                   band_hit;
  logic                   seek_hit;
  logic [3:0]             word;
  logic                   local_write;
  logic [CONFIG_REGISTERS-1:0] config_write;
  logic [CONFIG_REGISTERS-1:0] config_clk;
  logic                   accepted_clk;
  logic                   issued_clk;
  logic                   rejected_clk;
  logic [31:0]            local_rdata;
  logic [31:0]            status_word;

  // Decode the request
  assign word = reg_req_addr[5:2];
  assign local_hit = reg_req_addr[15:6] == '0 && word <= REG_REJECTED;
  assign extent_hit = reg_req_addr[15:13] == 3'b001;
  assign band_hit = reg_req_addr[15:12] == 4'h4;
  assign seek_hit = reg_req_addr[15:10] == 6'b010100;
  assign local_write = reg_req_valid && reg_req_write && local_hit;

  always_comb begin
    config_write[0] = local_write && word == REG_CONTROL;
    config_write[1] = local_write && word == REG_GEOMETRY;
    config_write[2] = local_write && word == REG_CACHE_CYLINDER;
    config_write[3] = local_write && word == REG_CACHE_START;
    config_write[4] = local_write && word == REG_CACHE_END;
    config_write[5] = local_write && word == REG_CACHE_TAIL;
  end

  // Configuration registers, one gated clock each
  for (genvar index = 0; index < CONFIG_REGISTERS; index++) begin : g_config_gate
    mcs_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write[index]),
      .scan_en   (scan_en),
      .gated_clk (config_clk[index])
    );
  end

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= 1'b0;
    end else if (reg_req_wstrb[0]) begin
      control_q <= reg_req_wdata[0];
    end
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      geometry_q <= '0;
    end else if (reg_req_wstrb[0]) begin
      geometry_q <= reg_req_wdata[6:0];
    end
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      cylinder_q <= '0;
    end else begin
      cylinder_q <= CYL_BITS'(merge_bytes(32'(cylinder_q), reg_req_wdata, reg_req_wstrb));
    end
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
    end else begin
      start_q <= CACHE_BITS'(merge_bytes(32'(start_q), reg_req_wdata, reg_req_wstrb));
    end
  end

  always_ff @(posedge config_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      end_q <= '0;
    end else begin
      end_q <= CACHE_BITS'(merge_bytes(32'(end_q), reg_req_wdata, reg_req_wstrb));
    end
  end

  always_ff @(posedge config_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else begin
      tail_q <= CACHE_BITS'(merge_bytes(32'(tail_q), reg_req_wdata, reg_req_wstrb));
    end
  end

  assign intake_enable = control_q;
  assign angle_bits = geometry_q[3:0];
  assign head_bits = geometry_q[6:4];
  assign cache_cylinder = cylinder_q;
  assign cache_start = start_q;
  assign cache_end = end_q;
  assign cache_tail = tail_q;

  // The append point lives in intake
  assign append_write = local_write && word == REG_APPEND;
  assign append_write_value = CACHE_BITS'(merge_bytes(32'(append), reg_req_wdata, reg_req_wstrb));

  // Event counters
  mcs_clock_gate u_accepted_gate (
    .clk       (clk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (accepted_clk)
  );

  mcs_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (issued),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  mcs_clock_gate u_rejected_gate (
    .clk       (clk),
    .enable    (rejected),
    .scan_en   (scan_en),
    .gated_clk (rejected_clk)
  );

  always_ff @(posedge accepted_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count_q <= '0;
    end else begin
      accepted_count_q <= accepted_count_q + 1'b1;
    end
  end

  always_ff @(posedge issued_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_count_q <= '0;
    end else begin
      issued_count_q <= issued_count_q + 1'b1;
    end
  end

  always_ff @(posedge rejected_clk or negedge rst_n) begin
    if (!rst_n) begin
      rejected_count_q <= '0;
    end else begin
      rejected_count_q <= rejected_count_q + 1'b1;
    end
  end

  // Read back
  always_comb begin
    status_word = '0;
    status_word[0] = head_known;
    status_word[1] = valid_count == '0;
    status_word[15:8] = 8'(valid_count);
    status_word[23:16] = 8'(credits_used);
  end

  always_comb begin
    case (word)
      REG_CONTROL: local_rdata = 32'(control_q);
      REG_STATUS: local_rdata = status_word;
      REG_GEOMETRY: local_rdata = 32'(geometry_q);
      REG_CACHE_CYLINDER: local_rdata = 32'(cylinder_q);
      REG_CACHE_START: local_rdata = 32'(start_q);
      REG_CACHE_END: local_rdata = 32'(end_q);
      REG_CACHE_TAIL: local_rdata = 32'(tail_q);
      REG_APPEND: local_rdata = 32'(append);
      REG_ACCEPTED: local_rdata = accepted_count_q;
      REG_ISSUED: local_rdata = issued_count_q;
      REG_REJECTED: local_rdata = rejected_count_q;
      default: local_rdata = '0;
    endcase
  end

  // Table requests stay up until the table answers
  assign table_write = reg_req_write;
  assign table_wdata = reg_req_wdata;
  assign table_wstrb = reg_req_wstrb;
  assign extent_set = reg_req_addr[12:4];
  assign extent_way = reg_req_addr[3];
  assign extent_half = reg_req_addr[2];
  assign band_index = reg_req_addr[11:2];
  assign seek_address = reg_req_addr[9:2];
  assign extent_request = extent_pending_q;
  assign band_request = band_pending_q;
  assign seek_request = seek_pending_q;

  // Answer each request once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extent_pending_q <= 1'b0;
      band_pending_q <= 1'b0;
      seek_pending_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_rdata_q <= '0;
      rsp_error_q <= 1'b0;
    end else begin
      rsp_valid_q <= 1'b0;
      if (reg_req_valid) begin
        extent_pending_q <= extent_hit;
        band_pending_q <= band_hit;
        seek_pending_q <= seek_hit;
        if (!extent_hit && !band_hit && !seek_hit) begin
          rsp_valid_q <= 1'b1;
          rsp_rdata_q <= local_hit && !reg_req_write ? local_rdata : '0;
          rsp_error_q <= !local_hit;
        end
      end else if (extent_pending_q && extent_done) begin
        extent_pending_q <= 1'b0;
        rsp_valid_q <= 1'b1;
        rsp_rdata_q <= reg_req_write ? '0 : extent_rdata;
        rsp_error_q <= 1'b0;
      end else if (band_pending_q && band_done) begin
        band_pending_q <= 1'b0;
        rsp_valid_q <= 1'b1;
        rsp_rdata_q <= reg_req_write ? '0 : band_rdata;
        rsp_error_q <= 1'b0;
      end else if (seek_pending_q && seek_done) begin
        seek_pending_q <= 1'b0;
        rsp_valid_q <= 1'b1;
        rsp_rdata_q <= reg_req_write ? '0 : seek_rdata;
        rsp_error_q <= 1'b0;
      end
    end
  end

  assign reg_rsp_valid = rsp_valid_q;
  assign reg_rsp_rdata = rsp_rdata_q;
  assign reg_rsp_error = rsp_error_q;

endmodule
