// Forward mapper: luma curve in both lanes, chroma scale and vertical chroma average.
module hdrp_fwd_map #(
  parameter int N = 33,
  localparam int F = 10 - $clog2(N - 1)
) (
  input  logic              clk,
  input  logic              reset_in,

  // INPUT STAGE
  input  logic              beat_valid,
  input  logic [9:0]        beat_y0,
  input  logic [9:0]        beat_y1,
  input  logic [9:0]        beat_cb,
  input  logic [9:0]        beat_cr,
  input  logic              beat_sof,
  input  logic              beat_eol,
  input  logic              beat_odd,

  // LINE BUFFER
  input  logic [10:0]       prev_pair_sum,
  input  logic [9:0]        prev_cb,
  input  logic [9:0]        prev_cr,

  // CURVE FILE
  // Readers: 0 and 1 luma lanes, 2 scale at the previous line, 3 scale at the current line.
  output logic [3:0][9:0]   curve_code,
  input  logic [3:0][11:0]  curve_lo,
  input  logic [3:0][11:0]  curve_hi,
  input  logic [3:0][F-1:0] curve_fraction,

  // SDR BEAT
  output logic              map_valid,
  output logic [39:0]       map_data,
  output logic [1:0]        map_user,
  output logic              map_last,

  // HDR SAMPLES OF THE SAME BEAT
  output logic [9:0]        hdr_y0,
  output logic [9:0]        hdr_y1,
  output logic [9:0]        hdr_cb,
  output logic [9:0]        hdr_cr
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // BEAT CONTROL, CYCLES 2 TO 6
  logic [6:2] valid;
  logic [6:2] sof;
  logic [6:2] eol;
  logic [6:2] odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:2], beat_valid};
    end
    sof <= {sof[5:2], beat_sof};
    eol <= {eol[5:2], beat_eol};
    odd <= {odd[5:2], beat_odd};
  end

  // CO-SITED LUMA, CYCLE 1
  // Both scale reads use the rounded half of the pair sum, (P + 1) >> 1.
  logic [10:0] pair_sum;
  logic [9:0]  cosited;
  logic [9:0]  prev_cosited;

  assign pair_sum = 11'(beat_y0) + 11'(beat_y1);
  assign cosited = 10'((pair_sum + 11'd1) >> 1);
  assign prev_cosited = 10'((prev_pair_sum + 11'd1) >> 1);

  assign curve_code[0] = beat_y0;
  assign curve_code[1] = beat_y1;
  assign curve_code[2] = prev_cosited;
  assign curve_code[3] = cosited;

  // SAMPLE DELAY
  logic [4:2][9:0] cb_even;
  logic [4:2][9:0] cr_even;
  logic [6:2][9:0] cb_odd;
  logic [6:2][9:0] cr_odd;
  logic [6:2][9:0] y0;
  logic [6:2][9:0] y1;

  always_ff @(posedge clk) begin
    cb_even <= {cb_even[3:2], prev_cb};
    cr_even <= {cr_even[3:2], prev_cr};
    cb_odd <= {cb_odd[5:2], beat_cb};
    cr_odd <= {cr_odd[5:2], beat_cr};
    y0 <= {y0[5:2], beat_y0};
    y1 <= {y1[5:2], beat_y1};
  end

  // CURVE READS, CYCLES 3 AND 4
  // Every LUMA entry lies in 256 to 3760, so the rounded luma already lies in 64 to 940 and its clamp
  // is not built.
  logic [9:0]  luma_round0;
  logic [9:0]  luma_round1;
  logic [11:0] scale_prev;
  logic [11:0] scale_cur;

  hdrp_interp #(
    .N      (N),
    .SHIFT  (F + 2),
    .RESULT (10)
  ) u_luma_interp0 (
    .clk      (clk),
    .lo       (curve_lo[0]),
    .hi       (curve_hi[0]),
    .fraction (curve_fraction[0]),
    .result   (luma_round0)
  );

  hdrp_interp #(
    .N      (N),
    .SHIFT  (F + 2),
    .RESULT (10)
  ) u_luma_interp1 (
    .clk      (clk),
    .lo       (curve_lo[1]),
    .hi       (curve_hi[1]),
    .fraction (curve_fraction[1]),
    .result   (luma_round1)
  );

  hdrp_interp #(
    .N     (N),
    .SHIFT (F)
  ) u_scale_interp_prev (
    .clk      (clk),
    .lo       (curve_lo[2]),
    .hi       (curve_hi[2]),
    .fraction (curve_fraction[2]),
    .result   (scale_prev)
  );

  hdrp_interp #(
    .N     (N),
    .SHIFT (F)
  ) u_scale_interp_cur (
    .clk      (clk),
    .lo       (curve_lo[3]),
    .hi       (curve_hi[3]),
    .fraction (curve_fraction[3]),
    .result   (scale_cur)
  );

  // CHROMA PRODUCTS, CYCLE 5
  // (C - 512) * s is split at bit 6 of the scale into two 10 x 6 products, and cycle 6 adds the halves
  // within its own sum. A whole 10 x 12 product does not fit one cycle once placed.
  logic [9:0]         luma0;
  logic [9:0]         luma1;
  logic signed [15:0] cb_even_high;
  logic signed [15:0] cb_even_low;
  logic signed [15:0] cr_even_high;
  logic signed [15:0] cr_even_low;
  logic signed [15:0] cb_odd_high;
  logic signed [15:0] cb_odd_low;
  logic signed [15:0] cr_odd_high;
  logic signed [15:0] cr_odd_low;

  // Offset binary turns into two's complement by inverting the top bit.
  function automatic logic signed [15:0] scale_part(input logic [9:0] sample, input logic [5:0] part);
    logic signed [9:0] centered;
    logic signed [6:0] factor;
    centered = {~sample[9], sample[8:0]};
    factor = {1'b0, part};
    return centered * factor;
  endfunction

  always_ff @(posedge clk) begin
    luma0 <= luma_round0;
    luma1 <= luma_round1;
    cb_even_high <= scale_part(cb_even[4], scale_prev[11:6]);
    cb_even_low <= scale_part(cb_even[4], scale_prev[5:0]);
    cr_even_high <= scale_part(cr_even[4], scale_prev[11:6]);
    cr_even_low <= scale_part(cr_even[4], scale_prev[5:0]);
    cb_odd_high <= scale_part(cb_odd[4], scale_cur[11:6]);
    cb_odd_low <= scale_part(cb_odd[4], scale_cur[5:0]);
    cr_odd_high <= scale_part(cr_odd[4], scale_cur[11:6]);
    cr_odd_low <= scale_part(cr_odd[4], scale_cur[5:0]);
  end

  // VERTICAL AVERAGE, CYCLE 6
  // 512 + rnd(sum, 12) is taken as one sum with 512 * 2^12 + 2^11 added, then clamped.
  function automatic logic [9:0] average_chroma(input logic signed [15:0] even_high,
                                                input logic signed [15:0] even_low,
                                                input logic signed [15:0] odd_high,
                                                input logic signed [15:0] odd_low);
    logic signed [23:0] total;
    logic signed [11:0] level;
    total = (24'(even_high) <<< 6) + 24'(even_low) + (24'(odd_high) <<< 6) + 24'(odd_low) + 24'sd2099200;
    level = 12'(total >>> 12);
    if (level < 12'sd64) begin
      return 10'd64;
    end else if (level > 12'sd960) begin
      return 10'd960;
    end
    return level[9:0];
  endfunction

  logic [9:0] luma0_out;
  logic [9:0] luma1_out;
  logic [9:0] cb_out;
  logic [9:0] cr_out;

  always_ff @(posedge clk) begin
    luma0_out <= luma0;
    luma1_out <= luma1;
    cb_out <= odd[5] ? average_chroma(cb_even_high, cb_even_low, cb_odd_high, cb_odd_low) : 10'd0;
    cr_out <= odd[5] ? average_chroma(cr_even_high, cr_even_low, cr_odd_high, cr_odd_low) : 10'd0;
  end

  // OUTPUTS
  assign map_valid = valid[6];
  assign map_data = {cr_out, luma1_out, cb_out, luma0_out};
  assign map_user = {odd[6], sof[6]};
  assign map_last = eol[6];
  assign hdr_y0 = y0[6];
  assign hdr_y1 = y1[6];
  assign hdr_cb = cb_odd[6];
  assign hdr_cr = cr_odd[6];

endmodule
