diff -ruN a/rtl/ste_axi_registers.sv b/rtl/ste_axi_registers.sv
--- a/rtl/ste_axi_registers.sv
+++ b/rtl/ste_axi_registers.sv
@@ -55,7 +55,7 @@
   localparam logic [2:0] INDEX_RESULTS = 3'd5;
   localparam logic [2:0] INDEX_THRESHOLD = 3'd6;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5354_4503;
+  localparam logic [31:0] BLOCK_ID = 32'h5354_4504;
   localparam logic [6:0]  KERNELS_M1_MINIMUM = 7'd7;
   localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
diff -ruN a/rtl/ste_normalizer.sv b/rtl/ste_normalizer.sv
--- a/rtl/ste_normalizer.sv
+++ b/rtl/ste_normalizer.sv
@@ -131,6 +131,13 @@
   assign cross_clamped  = |cross_shifted[27:15] ? 15'h7fff : cross_shifted[14:0];
   assign energy_clamped = |energy_shifted[27:16] ? 16'hffff : energy_shifted[15:0];
 
+  // Reference-energy floor: a kernel with Er below 1024 gives p = 0 at every lag.
+  // er is Er >> h and is at least 16384 whenever h > 0, so Er < 1024 exactly when
+  // er < 1024, which is er's top five bits all 0.
+  logic below_floor;
+
+  assign below_floor = scaled0[14:10] == 5'd0;
+
   ste_clock_gate u_clamp_gate (
     .clk         (clk),
     .enable      (age[1]),
@@ -142,7 +149,7 @@
     c1    <= cross_clamped;
     es1   <= energy_clamped;
     er1   <= scaled0;
-    zero1 <= !cross_positive || scaled0 == 15'd0 || energy_clamped == 16'd0;
+    zero1 <= !cross_positive || scaled0 == 15'd0 || energy_clamped == 16'd0 || below_floor;
   end
 
   // c times c at age 2, er times es at age 3, in two halves
