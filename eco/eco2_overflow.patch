diff -ru a/rtl/rbf_psum.sv b/rtl/rbf_psum.sv
--- a/rtl/rbf_psum.sv
+++ b/rtl/rbf_psum.sv
@@ -8,10 +8,12 @@
     input  logic [20:0] own1,
     input  logic        push,
     input  logic        clear,
+    input  logic [1:0]  overflow_clear,
     output logic        psum_out_valid,
     output logic [47:0] psum_out,
     output logic        empty_event,
-    output logic        full_event
+    output logic        full_event,
+    output logic [1:0]  overflow
 );
 
     logic        input_valid;
@@ -29,6 +31,11 @@
     logic [1:0]  remaining;
     logic        accept;
     logic [41:0] entry;
+    logic [23:0] own_sum0;
+    logic [23:0] own_sum1;
+    logic [23:0] chain_sum0;
+    logic [23:0] chain_sum1;
+    logic [1:0]  wrapped;
 
     // input and relay stages
     always_ff @(posedge clk or negedge rst_n) begin
@@ -87,15 +94,32 @@
         end
     end
 
+    assign own_sum0 = {{3{entry[20]}}, entry[20:0]};
+    assign own_sum1 = {{3{entry[41]}}, entry[41:21]};
+    assign chain_sum0 = relay_sum[23:0] + own_sum0;
+    assign chain_sum1 = relay_sum[47:24] + own_sum1;
+
     always_ff @(posedge clk) begin
         if (chain_head) begin
             add_sum[23:0] <= {{3{own0[20]}}, own0};
             add_sum[47:24] <= {{3{own1[20]}}, own1};
         end else begin
-            add_sum[23:0] <= relay_sum[23:0] + {{3{entry[20]}}, entry[20:0]};
-            add_sum[47:24] <= relay_sum[47:24] + {{3{entry[41]}}, entry[41:21]};
+            add_sum[23:0] <= chain_sum0;
+            add_sum[47:24] <= chain_sum1;
         end
         psum_out <= add_sum;
     end
 
+    // sticky overflow per line, when two sums of one sign give the other sign
+    assign wrapped[0] = relay_sum[23] == own_sum0[23] && chain_sum0[23] != relay_sum[23];
+    assign wrapped[1] = relay_sum[47] == own_sum1[23] && chain_sum1[23] != relay_sum[47];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overflow <= '0;
+        end else begin
+            overflow <= (overflow & ~overflow_clear) | ({2{pop}} & wrapped);
+        end
+    end
+
 endmodule
diff -ru a/rtl/rbf_regfile.sv b/rtl/rbf_regfile.sv
--- a/rtl/rbf_regfile.sv
+++ b/rtl/rbf_regfile.sv
@@ -14,6 +14,7 @@
     input  logic                   empty_event,
     input  logic                   full_event,
     input  logic [15:0]            line_count,
+    input  logic [1:0]             overflow,
     input  logic [16*CHANNELS-1:0] channel_read_data,
     output logic                   commit,
     output logic                   chain_head,
@@ -22,7 +23,8 @@
     output logic [CHANNELS-1:0]    bus_write,
     output logic [3:0]             bus_address,
     output logic [15:0]            bus_data,
-    output logic [15:0]            read_data
+    output logic [15:0]            read_data,
+    output logic [1:0]             overflow_clear
 );
 
     localparam logic [15:0] IDENT = 16'h5242;
@@ -100,6 +102,9 @@
         end
     end
 
+    // the overflow flags stay at the add stage and are cleared from here
+    assign overflow_clear = (global_write && offset == 4'h5) ? access_data[5:4] : 2'd0;
+
     // channel bus, taken into a register at each channel
     always_comb begin
         for (int c = 0; c < CHANNELS; c++) begin
@@ -120,7 +125,7 @@
                 4'h2: read_data = {14'd0, chain_head, commit};
                 4'h3: read_data = {3'd0, shadow_delay};
                 4'h4: read_data = {2'd0, shadow_length};
-                4'h5: read_data = {12'd0, status};
+                4'h5: read_data = {10'd0, overflow, status};
                 4'h6: read_data = line_count;
                 default: read_data = 16'd0;
             endcase
diff -ru a/rtl/rbf_slice.sv b/rtl/rbf_slice.sv
--- a/rtl/rbf_slice.sv
+++ b/rtl/rbf_slice.sv
@@ -103,6 +103,8 @@
     logic                   empty_event;
     logic                   full_event;
     logic [15:0]            line_count;
+    logic [1:0]             overflow;
+    logic [1:0]             overflow_clear;
 
     rbf_regfile #(
         .CHANNELS(CHANNELS)
@@ -120,6 +122,7 @@
         .empty_event(empty_event),
         .full_event(full_event),
         .line_count(line_count),
+        .overflow(overflow),
         .channel_read_data(channel_read_data),
         .commit(commit),
         .chain_head(chain_head),
@@ -128,7 +131,8 @@
         .bus_write(bus_write),
         .bus_address(bus_address),
         .bus_data(bus_data),
-        .read_data(read_data)
+        .read_data(read_data),
+        .overflow_clear(overflow_clear)
     );
 
     // line control
@@ -224,10 +228,12 @@
         .own1(own1),
         .push(push),
         .clear(take),
+        .overflow_clear(overflow_clear),
         .psum_out_valid(psum_out_valid),
         .psum_out(psum_out),
         .empty_event(empty_event),
-        .full_event(full_event)
+        .full_event(full_event),
+        .overflow(overflow)
     );
 
 endmodule
