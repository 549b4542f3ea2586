// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real AXI_PERIOD = 26.667;
  localparam real RESET_LENGTH = 4 * AXI_PERIOD;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic released = 1'b0;
  int clk_samples = 0;
  int axi_samples = 0;
  int unknowns = 0;

  logic        cmd_ready;
  logic        cpl_valid;
  logic [37:0] cpl_data;
  logic        iss_valid;
  logic [63:0] iss_data;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [7:0]  scan_out;

  // Run both clocks at their own periods
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(AXI_PERIOD / 2) axi_clk = ~axi_clk;

  // Hold every other input at 0
  mcs dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (96'd0),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b0),
    .cpl_data    (cpl_data),
    .iss_valid   (iss_valid),
    .iss_ready   (1'b0),
    .iss_data    (iss_data),
    .head_valid  (1'b0),
    .head_data   (34'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // Report one control output that is not 0 or 1
  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("xcheck: %0.1f ns %s is %b", $realtime, name, value);
      end
    end
  endtask

  // Sample the clk outputs at every clk edge after release
  always @(posedge clk) begin
    if (released) begin
      clk_samples++;
      check("cmd_ready", cmd_ready);
      check("iss_valid", iss_valid);
      check("cpl_valid", cpl_valid);
    end
  end

  // Sample the axi_clk outputs at every axi_clk edge after release
  always @(posedge axi_clk) begin
    if (released) begin
      axi_samples++;
      check("axi_awready", axi_awready);
      check("axi_wready", axi_wready);
      check("axi_arready", axi_arready);
      check("axi_bvalid", axi_bvalid);
      check("axi_rvalid", axi_rvalid);
    end
  end

  initial begin
    // Assert both resets from an unknown start
    #0.5;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("xcheck: resets asserted for %0.1f ns", RESET_LENGTH);

    #(RESET_LENGTH);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);

    repeat (CYCLES / 2) @(posedge clk);
    $display("xcheck: %0d clk and %0d axi_clk edges sampled, %0d unknown values", clk_samples, axi_samples, unknowns);
    repeat (CYCLES / 2) @(posedge clk);
    $display("xcheck: %0d clk and %0d axi_clk edges sampled, %0d unknown values", clk_samples, axi_samples, unknowns);

    if (unknowns == 0 && clk_samples >= CYCLES && axi_samples >= CYCLES / 2 - 1) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
