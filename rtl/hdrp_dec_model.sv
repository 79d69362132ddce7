// Decoder model: inverse-maps the SDR beats and sums the reconstruction error in 16 luma bands.
module hdrp_dec_model #(
  parameter int N = 33,
  localparam int F = 10 - $clog2(N - 1)
) (
  input  logic              clk,
  input  logic              reset_in,
  input  logic              scan_en,

  // SDR BEAT AND ITS HDR SAMPLES
  input  logic              map_valid,
  input  logic [39:0]       map_data,
  input  logic              map_odd,
  input  logic [9:0]        hdr_y0,
  input  logic [9:0]        hdr_y1,
  input  logic [9:0]        hdr_cb,
  input  logic [9:0]        hdr_cr,

  // CURVE FILE
  // Readers: 0 and 1 inverse luma lanes, 2 and 3 inverse chroma lanes.
  output logic [3:0][9:0]   curve_code,
  input  logic [3:0][11:0]  curve_lo,
  input  logic [3:0][11:0]  curve_hi,
  input  logic [3:0][F-1:0] curve_fraction,

  // BAND READ PORT
  input  logic              clear_stats,
  input  logic [3:0]        band_select,
  output logic [31:0]       band_error
);

  // RESET AND CLEAR
  logic reset;
  logic clear;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= clear_stats;
    end
  end

  // CURVE CODES
  assign curve_code[0] = map_data[9:0];
  assign curve_code[1] = map_data[29:20];
  assign curve_code[2] = map_data[9:0];
  assign curve_code[3] = map_data[29:20];

  // BEAT CONTROL AND SAMPLE DELAY
  // Stage 0 is the mapper's output register, and the curve reads land in stage 3.
  logic [6:1]      valid;
  logic [6:1]      odd;
  logic [4:1][9:0] y0;
  logic [4:1][9:0] y1;
  logic [6:5][3:0] band0;           // luma band after stage 4
  logic [6:5][3:0] band1;
  logic [5:1][9:0] cb_hdr;
  logic [5:1][9:0] cr_hdr;
  logic [3:1][9:0] cb_sdr;
  logic [3:1][9:0] cr_sdr;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], map_valid};
    end
    odd <= {odd[5:1], map_odd};
    y0 <= {y0[3:1], hdr_y0};
    y1 <= {y1[3:1], hdr_y1};
    band0 <= {band0[5], y0[4][9:6]};
    band1 <= {band1[5], y1[4][9:6]};
    cb_hdr <= {cb_hdr[4:1], hdr_cb};
    cr_hdr <= {cr_hdr[4:1], hdr_cr};
    cb_sdr <= {cb_sdr[2:1], map_data[19:10]};
    cr_sdr <= {cr_sdr[2:1], map_data[39:30]};
  end

  // INVERSE CURVES, STAGES 2 AND 3
  logic [11:0] inv_luma0;
  logic [11:0] inv_luma1;
  logic [11:0] inv_chroma0;
  logic [11:0] inv_chroma1;

  hdrp_interp #(
    .N     (N),
    .SHIFT (F + 2)
  ) u_inv_luma_interp0 (
    .clk      (clk),
    .lo       (curve_lo[0]),
    .hi       (curve_hi[0]),
    .fraction (curve_fraction[0]),
    .result   (inv_luma0)
  );

  hdrp_interp #(
    .N     (N),
    .SHIFT (F + 2)
  ) u_inv_luma_interp1 (
    .clk      (clk),
    .lo       (curve_lo[1]),
    .hi       (curve_hi[1]),
    .fraction (curve_fraction[1]),
    .result   (inv_luma1)
  );

  hdrp_interp #(
    .N     (N),
    .SHIFT (F)
  ) u_inv_chroma_interp0 (
    .clk      (clk),
    .lo       (curve_lo[2]),
    .hi       (curve_hi[2]),
    .fraction (curve_fraction[2]),
    .result   (inv_chroma0)
  );

  hdrp_interp #(
    .N     (N),
    .SHIFT (F)
  ) u_inv_chroma_interp1 (
    .clk      (clk),
    .lo       (curve_lo[3]),
    .hi       (curve_hi[3]),
    .fraction (curve_fraction[3]),
    .result   (inv_chroma1)
  );

  // LUMA CLAMP AND CHROMA PRODUCTS, STAGE 4
  function automatic logic [9:0] clamp_luma(input logic [11:0] value);
    if (value < 12'd64) begin
      return 10'd64;
    end else if (value > 12'd940) begin
      return 10'd940;
    end
    return value[9:0];
  endfunction

  // (C - 512) * q is split at bit 6 of the factor into two 10 x 6 products, and stage 5 adds the halves
  // within its own sum. Offset binary turns into two's complement by inverting the top bit.
  function automatic logic signed [15:0] scale_part(input logic [9:0] sample, input logic [5:0] part);
    logic signed [9:0] centered;
    logic signed [6:0] factor;
    centered = {~sample[9], sample[8:0]};
    factor = {1'b0, part};
    return centered * factor;
  endfunction

  logic [9:0]         luma_rebuilt0;
  logic [9:0]         luma_rebuilt1;
  logic signed [15:0] cb_high0;
  logic signed [15:0] cb_low0;
  logic signed [15:0] cr_high0;
  logic signed [15:0] cr_low0;
  logic signed [15:0] cb_high1;
  logic signed [15:0] cb_low1;
  logic signed [15:0] cr_high1;
  logic signed [15:0] cr_low1;

  always_ff @(posedge clk) begin
    luma_rebuilt0 <= clamp_luma(inv_luma0);
    luma_rebuilt1 <= clamp_luma(inv_luma1);
    cb_high0 <= scale_part(cb_sdr[3], inv_chroma0[11:6]);
    cb_low0 <= scale_part(cb_sdr[3], inv_chroma0[5:0]);
    cr_high0 <= scale_part(cr_sdr[3], inv_chroma0[11:6]);
    cr_low0 <= scale_part(cr_sdr[3], inv_chroma0[5:0]);
    cb_high1 <= scale_part(cb_sdr[3], inv_chroma1[11:6]);
    cb_low1 <= scale_part(cb_sdr[3], inv_chroma1[5:0]);
    cr_high1 <= scale_part(cr_sdr[3], inv_chroma1[11:6]);
    cr_low1 <= scale_part(cr_sdr[3], inv_chroma1[5:0]);
  end

  // LUMA ERROR AND CHROMA REBUILD, STAGE 5
  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    return a > b ? a - b : b - a;
  endfunction

  // 512 + rnd(product, 8) is taken as one sum with 512 * 2^8 + 2^7 added, then clamped.
  function automatic logic [9:0] rebuild_chroma(input logic signed [15:0] high, input logic signed [15:0] low);
    logic signed [21:0] total;
    logic signed [13:0] level;
    total = (22'(high) <<< 6) + 22'(low) + 22'sd131200;
    level = 14'(total >>> 8);
    if (level < 14'sd64) begin
      return 10'd64;
    end else if (level > 14'sd960) begin
      return 10'd960;
    end
    return level[9:0];
  endfunction

  logic [9:0] luma_error0;
  logic [9:0] luma_error1;
  logic [9:0] cb_rebuilt0;
  logic [9:0] cr_rebuilt0;
  logic [9:0] cb_rebuilt1;
  logic [9:0] cr_rebuilt1;

  always_ff @(posedge clk) begin
    luma_error0 <= distance(luma_rebuilt0, y0[4]);
    luma_error1 <= distance(luma_rebuilt1, y1[4]);
    cb_rebuilt0 <= rebuild_chroma(cb_high0, cb_low0);
    cr_rebuilt0 <= rebuild_chroma(cr_high0, cr_low0);
    cb_rebuilt1 <= rebuild_chroma(cb_high1, cb_low1);
    cr_rebuilt1 <= rebuild_chroma(cr_high1, cr_low1);
  end

  // CHROMA ERROR, STAGE 6
  logic [9:0] luma_error0_q;
  logic [9:0] luma_error1_q;
  logic [9:0] cb_error0;
  logic [9:0] cr_error0;
  logic [9:0] cb_error1;
  logic [9:0] cr_error1;

  always_ff @(posedge clk) begin
    luma_error0_q <= luma_error0;
    luma_error1_q <= luma_error1;
    cb_error0 <= distance(cb_rebuilt0, cb_hdr[5]);
    cr_error0 <= distance(cr_rebuilt0, cr_hdr[5]);
    cb_error1 <= distance(cb_rebuilt1, cb_hdr[5]);
    cr_error1 <= distance(cr_rebuilt1, cr_hdr[5]);
  end

  // PIXEL ERRORS AND BANDS, STAGE 7
  // Even lines carry no chroma, so only odd lines add a chroma error.
  logic [11:0] pixel_error0;
  logic [11:0] pixel_error1;
  logic [15:0] band_hit0;
  logic [15:0] band_hit1;

  always_ff @(posedge clk) begin
    if (reset) begin
      band_hit0 <= '0;
      band_hit1 <= '0;
    end else begin
      band_hit0 <= valid[6] ? 16'd1 << band0[6] : '0;
      band_hit1 <= valid[6] ? 16'd1 << band1[6] : '0;
    end
    pixel_error0 <= 12'(luma_error0_q) + (odd[6] ? 12'(cb_error0) + 12'(cr_error0) : 12'd0);
    pixel_error1 <= 12'(luma_error1_q) + (odd[6] ? 12'(cb_error1) + 12'(cr_error1) : 12'd0);
  end

  // PAIR SUM, STAGE 8
  logic [11:0] addend0;
  logic [11:0] addend1;
  logic [12:0] addend_pair;
  logic [15:0] hit0;
  logic [15:0] hit1;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit0 <= '0;
      hit1 <= '0;
    end else begin
      hit0 <= band_hit0;
      hit1 <= band_hit1;
    end
    addend0 <= pixel_error0;
    addend1 <= pixel_error1;
    addend_pair <= 13'(pixel_error0) + 13'(pixel_error1);
  end

  // BAND ACCUMULATORS
  // Each band is clocked only when a pixel falls in it. Both pixels of a beat can add in one cycle.
  logic [31:0] band [16];

  for (genvar b = 0; b < 16; b++) begin : g_band
    logic        band_clock;
    logic [12:0] addend;
    logic [32:0] total;
    logic [31:0] sum;

    hdrp_clock_gate u_gate (
      .clk       (clk),
      .enable    (hit0[b] | hit1[b] | clear | reset),
      .scan_en   (scan_en),
      .gated_clk (band_clock)
    );

    always_comb begin
      case ({hit1[b], hit0[b]})
        2'b11: addend = addend_pair;
        2'b10: addend = 13'(addend1);
        default: addend = 13'(addend0);
      endcase
      total = 33'(sum) + 33'(addend);
    end

    always_ff @(posedge band_clock) begin
      if (reset || clear) begin
        sum <= '0;
      end else begin
        sum <= total[32] ? 32'hFFFF_FFFF : total[31:0];
      end
    end

    assign band[b] = sum;
  end

  // READ PORT
  always_ff @(posedge clk) begin
    band_error <= band[band_select];
  end

endmodule
