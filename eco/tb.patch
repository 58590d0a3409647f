diff --git a/tb/tb_dassie_corr.sv b/tb/tb_dassie_corr.sv
index 47f799e..0739166 100644
--- a/tb/tb_dassie_corr.sv
+++ b/tb/tb_dassie_corr.sv
@@ -164,6 +164,7 @@ module tb_dassie_corr;
   string       test_name;
   string       cases;
   logic [127:0] weights [256];
+  logic [31:0]  clips [8 * SEGMENT_BLOCKS];
 
   task automatic watchdog(input int microseconds);
     for (int i = 0; i < microseconds; i++) begin
@@ -197,6 +198,26 @@ module tb_dassie_corr;
     end
   endtask
 
+  // clipped samples of each block of the case, SEGMENT_BLOCKS entries a segment
+  task automatic load_clips(input string name);
+    string path;
+    path = {cases, "/", name, ".clips.hex"};
+    require_file(path);
+    foreach (clips[i]) begin
+      clips[i] = 32'd0;
+    end
+    $readmemh(path, clips);
+  endtask
+
+  function automatic int clips_through(input int segment, input int blocks);
+    int total;
+    total = 0;
+    for (int block = 0; block < blocks; block++) begin
+      total += int'(clips[SEGMENT_BLOCKS * segment + block]);
+    end
+    return total;
+  endfunction
+
   task automatic finish_run();
     if (!check.done()) begin
       fail($sformatf("output ended after %0d words, %0d compared; the run expects more", check.words_seen,
@@ -275,6 +296,33 @@ module tb_dassie_corr;
     tap.expect_idcode();
   endtask
 
+  // a weight read is a transfer that changes nothing in the core, and it loads CLIPPED
+  task automatic fresh_count(output logic [15:0] value);
+    logic [7:0] status;
+    ring.weight_read(8'd0, status);
+    ring.finish_transfer("weight read 0 for the count", status);
+    ring.read(REG_CLIPPED, value);
+  endtask
+
+  task automatic expect_count(input string what, input int total);
+    logic [15:0] value;
+    fresh_count(value);
+    check_register($sformatf("CLIPPED %s", what), value, 16'(total > CLIPPED_LIMIT ? CLIPPED_LIMIT : total));
+  endtask
+
+  // A count taken while samples stream can only be bounded. A block's window ends about 1,100
+  // cycles after its last sample, so a block complete 2,048 samples before the request is counted
+  // in full, and a block that has not arrived when the transfer ends is not counted at all.
+  task automatic expect_count_between(input string what, input int first, input int last, output logic [15:0] value);
+    int low;
+    int high;
+    low = clips_through(source.segment, first / BLOCK_SAMPLES > 2 ? first / BLOCK_SAMPLES - 2 : 0);
+    high = clips_through(source.segment, last / BLOCK_SAMPLES);
+    ring.read(REG_CLIPPED, value);
+    check_true($sformatf("CLIPPED %s is %0d, outside %0d to %0d", what, value, low, high),
+               int'(value) >= low && int'(value) <= high);
+  endtask
+
   task automatic load_weights();
     for (int address = 0; address < 256; address++) begin
       ring.load_weight(8'(address), weights[address]);
@@ -407,6 +455,7 @@ module tb_dassie_corr;
 
   task automatic run_idle();
     load_case("idle", 1'b1);
+    load_clips("idle");
     power_up();
     load_weights();
     check.add_compare(2 * WORDS_PER_FRAME);
@@ -428,7 +477,11 @@ module tb_dassie_corr;
     source.starts_in_gaps = 1'b1;
     fork
       idle_quietly(24000);
-      repeat (6) ring.expect_register(REG_STATUS, 16'h0000);
+      begin
+        repeat (6) ring.expect_register(REG_STATUS, 16'h0000);
+        repeat (160) @(posedge ring_clk);
+        expect_count("with the input stopped in mid-frame", clips_through(0, HISTORY_BLOCKS + FRAME_BLOCKS + 7));
+      end
     join
     source.starts_in_gaps = 1'b0;
 
@@ -436,6 +489,7 @@ module tb_dassie_corr;
     source.send(BLOCK_SAMPLES - 500 + 8 * BLOCK_SAMPLES);
     idle_until_words(2 * WORDS_PER_FRAME, 40000);
     idle_quietly(4096);
+    expect_count("after both frames", clips_through(0, HISTORY_BLOCKS + 2 * FRAME_BLOCKS));
   endtask
 
   task automatic run_ring();
@@ -444,7 +498,7 @@ module tb_dassie_corr;
     logic [127:0] word;
     int           addresses [12] = '{0, 1, 2, 7, 8, 63, 64, 127, 128, 200, 254, 255};
     int           operations [4] = '{0, 5, 7, 15};
-    int           registers [4] = '{4, 15, 24, 255};
+    int           registers [4] = '{5, 15, 24, 255};
 
     load_case("ring", 1'b0);
     power_up();
@@ -454,6 +508,7 @@ module tb_dassie_corr;
     ring.expect_register(REG_FLAGS, 16'h0000);
     ring.expect_register(REG_STATUS, 16'h0000);
     ring.expect_register(REG_SKIPPED, 16'h0000);
+    ring.expect_register(REG_CLIPPED, 16'h0000);
     ring.write_flags(16'h5A3C);
     ring.expect_register(REG_FLAGS, 16'h5A3C);
 
@@ -512,6 +567,8 @@ module tb_dassie_corr;
     end
     ring.reg_write(8'h05, 16'h4444, status);
     check_status("status of a write to register 05", status, UNKNOWN);
+    ring.reg_write(REG_CLIPPED, 16'h4444, status);
+    check_status("status of a write to CLIPPED", status, UNKNOWN);
     ring.build(8'h00, OP_REG_WRITE, REG_FLAGS, 1, 128'h77);
     ring.exchange(status);
     check_status("status of a FLAGS write with one data byte", status, UNKNOWN);
@@ -543,6 +600,7 @@ module tb_dassie_corr;
     ring.expect_register(REG_FLAGS, 16'h5A3C);
     ring.expect_register(REG_STATUS, 16'h0000);
     ring.expect_register(REG_SKIPPED, 16'h0000);
+    ring.expect_register(REG_CLIPPED, 16'h0000);
     ring.read_wdata(word);
     check_equal("WDATA after the malformed weight read", word, weights[3]);
     ring.expect_weight(8'd7, weights[7]);
@@ -558,6 +616,7 @@ module tb_dassie_corr;
     int           target;
 
     load_case("resets", 1'b1);
+    load_clips("resets");
     flags_a = source.params[2][15:0];
     flags_b = source.params[3][15:0];
     power_up();
@@ -704,6 +763,7 @@ module tb_dassie_corr;
         ring.write_flags(flags_b);
         expect_before(1, HISTORY_BLOCKS * BLOCK_SAMPLES, "the FLAGS write of segment b");
         ring.expect_register(REG_SKIPPED, 16'h0000);
+        ring.expect_register(REG_CLIPPED, 16'h0000);
       end
     join
 
@@ -711,6 +771,7 @@ module tb_dassie_corr;
     idle_quietly(4096);
     ring.expect_weight(8'd0, weights[0]);
     ring.expect_weight(8'd90, weights[90]);
+    ring.expect_register(REG_CLIPPED, 16'(clips_through(1, HISTORY_BLOCKS + FRAME_BLOCKS)));
   endtask
 
   task automatic run_align();
@@ -776,6 +837,7 @@ module tb_dassie_corr;
 
   task automatic run_flags();
     load_case("flags", 1'b1);
+    load_clips("flags");
     power_up();
     load_weights();
     ring.write_flags(source.params[2][15:0]);
@@ -798,10 +860,12 @@ module tb_dassie_corr;
     join
     idle_until_done(40000);
     idle_quietly(4096);
+    expect_count("after four frames", clips_through(0, HISTORY_BLOCKS + 4 * FRAME_BLOCKS));
   endtask
 
   task automatic run_saturation();
     load_case("saturation", 1'b1);
+    load_clips("saturation");
     power_up();
     load_weights();
     check.add_compare(WORDS_PER_FRAME);
@@ -809,6 +873,229 @@ module tb_dassie_corr;
     source.send_blocks(HISTORY_BLOCKS + FRAME_BLOCKS);
     idle_until_done(40000);
     idle_quietly(4096);
+    expect_count("after the frame", clips_through(0, HISTORY_BLOCKS + FRAME_BLOCKS));
+  endtask
+
+  localparam int SETTLE_CYCLES = 1536;
+
+  task automatic run_clipped();
+    logic [7:0]  status;
+    logic [15:0] value;
+    logic [15:0] earlier;
+    logic [15:0] flags_a;
+    logic [15:0] flags_b;
+    logic [15:0] flags;
+    int          first;
+    int          total;
+    int          polls;
+    int          refused;
+
+    load_case("clipped", 1'b1);
+    load_clips("clipped");
+    flags_a = source.params[2][15:0];
+    flags_b = source.params[3][15:0];
+    power_up();
+    ring.expect_register(REG_CLIPPED, 16'h0000);
+    load_weights();
+    ring.write_flags(flags_a);
+    ring.expect_register(REG_CLIPPED, 16'h0000);
+    check.add_compare(2 * WORDS_PER_FRAME);
+
+    // segment a: antenna 6 is cleared and antenna 15 flagged during frame 0, and the ring is
+    // reset during frame 1
+    source.begin_segment();
+    fork
+      source.send_blocks(HISTORY_BLOCKS + 2 * FRAME_BLOCKS);
+      begin
+        wait_samples(0, (HISTORY_BLOCKS + 8) * BLOCK_SAMPLES);
+        first = source.sent;
+        ring.write_flags(flags_b);
+        expect_before(0, (HISTORY_BLOCKS + FRAME_BLOCKS) * BLOCK_SAMPLES, "the FLAGS change");
+        expect_count_between("after the FLAGS change", first, source.sent, earlier);
+
+        // a weight write rewriting its word is a transfer too
+        wait_samples(0, (HISTORY_BLOCKS + 12) * BLOCK_SAMPLES);
+        first = source.sent;
+        ring.load_weight(8'd40, weights[40]);
+        expect_count_between("after a weight write", first, source.sent, value);
+        check_true($sformatf("CLIPPED %0d after a weight write, %0d before", value, earlier), value > earlier);
+        earlier = value;
+
+        // the copy reads zero from e3 until a transfer completes, and the count goes on
+        wait_samples(0, (HISTORY_BLOCKS + FRAME_BLOCKS + 4) * BLOCK_SAMPLES);
+        ring_reset_begin();
+        ring_reset_end();
+        @(negedge ring_clk);
+        ring.expect_register(REG_CLIPPED, 16'h0000);
+        ring.expect_register(REG_STATUS, 16'h0000);
+        ring.expect_register(REG_FLAGS, flags_b);
+        wait_samples(0, (HISTORY_BLOCKS + FRAME_BLOCKS + 8) * BLOCK_SAMPLES);
+        ring.expect_register(REG_CLIPPED, 16'h0000);
+        first = source.sent;
+        fresh_count(value);
+        expect_count_between("after the ring reset", first, source.sent, value);
+        check_true($sformatf("CLIPPED fell from %0d to %0d across a ring reset", earlier, value), value > earlier);
+        expect_before(0, (HISTORY_BLOCKS + 2 * FRAME_BLOCKS) * BLOCK_SAMPLES, "the count after the ring reset");
+      end
+    join
+    idle_until_done(40000);
+    total = clips_through(0, HISTORY_BLOCKS + 2 * FRAME_BLOCKS);
+    expect_count("after segment a", total);
+
+    // transfers refused by the node leave the copy as it is, and CLIPPED takes no write
+    hold_core_clock();
+    ring.weight_write(8'd17, weights[17], status);
+    check_status("status of a weight write with core_clk held", status, DONE);
+    ring.reg_write(REG_FLAGS, flags_b, status);
+    check_status("status of a FLAGS write while a transfer is pending", status, REFUSED);
+    ring.reg_write(REG_CLIPPED, 16'h0000, status);
+    check_status("status of a write to CLIPPED", status, UNKNOWN);
+    ring.expect_register(REG_CLIPPED, 16'(total));
+    release_core_clock();
+    ring.wait_transfer(value);
+    check_register("STATUS after the pending weight write", value, 16'h0000);
+    ring.expect_register(REG_CLIPPED, 16'(total));
+
+    // the front branch stops while the input is idle and counts nothing twice when it restarts;
+    // a TAP reset meanwhile changes neither the count nor the copy
+    fork
+      source.send_blocks(4);
+      begin
+        tap_reset();
+        ring.expect_register(REG_CLIPPED, 16'(total));
+      end
+    join
+    source.pause(SETTLE_CYCLES);
+    expect_count("after four more spectra", clips_through(0, HISTORY_BLOCKS + 2 * FRAME_BLOCKS + 4));
+
+    // core reset in mid-frame with the samples going on; the copy reads zero while the node sees
+    // it and after, and the counter restarts from zero
+    fork
+      begin
+        source.send(2 * BLOCK_SAMPLES + 300);
+        #100;
+        core_rst_n = 1'b0;
+        source.send(200);
+        #100;
+        core_rst_n = 1'b1;
+        source.send(8);
+        source.begin_segment();
+        source.send_blocks(HISTORY_BLOCKS + 4);
+        source.pause(SETTLE_CYCLES);
+      end
+      begin
+        wait (core_rst_n === 1'b0);
+        repeat (4) @(posedge ring_clk);
+        ring.read(REG_STATUS, value);
+        check_true($sformatf("STATUS %04h during the core reset", value), value[2]);
+        polls = 0;
+        while (value[2] && polls < 64) begin
+          ring.expect_register(REG_CLIPPED, 16'h0000);
+          ring.read(REG_STATUS, value);
+          polls++;
+        end
+        ring.expect_register(REG_CLIPPED, 16'h0000);
+        ring.wait_core_ready(value);
+        expect_count("in the history after the core reset", 0);
+        expect_before(1, HISTORY_BLOCKS * BLOCK_SAMPLES, "the count after the core reset");
+      end
+    join
+    total = clips_through(1, HISTORY_BLOCKS + 4);
+    expect_count("after segment b", total);
+
+    // FLAGS writes and weight reads a ring cycle apart around the start of memory test, each
+    // after a ring reset that clears the copy. The node refuses the late ones. The core refuses
+    // the few that reach it after the start, and those change no flags but still load the copy.
+    flags = 16'h0000;
+    for (int kind = 0; kind < 2; kind++) begin
+      refused = 0;
+      for (int last = 47; last < 53; last++) begin
+        ring_reset_begin();
+        ring_reset_end();
+        repeat (4) @(posedge ring_clk);
+        @(posedge tck);
+        fork
+          tap.instruction(IR_MBIST_RUN);
+          begin
+            if (kind == 0) begin
+              repeat (last - 6) @(posedge ring_clk);
+              ring.reg_write(REG_FLAGS, 16'(last), status);
+            end else begin
+              repeat (last - 4) @(posedge ring_clk);
+              ring.weight_read(8'd0, status);
+            end
+          end
+        join
+        if (status == DONE) begin
+          ring.wait_transfer(value);
+          check_true($sformatf("STATUS %04h after a transfer at the start of memory test", value),
+                     value == 16'h0000 || value == 16'h0002);
+          refused += int'(value[1]);
+          if (kind == 0 && !value[1]) begin
+            flags = 16'(last);
+          end
+          ring.expect_register(REG_CLIPPED, 16'(total));
+        end else begin
+          check_status("status of a transfer at the start of memory test", status, REFUSED);
+          ring.expect_register(REG_CLIPPED, 16'h0000);
+        end
+        ring.expect_register(REG_FLAGS, flags);
+        memory_test_result(12'h000);
+      end
+      check_true($sformatf("no transfer of kind %0d reached the core after memory test started", kind), refused > 0);
+    end
+    expect_count("after memory test", total);
+
+    // a transfer that meets a core reset ends refused, and the copy is not loaded from the
+    // return register, which still holds the count of segment b
+    hold_core_clock();
+    ring.weight_write(8'd18, weights[18], status);
+    check_status("status of a weight write with core_clk held", status, DONE);
+    #1500;
+    core_rst_n = 1'b0;
+    #2000;
+    release_core_clock();
+    ring.wait_transfer(value);
+    check_register("STATUS after a transfer met a core reset", value, 16'h0006);
+    ring.expect_register(REG_CLIPPED, 16'h0000);
+    @(negedge core_clk);
+    #100;
+    core_rst_n = 1'b1;
+    ring.wait_core_ready(value);
+    ring.expect_register(REG_CLIPPED, 16'h0000);
+    expect_count("after the second core reset", 0);
+  endtask
+
+  // every sample clips, 1,024 a spectrum, so the count reaches 0xFFFF in the last spectrum of frame 3
+  task automatic run_clip_limit();
+    logic [15:0] value;
+
+    load_case("clip_limit", 1'b1);
+    load_clips("clip_limit");
+    power_up();
+    load_weights();
+    check.add_compare(4 * WORDS_PER_FRAME);
+
+    source.begin_segment();
+    source.send_blocks(HISTORY_BLOCKS + 4 * FRAME_BLOCKS - 1);
+    source.pause(SETTLE_CYCLES);
+    expect_count("one spectrum short of the limit", clips_through(0, HISTORY_BLOCKS + 4 * FRAME_BLOCKS - 1));
+    source.send_blocks(1);
+    source.pause(SETTLE_CYCLES);
+    expect_count("at the limit", clips_through(0, HISTORY_BLOCKS + 4 * FRAME_BLOCKS));
+    source.send_blocks(2);
+    idle_until_done(40000);
+    expect_count("past the limit", clips_through(0, HISTORY_BLOCKS + 4 * FRAME_BLOCKS + 2));
+
+    // a ring reset clears the copy alone, and a core reset the count
+    ring_reset_begin();
+    ring_reset_end();
+    @(negedge ring_clk);
+    ring.expect_register(REG_CLIPPED, 16'h0000);
+    expect_count("after a ring reset", CLIPPED_LIMIT);
+    core_reset_pulse();
+    ring.expect_register(REG_CLIPPED, 16'h0000);
+    expect_count("after a core reset", 0);
   endtask
 
   // a 1-bit register between tdi and tdo, loaded with 0 at capture
@@ -973,9 +1260,7 @@ module tb_dassie_corr;
 
   // memory test through the TAP; ring transfers are refused while it runs
   task automatic memory_test(input logic [11:0] failures);
-    logic [7:0]  status;
-    logic [63:0] data_out;
-    int          polls;
+    logic [7:0] status;
 
     tap.instruction(IR_MBIST_RUN);
     tap.steps(1'b0, 2);
@@ -983,6 +1268,12 @@ module tb_dassie_corr;
     check_status("status of a FLAGS write during memory test", status, REFUSED);
     ring.weight_read(8'd0, status);
     check_status("status of a weight read during memory test", status, REFUSED);
+    memory_test_result(failures);
+  endtask
+
+  task automatic memory_test_result(input logic [11:0] failures);
+    logic [63:0] data_out;
+    int          polls;
 
     tap.instruction(IR_MBIST_STATUS);
     polls = 0;
@@ -1095,6 +1386,8 @@ module tb_dassie_corr;
       "align": limit = 500;
       "flags": limit = 500;
       "saturation": limit = 300;
+      "clipped": limit = 400;
+      "clip_limit": limit = 400;
       "tap": limit = 300;
       "mbist": limit = 200;
       default: limit = 1;
@@ -1112,6 +1405,8 @@ module tb_dassie_corr;
       "align": run_align();
       "flags": run_flags();
       "saturation": run_saturation();
+      "clipped": run_clipped();
+      "clip_limit": run_clip_limit();
       "tap": run_tap();
       "mbist": run_mbist();
       default: fail($sformatf("unknown run '%s'", test_name));
diff --git a/tb/tb_dassie_pkg.sv b/tb/tb_dassie_pkg.sv
index d21fbaf..2b78b8d 100644
--- a/tb/tb_dassie_pkg.sv
+++ b/tb/tb_dassie_pkg.sv
@@ -5,6 +5,7 @@ package tb_dassie_pkg;
   localparam int BLOCK_SAMPLES = 1024;
   localparam int FRAME_BLOCKS = 16;
   localparam int HISTORY_BLOCKS = 3;
+  localparam int SEGMENT_BLOCKS = 256;
 
   // ring packets
   localparam logic [7:0] OP_REG_WRITE = 8'h01;
@@ -16,7 +17,9 @@ package tb_dassie_pkg;
   localparam logic [7:0] REG_FLAGS = 8'h01;
   localparam logic [7:0] REG_STATUS = 8'h02;
   localparam logic [7:0] REG_SKIPPED = 8'h03;
+  localparam logic [7:0] REG_CLIPPED = 8'h04;
   localparam logic [7:0] REG_WDATA = 8'h10;
+  localparam int CLIPPED_LIMIT = 16'hFFFF;
 
   localparam logic [7:0] DONE = 8'h01;
   localparam logic [7:0] REFUSED = 8'h02;
@@ -31,7 +34,7 @@ package tb_dassie_pkg;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
-  localparam logic [31:0] IDCODE = 32'h0DA5_5001;
+  localparam logic [31:0] IDCODE = 32'h1DA5_5001;
 
   // run outcome
   int errors = 0;
