--- a/tb/mbe_tb.sv
+++ b/tb/mbe_tb.sv
@@ -43,6 +43,9 @@ module mbe_tb;
   localparam int MBIST_START_EDGE = 4;
   localparam int MBIST_DONE_EDGE = 22536;
   localparam int MBIST_TEST_EDGES = MBIST_DONE_EDGE - MBIST_START_EDGE;
+  localparam int MBIST_LONE_START_EDGE = 5;
+  localparam int MBIST_AGAIN_START_EDGE = 3;
+  localparam int MBIST_MARK_START_EDGE = 50;
   localparam int MBIST_DRAIN_EDGE = 2;
   localparam int MBIST_FALL_EDGE = 2;
   localparam int MBIST_WAIT_LIMIT = 60000;
@@ -51,6 +54,7 @@ module mbe_tb;
   localparam logic [31:0] MBIST_IDLE = 32'h0;
   localparam logic [31:0] MBIST_PASSED = 32'h100;
   localparam logic [31:0] MBIST_BUSY = 32'h200;
+  localparam logic [31:0] MBIST_BUSY_DONE = 32'h300;
 
   // register map
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -58,7 +62,7 @@ module mbe_tb;
   localparam logic [7:0] ADDRESS_STATUS = 8'h08;
   localparam logic [7:0] ADDRESS_STALL_COUNT = 8'h18;
   localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h1C;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_4503;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_4504;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -257,7 +261,7 @@ module mbe_tb;
   bit out_of_reset;
 
   // memory test: the sampled edges of mbist_run and of the pins, and the
-  // input stop as the specification defines it from the pixel parity
+  // input stop
   bit mbist_requested;
   bit mbist_armed;
   longint mbist_rise_cycle;
@@ -265,7 +269,6 @@ module mbe_tb;
   longint mbist_done_cycle;
   longint mbist_late_end;
   logic mbist_fail_held;
-  bit input_next_odd;
   bit input_stop_due;
   bit input_stop_broken;
   longint input_stop_cycle;
@@ -860,14 +863,11 @@ module mbe_tb;
     end
   end
 
-  // Input stop of a memory test. From edge R + 3 on, the input stops at the
-  // first edge after which the next pixel is even, and s_axis_tready stays
-  // low until the core reset.
+  // Input stop of a memory test. The input stops at edge R + 3, whatever
+  // the parity of the last accepted pixel, and s_axis_tready stays low until
+  // the core reset.
   always @(clk_sampled) begin
-    bit transfer;
-    transfer = seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b1;
     if (!seen_rst_n && core_low_run >= 2) begin
-      input_next_odd = 0;
       input_stop_due = 0;
       input_stop_broken = 0;
       input_stop_cycle = -1;
@@ -878,9 +878,7 @@ module mbe_tb;
                        input_stop_cycle - mbist_rise_cycle));
         input_stop_broken = 1;
       end
-      if (transfer)
-        input_next_odd = seen_s_axis_tuser[0] === 1'b1 || !input_next_odd;
-      if (mbist_armed && !input_stop_due && cycle >= mbist_rise_cycle + MBIST_STOP_EDGE && !input_next_odd) begin
+      if (mbist_armed && !input_stop_due && cycle >= mbist_rise_cycle + MBIST_STOP_EDGE) begin
         input_stop_due = 1;
         input_stop_cycle = cycle;
       end
@@ -1552,9 +1550,15 @@ module mbe_tb;
 
   // Waits for the end of a test requested at edge rise with video in flight,
   // then checks the input stop, that the output of every accepted pixel left
-  // before the test started at S, and the result.
-  task automatic mbist_drain_checks(input int record, input int serial, input longint rise, input string what);
+  // before the test started at S, and the result. A lone even pixel last at
+  // the stop leaves no output. With output_last set, the last kept pixel
+  // gives an output word, so the output buffer is the last part of the
+  // engine to empty and the test starts at the edge after that word's
+  // transfer.
+  task automatic mbist_drain_checks(input int record, input int serial, input longint rise, input bit output_last,
+                                    input string what);
     int accepted;
+    int kept;
     int want;
     longint start;
     while (mbist_done_cycle < 0 && cycle < rise + MBIST_WAIT_LIMIT) begin
@@ -1562,9 +1566,13 @@ module mbe_tb;
       mbist_status_during(what);
     end
     accepted = stream_position;
-    want = outputs_before(record, accepted - 1);
+    kept = accepted % 2 == 0 ? accepted : accepted - 1;
+    want = outputs_before(record, kept - 1);
     start = mbist_done_cycle - MBIST_TEST_EDGES;
-    $display("%s: %0d pixels accepted in all", what, accepted);
+    if (kept == accepted)
+      $display("%s: %0d pixels accepted in all", what, accepted);
+    else
+      $display("%s: %0d pixels accepted in all, the last of them a lone even pixel", what, accepted);
     if (input_stop_due)
       $display("%s: input stopped at edge R + %0d", what, input_stop_cycle - rise);
     if (mbist_done_cycle >= 0)
@@ -1576,13 +1584,14 @@ module mbe_tb;
       fail($sformatf("%s: mbist_done at R + %0d, so the test started before R + %0d", what, mbist_done_cycle - rise,
                      MBIST_START_EDGE));
     if (!input_stop_due)
-      fail($sformatf("%s: the input did not stop at a pixel pair", what));
+      fail($sformatf("%s: the input did not stop at edge R + %0d", what, MBIST_STOP_EDGE));
     else if (mbist_done_cycle >= 0 && start <= input_stop_cycle)
       fail($sformatf("%s: the test started before the input stopped", what));
     if (mbist_done_cycle >= 0 && last_mvalid_cycle >= start)
       fail($sformatf("%s: m_axis_tvalid high at edge S + %0d", what, last_mvalid_cycle - start));
-    if (accepted % 2 != 0)
-      fail($sformatf("%s: input stopped after %0d pixels, an even column last", what, accepted));
+    if (output_last && mbist_done_cycle >= 0 && start != last_output_cycle + 1)
+      fail($sformatf("%s: test started at edge R + %0d, not at the edge after the last output transfer at R + %0d",
+                     what, start - rise, last_output_cycle - rise));
     if (outputs_seen[serial] != want)
       fail($sformatf("%s: %0d output words of the %0d accepted pixels, expected %0d", what, outputs_seen[serial],
                      accepted, want));
@@ -1590,10 +1599,10 @@ module mbe_tb;
 
   // A test requested in mid-line while the output buffer holds a word that
   // the sink refuses and the input waits behind it. No transfer may be cut,
-  // the input stops at a pixel pair, and every output of the accepted pixels
-  // leaves before the test. The output is held from input pixel hold_from,
-  // whose parity decides whether the input stops at once or only after the
-  // odd pixel that completes its pair.
+  // the input stops at edge R + 3, and every output of the accepted pixels
+  // but a lone even one leaves before the test. The output is held from
+  // input pixel hold_from, whose parity decides whether a complete pair or a
+  // lone even pixel is last when the input stops.
   task automatic memory_test_in_flight(input int record, input int hold_from);
     int serial;
     longint rise;
@@ -1623,7 +1632,7 @@ module mbe_tb;
         repeat (300) @(clk_sampled);
         mbist_status_during("memory test behind a held output");
         ready_mode = READY_RANDOM;
-        mbist_drain_checks(record, serial, rise, "memory test in flight");
+        mbist_drain_checks(record, serial, rise, 1, "memory test in flight");
         ready_mode = READY_ALWAYS;
         mbist_finish("memory test in flight");
       end
@@ -1662,7 +1671,7 @@ module mbe_tb;
           @(clk_sampled);
         while (seen_mbist_run !== 1'b1);
         rise = cycle;
-        mbist_drain_checks(record, serial, rise, "memory test at a field mark");
+        mbist_drain_checks(record, serial, rise, 0, "memory test at a field mark");
 
         // In a steady stream the engine takes the field's last pixel at the
         // edge after its transfer, the marked pixel 68 edges later and its
@@ -1997,6 +2006,262 @@ module mbe_tb;
     mbist_video(record, WHAT);
   endtask
 
+  // pixels first to last of a record, one a cycle where the input takes them
+  task automatic send_pixels(input int record, input int first, input int last);
+    for (int i = first; i <= last; i++) begin
+      drive_s_axis_tvalid = 1'b1;
+      drive_s_axis_tdata = case_data[input_base[record] + i][31:0];
+      drive_s_axis_tuser = case_data[input_base[record] + i][35:34];
+      do
+        @(clk_sampled);
+      while (seen_s_axis_tready !== 1'b1);
+      stream_position = i + 1;
+    end
+    drive_s_axis_tvalid = 1'b0;
+  endtask
+
+  // pixel index of a record offered for edge target alone, which must take it
+  task automatic send_pixel_at(input int record, input int index, input longint target, input string what);
+    if (cycle >= target - 1)
+      fail($sformatf("%s: pixel %0d due at edge %0d, now %0d", what, index, target, cycle));
+    wait_cycle(target - 1);
+    drive_s_axis_tvalid = 1'b1;
+    drive_s_axis_tdata = case_data[input_base[record] + index][31:0];
+    drive_s_axis_tuser = case_data[input_base[record] + index][35:34];
+    @(clk_sampled);
+    if (seen_s_axis_tready !== 1'b1)
+      fail($sformatf("%s: pixel %0d not taken at its edge", what, index));
+    else
+      stream_position = index + 1;
+    drive_s_axis_tvalid = 1'b0;
+  endtask
+
+  // After a core reset, a field of the record up to pixel last, with every
+  // output of its complete pairs taken, so that the engine is empty but for
+  // a lone even pixel last
+  task automatic lone_setup(input int record, input int last, output int serial, input string what);
+    int want;
+    judge_throughput();
+    wait_idle();
+    apply_reset(RESET_CORE, RESET_CYCLES);
+    wait_reset_over();
+    repeat (20) @(clk_sampled);
+    commit_set(record_set[record]);
+    serial = expect_field(record, 0);
+    send_pixels(record, 0, last);
+    want = outputs_before(record, last % 2 == 0 ? last - 1 : last);
+    repeat (3000) begin
+      if (outputs_seen[serial] >= want)
+        break;
+      @(clk_sampled);
+    end
+    if (outputs_seen[serial] != want)
+      fail($sformatf("%s: %0d output words of the first %0d pixels, expected %0d", what, outputs_seen[serial],
+                     last + 1, want));
+    repeat (50) @(clk_sampled);
+    if (seen_s_axis_tready !== 1'b1 || seen_m_axis_tvalid !== 1'b0)
+      fail({what, ": the input is not open or the output not empty before the test"});
+  endtask
+
+  // the end of a test that starts at edge start, the output of the pixels up
+  // to index kept and nothing of a lone pixel behind it
+  task automatic lone_result(input int record, input int serial, input int kept, input longint rise,
+                             input longint start, input string what);
+    int want;
+    mbist_wait_until(start + MBIST_TEST_EDGES + 2, what);
+    if (mbist_done_cycle < 0)
+      fail($sformatf("%s: mbist_done still low after edge R + %0d", what, start + MBIST_TEST_EDGES - rise));
+    else if (mbist_done_cycle != start + MBIST_TEST_EDGES)
+      fail($sformatf("%s: mbist_done rose at edge R + %0d, expected R + %0d", what, mbist_done_cycle - rise,
+                     start + MBIST_TEST_EDGES - rise));
+    else if (mbist_fail_held !== 1'b0)
+      fail($sformatf("%s: mbist_fail high after a test of fault-free memories", what));
+    else
+      $display("%s: test from edge R + %0d, mbist_done at R + %0d", what, start - rise, mbist_done_cycle - rise);
+    want = outputs_before(record, kept);
+    if (outputs_seen[serial] != want)
+      fail($sformatf("%s: %0d output words, expected %0d for the pixels up to %0d", what, outputs_seen[serial], want,
+                     kept));
+    if (last_mvalid_cycle >= start)
+      fail($sformatf("%s: m_axis_tvalid high at edge S + %0d", what, last_mvalid_cycle - start));
+  endtask
+
+  // An even pixel of the record waits in the pair stage and no partner is
+  // ever offered. The input stops at R + 3, the pixel is dropped at R + 4,
+  // and the test starts at R + 5. A second test then follows without a core
+  // reset, and starts at its own R + 3, with the stop flag still set and
+  // DONE kept until its start. A commit written while the pixel waits must
+  // survive the drop and the core reset and be taken by the next field
+  // mark, that of record committed.
+  task automatic memory_test_no_partner(input int record, input int last, input int committed);
+    localparam string WHAT = "memory test with an even pixel and no partner";
+    localparam string AGAIN = "second memory test without a core reset";
+    int serial;
+    longint rise;
+    longint fall;
+    lone_setup(record, last, serial, WHAT);
+    write_set(record_set[committed]);
+    commit(record_set[committed]);
+    rise = ctl_aligned(cycle + 2, 0);
+    mbist_run_at(rise, 1'b1, WHAT);
+    wait_cycle(rise + MBIST_STOP_EDGE + 1);
+    if (input_stop_cycle != rise + MBIST_STOP_EDGE)
+      fail($sformatf("%s: input stopped at edge R + %0d, expected R + %0d", WHAT, input_stop_cycle - rise,
+                     MBIST_STOP_EDGE));
+    lone_result(record, serial, last - 1, rise, rise + MBIST_LONE_START_EDGE, WHAT);
+
+    repeat (100) @(clk_sampled);
+    fall = cycle + 2;
+    mbist_run_at(fall, 1'b0, WHAT);
+    wait_cycle(fall + MBIST_FALL_EDGE + 2);
+    if (mbist_requested)
+      fail({WHAT, ": the memory test pins did not return to idle"});
+    read_expect(ADDRESS_MBIST_STATUS, MBIST_PASSED, OKAY, {WHAT, ": DONE kept after mbist_run falls"});
+    rise = ctl_aligned(cycle + 2, MBIST_AGAIN_START_EDGE);
+    fork
+      read_status_at(rise + MBIST_AGAIN_START_EDGE, MBIST_BUSY_DONE, {AGAIN, ": at edge R + 3"});
+      mbist_run_at(rise, 1'b1, AGAIN);
+    join
+    if (seen_s_axis_tready !== 1'b0)
+      fail({AGAIN, ": s_axis_tready high"});
+    lone_result(record, serial, last - 1, rise, rise + MBIST_AGAIN_START_EDGE, AGAIN);
+    mbist_finish(AGAIN);
+    if (outcome[serial] != OUTCOME_CUT)
+      fail($sformatf("%s: field output %s", WHAT, outcome_name(outcome[serial])));
+
+    read_expect(ADDRESS_CONTROL, 32'h1, OKAY, {WHAT, ": commit still pending after the tests and the core reset"});
+    serial = expect_field(committed, 0);
+    send_record(committed, GAPS_NONE);
+    wait_field(serial);
+    if (outcome[serial] != OUTCOME_PRIMARY)
+      fail($sformatf("%s: field after the core reset with the pending commit: output %s", WHAT,
+                     outcome_name(outcome[serial])));
+    read_expect(ADDRESS_CONTROL, 32'h0, OKAY, {WHAT, ": commit taken by the field after the core reset"});
+  endtask
+
+  // The last pixel of the record is taken at the stop edge R + 3. An even
+  // pixel there is taken into the pair stage at R + 4 and dropped at R + 5,
+  // so the test starts at R + 6. An odd partner of a waiting even pixel
+  // completes the pair, both give output, and the test starts at the edge
+  // after the last output transfer.
+  task automatic memory_test_at_stop_edge(input int record, input int last);
+    string what;
+    int serial;
+    longint rise;
+    longint start;
+    bit partner;
+    partner = last % 2 == 1;
+    what = partner ? "memory test with the partner taken at the stop edge"
+                   : "memory test with an even pixel taken at the stop edge";
+    lone_setup(record, last - 1, serial, what);
+    rise = ctl_aligned(cycle + 2, 0);
+    mbist_run_at(rise, 1'b1, what);
+    send_pixel_at(record, last, rise + MBIST_STOP_EDGE, what);
+    @(clk_sampled);
+    if (seen_s_axis_tready !== 1'b0 || input_stop_cycle != rise + MBIST_STOP_EDGE)
+      fail({what, ": s_axis_tready not low after edge R + 3"});
+    if (partner) begin
+      while (mbist_done_cycle < 0 && cycle < rise + MBIST_WAIT_LIMIT) begin
+        repeat (2000) @(clk_sampled);
+        mbist_status_during(what);
+      end
+      start = mbist_done_cycle < 0 ? rise + MBIST_WAIT_LIMIT : mbist_done_cycle - MBIST_TEST_EDGES;
+      if (mbist_done_cycle >= 0 && start != last_output_cycle + 1)
+        fail($sformatf("%s: test started at edge R + %0d, not at the edge after the last output transfer at R + %0d",
+                       what, start - rise, last_output_cycle - rise));
+      lone_result(record, serial, last, rise, start, what);
+    end else begin
+      lone_result(record, serial, last - 1, rise, rise + MBIST_LONE_START_EDGE + 1, what);
+    end
+    mbist_finish(what);
+    if (outcome[serial] != OUTCOME_CUT)
+      fail($sformatf("%s: field output %s", what, outcome_name(outcome[serial])));
+    mbist_video(record, what);
+  endtask
+
+  // An even pixel waits in the pair stage, and the marked first pixel of the
+  // next field is taken at the stop edge R + 3. With the marked pixel at the
+  // head of the input buffer the stop does not drop the even pixel. It stays
+  // to the drain of the early field mark, which drops it at R + 5, so the
+  // setup begins at R + 6. The marked pixel is taken 42 edges after that,
+  // 68 less the 26 edges of a drain (interface description, Rate and
+  // latency), and is then a lone even pixel itself, dropped at R + 49, and
+  // the test starts at R + 50.
+  task automatic memory_test_mark_at_stop(input int record, input int last, input int marked);
+    localparam string WHAT = "memory test with an early field mark taken at the stop edge";
+    int serial;
+    longint rise;
+    lone_setup(record, last, serial, WHAT);
+    rise = ctl_aligned(cycle + 2, 0);
+    mbist_run_at(rise, 1'b1, WHAT);
+    send_pixel_at(marked, 0, rise + MBIST_STOP_EDGE, WHAT);
+    @(clk_sampled);
+    if (seen_s_axis_tready !== 1'b0 || input_stop_cycle != rise + MBIST_STOP_EDGE)
+      fail({WHAT, ": s_axis_tready not low after edge R + 3"});
+    lone_result(record, serial, last - 1, rise, rise + MBIST_MARK_START_EDGE, WHAT);
+    read_expect(ADDRESS_STATUS, 32'h4, OKAY, {WHAT, ": EARLY_MARK"});
+    mbist_finish(WHAT);
+    if (outcome[serial] != OUTCOME_CUT)
+      fail($sformatf("%s: field output %s", WHAT, outcome_name(outcome[serial])));
+    mbist_video(record, WHAT);
+  endtask
+
+  // mbist_run falls around the start of a test that waits for a lone even
+  // pixel to be dropped, S = R + 5. Sampled low first at F = S - 1, the
+  // latest fall that still lets the test start at F + 1; at F = S - 2 the
+  // sequencer is back in idle at S and no test is made. A read at F + 3
+  // tells the two apart. Without a test, the input stays stopped, the pins
+  // stay low and no macro may be enabled until the core reset.
+  task automatic memory_test_fall_at_start(input int record, input int last, input bit starts);
+    string what;
+    int serial;
+    longint rise;
+    longint fall;
+    what = starts ? "memory test with mbist_run falling at S - 1" : "memory test with mbist_run falling at S - 2";
+    lone_setup(record, last, serial, what);
+    fall = starts ? MBIST_LONE_START_EDGE - 1 : MBIST_LONE_START_EDGE - 2;
+    rise = ctl_aligned(cycle + 2, fall + 3);
+    fall += rise;
+    if (starts)
+      mbist_late_end = rise + MBIST_LONE_START_EDGE + MBIST_TEST_EDGES;
+    fork
+      read_status_at(fall + 3, starts ? MBIST_BUSY : MBIST_IDLE, {what, ": at edge F + 3"});
+      begin
+        mbist_run_at(rise, 1'b1, what);
+        mbist_run_at(fall, 1'b0, what);
+      end
+    join
+    if (input_stop_cycle != rise + MBIST_STOP_EDGE)
+      fail($sformatf("%s: input stopped at edge R + %0d, expected R + %0d", what, input_stop_cycle - rise,
+                     MBIST_STOP_EDGE));
+    if (starts) begin
+      lone_result(record, serial, last - 1, rise, rise + MBIST_LONE_START_EDGE, what);
+      repeat (2) @(clk_sampled);
+      if (mbist_requested)
+        fail({what, ": mbist_done did not fall at the edge after the end"});
+      mbist_finish(what);
+    end else begin
+      macros_quiet = 1;
+      repeat (MBIST_QUIET_CYCLES) @(clk_sampled);
+      if (mbist_done_cycle >= 0 || mbist_requested)
+        fail({what, ": a test was made after mbist_run fell"});
+      if (outputs_seen[serial] != outputs_before(record, last - 1))
+        fail($sformatf("%s: %0d output words, expected %0d", what, outputs_seen[serial],
+                       outputs_before(record, last - 1)));
+      read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS without a test"});
+      $display("%s: no test, input stopped at edge R + %0d, %0d output words", what, input_stop_cycle - rise,
+               outputs_seen[serial]);
+      apply_reset(RESET_CORE, RESET_CYCLES);
+      wait_reset_over();
+      repeat (20) @(clk_sampled);
+      macros_quiet = 0;
+      read_expect(ADDRESS_MBIST_STATUS, MBIST_IDLE, OKAY, {what, ": MBIST_STATUS after the core reset"});
+    end
+    if (outcome[serial] != OUTCOME_CUT)
+      fail($sformatf("%s: field output %s", what, outcome_name(outcome[serial])));
+    mbist_video(record, what);
+  endtask
+
   // runs
   task automatic test_plain(input int gaps, input bit measure);
     run_records(0, record_count - 1, gaps, measure);
@@ -2988,7 +3253,6 @@ module mbe_tb;
     mbist_done_cycle = -1;
     mbist_late_end = -1;
     mbist_fail_held = 1'b0;
-    input_next_odd = 0;
     input_stop_due = 0;
     input_stop_broken = 0;
     input_stop_cycle = -1;
@@ -3074,7 +3338,12 @@ module mbe_tb;
     case (test_name)
       "workload": test_plain(GAPS_NONE, 1);
       "octants", "rising", "lengths", "edges", "linestart": test_plain(GAPS_NONE, 0);
-      "chroma": test_plain(GAPS_PAIRS, 0);
+      "chroma": begin
+        test_plain(GAPS_PAIRS, 0);
+        memory_test_at_stop_edge(0, 201);
+        memory_test_at_stop_edge(0, 200);
+        end_checks(32'h0);
+      end
       "stalls": begin
         ready_mode = READY_RANDOM;
         run_records(0, record_count - 1, GAPS_RANDOM, 0);
@@ -3088,6 +3357,8 @@ module mbe_tb;
         test_registers();
         memory_test_idle(0);
         memory_test_fall(0);
+        memory_test_fall_at_start(0, 40, 1);
+        memory_test_fall_at_start(0, 40, 0);
         end_checks(32'h0);
       end
       "resets": begin
@@ -3101,6 +3372,8 @@ module mbe_tb;
         test_fieldmarks();
         memory_test_at_mark(9);
         memory_test_abort(9, 301);
+        memory_test_no_partner(9, 200, 8);
+        memory_test_mark_at_stop(9, 200, 8);
         end_checks(32'h0);
       end
       default: fail({"unknown test ", test_name});
--- a/tests/mbist/mbe_mbist_tb.sv
+++ b/tests/mbist/mbe_mbist_tb.sv
@@ -20,7 +20,7 @@ module mbe_mbist_tb;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h1C;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_4503;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_4504;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int STATUS_DONE = 8;
--- a/tests/xcheck/mbe_xcheck_tb.sv
+++ b/tests/xcheck/mbe_xcheck_tb.sv
@@ -217,7 +217,7 @@ module mbe_xcheck_tb;
     data = s_axil_rdata;
     reads_done++;
     $display("XCHECK NOTE read 0x%h: %h, response %b", address, data, s_axil_rresp);
-    if (address == 8'h00 && data !== 32'h4D42_4503) begin
+    if (address == 8'h00 && data !== 32'h4D42_4504) begin
       errors++;
       $display("XCHECK ERROR cycle %0d: ID reads %h", cycle, data);
     end
