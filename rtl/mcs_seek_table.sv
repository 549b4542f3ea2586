// Seek-profile table

module mcs_seek_table
  import mcs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,

  // Lanes
  input  logic                                lane_read,
  input  logic [3:0][SEEK_ADDRESS_BITS-1:0]   lane_address,
  output logic [3:0][31:0]                    lane_word,

  // Firmware access
  input  logic                                fw_request,
  input  logic                                fw_write,
  input  logic [SEEK_ADDRESS_BITS-1:0]        fw_address,
  input  logic [31:0]                         fw_wdata,
  input  logic [3:0]                          fw_wstrb,
  output logic                                fw_done,
  output logic [31:0]                         fw_rdata,
  output logic                                stall
);

  logic                         busy_q;
  logic                         go_q;
  logic                         wait_q;
  logic                         done_q;
  logic                         write_q;
  logic [SEEK_ADDRESS_BITS-1:0] address_q;
  logic [31:0]                  wdata_q;
  logic [3:0]                   wstrb_q;
  logic [31:0]                  read_q;

  logic                         start;
  logic                         csb0;
  logic                         web0;
  logic                         csb1;
  logic [SEEK_ADDRESS_BITS-1:0] copy0_address0;
  logic [SEEK_ADDRESS_BITS-1:0] copy1_address0;
  logic [31:0]                  copy0_dout0;
  logic [31:0]                  copy0_dout1;
  logic [31:0]                  copy1_dout0;
  logic [31:0]                  copy1_dout1;

  // Take port 0 for one cycle per firmware access
  assign start = fw_request & ~busy_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy_q <= 1'b0;
      go_q <= 1'b0;
      wait_q <= 1'b0;
      done_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      busy_q <= fw_request & (busy_q | start);
      go_q <= start;
      wait_q <= go_q;
      done_q <= wait_q;
      if (start) begin
        write_q <= fw_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address_q <= fw_address;
      wdata_q <= fw_wdata;
      wstrb_q <= fw_wstrb;
    end
    read_q <= copy0_dout0;
  end

  assign stall = go_q;
  assign fw_done = done_q;
  assign fw_rdata = read_q;

  // Port controls
  assign csb0 = ~(go_q | lane_read);
  assign web0 = ~(go_q & write_q);
  assign csb1 = ~lane_read;
  assign copy0_address0 = go_q ? address_q : lane_address[0];
  assign copy1_address0 = go_q ? address_q : lane_address[2];

  // Copy 0 serves lanes 0 and 1, copy 1 lanes 2 and 3
  mcs_sram_256x32 u_copy0 (
    .clk    (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wstrb_q),
    .addr0  (copy0_address0),
    .din0   (wdata_q),
    .dout0  (copy0_dout0),
    .csb1   (csb1),
    .addr1  (lane_address[1]),
    .dout1  (copy0_dout1)
  );

  mcs_sram_256x32 u_copy1 (
    .clk    (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wstrb_q),
    .addr0  (copy1_address0),
    .din0   (wdata_q),
    .dout0  (copy1_dout0),
    .csb1   (csb1),
    .addr1  (lane_address[3]),
    .dout1  (copy1_dout1)
  );

  assign lane_word[0] = copy0_dout0;
  assign lane_word[1] = copy0_dout1;
  assign lane_word[2] = copy1_dout0;
  assign lane_word[3] = copy1_dout1;

endmodule
