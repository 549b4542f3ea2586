// Dependency matrix

module mcs_dependency
  import mcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_valid,
  input  logic [ENTRY_BITS-1:0]  write_index,
  input  logic [QUEUE_DEPTH-1:0] write_row,
  input  logic [QUEUE_DEPTH-1:0] early_clear,
  input  logic [QUEUE_DEPTH-1:0] issue_column,
  input  logic                   issue_clear,
  output logic [QUEUE_DEPTH-1:0] row_clear
);

  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] rows_q;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] rows_kept;
  logic [QUEUE_DEPTH-1:0]                  late_clear;

  // Keep each row, or the arrival row, before the late issue clear
  always_comb begin
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      if (write_valid && write_index == ENTRY_BITS'(row)) begin
        rows_kept[row] = write_row & ~early_clear;
      end else begin
        rows_kept[row] = rows_q[row] & ~early_clear;
      end
    end
  end

  // The issue clear arrives late in the cycle, so it is the last gate ahead of every row.
  assign late_clear = issue_column & {QUEUE_DEPTH{issue_clear}};

  // Write the arrival row, clear freed columns in every row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_q <= '0;
    end else begin
      for (int row = 0; row < QUEUE_DEPTH; row++) begin
        rows_q[row] <= rows_kept[row] & ~late_clear;
      end
    end
  end

  // Flag rows with no dependency left
  always_comb begin
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      row_clear[row] = ~|rows_q[row];
    end
  end

endmodule
