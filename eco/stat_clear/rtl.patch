--- a/rtl/drp_frontend.sv
+++ b/rtl/drp_frontend.sv
@@ -49,6 +49,7 @@
     localparam logic [3:0] TYPE_REGION = 4'd1;
     localparam logic [3:0] TYPE_OFFSETS = 4'd2;
     localparam logic [3:0] TYPE_CONFIG = 4'd3;
+    localparam logic [3:0] TYPE_STATUS_CLEAR = 4'd4;
     localparam int QUEUE_DEPTH = 32;
     localparam int SLOTS = 10;
 
@@ -138,6 +139,7 @@
     logic       offset_clear;
     logic       beat_take;
     logic       packet_error;
+    logic       status_clear;
     logic       region_accept;
     logic       offset_start;
     logic       offset_accept;
@@ -172,6 +174,7 @@
     always_comb begin
         state_next = state;
         packet_error = 1'b0;
+        status_clear = 1'b0;
         region_accept = 1'b0;
         offset_start = 1'b0;
         offset_accept = 1'b0;
@@ -210,6 +213,14 @@
                                 state_next = CONFIG_BEAT1;
                             end
                         end
+                        TYPE_STATUS_CLEAR: begin
+                            if (beat_last) begin
+                                status_clear = 1'b1;
+                            end else begin
+                                packet_error = 1'b1;
+                                state_next = DISCARD;
+                            end
+                        end
                         default: begin
                             packet_error = 1'b1;
                             if (!beat_last) begin
@@ -488,7 +499,8 @@
             stat_error <= 1'b0;
         end else begin
             frontend_busy <= (rgn_valid && rgn_ready) || beat_valid || (state != HEADER) || offset_write_valid || enqueue_valid;
-            stat_error <= stat_error || packet_error || axi_error;
+            // An error in the cycle of a clear wins, so that it is never lost
+            stat_error <= (stat_error && !status_clear) || packet_error || axi_error;
         end
     end
 
