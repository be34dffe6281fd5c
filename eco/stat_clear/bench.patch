diff --git a/tb/sennar_drp_tb.sv b/tb/sennar_drp_tb.sv
index c98cc18..505f828 100644
--- a/tb/sennar_drp_tb.sv
+++ b/tb/sennar_drp_tb.sv
@@ -113,6 +113,8 @@ module sennar_drp_tb;
     // Fabric, source, sink and checks
     int unsigned fabric_outstanding;
     logic        error_beat;
+    logic        held;
+    logic        burst_release;
     int unsigned bursts_seen;
     logic        bursts_complete;
     int unsigned fabric_failures;
@@ -125,6 +127,7 @@ module sennar_drp_tb;
         .ar_gap_percent  (ar_gap_percent),
         .r_gap_percent   (r_gap_percent),
         .phase_reset     (phase_reset),
+        .burst_release   (burst_release),
         .araddr          (m_axi_araddr),
         .arvalid         (m_axi_arvalid),
         .arready         (m_axi_arready),
@@ -135,6 +138,7 @@ module sennar_drp_tb;
         .rready          (m_axi_rready),
         .outstanding     (fabric_outstanding),
         .error_beat      (error_beat),
+        .held            (held),
         .bursts_seen     (bursts_seen),
         .bursts_complete (bursts_complete),
         .failures        (fabric_failures)
@@ -160,6 +164,10 @@ module sennar_drp_tb;
         .regions_done (regions_done),
         .pool_beats   (pool_beats),
         .stat_error   (stat_error),
+        .stat_idle    (stat_idle),
+        .error_beat   (error_beat),
+        .held         (held),
+        .burst_release(burst_release),
         .stream_reset (stream_reset),
         .rgn_data     (rgn_data),
         .rgn_valid    (rgn_valid),
@@ -344,7 +352,7 @@ module sennar_drp_tb;
         if (!stream_reset && stream_reset_seen) begin
             next_phase <= 1'b1;
             if (!rgn_valid) begin
-                fail("no descriptor offered in the first cycle after rst_n rises");
+                fail("no beat offered in the first cycle after rst_n rises");
             end
         end
         stream_reset_seen = stream_reset;
diff --git a/tb/tb_axi_fabric.sv b/tb/tb_axi_fabric.sv
index cfef094..467242e 100644
--- a/tb/tb_axi_fabric.sv
+++ b/tb/tb_axi_fabric.sv
@@ -8,6 +8,7 @@ module tb_axi_fabric (
     input  int unsigned  ar_gap_percent,
     input  int unsigned  r_gap_percent,
     input  logic         phase_reset,
+    input  logic         burst_release,
     input  logic [39:0]  araddr,
     input  logic         arvalid,
     output logic         arready,
@@ -18,6 +19,7 @@ module tb_axi_fabric (
     input  logic         rready,
     output int unsigned  outstanding,
     output logic         error_beat,
+    output logic         held,
     output int unsigned  bursts_seen,
     output logic         bursts_complete,
     output int unsigned  failures
@@ -37,11 +39,13 @@ module tb_axi_fabric (
     logic [39:0]  queue_address [DEPTH];
     logic [1:0]   queue_resp [DEPTH];
     logic [7:0]   queue_mask [DEPTH];
+    logic         queue_hold [DEPTH];
     longint       queue_due [DEPTH];
     int unsigned  head;
     int unsigned  tail;
     int unsigned  count;
     int unsigned  beat;
+    logic         steady;
     longint       cycle;
 
     function automatic logic [7:0] feature_byte(input logic [39:0] address);
@@ -89,9 +93,9 @@ module tb_axi_fabric (
         if (!$value$plusargs("test=%s", test)) begin
             test = "none";
         end
-        $readmemh({"tests/cases/", test, "/bursts.hex"}, bursts);
+        $readmemh({"build/stat_clear/src/tests/cases/", test, "/bursts.hex"}, bursts);
         if (bursts[0][47:32] != 16'hC0DE) begin
-            $display("BENCH FAIL tests/cases/%s/bursts.hex is missing or has no header", test);
+            $display("BENCH FAIL build/stat_clear/src/tests/cases/%s/bursts.hex is missing or has no header", test);
             failures = 1;
         end else begin
             burst_count = bursts[0][31:0];
@@ -108,6 +112,7 @@ module tb_axi_fabric (
         tail = 0;
         count = 0;
         beat = 0;
+        steady = 1'b0;
         cycle = 0;
         arready = 1'b0;
         rvalid = 1'b0;
@@ -116,6 +121,7 @@ module tb_axi_fabric (
         rlast = 1'b0;
         outstanding = 0;
         error_beat = 1'b0;
+        held = 1'b0;
     end
 
     always @(posedge clk) begin
@@ -137,6 +143,8 @@ module tb_axi_fabric (
             tail = 0;
             count = 0;
             beat = 0;
+            steady = 1'b0;
+            held <= 1'b0;
             arready <= 1'b0;
             rvalid <= 1'b0;
             rlast <= 1'b0;
@@ -147,6 +155,7 @@ module tb_axi_fabric (
                 queue_address[tail] = araddr;
                 queue_resp[tail] = 2'd0;
                 queue_mask[tail] = 8'd0;
+                queue_hold[tail] = 1'b0;
                 if (pointer >= pointer_end) begin
                     if (failures < 10) begin
                         $display("BENCH FAIL unexpected burst at %h after the last expected one",
@@ -165,6 +174,7 @@ module tb_axi_fabric (
                     end
                     queue_resp[tail] = bursts[pointer][81:80];
                     queue_mask[tail] = bursts[pointer][79:72];
+                    queue_hold[tail] = bursts[pointer][85];
                     pointer = pointer + 1;
                 end
                 queue_due[tail] = cycle + longint'(latency);
@@ -181,6 +191,7 @@ module tb_axi_fabric (
                 end
                 if (beat == 7) begin
                     beat = 0;
+                    steady = 1'b0;
                     head = (head + 1) % DEPTH;
                     count = count - 1;
                 end else begin
@@ -188,12 +199,24 @@ module tb_axi_fabric (
                 end
             end
 
-            // Offer the next beat once its burst is due, with optional gaps
+            // Offer the next beat once its burst is due, with optional gaps. A held burst waits
+            // for the source to release it and then runs without gaps, so its beats are taken in
+            // known cycles.
             present = 1'b0;
+            held <= 1'b0;
             if (rvalid && !rready) begin
                 present = 1'b1;
             end else if (count != 0 && queue_due[head] <= cycle + 1) begin
-                present = (r_gap_percent == 0) || ($urandom_range(99) >= r_gap_percent);
+                if (queue_hold[head] && beat == 0) begin
+                    present = burst_release;
+                    held <= !burst_release;
+                    if (burst_release) begin
+                        queue_hold[head] = 1'b0;
+                        steady = 1'b1;
+                    end
+                end else begin
+                    present = steady || (r_gap_percent == 0) || ($urandom_range(99) >= r_gap_percent);
+                end
             end
             rvalid <= present;
             if (present && !(rvalid && !rready)) begin
diff --git a/tb/tb_pool_sink.sv b/tb/tb_pool_sink.sv
index 40c61ab..02074f4 100644
--- a/tb/tb_pool_sink.sv
+++ b/tb/tb_pool_sink.sv
@@ -68,9 +68,9 @@ module tb_pool_sink (
         if (!$value$plusargs("test=%s", test)) begin
             test = "none";
         end
-        $readmemh({"tests/cases/", test, "/expect.hex"}, expect_beats);
+        $readmemh({"build/stat_clear/src/tests/cases/", test, "/expect.hex"}, expect_beats);
         if (expect_beats[0][47:32] != 16'hC0DE) begin
-            $display("BENCH FAIL tests/cases/%s/expect.hex is missing or has no header", test);
+            $display("BENCH FAIL build/stat_clear/src/tests/cases/%s/expect.hex is missing or has no header", test);
             mismatches = 1;
         end else begin
             count = expect_beats[0][31:0];
diff --git a/tb/tb_region_source.sv b/tb/tb_region_source.sv
index be3cf61..526842d 100644
--- a/tb/tb_region_source.sv
+++ b/tb/tb_region_source.sv
@@ -8,6 +8,10 @@ module tb_region_source (
     input  int unsigned regions_done,
     input  int unsigned pool_beats,
     input  logic        stat_error,
+    input  logic        stat_idle,
+    input  logic        error_beat,
+    input  logic        held,
+    output logic        burst_release,
     output logic        stream_reset,
     output logic [63:0] rgn_data,
     output logic        rgn_valid,
@@ -21,14 +25,45 @@ module tb_region_source (
 );
 
     localparam int ENTRIES = 8192;
+    localparam int HISTORY = 64;
+    localparam int WINDOW = 16;
+    localparam int MAX_REGIONS = 256;
+    localparam longint CLEAR_TIMEOUT = 20000;
 
     logic [67:0] stream [ENTRIES];
     int unsigned count;
     logic [15:0] flags;
     string       test;
 
+    // Pin history: stat_error per cycle, the cycles of the last beats taken, region times
+    logic        error_history [HISTORY];
+    longint      take_cycle [16];
+    int unsigned takes;
+    longint      error_cycle;
+    longint      region_take [MAX_REGIONS];
+    longint      region_end [MAX_REGIONS];
+    int unsigned phase_base;
+    int unsigned ends_seen;
+
+    // A clear that must show a low stat_error before the second beat after it is taken
+    logic        falls_armed;
+    logic        falls_after_high;
+    logic        falls_high_seen;
+    longint      falls_clear;
+    longint      falls_next;
+    int unsigned falls_take;
+
     initial begin
         stream_reset = 1'b0;
+        burst_release = 1'b0;
+        takes = 0;
+        error_cycle = -1;
+        phase_base = 0;
+        ends_seen = 0;
+        falls_armed = 1'b0;
+        for (int i = 0; i < 16; i++) begin
+            take_cycle[i] = -1;
+        end
         rgn_data = '0;
         rgn_valid = 1'b0;
         rgn_last = 1'b0;
@@ -47,9 +82,9 @@ module tb_region_source (
         if (!$value$plusargs("test=%s", test)) begin
             test = "none";
         end
-        $readmemh({"tests/cases/", test, "/stream.hex"}, stream);
+        $readmemh({"build/stat_clear/src/tests/cases/", test, "/stream.hex"}, stream);
         if (stream[0][47:32] != 16'hC0DE) begin
-            $display("BENCH FAIL tests/cases/%s/stream.hex is missing or has no header", test);
+            $display("BENCH FAIL build/stat_clear/src/tests/cases/%s/stream.hex is missing or has no header", test);
             failures = failures + 1;
         end else begin
             count = stream[0][31:0];
@@ -61,11 +96,159 @@ module tb_region_source (
         @(negedge clk);
         wait (start);
         for (int i = 1; i <= int'(count); i++) begin
-            play(stream[i][67:64], stream[i][63:0]);
+            if (stream[i][67:64] == 4'hE && i < int'(count)) begin
+                timed_clear(signed'(stream[i][15:0]), stream[i + 1][63:0], stream[i + 1][64]);
+                i++;
+            end else begin
+                play(stream[i][67:64], stream[i][63:0]);
+            end
+        end
+        while (falls_armed) begin
+            @(negedge clk);
         end
         done = 1'b1;
     end
 
+    task automatic fail(input string message);
+        $display("BENCH FAIL %s (cycle %0d)", message, cycle);
+        failures = failures + 1;
+    endtask
+
+    // Record the pins each cycle
+    always @(negedge clk) begin
+        error_history[cycle % HISTORY] = stat_error;
+        if (error_beat) begin
+            error_cycle = cycle - 1;
+        end
+        if (regions_done < ends_seen) begin
+            ends_seen = 0;
+        end
+        while (ends_seen < regions_done) begin
+            if (ends_seen < MAX_REGIONS) begin
+                region_end[ends_seen] = cycle;
+            end
+            ends_seen++;
+        end
+    end
+
+    // Watch a clear that may wait behind earlier beats. The decoder has taken it by the cycle in
+    // which the second beat after it is taken, so stat_error must read low by then. The history
+    // is read one cycle behind, so every cycle is judged once and in order.
+    always @(negedge clk) begin
+        while (falls_armed && falls_next < cycle) begin
+            if (takes >= falls_take + 3 && falls_next > take_cycle[(falls_take + 2) % 16]) begin
+                fail($sformatf("stat_error not low after the clear of cycle %0d by the second beat after it",
+                               falls_clear));
+                falls_armed = 1'b0;
+            end else if (falls_next > falls_clear + CLEAR_TIMEOUT) begin
+                fail($sformatf("stat_error not low within %0d cycles of the clear of cycle %0d",
+                               CLEAR_TIMEOUT, falls_clear));
+                falls_armed = 1'b0;
+            end else if (error_history[falls_next % HISTORY]) begin
+                falls_high_seen = 1'b1;
+            end else if (falls_next >= falls_clear + 2 && (falls_high_seen || !falls_after_high)) begin
+                $display("source: clear of cycle %0d took effect in cycle %0d", falls_clear, falls_next);
+                falls_armed = 1'b0;
+            end
+            falls_next++;
+        end
+    end
+
+    function automatic void note_take(input logic region);
+        take_cycle[takes % 16] = cycle;
+        takes++;
+        if (region && regions_sent - phase_base < MAX_REGIONS) begin
+            region_take[regions_sent - phase_base] = cycle;
+        end
+    endfunction
+
+    // Check stat_error in the cycles after a clear against the model's mask
+    task automatic check_clear(input logic [63:0] data);
+        longint taken;
+        logic [WINDOW-1:0] seen;
+        taken = take_cycle[(takes - 1 - int'(data[25:24])) % 16];
+        if (data[16]) begin
+            while (falls_armed) begin
+                @(negedge clk);
+            end
+            falls_clear = taken;
+            falls_next = taken;
+            falls_take = takes - 1 - int'(data[25:24]);
+            falls_after_high = data[17];
+            falls_high_seen = 1'b0;
+            falls_armed = 1'b1;
+            return;
+        end
+        while (cycle <= taken + WINDOW) begin
+            @(negedge clk);
+        end
+        for (int k = 0; k < WINDOW; k++) begin
+            seen[k] = error_history[(taken + 1 + k) % HISTORY];
+        end
+        if (seen !== data[WINDOW-1:0]) begin
+            fail($sformatf("stat_error %b in cycles %0d to %0d after the beat taken in cycle %0d, expected %b (last cycle first)",
+                           seen, taken + 1, taken + WINDOW, taken, data[WINDOW-1:0]));
+        end else begin
+            $display("source: stat_error %b after the beat of cycle %0d, as expected", seen, taken);
+        end
+    endtask
+
+    // Offer a clear in a known cycle against the held error burst: the error beat is taken
+    // offset cycles after the clear
+    task automatic timed_clear(input int offset, input logic [63:0] data, input logic last);
+        int lead;
+        longint clear_cycle;
+        lead = offset - 1;
+        while (!held) begin
+            @(negedge clk);
+        end
+        error_cycle = -1;
+        clear_cycle = -1;
+        for (int k = (lead < 0 ? lead : 0); k <= (lead > 0 ? lead : 0); k++) begin
+            burst_release = (k == lead);
+            rgn_valid = (k == 0);
+            if (k == 0) begin
+                rgn_data = data;
+                rgn_last = last;
+                if (!rgn_ready) begin
+                    fail("rgn_ready low for a timed clear");
+                end
+                clear_cycle = cycle;
+                note_take(1'b0);
+            end
+            @(negedge clk);
+        end
+        burst_release = 1'b0;
+        rgn_valid = 1'b0;
+        while (error_cycle < 0 && cycle < clear_cycle + 32) begin
+            @(negedge clk);
+        end
+        if (error_cycle - clear_cycle != longint'(offset)) begin
+            fail($sformatf("error beat taken in cycle %0d, clear in cycle %0d, planned %0d apart",
+                           error_cycle, clear_cycle, offset));
+        end else begin
+            $display("source: clear in cycle %0d, error beat in cycle %0d", clear_cycle, error_cycle);
+        end
+    endtask
+
+    task automatic compare_regions(input logic [63:0] data);
+        int unsigned first [2];
+        int unsigned last [2];
+        longint took [2];
+        first = '{int'(data[47:36]), int'(data[23:12])};
+        last = '{int'(data[35:24]), int'(data[11:0])};
+        for (int n = 0; n < 2; n++) begin
+            took[n] = region_end[last[n]] - region_take[first[n]];
+        end
+        if (took[0] != took[1]) begin
+            fail($sformatf("regions %0d to %0d took %0d cycles, regions %0d to %0d took %0d",
+                           first[0], last[0], took[0], first[1], last[1], took[1]));
+        end else begin
+            $display("source: regions %0d to %0d and %0d to %0d both took %0d cycles",
+                     first[0], last[0], first[1], last[1], took[0]);
+        end
+    endtask
+
     task automatic play(input logic [3:0] kind, input logic [63:0] data);
         case (kind)
             4'h8: begin
@@ -100,10 +283,28 @@ module tb_region_source (
                 stream_reset = 1'b1;
                 repeat (5) @(negedge clk);
                 stream_reset = 1'b0;
+                phase_base = regions_sent;
             end
             4'hC: begin
                 repeat (data[31:0]) @(negedge clk);
             end
+            4'hD: check_clear(data);
+            4'hF: begin
+                case (data[63:60])
+                    4'h0: begin
+                        while (!stat_idle) begin
+                            @(negedge clk);
+                        end
+                    end
+                    4'h1: begin
+                        while (ends_seen <= data[35:24] || ends_seen <= data[11:0]) begin
+                            @(negedge clk);
+                        end
+                        compare_regions(data);
+                    end
+                    default: fail($sformatf("unknown stream command F%h", data[63:60]));
+                endcase
+            end
             default: begin
                 if (kind[3]) begin
                     $display("BENCH FAIL unknown stream command %h", kind);
@@ -126,6 +327,7 @@ module tb_region_source (
         while (!rgn_ready) begin
             @(negedge clk);
         end
+        note_take(region);
         @(negedge clk);
         rgn_valid = 1'b0;
         regions_sent = regions_sent + int'(region);
