Review finding 44: the start of the march keeps a word that has not moved on
meas_data until meas_ready takes it, and the testbenches check the output
handshake through the march with no exception (release 1.3.1).

--- a/rtl/l2trk_meas.sv
+++ b/rtl/l2trk_meas.sv
@@ -358,8 +358,10 @@
         queue_read <= ~queue_read;
       end
       queue_count <= queue_count + 2'(push) - 2'(pop);
+      // keep a word that has not moved until the port takes it, and load
+      // none after it, until the core reset
       if (bist_stop) begin
-        meas_valid <= 1'b0;
+        meas_valid <= meas_valid & ~meas_ready;
       end else if (load) begin
         meas_valid <= available & ~pause;
       end
--- a/tb/l2trk_tb.sv
+++ b/tb/l2trk_tb.sv
@@ -10,6 +10,7 @@
   localparam int RING_LATENCY = 2;
   localparam int FRAME_BYTES = 24;
   localparam int EPOCH_SPACING = 2100;
+  localparam real RING_PERIOD = 50.0;
 
   // ports
   logic         clk_core;
@@ -78,7 +79,7 @@
     int unsigned phase = $urandom % 1000;
     clk_ring = 0;
     #(phase * 0.05);
-    forever #25.0 clk_ring = ~clk_ring;
+    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
   end
 
   // Samples -------------------------------------------------------------
@@ -452,8 +453,20 @@
   bit meas_valid_last = 0;
   logic [63:0] meas_data_last;
   int meas_words = 0;
-  bit meas_forbidden = 0;
   int meas_partial = 0;
+  realtime meas_hold_until = 0;
+
+  // Start of the first core cycle in which the march stops the output, 0
+  // while no march has started since the last core reset.
+  realtime march_time = 0;
+  bit march_seen = 0;
+  bit march_word_valid = 0;
+  bit [63:0] march_word;
+  int march_moves = 0;
+  realtime march_move_time = 0;
+  realtime core_rise = 0;
+
+  always @(posedge clk_core) core_rise = $realtime;
 
   always @(negedge clk_core) if (drivers_on) begin
     bit ready;
@@ -472,14 +485,32 @@
       end
     end
 
+    // forget the march at a core reset, else take the word it found on meas_data
+    if (rst_core_n !== 1'b1) begin
+      march_time = 0;
+      march_seen = 0;
+      march_moves = 0;
+    end else if (march_time > 0 && !march_seen && $realtime > march_time) begin
+      march_seen = 1;
+      march_word_valid = monitors_on && meas_valid === 1'b1;
+      march_word = meas_data;
+    end
+
     // the word moves at the next rising edge when ready is driven high now
-    ready = ($urandom % 100) < meas_ready_percent;
+    ready = ($urandom % 100) < meas_ready_percent && $realtime >= meas_hold_until;
     meas_ready <= ready;
     meas_moved_last = monitors_on && rst_core_n === 1'b1 && meas_valid === 1'b1 && ready;
     meas_valid_last = monitors_on && rst_core_n === 1'b1 && meas_valid === 1'b1;
     meas_data_last = meas_data;
     if (meas_moved_last) begin
-      if (meas_forbidden) fail("measurement word left while the memory test ran");
+      // after the march starts only the word that it found may leave, once
+      if (march_seen) begin
+        if (!march_word_valid || march_moves > 0 || meas_data !== march_word)
+          fail($sformatf("measurement word %h left %0d cycles after the memory test started", meas_data,
+                         int'(($realtime - march_time) / core_period)));
+        march_moves++;
+        march_move_time = $realtime;
+      end
       meas_current.push_back(meas_data);
       meas_words++;
       if (meas_current.size() == RECORD_WORDS) begin
@@ -680,6 +711,141 @@
     ring_expect(bank_addr(c / BANK_CHANNELS, 'h600), 1, "LOOP_CTRL after reset");
   endtask
 
+  // Memory test start ------------------------------------------------------
+
+  // a held word that no cycle of the march releases
+  localparam int NO_RELEASE = -32768;
+
+  // The ring node raises its request at the clk_ring edge after the bench
+  // drives byte 8 of the frame. Cycle 0 of the march, the first in which the
+  // output is stopped, starts at the fifth clk_core edge after that request:
+  // two synchronizer stages, the bus decode, the CTRL write and the
+  // controller's stop flop. A core edge at the same instant as the request
+  // does not take it, as with any flop.
+  task automatic march_timing(Frame f, int release_cycles);
+    realtime request, first_edge;
+    while (f.exec_time == 0 && !f.lost) @(negedge clk_core);
+    if (f.lost) return;
+    request = f.exec_time + RING_PERIOD / 2.0;
+    while ($realtime < request) @(negedge clk_core);
+    first_edge = core_rise > request + 0.0005 ? core_rise : core_rise + core_period;
+    march_time = first_edge + 4 * core_period;
+    if (release_cycles != NO_RELEASE) meas_hold_until = march_time + release_cycles * core_period;
+  endtask
+
+  // Write CTRL.BIST_START, and let the output take words again from a given
+  // cycle of the march when the caller holds it.
+  task automatic march_start(int release_cycles = NO_RELEASE);
+    Frame f = make_frame(1, 16'h0001, 32'h3, 0);
+    fork
+      march_timing(f, release_cycles);
+    join_none
+    ring_send(f);
+    if (f.lost || f.back[19] != 1) fail($sformatf("BIST_START write status %0d", f.lost ? 8'hFF : f.back[19]));
+  endtask
+
+  // Stop taking words, and give back the word that then waits on meas_data.
+  task automatic hold_output(output bit [63:0] word);
+    meas_hold_until = 1.0e15;
+    wait_core(2);
+    while (meas_valid !== 1'b1) wait_core(1);
+    word = meas_data;
+  endtask
+
+  // aid_ready falls with the stop, which shows cycle 0 at the ports while no
+  // aiding message is on offer.
+  task automatic watch_aid_stop();
+    logic ready_before, ready_at;
+    while (march_time == 0 || $realtime < march_time - core_period) @(negedge clk_core);
+    ready_before = aid_ready;
+    @(negedge clk_core);
+    ready_at = aid_ready;
+    if (ready_before !== 1'b1 || ready_at !== 1'b0)
+      fail($sformatf("aid_ready %b in cycle -1 and %b in cycle 0 of the march, expected 1 and 0", ready_before, ready_at));
+  endtask
+
+  // The held word leaves alone and unchanged, in the cycle in which ready rises.
+  function automatic void check_march_word(bit [63:0] held, string what);
+    int cycle = int'((march_move_time - march_time) / core_period - 0.5);
+    int release_cycle = $rtoi((meas_hold_until - march_time) / core_period + 0.5);
+    if (march_moves != 1)
+      fail($sformatf("%s: %0d words moved after the march started, expected the held word alone", what, march_moves));
+    else if (march_word !== held)
+      fail($sformatf("%s: word %h was on meas_data at the start of the march, held %h", what, march_word, held));
+    else if (cycle != release_cycle)
+      fail($sformatf("%s: the held word moved in cycle %0d of the march, ready rose in cycle %0d", what, cycle,
+                     release_cycle));
+    else
+      $display("  %s: the held word %h moved in cycle %0d of the march", what, held, cycle);
+  endfunction
+
+  // With ready high from cycle -1 the held word leaves before the stop, and
+  // the next word of the record, loaded by the same edge that stops the
+  // output, leaves alone in cycle 0.
+  function automatic void check_march_next(bit [63:0] held, string what);
+    int cycle = int'((march_move_time - march_time) / core_period - 0.5);
+    if (march_moves != 1 || !march_word_valid)
+      fail($sformatf("%s: %0d words moved after the march started, expected the next word alone", what, march_moves));
+    else if (march_word === held)
+      fail($sformatf("%s: the held word %h was still on meas_data in cycle 0", what, held));
+    else if (cycle != 0)
+      fail($sformatf("%s: the next word moved in cycle %0d of the march, expected 0", what, cycle));
+    else
+      $display("  %s: the held word left in cycle -1 and the next word %h in cycle 0", what, march_word);
+  endfunction
+
+  // Reset the core in the middle of a march, or with a word held, and start
+  // again with memories unknown to the model.
+  task automatic reset_core_held();
+    smp_run = 0;
+    #1;
+    rst_core_n = 0;
+    #200;
+    rst_core_n = 1;
+    wait_core(40);
+    model.core_reset();
+    model.forget_memories();
+    smp_sent = 0;
+    smp_total = 0;
+    last_epoch_count = -1;
+    meas_hold_until = 0;
+  endtask
+
+  // Send samples and an epoch, and hold the output once a record is leaving.
+  task automatic hold_record_word(output bit [63:0] held);
+    int words = meas_words;
+    meas_ready_percent = 100;
+    add_random_samples(EPOCH_SPACING);
+    smp_run = 1;
+    epoch_at(smp_sent + 10);
+    while (meas_words < words + 10) wait_core(1);
+    hold_output(held);
+  endtask
+
+  // Take words at random for a while once the held word has left, so that a
+  // word that follows it during the march would be seen.
+  task automatic ready_at_random();
+    while (march_moves == 0 && $realtime < meas_hold_until + 100 * core_period) wait_core(1);
+    meas_ready_percent = 50;
+    wait_core(600);
+    meas_ready_percent = 100;
+  endtask
+
+  // After a core reset that withdrew a held word, no word leaves until the
+  // next record, which then arrives whole.
+  task automatic check_after_held_reset(string what);
+    int words = meas_words, records = records_checked;
+    meas_ready_percent = 50;
+    wait_core(400);
+    if (meas_words != words) fail($sformatf("%s: %0d words left after the core reset", what, meas_words - words));
+    add_random_samples(EPOCH_SPACING);
+    smp_run = 1;
+    epoch_at(smp_sent + 10);
+    wait_records(records + 1);
+    meas_ready_percent = 100;
+    $display("  %s: no word until the next record, which arrived whole", what);
+  endtask
+
   // Run the memory test and reset the core, so that every SRAM word reads
   // zero. A test whose loops run from power-up needs this, because moment
   // words and weight-table entries that were never written read unknown in
@@ -688,7 +854,7 @@
   task automatic clear_memories();
     logic [31:0] status;
     realtime start = $realtime;
-    ring_write(16'h0001, 32'h3, -2);
+    march_start();
     do begin
       repeat (40) @(negedge clk_ring);
       ring_read_raw(16'h0002, status);
@@ -1968,11 +2134,14 @@
   endtask
 
   task automatic test_bist();
+    localparam int HOLD_CYCLES = 4000;
     logic [31:0] status;
     logic [14:0] expected;
     bit [31:0] drops;
+    bit [63:0] held;
     realtime start;
-    int sent_before, cycles;
+    int sent_before, cycles, words;
+    Frame pause_frame;
     expected = expected_bist_fails();
     if ($isunknown(expected)) fail("+sram_fault_at names no SRAM");
     start_run();
@@ -1989,13 +2158,21 @@
       $display("bist: faulty SRAM model, expecting fail bits %b", expected);
     end
 
-    // start the march, in mid-traffic with the record still leaving when no fault is injected
-    ring_write(16'h0001, 32'h3, -2);
+    // Start the march in mid-record when no fault is injected. A word then
+    // waits on meas_data with meas_ready low from before the start until
+    // well after the march of the output FIFO.
+    if (expected == 0) begin
+      hold_output(held);
+      wait_core(300);
+      fork
+        watch_aid_stop();
+      join_none
+    end
+    march_start(expected == 0 ? HOLD_CYCLES : NO_RELEASE);
     start = $realtime;
     fork
       bist_bank_access(start);
     join_none
-    meas_forbidden = 1;
     sent_before = smp_total;
     do begin
       repeat (40) @(negedge clk_ring);
@@ -2013,6 +2190,7 @@
     if (drops != 0)
       fail($sformatf("SMP_DROPS %0d while the fan-out was stopped (%0d samples sent)", drops, smp_total - sent_before));
     if (expected != 0) return;
+    check_march_word(held, "word held across the start of the march");
 
     // core reset, then tracking from cleared memories
     smp_run = 0;
@@ -2022,7 +2200,6 @@
     #200;
     rst_core_n = 1;
     wait_core(40);
-    meas_forbidden = 0;
     model.core_reset();
     model.bist_clear();
     smp_sent = 0;
@@ -2037,6 +2214,60 @@
     for (int k = 0; k < 3; k++) epoch_at(200 + k * EPOCH_SPACING);
     wait_samples_sent(pass_end(200 + 2 * EPOCH_SPACING));
     wait_records(3);
+
+    // Start a second march while a fourth record leaves, with meas_ready
+    // rising in cycle 0, and reset the core during the march of the top's
+    // SRAMs. The loop pass that the stop cut leaves the banks' memories
+    // unknown to the model.
+    epoch_at(smp_sent + 10);
+    words = meas_words;
+    wait (meas_words >= words + 10);
+    hold_output(held);
+    fork
+      watch_aid_stop();
+    join_none
+    march_start(0);
+    wait_core(400);
+    check_march_word(held, "word released in cycle 0 of the march");
+    reset_core_held();
+
+    // meas_ready rises one cycle before the stop, then one cycle after it,
+    // and takes words at random once the held word has left
+    hold_record_word(held);
+    march_start(-1);
+    ready_at_random();
+    check_march_next(held, "ready from cycle -1 of the march");
+    reset_core_held();
+    hold_record_word(held);
+    march_start(1);
+    ready_at_random();
+    check_march_word(held, "word released in cycle 1 of the march");
+    reset_core_held();
+
+    // a core reset with the word still held, before any march and during one
+    hold_record_word(held);
+    wait_core(200);
+    reset_core_held();
+    check_after_held_reset("core reset with a word held");
+    hold_record_word(held);
+    march_start();
+    wait_core(600);
+    reset_core_held();
+    check_after_held_reset("core reset in the march with a word held");
+
+    // a pause with the word held, and BIST_START written while it runs
+    hold_record_word(held);
+    pause_frame = pause_request(2400);
+    pause_cuts.push_back(pause_written.size() - 1);
+    smp_run = 0;
+    ring_pending.push_back(pause_frame);
+    frame_wait(pause_frame, "pause with a word held");
+    wait_core(100);
+    if (meas_valid !== 1'b1 || meas_data !== held) fail("the held word left meas_data during the pause");
+    march_start(200);
+    ready_at_random();
+    check_march_word(held, "word held through a pause and BIST_START");
+    reset_core_held();
   endtask
 
   // Send a context write that reaches the bank between the epoch sample and
@@ -2186,7 +2417,7 @@
     aid_to_model = 1;
     aid_gap_percent = 0;
     meas_ready_percent = 100;
-    meas_forbidden = 0;
+    meas_hold_until = 0;
     phase_mode = 0;
     phase_drops = 0;
     check_drop_field = 1;
@@ -2438,7 +2669,7 @@
   int pause_leads [$] = '{56, 36, 20};
   int pause_epoch_lengths [$] = '{33, 13, 34, 8, 32, 40, 34, 31, 3};
   int pause_written [$];
-  int pause_cut = -1;
+  int pause_cuts [$];
   int pause_count = 0;
   int pause_idle_checks = 0;
   int pause_aid_waits = 0;
@@ -2593,7 +2824,7 @@
     logic [31:0] status;
     realtime start;
     int cycles;
-    pause_cut = pause_written.size() - 1;
+    pause_cuts.push_back(pause_written.size() - 1);
     ring_pending.push_back(f);
     frame_wait(f, "pause before the memory test");
     pause_expect_left(f, CYCLES, "pause before the memory test");
@@ -2605,7 +2836,7 @@
     ring_write(PAUSE_ADDR, 0, -2);
     pause_expect_left(f, CYCLES, "after a write of 0");
 
-    ring_write(16'h0001, 32'h3, -2);
+    march_start();
     start = $realtime;
     ring_expect(PAUSE_ADDR, 0, "BIST_PAUSE once BIST_START has ended the pause");
     ring_read_raw(16'h0002, status);
--- a/tb/pause_monitor.sv
+++ b/tb/pause_monitor.sv
@@ -88,7 +88,7 @@
         lengths = {lengths, $sformatf(" %0d", length)};
         if (index >= l2trk_tb.pause_written.size()) begin
           fault($sformatf("pause of %0d cycles at the banks without a BIST_PAUSE write", length));
-        end else if (l2trk_tb.pause_cut == index) begin
+        end else if (index inside {l2trk_tb.pause_cuts}) begin
           cut++;
           if (length > l2trk_tb.pause_written[index])
             fault($sformatf("pause ended by BIST_START lasted %0d cycles, %0d written", length, l2trk_tb.pause_written[index]));
--- a/tb/unit/meas_tb.sv
+++ b/tb/unit/meas_tb.sv
@@ -124,9 +124,9 @@
       $display("FAIL word changed or vanished before it moved");
       errors <= errors + 1;
     end
-    held_valid <= meas_valid & ~meas_ready & ~bist_stop;
+    held_valid <= meas_valid & ~meas_ready;
     held_data <= meas_data;
-    if (meas_valid && bist_stop && $past(bist_stop)) begin
+    if (meas_valid && bist_stop && $past(bist_stop) && !($past(meas_valid) && !$past(meas_ready))) begin
       $display("FAIL word shown while BIST runs");
       errors <= errors + 1;
     end
