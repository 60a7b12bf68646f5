Revision C testbench: the run converter_rate feeds every lane from a
converter at 153.6 MS/s against the clock, so the slots without a sample fall
where the converter's phase puts them. Applied with patch -p1 after
eco/b1/rtl.patch and eco/b1/bench.patch.

--- /dev/null
+++ b/tb/bahia_mcf_c_tests.svh
@@ -0,0 +1,240 @@
+// Revision C run of bahia_mcf_tb: the lanes fed at the converter's rate.
+
+  // ------------------------------------------------------------------
+  // converter at 153.6 MS/s for every lane
+
+  localparam longint CONVERTER_KSPS = 153600;
+  localparam longint PS_PER_MS = 64'd1000000000;
+
+  bit converter_on = 1'b0;
+  bit converter_started = 1'b0;
+  longint converter_lead_ps = 0;
+  longint converter_origin_ps = 0;
+  longint converter_used [LANES];
+  longint converter_accepted [LANES];
+  longint converter_lost [LANES];
+  longint converter_first_ps [LANES];
+  longint converter_last_ps [LANES];
+  longint converter_first_phase [LANES];
+  longint converter_last_phase [LANES];
+  int converter_gaps [LANES][$];
+  longint gap_outputs [LANES][$];
+  int gap_noted = -1;
+
+  // $realtime is read into a variable first, because Verilator rounds it to
+  // whole nanoseconds where it is scaled in place.
+  function automatic longint now_ps();
+    realtime stamp;
+    stamp = $realtime;
+    return longint'(stamp * 1000.0);
+  endfunction
+
+  function automatic bit converter_feeds();
+    return converter_on;
+  endfunction
+
+  // Sample n leaves the converter n / 153.6 MHz after its origin. Time is
+  // counted in whole picoseconds and multiplied by the rate in kS/s, so the
+  // arithmetic is exact and the gaps never drift against the clock. The
+  // remainder (phase) is how long the newest sample has waited, in units of
+  // 1/153600 ps.
+  function automatic bit converter_take(int lane);
+    longint elapsed;
+    longint made;
+    longint phase;
+    int slot;
+    if (!converter_started) begin
+      converter_started = 1'b1;
+      converter_origin_ps = now_ps() - converter_lead_ps;
+    end
+    elapsed = now_ps() - converter_origin_ps;
+    made = elapsed * CONVERTER_KSPS / PS_PER_MS + 1;
+    phase = elapsed * CONVERTER_KSPS % PS_PER_MS;
+
+    // A slot carries a sample only when one was made since the lane's last
+    // slot. A sample that no slot carried is lost.
+    if (made <= converter_used[lane]) begin
+      slot = int'((cycle_count - lock_cycle) / 8);
+      if (!board.locked) bench_error("converter gap before the lock");
+      converter_gaps[lane].push_back(slot);
+      gap_outputs[lane].push_back(0);
+      if (slot != gap_noted) note($sformatf("converter gap: slot %0d has no sample", slot));
+      gap_noted = slot;
+      return 1'b0;
+    end
+    converter_lost[lane] += made - converter_used[lane] - 1;
+    converter_used[lane] = made;
+    if (converter_accepted[lane] == 0) begin
+      converter_first_ps[lane] = now_ps();
+      converter_first_phase[lane] = phase;
+    end
+    converter_last_ps[lane] = now_ps();
+    converter_last_phase[lane] = phase;
+    converter_accepted[lane]++;
+    return 1'b1;
+  endfunction
+
+  // ------------------------------------------------------------------
+  // outputs read across a gap
+
+  bit gap_count_on = 1'b0;
+  longint outputs_across_gap = 0;
+
+  // Half a cycle after check_dns and under its conditions, each output that
+  // it compared is counted against every gap slot that a lane's taps span.
+  // An output of slot s spans gap slot g through a tap of delay d when
+  // s - d <= g <= s, which is where revision A reads another sample.
+  function automatic void count_gap_outputs();
+    dns_expect_t expected;
+    logic [31:0] word;
+    int row;
+    int bank;
+    int delay;
+    int limit;
+    int gap;
+    bit across;
+    bit spans;
+    if (!gap_count_on || !reset_seen || clk_reset_edge || !board.locked) return;
+    if (blank_state(cycle_count) != 0 || dns_valid !== 1'b1) return;
+    expected = board.expect_dns(int'(cycle_count - lock_cycle));
+    if (expected.valid != 1 || !expected.sum_known) return;
+    row = board.slot_snapshot[expected.slot % RING] * 8 + expected.output_index;
+    bank = board.slot_bank[expected.slot % RING];
+    across = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      limit = dmax(board.position_of[lane], board.lag);
+      for (int index = 0; index < converter_gaps[lane].size(); index++) begin
+        gap = converter_gaps[lane][index];
+        spans = 1'b0;
+        for (int tap = 0; tap < macs; tap++) begin
+          word = board.bank_word[bank][lane][row][tap];
+          delay = int'(word[31:24]);
+          if (delay > limit) delay = limit;
+          if (expected.slot - delay <= gap && gap <= expected.slot) spans = 1'b1;
+        end
+        if (spans) begin
+          gap_outputs[lane][index]++;
+          across = 1'b1;
+        end
+      end
+    end
+    if (across) outputs_across_gap++;
+  endfunction
+
+  always @(negedge clk) count_gap_outputs();
+
+  // ------------------------------------------------------------------
+  // converter_rate: two gap slots in every lane, and the sustained rate
+
+  localparam int GAPS_CROSSED_MIN = 2;
+  localparam int GAP_OUTPUTS_MIN = 1000;
+  localparam int ACROSS_GAP_MIN = 3000;
+  localparam int GAP_REACH_SLOTS = 260;
+  localparam int CONVERTER_SLOTS_MAX = 2400;
+
+  // At 813 ps this lead puts the first gap in slot 280, where every tap
+  // already reads known history, and the second in slot 1295.
+  localparam int CONVERTER_LEAD_PS = 1795;
+
+  // Every lane has crossed two gaps with the whole delay range, and its
+  // newest sample waited no longer than its first did. The measured span
+  // then covers whole periods of the gap pattern.
+  function automatic bit converter_done();
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (converter_gaps[lane].size() < GAPS_CROSSED_MIN) return 1'b0;
+      if (board.newest < converter_gaps[lane][GAPS_CROSSED_MIN - 1] + GAP_REACH_SLOTS) return 1'b0;
+      if (converter_last_phase[lane] > converter_first_phase[lane]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic run_converter_rate();
+    int target;
+    longint slot_ps;
+    longint intervals;
+    longint span_ps;
+    longint span_error;
+    real msps;
+    real fewest_msps;
+    int crossed;
+    string gap_text;
+    watchdog_cycles = 50000;
+    min_compared = 12000;
+    if (!$value$plusargs("converter_lead_ps=%d", converter_lead_ps)) converter_lead_ps = CONVERTER_LEAD_PS;
+    if (converter_lead_ps < 0) bench_error($sformatf("converter lead of %0d ps", converter_lead_ps));
+    slot_ps = 8 * longint'(period_ns * 1000.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      converter_used[lane] = 0;
+      converter_accepted[lane] = 0;
+      converter_lost[lane] = 0;
+      converter_first_phase[lane] = 0;
+      converter_last_phase[lane] = 0;
+    end
+    power_up();
+    ups_mode = UPS_GARBAGE;
+    configure(1'b1, 1'b0, 2, 0, derangement(), 0, 0);
+
+    // The taps are written before the lock, so that the gap slots follow
+    // from the lead alone and not from the length of the APB traffic.
+    program_rows(TAPS_RANDOM, 1);
+    gap_count_on = 1'b1;
+    converter_on = 1'b1;
+    start_streams();
+    wait_lock();
+    request_swap(target);
+
+    note("converter at 153.6 MS/s until two gaps lie a whole delay range behind");
+    while (!converter_done() && board.newest < CONVERTER_SLOTS_MAX) wait_slots(1);
+
+    // Stop at a slot boundary. Each lane's count is then compared with the
+    // valid samples that the model was given.
+    @(posedge clk);
+    #(SETTLE_NS);
+    while (floor_mod(cycle_count - stream_origin, 8) != 1) begin
+      @(posedge clk);
+      #(SETTLE_NS);
+    end
+    streams_on = 1'b0;
+    converter_on = 1'b0;
+    wait_cycles(40);
+
+    $display("converter %0.3f MS/s, slots %0.3f MS/s at %0d ps a cycle, converter lead %0d ps",
+             real'(CONVERTER_KSPS) / 1000.0, 1.0e6 / real'(slot_ps), slot_ps / 8, converter_lead_ps);
+    fewest_msps = 0.0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      apb_read(lane_register(lane, OFFSET_COUNT));
+      if (converter_lost[lane] != 0)
+        fail($sformatf("lane %0d lost %0d converter samples, made two at a time between its slots",
+                       lane, converter_lost[lane]));
+
+      // Each end lies on a slot start up to one slot after the converter made
+      // its sample, so the span may differ from the converter's by less than
+      // one slot.
+      intervals = converter_accepted[lane] - 1;
+      span_ps = converter_last_ps[lane] - converter_first_ps[lane];
+      msps = (intervals > 0 && span_ps > 0) ? real'(intervals) * 1.0e6 / real'(span_ps) : 0.0;
+      span_error = intervals * PS_PER_MS - span_ps * CONVERTER_KSPS;
+      if (intervals < 1 || span_error >= slot_ps * CONVERTER_KSPS || -span_error >= slot_ps * CONVERTER_KSPS)
+        fail($sformatf("lane %0d took %0d samples in %0d ps, %0.3f MS/s against the converter's %0.3f",
+                       lane, converter_accepted[lane], span_ps, msps, real'(CONVERTER_KSPS) / 1000.0));
+      if (lane == 0 || msps < fewest_msps) fewest_msps = msps;
+
+      crossed = 0;
+      gap_text = "";
+      for (int index = 0; index < converter_gaps[lane].size(); index++) begin
+        if (gap_outputs[lane][index] >= GAP_OUTPUTS_MIN) crossed++;
+        gap_text = {gap_text, $sformatf(" %0d (%0d)", converter_gaps[lane][index], gap_outputs[lane][index])};
+      end
+      $display("lane %0d: %0d samples in %0.3f ns, %0.4f MS/s, first and last waited %0.1f and %0.1f ps, %0d gap slots crossed, slot (outputs across):%s",
+               lane, converter_accepted[lane], real'(span_ps) / 1000.0, msps,
+               real'(converter_first_phase[lane]) / real'(CONVERTER_KSPS),
+               real'(converter_last_phase[lane]) / real'(CONVERTER_KSPS), crossed, gap_text);
+      if (crossed < GAPS_CROSSED_MIN)
+        fail($sformatf("lane %0d crossed %0d gap slots with %0d outputs checked across each, the run needs %0d",
+                       lane, crossed, GAP_OUTPUTS_MIN, GAPS_CROSSED_MIN));
+    end
+    $display("outputs checked across a gap: %0d", outputs_across_gap);
+    if (outputs_across_gap < ACROSS_GAP_MIN)
+      fail($sformatf("only %0d outputs checked across a gap", outputs_across_gap));
+    $display("FIGURE converter_msps %0.3f", fewest_msps);
+  endtask
--- a/tb/bahia_mcf_tb.sv
+++ b/tb/bahia_mcf_tb.sv
@@ -527,6 +527,7 @@
       drive_data[lane] = new_sample();
       if (streams_on && phase == 0 && !smp_quiet) begin
         gap = int'(rand32() % 100) < gap_percent || force_gap_lane == lane;
+        if (converter_feeds()) gap = !converter_take(lane);
         drive_valid[lane] = !gap;
       end
     end
@@ -1159,6 +1160,7 @@
 
   `include "bahia_mcf_tests.svh"
   `include "bahia_mcf_b1_tests.svh"
+  `include "bahia_mcf_c_tests.svh"
 
   // ------------------------------------------------------------------
   // run selection
@@ -1270,6 +1272,7 @@
       "status": run_status();
       "low_clamp": run_low_clamp();
       "gap_delays": run_gap_delays();
+      "converter_rate": run_converter_rate();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
