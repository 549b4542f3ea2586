// AXI4-Lite slave

module mcs_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        peer_ready,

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

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic open_q;
  logic prefer_read_q;
  logic address_taken_q;
  logic data_taken_q;
  logic error_q;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic finish;
  logic start_read;
  logic start_write;
  logic open_next;
  logic write_next;
  logic address_taken_next;
  logic data_taken_next;
  logic pending;
  logic answer;

  // Detect handshakes
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign finish = (axi_bvalid & axi_bready) | (axi_rvalid & axi_rready);

  // Pick the next transaction, alternating when both kinds wait
  assign start_read = ~open_q & axi_arvalid & (prefer_read_q | ~(axi_awvalid | axi_wvalid));
  assign start_write = ~open_q & (axi_awvalid | axi_wvalid) & ~start_read;

  // Track the open transaction
  assign open_next = (open_q & ~finish) | start_read | start_write;
  assign write_next = start_write | (req_write & ~start_read);
  assign address_taken_next = (address_taken_q | aw_fire | ar_fire) & ~finish;
  assign data_taken_next = (data_taken_q | w_fire) & ~finish;

  // Wait for the clk side once every channel is in
  assign pending = open_q & address_taken_q & (data_taken_q | ~req_write) & ~axi_bvalid & ~axi_rvalid;

  // Answer from the clk side, or with SLVERR when its reset is seen
  assign answer = pending & (rsp_valid | ~peer_ready);

  // Update control state
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      open_q <= 1'b0;
      prefer_read_q <= 1'b0;
      address_taken_q <= 1'b0;
      data_taken_q <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      req_valid <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      error_q <= 1'b0;
    end else begin
      open_q <= open_next;
      if (start_read | start_write) begin
        prefer_read_q <= start_write;
      end
      address_taken_q <= address_taken_next;
      data_taken_q <= data_taken_next;
      axi_awready <= open_next & write_next & ~address_taken_next & peer_ready;
      axi_wready <= open_next & write_next & ~data_taken_next & peer_ready;
      axi_arready <= open_next & ~write_next & ~address_taken_next & peer_ready;
      req_valid <= pending & ~answer;
      axi_bvalid <= (axi_bvalid & ~axi_bready) | (answer & req_write);
      axi_rvalid <= (axi_rvalid & ~axi_rready) | (answer & ~req_write);
      if (answer) begin
        error_q <= ~rsp_valid | rsp_error;
      end
    end
  end

  assign axi_bresp = {error_q, 1'b0};
  assign axi_rresp = {error_q, 1'b0};

  // Hold the request fields
  // These registers have no reset. A request that the clk side has already
  // seen must stay stable across axi_rst_n while it is captured there.
  always_ff @(posedge axi_clk) begin
    if (start_read | start_write) begin
      req_write <= start_write;
    end
    if (aw_fire) begin
      req_addr <= axi_awaddr;
    end else if (ar_fire) begin
      req_addr <= axi_araddr;
    end
    if (w_fire) begin
      req_wdata <= axi_wdata;
      req_wstrb <= axi_wstrb;
    end
  end

  // Load read data, zero on an abort
  always_ff @(posedge axi_clk) begin
    if (answer & ~req_write) begin
      axi_rdata <= rsp_valid ? rsp_rdata : 32'd0;
    end
  end

endmodule
