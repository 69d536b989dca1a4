diff -ruN a/tb/mbe_tb.sv b/tb/mbe_tb.sv
--- a/tb/mbe_tb.sv	2026-12-23 06:27:40.834292775 +0000
+++ b/tb/mbe_tb.sv	2026-12-23 06:53:32.312621852 +0000
@@ -31,11 +31,16 @@
   localparam int RESET_BOTH = 3;
   localparam int RESET_CYCLES = 8;
 
+  localparam int STALL_LIMIT = 24'hFF_FFFF;
+  localparam int STALL_HISTORY = 16;
+  localparam int MARK_BURST = 260;
+
   // register map
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS = 8'h08;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_4501;
+  localparam logic [7:0] ADDRESS_STALL_COUNT = 8'h18;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_4502;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -52,7 +57,7 @@
     32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
     32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF};
   localparam logic [7:0] UNMAPPED [10] = '{
-    8'h18, 8'h1C, 8'h38, 8'h3C, 8'h58, 8'h5C, 8'h60, 8'h80, 8'hFC, 8'h0D};
+    8'h1A, 8'h1C, 8'h38, 8'h3C, 8'h58, 8'h5C, 8'h60, 8'h80, 8'hFC, 8'h0D};
 
   // ports
   logic clk;
@@ -188,12 +193,32 @@
   localparam int RNG_STREAM = 0;
   localparam int RNG_READY = 1;
   localparam int RNG_MISC = 2;
-  logic [31:0] rng [3];
+  localparam int RNG_STALL = 3;
+  logic [31:0] rng [4];
 
   // register master
   bit ctl_abort;
   int axil_reads;
   int axil_writes;
+  bit read_busy;
+  realtime read_accept_time;
+
+  // stall count taken at the input port: the running count, whether a field
+  // mark has started it, and each value of {FIELDS, STALLS} with the time of
+  // the clk edge that set it
+  int stall_running;
+  bit stall_started;
+  logic [31:0] stall_value;
+  realtime stall_times [$];
+  logic [31:0] stall_values [$];
+  int stall_updates;
+  int stall_updates_since_reset;
+  int stall_reads;
+  int stall_largest;
+  realtime stall_update_time;
+  bit stall_reader_on;
+  bit mark_read_wanted;
+  bit mark_read_armed;
 
   // reset windows
   int core_low_run;
@@ -248,6 +273,7 @@
   logic seen_rst_n;
   logic seen_s_axis_tvalid;
   logic seen_s_axis_tready;
+  logic [1:0] seen_s_axis_tuser;
   logic [31:0] seen_m_axis_tdata;
   logic [1:0] seen_m_axis_tuser;
   logic seen_m_axis_tvalid;
@@ -294,6 +320,7 @@
     seen_rst_n = rst_n;
     seen_s_axis_tvalid = s_axis_tvalid;
     seen_s_axis_tready = s_axis_tready;
+    seen_s_axis_tuser = s_axis_tuser;
     seen_m_axis_tdata = m_axis_tdata;
     seen_m_axis_tuser = m_axis_tuser;
     seen_m_axis_tvalid = m_axis_tvalid;
@@ -399,6 +426,10 @@
     finished = 1;
     $display("summary: test %s, %0d input words, %0d output words, %0d register writes, %0d reads, %0d cycles",
              test_name, input_words, output_words, axil_writes, axil_reads, cycle);
+    $display("stall count: %0d updates, %0d reads of STALL_COUNT compared, largest STALLS %0d",
+             stall_updates, stall_reads, stall_largest);
+    if (stall_reader_on && stall_reads < stall_updates)
+      fail($sformatf("STALL_COUNT read after only %0d of %0d updates", stall_reads, stall_updates));
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -626,6 +657,50 @@
     end
   end
 
+  // Stall count at the ports. The synchronized core reset clears it at the
+  // second edge that samples rst_n low, and a transfer at that edge is lost.
+  function automatic void stall_set(input logic [31:0] value);
+    stall_value = value;
+    stall_times.push_back($realtime);
+    stall_values.push_back(value);
+    if (stall_times.size() > STALL_HISTORY) begin
+      void'(stall_times.pop_front());
+      void'(stall_values.pop_front());
+    end
+  endfunction
+
+  always @(clk_sampled) begin
+    if (!seen_rst_n && core_low_run >= 2) begin
+      if (stall_started || stall_running != 0 || stall_value != 0)
+        stall_set('0);
+      stall_running = 0;
+      stall_started = 0;
+      stall_updates_since_reset = 0;
+    end else if (seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b1 && seen_s_axis_tuser[1] === 1'b1) begin
+      if (stall_started) begin
+        stall_set({stall_value[31:24] + 8'd1, 24'(stall_running)});
+        stall_updates++;
+        stall_updates_since_reset++;
+        stall_update_time = $realtime;
+        if (stall_running > stall_largest)
+          stall_largest = stall_running;
+      end
+      stall_running = 0;
+      stall_started = 1;
+    end else if (seen_s_axis_tvalid === 1'b1 && seen_s_axis_tready === 1'b0) begin
+      if (stall_running < STALL_LIMIT)
+        stall_running++;
+    end
+  end
+
+  // the value held before the edge at time t
+  function automatic logic [31:0] stall_value_before(input realtime t);
+    for (int i = stall_times.size() - 1; i >= 0; i--)
+      if (stall_times[i] < t)
+        return stall_values[i];
+    return '0;
+  endfunction
+
   always @(ctl_sampled) begin
     if (!seen_ctl_rst_n && ctl_low_run == 3) begin
       aw_count = 0;
@@ -750,29 +825,40 @@
     axil_writes++;
   endtask
 
+  // the background reader of STALL_COUNT shares the read channel with the
+  // host, so a read waits until the channel is free
   task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit done);
     done = 0;
     data = 'x;
     response = 'x;
+    while (read_busy)
+      @(ctl_sampled);
+    read_busy = 1;
     drive_s_axil_araddr = address;
     drive_s_axil_arvalid = 1'b1;
     drive_s_axil_rready = 1'b1;
     do begin
       @(ctl_sampled);
-      if (ctl_abort)
+      if (ctl_abort) begin
+        read_busy = 0;
         return;
+      end
     end while (seen_s_axil_arready !== 1'b1);
+    read_accept_time = $realtime;
     drive_s_axil_arvalid = 1'b0;
     do begin
       @(ctl_sampled);
-      if (ctl_abort)
+      if (ctl_abort) begin
+        read_busy = 0;
         return;
+      end
     end while (seen_s_axil_rvalid !== 1'b1);
     data = seen_s_axil_rdata;
     response = seen_s_axil_rresp;
     done = 1;
     axil_reads++;
+    read_busy = 0;
   endtask
 
   task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
@@ -808,6 +894,39 @@
       fail($sformatf("read of 0x%h failed, response %b", address, response));
   endtask
 
+  task automatic check_stall_count(input string what, output logic [31:0] data);
+    logic [31:0] want;
+    logic [1:0] response;
+    bit done;
+    axil_read(ADDRESS_STALL_COUNT, data, response, done);
+    if (!done) begin
+      fail($sformatf("%s: read of STALL_COUNT got no response", what));
+      return;
+    end
+    want = stall_value_before(read_accept_time);
+    stall_reads++;
+    if (response !== OKAY || data !== want)
+      fail($sformatf("%s: STALL_COUNT read %h response %b, expected %h (FIELDS %0d, STALLS %0d)",
+                     what, data, response, want, want[31:24], want[23:0]));
+  endtask
+
+  task automatic check_stalls(input string what);
+    logic [31:0] data;
+    check_stall_count(what, data);
+  endtask
+
+  // one read of STALL_COUNT at a random distance after every update
+  task automatic stall_reader();
+    int seen;
+    seen = 0;
+    forever begin
+      wait (stall_updates != seen);
+      seen = stall_updates;
+      repeat (draw(RNG_STALL, 48)) @(clk_sampled);
+      check_stalls($sformatf("update %0d", seen));
+    end
+  endtask
+
   task automatic write_set(input int s);
     for (int i = 0; i < 15; i++)
       write_expect(SHADOW_ADDRESS[i], set_value[s][i], 4'hF, OKAY, $sformatf("set %0d", s));
@@ -866,6 +985,8 @@
       end
       if (stream_abort)
         break;
+      if (mark_read_wanted && case_data[input_base[record] + i][35])
+        align_mark_read();
       drive_s_axis_tvalid = 1'b1;
       drive_s_axis_tdata = case_data[input_base[record] + i][31:0];
       drive_s_axis_tuser = case_data[input_base[record] + i][35:34];
@@ -899,6 +1020,43 @@
     stream_busy--;
   endtask
 
+  // Hold a marked pixel back and offer a read of STALL_COUNT, then offer the
+  // pixel for the ctl_clk edge that will accept the read. Both readies are
+  // register outputs, so a quarter period after an edge their ports show the
+  // values for the next edge, and with the input idle s_axis_tready cannot
+  // fall.
+  task automatic align_mark_read();
+    int tries;
+    drive_s_axis_tvalid = 1'b0;
+    tries = 0;
+    do begin
+      @(clk_sampled);
+      #(period_ns / 4.0);
+      tries++;
+    end while (!(s_axis_tready === 1'b1 && !read_busy) && tries < 64);
+    mark_read_wanted = 0;
+    mark_read_armed = 1;
+    while (!(ctl_clk === 1'b0 && s_axil_arready === 1'b1 && s_axis_tready === 1'b1) && tries < 128) begin
+      @(clk_sampled);
+      #(period_ns / 4.0);
+      tries++;
+    end
+  endtask
+
+  // single marked pixels, each a field that the next one ends early
+  task automatic send_marks(input int count);
+    for (int i = 0; i < count; i++) begin
+      drive_s_axis_tvalid = 1'b1;
+      drive_s_axis_tdata = next_random(RNG_STALL);
+      drive_s_axis_tuser = 2'b11;
+      do
+        @(clk_sampled);
+      while (seen_s_axis_tready !== 1'b1);
+    end
+    drive_s_axis_tvalid = 1'b0;
+    drive_s_axis_tuser = 2'b00;
+  endtask
+
   task automatic wait_outputs(input int serial, input int count);
     while (outcome[serial] == OUTCOME_OPEN && outputs_seen[serial] < count)
       @(clk_sampled);
@@ -1022,6 +1180,14 @@
     if (!expected_idle())
       fail("output words still expected at the end of the run");
     read_expect(ADDRESS_STATUS, status, OKAY, "status at the end of the run");
+    check_stalls("at the end of the run");
+  endtask
+
+  task automatic check_stalls_zero(input string what);
+    logic [31:0] data;
+    check_stall_count(what, data);
+    if (data !== 32'h0)
+      fail($sformatf("%s: STALL_COUNT reads %h, expected 0", what, data));
   endtask
 
   // runs
@@ -1030,8 +1196,38 @@
     end_checks(32'h0);
   endtask
 
+  // One field whose input waits behind a held output for more than 2**16
+  // cycles, so that STALLS reaches bit 16. Reads of STALL_COUNT during the
+  // hold keep the watchdog quiet. The record's set must be the active one.
+  task automatic long_stall(input int record);
+    int serial;
+    int hold;
+    hold = 32'h1_C000 + draw(RNG_STALL, 32'h3000);
+    ready_mode = READY_HELD;
+    serial = expect_field(record, 0);
+    fork
+      send_record(record, GAPS_NONE);
+      begin
+        for (int held = 0; held < hold; held += 10000) begin
+          repeat (hold - held < 10000 ? hold - held : 10000) @(clk_sampled);
+          check_stalls("during a long output hold");
+        end
+        ready_mode = READY_ALWAYS;
+      end
+    join
+    wait_field(serial);
+    serial = expect_field(record, 0);
+    send_record(record, GAPS_NONE);
+    wait_field(serial);
+    if (stall_value[23:16] == 0)
+      fail($sformatf("the long output hold of %0d cycles gave STALLS %0d, below 2**16", hold, stall_value[23:0]));
+    else
+      $display("stalls: STALLS %0d after an output hold of %0d cycles", stall_value[23:0], hold);
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
+    logic [31:0] figure;
     logic [31:0] shadow [15];
     logic [31:0] mask;
     int serial;
@@ -1044,6 +1240,7 @@
     read_expect(ADDRESS_ID, ID_VALUE, OKAY, "ID after reset");
     read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "CONTROL after reset");
     read_expect(ADDRESS_STATUS, 32'h0, OKAY, "STATUS after reset");
+    read_expect(ADDRESS_STALL_COUNT, 32'h0, OKAY, "STALL_COUNT after reset");
     check_shadow(-1, "reset value");
 
     // write and read back
@@ -1101,6 +1298,7 @@
     send_record(0, GAPS_NONE);
     wait_field(serial);
     read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "pending after the field");
+    check_stalls_zero("first field mark after reset");
     void'(expect_field(6, 0));
     send_record(6, GAPS_NONE);
     repeat (20) @(clk_sampled);
@@ -1108,6 +1306,9 @@
     serial = expect_field(7, 0);
     send_record(7, GAPS_NONE);
     wait_field(serial);
+    check_stall_count("second field mark after reset", value);
+    if (value[31:24] !== 8'd1)
+      fail($sformatf("FIELDS reads %0d after the second field mark after reset, expected 1", value[31:24]));
     read_expect(ADDRESS_STATUS, 32'hA, OKAY, "LINE_MARK after wrong line marks");
     write_expect(ADDRESS_STATUS, 32'h2, 4'hF, OKAY, "clear LATE_MARK");
     read_expect(ADDRESS_STATUS, 32'h8, OKAY, "LATE_MARK cleared alone");
@@ -1128,6 +1329,48 @@
     write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "clear all");
     read_expect(ADDRESS_STATUS, 32'h0, OKAY, "all flags cleared");
 
+    // STALL_COUNT refuses writes
+    check_stall_count("before writes to STALL_COUNT", value);
+    if (value[31:24] == 0 || value[23:0] == 0)
+      fail("STALL_COUNT holds no figure before the writes to it");
+    write_expect(ADDRESS_STALL_COUNT, ~value, 4'hF, SLVERR, "write to STALL_COUNT");
+    write_expect(ADDRESS_STALL_COUNT, 32'h0, 4'hF, SLVERR, "write of 0 to STALL_COUNT");
+    write_expect(ADDRESS_STALL_COUNT, 32'hFFFF_FFFF, 4'h5, SLVERR, "write to STALL_COUNT with two byte strobes");
+    check_stall_count("after writes to STALL_COUNT", figure);
+    if (figure !== value)
+      fail("STALL_COUNT changed by a refused write");
+
+    // FIELDS through its wrap, then a read accepted at the edge of the mark
+    // transfer that updates STALL_COUNT, which must return the update before
+    send_marks(MARK_BURST);
+    check_stalls("after a burst of field marks");
+    if (stall_updates_since_reset <= 256)
+      fail($sformatf("only %0d updates since reset, so FIELDS did not wrap", stall_updates_since_reset));
+    value = stall_value;
+    mark_read_wanted = 1;
+    mark_read_armed = 0;
+    serial = expect_field(0, 0);
+    fork
+      send_record(0, GAPS_NONE);
+      begin
+        wait (mark_read_armed);
+        mark_read_armed = 0;
+        check_stall_count("read accepted at the edge of an update", figure);
+      end
+    join
+    if (read_accept_time != stall_update_time)
+      fail("no read of STALL_COUNT was accepted at the edge of a mark transfer that updates it");
+    else if (figure !== value || stall_value === value)
+      fail($sformatf("read at the edge of an update returned %h, expected %h from before the update, not %h",
+                     figure, value, stall_value));
+    else
+      $display("registers: STALL_COUNT read at the edge of update %0d returned the previous figure %h",
+               stall_updates_since_reset, figure);
+    check_stalls("after the update");
+    wait_field(serial);
+    read_expect(ADDRESS_STATUS, 32'h4, OKAY, "EARLY_MARK after the burst of field marks");
+    write_expect(ADDRESS_STATUS, 32'h4, 4'hF, OKAY, "clear EARLY_MARK");
+
     // a pending commit refuses the shadow set and a second commit
     commit_set(1);
     read_expect(ADDRESS_STATUS, 32'h1, OKAY, "COMMIT_PENDING while pending");
@@ -1391,6 +1634,7 @@
     int taken;
     int withdrawn;
     logic [31:0] value;
+    logic [31:0] figure;
 
     // core reset alone in mid-traffic, with a commit pending
     void'(expect_field(UNMARKED, 0));
@@ -1404,6 +1648,7 @@
         read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "pending after the first output");
         commit_set(SET_B);
         read_expect(ADDRESS_STATUS, 32'h3, OKAY, "LATE_MARK and COMMIT_PENDING before the core reset");
+        check_stalls_zero("first field mark after reset");
         while (stream_position < 300)
           @(clk_sampled);
         first = serial;
@@ -1427,6 +1672,7 @@
       fail("the core reset did not fall in mid-traffic");
     if (outcome[serial] != OUTCOME_PRIMARY)
       fail("first field after the core reset did not use the commit kept across it");
+    check_stalls_zero("first field mark after a core reset");
     read_expect(ADDRESS_STATUS, 32'h0, OKAY, "core reset clears the flags, and the kept commit was taken");
 
     // register reset alone in mid-traffic, with a commit pending and a write unanswered
@@ -1439,6 +1685,9 @@
         bit done;
         wait_outputs(serial, 1);
         read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "pending after the first output");
+        check_stall_count("before the register reset", figure);
+        if (figure[31:24] !== 8'd1 || figure[23:0] == 0)
+          fail($sformatf("STALL_COUNT %h before the register reset, expected FIELDS 1 and some stalls", figure));
         write_set(SET_C);
         commit(SET_C);
         drive_s_axil_bready = 1'b0;
@@ -1457,6 +1706,9 @@
           fail($sformatf("read offered at the end of the register reset gave %h response %b", value, response));
         read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "register reset withdraws the commit");
         check_shadow(-1, "shadow set after the register reset");
+        check_stall_count("after the register reset", value);
+        if (value !== figure)
+          fail($sformatf("STALL_COUNT %h after the register reset, %h before it", value, figure));
       end
     join
     wait_field(serial);
@@ -1495,6 +1747,7 @@
     wait_field(serial);
     if (outcome[serial] != OUTCOME_PRIMARY)
       fail("first field after both resets");
+    check_stalls_zero("first field mark after both resets");
     active = SET_A;
 
     // random start states
@@ -1552,6 +1805,7 @@
         fail($sformatf("random start %0d (reset kind %0d after %0d cycles): field after the reset %s",
                        round, kind, delay, outcome_name(outcome[serial])));
       read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "no commit pending after the recovery field");
+      check_stalls($sformatf("random start %0d", round));
       active = next;
       $display("resets: random start %0d, reset kind %0d after %0d cycles", round, kind, delay);
     end
@@ -1626,6 +1880,7 @@
         if (outcome[serial] != OUTCOME_PRIMARY)
           fail($sformatf("reset kind %0d %0d cycles after the field mark: the next field %s", kind, delay,
                          outcome_name(outcome[serial])));
+        check_stalls($sformatf("reset kind %0d %0d cycles after the field mark", kind, delay));
       end
     end
     $display("resets: around the copy the commit was taken %0d times and not %0d times", taken, withdrawn);
@@ -1680,6 +1935,11 @@
       fork
         send_record(HELD, GAPS_NONE);
         begin
+          while (stream_position < 100)
+            @(clk_sampled);
+          check_stall_count("before a core reset in the held lines", figure);
+          if (figure[31:24] == 0 || (delay > 0 && figure[31:24] !== 8'd1))
+            fail($sformatf("STALL_COUNT %h before the core reset %0d cycles into the held lines", figure, delay));
           while (stream_position < HELD_RESET_PIXEL)
             @(clk_sampled);
           repeat (delay) @(clk_sampled);
@@ -1691,10 +1951,12 @@
         fail($sformatf("core reset %0d cycles into the held lines: field output %s after %0d words", delay,
                        outcome_name(outcome[first]), outputs_seen[first]));
       read_expect(ADDRESS_CONTROL, 32'h0, OKAY, "commit spent before a core reset in the held lines");
+      check_stalls_zero("core reset in the held lines");
       commit(SET_E);
       serial = expect_field(HELD, 0);
       send_record(HELD, GAPS_NONE);
       wait_field(serial);
+      check_stalls_zero("first field mark after a core reset in the held lines");
       if (outcome[serial] != OUTCOME_PRIMARY)
         fail($sformatf("field after a core reset %0d cycles into the held lines: output %s", delay,
                        outcome_name(outcome[serial])));
@@ -1872,6 +2134,20 @@
     ctl_abort = 0;
     axil_reads = 0;
     axil_writes = 0;
+    read_busy = 0;
+    stall_running = 0;
+    stall_started = 0;
+    stall_value = '0;
+    stall_times.push_back(0);
+    stall_values.push_back('0);
+    stall_updates = 0;
+    stall_updates_since_reset = 0;
+    stall_reads = 0;
+    stall_largest = 0;
+    stall_update_time = -1;
+    stall_reader_on = 0;
+    mark_read_wanted = 0;
+    mark_read_armed = 0;
     core_low_run = 0;
     core_high_run = 0;
     core_seen_reset = 0;
@@ -1897,7 +2173,8 @@
     rng[RNG_STREAM] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     rng[RNG_READY] = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
     rng[RNG_MISC] = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
-    for (int i = 0; i < 3; i++)
+    rng[RNG_STALL] = 32'h5EED_C0DE ^ (seed * 32'h27D4_EB2F);
+    for (int i = 0; i < 4; i++)
       void'(next_random(i));
 
     rst_n = 1'b0;
@@ -1948,6 +2225,14 @@
     repeat (4) @(clk_sampled);
     out_of_reset = 1;
 
+    // the register and reset runs read STALL_COUNT at chosen points
+    if (test_name != "registers" && test_name != "resets") begin
+      stall_reader_on = 1;
+      fork
+        stall_reader();
+      join_none
+    end
+
     case (test_name)
       "workload": test_plain(GAPS_NONE, 1);
       "octants", "rising", "lengths", "edges", "linestart": test_plain(GAPS_NONE, 0);
@@ -1956,6 +2241,7 @@
         ready_mode = READY_RANDOM;
         run_records(0, record_count - 1, GAPS_RANDOM, 0);
         ready_mode = READY_ALWAYS;
+        long_stall(record_count - 1);
         end_checks(32'h0);
       end
       "registers": test_registers();
