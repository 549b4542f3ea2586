// Band pointer table

module mcs_band_table
  import mcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,

  // Intake lookup
  input  logic                  lookup_start,
  input  logic [BAND_BITS-1:0]  lookup_band,
  output logic [LBA_BITS-1:0]   lookup_pointer,

  // Pointer update of an issued move
  input  logic                  issue_write,
  input  logic [BAND_BITS-1:0]  issue_band,
  input  logic [LBA_BITS-1:0]   issue_pointer,

  // Firmware access
  input  logic                  fw_request,
  input  logic                  fw_write,
  input  logic [BAND_BITS-1:0]  fw_band,
  input  logic [31:0]           fw_wdata,
  input  logic [3:0]            fw_wstrb,
  output logic                  fw_done,
  output logic [31:0]           fw_rdata,

  // Every pointer write, in the cycle it is presented
  output logic                  broadcast_valid,
  output logic [BAND_BITS-1:0]  broadcast_band,
  output logic [LBA_BITS-1:0]   broadcast_pointer
);

  typedef enum logic [2:0] {
    FW_IDLE,
    FW_READ,
    FW_WAIT,
    FW_FETCH,
    FW_MERGE,
    FW_WRITE,
    FW_DONE
  } fw_state_t;

  fw_state_t             fw_state_q;
  logic                  fw_busy_q;
  logic [31:0]           fw_merge_q;
  logic [31:0]           fw_rdata_q;

  logic                  lookup_enable_q;
  logic [BAND_BITS-1:0]  lookup_band_c2_q;
  logic [BAND_BITS-1:0]  lookup_band_c3_q;
  logic [1:0][31:0]      read1_q;
  logic [1:0][31:0]      read0_q;

  logic                  p0_active_q;
  logic                  p0_write_q;
  logic [1:0]            p0_select_q;
  logic [BAND_BITS-1:0]  p0_band_q;
  logic [31:0]           p0_data_q;

  logic                  history1_valid_q;
  logic [BAND_BITS-1:0]  history1_band_q;
  logic [31:0]           history1_data_q;
  logic                  history2_valid_q;
  logic [BAND_BITS-1:0]  history2_band_q;
  logic [31:0]           history2_data_q;

  logic                  current_valid;
  logic                  fw_read_go;
  logic                  fw_write_go;
  logic [31:0]           fw_current;
  logic [31:0]           fw_old;
  logic [1:0]            csb0;
  logic [1:0][31:0]      dout0;
  logic [1:0][31:0]      dout1;

  // Lookup chip select
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_enable_q <= 1'b0;
    end else begin
      lookup_enable_q <= lookup_start;
    end
  end

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    lookup_band_c2_q <= lookup_band;
    lookup_band_c3_q <= lookup_band_c2_q;
    read1_q <= dout1;
    read0_q <= dout0;
  end

  // Give port 0 to the issue update first
  assign fw_read_go = fw_state_q == FW_READ && !issue_write;
  assign fw_write_go = fw_state_q == FW_WRITE && !issue_write;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      p0_active_q <= 1'b0;
      p0_write_q <= 1'b0;
      p0_select_q <= '0;
    end else if (issue_write) begin
      p0_active_q <= 1'b1;
      p0_write_q <= 1'b1;
      p0_select_q <= issue_band[BAND_BITS-1] ? 2'b10 : 2'b01;
    end else if (fw_read_go || fw_write_go) begin
      p0_active_q <= 1'b1;
      p0_write_q <= fw_write_go;
      p0_select_q <= fw_band[BAND_BITS-1] ? 2'b10 : 2'b01;
    end else begin
      p0_active_q <= 1'b0;
      p0_write_q <= 1'b0;
      p0_select_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      p0_band_q <= issue_band;
      p0_data_q <= issue_pointer;
    end else begin
      p0_band_q <= fw_band;
      p0_data_q <= fw_current;
    end
  end

  assign csb0 = ~({2{p0_active_q}} & p0_select_q);

  // Macro b[9] holds band b
  mcs_sram_512x32 u_bank0 (
    .clk    (clk),
    .csb0   (csb0[0]),
    .web0   (~p0_write_q),
    .wmask0 (4'hf),
    .addr0  (p0_band_q[BAND_BITS-2:0]),
    .din0   (p0_data_q),
    .dout0  (dout0[0]),
    .csb1   (~(lookup_enable_q & ~lookup_band[BAND_BITS-1])),
    .addr1  (lookup_band[BAND_BITS-2:0]),
    .dout1  (dout1[0])
  );

  mcs_sram_512x32 u_bank1 (
    .clk    (clk),
    .csb0   (csb0[1]),
    .web0   (~p0_write_q),
    .wmask0 (4'hf),
    .addr0  (p0_band_q[BAND_BITS-2:0]),
    .din0   (p0_data_q),
    .dout0  (dout0[1]),
    .csb1   (~(lookup_enable_q & lookup_band[BAND_BITS-1])),
    .addr1  (lookup_band[BAND_BITS-2:0]),
    .dout1  (dout1[1])
  );

  // Broadcast and keep the last two writes for forwarding
  assign current_valid = p0_active_q & p0_write_q;
  assign broadcast_valid = current_valid;
  assign broadcast_band = p0_band_q;
  assign broadcast_pointer = p0_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid_q <= 1'b0;
      history2_valid_q <= 1'b0;
    end else begin
      history1_valid_q <= current_valid;
      history2_valid_q <= history1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    history1_band_q <= p0_band_q;
    history1_data_q <= p0_data_q;
    history2_band_q <= history1_band_q;
    history2_data_q <= history1_data_q;
  end

  // Forward writes that land at or after the lookup read, newest first
  always_comb begin
    if (current_valid && p0_band_q == lookup_band_c3_q) begin
      lookup_pointer = p0_data_q;
    end else if (history1_valid_q && history1_band_q == lookup_band_c3_q) begin
      lookup_pointer = history1_data_q;
    end else if (history2_valid_q && history2_band_q == lookup_band_c3_q) begin
      lookup_pointer = history2_data_q;
    end else begin
      lookup_pointer = read1_q[lookup_band_c3_q[BAND_BITS-1]];
    end
  end

  // Firmware read data, forwarded the same way
  always_comb begin
    if (current_valid && p0_band_q == fw_band) begin
      fw_old = p0_data_q;
    end else if (history1_valid_q && history1_band_q == fw_band) begin
      fw_old = history1_data_q;
    end else begin
      fw_old = read0_q[fw_band[BAND_BITS-1]];
    end
  end

  // Merge a firmware write into the whole pointer because every entry of the band compares against it.
  always_comb begin
    if (current_valid && p0_band_q == fw_band) begin
      fw_current = merge_bytes(p0_data_q, fw_wdata, fw_wstrb);
    end else begin
      fw_current = fw_merge_q;
    end
  end

  // Read, merge and write a firmware access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_state_q <= FW_IDLE;
      fw_busy_q <= 1'b0;
    end else begin
      fw_busy_q <= fw_request & (fw_busy_q | fw_state_q == FW_IDLE);
      case (fw_state_q)
        FW_IDLE: begin
          if (fw_request && !fw_busy_q) begin
            fw_state_q <= FW_READ;
          end
        end
        FW_READ: begin
          if (fw_read_go) begin
            fw_state_q <= FW_WAIT;
          end
        end
        FW_WAIT: begin
          fw_state_q <= FW_FETCH;
        end
        FW_FETCH: begin
          fw_state_q <= FW_MERGE;
        end
        FW_MERGE: begin
          if (fw_write) begin
            fw_state_q <= FW_WRITE;
          end else begin
            fw_state_q <= FW_DONE;
          end
        end
        FW_WRITE: begin
          if (fw_write_go) begin
            fw_state_q <= FW_DONE;
          end
        end
        default: begin
          fw_state_q <= FW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fw_state_q == FW_MERGE) begin
      fw_merge_q <= merge_bytes(fw_old, fw_wdata, fw_wstrb);
      fw_rdata_q <= fw_old;
    end else if (fw_state_q == FW_WRITE) begin
      fw_merge_q <= fw_current;
    end
  end

  assign fw_done = fw_state_q == FW_DONE;
  assign fw_rdata = fw_rdata_q;

endmodule
