--- a/model/zl_ref_model.sv
+++ b/model/zl_ref_model.sv
@@ -27,6 +27,16 @@
 
   localparam int MAX_HYPOTHESES  = 4096;
 
+  // An event reaches the irq pin within this time of the bench's note of it,
+  // either way
+  localparam real EVENT_PIN_MARGIN = 1000.0;
+
+  // irq samples are judged this long after they were taken, so that every
+  // note and frame that bears on them has come in
+  localparam real PIN_LAG = 3000.0;
+
+  localparam real PIN_NEVER = 1.0e15;
+
   // ==========================================================================
   // Types
   // ==========================================================================
@@ -124,6 +134,25 @@
     bit  [26:0] line;
   } entry_t;
 
+  // A change that reaches the irq pin at no core edge up to 'first' and at
+  // every core edge from 'last' on, or perhaps never where 'maybe' is set.
+  // 'value' is {CTRL[8], CTRL[7:4]} for a write of CTRL.
+  typedef struct {
+    realtime  first;
+    realtime  last;
+    bit       maybe;
+    bit [4:0] value;
+  } pin_change_t;
+
+  typedef pin_change_t pin_list_t[$];
+
+  // irq in the core cycle that follows the core edge at 'edge_time'
+  typedef struct {
+    realtime edge_time;
+    logic    level;
+    bit      in_reset;
+  } pin_sample_t;
+
   // ==========================================================================
   // Model
   // ==========================================================================
@@ -165,6 +194,21 @@
     realtime     event_times[4][$];
     realtime     event_clear[4];
 
+    // CTRL, EVENT and the irq pin as seen from the pins
+    bit [4:0]    ctrl_base;
+    pin_change_t ctrl_changes[$];
+    pin_change_t event_sets[4][$];
+    pin_change_t event_clears[4][$];
+    pin_sample_t pin_samples[$];
+    bit          pin_started;
+    bit          pin_failing;
+    int          pin_checked;
+    int          pin_strict;
+    bit          pin_known;
+    realtime     pin_known_until;
+    bit [1:0]    pin_known_allowed;
+    string       pin_known_text;
+
     function new();
       ready = READY_NO;
       strict = 1'b1;
@@ -181,6 +225,15 @@
       clear_counts();
       for (int bit_index = 0; bit_index < 4; bit_index++)
         event_clear[bit_index] = 0.0;
+      ctrl_base = '0;
+      pin_started = 1'b0;
+      pin_failing = 1'b0;
+      pin_checked = 0;
+      pin_strict = 0;
+      pin_known = 1'b0;
+      pin_known_until = 0.0;
+      pin_known_allowed = '0;
+      pin_known_text = "";
       discard_cache();
     endfunction
 
@@ -935,6 +988,7 @@
 
     function void note_event(int bit_index, bit maybe);
       event_times[bit_index].push_back(maybe ? -$realtime : $realtime);
+      pin_event(bit_index, maybe);
     endfunction
 
     function void clear_event(int bit_index);
@@ -961,6 +1015,266 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // irq pin
+    // ------------------------------------------------------------------------
+
+    function pin_list_t inserted(pin_list_t changes, pin_change_t change);
+      int index;
+      pin_known = 1'b0;
+      index = changes.size();
+      while (index > 0 && changes[index - 1].first > change.first) index--;
+      changes.insert(index, change);
+      return changes;
+    endfunction
+
+    // An event as noted by the bench. The end of a BIST closes the oldest
+    // start that is still open.
+    function void pin_event(int bit_index, bit maybe);
+      pin_change_t change;
+      if (bit_index == 3)
+        foreach (event_sets[3][index])
+          if (event_sets[3][index].last == PIN_NEVER) begin
+            event_sets[3][index].last = $realtime + EVENT_PIN_MARGIN;
+            event_sets[3][index].maybe = maybe;
+            pin_known = 1'b0;
+            return;
+          end
+      change.first = $realtime - EVENT_PIN_MARGIN;
+      change.last = $realtime + EVENT_PIN_MARGIN;
+      change.maybe = maybe;
+      change.value = '0;
+      event_sets[bit_index] = inserted(event_sets[bit_index], change);
+    endfunction
+
+    // Write frame seen at the SPI pins after its edge 40. Without 'known' the
+    // frame lost its status bit to its end or to rst_spi_n, so it may or may
+    // not have been carried out.
+    function void register_write(bit [6:0] address, bit [31:0] data, realtime edge_40,
+                                 realtime edge_41, bit known, bit accepted, realtime period);
+      pin_change_t change;
+      if (known && !accepted) return;
+      change.first = edge_40 + period - 0.01;
+      change.last = edge_41 + period + 0.01;
+      change.maybe = !known;
+      change.value = {data[8], data[7:4]};
+      if (address == REG_CTRL) begin
+        ctrl_changes = inserted(ctrl_changes, change);
+
+        // A BIST start, unless BIST is busy, sets EVENT[3] at some time after
+        // it, which the BIST end note bounds
+        if (data[0]) begin
+          change.last = PIN_NEVER;
+          change.maybe = 1'b1;
+          event_sets[3] = inserted(event_sets[3], change);
+        end
+      end
+      if (address == REG_EVENT)
+        for (int bit_index = 0; bit_index < 4; bit_index++)
+          if (data[bit_index]) event_clears[bit_index] = inserted(event_clears[bit_index], change);
+    endfunction
+
+    function void pin_core_reset(realtime fall);
+      pin_change_t change;
+      change.first = fall;
+      change.last = fall;
+      change.maybe = 1'b0;
+      change.value = '0;
+      ctrl_changes = inserted(ctrl_changes, change);
+      for (int bit_index = 0; bit_index < 4; bit_index++)
+        event_clears[bit_index] = inserted(event_clears[bit_index], change);
+      foreach (event_sets[3][index])
+        if (event_sets[3][index].last == PIN_NEVER) begin
+          event_sets[3][index].last = fall;
+          event_sets[3][index].maybe = 1'b1;
+          pin_known = 1'b0;
+        end
+    endfunction
+
+    // Values {CTRL[8], CTRL[7:4]} that the irq register may have taken at the
+    // core edge at 'edge_time', one bit each
+    function bit [31:0] ctrl_values(realtime edge_time);
+      bit [31:0] values;
+      values = 32'h1 << ctrl_base;
+      foreach (ctrl_changes[index]) begin
+        if (edge_time <= ctrl_changes[index].first) continue;
+        if (edge_time >= ctrl_changes[index].last && !ctrl_changes[index].maybe)
+          values = 32'h1 << ctrl_changes[index].value;
+        else values |= 32'h1 << ctrl_changes[index].value;
+      end
+      return values;
+    endfunction
+
+    function void event_state(int bit_index, realtime edge_time, output bit may_one,
+                              output bit may_zero);
+      may_one = 1'b0;
+      may_zero = 1'b1;
+      foreach (event_sets[bit_index][index]) begin
+        pin_change_t set;
+        bit cleared;
+        bit kept;
+        set = event_sets[bit_index][index];
+        if (edge_time <= set.first) continue;
+
+        // May be 1 unless a clear surely after the event has surely acted
+        cleared = 1'b0;
+        foreach (event_clears[bit_index][other]) begin
+          pin_change_t clear;
+          clear = event_clears[bit_index][other];
+          if (!clear.maybe && clear.first >= set.last && clear.last <= edge_time) cleared = 1'b1;
+        end
+        if (!cleared) may_one = 1'b1;
+
+        // Surely 1 if no clear may lie between the event and the edge
+        if (!set.maybe && set.last <= edge_time) begin
+          kept = 1'b1;
+          foreach (event_clears[bit_index][other]) begin
+            pin_change_t clear;
+            clear = event_clears[bit_index][other];
+            if (clear.last > set.first && clear.first < edge_time) kept = 1'b0;
+          end
+          if (kept) may_zero = 1'b0;
+        end
+      end
+    endfunction
+
+    // Levels allowed with each possible CTRL value: 0 while the polarity
+    // bit is 0 and no enabled event is set, and so on
+    function bit [1:0] pin_allowed(realtime edge_time, output bit [31:0] values,
+                                   output bit [3:0] may_one, output bit [3:0] may_zero);
+      bit [1:0] allowed;
+      values = ctrl_values(edge_time);
+      for (int bit_index = 0; bit_index < 4; bit_index++)
+        event_state(bit_index, edge_time, may_one[bit_index], may_zero[bit_index]);
+      allowed = '0;
+      for (int value = 0; value < 32; value++) begin
+        bit [3:0] enables;
+        bit polarity;
+        if (!values[value]) continue;
+        enables = 4'(value);
+        polarity = value[4];
+        if ((enables & may_one) != 0) allowed[!polarity] = 1'b1;
+        if ((enables & ~may_zero) == 0) allowed[polarity] = 1'b1;
+      end
+      return allowed;
+    endfunction
+
+    function string values_text(bit [31:0] values);
+      string text;
+      text = "";
+      for (int value = 0; value < 32; value++)
+        if (values[value]) text = {text, $sformatf(" %03h", value << 4)};
+      return text;
+    endfunction
+
+    // First time after 'edge_time' at which a change may start or end
+    function realtime next_bound(realtime edge_time, output bit on_bound);
+      pin_change_t changes[$];
+      realtime bound;
+      changes = ctrl_changes;
+      for (int bit_index = 0; bit_index < 4; bit_index++)
+        changes = {changes, event_sets[bit_index], event_clears[bit_index]};
+      bound = PIN_NEVER;
+      on_bound = 1'b0;
+      foreach (changes[index]) begin
+        if (changes[index].first > edge_time && changes[index].first < bound) bound = changes[index].first;
+        if (changes[index].last > edge_time && changes[index].last < bound) bound = changes[index].last;
+        if (changes[index].first == edge_time || changes[index].last == edge_time) on_bound = 1'b1;
+      end
+      return bound;
+    endfunction
+
+    // The allowed levels hold between the bounds of the changes, so they are
+    // worked out again only when a bound is passed or a change comes in
+    function void pin_check(pin_sample_t sample);
+      bit [1:0] allowed;
+      bit wrong;
+      if (!pin_known || sample.edge_time >= pin_known_until) begin
+        bit [31:0] values;
+        bit [3:0] may_one;
+        bit [3:0] may_zero;
+        bit on_bound;
+        pin_prune(sample.edge_time);
+        pin_known_allowed = pin_allowed(sample.edge_time, values, may_one, may_zero);
+        pin_known_text = $sformatf("CTRL%s, EVENT may be 1 %b, may be 0 %b", values_text(values),
+                                   may_one, may_zero);
+        pin_known_until = next_bound(sample.edge_time, on_bound);
+        pin_known = !on_bound;
+      end
+      allowed = sample.in_reset ? 2'b01 : pin_known_allowed;
+      wrong = (sample.level !== 1'b0 && sample.level !== 1'b1) || !allowed[sample.level];
+      if (wrong && !pin_failing) begin
+        string text;
+        text = (allowed == 2'b01) ? "0" : ((allowed == 2'b10) ? "1" : "neither");
+        if (sample.in_reset) text = {text, " with rst_core_n low"};
+        else text = {text, " with ", pin_known_text};
+        fail($sformatf("irq is %b in the core cycle after the edge at %0t, allowed %s", sample.level,
+                       sample.edge_time, text));
+      end
+      pin_failing = wrong;
+      pin_checked++;
+      if (allowed == 2'b01 || allowed == 2'b10) pin_strict++;
+    endfunction
+
+    // Drops what no later sample can depend on
+    function void pin_prune(realtime edge_time);
+      int last_sure;
+      last_sure = -1;
+      foreach (ctrl_changes[index])
+        if (!ctrl_changes[index].maybe && ctrl_changes[index].last <= edge_time) last_sure = index;
+      if (last_sure >= 0) begin
+        ctrl_base = ctrl_changes[last_sure].value;
+        for (int index = 0; index <= last_sure; index++) void'(ctrl_changes.pop_front());
+      end
+      for (int bit_index = 0; bit_index < 4; bit_index++) begin
+        pin_change_t sets[$];
+        pin_change_t clears[$];
+        realtime earliest;
+        earliest = PIN_NEVER;
+        foreach (event_sets[bit_index][index]) begin
+          pin_change_t set;
+          bit cleared;
+          set = event_sets[bit_index][index];
+          cleared = 1'b0;
+          foreach (event_clears[bit_index][other]) begin
+            pin_change_t clear;
+            clear = event_clears[bit_index][other];
+            if (!clear.maybe && clear.first >= set.last && clear.last <= edge_time) cleared = 1'b1;
+          end
+          if (!cleared) begin
+            sets.push_back(set);
+            if (set.first < earliest) earliest = set.first;
+          end
+        end
+        foreach (event_clears[bit_index][other]) begin
+          pin_change_t clear;
+          clear = event_clears[bit_index][other];
+          if (clear.last > edge_time || clear.last > earliest) clears.push_back(clear);
+        end
+        event_sets[bit_index] = sets;
+        event_clears[bit_index] = clears;
+      end
+    endfunction
+
+    // Samples are judged once PIN_LAG has passed and no frame begun before
+    // them is still open. Judging starts with the first core reset.
+    function void pin_sample(realtime edge_time, logic level, bit in_reset, realtime hold_from);
+      pin_sample_t sample;
+      if (in_reset) pin_started = 1'b1;
+      if (!pin_started) return;
+      sample.edge_time = edge_time;
+      sample.level = level;
+      sample.in_reset = in_reset;
+      pin_samples.push_back(sample);
+      while (pin_samples.size() > 0 && pin_samples[0].edge_time < $realtime - PIN_LAG
+             && pin_samples[0].edge_time < hold_from)
+        pin_check(pin_samples.pop_front());
+    endfunction
+
+    function void pin_flush();
+      while (pin_samples.size() > 0) pin_check(pin_samples.pop_front());
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Per-cycle work: pins sampled at edge 'cycle'
     // ------------------------------------------------------------------------
 
--- a/tb/zl_tb.sv
+++ b/tb/zl_tb.sv
@@ -190,6 +190,102 @@
   );
 
   // ==========================================================================
+  // irq pin and register writes seen at the pins
+  // ==========================================================================
+
+  realtime   core_edge;
+  bit        pin_monitor_on;
+  realtime   frame_open;
+  int        frame_edges;
+  bit [39:0] frame_bits;
+  realtime   frame_edge_40;
+  realtime   frame_edge_41;
+  bit        frame_status;
+  bit        frame_known;
+  bit        frame_cut;
+  bit        frame_spi_reset;
+  bit        pin_recording;
+  realtime   pin_edges[$];
+  logic      pin_levels[$];
+
+  initial begin
+    core_edge = 0.0;
+    pin_monitor_on = 1'b0;
+    frame_open = PIN_NEVER;
+    frame_edges = 0;
+    frame_bits = '0;
+    frame_edge_40 = 0.0;
+    frame_edge_41 = 0.0;
+    frame_status = 1'b0;
+    frame_known = 1'b0;
+    frame_cut = 1'b0;
+    frame_spi_reset = 1'b0;
+    pin_recording = 1'b0;
+  end
+
+  always @(posedge core_clk) core_edge = $realtime;
+
+  // irq sampled in the middle of every core cycle, for the model and for the
+  // directed cases. The monitors start with the power-on reset, since the
+  // gate-level runs begin from random bench variables and clock levels.
+  always @(negedge core_clk)
+    if ($realtime > 0.0 && pin_monitor_on) begin
+      bus.model.pin_sample(core_edge, irq, !rst_core_n, frame_open);
+      if (pin_recording) begin
+        pin_edges.push_back(core_edge);
+        pin_levels.push_back(irq);
+      end
+    end
+
+  // The irq register is reset asynchronously with the core domain
+  always @(negedge rst_core_n)
+    if ($realtime > 0.0) begin
+      bus.model.pin_core_reset($realtime);
+      #1.0;
+      if (pin_monitor_on && irq !== 1'b0) fail($sformatf("irq is %b 1 ns after rst_core_n fell", irq));
+      pin_monitor_on = 1'b1;
+    end
+
+  // Write frames decoded for the model's CTRL and EVENT. A frame that
+  // rst_spi_n cuts before edge 40 is void, and one that it cuts later has
+  // lost its status bit.
+  always @(negedge spi_cs_n) begin
+    frame_open = $realtime;
+    frame_edges = 0;
+    frame_known = 1'b0;
+    frame_cut = !rst_spi_n;
+    frame_spi_reset = !rst_spi_n;
+  end
+
+  always @(posedge spi_sck)
+    if (!spi_cs_n) begin
+      frame_edges++;
+      if (frame_edges <= 40) frame_bits = {frame_bits[38:0], spi_mosi};
+      if (frame_edges == 40) frame_edge_40 = $realtime;
+      if (frame_edges == 41) frame_edge_41 = $realtime;
+    end
+
+  always @(negedge spi_sck)
+    if (!spi_cs_n && frame_edges == 41 && !frame_spi_reset) begin
+      frame_status = (spi_miso === 1'b1);
+      frame_known = (spi_miso === 1'b0 || spi_miso === 1'b1);
+    end
+
+  always @(negedge rst_spi_n)
+    if (!spi_cs_n) begin
+      if (frame_edges < 40) frame_cut = 1'b1;
+      frame_spi_reset = 1'b1;
+    end
+
+  always @(posedge spi_cs_n) begin
+    if ($realtime > 0.0 && pin_monitor_on && frame_edges >= 40 && !frame_bits[39] && !frame_cut)
+      bus.model.register_write(frame_bits[38:32], frame_bits[31:0], frame_edge_40,
+                               (frame_edges >= 41) ? frame_edge_41 : $realtime, frame_known,
+                               frame_status, core_high + core_low);
+    frame_open = PIN_NEVER;
+  end
+
+  // ==========================================================================
   // Checks and helpers
   // ==========================================================================
 
@@ -197,6 +293,7 @@
   prng       random;
   bit [31:0] scratch;
   bit [7:0]  ctrl_enables;
+  bit        ctrl_polarity;
   bit        traffic_stop;
   bit        traffic_running;
   bit [26:0] working_set[$];
@@ -280,10 +377,15 @@
     spi.write_reg(address, value, ok);
     if (!ok) fail($sformatf("write of register %0d refused", address));
     if (ok && address == REG_SCRATCH) scratch = value;
-    if (ok && address == REG_CTRL) ctrl_enables = {value[7:4], 4'h0};
+    if (ok && address == REG_CTRL) ctrl_track(value);
     if (ok && address == REG_COUNT) bus.model.clear_counts();
   endtask
 
+  function automatic void ctrl_track(input bit [31:0] value);
+    ctrl_enables = {value[7:4], 4'h0};
+    ctrl_polarity = value[8];
+  endfunction
+
   task automatic reg_expect(input bit [6:0] address, input bit [31:0] expected, input string what);
     bit [31:0] value;
     reg_read(address, value);
@@ -349,13 +451,14 @@
                      value[31:16], saturated(offers_low), saturated(offers_high)));
   endtask
 
+  // CTRL[8] inverts the pin from release 1.3 on
   task automatic check_irq(input string what);
     bit [31:0] value;
     reg_read(REG_EVENT, value);
     #200.0;
-    if (irq !== |(value[3:0] & ctrl_enables[7:4]))
-      fail($sformatf("%s: irq is %b with EVENT %h and enables %b", what, irq, value[3:0],
-                     ctrl_enables[7:4]));
+    if (irq !== (ctrl_polarity ^ |(value[3:0] & ctrl_enables[7:4])))
+      fail($sformatf("%s: irq is %b with EVENT %h, enables %b and CTRL[8] %b", what, irq, value[3:0],
+                     ctrl_enables[7:4], ctrl_polarity));
   endtask
 
   // ------------------------------------------------------------------------
@@ -393,6 +496,7 @@
     if (core) begin
       scratch = 32'h0;
       ctrl_enables = 8'h0;
+      ctrl_polarity = 1'b0;
     end
   endtask
 
@@ -416,6 +520,7 @@
     frame_refused("first frame after power-on");
     scratch = 32'h0;
     ctrl_enables = 8'h0;
+    ctrl_polarity = 1'b0;
   endtask
 
   // ------------------------------------------------------------------------
@@ -1547,8 +1652,9 @@
     reg_expect(REG_ID, ID_VALUE, "ID");
     reg_write(REG_ID, 32'hFFFF_FFFF);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
+    // CTRL[8] reads back from release 1.3 on
     reg_write(REG_CTRL, 32'hFFFF_FFF0);
-    reg_expect(REG_CTRL, 32'h0000_00F0, "CTRL enables");
+    reg_expect(REG_CTRL, 32'h0000_01F0, "CTRL enables and polarity");
     reg_write(REG_CTRL, 32'h0000_0000);
     reg_expect(REG_CTRL, 32'h0000_0000, "CTRL cleared");
     reg_read(REG_STATUS, value);
@@ -1962,6 +2068,552 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // irq polarity against events, enables, clears and resets
+  // --------------------------------------------------------------------------
+
+  bit [3:0] known_events;
+  int       irq_lines;
+
+  function automatic bit [31:0] ctrl_now();
+    return {23'h0, ctrl_polarity, ctrl_enables[7:4], 4'h0};
+  endfunction
+
+  function automatic bit irq_level(input bit [3:0] events, input bit [31:0] ctrl);
+    return ctrl[8] ^ |(events & ctrl[7:4]);
+  endfunction
+
+  task automatic pin_record();
+    pin_edges.delete();
+    pin_levels.delete();
+    pin_recording = 1'b1;
+  endtask
+
+  // The recorded pin shows levels[0] in every core cycle up to the one after
+  // the edge at firsts[0], levels[n] from the one after lasts[n-1] to the one
+  // after firsts[n], and the last level from the last window on. Within each
+  // window it changes at most once.
+  function automatic void pin_steps(input bit levels[$], input realtime firsts[$],
+                                    input realtime lasts[$], input string what);
+    int window;
+    bit switched;
+    pin_recording = 1'b0;
+    if (pin_edges.size() == 0 || (lasts.size() > 0 && pin_edges[$] < lasts[$])) begin
+      fail($sformatf("%s: the irq record ends before the last window", what));
+      return;
+    end
+    window = 0;
+    switched = 1'b0;
+    foreach (pin_edges[index]) begin
+      bit expected;
+      while (window < firsts.size() && pin_edges[index] >= lasts[window]) begin
+        window++;
+        switched = 1'b0;
+      end
+      if (window < firsts.size() && pin_edges[index] > firsts[window]) begin
+        if (pin_levels[index] === levels[window + 1]) switched = 1'b1;
+        expected = switched ? levels[window + 1] : levels[window];
+      end else expected = levels[window];
+      if (pin_levels[index] !== expected) begin
+        fail($sformatf("%s: irq is %b in the core cycle after the edge at %0t, expected %b", what,
+                       pin_levels[index], pin_edges[index], expected));
+        return;
+      end
+    end
+  endfunction
+
+  function automatic void pin_expect(input bit old_level, input bit new_level, input realtime first,
+                                     input realtime last, input string what);
+    bit      levels[$];
+    realtime firsts[$];
+    realtime lasts[$];
+    levels.push_back(old_level);
+    levels.push_back(new_level);
+    firsts.push_back(first);
+    lasts.push_back(last);
+    pin_steps(levels, firsts, lasts, what);
+  endfunction
+
+  function automatic void pin_hold(input bit level, input string what);
+    bit      levels[$];
+    realtime none[$];
+    levels.push_back(level);
+    pin_steps(levels, none, none, what);
+  endfunction
+
+  // A write frame with the pin recorded across it. The new level may reach
+  // the pin only one core cycle after edge 40, and must have by one core
+  // cycle after edge 41.
+  task automatic irq_write(input bit [6:0] address, input bit [31:0] value, input string what);
+    bit [3:0]  events;
+    bit [31:0] ctrl;
+    bit        old_level;
+    realtime   period;
+    events = known_events;
+    ctrl = ctrl_now();
+    old_level = irq_level(events, ctrl);
+    if (address == REG_CTRL) ctrl = value;
+    if (address == REG_EVENT) events &= ~value[3:0];
+    period = core_high + core_low;
+    pin_record();
+    #(2.0 * period);
+    reg_write(address, value);
+    #(4.0 * period);
+    pin_expect(old_level, irq_level(events, ctrl), spi.edge_time[40] + period - 0.01,
+               spi.edge_time[41] + period + 0.01, what);
+    if (address == REG_EVENT)
+      for (int bit_index = 0; bit_index < 4; bit_index++)
+        if (value[bit_index]) bus.model.clear_event(bit_index);
+    known_events = events;
+  endtask
+
+  // An address parity error (EVENT[0]) or a data parity error (EVENT[1])
+  // from the bus. The pin must hold its level up to the phase and show the
+  // new one 2 us after it.
+  task automatic irq_event(input int bit_index, input string what);
+    bit [3:0] events;
+    bit       old_level;
+    realtime  start;
+    int       cycle;
+    events = known_events;
+    events[bit_index] = 1'b1;
+    old_level = irq_level(known_events, ctrl_now());
+    pin_record();
+    bus.wait_idle();
+    start = $realtime;
+    irq_lines++;
+    if (bit_index == 0)
+      phase(TT_RESERVED, line_of(3500, irq_lines), 0, OPT_BAD_ADDR_PAR, 3'b000, 0, 0, cycle);
+    else
+      phase(TT_CASTOUT, line_of(3500, irq_lines), 3500 + irq_lines, OPT_BAD_DATA_PAR, 3'b000, 0,
+            random.below(8), cycle);
+    expect_rsp(cycle, RSP_RTY, what);
+    bus.wait_idle();
+    while ($realtime < start + 2100.0) @(posedge bus_clk);
+    pin_expect(old_level, irq_level(events, ctrl_now()), start, start + 2000.0, what);
+    known_events = events;
+  endtask
+
+  // A write of CTRL from 'ctrl_before' to 'ctrl_after' with edge 40 'delta'
+  // ns after a reserved phase 180 bus cycles ahead, which carries an address
+  // parity error where 'event_on' is set, with EVENT[0] cleared first where
+  // 'clear_first' is set. Gives the core edges at which the pin changed, in
+  // ns after the bus edge of that phase. The core clock must be locked to the
+  // bus clock, so that the core edges keep their place against the bus edges
+  // from one probe to the next.
+  task automatic irq_probe(input bit clear_first, input bit event_on, input bit [31:0] ctrl_before,
+                           input bit [31:0] ctrl_after, input real delta, input string what,
+                           output real changes[$]);
+    int        reference;
+    realtime   phase_time;
+    realtime   edge_40;
+    int        ticket;
+    int        placed;
+    bit [31:0] words[8];
+    bit        ok;
+
+    if (clear_first && known_events[0]) begin
+      clear_events(4'b0001);
+      known_events[0] = 1'b0;
+    end
+    if (ctrl_now() != ctrl_before) reg_write(REG_CTRL, ctrl_before);
+
+    bus.wait_idle();
+    @(posedge bus_clk);
+    #0.05;
+    reference = bus.edge_count;
+    phase_time = $realtime - 0.05 + 25.0 * 180;
+    line_words(0, words);
+    irq_lines++;
+    bus.post(TT_RESERVED, line_of(3500, irq_lines), words, event_on ? OPT_BAD_ADDR_PAR : 0, 3'b000,
+             reference + 180, 0, ticket);
+    edge_40 = phase_time + delta;
+    pin_record();
+
+    // Edge 40 comes 4000 ns after the start of a write frame
+    #(edge_40 - 4000.0 - $realtime);
+    spi.write_reg(REG_CTRL, ctrl_after, ok);
+    if (!ok) fail($sformatf("%s: write of CTRL refused", what));
+    else ctrl_track(ctrl_after);
+    if (spi.edge_time[40] - edge_40 > 0.01 || edge_40 - spi.edge_time[40] > 0.01)
+      fail($sformatf("%s: bench placed edge 40 at %0t, not at %0t", what, spi.edge_time[40], edge_40));
+    bus.wait_placed(ticket, placed);
+    if (placed != reference + 180)
+      fail($sformatf("%s: phase at edge %0d, not %0d", what, placed, reference + 180));
+    bus.wait_idle();
+    while ($realtime < edge_40 + 1500.0 || $realtime < phase_time + 2000.0) @(posedge bus_clk);
+    pin_recording = 1'b0;
+    if (event_on) known_events[0] = 1'b1;
+
+    changes.delete();
+    for (int index = 1; index < pin_edges.size(); index++) begin
+      if (pin_levels[index] !== 1'b0 && pin_levels[index] !== 1'b1)
+        fail($sformatf("%s: irq is %b after the core edge at %0t", what, pin_levels[index],
+                       pin_edges[index]));
+      if (pin_levels[index] !== pin_levels[index - 1]) changes.push_back(pin_edges[index] - phase_time);
+    end
+  endtask
+
+  function automatic string edges_text(input real changes[$]);
+    string text;
+    text = "";
+    foreach (changes[index]) text = {text, $sformatf(" %0.3f", changes[index])};
+    return (text == "") ? " none" : text;
+  endfunction
+
+  function automatic bit same_edges(input real changes[$], input real expected[$]);
+    if (changes.size() != expected.size()) return 1'b0;
+    foreach (changes[index])
+      if (changes[index] - expected[index] > 0.01 || expected[index] - changes[index] > 0.01) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // CTRL[8] flipped in the core cycle in which EVENT[0] is set, and one core
+  // cycle before and after it. The event alone and the write alone give the
+  // core edge of each; with both, the pin must follow each at its own edge,
+  // so it keeps its level where the two meet. With 'measure' clear the edges
+  // found by an earlier call are used, and only the write at the event's
+  // edge is measured again.
+  task automatic irq_timed(input bit [31:0] ctrl_before, input bit [31:0] ctrl_after,
+                           input string what, input bit measure, inout real event_edge,
+                           inout real delta, inout real write_edges[3]);
+    real   changes[$];
+    real   expected[$];
+    real   period;
+    string text;
+    int    errors;
+
+    errors = total_errors();
+    period = core_high + core_low;
+
+    // Event alone, then the write alone at a first guess
+    if (measure) begin
+      irq_probe(1'b1, 1'b1, ctrl_before, ctrl_before, 150.0, {what, ", event alone"}, changes);
+      if (changes.size() != 1) begin
+        fail($sformatf("%s, event alone: irq changed at%s, expected once", what, edges_text(changes)));
+        return;
+      end
+      event_edge = changes[0];
+      irq_probe(1'b1, 1'b0, ctrl_before, ctrl_after, 150.0, {what, ", write alone"}, changes);
+      if (changes.size() != 1) begin
+        fail($sformatf("%s, write alone: irq changed at%s, expected once", what, edges_text(changes)));
+        return;
+      end
+      if (changes[0] <= 150.0 + period - 0.01 || changes[0] >= 250.0 + period + 0.01)
+        fail($sformatf("%s, write alone: irq changed %0.3f ns after the phase, edge 40 came at 150 ns",
+                       what, changes[0]));
+      delta = 150.0 + event_edge - changes[0];
+    end
+
+    // Write moved to the event's core edge and one core cycle either side
+    for (int step = -1; step <= 1; step++) begin
+      if (!measure && step != 0) continue;
+      irq_probe(1'b1, 1'b0, ctrl_before, ctrl_after, delta + step * period, {what, ", write alone"},
+                changes);
+      if (changes.size() != 1 || changes[0] - event_edge - step * period > 0.01
+          || event_edge + step * period - changes[0] > 0.01) begin
+        fail($sformatf("%s: write with edge 40 %0.3f ns after the phase reached the pin at%s, expected %0d core cycles from the event's edge %0.3f",
+                       what, delta + step * period, edges_text(changes), step, event_edge));
+        return;
+      end
+      write_edges[step + 1] = changes[0];
+    end
+
+    // Both, each at its own edge
+    text = "";
+    for (int step = -1; step <= 1; step++) begin
+      expected.delete();
+      if (step != 0) begin
+        expected.push_back((step < 0) ? write_edges[step + 1] : event_edge);
+        expected.push_back((step < 0) ? event_edge : write_edges[step + 1]);
+      end
+      irq_probe(1'b1, 1'b1, ctrl_before, ctrl_after, delta + step * period, {what, ", both"}, changes);
+      if (!same_edges(changes, expected))
+        fail($sformatf("%s: CTRL %03h to %03h written %0d core cycles from the setting of EVENT[0], irq changed at%s, expected%s",
+                       what, ctrl_before, ctrl_after, step, edges_text(changes), edges_text(expected)));
+      text = {text, $sformatf(", %0d:%s", step, edges_text(changes))};
+    end
+
+    // Event timing unchanged over the probes
+    if (!measure) begin
+      irq_probe(1'b1, 1'b1, ctrl_before, ctrl_before, 150.0, {what, ", event alone again"}, changes);
+      if (changes.size() != 1 || changes[0] - event_edge > 0.01 || event_edge - changes[0] > 0.01)
+        fail($sformatf("%s: the event reached the pin at%s, first at %0.3f", what, edges_text(changes),
+                       event_edge));
+    end
+    if (total_errors() == errors)
+      $display("NOTE %s: event at the edge %0.3f ns after the phase, write with edge 40 at %0.3f ns, changes with both by step%s",
+               what, event_edge, delta, text);
+  endtask
+
+  task automatic test_irq();
+    bit [31:0] patterns[4];
+    bit        ok;
+    realtime   fall;
+    bit        done;
+
+    power_on();
+    irq_lines = 0;
+    known_events = 4'b0001;
+
+    // REVISION and the bits of CTRL that read back
+    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION");
+    reg_expect(REG_CTRL, 32'h0, "CTRL after power-on");
+    patterns = '{32'h0000_0100, 32'hFFFF_FFFE, 32'hFFFF_FE0E, 32'h0000_00A0};
+    foreach (patterns[index]) begin
+      reg_write(REG_CTRL, patterns[index]);
+      reg_expect(REG_CTRL, patterns[index] & CTRL_READ_MASK,
+                 $sformatf("CTRL after a write of %h", patterns[index]));
+    end
+    clear_events(4'b1111);
+    known_events = 4'h0;
+    reg_expect(REG_EVENT, 32'h0, "EVENT cleared");
+
+    // Polarity with no event enabled
+    irq_write(REG_CTRL, 32'h0000_0100, "CTRL[8] set, no event");
+    irq_write(REG_CTRL, 32'h0000_0000, "CTRL[8] cleared, no event");
+    irq_write(REG_CTRL, 32'h0000_01F0, "CTRL[8] set with every enable, no event");
+    irq_write(REG_CTRL, 32'h0000_00F0, "CTRL[8] cleared with every enable, no event");
+
+    // Events and enables in both polarities
+    irq_write(REG_CTRL, 32'h0000_0110, "CTRL[8] and EVENT[0] enable");
+    irq_event(0, "address parity error with CTRL[8] at 1");
+    irq_write(REG_CTRL, 32'h0000_0120, "CTRL[8] with EVENT[1] enable only, EVENT[0] set");
+    irq_event(1, "data parity error with CTRL[8] at 1");
+    irq_write(REG_CTRL, 32'h0000_0020, "CTRL[8] cleared with EVENT[1] set and enabled");
+    irq_write(REG_CTRL, 32'h0000_0040, "EVENT[2] enable only");
+    irq_write(REG_CTRL, 32'h0000_0140, "CTRL[8] with EVENT[2] enable only");
+    irq_write(REG_CTRL, 32'h0000_0180, "CTRL[8] with EVENT[3] enable only");
+    irq_write(REG_CTRL, 32'h0000_0130, "CTRL[8] with EVENT[0] and EVENT[1] enabled");
+    reg_expect(REG_EVENT, {28'h0, known_events}, "EVENT with both parity errors");
+    check_irq("both parity errors with CTRL[8] at 1");
+
+    // EVENT write-one-to-clear in both polarities
+    irq_write(REG_EVENT, 32'h0000_0000, "EVENT written 0 with CTRL[8] at 1");
+    irq_write(REG_EVENT, 32'h0000_0001, "EVENT[0] cleared, EVENT[1] still set, CTRL[8] at 1");
+    irq_write(REG_EVENT, 32'h0000_000C, "EVENT[3:2] cleared while 0, CTRL[8] at 1");
+    irq_write(REG_EVENT, 32'h0000_0002, "EVENT[1] cleared with CTRL[8] at 1");
+    reg_expect(REG_EVENT, 32'h0, "EVENT after the clears");
+    irq_write(REG_CTRL, 32'h0000_0030, "CTRL[8] cleared with EVENT[1:0] enabled, no event");
+    irq_event(0, "address parity error with CTRL[8] at 0");
+    irq_write(REG_EVENT, 32'h0000_0001, "EVENT[0] cleared with CTRL[8] at 0");
+
+    // EVENT clear and CTRL write in back-to-back frames take effect in frame
+    // order, each in its own frame's window
+    irq_event(1, "data parity error before back-to-back frames");
+    begin
+      bit      levels[$];
+      realtime firsts[$];
+      realtime lasts[$];
+      realtime period;
+      period = core_high + core_low;
+      pin_record();
+      #(2.0 * period);
+      clear_events(4'b0010);
+      firsts.push_back(spi.edge_time[40] + period - 0.01);
+      lasts.push_back(spi.edge_time[41] + period + 0.01);
+      reg_write(REG_CTRL, 32'h0000_0130);
+      firsts.push_back(spi.edge_time[40] + period - 0.01);
+      lasts.push_back(spi.edge_time[41] + period + 0.01);
+      #(4.0 * period);
+      levels.push_back(1'b1);
+      levels.push_back(1'b0);
+      levels.push_back(1'b1);
+      pin_steps(levels, firsts, lasts, "EVENT[1] cleared, then CTRL[8] set in the next frame");
+      known_events[1] = 1'b0;
+    end
+
+    // Enables and polarity written in one frame: no cycle of the new enables
+    // at the old polarity
+    irq_event(0, "address parity error before the one-frame writes");
+    irq_write(REG_CTRL, 32'h0000_0000, "enables and CTRL[8] cleared in one frame");
+    irq_write(REG_CTRL, 32'h0000_0110, "EVENT[0] enable and CTRL[8] set in one frame");
+    irq_write(REG_CTRL, 32'h0000_0000, "EVENT[0] enable and CTRL[8] cleared in one frame");
+    irq_write(REG_CTRL, 32'h0000_0010, "EVENT[0] enable alone");
+    irq_write(REG_CTRL, 32'h0000_0100, "EVENT[0] enable cleared and CTRL[8] set in one frame");
+    irq_write(REG_CTRL, 32'h0000_0010, "EVENT[0] enable set and CTRL[8] cleared in one frame");
+
+    // Enables and polarity act at one core edge, measured with the clocks
+    // locked
+    core_locked = 1'b1;
+    begin
+      real enables_alone[$];
+      real polarity_alone[$];
+      real both[$];
+      irq_probe(1'b0, 1'b0, 32'h0000_0000, 32'h0000_0010, 150.0, "EVENT[0] enable alone",
+                enables_alone);
+      irq_probe(1'b0, 1'b0, 32'h0000_0000, 32'h0000_0100, 150.0, "CTRL[8] alone", polarity_alone);
+      irq_probe(1'b0, 1'b0, 32'h0000_0000, 32'h0000_0110, 150.0, "EVENT[0] enable and CTRL[8] together",
+                both);
+      if (enables_alone.size() != 1 || !same_edges(enables_alone, polarity_alone))
+        fail($sformatf("with EVENT[0] set, a write of the enable changed irq at%s and one of CTRL[8] at%s, expected once each at one core edge",
+                       edges_text(enables_alone), edges_text(polarity_alone)));
+      if (both.size() != 0)
+        fail($sformatf("with EVENT[0] set, CTRL 000 to 110 changed irq at%s, expected no change", edges_text(both)));
+      $display("NOTE with EVENT[0] set, irq changed at%s for the enable, at%s for CTRL[8] and at%s for both",
+               edges_text(enables_alone), edges_text(polarity_alone), edges_text(both));
+    end
+
+    // CTRL[8] flipped in the core cycle in which an event is set
+    begin
+      real event_edge;
+      real delta;
+      real write_edges[3];
+      event_edge = 0.0;
+      delta = 0.0;
+      write_edges = '{0.0, 0.0, 0.0};
+      irq_timed(32'h0000_0010, 32'h0000_0110, "CTRL[8] set in the event's cycle", 1'b1, event_edge, delta,
+                write_edges);
+      irq_timed(32'h0000_0110, 32'h0000_0010, "CTRL[8] cleared in the event's cycle", 1'b0, event_edge,
+                delta, write_edges);
+    end
+    core_locked = 1'b0;
+
+    // Core reset in mid-traffic with CTRL[8] at 1 and the pin high
+    bus.model.strict = 1'b0;
+    clear_events(4'b1111);
+    known_events = 4'h0;
+    irq_write(REG_CTRL, 32'h0000_01F0, "every enable and CTRL[8], no event");
+    pin_record();
+    fork
+      for (int index = 0; index < 16; index++)
+        post((index % 2 == 0) ? TT_CASTOUT : TT_READ, line_of(3600 + index / 2, 40 + index / 2),
+             3600 + index);
+      begin
+        bus.cycles(70);
+        #3.7;
+        fall = $realtime;
+        reset_pulse(1'b1, 1'b0, 1'b0);
+      end
+    join
+    while (bus.queue.size() > 0) @(posedge bus_clk);
+    frame_refused("first frame after rst_core_n with CTRL[8] at 1");
+    reg_expect(REG_CTRL, 32'h0, "CTRL after rst_core_n with CTRL[8] at 1");
+    reg_expect(REG_EVENT, 32'h0, "EVENT after rst_core_n");
+    wait_ready("rst_core_n with CTRL[8] at 1");
+    known_events = 4'b0001;
+    castout(line_of(3610, 60), 3610, "castout after rst_core_n");
+    pin_expect(1'b1, 1'b0, fall - (core_high + core_low), fall + 1.0,
+               "rst_core_n in mid-traffic with CTRL[8] at 1: high before, low during and after");
+    irq_event(1, "data parity error after rst_core_n, before CTRL is written");
+    irq_write(REG_CTRL, 32'h0000_0100, "CTRL[8] written after rst_core_n");
+
+    // Core reset in mid-traffic with CTRL[8] at 1 and events pending
+    irq_write(REG_CTRL, 32'h0000_01F0, "every enable and CTRL[8], events pending");
+    pin_record();
+    tags_in_use = 6;
+    sets_in_use = 4;
+    mix = 0;
+    traffic_stop = 1'b0;
+    fork
+      traffic(300);
+      begin
+        bus.cycles(150);
+        #5.9;
+        reset_pulse(1'b1, 1'b0, 1'b0);
+        bus.cycles(16);
+        traffic_stop = 1'b1;
+      end
+    join
+    while (bus.queue.size() > 0) @(posedge bus_clk);
+    frame_refused("first frame after rst_core_n with events pending");
+    reg_expect(REG_CTRL, 32'h0, "CTRL after rst_core_n with events pending");
+    wait_ready("rst_core_n with events pending");
+    known_events = 4'b0001;
+    pin_hold(1'b0, "rst_core_n in mid-traffic with CTRL[8] at 1 and events pending");
+
+    // Write of CTRL refused across a core reset
+    pin_record();
+    spi.half_period = 250.0;
+    fork
+      spi.write_reg(REG_CTRL, 32'h0000_0100, ok);
+      begin
+        wait (spi_cs_n == 1'b0);
+        #1200.0;
+        reset_pulse(1'b1, 1'b0, 1'b0);
+        wait_ready("core reset in a write of CTRL");
+      end
+    join
+    spi.half_period = 50.0;
+    if (ok) fail("write of CTRL across a core reset accepted");
+    frame_either("frame after a write of CTRL across a core reset");
+    reg_expect(REG_CTRL, 32'h0, "CTRL after a write refused across a core reset");
+    pin_hold(1'b0, "write of CTRL[8] refused across a core reset");
+    known_events = 4'b0001;
+    irq_write(REG_CTRL, 32'h0000_0100, "CTRL[8] written again after the refused frame");
+
+    // Bus and SPI resets leave CTRL and the pin alone
+    pin_record();
+    reset_pulse(1'b0, 1'b1, 1'b0);
+    wait_ready("rst_bus_n with CTRL[8] at 1");
+    reg_expect(REG_CTRL, 32'h0000_0100, "CTRL after rst_bus_n");
+    reset_pulse(1'b0, 1'b0, 1'b1);
+    frame_refused("first frame after rst_spi_n with CTRL[8] at 1");
+    reg_expect(REG_CTRL, 32'h0000_0100, "CTRL after rst_spi_n");
+    fork
+      spi.write_reg(REG_CTRL, 32'h0000_0000, ok);
+      begin
+        wait (spi_cs_n == 1'b0);
+        #(30.0 * 100.0);
+        reset_pulse(1'b0, 1'b0, 1'b1);
+      end
+    join
+    if (ok) fail("write of CTRL cut by rst_spi_n before edge 40 accepted");
+    frame_either("frame after a write of CTRL cut by rst_spi_n");
+    reg_expect(REG_CTRL, 32'h0000_0100, "CTRL after a write cut by rst_spi_n before edge 40");
+    pin_hold(1'b1, "rst_bus_n, rst_spi_n and a cut write with CTRL[8] at 1");
+
+    // A write of CTRL whose edge 40 has passed is carried out through rst_spi_n
+    begin
+      realtime period;
+      period = core_high + core_low;
+      pin_record();
+      fork
+        spi.write_reg(REG_CTRL, 32'h0000_0000, ok);
+        begin
+          wait (spi_cs_n == 1'b0);
+          #(41.0 * 100.0 + 5.0);
+          reset_pulse(1'b0, 1'b0, 1'b1);
+        end
+      join
+      ctrl_track(32'h0);
+      #(4.0 * period);
+      pin_expect(1'b1, 1'b0, spi.edge_time[40] + period - 0.01, spi.edge_time[41] + period + 0.01,
+                 "write of CTRL[8] with rst_spi_n after edge 41");
+      frame_refused("first frame after a write of CTRL with rst_spi_n after edge 41");
+      reg_expect(REG_CTRL, 32'h0, "CTRL after a write with rst_spi_n after edge 41");
+    end
+
+    // Random traffic with CTRL and EVENT written at random times
+    bus.model.strict = 1'b0;
+    bus.noise = 1'b1;
+    tags_in_use = 6;
+    sets_in_use = 6;
+    mix = 0;
+    traffic_stop = 1'b0;
+    done = 1'b0;
+    fork
+      begin
+        traffic(400);
+        done = 1'b1;
+      end
+      while (!done) begin
+        bus.cycles(20 + random.below(100));
+        case (random.below(3))
+          0:       reg_write(REG_CTRL, random.next() & CTRL_READ_MASK);
+          1:       clear_events(4'(random.next()));
+          default: check_event("random traffic with random CTRL[8]");
+        endcase
+      end
+    join
+    bus.noise = 1'b0;
+    bus.wait_idle();
+    bus.cycles(60);
+    check_event("end of random traffic with random CTRL[8]");
+    check_irq("end of random traffic with random CTRL[8]");
+    check_count("end of random traffic with random CTRL[8]");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Long random mixed traffic
   // --------------------------------------------------------------------------
 
@@ -2002,6 +2654,8 @@
     bench_errors = 0;
     scratch = 32'h0;
     ctrl_enables = 8'h0;
+    ctrl_polarity = 1'b0;
+    known_events = 4'h0;
     traffic_stop = 1'b0;
     traffic_running = 1'b0;
     zl_tb_fault_pkg::armed = 1'b0;
@@ -2030,6 +2684,10 @@
       "count_saturate": test_count_saturate();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // The locked limit allows twelve bench runs, so the polarity cases of
+    // release 1.3 follow the SPI cases in the spi run.
+    if (test_name == "spi") test_irq();
     bus.cycles(20);
     finish();
   end
@@ -2046,6 +2704,9 @@
   end
 
   function automatic void finish();
+    bus.model.pin_flush();
+    $display("NOTE irq checked against the model in %0d core cycles, %0d of them with one level allowed",
+             bus.model.pin_checked, bus.model.pin_strict);
     $display("run %s seed %0d: %0d bus cycles, %0d interventions, %0d SPI frames, %0d model states, %0d errors",
              test_name, seed, bus.edge_count, bus.model.interventions_done, spi.frames,
              bus.model.peak_states, total_errors());
--- a/tb/zl_tb_pkg.sv
+++ b/tb/zl_tb_pkg.sv
@@ -32,7 +32,12 @@
   localparam bit [6:0] REG_SCRATCH   = 7'h06;
   localparam bit [6:0] REG_REVISION  = 7'h07;
   localparam bit [31:0] ID_VALUE       = 32'h5A4C3256;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0101;
+
+  // Release 1.3 reads 0x00000103, release 1.1 0x00000101
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0103;
+
+  // CTRL bits that read back: the irq polarity and the enables
+  localparam bit [31:0] CTRL_READ_MASK = 32'h0000_01F0;
 
   // Each half of COUNT holds at this value
   localparam int COUNT_MAX = 65535;
