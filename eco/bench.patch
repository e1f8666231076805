--- a/tb/deskew_tb.sv
+++ b/tb/deskew_tb.sv
@@ -14,10 +14,11 @@
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h014;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h018;
   localparam logic [11:0] ADDR_STATUS = 12'h01C;
+  localparam logic [11:0] ADDR_RELEASED = 12'h020;
   localparam logic [11:0] ADDR_COUNT = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_4B01;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1DE5_A001;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4B02;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2DE5_A001;
   localparam logic [31:0] THRESH_RESET = {10'h0, 6'(THRESHOLD_RESET), 2'b00, 6'(THRESHOLD_RESET), 2'b00, 6'(THRESHOLD_RESET)};
 
   localparam int COUNT_SYNC_LOSS = 0;
@@ -200,6 +201,7 @@
 
     // a track reset holds the stream off
     reset_low_cycles = rst_track_n ? 0 : reset_low_cycles + 1;
+    if (!rst_track_n) board.clear_sent();
     if (reset_low_cycles >= 2 && ecc_valid !== 1'b0) begin
       bench_log::fail("reset_holds_output", $sformatf("cycle %0d: ecc_valid %b during a track reset", cycle, ecc_valid));
     end
@@ -460,6 +462,100 @@
     ahb_transfer(1'b0, ADDR_COUNT + 12'(16 * track + 4 * counter), 32'h0, 3'b010, data, error, waits);
   endtask
 
+  // RELEASED read with the model's count at its start and at its end
+  task automatic released_read(output logic [31:0] data, output bit error, output longint low, output longint high);
+    int waits;
+    fabric_sync();
+    low = board.sent_sets;
+    ahb_transfer(1'b0, ADDR_RELEASED, 32'h0, 3'b010, data, error, waits);
+    high = board.sent_sets;
+  endtask
+
+  function automatic string error_note(bit error);
+    if (error) return " with ERROR";
+    return "";
+  endfunction
+
+  // The value lies in the bracket, modulo 2^16
+  function automatic bit released_in_bracket(logic [31:0] data, longint low, longint high);
+    logic [15:0] offset;
+    offset = data[15:0] - 16'(low);
+    return data[31:16] == 16'h0 && longint'(offset) <= high - low;
+  endfunction
+
+  task automatic check_released(string check, output logic [31:0] data);
+    bit error;
+    longint low;
+    longint high;
+    released_read(data, error, low, high);
+    if (error || !released_in_bracket(data, low, high)) begin
+      bench_log::fail(check, $sformatf("RELEASED reads %08h%s, model %0d to %0d", data, error_note(error),
+                      16'(low), 16'(high)));
+    end else begin
+      bench_log::pass(check, $sformatf("RELEASED %0d, model %0d to %0d", data, 16'(low), 16'(high)));
+    end
+  endtask
+
+  // An exact value, which the model must agree with
+  task automatic expect_released(string check, logic [15:0] expected);
+    logic [31:0] data;
+    bit error;
+    longint low;
+    longint high;
+    released_read(data, error, low, high);
+    if (error || data !== 32'(expected) || 16'(low) != expected || 16'(high) != expected) begin
+      bench_log::fail(check, $sformatf("RELEASED reads %08h%s, expected %0d, model %0d to %0d", data,
+                      error_note(error), expected, 16'(low), 16'(high)));
+    end else begin
+      bench_log::pass(check, $sformatf("RELEASED %0d", expected));
+    end
+  endtask
+
+  task automatic released_error(string check);
+    logic [31:0] data;
+    bit error;
+    longint low;
+    longint high;
+    released_read(data, error, low, high);
+    if (!error) bench_log::fail(check, $sformatf("RELEASED read was OKAY with %08h", data));
+    else bench_log::pass(check, "ERROR");
+  endtask
+
+  // RELEASED read over and over while the stream runs, until polling is cleared
+  bit released_polling = 1'b0;
+
+  task automatic poll_released(string check, int gap);
+    logic [31:0] data;
+    logic [15:0] previous;
+    bit error;
+    longint low;
+    longint high;
+    int reads;
+    int changes;
+    int misses;
+    reads = 0;
+    changes = 0;
+    misses = 0;
+    previous = '0;
+    while (released_polling) begin
+      released_read(data, error, low, high);
+      reads++;
+      if (error || !released_in_bracket(data, low, high)) begin
+        misses++;
+        bench_log::fail(check, $sformatf("read %0d: RELEASED %08h%s, model %0d to %0d", reads, data,
+                        error_note(error), 16'(low), 16'(high)));
+      end
+      if (data[15:0] != previous) changes++;
+      previous = data[15:0];
+      fabric_cycles(gap);
+    end
+    if (changes < 2) begin
+      bench_log::fail(check, $sformatf("%0d reads saw only %0d changes of RELEASED", reads, changes));
+    end else if (misses == 0) begin
+      bench_log::pass(check, $sformatf("%0d reads in traffic, %0d changes seen, last %0d", reads, changes, previous));
+    end
+  endtask
+
   // A write and a read in back-to-back transfers
   task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                  input logic [11:0] read_address, output logic [31:0] rdata, output int waits);
@@ -725,9 +821,16 @@
     random_offsets(offset, 40, 1500);
     plan_sets('1, 16'h0100, 5, 64, offset, 24);
     $display("FIGURE stream_start_ns %0d", int'($realtime / 1ns));
-    wait_tapes_done(50000);
-    $display("FIGURE stream_end_ns %0d", int'($realtime / 1ns));
-    wait_stream_idle(200, 6000);
+    released_polling = 1'b1;
+    fork
+      begin
+        wait_tapes_done(50000);
+        $display("FIGURE stream_end_ns %0d", int'($realtime / 1ns));
+        wait_stream_idle(200, 6000);
+        released_polling = 1'b0;
+      end
+      poll_released("released_in_traffic", 40);
+    join
     board.check_all_released("workload_all_released");
 
     figure = board.drain_per_kcycle();
@@ -740,6 +843,14 @@
     report_latency();
     foreach (dropped[t]) dropped[t] = 0;
     check_counters("counters_clean_tape", 32'h8000_2001, dropped);
+
+    // the five sets counted, and writes to RELEASED change nothing
+    if (board.sent_sets != 5) bench_log::fail("released_model", $sformatf("model counted %0d sets of 5", board.sent_sets));
+    expect_released("released_after_workload", 16'd5);
+    reg_write(ADDR_RELEASED, 32'h0);
+    expect_released("released_write_ignored", 16'd5);
+    reg_write(ADDR_RELEASED, 32'hFFFF_FFFF);
+    expect_released("released_write_ignored", 16'd5);
   endtask
 
   function automatic void report_latency();
@@ -1263,31 +1374,39 @@
     enable_datapath('1);
     random_offsets(offset, 40, 1200);
     plan_sets('1, 16'h5000, 6, 32, offset, 30);
-    for (int phase = 0; phase < 40 && !tapes_empty(); phase++) begin
-      case (phase % 4)
-        0: begin
-          ready_mode = READY_RANDOM;
-          ready_percent = 60;
-        end
-        1: ready_mode = READY_ALTERNATE;
-        2: ready_mode = READY_BURSTS;
-        default: begin
-          ready_mode = READY_RANDOM;
-          ready_percent = 85;
+    released_polling = 1'b1;
+    fork
+      begin
+        for (int phase = 0; phase < 40 && !tapes_empty(); phase++) begin
+          case (phase % 4)
+            0: begin
+              ready_mode = READY_RANDOM;
+              ready_percent = 60;
+            end
+            1: ready_mode = READY_ALTERNATE;
+            2: ready_mode = READY_BURSTS;
+            default: begin
+              ready_mode = READY_RANDOM;
+              ready_percent = 85;
+            end
+          endcase
+          track_cycles(700);
         end
-      endcase
-      track_cycles(700);
-    end
-    wait_tapes_done(40000);
-    ready_mode = READY_BURSTS;
-    wait_stream_idle(300, 10000);
-    ready_mode = READY_ALWAYS;
+        wait_tapes_done(40000);
+        ready_mode = READY_BURSTS;
+        wait_stream_idle(300, 10000);
+        ready_mode = READY_ALWAYS;
+        released_polling = 1'b0;
+      end
+      poll_released("released_under_backpressure", 23);
+    join
     board.check_all_released("ready_not_registered");
     if (board.stalls < 1000) begin
       bench_log::fail("backpressure_applied", $sformatf("only %0d cycles with a word offered and not taken", board.stalls));
     end else begin
       bench_log::pass("backpressure_applied", $sformatf("%0d cycles with a word offered and not taken", board.stalls));
     end
+    expect_released("released_after_backpressure", 16'd6);
   endtask
 
   function automatic bit tapes_empty();
@@ -1310,6 +1429,7 @@
     set_faults faults;
     logic [31:0] bist_before;
     int releases_before;
+    realtime track_release;
     watchdog_cycles = 60000;
     foreach (dropped[t]) dropped[t] = 0;
 
@@ -1319,10 +1439,28 @@
     plan_sets('1, 16'h1000, 4, 16, offset, 30);
     @(negedge clk_jtag);
     tap_instruction(IR_BYPASS);
-    track_cycles(2500);
+
+    // RELEASED before, during and right after a JTAG reset
+    fork
+      track_cycles(2500);
+      begin
+        track_cycles(2300);
+        check_released("released_before_jtag_reset", value);
+        if (value == 32'h0) bench_log::fail("released_before_jtag_reset", "no set sent before the JTAG reset");
+      end
+    join
     rst_jtag_n = 1'b0;
-    repeat (3) @(negedge clk_jtag);
-    release_jtag_reset();
+    fork
+      repeat (3) @(negedge clk_jtag);
+      check_released("released_in_jtag_reset", value);
+    join
+    fork
+      release_jtag_reset();
+      begin
+        @(posedge rst_jtag_n);
+        check_released("released_first_cycle_after_jtag_reset", value);
+      end
+    join
     tap_dr(32, 64'h0, data_out);
     if (data_out[31:0] !== IDCODE_VALUE) begin
       bench_log::fail("tap_first_edge_after_reset", $sformatf("IDCODE %08h after the JTAG reset", data_out[31:0]));
@@ -1349,7 +1487,13 @@
     period = set_period(16, 30);
     board.expect_jump();
     plan_sets('1, 16'h2000, 5, 16, offset, 30);
-    track_cycles(60 + period + period / 2);
+    fork
+      track_cycles(60 + period + period / 2);
+      begin
+        track_cycles(60 + period);
+        check_released("released_before_fabric_reset", value);
+      end
+    join
     @(negedge clk_fabric);
     rst_fabric_n = 1'b0;
     model_run = 1'b0;
@@ -1385,6 +1529,7 @@
     wait_copy_done();
     track_cycles(1000);
     if (ecc_valid !== 1'b0) bench_log::fail("fabric_reset_stops_datapath", "stream still running");
+    check_released("released_kept_over_fabric_reset", value);
     wait_tapes_done(20000);
     clear_tapes();
 
@@ -1416,6 +1561,7 @@
     end else begin
       bench_log::pass("restart_after_fabric_reset", "datapath stopped by the fabric reset and started again");
     end
+    check_released("released_before_track_reset", value);
     // a BSYNC threshold written just before the reset must be in force after it
     reg_write(ADDR_THRESH, {10'h0, 6'(THRESHOLD_RESET), 2'b00, 6'd5, 2'b00, 6'(THRESHOLD_RESET)});
     #(1.7ns);
@@ -1430,10 +1576,20 @@
     fabric_cycles(4);
     reg_read(ADDR_STATUS, value);
     if (value[0] !== 1'b1) bench_log::fail("status_track_reset", $sformatf("STATUS %08h during the track reset", value));
+    released_error("released_read_in_track_reset");
     track_cycles(20);
     #(2.9ns);
     rst_track_n = 1'b1;
 
+    // ERROR right after the release and past the reset pipeline, both inside the 32-cycle window
+    track_release = $realtime;
+    released_error("released_read_first_cycle_after_track_reset");
+    while ($realtime - track_release < 14 * track_period_ns * 1ns) @(negedge clk_fabric);
+    released_error("released_read_in_window");
+    if ($realtime - track_release > 32 * track_period_ns * 1ns) begin
+      bench_log::fail("released_read_in_window", "the read ended after the window");
+    end
+
     // registers kept and copied again; a bit goes in as soon as STATUS is clear
     wait_copy_done();
     model_run = 1'b1;
@@ -1448,6 +1604,7 @@
         tapes[t].add_filler(30);
       end
     end
+    expect_released("released_cleared_by_track_reset", 16'd0);
     expect_read("registers_kept_over_track_reset", ADDR_CTRL, 32'h1);
     expect_read("registers_kept_over_track_reset", ADDR_TRACK_EN, 32'hFFFF_FFFF);
     expect_read("registers_kept_over_track_reset", ADDR_THRESH, 32'h0003_0503);
@@ -1459,6 +1616,14 @@
     report_latency();
     expect_read("no_bist_after_track_reset", ADDR_BIST_STATUS, bist_before);
     check_counters("threshold_copied_after_reset", '1, dropped);
+    expect_released("released_after_track_reset", 16'd3);
+
+    // a fabric reset keeps the count, read in the first cycle after it
+    @(negedge clk_fabric);
+    rst_fabric_n = 1'b0;
+    fabric_cycles(3);
+    rst_fabric_n = 1'b1;
+    expect_released("released_first_cycle_after_fabric_reset", 16'd3);
   endtask
 
   // Every register, sizes, unmapped addresses and counter reads
@@ -1486,6 +1651,7 @@
         end
       end
     end
+    expect_released("reset_values", 16'd0);
 
     // writable fields and unused bits
     check_field(ADDR_THRESH, 32'hFFFF_FFFF, 32'h003F_3F3F);
@@ -1520,6 +1686,12 @@
     expect_read("read_only_write_okay", ADDR_BIST_STATUS, 32'h0);
     count_read(2, 1, value, error);
     if (error || value !== 32'h0) bench_log::fail("read_only_write_okay", $sformatf("COUNT reads %08h after a write", value));
+    reg_write(ADDR_RELEASED, 32'hFFFF_FFFF);
+    expect_released("read_only_write_okay", 16'd0);
+    expect_read("released_write_changes_nothing", ADDR_CTRL, 32'h0);
+    expect_read("released_write_changes_nothing", ADDR_THRESH, 32'h0002_0202);
+    expect_read("released_write_changes_nothing", ADDR_SEARCH, 32'h3);
+    expect_read("released_write_changes_nothing", ADDR_TRACK_EN, 32'h1234_5678);
 
     // sizes other than 32 bits
     reg_write(ADDR_SEARCH, 32'h5);
@@ -1527,11 +1699,12 @@
       if (size == 2) continue;
       expect_error(1'b1, ADDR_SEARCH, 32'hA, 3'(size), "wrong_size_error");
       expect_error(1'b0, ADDR_ID, 32'h0, 3'(size), "wrong_size_error");
+      expect_error(1'b0, ADDR_RELEASED, 32'h0, 3'(size), "wrong_size_error");
     end
     expect_read("wrong_size_changes_nothing", ADDR_SEARCH, 32'h5);
 
     // addresses outside the map
-    unmapped = '{12'h020, 12'h100, 12'h3FC, 12'h600, 12'h800, 12'hFFC};
+    unmapped = '{12'h024, 12'h100, 12'h3FC, 12'h600, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'b010, "unmapped_error");
       expect_error(1'b0, unmapped[i], 32'h0, 3'b010, "unmapped_error");
@@ -1560,6 +1733,7 @@
     count_read(0, 0, value, error);
     if (!error) bench_log::fail("count_read_in_reset", "COUNT read during a track reset was OKAY");
     else bench_log::pass("count_read_in_reset", "ERROR while the track domain is in reset");
+    released_error("released_read_in_reset");
     fabric_cycles(10);
     expect_read("status_in_track_reset", ADDR_STATUS, 32'h1);
     rst_track_n = 1'b1;
@@ -1579,6 +1753,18 @@
     wait_copy_done();
     count_read(1, 2, value, error);
     if (error || value !== 32'h0) bench_log::fail("count_read_after_reset", $sformatf("reads %08h error %b", value, error));
+    fork
+      released_error("released_read_cut_by_reset");
+      begin
+        @(negedge clk_fabric);
+        #(1.3ns);
+        rst_track_n = 1'b0;
+      end
+    join
+    track_cycles(5);
+    rst_track_n = 1'b1;
+    wait_copy_done();
+    expect_released("released_read_after_reset", 16'd0);
 
     // FLUSH is a request that clears itself
     flush_held("flush_bit_clears");
@@ -1800,7 +1986,7 @@
     if (data_out[39:0] !== {8'hAB, IDCODE_VALUE}) begin
       bench_log::fail("idcode", $sformatf("%010h with 8 bits shifted through", data_out[39:0]));
     end else begin
-      bench_log::pass("idcode", "32'h1DE5A001, 32 bits long");
+      bench_log::pass("idcode", $sformatf("32'h%08h, 32 bits long", IDCODE_VALUE));
     end
 
     // BYPASS and every code without a register of its own
@@ -2099,6 +2285,7 @@
   // Main sequence
 
   initial begin
+    logic [31:0] released_last;
     settings = new();
     board = new();
     foreach (tapes[t]) begin
@@ -2125,6 +2312,7 @@
       "restart": test_restart();
       default: bench_log::fail("test_name", $sformatf("no test called %s", test_name));
     endcase
+    check_released("released_at_end", released_last);
     track_cycles(20);
     finish_run();
   end
--- a/tb/model/scoreboard_pkg.sv
+++ b/tb/model/scoreboard_pkg.sv
@@ -103,6 +103,10 @@
     int latency_checks;
     longint stalls;
 
+    // Sets sent since the track domain left reset, as RELEASED counts them.
+    // A word is counted in the cycle before the edge that takes it.
+    longint sent_sets;
+
     function new();
       enabled = '1;
       strict_sequence = 1'b1;
@@ -130,6 +134,7 @@
       latency_last = -1;
       latency_checks = 0;
       stalls = 0;
+      sent_sets = 0;
       part_set = null;
     endfunction
 
@@ -223,6 +228,11 @@
       drop_keys.delete();
     endfunction
 
+    // The track domain is in reset
+    function void clear_sent();
+      sent_sets = 0;
+    endfunction
+
     // Output stream, one call per clk_track cycle
 
     function void observe(longint cycle, bit valid, bit ready, logic [4:0] track, logic [15:0] count,
@@ -232,6 +242,7 @@
       if (valid && (!previous_valid || previous_transfer)) word_offer = cycle;
       previous_valid = valid;
       previous_transfer = valid && ready;
+      if (valid && ready && last && int'(track) == highest_enabled()) sent_sets++;
       if (valid && ready) take_word(cycle, int'(track), count, first, last, flags, data);
     endfunction
 
