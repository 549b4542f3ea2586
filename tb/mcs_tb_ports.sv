// Port protocol assertions
module mcs_tb_ports #(
  parameter int HEAD_SPACING = 13
) (
  input logic clk,
  input logic axi_clk,
  input logic rst_n,
  input logic axi_rst_n,
  input logic cmd_valid,
  input logic cmd_ready,
  input logic [95:0] cmd_data,
  input logic iss_valid,
  input logic iss_ready,
  input logic [63:0] iss_data,
  input logic cpl_valid,
  input logic cpl_ready,
  input logic [37:0] cpl_data,
  input logic head_valid,
  input logic axi_awvalid,
  input logic axi_awready,
  input logic [15:0] axi_awaddr,
  input logic axi_wvalid,
  input logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  input logic axi_bvalid,
  input logic axi_bready,
  input logic [1:0] axi_bresp,
  input logic axi_arvalid,
  input logic axi_arready,
  input logic [15:0] axi_araddr,
  input logic axi_rvalid,
  input logic axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0] axi_rresp,
  input logic close_heads_allowed,
  output int close_head_count
);

  logic destination_due;
  logic [5:0] destination_tag;
  int head_gap;

  // Track the second beat of a destage move
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      destination_due <= 1'b0;
      destination_tag <= '0;
    end else if (iss_valid && iss_ready) begin
      destination_due <= iss_data[11];
      destination_tag <= iss_data[5:0];
    end
  end

  // Command port, driven by the bench
  cmd_held: assert property (@(posedge clk) disable iff (!rst_n)
      cmd_valid && !cmd_ready |=> cmd_valid && $stable(cmd_data))
    else $error("cmd_valid dropped or cmd_data changed before cmd_ready");

  // Completion port: no withdrawal
  cpl_held: assert property (@(posedge clk) disable iff (!rst_n)
      cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_data))
    else $error("cpl_valid dropped or cpl_data changed before cpl_ready");

  // Issue port: destination beat follows its source beat at once and is held
  iss_second_beat: assert property (@(posedge clk) disable iff (!rst_n)
      destination_due |-> iss_valid && !iss_data[11] && iss_data[9:8] == 2'd2
                          && iss_data[5:0] == destination_tag)
    else $error("destination beat of tag %0d not offered after its source beat", destination_tag);

  iss_second_beat_held: assert property (@(posedge clk) disable iff (!rst_n)
      destination_due && !iss_ready |=> $stable(iss_data))
    else $error("destination beat of tag %0d changed before it was taken", destination_tag);

  iss_reserved_zero: assert property (@(posedge clk) disable iff (!rst_n)
      iss_valid |-> iss_data[17:12] == 6'd0 && iss_data[7:6] == 2'd0)
    else $error("iss_data reserved bits set: %h", iss_data);

  // Outputs quiet while rst_n is low
  always @(posedge clk) begin
    if (!rst_n)
      core_reset_quiet: assert (!cmd_ready && !iss_valid && !cpl_valid)
        else $error("cmd_ready, iss_valid or cpl_valid high while rst_n is low");
  end

  // AXI4-Lite sources, the bench's and the slave's
  aw_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
      axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr))
    else $error("axi_awvalid dropped before axi_awready");

  w_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
      axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb))
    else $error("axi_wvalid dropped before axi_wready");

  ar_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
      axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr))
    else $error("axi_arvalid dropped before axi_arready");

  b_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
      axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else $error("axi_bvalid dropped or axi_bresp changed before axi_bready");

  r_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
      axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))
    else $error("axi_rvalid dropped or read data changed before axi_rready");

  // Slave readies low in axi_rst_n, and from the fourth axi_clk period of rst_n
  int core_reset_edges = 0;

  always @(posedge axi_clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (!axi_rst_n || (!rst_n && core_reset_edges >= 4))
      axi_reset_quiet: assert (!axi_awready && !axi_wready && !axi_arready)
        else $error("AXI ready high while a reset is active (rst_n %b, axi_rst_n %b)", rst_n, axi_rst_n);
  end

  // Head updates apart by at least the re-rank time. A run that breaks the rule on purpose
  // counts the firings instead, so that its verdict still reflects the design.
  initial close_head_count = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_gap <= HEAD_SPACING;
    end else if (head_valid) begin
      head_spacing: assert (head_gap >= HEAD_SPACING)
        else if (close_heads_allowed)
          close_head_count <= close_head_count + 1;
        else
          $error("head updates %0d cycles apart, below %0d", head_gap, HEAD_SPACING);
      head_gap <= 1;
    end else if (head_gap < HEAD_SPACING) begin
      head_gap <= head_gap + 1;
    end
  end

endmodule
