// Extent map

module mcs_extent_map
  import mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_sync_n,

  // Intake lookup
  input  logic                         lookup_start,
  input  logic [SET_BITS-1:0]          lookup_set,
  output logic [1:0][EXTENT_BITS-1:0]  lookup_word,

  // Intake write
  input  logic                         write_valid,
  input  logic [SET_BITS-1:0]          write_set,
  input  logic                         write_way,
  input  logic [EXTENT_BITS-1:0]       write_data,
  input  logic [SET_BITS-1:0]          write_set_next,

  // Firmware access in the intake gap
  input  logic                         fw_slot,
  input  logic                         fw_slot_next,
  input  logic                         fw_request,
  input  logic                         fw_write,
  input  logic [SET_BITS-1:0]          fw_set,
  input  logic                         fw_way,
  input  logic                         fw_half,
  input  logic [31:0]                  fw_wdata,
  input  logic [3:0]                   fw_wstrb,
  output logic                         fw_done,
  output logic [31:0]                  fw_rdata
);

  // Macro m holds way m/2, half m%2
  localparam int MACROS = 4;

  logic                          lookup_enable_q;
  logic [SET_BITS-1:0]           lookup_set_c2_q;
  logic [MACROS-1:0][31:0]       read1_q;
  logic [MACROS-1:0][31:0]       read0_q;

  logic                          p0_active_q;
  logic                          p0_write_q;
  logic [MACROS-1:0]             p0_select_q;
  logic [SET_BITS-1:0]           p0_set_q;
  logic [31:0]                   p0_low_q;
  logic [31:0]                   p0_high_q;
  logic [MACROS-1:0][3:0]        p0_mask_q;

  logic                          fw_access_c1_q;
  logic                          fw_access_c2_q;
  logic                          fw_access_c3_q;

  logic [MACROS-1:0][3:0]        history1_enable_q;
  logic [SET_BITS-1:0]           history1_set_q;
  logic [31:0]                   history1_low_q;
  logic [31:0]                   history1_high_q;
  logic [MACROS-1:0][3:0]        history2_enable_q;
  logic [31:0]                   history2_low_q;
  logic [31:0]                   history2_high_q;

  logic                          fw_go;
  logic [MACROS-1:0]             fw_select;
  logic [MACROS-1:0][3:0]        current_enable;
  logic [MACROS-1:0][3:0]        pending_enable;
  logic [31:0]                   pending_low;
  logic [31:0]                   pending_high;
  logic [SET_BITS-1:0]           pending_set_next;
  logic                          pending_hit_q;
  logic [MACROS-1:0]             csb0;
  logic [MACROS-1:0][31:0]       din0;
  logic [MACROS-1:0][31:0]       dout0;
  logic [MACROS-1:0][31:0]       dout1;
  logic [MACROS-1:0][31:0]       forwarded;
  logic [SET_BITS-1:0]           next_set;
  logic                          current_hit_q;
  logic                          history1_hit_q;
  logic                          history2_hit_q;

  // Reset the lookup chip select synchronously because it drives a macro pin.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_enable_q <= 1'b0;
    end else begin
      lookup_enable_q <= lookup_start;
    end
  end

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    lookup_set_c2_q <= lookup_set;
    read1_q <= dout1;
    read0_q <= dout0;
  end

  // Give port 0 to firmware in the gap, else to intake writes
  assign fw_go = fw_slot & fw_request;
  assign fw_select = MACROS'(1) << {fw_way, fw_half};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      p0_active_q <= 1'b0;
      p0_write_q <= 1'b0;
      p0_select_q <= '0;
    end else if (fw_go) begin
      p0_active_q <= 1'b1;
      p0_write_q <= fw_write;
      p0_select_q <= fw_select;
    end else if (write_valid) begin
      p0_active_q <= 1'b1;
      p0_write_q <= 1'b1;
      p0_select_q <= write_way ? 4'b1100 : 4'b0011;
    end else begin
      p0_active_q <= 1'b0;
      p0_write_q <= 1'b0;
      p0_select_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    p0_set_q <= next_set;
    if (fw_go) begin
      p0_low_q <= fw_wdata;
      p0_high_q <= fw_wdata;
      p0_mask_q <= {MACROS{fw_wstrb}};
    end else begin
      p0_low_q <= pending_low;
      p0_high_q <= pending_high;
      p0_mask_q <= '1;
    end
  end

  // Macro pins
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_pins
    assign csb0[macro] = ~(p0_active_q & p0_select_q[macro]);
    assign din0[macro] = macro % 2 == 1 ? p0_high_q : p0_low_q;
  end

  mcs_sram_512x32 u_way0_low (
    .clk    (clk),
    .csb0   (csb0[0]),
    .web0   (~p0_write_q),
    .wmask0 (p0_mask_q[0]),
    .addr0  (p0_set_q),
    .din0   (din0[0]),
    .dout0  (dout0[0]),
    .csb1   (~lookup_enable_q),
    .addr1  (lookup_set),
    .dout1  (dout1[0])
  );

  mcs_sram_512x32 u_way0_high (
    .clk    (clk),
    .csb0   (csb0[1]),
    .web0   (~p0_write_q),
    .wmask0 (p0_mask_q[1]),
    .addr0  (p0_set_q),
    .din0   (din0[1]),
    .dout0  (dout0[1]),
    .csb1   (~lookup_enable_q),
    .addr1  (lookup_set),
    .dout1  (dout1[1])
  );

  mcs_sram_512x32 u_way1_low (
    .clk    (clk),
    .csb0   (csb0[2]),
    .web0   (~p0_write_q),
    .wmask0 (p0_mask_q[2]),
    .addr0  (p0_set_q),
    .din0   (din0[2]),
    .dout0  (dout0[2]),
    .csb1   (~lookup_enable_q),
    .addr1  (lookup_set),
    .dout1  (dout1[2])
  );

  mcs_sram_512x32 u_way1_high (
    .clk    (clk),
    .csb0   (csb0[3]),
    .web0   (~p0_write_q),
    .wmask0 (p0_mask_q[3]),
    .addr0  (p0_set_q),
    .din0   (din0[3]),
    .dout0  (dout0[3]),
    .csb1   (~lookup_enable_q),
    .addr1  (lookup_set),
    .dout1  (dout1[3])
  );

  // Collect the write that port 0 presents next cycle
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_pending
    assign pending_enable[macro] = fw_go ? {4{fw_write & fw_select[macro]}} & fw_wstrb : {4{write_valid & (write_way == 1'(macro / 2))}};
  end

  assign pending_low = fw_go ? fw_wdata : write_data[31:0];
  assign pending_high = fw_go ? fw_wdata : write_data[63:32];

  // Keep the last two port-0 writes for forwarding
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_enable
    assign current_enable[macro] = {4{p0_active_q & p0_write_q & p0_select_q[macro]}} & p0_mask_q[macro];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_enable_q <= '0;
      history2_enable_q <= '0;
    end else begin
      history1_enable_q <= current_enable;
      history2_enable_q <= history1_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    history1_set_q <= p0_set_q;
    history1_low_q <= p0_low_q;
    history1_high_q <= p0_high_q;
    history2_low_q <= history1_low_q;
    history2_high_q <= history1_high_q;
  end

  // Forward writes presented in lookup cycles 1 to 4 byte by byte, newest first, because they land at or after the read.
  assign next_set = fw_go ? fw_set : write_set;
  assign pending_set_next = fw_slot_next && fw_request ? fw_set : write_set_next;

  // Compare sets a cycle early, against each write as it will stand in lookup cycle 3
  always_ff @(posedge clk) begin
    pending_hit_q <= pending_set_next == lookup_set_c2_q;
    current_hit_q <= next_set == lookup_set_c2_q;
    history1_hit_q <= p0_set_q == lookup_set_c2_q;
    history2_hit_q <= history1_set_q == lookup_set_c2_q;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_forward
    logic [31:0] pending_data;
    logic [31:0] current_data;
    logic [31:0] history1_data;
    logic [31:0] history2_data;

    assign pending_data = macro % 2 == 1 ? pending_high : pending_low;
    assign current_data = macro % 2 == 1 ? p0_high_q : p0_low_q;
    assign history1_data = macro % 2 == 1 ? history1_high_q : history1_low_q;
    assign history2_data = macro % 2 == 1 ? history2_high_q : history2_low_q;

    for (genvar lane = 0; lane < 4; lane++) begin : g_byte
      assign forwarded[macro][lane*8 +: 8] = pending_hit_q && pending_enable[macro][lane] ? pending_data[lane*8 +: 8]
                                           : current_hit_q && current_enable[macro][lane] ? current_data[lane*8 +: 8]
                                           : history1_hit_q && history1_enable_q[macro][lane] ? history1_data[lane*8 +: 8]
                                           : history2_hit_q && history2_enable_q[macro][lane] ? history2_data[lane*8 +: 8]
                                           : read1_q[macro][lane*8 +: 8];
    end
  end

  assign lookup_word[0] = {forwarded[1], forwarded[0]};
  assign lookup_word[1] = {forwarded[3], forwarded[2]};

  // Firmware response two cycles after port 0
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fw_access_c1_q <= 1'b0;
      fw_access_c2_q <= 1'b0;
      fw_access_c3_q <= 1'b0;
    end else begin
      fw_access_c1_q <= fw_go;
      fw_access_c2_q <= fw_access_c1_q;
      fw_access_c3_q <= fw_access_c2_q;
    end
  end

  assign fw_done = fw_access_c3_q;
  assign fw_rdata = read0_q[{fw_way, fw_half}];

endmodule
