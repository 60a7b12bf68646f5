// Four-state run of bahia_mcf, which fails when a control output is unknown after reset
module fourstate_tb #(
  parameter int CLK_PERIOD_PS = 889,
  parameter bit WATCH_SCAN_OUT = 1'b1
);

  timeunit 1ns;
  timeprecision 100fs;

  localparam int RESET_EDGES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int APB_TIMEOUT = 200;
  localparam logic [31:0] ID_VALUE = 32'h4D434631;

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

  // Output checks
  // Each domain's outputs are watched from the fourth clock edge inside its
  // reset, by which time the synchronous resets have acted. Once the layout
  // has stitched the chains, each scan_out bit is the last register of its
  // chain, which need not have a reset (C's chain 5 ends on a read data
  // register of the APB bridge), so scan_out is then left out with
  // WATCH_SCAN_OUT at 0.
  logic clk_watch = 1'b0;
  logic pclk_watch = 1'b0;
  int   errors = 0;
  int   clk_checks = 0;
  int   pclk_checks = 0;

  always @(negedge clk) begin
    if (clk_watch) begin
      clk_checks++;
      if ($isunknown(dns_valid)) begin
        errors++;
        $error("dns_valid is %b at %t", dns_valid, $realtime);
      end
      if (WATCH_SCAN_OUT && $isunknown(scan_out)) begin
        errors++;
        $error("scan_out is %b at %t", scan_out, $realtime);
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_watch) begin
      pclk_checks++;
      if ($isunknown(pready) || $isunknown(pslverr)) begin
        errors++;
        $error("pready is %b and pslverr %b at %t", pready, pslverr, $realtime);
      end
    end
  end

  // APB read
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(posedge pclk);
    paddr <= address;
    pwrite <= 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $fatal(1, "no pready within %0d pclk cycles of a read of 0x%04h", APB_TIMEOUT, address);
      end
    end while (pready !== 1'b1);
    data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Stimulus
  logic [31:0] data;
  logic        error;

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

    apb_read(16'h0000, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      errors++;
      $error("ID read gave 0x%08h with pslverr %b", data, error);
    end
    apb_read(16'h0002, data, error);
    if (error !== 1'b1) begin
      errors++;
      $error("a read of an unaligned address gave pslverr %b", error);
    end

    repeat (RUN_CYCLES) @(posedge clk);
    if (clk_checks < RUN_CYCLES || pclk_checks < 20) begin
      $fatal(1, "only %0d clk and %0d pclk checks ran", clk_checks, pclk_checks);
    end
    if (errors != 0) begin
      $fatal(1, "%0d unknown or wrong control outputs", errors);
    end
    $display("%0d clk and %0d pclk checks of the control outputs", clk_checks, pclk_checks);
    if (!WATCH_SCAN_OUT) begin
      $display("scan_out not watched");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
