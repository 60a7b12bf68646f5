// Exact sum of the lane's products, rounded once to the contribution
module mcf_mac_sum #(
  parameter int MACS_PER_LANE = 4
) (
  input  logic               clk,
  input  logic signed [28:0] term_i [MACS_PER_LANE],
  input  logic signed [28:0] term_q [MACS_PER_LANE],
  output logic signed [19:0] contribution_i,
  output logic signed [19:0] contribution_q
);

  logic signed [30:0] total_i;
  logic signed [30:0] total_q;

  // The rounding constant 1024 goes into the same adder tree
  always_comb begin
    total_i = 31'sd1024;
    total_q = 31'sd1024;
    for (int mac = 0; mac < MACS_PER_LANE; mac++) begin
      total_i = total_i + 31'(term_i[mac]);
      total_q = total_q + 31'(term_q[mac]);
    end
  end

  // Four products at the positive extreme round to exactly +2^18. That one
  // value is held to 2^18 - 1, so that four boards of eight lanes stay inside
  // the 24-bit chain sum.
  localparam logic signed [30:0] TOTAL_LIMIT = 31'sd536870912;
  localparam logic signed [19:0] CONTRIBUTION_MAX = 20'sd262143;

  always_ff @(posedge clk) begin
    contribution_i <= (total_i >= TOTAL_LIMIT) ? CONTRIBUTION_MAX : total_i[30:11];
    contribution_q <= (total_q >= TOTAL_LIMIT) ? CONTRIBUTION_MAX : total_q[30:11];
  end

endmodule
