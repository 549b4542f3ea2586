// Register request crossing

module mcs_crossing (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_req_valid,
  input  logic        axi_req_write,
  input  logic [15:0] axi_req_addr,
  input  logic [31:0] axi_req_wdata,
  input  logic [3:0]  axi_req_wstrb,
  output logic        axi_rsp_valid,
  output logic [31:0] axi_rsp_rdata,
  output logic        axi_rsp_error,
  output logic        axi_peer_ready,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  output logic [3:0]  reg_req_wstrb,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error
);

  logic request_seen;
  logic armed_q;
  logic busy_q;
  logic hold_q;
  logic respond_q;
  logic acknowledge_q;
  logic clk_ready_q;
  logic take;
  logic aborted;
  logic complete;
  logic [31:0] rsp_rdata_q;
  logic rsp_error_q;

  logic acknowledge_seen;
  logic peer_out_of_reset;

  // Synchronize the request level
  // The stages reset high, so a request left over from before rst_n is
  // ignored until the AXI side has dropped it.
  mcs_synchronizer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (axi_req_valid),
    .q    (request_seen)
  );

  // Take a request once the level has been low since the last one
  assign take = armed_q & request_seen & ~busy_q & ~acknowledge_q;

  // Drop the answer to a request that the AXI side has withdrawn
  assign aborted = armed_q | ~request_seen;
  assign complete = reg_rsp_valid & busy_q;

  // Step the clk-side handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_ready_q <= 1'b0;
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      hold_q <= 1'b0;
      reg_req_valid <= 1'b0;
      respond_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      clk_ready_q <= 1'b1;
      armed_q <= ~request_seen | (armed_q & ~take);
      busy_q <= take | (busy_q & ~reg_rsp_valid);
      hold_q <= take;
      reg_req_valid <= hold_q;
      respond_q <= complete & ~aborted;
      acknowledge_q <= respond_q | (acknowledge_q & request_seen);
    end
  end

  // Capture the request a cycle ahead of reg_req_valid
  always_ff @(posedge clk) begin
    if (take) begin
      reg_req_write <= axi_req_write;
      reg_req_addr <= axi_req_addr;
      reg_req_wdata <= axi_req_wdata;
      reg_req_wstrb <= axi_req_wstrb;
    end
  end

  // Hold the response a cycle ahead of the acknowledge
  always_ff @(posedge clk) begin
    if (complete & ~aborted) begin
      rsp_rdata_q <= reg_rsp_rdata;
      rsp_error_q <= reg_rsp_error;
    end
  end

  // Synchronize the acknowledge
  // The stages reset high, so the slave stays closed after axi_rst_n until
  // the real acknowledge level has arrived.
  mcs_synchronizer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (axi_clk),
    .rst_n(axi_rst_n),
    .d    (acknowledge_q),
    .q    (acknowledge_seen)
  );

  // Synchronize the clk reset state
  mcs_synchronizer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_peer_sync (
    .clk  (axi_clk),
    .rst_n(axi_rst_n),
    .d    (clk_ready_q),
    .q    (peer_out_of_reset)
  );

  // Answer on the AXI side
  assign axi_rsp_valid = acknowledge_seen & axi_req_valid;
  assign axi_rsp_rdata = rsp_rdata_q;
  assign axi_rsp_error = rsp_error_q;

  // Keep the slave closed until the last acknowledge has dropped
  assign axi_peer_ready = peer_out_of_reset & ~acknowledge_seen;

endmodule
