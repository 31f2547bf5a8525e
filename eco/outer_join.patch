--- a/rtl/sjp_s_apb.sv
+++ b/rtl/sjp_s_apb.sv
@@ -20,6 +20,7 @@
   output logic        request,
   output logic        command_seed,
   output logic        command_clear,
+  output logic        command_join,
   output logic [1:0]  command_read,
   output logic [1:0]  command_table,
   output logic [3:0]  command_row,
@@ -42,6 +43,7 @@
   logic [2:0]  block_index;
   logic        status_hit;
   logic        config_hit;
+  logic        join_hit;
   logic        core_hit;
   logic        local_read;
   logic [31:0] local_data;
@@ -85,7 +87,8 @@
   assign block_index = apb_paddr[4:2];
   assign status_hit = block_hit & (block_index == 3'd0);
   assign config_hit = block_hit & (block_index == 3'd5);
-  assign core_hit = seed_hit | (block_hit & (block_index >= 3'd1) & (block_index <= 3'd4));
+  assign join_hit = block_hit & (block_index == 3'd6);
+  assign core_hit = seed_hit | join_hit | (block_hit & (block_index >= 3'd1) & (block_index <= 3'd4));
   assign local_read = ~apb_pwrite & (status_hit | config_hit);
 
   always_comb begin
@@ -160,7 +163,8 @@
   // Hold the command while the request is out
   always_ff @(posedge pclk) begin
     if (start & core_hit & ready_sync) begin
-      command_seed <= seed_hit & apb_pwrite;
+      command_seed <= (seed_hit | join_hit) & apb_pwrite;
+      command_join <= join_hit;
       command_clear <= ~seed_hit & apb_pwrite & (block_index == 3'd4);
       command_read <= (~seed_hit & ~apb_pwrite & (block_index != 3'd4)) ? block_index[1:0] : 2'd0;
       command_table <= apb_paddr[7:6];
--- a/rtl/sjp_s_combine.sv
+++ b/rtl/sjp_s_combine.sv
@@ -6,6 +6,7 @@
   input  logic         advance,
 
   input  logic [3:0]   fifo_not_empty,
+  input  logic [3:0]   join_inner,
   input  logic [7:0]   head_hit0,
   input  logic [7:0]   head_hit1,
   input  logic [7:0]   head_hit2,
@@ -39,8 +40,11 @@
   // Pop all four heads together
   assign pop = (&fifo_not_empty) & advance;
 
-  // Count the dropped lanes below each lane
-  assign mask = head_hit0 & head_hit1 & head_hit2 & head_hit3;
+  // Keep a lane when every inner table hit, then count the dropped lanes below each lane
+  assign mask = (head_hit0 | {8{~join_inner[0]}})
+              & (head_hit1 | {8{~join_inner[1]}})
+              & (head_hit2 | {8{~join_inner[2]}})
+              & (head_hit3 | {8{~join_inner[3]}});
 
   always_comb begin
     gap[0] = 3'd0;
--- a/rtl/sjp_s_control.sv
+++ b/rtl/sjp_s_control.sv
@@ -8,6 +8,7 @@
   input  logic        request,
   input  logic        command_seed,
   input  logic        command_clear,
+  input  logic        command_join,
   input  logic [1:0]  command_read,
   input  logic [1:0]  command_table,
   input  logic [3:0]  command_row,
@@ -23,7 +24,8 @@
   output logic        seed_hold,
   output logic [3:0]  config_valid,
   output logic [3:0]  config_addr,
-  output logic [31:0] config_data
+  output logic [31:0] config_data,
+  output logic [3:0]  join_inner
 );
 
   logic       request_sync;
@@ -31,6 +33,7 @@
   logic       take;
   logic       seed_apply;
   logic [1:0] seed_table;
+  logic       seed_join;
 
   sjp_sync #(.WIDTH(1)) u_request_sync (
     .clk (clk),
@@ -51,6 +54,7 @@
       seed_hold <= 1'b0;
       counter_clear <= 1'b0;
       config_valid <= 4'b0;
+      join_inner <= 4'hF;
     end else begin
       counter_clear <= take & command_clear;
       config_valid <= 4'b0;
@@ -65,7 +69,12 @@
         seed_hold <= 1'b1;
       end else if (seed_apply) begin
         seed_hold <= 1'b0;
-        config_valid[seed_table] <= 1'b1;
+        config_valid[seed_table] <= ~seed_join;
+      end
+
+      // A JOIN write waits for the same condition as a seed write
+      if (seed_apply & seed_join) begin
+        join_inner <= config_data[3:0];
       end
 
       if (acknowledge) begin
@@ -78,7 +87,9 @@
 
   // Hold the read data while acknowledged
   always_ff @(posedge clk) begin
-    if (take) begin
+    if (take & command_join) begin
+      read_data <= {28'd0, join_inner};
+    end else if (take) begin
       case (command_read)
         2'd1:    read_data <= batches;
         2'd2:    read_data <= rows;
@@ -92,6 +103,7 @@
   always_ff @(posedge clk) begin
     if (take & command_seed) begin
       seed_table <= command_table;
+      seed_join <= command_join;
       config_addr <= command_row;
       config_data <= command_data;
     end
--- a/rtl/sjp_top.sv
+++ b/rtl/sjp_top.sv
@@ -101,6 +101,8 @@
   logic          request;
   logic          command_seed;
   logic          command_clear;
+  logic          command_join;
+  logic [3:0]    join_inner;
   logic [1:0]    command_read;
   logic [1:0]    command_table;
   logic [3:0]    command_row;
@@ -451,6 +453,7 @@
     .scan_en          (scan_en),
     .advance          (advance),
     .fifo_not_empty   (fifo_not_empty),
+    .join_inner       (join_inner),
     .head_hit0        (head_hit[0]),
     .head_hit1        (head_hit[1]),
     .head_hit2        (head_hit[2]),
@@ -529,6 +532,7 @@
     .request       (request),
     .command_seed  (command_seed),
     .command_clear (command_clear),
+    .command_join  (command_join),
     .command_read  (command_read),
     .command_table (command_table),
     .command_row   (command_row),
@@ -545,6 +549,7 @@
     .request        (request),
     .command_seed   (command_seed),
     .command_clear  (command_clear),
+    .command_join   (command_join),
     .command_read   (command_read),
     .command_table  (command_table),
     .command_row    (command_row),
@@ -558,7 +563,8 @@
     .seed_hold      (seed_hold),
     .config_valid   (config_valid),
     .config_addr    (config_addr),
-    .config_data    (config_data)
+    .config_data    (config_data),
+    .join_inner     (join_inner)
   );
 
   sjp_s_counters u_counters (
