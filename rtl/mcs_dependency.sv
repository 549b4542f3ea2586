// Dependency matrix

module mcs_dependency
  import mcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_valid,
  input  logic [ENTRY_BITS-1:0]  write_index,
  input  logic [QUEUE_DEPTH-1:0] write_row,
  input  logic [QUEUE_DEPTH-1:0] column_clear,
  input  logic [QUEUE_DEPTH-1:0] issue_clear,
  output logic [QUEUE_DEPTH-1:0] row_clear
);

  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] rows_q;

  // Write the arrival row, clear freed columns in every row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_q <= '0;
    end else begin
      for (int row = 0; row < QUEUE_DEPTH; row++) begin
        if (write_valid && write_index == ENTRY_BITS'(row)) begin
          rows_q[row] <= write_row & ~column_clear;
        end else begin
          rows_q[row] <= rows_q[row] & ~column_clear;
        end
      end
    end
  end

  // Flag rows with no dependency left, ignoring the issued column cleared at this edge
  always_comb begin
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      row_clear[row] = ~|(rows_q[row] & ~issue_clear);
    end
  end

endmodule
