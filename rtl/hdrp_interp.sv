// Piecewise-linear curve read with one rounding, two register stages.
module hdrp_interp #(
  parameter int N = 33,
  parameter int SHIFT = 5,
  localparam int F = 10 - $clog2(N - 1)
) (
  input  logic         clk,
  input  logic [11:0]  lo,
  input  logic [11:0]  hi,
  input  logic [F-1:0] fraction,
  output logic [11:0]  result
);

  localparam int WIDTH = 14 + F;

  // ENTRY REGISTERS
  logic [11:0]  lo_q;
  logic [11:0]  hi_q;
  logic [F-1:0] fraction_q;

  always_ff @(posedge clk) begin
    lo_q <= lo;
    hi_q <= hi;
    fraction_q <= fraction;
  end

  // MULTIPLY-ADD
  // lo * 2^F + (hi - lo) * f is written as a sum of products so that it maps to one carry-save tree.
  // The true value is never negative and fits WIDTH bits, so arithmetic modulo 2^WIDTH is exact.
  // SHIFT may be F (a 12-bit result) or F + 2 (at most 1024).
  logic [WIDTH-1:0] sum;

  always_comb begin
    sum = (WIDTH'(lo_q) << F)
        + WIDTH'(hi_q) * WIDTH'(fraction_q)
        - WIDTH'(lo_q) * WIDTH'(fraction_q)
        + (WIDTH'(1) << (SHIFT - 1));
  end

  always_ff @(posedge clk) begin
    result <= sum[SHIFT +: 12];
  end

endmodule
