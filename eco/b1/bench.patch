Revision B1 testbench: B1 behaviour is the default (+rev=a selects A), every
saturated dns value is checked at the port, and two directed runs, low_clamp
and gap_delays. Applied with patch -p1 after rtl.patch to a copy of tb/ and
model/.

--- /dev/null
+++ b/tb/bahia_mcf_b1_tests.svh
@@ -0,0 +1,226 @@
+// Revision B1 port checks and runs of bahia_mcf_tb.
+
+  // ------------------------------------------------------------------
+  // saturated outputs at the dns port
+
+  longint saturated_checked = 0;
+  longint low_clamp_seen [2] = '{0, 0};
+  bit full_negative = 1'b0;
+
+  function automatic int low_clamp();
+    return rev_b1 ? -32767 : -32768;
+  endfunction
+
+  // Every valid dns value of a last board lies within the clamp, in every run.
+  // This samples at the falling edge, where dns holds the value that check_dns
+  // compared at the rising edge, and takes the same reset and blanking windows.
+  function automatic void check_saturated_port();
+    int signed part;
+    string names[2];
+    names = '{"Q", "I"};
+    if (!reset_seen || clk_reset_edge || !board.locked || !board.last) return;
+    if (blank_state(cycle_count) != 0 || dns_valid !== 1'b1) return;
+    saturated_checked++;
+    for (int half = 0; half < 2; half++) begin
+      part = int'(signed'(dns_sum[24*half +: 24]));
+      if (part == low_clamp()) low_clamp_seen[half]++;
+      if (part < low_clamp() || part > 32767)
+        fail($sformatf("saturated dns %s is %0d, outside %0d to 32767 (slot %0d)",
+                       names[half], part, low_clamp(), model_slot()));
+      if (full_negative && part != low_clamp())
+        fail($sformatf("full negative scale: dns %s is %0d, not the low clamp %0d (slot %0d)",
+                       names[half], part, low_clamp(), model_slot()));
+    end
+  endfunction
+
+  always @(negedge clk) begin
+    check_saturated_port();
+    check_probe_delay();
+  end
+
+  // ------------------------------------------------------------------
+  // delay probes: one lane and one tap with a coefficient of -1 per output
+
+  bit probes_on = 1'b0;
+  longint probes_checked = 0;
+  longint probes_across_gap = 0;
+
+  int probe_delays[$] = '{0, 1, 2, 3, 7, 8, 16, 31, 64, 100, 128, 200, 246, 249, 250, 255};
+
+  function automatic int probe_owner(int row);
+    return (row % 8 + 3 * (row / 8)) % LANES;
+  endfunction
+
+  function automatic logic [31:0] probe_tap(int lane, int row, int tap);
+    if (lane != probe_owner(row) || tap != (row % 8 + row / 8) % macs) return tap_word(0, 0, 0);
+    return tap_word(probe_delays[(2 * lane + row / 8) % probe_delays.size()], -2048, 0);
+  endfunction
+
+  // dns value of a probe that reads a given sample: -I and -Q, exact
+  function automatic logic [47:0] probe_value(int lane, int number);
+    logic [31:0] sample;
+    sample = board.history(lane, number);
+    return {24'(-int'(signed'(sample[31:16]))), 24'(-int'(signed'(sample[15:0])))};
+  endfunction
+
+  // The port shows the sample that the probe's delay selects, counted in
+  // valid samples on B1. On a mismatch the delay that was read is searched for.
+  function automatic void check_probe_delay();
+    dns_expect_t expected;
+    logic [31:0] word;
+    int row;
+    int bank;
+    int owner;
+    int tap;
+    int position;
+    int delay;
+    int newest;
+    int read_delay;
+    int gaps;
+    if (!probes_on || !reset_seen || clk_reset_edge || !board.locked || board.last) return;
+    if (blank_state(cycle_count) != 0 || dns_valid !== 1'b1) return;
+    expected = board.expect_dns(int'(cycle_count - lock_cycle));
+    if (expected.valid != 1 || !expected.sum_known) return;
+    row = board.slot_snapshot[expected.slot % RING] * 8 + expected.output_index;
+    bank = board.slot_bank[expected.slot % RING];
+    owner = probe_owner(row);
+    tap = (row % 8 + row / 8) % macs;
+    word = board.bank_word[bank][owner][row][tap];
+    if (word[23:12] != 12'h800) return;
+    position = board.position_of[owner];
+    delay = int'(word[31:24]);
+    if (delay > dmax(position, board.lag)) delay = dmax(position, board.lag);
+    newest = board.newest_sample(owner, expected.slot);
+    if (newest - delay < 0 || expected.slot < 256) return;
+    probes_checked++;
+    gaps = delay + 1 - (board.valid_through[owner][expected.slot % RING]
+                        - board.valid_through[owner][(expected.slot - delay - 1) % RING]);
+    if (gaps != 0) probes_across_gap++;
+    if (dns_sum === probe_value(owner, newest - delay)) return;
+    read_delay = -1;
+    for (int other = 0; other < 256 && newest - other >= 0; other++)
+      if (dns_sum === probe_value(owner, newest - other)) begin
+        read_delay = other;
+        break;
+      end
+    fail($sformatf("gap delay: slot %0d output %0d, lane %0d at position %0d, tap %0d of delay %0d, %0d gaps in slots %0d to %0d: %s",
+                   expected.slot, expected.output_index, owner, position, tap, delay, gaps,
+                   expected.slot - delay, expected.slot,
+                   read_delay < 0 ? "the port shows no sample of the stream"
+                                  : $sformatf("the port shows the sample of delay %0d", read_delay)));
+  endfunction
+
+  task automatic program_probe_rows(int snapshots);
+    logic [31:0] words[TAPS];
+    for (int lane = 0; lane < LANES; lane++)
+      for (int row = 0; row < 8 * snapshots; row++) begin
+        for (int tap = 0; tap < TAPS; tap++) words[tap] = probe_tap(lane, row, tap);
+        write_row(lane, row, words);
+      end
+  endtask
+
+  function automatic void report_b1_checks();
+    $display("saturated dns outputs checked at the port: %0d, at the low clamp %0d: I %0d, Q %0d",
+             saturated_checked, low_clamp(), low_clamp_seen[1], low_clamp_seen[0]);
+    if (probes_on)
+      $display("delay probes checked at the port: %0d, %0d of them across a gap", probes_checked, probes_across_gap);
+  endfunction
+
+  // ------------------------------------------------------------------
+  // low_clamp: the last board driven to full negative saturation
+
+  task automatic run_low_clamp();
+    int target;
+    longint checked_before;
+    longint seen_before [2];
+    longint checked;
+    watchdog_cycles = 60000;
+    min_compared = 2500;
+    power_up();
+    data_mode = DATA_FULL_SCALE;
+    ups_mode = UPS_LARGE;
+    configure(1'b0, 1'b0, 0, 0, CHAIN_RESET, 0, 0);
+    start_streams();
+    wait_lock();
+    program_rows(TAPS_FULL_SCALE, 1);
+    request_swap(target);
+    wait_slot(target);
+
+    // The board becomes the last only once every sum is below the clamp, so
+    // the first saturated output that the port shows is at full negative scale.
+    note("every sum below the clamp, down to the most negative 24-bit value");
+    target_values = '{24'h800000, -24'sd4194304, -24'sd262144, -24'sd65536, -24'sd32770,
+                      -24'sd32769, -24'sd32768};
+    target_index = 0;
+    ups_mode = UPS_TARGET;
+    wait_slots(8);
+    apb_write(ADDR_CTRL, 32'h2);
+    checked_before = saturated_checked;
+    seen_before = low_clamp_seen;
+    full_negative = 1'b1;
+    wait_slots(290);
+    full_negative = 1'b0;
+    checked = saturated_checked - checked_before;
+    $display("full negative scale: %0d outputs, at %0d: I %0d, Q %0d", checked, low_clamp(),
+             low_clamp_seen[1] - seen_before[1], low_clamp_seen[0] - seen_before[0]);
+    if (checked < 1900) fail($sformatf("only %0d saturated outputs at full negative scale", checked));
+    for (int half = 0; half < 2; half++)
+      if (low_clamp_seen[half] - seen_before[half] != checked)
+        fail($sformatf("%0d of %0d outputs at full negative scale show the low clamp %0d on %s",
+                       low_clamp_seen[half] - seen_before[half], checked, low_clamp(), half ? "I" : "Q"));
+
+    note("sums on both sides of the low clamp");
+    target_values = '{-24'sd32769, -24'sd32768, -24'sd32767, -24'sd32766, 24'sd32767, 24'sd32768};
+    wait_slots(100);
+  endtask
+
+  // ------------------------------------------------------------------
+  // gap_delays: gaps at every chain position against probes of many delays
+
+  task automatic gaps_at_each_position();
+    for (int position = 0; position < LANES; position++) begin
+      force_gap_lane = board.lane_at[position];
+      wait_slots(1 + 2 * position);
+    end
+    for (int slot = 0; slot < 3; slot++) begin
+      force_gap_lane = board.lane_at[LANES - 1];
+      wait_slots(1);
+    end
+    force_gap_lane = board.lane_at[0];
+    wait_slots(1);
+    force_gap_lane = board.lane_at[1];
+    wait_slots(1);
+  endtask
+
+  task automatic run_gap_delays();
+    int target;
+    int reversed[LANES];
+    logic [23:0] orders[3];
+    watchdog_cycles = 80000;
+    min_compared = 6000;
+    power_up();
+    ups_mode = UPS_GARBAGE;
+    configure(1'b1, 1'b0, 2, 0, CHAIN_RESET, 12, 1);
+    start_streams();
+    wait_lock();
+    program_probe_rows(2);
+    request_swap(target);
+    wait_slot(target > 270 ? target : 270);
+    probes_on = 1'b1;
+
+    for (int position = 0; position < LANES; position++) reversed[position] = LANES - 1 - position;
+    orders[0] = CHAIN_RESET;
+    orders[1] = chain_value(reversed);
+    orders[2] = derangement();
+    foreach (orders[index]) begin
+      note($sformatf("gaps at each position with chain order %h", orders[index]));
+      if (index > 0) begin
+        apb_write(ADDR_CHAIN, {8'b0, orders[index]});
+        wait_slots(40);
+      end
+      gaps_at_each_position();
+      wait_slots(260);
+    end
+    if (probes_checked < 4000) fail($sformatf("only %0d delay probes checked", probes_checked));
+    if (probes_across_gap < 1000) fail($sformatf("only %0d delay probes read across a gap", probes_across_gap));
+  endtask
--- a/tb/bahia_mcf_tb.sv
+++ b/tb/bahia_mcf_tb.sv
@@ -324,6 +324,7 @@
              compared, valid_checked, dns_valid_seen, cap_compared);
     $display("APB accesses: %0d served (%0d reads compared), %0d refused in a clk reset, %0d met by a clk reset, %0d dropped by presetn",
              apb_count[0], reads_compared, apb_count[1], apb_count[2], apb_count[3]);
+    report_b1_checks();
     if (error_count == 0 && compared < min_compared) begin
       error_count++;
       $display("BENCH FAIL only %0d dns outputs compared, the run needs %0d", compared, min_compared);
@@ -1157,6 +1158,7 @@
   endtask
 
   `include "bahia_mcf_tests.svh"
+  `include "bahia_mcf_b1_tests.svh"
 
   // ------------------------------------------------------------------
   // run selection
@@ -1247,7 +1249,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("macs=%d", macs)) macs = 4;
-    rev_b1 = $test$plusargs("rev=b1");
+    rev_b1 = !$test$plusargs("rev=a");
     $timeformat(-9, 1, " ns", 0);
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
     if (random_state == 0) random_state = 32'h1;
@@ -1266,6 +1268,8 @@
       "apb_reset": run_apb_reset();
       "saturate": run_saturate();
       "status": run_status();
+      "low_clamp": run_low_clamp();
+      "gap_delays": run_gap_delays();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
