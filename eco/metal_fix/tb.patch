--- a/tb/pse_model.sv
+++ b/tb/pse_model.sv
@@ -60,7 +60,8 @@
   localparam int LANES = 4;
   localparam int COUNTER_SLOTS = 64;
   localparam bit [15:0] ID_MAGIC = 16'h5053;
-  localparam bit [7:0] ID_VERSION = 8'h01;
+  localparam bit [7:0] ID_VERSION = 8'h02;
+  localparam int DROPPED_LIMIT = 65535;
 
   typedef enum int {
     AREA_UNMAPPED,
@@ -326,7 +327,7 @@
         AREA_FILL_COUNT: data = 32'(fill_count);
         AREA_DROPPED: begin
           if (!dropped_known) return 1'b0;
-          data = 32'(dropped & 16'hFFFF);
+          data = 32'(dropped > DROPPED_LIMIT ? DROPPED_LIMIT : dropped);
         end
         AREA_WINDOW_BASE: data = 32'(window_base);
         AREA_STATUS_MASK: data = 32'(status_mask);
