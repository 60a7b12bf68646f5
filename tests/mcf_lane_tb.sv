// Lane testbench: tap accesses that meet a MAC read of the shadow bank
`timescale 1ns / 1ps

module mcf_lane_tb;

  import mcf_model_pkg::*;

  localparam logic [2:0] LANE = 3'd5;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam real SETTLE_NS = 0.010;

  // The lane reads 4 * position + 8 * lag cycles behind the global slot, so
  // position 7 at lag 15 keeps reading the old bank for 148 cycles after a swap.
  localparam logic [2:0] POSITION = 3'd7;
  localparam logic [3:0] LAG = 4'd15;
  localparam int LAG_CYCLES = 4 * 7 + 8 * 15;

  real period_ns;
  int seed;
  int error_count;
  longint cycle_count;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic [2:0]  slot_phase;
  logic [4:0]  slot_number;
  logic        slot_locked;
  logic        slot_step;
  logic        slot_swap;
  logic [15:0] fade_period;
  logic [4:0]  fade_last;
  logic [3:0]  board_lag;
  logic [2:0]  chain_pos;
  logic [2:0]  lane_id;
  logic [47:0] psum_in_sum;
  logic [2:0]  psum_in_tag;
  logic        psum_in_valid;
  logic [47:0] psum_out_sum;
  logic [2:0]  psum_out_tag;
  logic        psum_out_valid;
  logic        cfg_in_valid;
  logic        cfg_in_write;
  logic [2:0]  cfg_in_lane;
  logic [11:0] cfg_in_addr;
  logic [31:0] cfg_in_data;
  logic        cfg_in_done;
  logic        cfg_in_err;
  logic        cfg_out_valid;
  logic        cfg_out_write;
  logic [2:0]  cfg_out_lane;
  logic [11:0] cfg_out_addr;
  logic [31:0] cfg_out_data;
  logic        cfg_out_done;
  logic        cfg_out_err;

  mcf_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .slot_phase     (slot_phase),
    .slot_number    (slot_number),
    .slot_locked    (slot_locked),
    .slot_step      (slot_step),
    .slot_swap      (slot_swap),
    .fade_period    (fade_period),
    .fade_last      (fade_last),
    .board_lag      (board_lag),
    .chain_pos      (chain_pos),
    .lane_id        (lane_id),
    .psum_in_sum    (psum_in_sum),
    .psum_in_tag    (psum_in_tag),
    .psum_in_valid  (psum_in_valid),
    .psum_out_sum   (psum_out_sum),
    .psum_out_tag   (psum_out_tag),
    .psum_out_valid (psum_out_valid),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_write   (cfg_in_write),
    .cfg_in_lane    (cfg_in_lane),
    .cfg_in_addr    (cfg_in_addr),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_done    (cfg_in_done),
    .cfg_in_err     (cfg_in_err),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_write  (cfg_out_write),
    .cfg_out_lane   (cfg_out_lane),
    .cfg_out_addr   (cfg_out_addr),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_done   (cfg_out_done),
    .cfg_out_err    (cfg_out_err)
  );

  // ------------------------------------------------------------------
  // clock

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    #1.0;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0t, cycle %0d] %s", $realtime, cycle_count, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t, cycle %0d] %s", $realtime, cycle_count, message);
  endfunction

  // ------------------------------------------------------------------
  // slot timer, as the top drives it

  // The top's timer shows phase 0 of slot s one cycle after the port, with
  // slot_swap high in that cycle of a swap slot.
  bit timer_locked;
  int timer_phase;
  int timer_slot;
  int swap_slot;

  initial begin : timer
    cycle_count = 0;
    forever begin
      @(posedge clk);
      #(SETTLE_NS);
      cycle_count++;
      if (cycle_count > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: still going after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
      if (timer_locked && slot_locked) begin
        timer_phase = (timer_phase + 1) % 8;
        if (timer_phase == 0) timer_slot++;
      end
      slot_locked = timer_locked;
      slot_phase = 3'(timer_phase);
      slot_number = 5'(timer_slot);
      slot_swap = slot_locked && timer_phase == 0 && timer_slot == swap_slot;
      smp_valid = slot_locked && timer_phase == 0;
      smp_data = $urandom;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(SETTLE_NS);
  endtask

  task automatic wait_slot(int slot);
    while (!slot_locked || timer_slot < slot) begin
      @(posedge clk);
      #(SETTLE_NS);
    end
  endtask

  // ------------------------------------------------------------------
  // config ring master

  // One request at a time, as the top's ring master sends them. Returns the
  // cycles from the request to its return.
  task automatic ring_access(input bit write, input int row, input int tap, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int latency);
    longint start;
    cfg_in_valid = 1'b1;
    cfg_in_write = write;
    cfg_in_lane = LANE;
    cfg_in_addr = {2'b10, 10'(row * TAPS + tap)};
    cfg_in_data = wdata;
    cfg_in_done = 1'b0;
    cfg_in_err = 1'b0;
    start = cycle_count;
    @(posedge clk);
    #(SETTLE_NS);
    cfg_in_valid = 1'b0;
    cfg_in_data = $urandom;
    while (cfg_out_valid !== 1'b1) begin
      if (cycle_count - start > TIMEOUT_CYCLES) begin
        fail($sformatf("tap %s of row %0d tap %0d: no return after %0d cycles",
                       write ? "write" : "read", row, tap, TIMEOUT_CYCLES));
        finish_run();
      end
      @(posedge clk);
      #(SETTLE_NS);
    end
    latency = int'(cycle_count - start);
    rdata = cfg_out_data;
    if (cfg_out_done !== 1'b1 || cfg_out_err !== 1'b0 || cfg_out_lane !== LANE ||
        cfg_out_addr !== {2'b10, 10'(row * TAPS + tap)} || cfg_out_write !== write)
      fail($sformatf("tap %s of row %0d tap %0d returned done %b err %b lane %0d addr %h write %b",
                     write ? "write" : "read", row, tap, cfg_out_done, cfg_out_err, cfg_out_lane,
                     cfg_out_addr, cfg_out_write));
    wait_cycles(2);
  endtask

  task automatic write_row(int row, logic [31:0] words[TAPS], output int longest);
    logic [31:0] rdata;
    int latency;
    longest = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      ring_access(1'b1, row, tap, words[tap], rdata, latency);
      if (latency > longest) longest = latency;
    end
  endtask

  task automatic check_row(int row, logic [31:0] words[TAPS], string when, output int longest);
    logic [31:0] rdata;
    int latency;
    longest = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      ring_access(1'b0, row, tap, 32'h0, rdata, latency);
      if (latency > longest) longest = latency;
      if (rdata !== words[tap])
        fail($sformatf("%s: read of row %0d tap %0d returned %h, expected %h",
                       when, row, tap, rdata, words[tap]));
    end
  endtask

  function automatic void fill_row(output logic [31:0] words[TAPS]);
    for (int tap = 0; tap < TAPS; tap++)
      words[tap] = tap_word(int'($urandom % 25), int'($urandom % 4096) - 2048, int'($urandom % 4096) - 2048);
  endfunction

  // ------------------------------------------------------------------
  // run

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  endfunction

  // Every swap below comes 24 slots or more after the one before, as the top
  // spaces them, but the accesses right after a swap are ones that the top
  // would hold back.
  initial begin : run
    logic [31:0] first_row[TAPS];
    logic [31:0] second_row[TAPS];
    logic [31:0] third_row[TAPS];
    int write_wait;
    int read_wait;
    int longest;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    error_count = 0;
    timer_locked = 1'b0;
    timer_phase = 0;
    timer_slot = 0;
    swap_slot = -1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_data = '0;
    smp_valid = 1'b0;
    slot_phase = '0;
    slot_number = '0;
    slot_locked = 1'b0;
    slot_step = 1'b0;
    slot_swap = 1'b0;
    fade_period = '0;
    fade_last = '0;
    board_lag = LAG;
    chain_pos = POSITION;
    lane_id = LANE;
    psum_in_sum = '0;
    psum_in_tag = '0;
    psum_in_valid = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_write = 1'b0;
    cfg_in_lane = '0;
    cfg_in_addr = '0;
    cfg_in_data = '0;
    cfg_in_done = 1'b0;
    cfg_in_err = 1'b0;
    $display("run seed %0d, lane %0d at position %0d, lag %0d, clk %0.3f ns", seed, LANE, POSITION, LAG, period_ns);

    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(10);
    timer_locked = 1'b1;
    wait_slot(40);

    note("row 3 of bank 1, the shadow bank, with no MAC read in the way");
    fill_row(first_row);
    write_row(3, first_row, longest);
    check_row(3, first_row, "bank 1 before any swap", longest);

    note("swap at slot 48, then row 3 of bank 0 once the lane has passed the swap");
    swap_slot = 48;
    wait_slot(48 + SWAP_HOLD_SLOTS);
    fill_row(second_row);
    write_row(3, second_row, longest);
    check_row(3, second_row, "bank 0 after the first swap", longest);

    note("swap at slot 80, then row 5 of bank 1 while the MACs still read bank 1");
    swap_slot = 80;
    wait_slot(80);
    wait_cycles(2);
    fill_row(third_row);
    write_row(5, third_row, write_wait);
    note($sformatf("the write of row 5 waited up to %0d cycles", write_wait));

    note("swap at slot 112, then row 3 of bank 0 while the MACs still read bank 0");
    swap_slot = 112;
    wait_slot(112);
    wait_cycles(2);
    check_row(3, second_row, "bank 0 within the lag", read_wait);
    note($sformatf("the reads of row 3 waited up to %0d cycles", read_wait));

    note("swap at slot 144, then both rows of bank 1 once the lane has passed the swap");
    swap_slot = 144;
    wait_slot(144 + SWAP_HOLD_SLOTS);
    check_row(5, third_row, "bank 1 after the last swap", longest);
    check_row(3, first_row, "bank 1 after the last swap", longest);

    // A held access returns about LAG_CYCLES after the swap, any other one in
    // a few cycles.
    if (write_wait < LAG_CYCLES / 2 || read_wait < LAG_CYCLES / 2)
      fail($sformatf("an access within the lag was not held: write %0d, read %0d cycles, lag %0d cycles",
                     write_wait, read_wait, LAG_CYCLES));

    finish_run();
  end

endmodule
