// Piecewise-linear curve read with one rounding, two register stages.
module hdrp_interp #(
  parameter int N = 33,
  parameter int SHIFT = 5,
  parameter int RESULT = 12,
  localparam int F = 10 - $clog2(N - 1)
) (
  input  logic              clk,
  input  logic [11:0]       lo,
  input  logic [11:0]       hi,
  input  logic [F-1:0]      fraction,
  output logic [RESULT-1:0] result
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
  // lo * (2^F - f) + hi * f equals lo plus, for each fraction bit j, either hi or lo shifted by j. That
  // leaves F + 2 positive rows for one carry-save tree, where the products would each need their own adder.
  logic [WIDTH-1:0] sum;

  always_comb begin
    sum = WIDTH'(lo_q) + (WIDTH'(1) << (SHIFT - 1));
    for (int j = 0; j < F; j++) begin
      sum = sum + (WIDTH'(fraction_q[j] ? hi_q : lo_q) << j);
    end
  end

  always_ff @(posedge clk) begin
    result <= sum[SHIFT +: RESULT];
  end

endmodule
