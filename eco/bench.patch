diff --git a/tb/README.rst b/tb/README.rst
index 80af151..2e0ee0e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,6 +56,12 @@ counters                 ``EVENTS``, ``DROPPED``, ``TRUNCATED``, ``TRIG_REFUSED`
                          ``LINK_ERRORS`` field against the events seen, each field stopping
                          at 255
 idle state               ``OCCUPANCY`` 0 with every descriptor free, ``STATUS`` armed and not busy
+``STATUS`` unused bits   bits [7:6] and [31:16] read 0 in every read
+``TRUNC_SEEN``           1 in every read that follows ``out_busy`` high, or a read of ``TRUNCATING``
+                         or ``TRUNC_SEEN`` at 1, since the last clear or ``rst_n``
+``DROP_SEEN``            1 in every read that follows a read of ``DROPPED`` other than 0, and
+                         ``DROPPED`` other than 0 in every read that follows ``DROP_SEEN`` at 1,
+                         since the last clear or ``rst_n``, and 0 at idle when ``DROPPED`` is 0
 ``CYCLES_MAX``           302 to 330 in every run without a register reset or a statistics clear
 extra events             after the last event the bench waits a link timeout for an event that
                          a wrongly counted trigger would produce
@@ -71,6 +77,11 @@ one in between may be either, which widens the range of its counter. A stored ev
 counters between the arrival of its last link word and the start of its output header, and a dropped
 event between that arrival and the header of the next event seen.
 
+The data-loss flags are judged from the same edge, or from the rise of ``rst_n``. Only reads that
+start after it are held to what was seen since. ``out_busy`` counts for ``TRUNC_SEEN`` only when it is
+seen high more than 200 ns after the clear's window. It follows the truncation state a few core
+cycles late, so truncation was on after the write cycle.
+
 Runs
 ----
 
@@ -84,7 +95,13 @@ run               stimulus and checks
 ``workload``      60 triggers every 401 link cycles (200 kHz) with every channel above threshold and
                   registers read beside the traffic. Asserts that no event is dropped, reads
                   ``CYCLES_MAX`` and prints ``FIGURE event_cycles N``. The window of sustained traffic
-                  is printed as ``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns``.
+                  is printed as ``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns``. Both flags
+                  read 0 after ``rst_n``, and ``TRUNC_SEEN`` must read 1 beside the traffic and stay
+                  set once ``TRUNCATING`` has fallen. After the window: a clear at idle (both flags
+                  0), full events with ``DESC_MIN`` 1 until an event is dropped (``DROP_SEEN`` set and
+                  kept), a clear while ``DESC_MIN`` at its reset value holds truncation on
+                  (``TRUNC_SEEN`` set again), ``CORE_RST`` with the buffer full (``TRUNCATING``
+                  falls, ``TRUNC_SEEN`` stays) and a last clear.
 ``mixed``         The vectors in ``tests/cases/mixed`` sent verbatim. Every framed ``out_d`` word is
                   compared with ``expect.hex``, and each event with the bench's own model too.
 ``truncation``    520 short events every 401 link cycles (200 kHz) with ``DESC_MIN`` 63, so that every
@@ -101,7 +118,8 @@ run               stimulus and checks
                   discarded), a flood of ``lnk_frame`` while six slots are taken (at most two accepted,
                   the rest refused), then full events until the buffer and the descriptors run out
                   (events dropped and counted), and ``LINK_RST`` in the channels of an event that was
-                  dropped for want of a descriptor (no aborted event, stored events sent intact).
+                  dropped for want of a descriptor (no aborted event, stored events sent intact,
+                  ``DROP_SEEN`` kept with ``DROPPED``).
 ``links``         Link 6 does not align until the last events. Short packets of 25, 3, 2 and 1 words, a
                   link that never sends (late), a late packet with no slot open, a skipped packet
                   (missing), alignment lost with a slot open and across a trigger, three misses (kept)
@@ -115,7 +133,9 @@ run               stimulus and checks
                   two, a disabled link in a group (``LINK_EN`` written 9 link cycles before the
                   trigger), and short packets of 2, 3 and more words, with coefficients whose threshold
                   moves by exactly one count per common-mode count.
-``spi``           Frames during ``rst_n`` ignored, reset values, field widths, writes to read-only and
+``spi``           Frames during ``rst_n`` ignored, reset values, a write of all ones to ``STATUS`` (no
+                  flag set), field widths (``DESC_MIN`` at 63 with no event started sets
+                  ``TRUNCATING`` and ``TRUNC_SEEN``, since the thresholds act at once), writes to read-only and
                   unused addresses, write frames cut after 1 to 39 bits, frames of 48, 64 and 80 bits,
                   coefficient load, ``COEF_CMD`` fetches, ``COEF_ADDR`` wrapping at 511, fetches and
                   writes beside traffic, ``COEF_BUSY`` while the pipeline reads, new coefficients
@@ -130,15 +150,24 @@ run               stimulus and checks
                   the write until ``RESET_BUSY`` falls, in which the link side must stay disarmed for at
                   least 16 link cycles. ``CORE_RST`` while the output sends
                   (``out_frame`` falls, stored events discarded). Configuration and counters are kept,
-                  event numbers restart at 0.
+                  event numbers restart at 0. An event with ``DESC_MIN`` 63 sets ``TRUNC_SEEN`` before
+                  the first ``rst_n`` and before the first ``LINK_RST``, so that ``rst_n`` must clear
+                  it and every register reset after must keep it.
 ``reset_min``     ``rst_n`` low for exactly 1 us, and ``LINK_RST``, stepped one core cycle at a time
                   across the end of a packet, across bit 39 of an SPI write, across the steps of a
                   ``CORE_RST`` sequence (``rst_n`` 1 to 36 core cycles after the write), and across the
                   return of a freed slot. One event is checked after each, and the registers after each
-                  ``rst_n``.
+                  ``rst_n``. ``TRUNC_SEEN`` is set before the first step of each series and before the
+                  write of both reset bits. The first read after each ``rst_n`` finds both flags 0, and
+                  the write of both bits keeps ``TRUNC_SEEN``.
 ``clear``         A sweep event alone gives its length in ``CYCLES_MAX``. Full events every 328 link
-                  cycles use up the descriptors, and a drop is swept across a clear. Then, with every
-                  counter and every ``LINK_ERRORS`` field away from zero, a clear in 200 kHz traffic,
+                  cycles use up the descriptors, with ``DESC_MIN`` 1 so that truncation is on while
+                  none is free, and a drop is swept across a clear. Each step reads ``STATUS`` before
+                  and after ``DROPPED`` (a drop lost to the clear sets no ``DROP_SEEN``), and at least
+                  one clear must fall in truncation (``TRUNC_SEEN`` set again). ``CORE_RST`` follows a
+                  drop counted after the last step (``TRUNCATING`` falls, ``DROP_SEEN`` kept). Then,
+                  with every counter, every ``LINK_ERRORS`` field and both flags away from zero, a
+                  clear in 200 kHz traffic (both flags 0 after it),
                   after which every kind of count is made again (refusal, discards, alignment losses,
                   late slots, truncated events) and checked against the model. Each kind of count has a
                   primer count before its clear, and the clear is bisected in core-cycle steps across
@@ -254,6 +283,14 @@ offsets for ``CYCLES_MAX`` and 304 to 306 core cycles (305 expected) for the lat
 ``CNT_CLR`` in test mode is not checked: there ``spi_cs_n`` ends no frame, so only one access can
 follow each ``rst_n``, and ``rst_n`` clears the counters.
 
+``TRUNC_SEEN`` in the write cycle itself is seen only where truncation lasts beyond it. A clear in
+the last cycle of truncation must leave the flag at 0 and one a cycle earlier at 1, and the bench
+cannot place the write cycle to the core cycle. Nor can it read in the cycle in which
+``TRUNCATING`` rises. A truncation shorter than an ``out_clk`` cycle need not show on ``out_busy``,
+so a flag set without a cause is caught only where the bench knows that none occurred: after
+``rst_n``, after the clears at idle or out of truncation named under Runs, and for ``DROP_SEEN``
+wherever ``DROPPED`` reads 0 after it.
+
 The ten phase steps of ``links`` fall before the triggers of each pair, at phases against
 ``clk_core`` that the seed sets, and none is placed on purpose inside a crossing's synchronizer.
 
@@ -380,3 +417,23 @@ were set aside by rule and redrawn. The ``events_count`` mutant is drawn again a
     survivor 102 (control): rtl/packer.sv:184: u_core.u_pack.take inverted in 'take && event_last', in the logic of u_core.u_pack.event_admitted
 
 Coverage stays at 99.8% of lines and of branches, without lines 180 and 181 of ``rtl/packer.sv``.
+
+Release 1.4 adds the data-loss flags and sets ``ID`` to 0xDCC00003. On the 1.3 RTL this bench fails
+in every run on ``ID``, and on the flags in ``workload``, ``truncation``, ``full``, ``spi``, ``resets``,
+``reset_min`` and ``clear``. The checks that want a flag at 0 or an unused bit at 0 cannot fail there,
+so seven mutants of the flag logic were applied by hand, each to its own copy of the patched RTL.
+Each fails:
+
+=============================================  ==================================================
+mutant                                         failing runs
+=============================================  ==================================================
+flags not cleared by ``CNT_CLR``               ``workload``, ``clear``
+a drop in the write cycle sets ``DROP_SEEN``   ``clear`` (the read before ``DROPPED``)
+``TRUNC_SEEN`` set only at a rise              ``workload`` (the clear while ``DESC_MIN`` holds
+                                               truncation on), ``spi``
+flags cleared by ``LINK_RST`` or ``CORE_RST``  ``workload``, ``full``, ``resets``, ``reset_min``,
+                                               ``clear``
+``DROP_SEEN`` read at bit 6                    ``workload``, ``full``, ``clear``
+flags without the ``rst_n`` reset              ``resets``, ``reset_min``
+a write to ``STATUS`` sets ``TRUNC_SEEN``      ``spi``
+=============================================  ==================================================
diff --git a/tb/dcc_ref_pkg.sv b/tb/dcc_ref_pkg.sv
index df4201e..837d073 100644
--- a/tb/dcc_ref_pkg.sv
+++ b/tb/dcc_ref_pkg.sv
@@ -8,7 +8,7 @@ package dcc_ref_pkg;
   localparam int FULL_EVENT_WORDS = 168;
   localparam logic [31:0] LINK_IDLE = 32'h1ACFFC1D;
   localparam logic [15:0] OUT_IDLE = 16'hBCBC;
-  localparam logic [31:0] CHIP_ID = 32'hDCC00002;
+  localparam logic [31:0] CHIP_ID = 32'hDCC00003;
 
   localparam int ST_COMPLETE = 0;
   localparam int ST_SHORT = 1;
@@ -45,6 +45,8 @@ package dcc_ref_pkg;
   localparam int STATUS_ARMED = 1;
   localparam int STATUS_TRUNCATING = 2;
   localparam int STATUS_COEF_BUSY = 3;
+  localparam int STATUS_TRUNC_SEEN = 4;
+  localparam int STATUS_DROP_SEEN = 5;
 
   // xorshift, so that every simulator draws the same traffic
   class prng;
diff --git a/tb/espanola_dcc_tb.sv b/tb/espanola_dcc_tb.sv
index 1d9950d..aa77c25 100644
--- a/tb/espanola_dcc_tb.sv
+++ b/tb/espanola_dcc_tb.sv
@@ -142,6 +142,29 @@ module espanola_dcc_tb;
   realtime clear_from = -1;
   realtime clear_to = -1;
 
+  // Data-loss flags since the last rst_n or clear. Reads that start after flag_epoch are judged, and
+  // out_busy high after busy_from shows truncation after the write cycle, since out_busy lags the
+  // truncation state by a few core cycles at most.
+  realtime flag_epoch = 0;
+  realtime busy_from = 0;
+  realtime busy_seen_time = -1;
+  realtime reset_rise_time = 0;
+  realtime reset_fall_time = -1;
+  bit trunc_seen_due;
+  bit drop_seen_due;
+  bit dropped_due;
+  logic [31:0] status_last;
+  int trunc_seen_reads;
+
+  function automatic void flags_from(realtime epoch, realtime busy_start);
+    flag_epoch = epoch;
+    busy_from = busy_start;
+    busy_seen_time = -1;
+    trunc_seen_due = 0;
+    drop_seen_due = 0;
+    dropped_due = 0;
+  endfunction
+
   bit bench_armed;
   bit in_shift;
   int next_id;
@@ -277,10 +300,13 @@ module espanola_dcc_tb;
   always @(negedge rst_n) begin
     core_cycles_up = 0;
     reset_low_seen = 1;
+    reset_fall_time = $realtime;
   end
 
   always @(posedge rst_n) begin
     if (reset_low_seen) reset_seen = 1;
+    reset_rise_time = $realtime;
+    flags_from($realtime, $realtime + 200.0);
   end
 
   always @(posedge clk_core) core_rise_time = $realtime;
@@ -352,6 +378,7 @@ module espanola_dcc_tb;
   end
 
   function automatic void output_word(logic [15:0] data, bit frame, bit busy);
+    if (busy && busy_seen_time < 0 && $realtime > busy_from) busy_seen_time = $realtime;
     if (busy !== busy_level) begin
       busy_level = busy;
       busy_change_time.push_back($realtime);
@@ -696,10 +723,54 @@ module espanola_dcc_tb;
     spi_frame({88'b0, 1'b0, address, data}, 40, bits_in, 0);
   endtask
 
+  // Every STATUS read: the unused bits read 0, and each flag reads 1 where something seen since the last
+  // rst_n or clear requires it. DROP_SEEN is held to DROPPED in both directions, both being kept until a clear.
+  function automatic bit flags_judged(realtime start);
+    return rst_n === 1'b1 && !test_mode && start >= reset_rise_time && reset_fall_time < start;
+  endfunction
+
+  function automatic void status_read(logic [31:0] data, realtime start);
+    if (!flags_judged(start)) return;
+    if (data[31:16] !== 0 || data[7:6] !== 0) fail($sformatf("STATUS reads %h, with bits [7:6] or [31:16] set", data));
+    status_last = data;
+    if (data[STATUS_TRUNC_SEEN] === 1'b1) trunc_seen_reads++;
+    if (start < flag_epoch) return;
+    if (data[STATUS_TRUNC_SEEN] !== 1'b1 && trunc_seen_due)
+      fail($sformatf("STATUS %h: TRUNC_SEEN low after an earlier read since the last clear found truncation", data));
+    else if (data[STATUS_TRUNC_SEEN] !== 1'b1 && busy_seen_time >= 0 && busy_seen_time < start)
+      fail($sformatf("STATUS %h: TRUNC_SEEN low after out_busy was high at %0.3f us", data, busy_seen_time / 1000.0));
+    if (data[STATUS_DROP_SEEN] !== 1'b1 && drop_seen_due)
+      fail($sformatf("STATUS %h: DROP_SEEN low after DROPPED read other than 0 since the last clear", data));
+    if (data[STATUS_TRUNCATING] === 1'b1 || data[STATUS_TRUNC_SEEN] === 1'b1) trunc_seen_due = 1;
+    if (data[STATUS_DROP_SEEN] === 1'b1) dropped_due = 1;
+  endfunction
+
+  function automatic void dropped_read(logic [31:0] data, realtime start);
+    if (!flags_judged(start) || start < flag_epoch) return;
+    if (data === 0 && dropped_due) fail("DROPPED reads 0 after an earlier read since the last clear found DROP_SEEN set");
+    if (data !== 0) drop_seen_due = 1;
+  endfunction
+
   task automatic spi_read(logic [6:0] address, output logic [31:0] data);
     logic [127:0] bits_in;
+    realtime start;
+    start = $realtime;
     spi_frame({80'b0, 1'b1, address, 40'(random.next())}, 48, bits_in, 1);
     data = bits_in[31:0];
+    if (address == REG_STATUS) status_read(data, start);
+    if (address == REG_DROPPED) dropped_read(data, start);
+  endtask
+
+  // TRUNCATING and the two flags in one read, each 0 or 1, or 2 for either
+  task automatic expect_flags(int truncating, int trunc_seen, int drop_seen, string name);
+    logic [31:0] data;
+    spi_read(REG_STATUS, data);
+    if (truncating != 2 && data[STATUS_TRUNCATING] !== 1'(truncating))
+      fail($sformatf("STATUS %h %s: TRUNCATING is %b, expected %0d", data, name, data[STATUS_TRUNCATING], truncating));
+    if (trunc_seen != 2 && data[STATUS_TRUNC_SEEN] !== 1'(trunc_seen))
+      fail($sformatf("STATUS %h %s: TRUNC_SEEN is %b, expected %0d", data, name, data[STATUS_TRUNC_SEEN], trunc_seen));
+    if (drop_seen != 2 && data[STATUS_DROP_SEEN] !== 1'(drop_seen))
+      fail($sformatf("STATUS %h %s: DROP_SEEN is %b, expected %0d", data, name, data[STATUS_DROP_SEEN], drop_seen));
   endtask
 
   task automatic expect_register(logic [6:0] address, logic [31:0] value, string name);
@@ -978,12 +1049,13 @@ module espanola_dcc_tb;
 
   task automatic check_counters(bit idle = 1);
     logic [31:0] data;
+    logic [31:0] dropped;
     spi_read(REG_EVENTS, data);
     if (int'(data) < stored_low || int'(data) > stored_high)
       fail($sformatf("EVENTS reads %0d, expected %0d to %0d", data, stored_low, stored_high));
-    spi_read(REG_DROPPED, data);
-    if (int'(data) < dropped_count || int'(data) > dropped_count + dropped_maybe)
-      fail($sformatf("DROPPED reads %0d, expected %0d to %0d", data, dropped_count, dropped_count + dropped_maybe));
+    spi_read(REG_DROPPED, dropped);
+    if (int'(dropped) < dropped_count || int'(dropped) > dropped_count + dropped_maybe)
+      fail($sformatf("DROPPED reads %0d, expected %0d to %0d", dropped, dropped_count, dropped_count + dropped_maybe));
     spi_read(REG_TRUNCATED, data);
     if (int'(data) < truncated_low || int'(data) > truncated_high)
       fail($sformatf("TRUNCATED reads %0d, expected %0d to %0d", data, truncated_low, truncated_high));
@@ -1004,6 +1076,8 @@ module espanola_dcc_tb;
         fail($sformatf("STATUS reads %h at idle", data));
       if (data[STATUS_TRUNCATING] !== (desc_min_shadow > desc_entries))
         fail($sformatf("STATUS.TRUNCATING is %b at idle", data[STATUS_TRUNCATING]));
+      if (data[STATUS_DROP_SEEN] !== 1'b0 && dropped === 0)
+        fail($sformatf("STATUS %h: DROP_SEEN set at idle with DROPPED at 0", data));
       if (out_busy !== (desc_min_shadow > desc_entries)) fail($sformatf("out_busy is %b at idle", out_busy));
     end
   endtask
@@ -1067,6 +1141,8 @@ module espanola_dcc_tb;
     count = 60;
     void'($value$plusargs("events=%d", count));
     start_run(COEF_LOW);
+    if (status_last[STATUS_TRUNC_SEEN] !== 1'b0 || status_last[STATUS_DROP_SEEN] !== 1'b0)
+      fail($sformatf("STATUS %h: a data-loss flag set after rst_n", status_last));
     allow_truncation = 1;
     poll_running = 1;
     fork
@@ -1078,6 +1154,8 @@ module espanola_dcc_tb;
     run_traffic(count, 401, traffic(100, 0, 30, 50, 1));
     $display("FIGURE traffic_end_ns %0d", longint'($realtime));
     poll_running = 0;
+    $display("workload: TRUNC_SEEN read 1 in %0d reads beside the traffic", trunc_seen_reads);
+    if (trunc_seen_reads == 0) fail("TRUNC_SEEN never read 1 beside the sustained traffic");
     drain(2.0e6);
     #20000;
     check_counters();
@@ -1086,6 +1164,37 @@ module espanola_dcc_tb;
     $display("FIGURE event_cycles %0d", data[9:0]);
     if (data[31:10] != 0 || data[9:0] < 302 || data[9:0] > 330) fail($sformatf("CYCLES_MAX reads %h", data));
     $display("workload: %0d events, %0d truncated", stored_low, truncated_low);
+    workload_flags();
+  endtask
+
+  // After the window: a clear at idle, every descriptor taken until an event is dropped, a clear while
+  // DESC_MIN holds truncation on, and CORE_RST with the buffer full.
+  task automatic workload_flags();
+    logic [31:0] data;
+    expect_flags(0, 1, 0, "after the sustained traffic");
+    clear_now(clear_value());
+    expect_flags(0, 0, 0, "after a clear at idle");
+
+    use_up_descriptors();
+    wait_drop("with every descriptor taken");
+    link_cycles(800);
+    expect_flags(2, 1, 1, "after a drop and further traffic");
+
+    spi_write(REG_DESC_MIN, (3 * desc_entries) / 4);
+    desc_min_shadow = (3 * desc_entries) / 4;
+    link_cycles(400);
+    clear_now(clear_value());
+    expect_flags(1, 1, 2, "after a clear while truncation is on");
+
+    filler_running = 0;
+    link_cycles(400);
+    core_reset();
+    if (status_last[STATUS_TRUNC_SEEN] !== 1'b1) fail($sformatf("STATUS %h: TRUNC_SEEN lost in CORE_RST", status_last));
+    spi_read(REG_DROPPED, data);
+    expect_flags(0, 1, 2, "after CORE_RST");
+    clear_now(clear_value());
+    expect_flags(0, 0, 0, "after a clear that followed CORE_RST");
+    check_counters();
   endtask
 
   // vectors of the reference model, sent verbatim and compared word for word
@@ -1472,6 +1581,8 @@ module espanola_dcc_tb;
       flush_links();
       trig_count = 0;
       wait_armed();
+      spi_read(REG_DROPPED, data);
+      expect_flags(2, 2, data != 0 ? 1 : 2, "after LINK_RST among dropped events");
       met = 1;
     end
     if (!met) fail("no OCCUPANCY read found every descriptor taken");
@@ -1832,6 +1943,8 @@ module espanola_dcc_tb;
     desc_entries = int'(data[21:16]);
     if (data !== {10'b0, 6'(desc_entries), 16'b0} || desc_entries < 16 || desc_entries > 48)
       fail($sformatf("OCCUPANCY reads %h after reset", data));
+    spi_write(REG_STATUS, 32'hFFFFFFFF);
+    expect_flags(0, 0, 0, "after a write of all ones to STATUS");
 
     // field widths
     spi_write(REG_LINK_TIMEOUT, 32'hFFFFFFFF);
@@ -1842,6 +1955,8 @@ module espanola_dcc_tb;
     expect_register(REG_TRUNC_OFF, 32'h00001FFF, "TRUNC_OFF width");
     spi_write(REG_DESC_MIN, 32'hFFFFFFFF);
     expect_register(REG_DESC_MIN, 32'h0000003F, "DESC_MIN width");
+    // fewer free descriptors than DESC_MIN set truncation without any event
+    expect_flags(1, 1, 0, "with DESC_MIN at 63 above the free descriptors and no event since rst_n");
     spi_write(REG_COEF_ADDR, 32'hFFFFFFFF);
     expect_register(REG_COEF_ADDR, 32'h000001FF, "COEF_ADDR width");
     spi_write(REG_CTRL, 32'hFFFCFEAA);
@@ -1952,6 +2067,23 @@ module espanola_dcc_tb;
     check_counters();
   endtask
 
+  // An event with DESC_MIN above the descriptor count sets truncation, and the next one, with DESC_MIN back,
+  // ends it. Either may be truncated.
+  task automatic truncate_once(string name);
+    dcc_event ev;
+    int desc_min;
+    desc_min = desc_min_shadow;
+    spi_write(REG_DESC_MIN, 63);
+    plain_event(ev, traffic(20, 5, 30, 30));
+    ev.may_truncate = 1;
+    link_cycles(399);
+    spi_write(REG_DESC_MIN, desc_min);
+    plain_event(ev, traffic(20, 5, 30, 30));
+    ev.may_truncate = 1;
+    wait_seen(100000.0);
+    expect_flags(0, 1, 2, name);
+  endtask
+
   // resets alone in mid-traffic, with an access right after each
   task automatic reset_probes(int first_offset, int second_offset);
     bit counted;
@@ -2077,6 +2209,7 @@ module espanola_dcc_tb;
     start_run(COEF_RANDOM);
     link_errors_exact = 0;
     check_cycles = 0;
+    truncate_once("before rst_n");
 
     // rst_n in mid-traffic, with every configuration register away from its reset value
     configure(400, 3000, 1000, 5);
@@ -2103,6 +2236,7 @@ module espanola_dcc_tb;
     lnk_frame = 0;
     spi_read(REG_ID, data);
     if (data !== CHIP_ID) fail($sformatf("ID reads %h in the first frame after rst_n", data));
+    expect_flags(0, 0, 0, "after rst_n in mid-traffic");
     cut_allowed = 0;
     expect_register(REG_CTRL, CTRL_RESET, "CTRL after rst_n");
     expect_register(REG_LINK_TIMEOUT, 2048, "LINK_TIMEOUT after rst_n");
@@ -2126,6 +2260,7 @@ module espanola_dcc_tb;
     drain(1.0e6);
 
     // LINK_RST while the first of six staged events is in the pipeline, with two full events stored
+    truncate_once("before LINK_RST");
     run_traffic(3, 401, traffic(60, 5, 30, 30));
     drain(1.0e6);
     run_traffic(2, 401, traffic(100, 0, 100, 100, 1));
@@ -2159,6 +2294,7 @@ module espanola_dcc_tb;
     reset_probes(0, 10);
     expect_register(REG_LINK_TIMEOUT, 400, "LINK_TIMEOUT after LINK_RST");
     expect_register(REG_CTRL, ctrl_shadow, "CTRL after LINK_RST");
+    expect_flags(0, 1, 0, "after LINK_RST");
     run_traffic(3, 401, traffic(60, 5, 30, 30));
     drain(1.0e6);
     check_counters();
@@ -2209,6 +2345,7 @@ module espanola_dcc_tb;
     bench_armed = 1;
     reset_probes(0, 20);
     expect_register(REG_TRUNC_ON, 3072, "TRUNC_ON after CORE_RST");
+    expect_flags(0, 1, 0, "after CORE_RST");
     run_traffic(3, 401, traffic(60, 5, 30, 30));
     drain(1.0e6);
     flooded_register_reset(CTRL_CORE_RST);
@@ -2261,6 +2398,8 @@ module espanola_dcc_tb;
       expected.delete();
       reset_model();
       wait_armed();
+      if (status_last[STATUS_TRUNC_SEEN] !== 1'b0 || status_last[STATUS_DROP_SEEN] !== 1'b0)
+        fail($sformatf("STATUS %h: a data-loss flag set in the first read after rst_n", status_last));
       expect_register(REG_LINK_TIMEOUT, 2048, "LINK_TIMEOUT after rst_n");
     end
     cut_allowed = 0;
@@ -2280,6 +2419,7 @@ module espanola_dcc_tb;
     quiet_time = 3000.0;
 
     // across the link-to-core slot handoff
+    truncate_once("before the handoff steps");
     for (int i = 0; i < 12; i++) begin
       kind = i % 2;
       plain_event(ev, traffic(20, 5, 30, 30));
@@ -2311,6 +2451,7 @@ module espanola_dcc_tb;
     end
 
     // rst_n in each step of the register reset sequence
+    truncate_once("before the register reset steps");
     for (int m = 0; m < 8; m++) begin
       plain_event(ev, traffic(20, 5, 30, 30));
       link_cycles(40);
@@ -2343,6 +2484,7 @@ module espanola_dcc_tb;
     end
 
     // both register resets in one write
+    truncate_once("before both register resets");
     run_traffic(2, 401, traffic(20, 5, 30, 30));
     wait (receiving === 1'b1);
     cut_allowed = 1;
@@ -2350,6 +2492,7 @@ module espanola_dcc_tb;
     bench_armed = 0;
     spi_write(REG_CTRL, ctrl_shadow | (32'h3 << CTRL_LINK_RST));
     after_step(1, 1);
+    expect_flags(0, 1, 0, "after both register resets in one write");
     check_counters();
   endtask
 
@@ -2455,6 +2598,7 @@ module espanola_dcc_tb;
   function automatic void model_clear(realtime bit39);
     clear_from = bit39;
     clear_to = bit39 + 6 * core_period;
+    flags_from(bit39, clear_to + 200.0);
     refused_count = 0;
     stored_low = 0;
     stored_high = 0;
@@ -2675,6 +2819,7 @@ module espanola_dcc_tb;
   endtask
 
   int sweep_seen [int];
+  int sweep_truncating;
   int late_events_seen [int];
   int late_length;
   int sweep_tries;
@@ -2738,8 +2883,16 @@ module espanola_dcc_tb;
         stored_high = value;
       end
       SWEEP_DROPPED: begin
-        link_cycles(200);
+        logic [31:0] status;
+        bit level;
+
+        // DROP_SEEN is read on both sides of DROPPED, so that it must follow the count whichever way the
+        // clear went. The first read stands in for a wait, because the drop reaches its counter within
+        // 50 core cycles of bit 39 and DROPPED must be read before the next filler is checked.
+        spi_read(REG_STATUS, status);
         read_register(REG_DROPPED, value);
+        spi_read(REG_STATUS, status);
+        if (busy_constant(clear_from, clear_to + 200.0, level) && level) sweep_truncating++;
         if (value > 1) fail($sformatf("%s: DROPPED reads %0d, expected 0 or 1", name, value));
         if (valid) begin
           outcome = value;
@@ -2901,10 +3054,11 @@ module espanola_dcc_tb;
     end
   endtask
 
+  // DESC_MIN 1 holds truncation on while no descriptor is free, so that every drop falls in truncation
   task automatic use_up_descriptors();
     logic [31:0] data;
     int polls;
-    configure(2048, 4095, 4094, 0);
+    configure(2048, 4095, 4094, 1);
     filler_running = 1;
     filler_paused = 0;
     fork
@@ -2919,6 +3073,18 @@ module espanola_dcc_tb;
     if (data[21:16] != 0) fail("the descriptors never ran out");
   endtask
 
+  task automatic wait_drop(string name);
+    logic [31:0] data;
+    int polls;
+    polls = 0;
+    do begin
+      link_cycles(400);
+      spi_read(REG_DROPPED, data);
+      polls++;
+    end while (data == 0 && polls < 20);
+    if (data == 0) fail($sformatf("no event dropped %s", name));
+  endtask
+
   // stored events discarded, counters kept
   task automatic core_reset();
     logic [31:0] data;
@@ -2933,6 +3099,7 @@ module espanola_dcc_tb;
       spi_read(REG_STATUS, data);
       polls++;
     end while (data[STATUS_RESET_BUSY] && polls < 10);
+    if (data[STATUS_TRUNCATING]) fail($sformatf("STATUS %h: TRUNCATING high after CORE_RST emptied the buffer", data));
     while (expected.size() > 0) begin
       if (expected[0].may_abort) begin
         stored_high++;
@@ -3013,9 +3180,11 @@ module espanola_dcc_tb;
           if (value[7:0] == 0 || value[15:8] == 0 || value[23:16] == 0)
             fail($sformatf("LINK_ERRORS[%0d] reads %h before the clear", l, value));
         end
+        expect_flags(0, 1, 1, "before the clear in traffic");
         #(random.below(5000));
         clear_now(clear_value());
         $display("clear in traffic at %0.3f us", clear_from / 1000.0);
+        expect_flags(0, 0, 0, "after the clear in traffic");
         cleared = 1;
       end
       begin
@@ -3126,10 +3295,17 @@ module espanola_dcc_tb;
 
     // a drop in the cycle of the clear, with the descriptors used up
     use_up_descriptors();
+    sweep_truncating = 0;
     sweep_kind(SWEEP_DROPPED, -20, 100, value);
+    $display("clear sweep DROPPED: %0d clears with truncation on across the write cycle", sweep_truncating);
+    if (sweep_truncating == 0) fail("no clear of the DROPPED sweep fell in truncation");
+
+    // CORE_RST with events dropped since the last clear
+    wait_drop("after the DROPPED sweep");
     filler_running = 0;
     link_cycles(400);
     core_reset();
+    expect_flags(0, 2, 1, "after CORE_RST with events dropped");
 
     clear_in_traffic();
 
