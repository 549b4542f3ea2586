// Reset synchronizer

module mcs_reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;
  logic sync_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Pass the raw port in test so scan controls every reset
  assign rst_async_n = test_mode ? rst_n : stage2_q;

  // Assert and release on edges for the macro-side registers
  always_ff @(posedge clk) begin
    sync_q <= rst_async_n;
  end

  assign rst_sync_n = sync_q;

endmodule
