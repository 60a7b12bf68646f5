// Self-checking top-level testbench of bahia-mcf.
// One clk process drives the sample streams, the upstream link and the capture
// bus, keeps the reference model in step with what was driven, and compares
// every dns and cap_out value with it. The APB master runs in pclk, checks each
// answer against the model, and the run named by +test sequences the traffic.
`timescale 1ns / 1ps

module bahia_mcf_tb;

  import mcf_model_pkg::*;

  localparam real SETTLE_NS = 0.010;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int MAX_ERRORS = 20;

  // stream data kinds
  localparam int DATA_RANDOM = 0;
  localparam int DATA_FULL_SCALE = 1;
  localparam int DATA_MOST_NEGATIVE = 2;

  // upstream link kinds
  localparam int UPS_IDLE = 0;
  localparam int UPS_GARBAGE = 1;
  localparam int UPS_RANDOM = 2;
  localparam int UPS_LARGE = 3;
  localparam int UPS_UPSTREAM = 4;
  localparam int UPS_TARGET = 5;
  localparam int UPS_CONSTANT = 6;

  // tap word kinds
  localparam int TAPS_RANDOM = 0;
  localparam int TAPS_SHORT = 1;
  localparam int TAPS_EDGE = 2;
  localparam int TAPS_FULL_SCALE = 3;
  localparam int TAPS_MINUS_ONE = 4;

  // run settings
  string test_name;
  int seed;
  bit rev_b1;
  int macs;
  real period_ns;
  longint watchdog_cycles;
  int min_compared;

  // ports
  logic clk;
  logic rst_n;
  logic [31:0] smp_data [LANES];
  logic smp_valid [LANES];
  logic [47:0] ups_sum;
  logic [2:0] ups_tag;
  logic ups_valid;
  logic [47:0] dns_sum;
  logic [2:0] dns_tag;
  logic dns_valid;
  logic [255:0] cap_in;
  logic [255:0] cap_out;
  logic pclk;
  logic presetn;
  logic [15:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  bahia_mcf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp0_data  (smp_data[0]),
    .smp0_valid (smp_valid[0]),
    .smp1_data  (smp_data[1]),
    .smp1_valid (smp_valid[1]),
    .smp2_data  (smp_data[2]),
    .smp2_valid (smp_valid[2]),
    .smp3_data  (smp_data[3]),
    .smp3_valid (smp_valid[3]),
    .smp4_data  (smp_data[4]),
    .smp4_valid (smp_valid[4]),
    .smp5_data  (smp_data[5]),
    .smp5_valid (smp_valid[5]),
    .smp6_data  (smp_data[6]),
    .smp6_valid (smp_valid[6]),
    .smp7_data  (smp_data[7]),
    .smp7_valid (smp_valid[7]),
    .ups_sum    (ups_sum),
    .ups_tag    (ups_tag),
    .ups_valid  (ups_valid),
    .dns_sum    (dns_sum),
    .dns_tag    (dns_tag),
    .dns_valid  (dns_valid),
    .cap_in     (cap_in),
    .cap_out    (cap_out),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // models
  mcf_board board;
  mcf_board upstream;
  bit upstream_active;
  longint upstream_lock_cycle;

  // bookkeeping
  longint cycle_count;
  longint lock_cycle;
  bit reset_seen;
  int error_count;
  longint compared;
  longint valid_checked;
  longint dns_valid_seen;
  longint cap_compared;
  bit stop_requested;

  // APB outcomes: served, refused inside a clk reset, met by a reset, dropped by presetn
  int apb_count [4];
  int reads_compared;

  // stimulus controls, set by the running test
  bit streams_on;
  longint stream_origin;
  int gap_percent;
  int data_mode;
  bit smp_quiet;
  int force_gap_lane;
  int phase_error_lane;
  int phase_error_phase;
  int ups_mode;
  int ups_valid_percent;
  int link_latency;
  bit wrong_tag_request;
  longint wrong_tag_cycle;
  logic [23:0] target_values[$];
  int target_index;
  logic [47:0] ups_constant_sum;

  // last cycle's drive, taken into the model one cycle later
  bit drive_valid [LANES];
  logic [31:0] drive_data [LANES];
  bit drive_lockable;
  bit drive_phase_error;
  logic [47:0] drive_ups_sum;
  logic [2:0] drive_ups_tag;
  bit drive_ups_valid;
  int drive_ups_source_slot;
  logic [255:0] cap_history [3];
  bit cap_reset_previous;

  // upstream slot driven at each cycle, to check the bench's own alignment
  int ups_source_slot [RING];
  bit alignment_checked;

  // reset mirrors: registers behind each synchronizer are reset at an edge
  // where the mirror's second stage was still 0
  logic clk_sync1;
  logic clk_sync2;
  logic clk_reset_edge;
  logic pclk_sync1;
  logic pclk_sync2;
  logic pclk_reset_edge;
  int clk_fall_count;
  int clk_rise_count;
  int apb_fall_count;
  bit clk_pulse_busy;
  realtime clk_rise_planned;

  // dns_valid is held low after CTRL, CHAIN and BOARD writes
  longint blank_start[$];
  longint blank_end[$];
  longint blank_open;

  // boundary outputs seen by the saturate run
  int boundary_hits [5];
  int wrap_hits;

  // upstream settings under which our slots match the upstream board's
  int alignment_lag;
  int alignment_depth;

  // ------------------------------------------------------------------
  // clocks

  real clk_period_ns;
  realtime clk_rise_time;

  // A run may slow clk for a while, so the period is read every cycle
  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_period_ns = period_ns;
    #1.0;
    forever begin
      high_ps = int'(clk_period_ns * 500.0);
      low_ps = int'(clk_period_ns * 1000.0) - high_ps;
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(high_ps * 0.001);
      clk = 1'b0;
      #(low_ps * 0.001);
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // reset mirrors

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sync1 <= 1'b0;
      clk_sync2 <= 1'b0;
    end else begin
      clk_sync1 <= 1'b1;
      clk_sync2 <= clk_sync1;
    end
  end

  always @(posedge clk) clk_reset_edge <= !clk_sync2;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pclk_sync1 <= 1'b0;
      pclk_sync2 <= 1'b0;
    end else begin
      pclk_sync1 <= 1'b1;
      pclk_sync2 <= pclk_sync1;
    end
  end

  always @(posedge pclk) pclk_reset_edge <= !pclk_sync2;

  // pready stays low while the APB side is in reset, from the fall of presetn on
  always @(negedge pclk) begin
    if (reset_seen && (pclk_reset_edge === 1'b1 || presetn === 1'b0) && pready !== 1'b0)
      fail($sformatf("pready is %b while presetn holds the APB side in reset", pready));
  end

  always @(negedge presetn) begin
    #(SETTLE_NS);
    if (reset_seen && presetn === 1'b0 && pready !== 1'b0)
      fail($sformatf("pready is %b just after presetn fell", pready));
  end

  // Cycle in which the clk domain last left reset, by the mirror
  longint clk_up_cycle;
  bit clk_up_previous;

  // An access placed on the end of a clk reset raises its request at the pclk
  // edge after psel, and the clk side takes it at the second clk edge after
  // that. The mirror tells whether the domain is still in reset there.
  bit timed_armed;
  bit timed_request;
  bit timed_known;
  bit timed_in_reset;
  bit timed_first_cycle;
  int first_cycle_served;

  initial begin : timed_monitor
    bit up_before;
    forever begin
      @(posedge pclk);
      if (timed_request) begin
        timed_request = 1'b0;
        @(posedge clk);
        #(SETTLE_NS);
        up_before = clk_sync2;
        @(posedge clk);
        #(SETTLE_NS);
        timed_in_reset = !clk_sync2;
        timed_first_cycle = !up_before && clk_sync2;
        timed_known = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0t, cycle %0d] %s", $realtime, cycle_count, message);
    if (error_count >= MAX_ERRORS) stop_requested = 1'b1;
  endfunction

  function automatic void note(string message);
    $display("[%0t, cycle %0d, slot %0d] %s", $realtime, cycle_count, model_slot(), message);
  endfunction

  function automatic void bench_error(string message);
    fail({"bench: ", message});
  endfunction

  function automatic void finish_run();
    $display("compared %0d dns outputs, %0d dns_valid values (%0d high), %0d cap_out values",
             compared, valid_checked, dns_valid_seen, cap_compared);
    $display("APB accesses: %0d served (%0d reads compared), %0d refused in a clk reset, %0d met by a clk reset, %0d dropped by presetn",
             apb_count[0], reads_compared, apb_count[1], apb_count[2], apb_count[3]);
    if (error_count == 0 && compared < min_compared) begin
      error_count++;
      $display("BENCH FAIL only %0d dns outputs compared, the run needs %0d", compared, min_compared);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
      $fatal(1, "bench failed");
    end
  endfunction

  // ------------------------------------------------------------------
  // random helpers

  // Own generator, so that +seed picks the stimulus in every simulator.
  int unsigned random_state;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic logic [15:0] full_scale_part();
    case (rand32() % 6)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      3: return 16'h7FFE;
      default: return 16'(rand32());
    endcase
  endfunction

  function automatic logic [31:0] new_sample();
    if (data_mode == DATA_FULL_SCALE) return {full_scale_part(), full_scale_part()};
    if (data_mode == DATA_MOST_NEGATIVE) return 32'h8000_8000;
    return rand32();
  endfunction

  function automatic logic [23:0] large_part();
    case (rand32() % 4)
      0: return 24'h7FFFFF - 24'(rand32() % 4096);
      1: return 24'h800000 + 24'(rand32() % 4096);
      default: return 24'(rand32());
    endcase
  endfunction

  // ------------------------------------------------------------------
  // clk process: take last cycle into the model, check, drive

  function automatic int blank_state(longint cycle);
    int state;
    state = (blank_open >= 0 && cycle >= blank_open) ? 2 : 0;
    for (int index = 0; index < blank_start.size(); index++) begin
      if (cycle > blank_end[index] && cycle < blank_start[index] + 255) return 1;
      if (cycle >= blank_start[index] && cycle < blank_end[index] + 260) state = 2;
    end
    return state;
  endfunction

  function automatic void prune_blanks();
    while (blank_start.size() > 0 && blank_end[0] + 300 < cycle_count) begin
      void'(blank_start.pop_front());
      void'(blank_end.pop_front());
    end
  endfunction

  function automatic void take_cycle();
    longint cycle;
    longint up_cycle;
    cycle = cycle_count - 1;
    if (clk_reset_edge) begin
      board.reset_clk_domain();
      reset_seen = 1'b1;
      blank_start.delete();
      blank_end.delete();
    end else if (reset_seen && !board.locked && drive_lockable && drive_valid[0]) begin
      lock_cycle = cycle;
      board.lock();
      if (upstream_active && !upstream.locked) begin
        upstream.lock();
        upstream_lock_cycle = cycle;
      end
    end
    if (board.locked) begin
      if ((cycle - lock_cycle) % 8 == 0) begin
        board.start_slot(int'((cycle - lock_cycle) / 8));
        board.take_samples(int'((cycle - lock_cycle) / 8), drive_valid, drive_data, cycle);
      end
      board.record_ups(int'(cycle - lock_cycle), drive_ups_sum, drive_ups_tag, drive_ups_valid);
      ups_source_slot[(cycle - lock_cycle) % RING] = drive_ups_source_slot;
      if (drive_phase_error) board.note_event(FLAG_PHASE, cycle);
    end
    if (upstream_active && upstream.locked) begin
      up_cycle = cycle - upstream_lock_cycle;
      if (up_cycle % 8 == 0) begin
        upstream.start_slot(int'(up_cycle / 8));
        upstream.take_samples(int'(up_cycle / 8), drive_valid, drive_data, cycle);
      end
    end
  endfunction

  function automatic void check_dns();
    dns_expect_t expected;
    int state;
    longint cycle;
    if (!reset_seen) return;
    if (clk_reset_edge || !board.locked) begin
      valid_checked++;
      if (dns_valid !== 1'b0) fail($sformatf("dns_valid is %b in reset or before the lock", dns_valid));
      return;
    end
    state = blank_state(cycle_count);
    if (state == 1) begin
      valid_checked++;
      if (dns_valid !== 1'b0) fail("dns_valid is 1 within 256 cycles of a CTRL, CHAIN or BOARD write");
      return;
    end
    if (state == 2) return;
    cycle = cycle_count - lock_cycle;
    expected = board.expect_dns(int'(cycle));
    if (expected.valid < 0) return;
    valid_checked++;
    if (dns_valid !== 1'(expected.valid)) begin
      fail($sformatf("slot %0d output %0d: dns_valid expected %0d seen %b",
                     expected.slot, expected.output_index, expected.valid, dns_valid));
      return;
    end
    if (expected.valid == 0) return;
    dns_valid_seen++;
    if (expected.ups_cycle != wrong_tag_cycle && dns_tag !== expected.tag)
      fail($sformatf("slot %0d output %0d: dns_tag expected %0d seen %0d",
                     expected.slot, expected.output_index, expected.tag, dns_tag));
    if (!expected.sum_known) return;
    compared++;
    if (dns_sum !== expected.sum)
      fail($sformatf("slot %0d output %0d: dns_sum expected I %0d Q %0d (%h) seen I %0d Q %0d (%h)",
                     expected.slot, expected.output_index,
                     signed'(expected.sum[47:24]), signed'(expected.sum[23:0]), expected.sum,
                     signed'(dns_sum[47:24]), signed'(dns_sum[23:0]), dns_sum));
    if (ups_mode == UPS_UPSTREAM && !board.first && board.lag == alignment_lag && board.depth == alignment_depth)
      check_alignment(expected);
    count_saturation(expected);
  endfunction

  // The upstream value used for output (s, o) must be the upstream board's
  // own (s, o), offset only by the slots that it ran before our last lock.
  function automatic void check_alignment(dns_expect_t expected);
    int offset;
    offset = int'((lock_cycle - upstream_lock_cycle) / 8);
    alignment_checked = 1'b1;
    if (ups_source_slot[expected.ups_cycle % RING] != expected.slot + offset)
      bench_error($sformatf("upstream slot %0d drives our slot %0d (offset %0d)",
                            ups_source_slot[expected.ups_cycle % RING], expected.slot, offset));
  endfunction

  function automatic void count_saturation(dns_expect_t expected);
    logic [47:0] own;
    logic [47:0] upstream_part;
    int signed part;
    int signed unwrapped;
    if (!board.board_contribution(expected.slot, expected.output_index, own)) return;
    upstream_part = board.first ? 48'h0 : board.ups_sum[expected.ups_cycle % RING];
    for (int half = 0; half < 2; half++) begin
      unwrapped = int'(signed'(upstream_part[24*half +: 24])) + int'(signed'(own[24*half +: 24]));
      if (unwrapped >= 8388608 || unwrapped < -8388608) wrap_hits++;
      if (!board.last) continue;
      part = int'(signed'(24'(upstream_part[24*half +: 24] + own[24*half +: 24])));
      if (part == -32769) boundary_hits[0]++;
      if (part == -32768) boundary_hits[1]++;
      if (part == -32767) boundary_hits[2]++;
      if (part == 32767) boundary_hits[3]++;
      if (part == 32768) boundary_hits[4]++;
    end
  endfunction

  function automatic void check_cap();
    logic [255:0] expected;
    if (!reset_seen) return;
    cap_compared++;
    expected = cap_history[1];
    if (clk_reset_edge || cap_reset_previous) expected = '0;
    if (cap_out !== expected) fail($sformatf("cap_out expected %h seen %h", expected, cap_out));
  endfunction

  function automatic void drive_streams();
    int phase;
    bit gap;
    phase = floor_mod(cycle_count - stream_origin, 8);
    drive_phase_error = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      drive_valid[lane] = 1'b0;
      drive_data[lane] = new_sample();
      if (streams_on && phase == 0 && !smp_quiet) begin
        gap = int'(rand32() % 100) < gap_percent || force_gap_lane == lane;
        drive_valid[lane] = !gap;
      end
    end
    if (streams_on && phase == 0) force_gap_lane = -1;
    if (streams_on && phase_error_lane >= 0 && phase == phase_error_phase && !smp_quiet && board.locked) begin
      drive_valid[phase_error_lane] = 1'b1;
      drive_phase_error = 1'b1;
      phase_error_lane = -1;
    end
    drive_lockable = !smp_quiet && clk_sync2 && rst_n;
    for (int lane = 0; lane < LANES; lane++) begin
      smp_valid[lane] = drive_valid[lane];
      smp_data[lane] = drive_data[lane];
    end
  endfunction

  function automatic void drive_ups();
    int phase_tag;
    dns_expect_t source;
    longint up_cycle;
    logic [47:0] value;
    logic [47:0] target;
    int slot;
    int output_index;
    longint cycle;
    phase_tag = floor_mod(cycle_count - stream_origin + board.depth, 8);
    drive_ups_sum = {rand32(), rand32()};
    drive_ups_tag = 3'(phase_tag);
    drive_ups_valid = 1'b0;
    drive_ups_source_slot = -1;
    case (ups_mode)
      UPS_GARBAGE: begin
        drive_ups_tag = 3'(rand32());
        drive_ups_valid = 1'(rand32());
      end
      UPS_RANDOM: drive_ups_valid = int'(rand32() % 100) < ups_valid_percent;
      UPS_LARGE: begin
        drive_ups_valid = 1'b1;
        drive_ups_sum = {large_part(), large_part()};
      end
      UPS_CONSTANT: begin
        drive_ups_valid = 1'b1;
        drive_ups_sum = ups_constant_sum;
      end
      UPS_UPSTREAM: begin
        up_cycle = cycle_count - (link_latency - 1) - upstream_lock_cycle;
        if (upstream.locked && up_cycle >= 0) begin
          source = upstream.expect_dns(int'(up_cycle));
          drive_ups_tag = source.tag;
          if (source.slot >= 0) begin
            drive_ups_valid = 1'b1;
            drive_ups_source_slot = source.slot;
            if (source.sum_known) drive_ups_sum = source.sum;
          end
        end
      end
      UPS_TARGET: begin
        drive_ups_valid = 1'b1;
        if (board.locked) begin
          cycle = cycle_count - lock_cycle;
          output_index = floor_mod(cycle + board.depth, 8);
          slot = int'((cycle + board.depth - 8 - output_index) / 8) - board.lag;
          if (slot >= FIRST_EXACT_SLOT && slot <= board.newest) begin
            target = {target_values[target_index % target_values.size()],
                      target_values[(target_index * 7 + 3) % target_values.size()]};
            target_index++;
            if (board.ups_for_target(slot, output_index, target, value)) drive_ups_sum = value;
          end
        end
      end
      default: ;
    endcase
    if (wrong_tag_request && drive_ups_valid && board.locked && ups_mode == UPS_RANDOM) begin
      drive_ups_tag = 3'(phase_tag + random_range(1, 7));
      wrong_tag_cycle = cycle_count - lock_cycle;
      wrong_tag_request = 1'b0;
      board.note_event(FLAG_TAG, cycle_count);
      board.note_event(flag_lane_tag(board.lane_at[0]), cycle_count);
      for (int position = 1; position < LANES; position++)
        board.flag_known[flag_lane_tag(board.lane_at[position])] = 1'b0;
    end
    ups_sum = drive_ups_sum;
    ups_tag = drive_ups_tag;
    ups_valid = drive_ups_valid;
  endfunction

  initial begin : clk_process
    cycle_count = 0;
    forever begin
      @(posedge clk);
      #(SETTLE_NS);
      cycle_count++;
      if (cycle_count > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        stop_requested = 1'b1;
      end
      if (stop_requested) finish_run();
      if (clk_sync2 && !clk_up_previous) clk_up_cycle = cycle_count;
      clk_up_previous = clk_sync2;
      take_cycle();
      check_dns();
      check_cap();
      cap_reset_previous = clk_reset_edge;
      prune_blanks();
      drive_streams();
      drive_ups();
      cap_history[2] = cap_history[1];
      cap_history[1] = cap_history[0];
      cap_in = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
      cap_history[0] = cap_in;
    end
  end

  // ------------------------------------------------------------------
  // resets

  task automatic pulse_clk_reset(real offset_ns, real low_ns);
    @(posedge clk);
    #(SETTLE_NS + 0.02 + offset_ns);
    clk_reset_now(low_ns);
  endtask

  task automatic clk_reset_now(real low_ns);
    real quiet_ns;
    clk_pulse_busy = 1'b1;
    rst_n = 1'b0;
    clk_fall_count++;
    clk_rise_planned = $realtime + low_ns;
    smp_quiet = 1'b1;
    quiet_ns = 4.0 * period_ns;
    if (low_ns > 3.0 * quiet_ns) begin
      #(quiet_ns);
      smp_quiet = 1'b0;
      #(low_ns - 2.0 * quiet_ns);
      smp_quiet = 1'b1;
      #(quiet_ns);
    end else begin
      #(low_ns);
    end
    rst_n = 1'b1;
    clk_rise_count++;
    do begin
      @(posedge clk);
      #(SETTLE_NS);
    end while (!clk_sync2);
    clk_pulse_busy = 1'b0;
    repeat (3) @(posedge clk);
    #(SETTLE_NS);
    smp_quiet = 1'b0;
  endtask

  task automatic pulse_apb_reset(real offset_ns, real low_ns);
    @(posedge pclk);
    #(SETTLE_NS + offset_ns);
    apb_reset_now(low_ns);
  endtask

  task automatic apb_reset_now(real low_ns);
    presetn = 1'b0;
    apb_fall_count++;
    board.forget_flags();
    #(low_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_clk_domain_up();
    while (clk_pulse_busy || !clk_sync2) begin
      @(posedge clk);
      #(SETTLE_NS);
    end
  endtask

  // ------------------------------------------------------------------
  // APB master

  // One transfer. Drives after each pclk edge and samples at the falling
  // edge, so no answer is taken in the same instant that the DUT changes it.
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit dropped,
                              output longint start_cycle, output longint end_cycle);
    int waited;
    rdata = '0;
    error = 1'b0;
    dropped = 1'b0;
    if (apb_joined) begin
      apb_joined = 1'b0;
    end else begin
      @(posedge pclk);
      #(SETTLE_NS);
      while (!pclk_sync2) begin
        @(posedge pclk);
        #(SETTLE_NS);
      end
    end
    start_cycle = cycle_count;
    psel = 1'b1;
    timed_request = timed_armed;
    timed_armed = 1'b0;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #(SETTLE_NS);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        dropped = 1'b1;
        break;
      end
      if (pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT_PCLK) begin
        fail($sformatf("APB %s of %h hangs: no pready after %0d pclk cycles",
                       write ? "write" : "read", addr, waited));
        stop_requested = 1'b1;
        break;
      end
    end
    if (!dropped) begin
      rdata = prdata;
      error = pslverr;
      @(posedge pclk);
      #(SETTLE_NS);
      if (!presetn) dropped = 1'b1;
    end
    end_cycle = cycle_count;
    penable = 1'b0;
    pwrite = 1'b0;
    if (apb_back_to_back && !dropped && presetn) apb_joined = 1'b1;
    else psel = 1'b0;
  endtask

  function automatic string revision_name();
    return rev_b1 ? "B1" : "A";
  endfunction

  function automatic int model_slot();
    return board.locked ? board.newest : -1;
  endfunction

  // The access, checked against the model. A benign access is one whose
  // outcome may be either answer, because a reset met it.
  // Every access goes through one server process. Tasks are expanded at each
  // call in Verilator, so the checking body must have a single caller.
  bit request_valid;
  bit request_done;
  bit request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  bit request_benign;
  logic [31:0] reply_data;
  bit reply_error;

  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, input bit benign = 1'b0);
    wait (!request_valid && !request_done);
    request_write = write;
    request_addr = addr;
    request_data = wdata;
    request_benign = benign;
    request_valid = 1'b1;
    wait (request_done);
    rdata = reply_data;
    error = reply_error;
    request_done = 1'b0;
  endtask

  // In back-to-back mode psel stays high after an access, and the next one
  // must be queued within a nanosecond, else the bus goes idle.
  bit apb_back_to_back;
  bit apb_joined;
  bit access_timed;

  // setup phases that follow a completed access with no idle cycle
  int joined_transfers;
  bit access_completed;

  always @(posedge pclk) begin
    if (access_completed && psel === 1'b1 && penable === 1'b0) joined_transfers++;
    access_completed = psel === 1'b1 && penable === 1'b1 && pready === 1'b1;
  end

  initial begin : apb_server
    logic [31:0] rdata;
    bit error;
    request_valid = 1'b0;
    request_done = 1'b0;
    forever begin
      wait (request_valid);
      serve(request_write, request_addr, request_data, rdata, error, request_benign);
      reply_data = rdata;
      reply_error = error;
      request_valid = 1'b0;
      request_done = 1'b1;
      if (apb_joined) begin
        #(1.0);
        if (!request_valid) begin
          psel = 1'b0;
          apb_joined = 1'b0;
        end
      end
    end
  end

  task automatic serve(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error, input bit benign);
    longint start_cycle;
    longint end_cycle;
    bit dropped;
    int slot_lo;
    int slot_hi;
    int falls;
    int rises;
    bit low_at_start;
    bit up_at_start;
    realtime start_time;
    int apb_falls;
    int condition;
    int expected_error;
    logic [31:0] value;
    logic [31:0] mask;
    bit matched;
    string seen_text;
    bit timed;
    timed = access_timed;
    access_timed = 1'b0;
    timed_known = 1'b0;
    timed_armed = timed;
    falls = clk_fall_count;
    rises = clk_rise_count;
    apb_falls = apb_fall_count;
    low_at_start = !rst_n;
    up_at_start = clk_sync2 && !clk_pulse_busy;
    start_time = $realtime;
    slot_lo = model_slot();
    if (write && (addr == ADDR_CTRL || addr == ADDR_CHAIN || addr == ADDR_BOARD)) blank_open = cycle_count;
    apb_transfer(write, addr, wdata, rdata, error, dropped, start_cycle, end_cycle);
    start_cycle = blank_open >= 0 ? blank_open : start_cycle;
    blank_open = -1;
    slot_hi = model_slot();
    if (slot_lo > 0 && slot_hi >= slot_lo) slot_lo--;
    if (slot_hi < slot_lo) slot_lo = slot_hi;

    // 0 served normally, 1 inside a clk reset, 2 either
    condition = 2;
    if (up_at_start && falls == clk_fall_count && clk_sync2) condition = 0;
    if (low_at_start && !rst_n && falls == clk_fall_count && rises == clk_rise_count) condition = 1;
    if (dropped || apb_falls != apb_fall_count) condition = 3;
    if (timed && condition != 3) begin
      if (!timed_known) begin
        bench_error($sformatf("timed access to %h: no request seen at the clk side", addr));
        return;
      end
      condition = timed_in_reset ? 1 : 0;
      if (timed_first_cycle && !timed_in_reset) first_cycle_served++;
      if (timed_in_reset) seen_text = "in reset";
      else if (timed_first_cycle) seen_text = "in the first cycle after reset";
      else seen_text = "later";
      note($sformatf("%s of %h reached the clk side %s", write ? "write" : "read", addr, seen_text));
      seen_text = "";
    end
    apb_count[condition]++;
    if (condition == 2 && low_at_start && start_time + 200.0 < clk_rise_planned && rises != clk_rise_count) begin
      fail($sformatf("APB %s of %h issued during a clk reset was answered only after the reset ended",
                     write ? "write" : "read", addr));
      return;
    end
    if (condition >= 2 && !benign) begin
      bench_error($sformatf("access to %h met a reset but was not marked benign", addr));
      return;
    end
    if (condition == 3) return;
    if (!write && error === 1'b1 && rdata !== 32'h0)
      fail($sformatf("read of %h answered pslverr with data %h, not 0", addr, rdata));
    if (condition == 1) begin
      if (error !== 1'b1) fail($sformatf("APB %s of %h during a clk reset answered without pslverr",
                                         write ? "write" : "read", addr));
      return;
    end
    if (condition == 2) begin
      if (!write && error === 1'b0 && addr == ADDR_ID && rdata !== ID_VALUE)
        fail($sformatf("read of ID met by a reset returned %h", rdata));
      return;
    end

    expected_error = write ? board.write_error(addr, wdata, slot_lo, slot_hi) : int'(!board.is_listed(addr));
    if (expected_error < 0) begin
      bench_error($sformatf("request %h to %h is too close to its limits to predict", wdata, addr));
      return;
    end
    if (error !== 1'(expected_error)) begin
      fail($sformatf("APB %s of %h data %h: pslverr expected %0d seen %b",
                     write ? "write" : "read", addr, wdata, expected_error, error));
      return;
    end
    if (write) begin
      if (!error) apply_write(addr, wdata, slot_hi, start_cycle, end_cycle);
      return;
    end
    if (error) return;
    matched = 1'b0;
    seen_text = "";
    for (int slot = slot_lo; slot <= slot_hi; slot++) begin
      board.expected_read(addr, slot, start_cycle, value, mask);
      if (((rdata ^ value) & mask) == 32'h0) matched = 1'b1;
      if (mask != 32'h0 && slot == slot_hi) reads_compared++;
      seen_text = {seen_text, $sformatf(" %h/%h", value, mask)};
    end
    if (!matched)
      fail($sformatf("read of %h in slots %0d to %0d returned %h, expected (value/mask)%s",
                     addr, slot_lo, slot_hi, rdata, seen_text));
  endtask

  function automatic void apply_write(logic [15:0] addr, logic [31:0] data, int slot,
                                      longint start_cycle, longint end_cycle);
    board.apply_write(addr, data, slot, end_cycle);
    if (addr == ADDR_CTRL || addr == ADDR_CHAIN || addr == ADDR_BOARD) begin
      blank_start.push_back(start_cycle);
      blank_end.push_back(end_cycle);
      for (int flag = 0; flag < FLAG_COUNT; flag++)
        if (flag == FLAG_TAG || flag % 2 == 1) board.flag_known[flag] = 1'b0;
    end
  endfunction

  task automatic apb_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb(1'b1, addr, data, rdata, error);
  endtask

  task automatic apb_read(logic [15:0] addr);
    logic [31:0] rdata;
    bit error;
    apb(1'b0, addr, 32'h0, rdata, error);
  endtask

  task automatic apb_read_value(input logic [15:0] addr, output logic [31:0] rdata);
    bit error;
    apb(1'b0, addr, 32'h0, rdata, error);
  endtask

  // ------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lock();
    while (!board.locked) @(posedge clk);
  endtask

  task automatic wait_slot(int slot);
    while (!board.locked || board.newest < slot) @(posedge clk);
  endtask

  task automatic wait_slots(int count);
    wait_slot(board.newest + count);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(20);
    @(posedge pclk);
    #(SETTLE_NS + 0.5);
    presetn = 1'b1;
    @(posedge clk);
    #(SETTLE_NS + 0.1);
    rst_n = 1'b1;
    while (!clk_sync2 || !pclk_sync2) @(posedge pclk);
    wait_cycles(4);
    for (int flag = 0; flag < FLAG_COUNT; flag++) begin
      board.flag_known[flag] = 1'b1;
      board.flag_value[flag] = 1'b0;
    end
  endtask

  task automatic start_streams();
    @(posedge clk);
    #(SETTLE_NS);
    stream_origin = cycle_count + 3;
    streams_on = 1'b1;
  endtask

  // The lock falls an even or odd number of cycles after the clk reset ends
  task automatic start_streams_at_parity(int parity);
    do begin
      @(posedge clk);
      #(SETTLE_NS);
    end while (floor_mod(cycle_count + 3 - clk_up_cycle, 2) != parity);
    stream_origin = cycle_count + 3;
    streams_on = 1'b1;
  endtask

  function automatic int lock_parity();
    return floor_mod(lock_cycle - clk_up_cycle, 2);
  endfunction

  function automatic logic [23:0] chain_value(int lane_at_position[LANES]);
    logic [23:0] value;
    for (int p = 0; p < LANES; p++) value[3*p +: 3] = 3'(lane_at_position[p]);
    return value;
  endfunction

  // lane (p + turn) mod 8 at position p
  function automatic logic [23:0] rotation(int turn);
    int order[LANES];
    for (int p = 0; p < LANES; p++) order[p] = (p + turn) % LANES;
    return chain_value(order);
  endfunction

  // a chain order with no lane at its own position
  function automatic logic [23:0] derangement();
    int order[LANES];
    bit fixed;
    int swap_with;
    int held;
    do begin
      for (int p = 0; p < LANES; p++) order[p] = p;
      for (int p = LANES - 1; p > 0; p--) begin
        swap_with = random_range(0, p);
        held = order[p];
        order[p] = order[swap_with];
        order[swap_with] = held;
      end
      fixed = 1'b0;
      for (int p = 0; p < LANES; p++) if (order[p] == p) fixed = 1'b1;
    end while (fixed);
    return chain_value(order);
  endfunction

  function automatic int random_coef();
    return random_range(-2048, 2047);
  endfunction

  function automatic int full_scale_coef();
    case (rand32() % 5)
      0: return 2047;
      1: return -2048;
      2: return 2046;
      3: return -2047;
      default: return random_coef();
    endcase
  endfunction

  // delays that sit on both sides of every position's clamp at lags 0 and 3
  int edge_delays[$] = '{0, 1, 245, 246, 247, 248, 249, 250, 251, 252, 253, 254, 255};

  function automatic logic [31:0] make_tap(int kind, int lane, int row, int tap);
    int slot_in_lane;
    case (kind)
      TAPS_SHORT: return tap_word(random_range(0, 24), random_coef(), random_coef());
      TAPS_FULL_SCALE: return tap_word(random_range(0, 20), full_scale_coef(), full_scale_coef());
      TAPS_MINUS_ONE: return tap_word(0, -2048, -2048);
      TAPS_EDGE: begin
        slot_in_lane = (row % 8) * macs + tap;
        if (tap < macs && slot_in_lane < edge_delays.size())
          return tap_word(edge_delays[(slot_in_lane + 3 * lane) % edge_delays.size()], random_coef(), random_coef());
        return tap_word(random_range(0, 255), random_coef(), random_coef());
      end
      default: return tap_word(random_range(0, 255), random_coef(), random_coef());
    endcase
  endfunction

  // writes one row's four words in a shuffled order
  task automatic write_row(int lane, int row, logic [31:0] words[TAPS]);
    int order[TAPS];
    int swap_with;
    int held;
    for (int tap = 0; tap < TAPS; tap++) order[tap] = tap;
    for (int index = TAPS - 1; index > 0; index--) begin
      swap_with = random_range(0, index);
      held = order[index];
      order[index] = order[swap_with];
      order[swap_with] = held;
    end
    for (int index = 0; index < TAPS; index++)
      apb_write(tap_address(lane, row, order[index]), words[order[index]]);
  endtask

  task automatic program_rows(int kind, int snapshots);
    logic [31:0] words[TAPS];
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 8 * snapshots; row++) begin
        for (int tap = 0; tap < TAPS; tap++) words[tap] = make_tap(kind, lane, row, tap);
        write_row(lane, row, words);
      end
  endtask

  task automatic read_row(int lane, int row);
    for (int tap = 0; tap < TAPS; tap++) apb_read(tap_address(lane, row, tap));
  endtask

  // requests a swap far enough ahead to be accepted and returns its slot
  task automatic request_swap(output int target);
    target = board.newest + 40;
    apb_write(ADDR_SWAP, 32'(target % 65536));
    if (!board.swap_requested || board.swap_target != target)
      fail($sformatf("swap at slot %0d was not taken", target));
  endtask

  task automatic request_step(int target);
    apb_write(ADDR_STEP, 32'(target % 65536));
    if (!board.step_requested || board.step_target != target)
      fail($sformatf("step at slot %0d was not taken", target));
  endtask

  task automatic configure(bit first, bit last, int lag, int depth, logic [23:0] chain, int period, int last_snapshot);
    apb_read(ADDR_ID);
    apb_write(ADDR_CTRL, {30'b0, last, first});
    apb_write(ADDR_CHAIN, {8'b0, chain});
    apb_write(ADDR_BOARD, {19'b0, 5'(depth), 4'b0, 4'(lag)});
    apb_write(ADDR_FADE, {11'b0, 5'(last_snapshot), 16'(period)});
    apb_read(ADDR_CTRL);
    apb_read(ADDR_CHAIN);
    apb_read(ADDR_BOARD);
    apb_read(ADDR_FADE);
  endtask

  task automatic read_lane_registers();
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read(lane_register(lane, OFFSET_INFO));
      apb_read(lane_register(lane, OFFSET_COUNT));
    end
  endtask

  `include "bahia_mcf_tests.svh"

  // ------------------------------------------------------------------
  // run selection

  initial begin : run
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ups_sum = '0;
    ups_tag = '0;
    ups_valid = 1'b0;
    cap_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      smp_data[lane] = '0;
      smp_valid[lane] = 1'b0;
      drive_valid[lane] = 1'b0;
      drive_data[lane] = '0;
    end
    for (int index = 0; index < 3; index++) cap_history[index] = '0;
    for (int index = 0; index < 5; index++) boundary_hits[index] = 0;
    wrap_hits = 0;
    for (int index = 0; index < 4; index++) apb_count[index] = 0;
    reads_compared = 0;
    alignment_lag = -1;
    alignment_depth = -1;
    for (int index = 0; index < RING; index++) ups_source_slot[index] = -1;
    lock_cycle = 0;
    reset_seen = 1'b0;
    error_count = 0;
    compared = 0;
    valid_checked = 0;
    dns_valid_seen = 0;
    cap_compared = 0;
    cap_reset_previous = 1'b0;
    stop_requested = 1'b0;
    streams_on = 1'b0;
    stream_origin = 0;
    gap_percent = 0;
    data_mode = DATA_RANDOM;
    smp_quiet = 1'b0;
    force_gap_lane = -1;
    phase_error_lane = -1;
    phase_error_phase = 0;
    ups_mode = UPS_IDLE;
    ups_valid_percent = 100;
    link_latency = 1;
    wrong_tag_request = 1'b0;
    wrong_tag_cycle = -1000;
    target_index = 0;
    ups_constant_sum = '0;
    blank_open = -1;
    drive_lockable = 1'b0;
    drive_phase_error = 1'b0;
    drive_ups_sum = '0;
    drive_ups_tag = '0;
    drive_ups_valid = 1'b0;
    drive_ups_source_slot = -1;
    alignment_checked = 1'b0;
    clk_fall_count = 0;
    clk_rise_count = 0;
    apb_fall_count = 0;
    clk_pulse_busy = 1'b0;
    clk_rise_planned = 0.0;
    clk_up_cycle = 0;
    clk_up_previous = 1'b0;
    timed_armed = 1'b0;
    timed_request = 1'b0;
    timed_known = 1'b0;
    timed_in_reset = 1'b0;
    timed_first_cycle = 1'b0;
    first_cycle_served = 0;
    apb_back_to_back = 1'b0;
    apb_joined = 1'b0;
    access_timed = 1'b0;
    joined_transfers = 0;
    access_completed = 1'b0;
    upstream_active = 1'b0;
    upstream_lock_cycle = 0;
    watchdog_cycles = 400000;
    min_compared = 1000;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("macs=%d", macs)) macs = 4;
    rev_b1 = $test$plusargs("rev=b1");
    $timeformat(-9, 1, " ns", 0);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) random_state = 32'h1;
    board = new(rev_b1, macs);
    upstream = new(rev_b1, macs);
    $display("run %s seed %0d revision %s, %0d MACs a lane, clk %0.3f ns",
             test_name, seed, revision_name(), macs, period_ns);

    case (test_name)
      "workload": run_workload();
      "order_step_swap": run_order_step_swap();
      "gaps": run_gaps();
      "two_board": run_two_board();
      "taps": run_taps();
      "clk_reset": run_clk_reset();
      "apb_reset": run_apb_reset();
      "saturate": run_saturate();
      "status": run_status();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
