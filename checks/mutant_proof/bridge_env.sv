// Stand-in for the APB bridge in the mutant proofs. It hands the registers
// any access while none is in progress, as the bridge does, and takes the
// access from the APB inputs in the same cycle. Its answer goes straight to
// the APB outputs, so the proof compares it.
module mcf_apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        bridge_rst_n,
  input  logic        scan_en,
  output logic        command_start,
  output logic [15:0] command_addr,
  output logic        command_write,
  output logic [31:0] command_data,
  input  logic        command_done,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic busy;

  assign command_start = psel & ~busy & clk_rst_n & bridge_rst_n;
  assign command_addr  = paddr;
  assign command_write = pwrite;
  assign command_data  = pwdata;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      busy <= 1'b0;
    end else if (command_start) begin
      busy <= 1'b1;
    end else if (command_done) begin
      busy <= 1'b0;
    end
  end

  assign prdata  = response_data;
  assign pready  = command_done;
  assign pslverr = response_error;

endmodule
