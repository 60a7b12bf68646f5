// Run sequences of bahia_mcf_tb, one task a run.

  // ------------------------------------------------------------------
  // workload

  task automatic run_workload();
    int target;
    longint window_cycles;
    longint window_valid;
    longint slots_run;
    logic [31:0] count;
    longint fewest;
    real msps;
    watchdog_cycles = 120000;
    min_compared = 10000;
    power_up();
    ups_mode = UPS_RANDOM;
    configure(1'b0, 1'b0, 5, 5, CHAIN_RESET, 0, 0);
    start_streams();
    wait_lock();
    program_rows(TAPS_RANDOM, 1);
    request_swap(target);
    wait_slot((target > 260 ? target : 260) + 8);

    note("measured window, with the APB idle");
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    window_cycles = cycle_count;
    window_valid = dns_valid_seen;
    wait_slots(1500);
    window_cycles = cycle_count - window_cycles;
    window_valid = dns_valid_seen - window_valid;
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    if (window_valid < window_cycles - 8)
      fail($sformatf("dns carried %0d valid outputs in %0d cycles of full traffic", window_valid, window_cycles));

    note("samples taken per lane since the lock");
    read_lane_registers();
    @(posedge clk);
    #(SETTLE_NS);
    while (floor_mod(cycle_count - stream_origin, 8) != 1) begin
      @(posedge clk);
      #(SETTLE_NS);
    end
    streams_on = 1'b0;
    slots_run = (cycle_count - 1 - lock_cycle) / 8 + 1;
    wait_cycles(40);
    fewest = slots_run;
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read_value(lane_register(lane, OFFSET_COUNT), count);
      if (longint'(count[15:0]) < fewest) fewest = longint'(count[15:0]);
    end
    msps = real'(fewest) * 1000.0 / (real'(slots_run) * 8.0 * period_ns);
    $display("samples taken: %0d of %0d slots in the fewest lane", fewest, slots_run);
    $display("FIGURE msps %0.3f", msps);
  endtask

  // ------------------------------------------------------------------
  // order_step_swap: odd positions, fading timer, requested step, swaps

  task automatic run_order_step_swap();
    int target;
    int fade_slot;
    int parity;
    watchdog_cycles = 250000;
    min_compared = 20000;
    power_up();
    ups_mode = UPS_GARBAGE;
    configure(1'b1, 1'b0, 2, 0, derangement(), 20, 1);
    start_streams();
    wait_lock();
    program_rows(TAPS_SHORT, 2);
    request_swap(target);
    wait_slot(target + 30);

    note("requested step between timer steps");
    request_step(board.newest + 40);
    apb_read(ADDR_STEP);
    wait_slot(board.step_target + 8);
    apb_read(ADDR_STEP);
    read_lane_registers();

    note("second bank while the first one runs");
    program_rows(TAPS_SHORT, 2);

    note("a requested step in the slot of a timer step makes one step");
    fade_slot = board.next_fade_step(board.newest + 40);
    request_step(fade_slot);
    wait_slot(fade_slot + 8);
    request_swap(target);
    wait_slot(target + 30);

    note("new order in traffic, then a step and a swap close together");
    apb_write(ADDR_CHAIN, {8'b0, derangement()});
    wait_slots(60);
    request_step(board.newest + 45);
    request_swap(target);
    wait_slot(target + 40);
    read_lane_registers();

    // The write lands 2 to 14 slots after a timer step, where neither period
    // steps, so the slot in which it takes effect does not matter.
    note("fading period written below the running count");
    fade_slot = board.next_fade_step(board.newest + 1);
    wait_slot(fade_slot + 2);
    apb_write(ADDR_FADE, 32'h0001_0001);
    apb_read(ADDR_FADE);
    wait_slots(100);
    apb_write(ADDR_FADE, {15'b0, 1'b1, 16'(board.fade_count + 40)});
    wait_slots(100);

    // A lock falls an even or odd number of cycles after the clk reset ends,
    // and every lock before this one fell at the same parity. Lock once more
    // at the other one, with FADE set before the lock so that the fading
    // timer's first steps are checked.
    note("clk reset with the streams stopped, then a lock at the other cycle parity");
    parity = 1 - lock_parity();
    streams_on = 1'b0;
    wait_cycles(16);
    pulse_clk_reset(0.3, 20.0 * period_ns);
    wait_clk_domain_up();
    configure(1'b1, 1'b0, 2, 0, CHAIN_RESET, 2, 1);
    start_streams_at_parity(parity);
    wait_lock();
    wait_slot(120);
    read_lane_registers();
  endtask

  // ------------------------------------------------------------------
  // gaps: missing samples and the delay range

  task automatic run_gaps();
    int target;
    watchdog_cycles = 150000;
    min_compared = 6000;
    power_up();
    ups_mode = UPS_GARBAGE;
    configure(1'b1, 1'b0, 3, 0, CHAIN_RESET, 0, 0);
    gap_percent = 12;
    start_streams();
    wait_lock();
    program_rows(TAPS_EDGE, 1);
    request_swap(target);
    wait_slot((target > 300 ? target : 300) + 250);

    note("every lane at another position, then lag 0 for the widest range");
    apb_write(ADDR_CHAIN, {8'b0, derangement()});
    wait_slots(250);
    read_lane_registers();
    apb_write(ADDR_BOARD, 32'h0);
    wait_slots(250);
    apb_write(ADDR_CHAIN, {8'b0, derangement()});
    wait_slots(250);

    // At lag 0 the lane at position 0 reads its newest sample from the
    // holding register on the first outputs of a slot.
    note("every lane at every position at lag 0, each order read back");
    for (int turn = 1; turn <= LANES; turn++) begin
      apb_write(ADDR_CHAIN, {8'b0, rotation(turn)});
      apb_read(ADDR_CHAIN);
      wait_slots(64);
    end

    note("a burst of gaps on one stream");
    gap_percent = 0;
    for (int slot = 0; slot < 12; slot++) begin
      force_gap_lane = 4;
      wait_slots(1);
    end
    wait_slots(40);
    read_lane_registers();
    for (int lane = 0; lane < LANES; lane++) apb_read(lane_register(lane, OFFSET_FLAGS));

    // After a swap the far lanes still read the old bank, now the shadow,
    // for up to 18 slots. Lane register accesses pass them meanwhile. The
    // swap makes the unprogrammed bank active, so this comes last.
    note("lane registers read while lane 7 at position 7 and lag 15 still reads the old bank");
    apb_write(ADDR_CHAIN, {8'b0, CHAIN_RESET});
    apb_write(ADDR_BOARD, 32'h0000_000F);
    wait_slots(40);
    request_swap(target);
    wait_slot(target);
    for (int index = 0; index < 12; index++) apb_read(lane_register(index % LANES, OFFSET_COUNT));
    wait_slots(30);
  endtask

  // ------------------------------------------------------------------
  // two_board: the bench plays the upstream board

  task automatic set_link(int latency, int upstream_lag, output int lag, output int depth);
    link_latency = latency;
    lag = upstream_lag + (34 + latency + 7) / 8;
    depth = 8 * (lag - upstream_lag) - 34 - latency;
    alignment_lag = lag;
    alignment_depth = depth;
    $display("link latency %0d: lag %0d, depth %0d", latency, lag, depth);
  endtask

  task automatic run_two_board();
    int target;
    int lag;
    int depth;
    logic [23:0] chain;
    watchdog_cycles = 120000;
    min_compared = 3000;
    upstream.first = 1'b1;
    upstream.lag = 1;
    for (int bank = 0; bank < 2; bank++)
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 8; row++)
          for (int tap = 0; tap < TAPS; tap++)
            upstream.load_word(bank, lane, row, tap, make_tap(TAPS_SHORT, lane, row, tap));
    upstream_active = 1'b1;
    power_up();
    set_link(1, upstream.lag, lag, depth);
    ups_mode = UPS_UPSTREAM;
    chain = derangement();
    configure(1'b0, 1'b0, lag, depth, chain, 0, 0);
    start_streams();
    wait_lock();
    program_rows(TAPS_SHORT, 1);
    request_swap(target);
    wait_slot(target + 200);

    note("a longer link, and this board becomes the last");
    set_link(13, upstream.lag, lag, depth);
    apb_write(ADDR_BOARD, {19'b0, 5'(depth), 4'b0, 4'(lag)});
    apb_write(ADDR_CTRL, 32'h2);
    wait_slots(200);

    note("this board alone is reset while the upstream board goes on");
    pulse_clk_reset(0.3, 25.0 * period_ns);
    wait_clk_domain_up();
    apb_read(ADDR_CHAIN);
    configure(1'b0, 1'b1, lag, depth, chain, 0, 0);
    wait_lock();
    request_swap(target);
    wait_slot(target + 200);
    if (!alignment_checked) bench_error("no output was checked against the upstream board's slot");
  endtask

  // ------------------------------------------------------------------
  // taps: requests before the lock, row collection, read-back, swaps and
  // refused requests

  // Row 0 is written first. A row address bit stuck at either level then
  // puts one of rows 1, 2, 4 ... 128 on top of row 0, which reads back wrong.
  task automatic walk_row_address(int lane);
    logic [31:0] words[TAPS];
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(TAPS_SHORT, lane, 1 << bit_index, tap);
      write_row(lane, 1 << bit_index, words);
    end
    apb_read(tap_address(lane, 0, lane % TAPS));
    apb_read(tap_address(lane, 128, (lane + 1) % TAPS));
  endtask

  localparam int ANSWER_BOUND_CYCLES = 2000;

  longint answered_accesses = 0;

  task automatic watch_answer(longint serial, bit write, logic [15:0] addr);
    string kind;
    kind = "read";
    if (write) kind = "write";
    wait_cycles(ANSWER_BOUND_CYCLES);
    if (answered_accesses < serial) begin
      fail($sformatf("APB %s of %h hangs: no pready within %0d clk cycles", kind, addr, ANSWER_BOUND_CYCLES));
      stop_requested = 1'b1;
    end
  endtask

  // A swap accepted before the lock never fires and holds every tap access.
  // The APB time-out is 2,000 pclk cycles, so these accesses get a bound of
  // their own in clk cycles and the run stops as soon as one misses it.
  task automatic bounded_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
    bit error;
    fork
      watch_answer(answered_accesses + 1, write, addr);
    join_none
    apb(write, addr, wdata, rdata, error);
    answered_accesses++;
  endtask

  task automatic refused_before_lock(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb(1'b1, addr, data, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("write of %h to %h before the lock answered without pslverr", data, addr));
    apb_read_value(addr, rdata);
    if (rdata[31] !== 1'b0)
      fail($sformatf("%h reads %h after a request before the lock, PENDING is set", addr, rdata));
  endtask

  task automatic requests_before_lock();
    logic [31:0] rdata;
    logic [31:0] words[TAPS];
    note("swap and step requests before the lock");
    apb_read(ADDR_STATUS);
    apb_read(ADDR_SLOT);
    refused_before_lock(ADDR_SWAP, 32'h0000_0004);
    refused_before_lock(ADDR_STEP, 32'h0000_0004);
    refused_before_lock(ADDR_SWAP, 32'h0000_0100);
    refused_before_lock(ADDR_STEP, 32'h0000_7FFF);

    note("tap accesses before the lock go to the shadow bank at once");
    bounded_access(1'b0, tap_address(0, 0, 0), 32'h0, rdata);
    for (int tap = 0; tap < TAPS; tap++) begin
      words[tap] = make_tap(TAPS_SHORT, 0, 0, tap);
      bounded_access(1'b1, tap_address(0, 0, tap), words[tap], rdata);
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      bounded_access(1'b0, tap_address(0, 0, tap), 32'h0, rdata);
      if (rdata !== words[tap])
        fail($sformatf("tap word %h written before the lock reads back %h, not %h",
                       tap_address(0, 0, tap), rdata, words[tap]));
    end
  endtask

  task automatic run_taps();
    int target;
    int rows[2];
    int pending_end;
    logic [31:0] words[TAPS];
    logic [15:0] unlisted[$];
    watchdog_cycles = 120000;
    min_compared = 1500;
    power_up();
    ups_mode = UPS_GARBAGE;
    configure(1'b1, 1'b0, 1, 0, CHAIN_RESET, 0, 0);
    requests_before_lock();
    start_streams();
    wait_lock();
    program_rows(TAPS_SHORT, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      rows[0] = random_range(0, 3);
      rows[1] = random_range(4, 7);
      read_row(lane, rows[0]);
      read_row(lane, rows[1]);
    end

    note("row address walk in bank 1 of every lane");
    for (int lane = 0; lane < LANES; lane++) walk_row_address(lane);

    note("a partial row is dropped by a write to another row");
    apb_write(tap_address(2, 3, 0), make_tap(TAPS_SHORT, 2, 3, 0));
    apb_write(tap_address(2, 3, 2), make_tap(TAPS_SHORT, 2, 3, 2));
    for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(TAPS_SHORT, 2, 5, tap);
    write_row(2, 5, words);
    read_row(2, 3);
    read_row(2, 5);
    apb_write(tap_address(2, 3, 1), make_tap(TAPS_SHORT, 2, 3, 1));
    apb_write(tap_address(2, 3, 3), make_tap(TAPS_SHORT, 2, 3, 3));
    apb_read(tap_address(2, 3, 1));
    apb_write(tap_address(2, 3, 2), make_tap(TAPS_SHORT, 2, 3, 2));
    apb_write(tap_address(2, 3, 0), make_tap(TAPS_SHORT, 2, 3, 0));
    read_row(2, 3);

    note("reads return the bank, never the words being collected");
    apb_write(tap_address(6, 6, 1), make_tap(TAPS_SHORT, 6, 6, 1));
    apb_read(tap_address(6, 6, 1));
    apb_write(tap_address(6, 6, 3), make_tap(TAPS_SHORT, 6, 6, 3));
    apb_write(tap_address(6, 6, 0), make_tap(TAPS_SHORT, 6, 6, 0));
    apb_read(tap_address(6, 6, 1));
    apb_write(tap_address(6, 6, 2), make_tap(TAPS_SHORT, 6, 6, 2));
    read_row(6, 6);

    note("unlisted addresses");
    unlisted = '{16'h0024, 16'h0100, 16'h3FFC, 16'h400C, 16'h40FC, 16'h470C, 16'h4800, 16'h7FFC};
    foreach (unlisted[index]) begin
      apb_read(unlisted[index]);
      apb_write(unlisted[index], rand32());
    end
    apb_read(ADDR_CTRL);
    apb_read(ADDR_BOARD);

    note("addresses that are not a multiple of 4");
    unlisted = '{16'h0006, 16'h001D, 16'h4002, 16'h4309, 16'h8001, 16'h9FFF};
    foreach (unlisted[index]) begin
      apb_read(unlisted[index]);
      apb_write(unlisted[index], rand32());
    end
    read_row(0, 0);

    note("writes to read-only registers");
    apb_write(ADDR_ID, rand32());
    apb_write(ADDR_SLOT, rand32());
    apb_write(lane_register(3, OFFSET_INFO), rand32());
    apb_write(lane_register(5, OFFSET_COUNT), rand32());
    apb_read(ADDR_ID);
    apb_read(ADDR_SLOT);
    apb_read(lane_register(3, OFFSET_INFO));
    apb_read(lane_register(5, OFFSET_COUNT));

    note("chain values that are not permutations");
    apb_write(ADDR_CHAIN, 32'h00FA_C680);
    apb_write(ADDR_CHAIN, 32'h0000_0000);
    apb_read(ADDR_CHAIN);

    note("refused requests: too near, behind, too far, pending");
    apb_write(ADDR_STEP, 32'((board.newest + 2) % 65536));
    apb_write(ADDR_SWAP, 32'((board.newest + 1) % 65536));
    apb_write(ADDR_STEP, 32'((board.newest + 65533) % 65536));
    apb_write(ADDR_SWAP, 32'((board.newest + 40000) % 65536));
    request_step(board.newest + 40);
    apb_write(ADDR_STEP, 32'((board.newest + 60) % 65536));
    apb_read(ADDR_STEP);

    note("a swap right after writes, with one row half collected across it");
    for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(TAPS_SHORT, 5, 4, tap);
    write_row(5, 4, words);
    apb_write(tap_address(3, 2, 1), make_tap(TAPS_SHORT, 3, 2, 1));
    apb_write(tap_address(3, 2, 0), make_tap(TAPS_SHORT, 3, 2, 0));
    request_swap(target);
    apb_write(ADDR_SWAP, 32'((target + 50) % 65536));
    apb_read(ADDR_SWAP);

    note("a tap access while the swap is pending waits for it");
    apb_write(tap_address(3, 2, 3), make_tap(TAPS_SHORT, 3, 2, 3));
    pending_end = model_slot();
    if (pending_end < target + SWAP_HOLD_SLOTS - 1)
      fail($sformatf("tap write finished in slot %0d while the swap of slot %0d was pending", pending_end, target));
    apb_write(tap_address(3, 2, 2), make_tap(TAPS_SHORT, 3, 2, 2));
    read_row(3, 2);
    apb_read(ADDR_SWAP);
    wait_slot(target + 60);
    read_lane_registers();

    note("row address walk in bank 0 of lanes 0 and 5");
    for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(TAPS_SHORT, 0, 0, tap);
    write_row(0, 0, words);
    walk_row_address(0);
    for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(TAPS_SHORT, 5, 0, tap);
    write_row(5, 0, words);
    walk_row_address(5);
  endtask

  // ------------------------------------------------------------------
  // clk_reset: rst_n pulses against APB handshakes and traffic

  real clk_fall_time;

  task automatic inside_clk_reset(real low_ns);
    logic [31:0] words[TAPS];
    wait (rst_n == 1'b0);
    for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(TAPS_SHORT, 1, 0, tap);
    for (int step = 0; step < 7; step++) begin
      if ($realtime + 300.0 > clk_fall_time + low_ns) break;
      case (step)
        0: apb_write(ADDR_CTRL, 32'h3);
        1: apb_write(ADDR_BOARD, 32'h0000_0503);
        2: apb_write(ADDR_CHAIN, {8'b0, derangement()});
        default: apb_write(tap_address(1, 0, step - 3), words[step - 3]);
      endcase
    end
  endtask

  task automatic clk_reset_case(real offset_ns, real low_ns, int kind);
    logic [31:0] rdata;
    bit error;
    int target;
    fork
      begin
        case (kind)
          1: apb(1'b0, ADDR_CHAIN, 32'h0, rdata, error, 1'b1);
          2: apb(1'b1, ADDR_FADE, 32'h0, rdata, error, 1'b1);
          3: apb(1'b0, tap_address(4, 1, 2), 32'h0, rdata, error, 1'b1);
          default: ;
        endcase
        if (low_ns > 500.0) inside_clk_reset(low_ns);
      end
      begin
        @(posedge pclk);
        #(offset_ns);
        clk_fall_time = $realtime + period_ns;
        pulse_clk_reset(0.0, low_ns);
      end
    join

    note("first access after the reset ends, then the datapath again");
    wait_clk_domain_up();
    apb_read(ADDR_CHAIN);
    if (low_ns > 500.0) begin
      apb_read(ADDR_CTRL);
      apb_read(ADDR_BOARD);
      read_row(1, 0);
    end
    wait_lock();
    request_swap(target);
    wait_slot(target + 20);
  endtask

  // The access starts while rst_n is low, and rst_n rises release_ns after
  // the pclk edge at which its request rises. That edge is picked at least
  // 0.15 ns from any clk edge, so the outcome can be told from the mirror.
  task automatic access_at_reset_end(bit write, logic [15:0] addr, logic [31:0] data, real release_ns);
    logic [31:0] rdata;
    bit error;
    realtime request_edge;
    real to_clk;
    wait_clk_domain_up();
    wait_cycles(8);
    do begin
      @(posedge pclk);
      request_edge = $realtime + 2.0 * PCLK_PERIOD_NS;
      to_clk = clk_period_ns - (request_edge - clk_rise_time - clk_period_ns * $floor((request_edge - clk_rise_time) / clk_period_ns));
    end while (to_clk < 0.15 || to_clk > clk_period_ns - 0.15);
    fork
      begin
        #(0.3);
        clk_reset_now(request_edge + release_ns - $realtime);
      end
      begin
        #(0.6);
        access_timed = 1'b1;
        apb(write, addr, data, rdata, error);
      end
    join
    wait_clk_domain_up();
  endtask

  task automatic run_clk_reset();
    int target;
    real offsets[$];
    real one_cycle;
    watchdog_cycles = 200000;
    min_compared = 3000;
    power_up();
    ups_mode = UPS_RANDOM;
    apb_read(ADDR_ID);
    start_streams();
    wait_lock();
    program_rows(TAPS_SHORT, 1);
    read_row(1, 0);
    request_swap(target);
    wait_slot(target + 40);
    one_cycle = period_ns;
    offsets = '{0.5, 4.0, 9.0, 14.0, 19.0, 26.0, 34.0, 48.0};
    foreach (offsets[index]) begin
      clk_reset_case(offsets[index], one_cycle, 1 + index % 3);
      clk_reset_case(offsets[index], 40.0 * one_cycle, 1 + (index + 1) % 3);
    end
    clk_reset_case(3.0, 0.3, 1);
    clk_reset_case(21.0, 0.3, 2);
    clk_reset_case(6.0, 1200.0 * one_cycle, 1);
    clk_reset_case(30.0, 1200.0 * one_cycle, 2);
    clk_reset_case(0.0, one_cycle, 0);

    note("accesses started in a clk reset that reach the clk side around its end");
    offsets = '{-1.8, -0.9, 0.0, 0.9, 1.8};
    foreach (offsets[index]) begin
      access_at_reset_end(1'b1, ADDR_FADE, {11'b0, 5'(index + 1), 16'(index + 3)}, offsets[index]);
      apb_read(ADDR_FADE);
      access_at_reset_end(1'b0, ADDR_CHAIN, 32'h0, offsets[index]);
    end
    if (first_cycle_served < 2)
      fail($sformatf("only %0d accesses were served in the first cycle after a clk reset", first_cycle_served));
    wait_lock();
    wait_slots(40);
    if (apb_count[1] < 8) fail($sformatf("only %0d accesses fell inside a clk reset", apb_count[1]));
    if (apb_count[2] < 8) fail($sformatf("only %0d accesses were met by a clk reset", apb_count[2]));
  endtask

  // ------------------------------------------------------------------
  // apb_reset: presetn pulses while the datapath runs

  task automatic apb_reset_case(real offset_ns, real low_ns, int kind);
    logic [31:0] rdata;
    bit error;
    fork
      begin
        case (kind)
          1: apb(1'b0, ADDR_ID, 32'h0, rdata, error, 1'b1);
          2: apb(1'b0, ADDR_CHAIN, 32'h0, rdata, error, 1'b1);
          3: apb(1'b1, ADDR_FADE, 32'h0, rdata, error, 1'b1);
          4: apb(1'b0, tap_address(7, 5, 1), 32'h0, rdata, error, 1'b1);
          default: ;
        endcase
      end
      begin
        @(posedge pclk);
        pulse_apb_reset(0.02 + offset_ns, low_ns);
      end
    join

    note("the first access after the APB side leaves reset");
    apb_read(ADDR_CHAIN);
    apb_read(ADDR_ID);
  endtask

  // A request held on the bus through presetn never gets pready.
  task automatic held_request_in_apb_reset();
    @(posedge pclk);
    #(SETTLE_NS + 1.0);
    presetn = 1'b0;
    apb_fall_count++;
    board.forget_flags();
    @(posedge pclk);
    #(SETTLE_NS);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = ADDR_ID;
    penable = 1'b0;
    @(posedge pclk);
    #(SETTLE_NS);
    penable = 1'b1;
    repeat (6) @(posedge pclk);
    #(SETTLE_NS);
    psel = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #(SETTLE_NS + 2.0);
    presetn = 1'b1;
    apb_read(ADDR_ID);
    apb_read(ADDR_CHAIN);
  endtask

  // Consecutive reads return different values, so an answer that belongs to
  // the access before shows.
  task automatic back_to_back_accesses();
    logic [31:0] words[TAPS];
    int joined_before;
    for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(TAPS_SHORT, 3, 9, tap);
    joined_before = joined_transfers;
    apb_back_to_back = 1'b1;
    apb_read(ADDR_ID);
    apb_write(ADDR_FADE, 32'h0003_0011);
    apb_read(ADDR_FADE);
    apb_read(ADDR_CHAIN);
    apb_read(ADDR_ID);
    apb_read(16'h0024);
    apb_read(lane_register(3, OFFSET_INFO));
    apb_write(ADDR_FADE, 32'h0);
    apb_read(ADDR_FADE);
    apb_read(ADDR_ID);
    for (int tap = 0; tap < TAPS; tap++) apb_write(tap_address(3, 9, tap), words[tap]);
    for (int tap = 0; tap < TAPS; tap++) begin
      apb_read(tap_address(3, 9, tap));
      apb_read(ADDR_ID);
    end
    apb_read(ADDR_CTRL);
    apb_read(ADDR_BOARD);
    apb_back_to_back = 1'b0;
    if (joined_transfers - joined_before < 23)
      fail($sformatf("only %0d of 23 accesses followed the one before with no idle cycle",
                     joined_transfers - joined_before));
  endtask

  task automatic run_apb_reset();
    int target;
    real offsets[$];
    logic [31:0] rdata;
    bit error;
    watchdog_cycles = 120000;
    min_compared = 5000;
    power_up();
    ups_mode = UPS_GARBAGE;
    configure(1'b1, 1'b1, 0, 0, CHAIN_RESET, 0, 0);
    start_streams();
    wait_lock();
    program_rows(TAPS_SHORT, 1);
    request_swap(target);
    wait_slot(target + 30);

    note("with the bus idle");
    apb_reset_case(1.0, 3.0, 0);
    apb_reset_case(4.0, 10.0, 0);
    apb_reset_case(2.0, 200.0, 0);

    note("at each phase of an access");
    offsets = '{0.5, 4.0, 9.0, 13.0, 18.0, 24.0, 33.0, 45.0, 60.0};
    foreach (offsets[index]) begin
      apb_reset_case(offsets[index], 10.0, 1 + index % 4);
      apb_reset_case(offsets[index], 35.0, 1 + (index + 2) % 4);
    end
    held_request_in_apb_reset();
    wait_slots(30);

    note("presetn falls in the cycle in which pready is high");
    for (int index = 0; index < 3; index++) begin
      fork
        apb(1'b0, ADDR_ID, 32'h0, rdata, error, 1'b1);
        begin
          wait (pready === 1'b1);
          #(1.0 + 3.0 * index);
          apb_reset_now(15.0);
        end
      join
      apb_read(ADDR_ID);
    end

    note("back-to-back accesses at the core clock");
    back_to_back_accesses();

    // At 889 ps the acknowledge falls long before the next pclk edge, so only
    // a slower clk shows whether the APB side waits for it.
    note("back-to-back accesses with clk at 12 ns");
    clk_period_ns = 12.0;
    wait_cycles(4);
    back_to_back_accesses();
    clk_period_ns = period_ns;
    wait_cycles(4);
    wait_slots(30);

    // A tap read waits for a pending swap when presetn drops its answer.
    // The swap makes the unprogrammed bank active, so this comes last.
    request_swap(target);
    fork
      apb(1'b0, tap_address(0, 0, 0), 32'h0, rdata, error, 1'b1);
      begin
        @(posedge pclk);
        #(60.0);
        pulse_apb_reset(0.02, 20.0);
      end
    join
    apb_read(ADDR_ID);
    apb_read(ADDR_SWAP);
    wait_slots(40);
    if (apb_count[3] < 8) fail($sformatf("only %0d accesses were cut by presetn", apb_count[3]));
  endtask

  // ------------------------------------------------------------------
  // saturate: wrapping sums, the last board's clamp and the positive extreme

  localparam logic [47:0] FULL_SCALE_DNS = {24'h00_0000, 24'h00_7FFF};
  localparam int FULL_SCALE_SLOTS = 200;

  // Every valid output from a given slot on, against the value itself and
  // not only the model.
  task automatic check_full_scale_outputs(int first_slot, int slots, output longint checked);
    dns_expect_t expected;
    checked = 0;
    while (!board.locked || board.newest < first_slot + slots) begin
      @(negedge clk);
      if (clk_reset_edge || !board.locked || blank_state(cycle_count) != 0 || dns_valid !== 1'b1) continue;
      expected = board.expect_dns(int'(cycle_count - lock_cycle));
      if (expected.slot < first_slot) continue;
      checked++;
      if (dns_sum !== FULL_SCALE_DNS)
        fail($sformatf("full scale: slot %0d output %0d: dns_sum I %0d Q %0d (%h), expected I 0 Q 32767 (%h)",
                       expected.slot, expected.output_index, signed'(dns_sum[47:24]), signed'(dns_sum[23:0]),
                       dns_sum, FULL_SCALE_DNS));
    end
  endtask

  task automatic expect_no_tag_error();
    logic [31:0] value;
    apb_read_value(ADDR_STATUS, value);
    if (value[2] !== 1'b0) fail($sformatf("STATUS reads %h, TAG_ERR set with every upstream tag aligned", value));
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read_value(lane_register(lane, OFFSET_FLAGS), value);
      if (value[1] !== 1'b0)
        fail($sformatf("LANE_FLAGS of lane %0d reads %h, TAG_ERR set with every upstream tag aligned", lane, value));
    end
  endtask

  task automatic run_saturate();
    int target;
    longint checked;
    string names[5];
    watchdog_cycles = 100000;
    min_compared = 5000;
    names = '{"-32769", "-32768", "-32767", "32767", "32768"};
    power_up();
    data_mode = DATA_FULL_SCALE;
    ups_mode = UPS_LARGE;
    configure(1'b0, 1'b0, 0, 0, CHAIN_RESET, 0, 0);
    start_streams();
    wait_lock();
    program_rows(TAPS_FULL_SCALE, 1);
    request_swap(target);
    wait_slot(target + 300);
    if (wrap_hits < 20) fail($sformatf("only %0d outputs wrapped past 24 bits", wrap_hits));

    note("the last board clamps to 16 bits");
    target_values = '{-24'sd32769, -24'sd32768, -24'sd32767, 24'sd32767, 24'sd32768,
                      24'sd32766, -24'sd32766, 24'sd0, 24'h800000, 24'h7FFFFF, 24'sd1000, -24'sd1000, 24'sd40000};
    ups_mode = UPS_TARGET;
    apb_write(ADDR_CTRL, 32'h2);
    wait_slots(400);
    ups_mode = UPS_LARGE;
    wait_slots(150);
    for (int index = 0; index < 5; index++) begin
      $display("outputs at %s before the clamp: %0d", names[index], boundary_hits[index]);
      if (boundary_hits[index] < 10) fail($sformatf("only %0d outputs at %s reached the clamp", boundary_hits[index], names[index]));
    end

    // Eight lanes of four taps of -1 on samples of -32768 add 8 * (2^18 - 1)
    // to Q, and the upstream Q of 0x60_0000 brings the sum to 2^23 - 8, just
    // inside the 24-bit range, so the clamp gives +32767. I stays 0. A depth
    // of 3 puts this board fourth in a chain.
    note("four boards at the positive extreme");
    data_mode = DATA_MOST_NEGATIVE;
    ups_mode = UPS_CONSTANT;
    ups_constant_sum = {24'h00_0000, 24'h60_0000};
    apb_read(ADDR_CTRL);
    apb_write(ADDR_BOARD, {19'b0, 5'd3, 4'b0, 4'd0});
    apb_read(ADDR_BOARD);
    program_rows(TAPS_MINUS_ONE, 1);

    // The BOARD write can leave LANE_FLAGS.TAG_ERR set from the sums in
    // flight, so the flags are cleared once it has settled and TAG_ERR is
    // checked from there on.
    wait_cycles(300);
    clear_all_flags();
    request_swap(target);

    // The port runs about six slots behind the newest slot, so the outputs
    // of the last slots are not counted.
    note("every output of the new bank at full scale");
    check_full_scale_outputs(target, FULL_SCALE_SLOTS, checked);
    $display("full scale outputs checked at the port: %0d", checked);
    if (checked < 8 * (FULL_SCALE_SLOTS - 8))
      fail($sformatf("only %0d full scale outputs checked at the port", checked));
    expect_no_tag_error();
    read_lane_registers();
  endtask

  // ------------------------------------------------------------------
  // status: flags, lane registers, blanking and the pass-through bus

  task automatic clear_all_flags();
    apb_write(ADDR_STATUS, 32'h6);
    for (int lane = 0; lane < LANES; lane++) apb_write(lane_register(lane, OFFSET_FLAGS), 32'h3);
  endtask

  task automatic read_all_flags();
    apb_read(ADDR_STATUS);
    for (int lane = 0; lane < LANES; lane++) apb_read(lane_register(lane, OFFSET_FLAGS));
  endtask

  // The sticky flags of STATUS and of every lane, read with their expected
  // values written out, since after a clk reset the model leaves the flags
  // unchecked until they are cleared. With set at 1, STATUS.TAG_ERR and
  // every lane's MISSING and TAG_ERR must read 1; with set at 0, these and
  // STATUS.PHASE_ERR must read 0.
  task automatic expect_sticky_flags(bit set, string when);
    logic [31:0] value;
    apb_read_value(ADDR_STATUS, value);
    if (set ? value[2] !== 1'b1 : value[2:1] !== 2'b00)
      fail($sformatf("STATUS reads %h %s, expected TAG_ERR %0d%s", value, when, set, set ? "" : " and PHASE_ERR 0"));
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read_value(lane_register(lane, OFFSET_FLAGS), value);
      if (value[1:0] !== {2{set}})
        fail($sformatf("LANE_FLAGS of lane %0d reads %h %s, expected MISSING and TAG_ERR %0d", lane, value, when, set));
    end
  endtask

  task automatic run_status();
    int target;
    int head;
    watchdog_cycles = 120000;
    min_compared = 3000;
    power_up();
    ups_mode = UPS_GARBAGE;

    note("before the lock");
    apb_read(ADDR_STATUS);
    apb_read(ADDR_SLOT);
    apb_read(lane_register(3, OFFSET_INFO));
    apb_read(lane_register(0, OFFSET_COUNT));
    configure(1'b1, 1'b0, 0, 0, CHAIN_RESET, 0, 0);
    start_streams();
    wait_lock();
    apb_read(ADDR_STATUS);
    program_rows(TAPS_SHORT, 1);
    request_swap(target);
    wait_slot(target + 30);
    clear_all_flags();
    wait_cycles(200);
    read_all_flags();

    note("a valid away from phase 0");
    phase_error_lane = 5;
    phase_error_phase = 3;
    wait_cycles(200);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h2);
    apb_read(ADDR_STATUS);
    phase_error_lane = 0;
    phase_error_phase = 7;
    wait_cycles(200);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h2);

    note("a missing sample");
    force_gap_lane = 2;
    wait_cycles(200);
    read_all_flags();
    apb_write(lane_register(2, OFFSET_FLAGS), 32'h1);
    apb_read(lane_register(2, OFFSET_FLAGS));
    read_lane_registers();
    apb_read(ADDR_SLOT);

    note("dns_valid is held low after each of these writes");
    apb_write(ADDR_CTRL, 32'h1);
    wait_cycles(400);
    apb_write(ADDR_CHAIN, {8'b0, derangement()});
    wait_cycles(400);
    apb_write(ADDR_BOARD, 32'h0000_0004);
    wait_cycles(400);
    read_lane_registers();

    note("a wrong tag on the upstream link");
    ups_mode = UPS_RANDOM;
    apb_write(ADDR_CTRL, 32'h0);
    wait_cycles(400);
    clear_all_flags();
    wait_cycles(200);
    read_all_flags();
    wrong_tag_request = 1'b1;
    wait_cycles(300);
    head = board.lane_at[0];
    apb_read(ADDR_STATUS);
    apb_read(lane_register(head, OFFSET_FLAGS));
    apb_write(ADDR_STATUS, 32'h4);
    apb_write(lane_register(head, OFFSET_FLAGS), 32'h2);
    apb_read(ADDR_STATUS);
    apb_read(lane_register(head, OFFSET_FLAGS));

    note("short clk resets: dns_valid and cap_out are 0 in reset");
    pulse_clk_reset(0.2, 0.3);
    wait_clk_domain_up();
    apb_read(ADDR_CTRL);
    pulse_clk_reset(0.4, 3.0 * period_ns);
    wait_clk_domain_up();
    apb_read(ADDR_BOARD);
    wait_lock();
    wait_slots(50);

    // The wrong tag is the chain input of every lane in turn, so it sets
    // every lane's TAG_ERR. The streams then stop, and every lane misses
    // samples until the reset. With no sample the board does not lock again,
    // so no tag check and no slot runs between the reset and the reads.
    note("a clk reset clears the sticky flags that are set");
    wrong_tag_request = 1'b1;
    wait_cycles(300);
    streams_on = 1'b0;
    wait_cycles(40);
    expect_sticky_flags(1'b1, "before the clk reset");
    pulse_clk_reset(0.4, 8.0 * period_ns);
    wait_clk_domain_up();
    wait_cycles(40);
    expect_sticky_flags(1'b0, "after the clk reset");
    start_streams();
    wait_lock();
    wait_slots(50);
  endtask
