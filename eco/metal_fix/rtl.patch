--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -78,7 +78,7 @@
   localparam logic [15:0] ADDRESS_WINDOW_BASE = 16'h0008;
   localparam logic [15:0] ADDRESS_STATUS_MASK = 16'h0009;
 
-  localparam logic [31:0] IDENTITY = {16'h5053, 8'(NUM_COUNTERS), 8'h01};
+  localparam logic [31:0] IDENTITY = {16'h5053, 8'(NUM_COUNTERS), 8'h02};
 
   logic        request;
   logic [15:0] address;
@@ -106,6 +106,7 @@
 
   logic [31:0] matches_sent;
   logic [15:0] dropped;
+  logic [16:0] dropped_sum;
   logic        matches_clk;
   logic        dropped_clk;
 
@@ -332,7 +333,9 @@
     end
   end
 
-  // Count the records dropped by stops
+  // Count the records dropped by stops, holding at 65,535
+  assign dropped_sum = {1'b0, dropped} + {12'h000, flush_dropped};
+
   clock_gate u_dropped_gate (
     .clk(clk),
     .enable(flush),
@@ -344,7 +347,7 @@
     if (!rst_n) begin
       dropped <= '0;
     end else begin
-      dropped <= dropped + {11'h000, flush_dropped};
+      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
     end
   end
 
