diff --git a/rtl/mcs.sv b/rtl/mcs.sv
index 11052be..93f03c1 100644
--- a/rtl/mcs.sv
+++ b/rtl/mcs.sv
@@ -79,6 +79,7 @@ module mcs
 
   // Configuration
   logic                   intake_enable;
+  logic                   write_pricing;
   logic [3:0]             angle_bits;
   logic [2:0]             head_bits;
   logic [CYL_BITS-1:0]    cache_cylinder;
@@ -304,6 +305,7 @@ module mcs
     .issued             (issued),
     .rejected           (rejected),
     .intake_enable      (intake_enable),
+    .write_pricing      (write_pricing),
     .angle_bits         (angle_bits),
     .head_bits          (head_bits),
     .cache_cylinder     (cache_cylinder),
@@ -565,6 +567,7 @@ module mcs
     .head_known       (head_known_q),
     .seek_address     (lane_address[0]),
     .seek_word        (lane_word[0]),
+    .write_pricing    (write_pricing),
     .result_valid     (lane_valid[0]),
     .result_index     (lane_index[0]),
     .result_kind      (lane_kind[0]),
@@ -588,6 +591,7 @@ module mcs
     .head_known       (head_known_q),
     .seek_address     (lane_address[1]),
     .seek_word        (lane_word[1]),
+    .write_pricing    (write_pricing),
     .result_valid     (lane_valid[1]),
     .result_index     (lane_index[1]),
     .result_kind      (lane_kind[1]),
@@ -611,6 +615,7 @@ module mcs
     .head_known       (head_known_q),
     .seek_address     (lane_address[2]),
     .seek_word        (lane_word[2]),
+    .write_pricing    (write_pricing),
     .result_valid     (lane_valid[2]),
     .result_index     (lane_index[2]),
     .result_kind      (lane_kind[2]),
@@ -634,6 +639,7 @@ module mcs
     .head_known       (head_known_q),
     .seek_address     (lane_address[3]),
     .seek_word        (lane_word[3]),
+    .write_pricing    (write_pricing),
     .result_valid     (lane_valid[3]),
     .result_index     (lane_index[3]),
     .result_kind      (lane_kind[3]),
diff --git a/rtl/mcs_lane.sv b/rtl/mcs_lane.sv
index 700949d..9fab9b8 100644
--- a/rtl/mcs_lane.sv
+++ b/rtl/mcs_lane.sv
@@ -24,6 +24,7 @@ module mcs_lane
   // Seek-table port
   output logic [SEEK_ADDRESS_BITS-1:0]           seek_address,
   input  logic [31:0]                            seek_word,
+  input  logic                                   write_pricing,
 
   // L3 result
   output logic                                   result_valid,
@@ -73,6 +74,7 @@ module mcs_lane
   logic [ALLOC_BITS-1:0]        l2_alloc_q;
   logic [ANGLE_BITS-1:0]        l2_angle_gap_q;
   logic [SEEK_BITS-1:0]         seek_q;
+  logic                         write_half;
 
   // Snapshot the next group's entry a cycle ahead
   always_comb begin
@@ -153,7 +155,10 @@ module mcs_lane
     l1_angle_gap_q <= angle_gap;
   end
 
-  // L2 registers, seek_q straight from the macro
+  // Price writes with the upper half of the seek word when enabled
+  assign write_half = write_pricing && l1_kind_q == OP_WRITE;
+
+  // L2 registers, seek_q from the macro through the half select
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       l2_valid_q <= 1'b0;
@@ -163,7 +168,7 @@ module mcs_lane
   end
 
   always_ff @(posedge clk) begin
-    seek_q <= seek_word[SEEK_BITS-1:0];
+    seek_q <= write_half ? seek_word[2*SEEK_BITS-1:SEEK_BITS] : seek_word[SEEK_BITS-1:0];
     l2_index_q <= l1_index_q;
     l2_kind_q <= l1_kind_q;
     l2_alloc_q <= l1_alloc_q;
diff --git a/rtl/mcs_registers.sv b/rtl/mcs_registers.sv
index d84cbd0..9308fe9 100644
--- a/rtl/mcs_registers.sv
+++ b/rtl/mcs_registers.sv
@@ -27,6 +27,7 @@ module mcs_registers
 
   // Configuration
   output logic                     intake_enable,
+  output logic                     write_pricing,
   output logic [3:0]               angle_bits,
   output logic [2:0]               head_bits,
   output logic [CYL_BITS-1:0]      cache_cylinder,
@@ -60,6 +61,7 @@ module mcs_registers
   localparam int CONFIG_REGISTERS = 6;
 
   logic                   control_q;
+  logic                   write_pricing_q;
   logic [6:0]             geometry_q;
   logic [CYL_BITS-1:0]    cylinder_q;
   logic [CACHE_BITS-1:0]  start_q;
@@ -125,6 +127,16 @@ module mcs_registers
     end
   end
 
+  // Load write_pricing_q on the ungated clk rather than through the CONTROL gate, because the ECO places it
+  // in the room in front of the seek copies, which has an ungated clk leaf and no branch of that gate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_pricing_q <= 1'b0;
+    end else if (config_write[0] && reg_req_wstrb[0]) begin
+      write_pricing_q <= reg_req_wdata[1];
+    end
+  end
+
   always_ff @(posedge config_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
       geometry_q <= '0;
@@ -166,6 +178,7 @@ module mcs_registers
   end
 
   assign intake_enable = control_q;
+  assign write_pricing = write_pricing_q;
   assign angle_bits = geometry_q[3:0];
   assign head_bits = geometry_q[6:4];
   assign cache_cylinder = cylinder_q;
@@ -234,7 +247,7 @@ module mcs_registers
 
   always_comb begin
     case (word)
-      REG_CONTROL: local_rdata = 32'(control_q);
+      REG_CONTROL: local_rdata = 32'({write_pricing_q, control_q});
       REG_STATUS: local_rdata = status_word;
       REG_GEOMETRY: local_rdata = 32'(geometry_q);
       REG_CACHE_CYLINDER: local_rdata = 32'(cylinder_q);
