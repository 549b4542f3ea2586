// Clock gate

module mcs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (scan_en),
    .GCLK(gated_clk)
  );

endmodule
