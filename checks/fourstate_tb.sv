// Four-state run of bahia_mcf in traffic, which fails when a control output is unknown after reset
module fourstate_tb #(
  parameter int CLK_PERIOD_PS = 889,
  parameter bit WATCH_SCAN_OUT = 1'b1
);

  timeunit 1ns;
  timeprecision 100fs;

  localparam int RESET_EDGES = 4;
  localparam int APB_TIMEOUT = 200;
  localparam int LOCK_TRIES = 20;
  localparam logic [31:0] ID_VALUE = 32'h4D434631;
  localparam logic [23:0] CHAIN_RESET = 24'hFAC688;

  // Traffic plan. The first part runs with the reset configuration, so that
  // registers which only the reset sets are seen carrying traffic. Once its
  // accesses are done, CTRL, BOARD and CHAIN are rewritten in traffic, and
  // the run ends RUN_SLOTS slots after the lock.
  localparam int RUN_SLOTS = 400;
  localparam int MIN_OUTPUTS = 100;
  localparam logic [4:0] BOARD_DEPTH = 5'd5;
  localparam logic [3:0] BOARD_LAG = 4'd5;

  // A SWAP or STEP request must name a slot at least 4 ahead when it
  // arrives, and it arrives about 9 slots after the SLOT read at 813 ps.
  localparam logic [15:0] SLOTS_AHEAD = 16'd20;

  // Registers
  localparam logic [15:0] ADDRESS_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL   = 16'h0004;
  localparam logic [15:0] ADDRESS_CHAIN  = 16'h0008;
  localparam logic [15:0] ADDRESS_BOARD  = 16'h000C;
  localparam logic [15:0] ADDRESS_FADE   = 16'h0010;
  localparam logic [15:0] ADDRESS_STEP   = 16'h0014;
  localparam logic [15:0] ADDRESS_SWAP   = 16'h0018;
  localparam logic [15:0] ADDRESS_STATUS = 16'h001C;
  localparam logic [15:0] ADDRESS_SLOT   = 16'h0020;
  localparam logic [7:0]  OFFSET_INFO    = 8'h00;
  localparam logic [7:0]  OFFSET_COUNT   = 8'h04;
  localparam logic [7:0]  OFFSET_FLAGS   = 8'h08;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [31:0]  smp_data [8];
  logic [7:0]   smp_valid = '0;
  logic [47:0]  ups_sum = '0;
  logic [2:0]   ups_tag = '0;
  logic         ups_valid = 1'b0;
  logic [47:0]  dns_sum;
  logic [2:0]   dns_tag;
  logic         dns_valid;
  logic [255:0] cap_in = '0;
  logic [255:0] cap_out;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  initial begin
    foreach (smp_data[lane]) begin
      smp_data[lane] = '0;
    end
  end

  always #(CLK_PERIOD_PS / 2000.0) clk = ~clk;
  always #5 pclk = ~pclk;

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

  // Results
  int      unknowns = 0;
  int      mistakes = 0;
  realtime first_unknown = 0.0;

  function automatic void note_unknown(input string text, input string when);
    if (unknowns == 0) begin
      first_unknown = $realtime;
    end
    unknowns++;
    if (unknowns <= 10) begin
      $error("unknown control output: %s at %t%s", text, $realtime, when);
    end
  endfunction

  function automatic void note_mistake(input string text);
    mistakes++;
    $error("%s", text);
  endfunction

  // Traffic
  // Inputs change on the falling edge, so cycle n below is the clk cycle
  // whose inputs are driven and whose outputs are seen at that edge. The
  // first cycle of traffic carries smp0_valid and is the lock cycle, cycle 0.
  logic   traffic_on = 1'b0;
  longint cycle = -1;
  int     ups_offset = 0;

  function automatic logic [31:0] sample_value(input longint slot, input int lane);
    return {16'(slot * 97 + lane * 1031), 16'(slot * 13 - lane * 517)};
  endfunction

  // Every stream delivers at phase 0. One stream a time misses a slot, and
  // the upstream board sends nothing for one slot in 40.
  function automatic void drive_traffic();
    longint slot;
    int     phase;
    if (traffic_on) begin
      cycle++;
      slot  = cycle / 8;
      phase = int'(cycle % 8);
      foreach (smp_data[lane]) begin
        smp_data[lane]  = sample_value(slot, lane);
        smp_valid[lane] = (phase == 0) && !(slot % 50 == 25 && lane == (slot / 50) % 8);
      end
      ups_valid = (slot % 40 != 30);
      ups_tag   = 3'(cycle + ups_offset);
      ups_sum   = {24'(cycle * 7919), 24'(-cycle * 104729)};
    end
    cap_in = {8{32'(cycle) ^ 32'h9E3779B9}};
  endfunction

  // Output checks
  // Each domain's outputs are watched from the fourth clock edge inside its
  // reset, by which time the synchronous resets have acted. Once the layout
  // has stitched the chains, each scan_out bit is the last register of its
  // chain, which need not have a reset (C's chain 5 ends on a read data
  // register of the APB bridge), so scan_out is then left out with
  // WATCH_SCAN_OUT at 0. dns_sum is data and is left out, because the tap
  // banks are unknown until written.
  logic   clk_watch = 1'b0;
  logic   pclk_watch = 1'b0;
  int     clk_checks = 0;
  int     pclk_checks = 0;
  int     part = 0;
  int     outputs [2] = '{0, 0};
  longint first_output [2] = '{-1, -1};

  function automatic void check_clk_outputs();
    string when;
    when = (cycle >= 0) ? $sformatf(", cycle %0d after the lock", cycle) : ", before traffic";
    clk_checks++;
    if ($isunknown(dns_valid)) begin
      note_unknown($sformatf("dns_valid is %b", dns_valid), when);
    end else if (dns_valid) begin
      if ($isunknown(dns_tag)) begin
        note_unknown($sformatf("dns_tag is %b with dns_valid", dns_tag), when);
      end
      if (first_output[part] < 0) begin
        first_output[part] = cycle;
      end
      outputs[part]++;
    end
    if (WATCH_SCAN_OUT && $isunknown(scan_out)) begin
      note_unknown($sformatf("scan_out is %b", scan_out), when);
    end
  endfunction

  // Both on the falling edge, in this order, so a check names the cycle
  // whose inputs were just driven.
  always @(negedge clk) begin
    drive_traffic();
    if (clk_watch) begin
      check_clk_outputs();
    end
  end

  always @(negedge pclk) begin
    if (pclk_watch) begin
      pclk_checks++;
      if ($isunknown(pready) || $isunknown(pslverr)) begin
        note_unknown($sformatf("pready is %b and pslverr %b", pready, pslverr), "");
      end else if (psel && penable && pready && $isunknown(prdata)) begin
        note_unknown($sformatf("prdata is %h in a reply to 0x%04h", prdata, paddr), "");
      end
    end
  end

  // APB access
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error);
    int waited = 0;
    @(posedge pclk);
    paddr <= address;
    pwrite <= write;
    pwdata <= value;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $fatal(1, "no pready within %0d pclk cycles of an access to 0x%04h", APB_TIMEOUT, address);
      end
    end while (pready !== 1'b1);
    data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0 || (data & mask) !== (expected & mask)) begin
      note_mistake($sformatf("read of 0x%04h gave 0x%08h with pslverr %b, expected 0x%08h under mask 0x%08h",
                             address, data, error, expected, mask));
    end
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b1, address, value, data, error);
    if (error !== 1'b0) begin
      note_mistake($sformatf("write of 0x%08h to 0x%04h answered pslverr %b", value, address, error));
    end
  endtask

  function automatic logic [15:0] lane_address(input int lane, input logic [7:0] offset);
    return 16'h4000 + 16'(lane) * 16'h0100 + {8'd0, offset};
  endfunction

  function automatic logic [15:0] tap_address(input int lane, input int row, input int tap);
    return 16'h8000 + 16'(lane) * 16'h1000 + 16'(4 * (row * 4 + tap));
  endfunction

  function automatic logic [31:0] tap_word(input int lane, input int row, input int tap);
    return {8'(row + tap), 12'(lane * 301 + tap * 17 + 1), 12'(row * 29 - tap * 5)};
  endfunction

  // Tap row, written whole and read back one word at a time
  task automatic tap_row_check(input int lane, input int row);
    logic [31:0] data;
    for (int tap = 0; tap < 4; tap++) begin
      write_expect(tap_address(lane, row, tap), tap_word(lane, row, tap));
    end
    for (int tap = 0; tap < 4; tap++) begin
      read_expect(tap_address(lane, row, tap), '1, tap_word(lane, row, tap), data);
    end
  endtask

  // LANE_INFO fields: chain position, DMAX and lane number
  task automatic lane_info_check(input int lane, input int position, input int lag);
    logic [31:0] data;
    read_expect(lane_address(lane, OFFSET_INFO), 32'h0007_FF07,
                {13'd0, 3'(lane), 8'(252 - lag - position / 2), 5'd0, 3'(position)}, data);
  endtask

  task automatic wait_slot(input longint slot);
    while (cycle < slot * 8) begin
      @(posedge pclk);
    end
  endtask

  function automatic logic [23:0] reversed_chain();
    logic [23:0] order;
    for (int position = 0; position < 8; position++) begin
      order[3*position +: 3] = 3'(7 - position);
    end
    return order;
  endfunction

  // Stimulus
  logic [31:0] data;
  logic        error;
  logic [15:0] newest;
  logic [23:0] chain;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        #0.1 clk_watch = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge pclk);
        #0.1 pclk_watch = 1'b1;
      end
    join
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;

    // Reset values, before the lock
    apb_access(1'b0, ADDRESS_ID, 32'd0, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      note_mistake($sformatf("ID read gave 0x%08h with pslverr %b", data, error));
    end
    apb_access(1'b0, 16'h0002, 32'd0, data, error);
    if (error !== 1'b1) begin
      note_mistake($sformatf("a read of an unaligned address gave pslverr %b", error));
    end
    read_expect(ADDRESS_CTRL, '1, 32'd0, data);
    read_expect(ADDRESS_CHAIN, '1, {8'd0, CHAIN_RESET}, data);
    read_expect(ADDRESS_BOARD, '1, 32'd0, data);
    read_expect(ADDRESS_STATUS, '1, 32'd0, data);
    apb_access(1'b1, ADDRESS_SWAP, 32'd8, data, error);
    if (error !== 1'b1) begin
      note_mistake($sformatf("a swap request before the lock gave pslverr %b", error));
    end
    tap_row_check(1, 3);

    // Lock on the first smp0_valid, then wait for STATUS.LOCKED
    traffic_on = 1'b1;
    for (int tries = 0; tries < LOCK_TRIES; tries++) begin
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, data, error);
      if (data[0] === 1'b1) begin
        break;
      end
    end
    if (data[0] !== 1'b1) begin
      $fatal(1, "STATUS.LOCKED still %b after %0d reads in traffic", data[0], LOCK_TRIES);
    end

    // Swap in the reset configuration. The tap accesses behind it wait
    // until SWAP.PENDING clears.
    read_expect(ADDRESS_SLOT, 32'd0, 32'd0, data);
    newest = data[15:0];
    write_expect(ADDRESS_SWAP, {16'd0, newest + SLOTS_AHEAD});
    read_expect(ADDRESS_SWAP, 32'h8000_FFFF, {1'b1, 15'd0, newest + SLOTS_AHEAD}, data);
    tap_row_check(6, 10);
    read_expect(ADDRESS_SWAP, 32'h8000_0000, 32'd0, data);

    // Step, fading timer and lane registers
    read_expect(ADDRESS_SLOT, 32'd0, 32'd0, data);
    newest = data[15:0];
    write_expect(ADDRESS_STEP, {16'd0, newest + SLOTS_AHEAD});
    write_expect(ADDRESS_FADE, {11'd0, 5'd3, 16'd40});
    lane_info_check(5, 5, 0);
    read_expect(lane_address(5, OFFSET_COUNT), 32'd0, 32'd0, data);
    if (data[15:0] === 16'd0) begin
      note_mistake("LANE_COUNT of lane 5 is 0 in traffic");
    end
    read_expect(lane_address(0, OFFSET_FLAGS), 32'd3, 32'd1, data);
    read_expect(ADDRESS_STATUS, 32'd7, 32'd1, data);

    // CTRL, BOARD and CHAIN in traffic. The upstream tags follow the new
    // depth from the end of the BOARD write, inside the quiet window that
    // the write opens.
    write_expect(ADDRESS_CTRL, 32'h2);
    write_expect(ADDRESS_BOARD, {19'd0, BOARD_DEPTH, 4'd0, BOARD_LAG});
    ups_offset = int'(BOARD_DEPTH);
    chain = reversed_chain();
    write_expect(ADDRESS_CHAIN, {8'd0, chain});
    part = 1;
    read_expect(ADDRESS_CTRL, '1, 32'h2, data);
    read_expect(ADDRESS_BOARD, '1, {19'd0, BOARD_DEPTH, 4'd0, BOARD_LAG}, data);
    read_expect(ADDRESS_CHAIN, '1, {8'd0, chain}, data);
    lane_info_check(5, 2, int'(BOARD_LAG));
    tap_row_check(2, 200);

    // End of the run
    wait_slot(RUN_SLOTS);
    read_expect(ADDRESS_STATUS, 32'd7, 32'd1, data);
    read_expect(ADDRESS_SLOT, 32'd0, 32'd0, data);

    if (clk_checks < RUN_SLOTS * 8 || pclk_checks < 20) begin
      $fatal(1, "only %0d clk and %0d pclk checks ran", clk_checks, pclk_checks);
    end
    for (int index = 0; index < 2; index++) begin
      if (outputs[index] < MIN_OUTPUTS) begin
        note_mistake($sformatf("dns_valid was 1 on %0d cycles %s, fewer than %0d", outputs[index],
                               index ? "after the change of configuration" : "in the reset configuration",
                               MIN_OUTPUTS));
      end
    end
    if (unknowns != 0) begin
      $fatal(1, "%0d unknown control outputs (the first at %t) and %0d other failures", unknowns,
             first_unknown, mistakes);
    end
    if (mistakes != 0) begin
      $fatal(1, "%0d wrong values or counts, no unknown control output", mistakes);
    end
    $display("%0d clk and %0d pclk checks of the control outputs", clk_checks, pclk_checks);
    $display("locked for %0d slots, dns_valid 1 on %0d cycles from cycle %0d and on %0d from cycle %0d after the change",
             cycle / 8, outputs[0], first_output[0], outputs[1], first_output[1]);
    if (!WATCH_SCAN_OUT) begin
      $display("scan_out not watched");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
