// ------------------------------------------------------------------
// det_lane.sv
// One correlator lane: coefficient select and accumulate
// ------------------------------------------------------------------

module det_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               acc_clk,

  // rotated STF RE, y T16[v] for v = 0 to 3
  input  logic [3:0][22:0]   rotated_re,
  input  logic [3:0][22:0]   rotated_im,
  input  logic [3:0]         k_low,
  input  logic [3:0]         coef_offset,
  input  logic [3:0]         hyp_base,

  input  logic               acc_valid,
  input  logic               acc_first,
  input  logic               acc_last,

  output logic [15:0]        sum_re,
  output logic [15:0]        sum_im
);

  // ==================================================================
  // Coefficient select
  // ==================================================================

  // T16[4u + v] is j^u T16[v], so the product is a rotated word turned by
  // a quarter turn u times. A negation is applied as an inverted operand
  // with a carry-in at the accumulator.
  logic [3:0]  hyp;
  logic [3:0]  coef_index;
  logic [1:0]  turn;
  logic [22:0] pick_re;
  logic [22:0] pick_im;

  assign hyp        = hyp_base + 4'(LANE);
  assign coef_index = 4'(k_low * hyp) + coef_offset;
  assign turn       = coef_index[3:2];
  assign pick_re    = rotated_re[coef_index[1:0]];
  assign pick_im    = rotated_im[coef_index[1:0]];

  logic [22:0] operand_re;
  logic [22:0] operand_im;
  logic        negate_re;
  logic        negate_im;

  always_ff @(posedge clk) begin
    operand_re <= (turn[0] ? pick_im : pick_re) ^ {23{turn[1] ^ turn[0]}};
    operand_im <= (turn[0] ? pick_re : pick_im) ^ {23{turn[1]}};
    negate_re  <= turn[1] ^ turn[0];
    negate_im  <= turn[1];
  end

  // ==================================================================
  // Accumulators
  // ==================================================================

  logic [29:0] acc_re;
  logic [29:0] acc_im;
  logic [29:0] next_re;
  logic [29:0] next_im;

  assign next_re = (acc_first ? 30'd0 : acc_re) + {{7{operand_re[22]}}, operand_re} + 30'(negate_re);
  assign next_im = (acc_first ? 30'd0 : acc_im) + {{7{operand_im[22]}}, operand_im} + 30'(negate_im);

  // acc_clk runs only at the edges where acc_valid is set, so the
  // accumulators take no load enable in front of their flops
  always_ff @(posedge acc_clk) begin
    acc_re <= next_re;
    acc_im <= next_im;
  end

  always_ff @(posedge clk) begin
    if (acc_valid && acc_last) begin
      sum_re <= next_re[29:14];
      sum_im <= next_im[29:14];
    end
  end

endmodule
