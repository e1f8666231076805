diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index f6641d5..01500f0 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -2,7 +2,7 @@
 // The address phase is decoded straight into the registered HREADYOUT, HRESP
 // and HRDATA, so register accesses take no wait state. A read in the data
 // phase of a write waits one cycle to return the value after the write, and a
-// COUNT read waits for the track domain. We also hold the fabric halves of the
+// COUNT or RELEASED read waits for the track domain. We also hold the fabric halves of the
 // configuration copy, counter read and memory BIST handshakes.
 module ahb_regs
   import deskew_pkg::*;
@@ -41,6 +41,7 @@ module ahb_regs
   output logic        count_req,
   input  logic        count_ack_async,
   output logic [6:0]  count_address,
+  output logic        count_released,
   input  logic [15:0] count_value_async,
 
   // Memory BIST
@@ -77,6 +78,7 @@ module ahb_regs
   logic address_phase;
   logic register_hit;
   logic count_hit;
+  logic released_hit;
   logic legal;
   logic write_phase;
   logic write_register;
@@ -114,7 +116,8 @@ module ahb_regs
   assign address_phase = ahb_sel && ahb_trans[1] && ahb_ready;
   assign register_hit = ahb_addr[11:5] == 7'd0;
   assign count_hit = ahb_addr[11:9] == 3'b010;
-  assign legal = ahb_size == 3'b010 && ahb_addr[1:0] == 2'b00 && (register_hit || count_hit);
+  assign released_hit = ahb_addr[11:2] == 10'h008;
+  assign legal = ahb_size == 3'b010 && ahb_addr[1:0] == 2'b00 && (register_hit || count_hit || released_hit);
 
   // Read data
   assign read_select = read_wait ? read_index : ahb_addr[4:2];
@@ -148,6 +151,7 @@ module ahb_regs
       count_wait <= 1'b0;
       count_start_pending <= 1'b0;
       count_address <= 7'd0;
+      count_released <= 1'b0;
       error_wait <= 1'b0;
     end else begin
       write_phase <= address_phase && legal && ahb_write;
@@ -185,10 +189,11 @@ module ahb_regs
       end else if (ahb_write) begin
         ahb_readyout <= 1'b1;
         ahb_resp <= 1'b0;
-      end else if (count_hit) begin
+      end else if (count_hit || released_hit) begin
         count_wait <= 1'b1;
         count_start_pending <= 1'b1;
         count_address <= ahb_addr[8:2];
+        count_released <= released_hit;
         ahb_readyout <= 1'b0;
         ahb_resp <= 1'b0;
       end else if (write_phase) begin
diff --git a/rtl/cfg_shadow.sv b/rtl/cfg_shadow.sv
index fe5fc3c..bff5fb0 100644
--- a/rtl/cfg_shadow.sv
+++ b/rtl/cfg_shadow.sv
@@ -3,7 +3,8 @@
 // so the datapath never runs on a mixture of two copies, and a copy that
 // carries FLUSH becomes a one-cycle flush pulse. A counter read drives the
 // select to every partition, waits for the counter to arrive, holds it and
-// acknowledges. The ready flag tells the other domains that we are out of reset.
+// acknowledges. A RELEASED read takes the released-set count in place of a
+// partition's counter. The ready flag tells the other domains that we are out of reset.
 module cfg_shadow (
   input  logic             clk,
   input  logic             rst_n,
@@ -24,6 +25,7 @@ module cfg_shadow (
   input  logic             count_req_async,
   output logic             count_ack,
   input  logic [6:0]       count_address,
+  input  logic             count_released,
   output logic [15:0]      count_value,
 
   // Configuration to the hub and the partition pipelines
@@ -40,6 +42,9 @@ module cfg_shadow (
   output logic [1:0]       cnt_sel,
   input  logic [3:0][15:0] cnt_data,
 
+  // Last word of a released set taken by the output stream
+  input  logic             set_sent,
+
   output logic             track_ready
 );
 
@@ -54,6 +59,7 @@ module cfg_shadow (
   logic [2:0] count_delay;
   logic count_answer;
   logic [4:0] ready_count;
+  logic [15:0] released_count;
 
   // Configuration copy
   handshake_ack u_copy_ack (
@@ -127,12 +133,27 @@ module cfg_shadow (
       end else if (count_delay != 3'd0) begin
         count_delay <= count_delay - 3'd1;
       end
+      // The bus side holds count_released, like count_address, until it has
+      // taken the acknowledge, so it is read here without a register.
       if (count_answer) begin
-        count_value <= cnt_data[count_partition];
+        if (count_released) begin
+          count_value <= released_count;
+        end else begin
+          count_value <= cnt_data[count_partition];
+        end
       end
     end
   end
 
+  // Released sets, modulo 2^16
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      released_count <= 16'd0;
+    end else if (set_sent) begin
+      released_count <= released_count + 16'd1;
+    end
+  end
+
   // Ready flag
   // The flag stays low for 32 cycles after reset, about five TCK periods,
   // so that the TAP's synchronizer sees even the shortest track reset.
diff --git a/rtl/deskew_pkg.sv b/rtl/deskew_pkg.sv
index 5ddac5a..5def707 100644
--- a/rtl/deskew_pkg.sv
+++ b/rtl/deskew_pkg.sv
@@ -24,8 +24,8 @@ package deskew_pkg;
   localparam logic [1:0] SLOT_COMPLETE = 2'd2;
 
   // Register block
-  localparam logic [31:0] ID_VALUE = 32'h4453_4B01;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1DE5_A001;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4B02;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2DE5_A001;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
diff --git a/rtl/deskew_top.sv b/rtl/deskew_top.sv
index 0f9805b..b7f8328 100644
--- a/rtl/deskew_top.sv
+++ b/rtl/deskew_top.sv
@@ -83,7 +83,9 @@ module deskew_top (
   logic count_req;
   logic count_ack;
   logic [6:0] count_address;
+  logic count_released;
   logic [15:0] count_value;
+  logic set_sent;
   logic fabric_bist_req;
   logic fabric_bist_ack;
   logic [17:0] fabric_bist_answer;
@@ -202,6 +204,7 @@ module deskew_top (
     .count_req(count_req),
     .count_ack_async(count_ack),
     .count_address(count_address),
+    .count_released(count_released),
     .count_value_async(count_value),
     .bist_req(fabric_bist_req),
     .bist_ack_async(fabric_bist_ack),
@@ -225,6 +228,7 @@ module deskew_top (
     .count_req_async(count_req),
     .count_ack(count_ack),
     .count_address(count_address),
+    .count_released(count_released),
     .count_value(count_value),
     .cfg_enable(cfg_enable),
     .cfg_flush(cfg_flush),
@@ -236,6 +240,7 @@ module deskew_top (
     .cnt_track(cnt_track),
     .cnt_sel(cnt_sel),
     .cnt_data(part_cnt_data),
+    .set_sent(set_sent),
     .track_ready(track_ready)
   );
 
@@ -413,7 +418,8 @@ module deskew_top (
     .ecc_count(ecc_count),
     .ecc_first(ecc_first),
     .ecc_last(ecc_last),
-    .ecc_flags(ecc_flags)
+    .ecc_flags(ecc_flags),
+    .set_sent(set_sent)
   );
 
   // Partitions
diff --git a/rtl/hub.sv b/rtl/hub.sv
index 51e0c6e..a8a0c27 100644
--- a/rtl/hub.sv
+++ b/rtl/hub.sv
@@ -49,7 +49,8 @@ module hub #(
   output logic ecc_first,
   output logic ecc_last,
   output logic [2:0] ecc_flags,
-  input  logic ecc_ready
+  input  logic ecc_ready,
+  output logic set_sent
 );
 
   // Words in flight are the request register, the read latency and the
@@ -285,6 +286,8 @@ module hub #(
     .next_count(next_count),
     .release_parity(release_parity),
     .start_ready(start_ready),
+    .release_done(release_done),
+    .set_sent(set_sent),
     .tag_valid(tag_valid),
     .tag_erased(tag_erased),
     .tag_track(tag_track),
diff --git a/rtl/hub_stream.sv b/rtl/hub_stream.sv
index e5f3915..4d5bb6c 100644
--- a/rtl/hub_stream.sv
+++ b/rtl/hub_stream.sv
@@ -8,7 +8,9 @@
 // queue otherwise. ecc_ready loads the output register and pops the queue in
 // the same cycle. Tags carry a release parity in place of the count, and the
 // counts of the last two releases are held here, so a release may only start
-// when no word of the release before the last one is still on its way.
+// when no word of the release before the last one is still on its way. A
+// release's last word is the one that leaves its parity with no word
+// outstanding once the scheduler has sent the whole release.
 module hub_stream #(
   parameter int READ_LATENCY = 4,
   parameter int QUEUE_DEPTH = 8
@@ -20,6 +22,8 @@ module hub_stream #(
   input  logic [15:0] next_count,
   output logic release_parity,
   output logic start_ready,
+  input  logic release_done,
+  output logic set_sent,
 
   input  logic tag_valid,
   input  logic tag_erased,
@@ -73,6 +77,8 @@ module hub_stream #(
   logic [1:0][15:0] release_count;
   logic [1:0][OUTSTANDING_BITS-1:0] outstanding;
   logic [WORD_BITS-1:0] next_word;
+  logic [1:0] issue_done;
+  logic set_end;
 
   // Tag pipeline
   assign tag_in = {tag_erased, tag_track, tag_first, tag_last, tag_flags, tag_parity};
@@ -198,6 +204,27 @@ module hub_stream #(
     end
   end
 
+  // Last word of each release
+  assign set_end = credit_return && issue_done[output_word[64]] && (outstanding[output_word[64]] == OUTSTANDING_BITS'(1));
+
+  always_ff @(posedge clk_track or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_done <= '0;
+      set_sent <= 1'b0;
+    end else begin
+      set_sent <= set_end;
+      for (int q = 0; q < 2; q++) begin
+        if (release_start && (release_parity != 1'(q))) begin
+          issue_done[q] <= 1'b0;
+        end else if (release_done && (release_parity == 1'(q))) begin
+          issue_done[q] <= 1'b1;
+        end else if (set_end && (output_word[64] == 1'(q))) begin
+          issue_done[q] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Latency check
   //
   // Words leave in the order they were sent, so every word that was in the
