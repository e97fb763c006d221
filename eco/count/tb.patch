diff --git a/model/zl_ref_model.sv b/model/zl_ref_model.sv
index 5abd12c..4b09e7e 100644
--- a/model/zl_ref_model.sv
+++ b/model/zl_ref_model.sv
@@ -223,10 +223,16 @@ package zl_ref_model;
     // ------------------------------------------------------------------------
 
     function void clear_counts();
-      installs_sure = 0;
-      installs_possible = 0;
-      offers_sure = 0;
-      offers_possible = 0;
+      set_counts(0, 0);
+    endfunction
+
+    // Counts as a read of COUNT showed them, taken only while no install or
+    // offer is in flight
+    function void set_counts(int installs, int offers);
+      installs_sure = installs;
+      installs_possible = installs;
+      offers_sure = offers;
+      offers_possible = offers;
     endfunction
 
     function hypothesis_t empty_set();
diff --git a/tb/run.sh b/tb/run.sh
index e6b9c54..ed10d29 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -44,6 +44,12 @@ runs=(
   "+test=random +seed=3 +core_ps=8280"
 )
 
+# The saturation run takes about 20 ms of traffic, too long for the bench
+# runs of design.json, so it runs only with EXTRA=1
+if [ "${EXTRA:-0}" = 1 ]; then
+  runs+=("+test=count_saturate")
+fi
+
 # Build. The kit's input pad model declares its pad pin inout, which
 # Verilator reports as ASSIGNIN on every input port; the warning is cleared
 # because the model never drives that pin.
diff --git a/tb/zl_tb.sv b/tb/zl_tb.sv
index 669f7cf..8b6b6c1 100644
--- a/tb/zl_tb.sv
+++ b/tb/zl_tb.sv
@@ -25,6 +25,8 @@ module zl_tb;
   realtime core_low;
   realtime core_offset;
   realtime bus_offset;
+  bit      core_locked;
+  int      locked_step;
   int      seed;
   string   test_name;
 
@@ -43,16 +45,28 @@ module zl_tb;
     rst_spi_n = 1'b1;
     test_mode = 1'b0;
     scan_en = 1'b0;
+    core_locked = 1'b0;
+    locked_step = 0;
   end
 
+  // While core_locked is set, every third core period is 8.334 ns, so three
+  // periods match one bus period and the phase between the two clocks stays
+  // where it was. A test sets it when it places an event against an SPI edge
+  // to the core cycle.
   initial begin
     #1.0;
     #(core_offset);
     forever begin
+      realtime period;
+      period = core_high + core_low;
+      if (core_locked) begin
+        locked_step = (locked_step + 1) % 3;
+        period = (locked_step == 0) ? 8.334 : 8.333;
+      end
       core_clk = 1'b1;
       #(core_high);
       core_clk = 1'b0;
-      #(core_low);
+      #(period - core_high);
     end
   end
 
@@ -259,12 +273,15 @@ module zl_tb;
     if (!ok) fail($sformatf("read of register %0d refused", address));
   endtask
 
+  // An accepted write to COUNT restarts the model's counts, so it is made
+  // only while no install or offer is in flight
   task automatic reg_write(input bit [6:0] address, input bit [31:0] value);
     bit ok;
     spi.write_reg(address, value, ok);
     if (!ok) fail($sformatf("write of register %0d refused", address));
     if (ok && address == REG_SCRATCH) scratch = value;
     if (ok && address == REG_CTRL) ctrl_enables = {value[7:4], 4'h0};
+    if (ok && address == REG_COUNT) bus.model.clear_counts();
   endtask
 
   task automatic reg_expect(input bit [6:0] address, input bit [31:0] expected, input string what);
@@ -309,6 +326,10 @@ module zl_tb;
       if (bits[bit_index]) bus.model.clear_event(bit_index);
   endtask
 
+  function automatic int saturated(int count);
+    return (count > COUNT_MAX) ? COUNT_MAX : count;
+  endfunction
+
   task automatic check_count(input string what);
     bit [31:0] value;
     int installs_low;
@@ -320,12 +341,12 @@ module zl_tb;
     reg_read(REG_COUNT, value);
     installs_high = bus.model.installs_possible;
     offers_high = bus.model.offers_possible;
-    if (int'(value[15:0]) < installs_low % 65536 || int'(value[15:0]) > installs_high % 65536)
+    if (int'(value[15:0]) < saturated(installs_low) || int'(value[15:0]) > saturated(installs_high))
       fail($sformatf("%s: COUNT lines installed %0d, expected %0d to %0d", what, value[15:0],
-                     installs_low, installs_high));
-    if (int'(value[31:16]) < offers_low % 65536 || int'(value[31:16]) > offers_high % 65536)
+                     saturated(installs_low), saturated(installs_high)));
+    if (int'(value[31:16]) < saturated(offers_low) || int'(value[31:16]) > saturated(offers_high))
       fail($sformatf("%s: COUNT interventions offered %0d, expected %0d to %0d", what,
-                     value[31:16], offers_low, offers_high));
+                     value[31:16], saturated(offers_low), saturated(offers_high)));
   endtask
 
   task automatic check_irq(input string what);
@@ -1520,7 +1541,7 @@ module zl_tb;
 
     power_on();
     cuts = '{0, 1, 8, 9, 16, 17, 30, 48, 49, 50};
-    unlisted = '{7'd7, 7'd8, 7'd31, 7'd64, 7'd127};
+    unlisted = '{7'd8, 7'd9, 7'd31, 7'd64, 7'd127};
 
     // Access type of every register
     reg_expect(REG_ID, ID_VALUE, "ID");
@@ -1537,6 +1558,9 @@ module zl_tb;
     reg_expect(REG_BIST_PASS, 32'h0, "BIST_PASS after a write");
     reg_write(REG_COUNT, 32'hFFFF_FFFF);
     check_count("COUNT after a write");
+    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION");
+    reg_write(REG_REVISION, 32'hFFFF_FFFF);
+    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION after a write");
     for (int index = 0; index < 6; index++) begin
       bit [31:0] pattern;
       pattern = (index < 4) ? {8{4'(1 << index)}} : ((index == 4) ? 32'hFFFF_FFFF : 32'h0);
@@ -1582,10 +1606,11 @@ module zl_tb;
     // Back-to-back reads at 10 MHz
     reg_write(REG_CTRL, 32'h0000_00A0);
     reg_read(REG_STATUS, value);
-    expected = '{ID_VALUE, 32'h0000_00A0, value, 32'h0, ID_VALUE, scratch, 32'h0, 32'h0,
+    expected = '{ID_VALUE, 32'h0000_00A0, value, 32'h0, ID_VALUE, scratch, REVISION_VALUE, 32'h0,
                  ID_VALUE, 32'h0000_00A0, value, 32'h0, ID_VALUE, scratch, 32'h0, 32'h0};
-    addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_BIST_PASS, REG_ID, REG_SCRATCH, 7'd7, 7'd127,
-                  REG_ID, REG_CTRL, REG_STATUS, REG_BIST_PASS, REG_ID, REG_SCRATCH, 7'd9, 7'd64};
+    addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_BIST_PASS, REG_ID, REG_SCRATCH, REG_REVISION,
+                  7'd127, REG_ID, REG_CTRL, REG_STATUS, REG_BIST_PASS, REG_ID, REG_SCRATCH, 7'd9,
+                  7'd64};
     foreach (addresses[index]) reg_expect(addresses[index], expected[index], "back-to-back read");
 
     // SPI reset just before and after edge 40 of a write frame
@@ -1605,14 +1630,20 @@ module zl_tb;
       reg_expect(REG_SCRATCH, scratch, $sformatf("write frame with rst_spi_n after edge %0d", edge_index));
     end
 
+    test_count_clear();
+
     // First frame after each reset
+    count_events(2);
     reset_pulse(1'b0, 1'b0, 1'b1);
     frame_refused("first frame after rst_spi_n");
     reg_expect(REG_SCRATCH, scratch, "SCRATCH kept through rst_spi_n");
+    check_count("COUNT kept through rst_spi_n");
     reset_pulse(1'b1, 1'b0, 1'b0);
     frame_refused("first frame after rst_core_n");
     reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after rst_core_n");
     reg_expect(REG_CTRL, 32'h0, "CTRL after rst_core_n");
+    reg_expect(REG_COUNT, 32'h0, "COUNT after rst_core_n");
+    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION after rst_core_n");
     wait_ready("spi core reset");
 
     // Core reset inside a frame, and between two frames
@@ -1639,6 +1670,297 @@ module zl_tb;
     wait_ready("spi bus reset");
   endtask
 
+  // --------------------------------------------------------------------------
+  // COUNT against clears, refused frames and resets
+  // --------------------------------------------------------------------------
+
+  int        count_lines;
+  bit [26:0] count_target;
+
+  // New lines for the counter tests, in sets 16 to 215
+  function automatic bit [26:0] count_line();
+    count_lines++;
+    return line_of(3000 + count_lines / 200, 16 + count_lines % 200);
+  endfunction
+
+  // Installs and offers without a data tenure: each line is cast out, then
+  // read and retried by another agent
+  task automatic count_events(input int count);
+    bit [26:0] lines[$];
+    for (int index = 0; index < count; index++) begin
+      lines.push_back(count_line());
+      post(TT_CASTOUT, lines[index], 7000 + count_lines);
+    end
+    bus.wait_idle();
+    bus.cycles(20);
+    foreach (lines[index]) begin
+      post(TT_READ, lines[index], 0, 0, 3'b100);
+      bus.cycles(14);
+    end
+    bus.wait_idle();
+    bus.cycles(30);
+  endtask
+
+  // One accepted clear of COUNT with a castout, a read hit of count_target
+  // retried by another agent, or both, so that edge 40 of the write frame
+  // comes 'delta' ns after the address phase. With both, the read sets the
+  // frame and the castout goes to the nearest bus edge that its data beats
+  // leave free. Each half then reads 0 or 1 with its event and 0 without.
+  task automatic count_probe(input bit castout_on, input real castout_delta, input bit read_on,
+                             input real read_delta, input bit setup, input string what,
+                             output bit [31:0] value);
+    int        reference;
+    realtime   reference_time;
+    realtime   edge_40;
+    int        castout_edge;
+    int        read_edge;
+    int        castout_ticket;
+    int        read_ticket;
+    int        placed;
+    bit [31:0] words[8];
+    bit        ok;
+    string     events;
+
+    // Event edges 180 bus cycles ahead, frame timed from them. The edge
+    // count is read just after the bus agent has stepped it.
+    bus.wait_idle();
+    @(posedge bus_clk);
+    #0.05;
+    reference = bus.edge_count;
+    reference_time = $realtime - 0.05;
+    read_edge = reference + 180;
+    castout_edge = reference + 180;
+
+    // Both counters at 1 or more well before the clear, so that a lost
+    // clear shows
+    if (setup) begin
+      post(TT_CASTOUT, count_line(), 7000 + count_lines, 0, 3'b000, reference + 4);
+      post(TT_READ, count_target, 0, 0, 3'b100, reference + 13);
+    end
+
+    if (read_on) begin
+      edge_40 = reference_time + 25.0 * 180 + read_delta;
+      if (castout_on) begin
+        castout_edge = read_edge + int'($floor((read_delta - castout_delta) / 25.0 + 0.5));
+        if (read_edge - castout_edge >= 1 && read_edge - castout_edge <= 8)
+          castout_edge = (read_edge - castout_edge <= 4) ? read_edge + 1 : read_edge - 9;
+      end
+    end else edge_40 = reference_time + 25.0 * 180 + castout_delta;
+
+    line_words(7100 + count_lines, words);
+    if (read_on && (!castout_on || read_edge < castout_edge))
+      bus.post(TT_READ, count_target, words, 0, 3'b100, read_edge, 0, read_ticket);
+    if (castout_on)
+      bus.post(TT_CASTOUT, count_line(), words, 0, 3'b000, castout_edge, 0, castout_ticket);
+    if (read_on && castout_on && read_edge > castout_edge)
+      bus.post(TT_READ, count_target, words, 0, 3'b100, read_edge, 0, read_ticket);
+
+    // Edge 40 comes 4000 ns after the start of a write frame
+    #(edge_40 - 4000.0 - $realtime);
+    spi.write_reg(REG_COUNT, random.next(), ok);
+    if (!ok) fail($sformatf("%s: write to COUNT refused", what));
+    if (spi.edge_time[40] - edge_40 > 0.01 || edge_40 - spi.edge_time[40] > 0.01)
+      fail($sformatf("%s: bench placed edge 40 at %0t, not at %0t", what, spi.edge_time[40], edge_40));
+    if (read_on) begin
+      bus.wait_placed(read_ticket, placed);
+      if (placed != read_edge) fail($sformatf("%s: read at edge %0d, not %0d", what, placed, read_edge));
+    end
+    if (castout_on) begin
+      bus.wait_placed(castout_ticket, placed);
+      if (placed != castout_edge)
+        fail($sformatf("%s: castout at edge %0d, not %0d", what, placed, castout_edge));
+    end
+    bus.wait_idle();
+    if (castout_on)
+      while (bus.edge_count < castout_edge + 28) @(posedge bus_clk);
+
+    reg_read(REG_COUNT, value);
+    events = "";
+    if (castout_on)
+      events = $sformatf(" install %0.2f ns",
+                         edge_40 - reference_time - 25.0 * (castout_edge - reference));
+    if (read_on)
+      events = {events, $sformatf(" offer %0.2f ns",
+                                  edge_40 - reference_time - 25.0 * (read_edge - reference))};
+    if (value[15:0] > (castout_on ? 1 : 0) || value[31:16] > (read_on ? 1 : 0))
+      fail($sformatf("%s: COUNT reads %h after a clear with edge 40 after the phase of the event by:%s",
+                     what, value, events));
+    bus.model.set_counts(value[15:0], value[31:16]);
+  endtask
+
+  // Bisects the time from an event's address phase to edge 40 of a clear
+  // down to 2 ns, a quarter of a core period, between a probe whose event is
+  // counted after the clear (1) and one whose event is counted before it
+  // (0). The core clock must be locked for the probes to agree.
+  task automatic count_search(input bit castout_on, input real after_delta, input real before_delta,
+                              input string what, output real boundary);
+    bit [31:0] value;
+    real after_clear;
+    real before_clear;
+    real middle;
+    int errors;
+
+    errors = total_errors();
+    after_clear = after_delta;
+    before_clear = before_delta;
+    count_probe(castout_on, after_clear, !castout_on, after_clear, 1'b1, what, value);
+    if (value != (castout_on ? 32'h0000_0001 : 32'h0001_0000))
+      fail($sformatf("%s: edge 40 %0.1f ns after the phase, COUNT reads %h, the event must count after the clear",
+                     what, after_clear, value));
+    count_probe(castout_on, before_clear, !castout_on, before_clear, 1'b1, what, value);
+    if (value != 32'h0)
+      fail($sformatf("%s: edge 40 %0.1f ns after the phase, COUNT reads %h, the event must count before the clear",
+                     what, before_clear, value));
+    while (before_clear - after_clear > 2.0 && total_errors() == errors) begin
+      middle = (after_clear + before_clear) / 2.0;
+      count_probe(castout_on, middle, !castout_on, middle, 1'b1, what, value);
+      if (value != 32'h0) after_clear = middle;
+      else before_clear = middle;
+    end
+    boundary = after_clear;
+    $display("NOTE %s: counted after the clear with edge 40 up to %0.2f ns after the phase, before it from %0.2f ns",
+             what, after_clear, before_clear);
+  endtask
+
+  task automatic test_count_clear();
+    bit [31:0] value;
+    bit ok;
+    real boundary;
+    int cuts[2];
+
+    // Counts kept through cut and refused frames
+    core_locked = 1'b1;
+    count_target = line_of(2990, 250);
+    castout(count_target, 2990, "read target of the COUNT probes");
+    bus.cycles(30);
+    count_events(4);
+    reg_read(REG_COUNT, value);
+    if (value[15:0] == 0 || value[31:16] == 0) fail($sformatf("COUNT reads %h after traffic", value));
+    check_count("COUNT after traffic");
+    cuts = '{9, 39};
+    foreach (cuts[index]) begin
+      spi.write_reg(REG_COUNT, 32'h0, ok, cuts[index]);
+      check_count($sformatf("COUNT after a write frame cut after %0d edges", cuts[index]));
+    end
+    reset_pulse(1'b0, 1'b0, 1'b1);
+    spi.write_reg(REG_COUNT, 32'h0, ok);
+    if (ok) fail("first write to COUNT after rst_spi_n accepted");
+    check_count("COUNT after a refused write");
+
+    // Cleared by an accepted write, whatever its data
+    reg_write(REG_COUNT, random.next() | 32'h8000_0001);
+    reg_expect(REG_COUNT, 32'h0, "COUNT after a write");
+
+    // Offers and installs around the clear
+    count_search(1'b0, -100.0, 300.0, "COUNT clear against an offer", boundary);
+    count_search(1'b1, 100.0, 700.0, "COUNT clear against an install", boundary);
+
+    // A slow frame that a core reset refuses, and in which the chip is
+    // ready again and counts before edge 40
+    spi.half_period = 250.0;
+    fork
+      spi.write_reg(REG_COUNT, 32'h0, ok);
+      begin
+        wait (spi_cs_n == 1'b0);
+        #1200.0;
+        reset_pulse(1'b1, 1'b0, 1'b0);
+        wait_ready("core reset in a write to COUNT");
+        count_events(3);
+        if (spi.edge_time[40] > spi.frame_start)
+          fail("write to COUNT across a core reset: events not counted before edge 40");
+      end
+    join
+    spi.half_period = 50.0;
+    if (ok) fail("write to COUNT across a core reset accepted");
+    frame_either("frame after a write to COUNT across a core reset");
+    check_count("COUNT after a write across a core reset");
+    reg_write(REG_COUNT, 32'hFFFF_FFFF);
+    reg_expect(REG_COUNT, 32'h0, "COUNT after the repeated write");
+    core_locked = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // COUNT held at 0xFFFF by bus traffic, then cleared
+  // --------------------------------------------------------------------------
+
+  function automatic bit [26:0] stream_line(int index);
+    return line_of(4000 + index / 256, index % 256);
+  endfunction
+
+  task automatic test_count_saturate();
+    real read_boundary;
+    real castout_boundary;
+    bit [31:0] value;
+    int index;
+    int first;
+    int last;
+    int retried_before;
+    bit stream_done;
+
+    core_locked = 1'b1;
+    power_on();
+
+    // Offsets of an offer and an install to the clear
+    count_target = line_of(2990, 250);
+    castout(count_target, 2990, "read target of the COUNT probes");
+    bus.cycles(30);
+    count_search(1'b0, -100.0, 300.0, "COUNT clear against an offer", read_boundary);
+    count_search(1'b1, 100.0, 700.0, "COUNT clear against an install", castout_boundary);
+    reg_write(REG_COUNT, 32'h0);
+    reg_expect(REG_COUNT, 32'h0, "COUNT before the stream");
+
+    // Castouts at the full bus rate, each followed by two read hits that
+    // another agent retries, until both counters are 256 past 0xFFFF. The
+    // reads take lines cast out 300 castouts back, which are still held.
+    bus.model.strict = 1'b0;
+    retried_before = bus.model.castouts_retried_by_chip;
+    index = 0;
+    stream_done = 1'b0;
+    first = bus.edge_count;
+    fork
+      begin
+        while (bus.model.installs_sure < COUNT_MAX + 256 || bus.model.offers_sure < COUNT_MAX + 256) begin
+          post(TT_CASTOUT, stream_line(index), -(index + 1));
+          if (index > 300 && bus.model.offers_sure < COUNT_MAX + 256) begin
+            post(TT_READ, stream_line(index - 300), 0, 0, 3'b100);
+            post(TT_READ, stream_line(index - 301), 0, 0, 3'b100);
+          end
+          index++;
+          while (bus.queue.size() > 6) @(posedge bus_clk);
+        end
+        bus.wait_idle();
+        last = bus.last_phase_edge;
+        stream_done = 1'b1;
+      end
+      begin
+        while (!stream_done) begin
+          bus.cycles(2000);
+          check_count("COUNT rising to 0xFFFF");
+        end
+      end
+    join
+    bus.model.strict = 1'b1;
+    bus.cycles(40);
+    reg_expect(REG_COUNT, 32'hFFFF_FFFF, "COUNT held at 0xFFFF");
+    if (bus.model.castouts_retried_by_chip != retried_before)
+      fail($sformatf("%0d castouts retried in the stream", bus.model.castouts_retried_by_chip - retried_before));
+    $display("FIGURE saturate_castouts %0d", index);
+    $display("FIGURE saturate_bus_cycles %0d", last - first);
+    $display("FIGURE saturate_offers %0d", bus.model.offers_sure);
+
+    // Clear at 0xFFFF with an offer in the core cycle of the clear, as the
+    // search found it, and an install next to it
+    castout(count_target, 2991, "read target of the last probe");
+    bus.cycles(30);
+    reg_expect(REG_COUNT, 32'hFFFF_FFFF, "COUNT before the clear at 0xFFFF");
+    count_probe(1'b1, castout_boundary - 3.0, 1'b1, read_boundary - 3.0, 1'b0, "clear at 0xFFFF", value);
+    $display("NOTE clear at 0xFFFF, edge 40 %0.2f ns after the read, install near %0.2f ns: COUNT reads %h",
+             read_boundary - 3.0, castout_boundary - 3.0, value);
+    reg_write(REG_COUNT, 32'h0);
+    reg_expect(REG_COUNT, 32'h0, "COUNT after the last clear");
+    core_locked = 1'b0;
+  endtask
+
   // --------------------------------------------------------------------------
   // Long random mixed traffic
   // --------------------------------------------------------------------------
@@ -1683,6 +2005,7 @@ module zl_tb;
     traffic_stop = 1'b0;
     traffic_running = 1'b0;
     zl_tb_fault_pkg::armed = 1'b0;
+    count_lines = 0;
     tags_in_use = 6;
     sets_in_use = 4;
     mix = 0;
@@ -1694,26 +2017,29 @@ module zl_tb;
     spi.random = new(seed * 13 + 5);
 
     case (test_name)
-      "workload":     test_workload();
-      "bist":         test_bist();
-      "bist_fault":   test_bist_fault();
-      "reset_alone":  test_reset_alone();
-      "reset_sweep":  test_reset_sweep();
-      "reset_random": test_reset_random();
-      "order":        test_order();
-      "parity":       test_parity();
-      "spi":          test_spi();
-      "random":       test_random();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "workload":       test_workload();
+      "bist":           test_bist();
+      "bist_fault":     test_bist_fault();
+      "reset_alone":    test_reset_alone();
+      "reset_sweep":    test_reset_sweep();
+      "reset_random":   test_reset_random();
+      "order":          test_order();
+      "parity":         test_parity();
+      "spi":            test_spi();
+      "random":         test_random();
+      "count_saturate": test_count_saturate();
+      default:          fail($sformatf("unknown test %s", test_name));
     endcase
     bus.cycles(20);
     finish();
   end
 
-  // Watchdog
+  // Watchdog. The saturation run needs about 20 ms.
   initial begin
     int limit_us;
-    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 4000;
+    string name;
+    if (!$value$plusargs("test=%s", name)) name = "workload";
+    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = (name == "count_saturate") ? 40000 : 4000;
     #(real'(limit_us) * 1000.0);
     fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
     finish();
diff --git a/tb/zl_tb_pkg.sv b/tb/zl_tb_pkg.sv
index 14ba6ff..a9bee60 100644
--- a/tb/zl_tb_pkg.sv
+++ b/tb/zl_tb_pkg.sv
@@ -30,7 +30,12 @@ package zl_tb_pkg;
   localparam bit [6:0] REG_EVENT     = 7'h04;
   localparam bit [6:0] REG_COUNT     = 7'h05;
   localparam bit [6:0] REG_SCRATCH   = 7'h06;
-  localparam bit [31:0] ID_VALUE     = 32'h5A4C3256;
+  localparam bit [6:0] REG_REVISION  = 7'h07;
+  localparam bit [31:0] ID_VALUE       = 32'h5A4C3256;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0101;
+
+  // Each half of COUNT holds at this value
+  localparam int COUNT_MAX = 65535;
 
   // Phase options
   localparam int OPT_BAD_ADDR_PAR = 1 << 0;
