// Per-frame parameter selection, smoothing, band trims and curve table generation.
module hdrp_param_engine #(
  parameter int N = 33
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_en,

  // INPUT STAGE
  input  logic         frame_done,
  input  logic [9:0]   cfg_lo_threshold,
  input  logic [9:0]   cfg_hi_threshold,
  input  logic [8:0]   cfg_smoothing,
  input  logic [9:0]   cfg_scene_threshold,
  input  logic [9:0]   cfg_knee_target,
  input  logic [7:0]   cfg_saturation,
  input  logic [255:0] cfg_band_limit,
  output logic         clear_stats,

  // STATISTICS AND BAND ERRORS
  input  logic [25:0]  stat_count,
  input  logic [34:0]  stat_sum,
  input  logic [25:0]  bin_value,
  input  logic [31:0]  band_error,

  // CURVE FILE
  output logic         curve_write,
  output logic [1:0]   curve_table,
  output logic [6:0]   curve_index,
  output logic [11:0]  curve_data,
  output logic [6:0]   scale_read_index,
  input  logic [11:0]  scale_read_lo,
  input  logic [11:0]  scale_read_hi,

  // METADATA
  output logic         meta_start,
  output logic         stats_empty,
  output logic [15:0]  packet_number,
  output logic         params_valid,
  output logic [9:0]   param_lo,
  output logic [9:0]   param_hi,
  output logic [9:0]   param_knee,
  output logic [9:0]   param_knee_target,
  output logic [7:0]   param_saturation,
  output logic [9:0]   param_mean,
  output logic         param_cut,
  output logic [63:0]  param_trim,
  output logic         engine_owns_select,
  output logic [5:0]   engine_bin_select,
  output logic [3:0]   engine_band_select,
  input  logic         meta_done
);

  localparam int INDEX_BITS = $clog2(N - 1);
  localparam int F = 10 - INDEX_BITS;          // fraction bits of a curve read
  localparam logic [7:0] ENTRIES = 8'(N);

  localparam logic [1:0] TABLE_LUMA = 2'd0;
  localparam logic [1:0] TABLE_SCALE = 2'd1;
  localparam logic [1:0] TABLE_INVLUMA = 2'd2;
  localparam logic [1:0] TABLE_INVCHROMA = 2'd3;

  typedef enum logic [3:0] {
    START,
    IDLE,
    DRAIN,
    SCAN,
    MEAN,
    SMOOTH,
    TRIM,
    KNEE,
    SLOPE,
    LUMA,
    SCALE,
    INVERSE_LUMA,
    INVERSE_CHROMA,
    FINISH
  } state_t;

  // Curve segments: below the low end, above the high end, and the two sides of the knee.
  typedef enum logic [1:0] {
    BELOW,
    ABOVE,
    LOWER,
    UPPER
  } segment_t;

  logic       reset;
  state_t     state;
  logic [7:0] step;            // cycle within a step, or entry slot of a table
  logic [2:0] phase;           // cycle within an entry slot
  logic       packet_done;

  // WORKING AND HISTORY REGISTERS
  logic [25:0] low_count;      // lo_count
  logic [25:0] high_count;     // hi_count
  logic [25:0] running_sum;    // cum_b
  logic        low_found;
  logic        high_found;
  logic [5:0]  low_bin;
  logic [5:0]  high_bin;
  logic [15:0] band_limit;
  logic [15:0] band_over;      // over_b, band 0 in bit 0
  logic [9:0]  low_raw;        // lo_r
  logic [9:0]  high_raw;       // hi_r
  logic [9:0]  mean_raw;       // mean_r
  logic [9:0]  low_smooth;     // lo_s
  logic [9:0]  high_smooth;    // hi_s
  logic [9:0]  mean_smooth;    // mean_s
  logic [9:0]  previous_mean;
  logic [63:0] trims;          // trim b in bits 4b+3:4b
  logic        first;
  logic        cut;
  logic [9:0]  knee;           // m
  logic [9:0]  knee_target;    // K
  logic [7:0]  saturation;     // SAT
  logic [27:0] slope_low;      // A1
  logic [27:0] slope_high;     // A2
  logic [11:0] luma_entry;     // L of the entry being prepared for division
  logic [22:0] inverse_dividend;
  logic [11:0] scale_value;    // interpolated scale of the entry being prepared
  logic [F-1:0] fraction;

  // MULTIPLIER
  logic signed [14:0] multiply_a;
  logic [9:0]         multiply_b;
  logic [17:0]        multiply_c;
  logic               multiply_high;   // upper half of a 28-bit operand
  logic signed [24:0] partial_product;
  logic [17:0]        addend;
  logic               partial_high;
  logic signed [38:0] product;

  // DIVIDER
  logic [25:0] remainder;
  logic [27:0] dividend_rest;  // dividend bits still to enter, two at a time from the top
  logic [25:0] divisor;
  logic [27:0] quotient;
  logic        saturate;       // chroma ratio above 8191

  // ENTRIES IN FLIGHT
  // A table slot prepares entry step, divides entry step-1 and finishes entry step-2.
  logic [6:0]  entry_prepare;
  logic [6:0]  entry_divide;
  logic [6:0]  entry_finish;
  logic [10:0] code_prepare;
  logic [10:0] code_divide;
  logic [10:0] code_finish;
  logic        finish_valid;
  logic [2:0]  last_phase;

  assign entry_prepare = 7'(state == LUMA ? step >> 1 : step);
  assign entry_divide = 7'(step - 8'd1);
  assign entry_finish = 7'(state == LUMA ? (step - 8'd4) >> 1 : step - 8'd2);
  assign code_prepare = 11'(entry_prepare) << F;
  assign code_divide = 11'(entry_divide) << F;
  assign code_finish = 11'(entry_finish) << F;
  assign finish_valid = state == LUMA ? step >= 8'd4 && !step[0] : step >= 8'd2;
  assign last_phase = state == INVERSE_LUMA ? 3'd6 : 3'd7;

  // SEGMENTS
  // A single return at the end keeps every branch visible to line coverage.
  function automatic segment_t forward_segment(input logic [10:0] x, input logic [9:0] low,
                                               input logic [9:0] high, input logic [9:0] middle);
    segment_t segment;
    if (x <= 11'(low)) begin
      segment = BELOW;
    end else if (x >= 11'(high)) begin
      segment = ABOVE;
    end else if (x <= 11'(middle)) begin
      segment = LOWER;
    end else begin
      segment = UPPER;
    end
    return segment;
  endfunction

  function automatic segment_t inverse_segment(input logic [10:0] y, input logic [9:0] target);
    segment_t segment;
    if (y <= 11'd64) begin
      segment = BELOW;
    end else if (y >= 11'd940) begin
      segment = ABOVE;
    end else if (y <= 11'(target)) begin
      segment = LOWER;
    end else begin
      segment = UPPER;
    end
    return segment;
  endfunction

  segment_t segment_prepare;
  segment_t segment_finish;
  segment_t inverse_prepare;
  segment_t inverse_divide;
  segment_t inverse_finish;

  assign segment_prepare = forward_segment(code_prepare, low_smooth, high_smooth, knee);
  assign segment_finish = forward_segment(code_finish, low_smooth, high_smooth, knee);
  assign inverse_prepare = inverse_segment(code_prepare, knee_target);
  assign inverse_divide = inverse_segment(code_divide, knee_target);
  assign inverse_finish = inverse_segment(code_finish, knee_target);

  // CURVE SPANS
  logic [9:0] span_low;        // m - lo
  logic [9:0] span_high;       // hi - m
  logic [9:0] target_low;      // K - 64
  logic [9:0] target_high;     // 940 - K

  assign span_low = knee - low_smooth;
  assign span_high = high_smooth - knee;
  assign target_low = knee_target - 10'd64;
  assign target_high = 10'd940 - knee_target;

  // FORWARD LUMA ENTRY
  // The clamp to 256..3760 is left out: (x - lo) * A1 never exceeds (K - 64) << 18 and (x - m) * A2
  // never exceeds (940 - K) << 18, so both segments already end at 4K and 3760.
  function automatic logic [11:0] forward_value(input segment_t segment, input logic [11:0] rise,
                                                input logic [9:0] target);
    logic [11:0] value;
    case (segment)
      BELOW: value = 12'd256;
      ABOVE: value = 12'd3760;
      LOWER: value = 12'd256 + rise;
      default: value = {target, 2'd0} + rise;
    endcase
    return value;
  endfunction

  logic [11:0] luma_rise;
  logic [11:0] luma_finish;
  logic [11:0] luma_prepare;

  assign luma_rise = 12'(product[38:16]);
  assign luma_finish = forward_value(segment_finish, luma_rise, knee_target);
  assign luma_prepare = forward_value(segment_prepare, luma_rise, knee_target);

  // MULTIPLIER OPERANDS
  // Every use issues its operands and reads the product three cycles later. A 28-bit operand takes
  // two issues, low half first, and its product can be read three cycles after the second.
  logic signed [14:0] next_a;
  logic [9:0]         next_b;
  logic [17:0]        next_c;
  logic               next_high;
  logic [27:0]        wide_a;
  logic [12:0]        ratio;           // r of the chroma scale
  logic [13:0]        gain;            // g of the chroma scale
  logic [3:0]         band_trim;

  assign ratio = saturate ? 13'd8191 : quotient[12:0];
  assign gain = product[20:7];
  assign band_trim = code_finish[10] ? trims[63:60] : trims[{code_finish[9:6], 2'd0} +: 4];

  always_comb begin
    next_a = '0;
    next_b = '0;
    next_c = '0;
    next_high = 1'b0;
    wide_a = '0;
    case (state)
      DRAIN: begin
        wide_a = 28'(stat_count);
        next_high = step[0];
        next_a = next_high ? 15'(wide_a[27:14]) : 15'(wide_a[13:0]);
        next_b = step[1] ? cfg_lo_threshold : cfg_hi_threshold;
      end
      SMOOTH: begin
        next_b = 10'(cfg_smoothing);
        next_c = 18'd128;
        case (step)
          8'd0: next_a = 15'(signed'({1'b0, low_raw}) - signed'({1'b0, low_smooth}));
          8'd1: next_a = 15'(signed'({1'b0, high_raw}) - signed'({1'b0, high_smooth}));
          default: next_a = 15'(signed'({1'b0, mean_raw}) - signed'({1'b0, mean_smooth}));
        endcase
      end
      LUMA, SCALE: begin
        if (state == SCALE && phase == 3'd0) begin
          next_a = 15'(ratio);
          next_b = 10'(saturation);
          next_c = 18'd64;
        end else if (state == SCALE && phase == 3'd3) begin
          next_a = 15'(gain);
          next_b = 10'(5'd16 - 5'(band_trim));
          next_c = 18'd8;
        end else begin
          next_c = 18'd32768;
          next_high = state == LUMA ? step[0] : phase == 3'd2;
          if (segment_prepare == LOWER) begin
            wide_a = slope_low;
            next_b = 10'(code_prepare - 11'(low_smooth));
          end else if (segment_prepare == UPPER) begin
            wide_a = slope_high;
            next_b = 10'(code_prepare - 11'(knee));
          end
          next_a = next_high ? 15'(wide_a[27:14]) : 15'(wide_a[13:0]);
        end
      end
      INVERSE_LUMA: begin
        if (inverse_prepare == LOWER) begin
          next_a = 15'({span_low, 3'd0});
          next_b = 10'(code_prepare - 11'd64);
          next_c = 18'(target_low);
        end else if (inverse_prepare == UPPER) begin
          next_a = 15'({span_high, 3'd0});
          next_b = 10'(code_prepare - 11'(knee_target));
          next_c = 18'(target_high);
        end
      end
      INVERSE_CHROMA: begin
        next_a = 15'(signed'({1'b0, scale_read_hi}) - signed'({1'b0, scale_read_lo}));
        next_b = 10'(fraction);
        next_c = 18'({scale_read_lo, F'(0)}) + 18'(1 << (F - 1));
      end
      default: begin
      end
    endcase
  end

  // DIVIDER OPERANDS
  // Each division starts from the top part of its dividend as remainder, which is below the divisor
  // for every quotient width used here, and shifts the rest in two bits a cycle.
  logic        divide_start;
  logic [25:0] start_remainder;
  logic [27:0] start_rest;
  logic [25:0] start_divisor;
  logic [11:0] luma_offset;        // L - 192
  logic [10:0] chroma_offset;      // max(x, 64) - 48

  assign luma_offset = luma_entry - 12'd192;
  assign chroma_offset = (code_divide < 11'd64 ? 11'd64 : code_divide) - 11'd48;

  always_comb begin
    divide_start = 1'b0;
    start_remainder = '0;
    start_rest = '0;
    start_divisor = '0;
    case (state)
      MEAN: begin
        divide_start = step == 8'd0;
        start_remainder = 26'(stat_sum[34:10]);
        start_rest = {stat_sum[9:0], 18'd0};
        start_divisor = stat_count;
      end
      SLOPE: begin
        divide_start = step == 8'd0 || step == 8'd15;
        if (step == 8'd0) begin
          start_rest = {target_low, 18'd0};
          start_divisor = 26'(span_low);
        end else begin
          start_rest = {target_high, 18'd0};
          start_divisor = 26'(span_high);
        end
      end
      SCALE: begin
        divide_start = phase == 3'd0;
        start_remainder = 26'(luma_offset[11:5]);
        start_rest = {luma_offset[4:0], 23'd0};
        start_divisor = 26'(chroma_offset);
      end
      INVERSE_LUMA: begin
        divide_start = phase == 3'd0;
        start_remainder = 26'(inverse_dividend[22:12]);
        start_rest = {inverse_dividend[11:0], 16'd0};
        start_divisor = 26'(inverse_divide == LOWER ? {target_low, 1'b0} : {target_high, 1'b0});
      end
      INVERSE_CHROMA: begin
        divide_start = phase == 3'd0;
        start_remainder = 26'd64;
        start_rest = {2'd0, scale_value, 14'd0};
        start_divisor = 26'({scale_value, 1'b0});
      end
      default: begin
      end
    endcase
  end

  // CLOCK GATES
  logic work_enable;
  logic divide_enable;
  logic store_enable;
  logic work_clock;
  logic divide_clock;
  logic store_clock;

  assign work_enable = reset || state != IDLE;
  assign divide_enable = state == MEAN || state == SLOPE || state == SCALE || state == INVERSE_LUMA ||
                         state == INVERSE_CHROMA;
  assign store_enable = phase == 3'd0 && ((state == INVERSE_LUMA && finish_valid) ||
                                          (state == INVERSE_CHROMA && step < ENTRIES));

  hdrp_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_enable),
    .scan_en   (scan_en),
    .gated_clk (work_clock)
  );

  hdrp_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (divide_enable),
    .scan_en   (scan_en),
    .gated_clk (divide_clock)
  );

  hdrp_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store_enable),
    .scan_en   (scan_en),
    .gated_clk (store_clock)
  );

  // MULTIPLIER PIPELINE
  // The second issue of a wide operand adds its product, shifted by 14, to the first one's.
  logic signed [38:0] sum_left;
  logic signed [38:0] sum_right;

  assign sum_left = partial_high ? 39'(partial_product) <<< 14 : 39'(partial_product);
  assign sum_right = partial_high ? product : signed'(39'(addend));

  always_ff @(posedge work_clock) begin
    multiply_a <= next_a;
    multiply_b <= next_b;
    multiply_c <= next_c;
    multiply_high <= next_high;
    partial_product <= multiply_a * signed'({1'b0, multiply_b});
    addend <= multiply_c;
    partial_high <= multiply_high;
    product <= sum_left + sum_right;
  end

  // RADIX-4 DIVIDER
  // Three compare-subtracts run side by side and the largest multiple that fits gives two quotient bits.
  // The triple is subtracted as d and 2d in one carry-save sum, which costs less than holding 3d.
  // The remainder that is kept is below the divisor, so bits 27:26 of a difference are never read.
  logic [27:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] minus_one;
  logic [28:0] minus_two;
  logic [28:0] minus_three;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trial = {remainder, dividend_rest[27:26]};
  assign minus_one = {1'b0, trial} - {3'd0, divisor};
  assign minus_two = {1'b0, trial} - {2'd0, divisor, 1'b0};
  assign minus_three = {1'b0, trial} - {3'd0, divisor} - {2'd0, divisor, 1'b0};

  always_ff @(posedge divide_clock) begin
    if (divide_start) begin
      remainder <= start_remainder;
      dividend_rest <= start_rest;
      divisor <= start_divisor;
      quotient <= '0;
    end else begin
      dividend_rest <= dividend_rest << 2;
      if (!minus_three[28]) begin
        remainder <= minus_three[25:0];
        quotient <= {quotient[25:0], 2'd3};
      end else if (!minus_two[28]) begin
        remainder <= minus_two[25:0];
        quotient <= {quotient[25:0], 2'd2};
      end else if (!minus_one[28]) begin
        remainder <= minus_one[25:0];
        quotient <= {quotient[25:0], 2'd1};
      end else begin
        remainder <= trial[25:0];
        quotient <= {quotient[25:0], 2'd0};
      end
    end
  end

  // STORE OF INVERSE LUMA CODES
  // The inverse chroma step reads h = rnd(I, 2) of every inverse luma entry in order, so the codes
  // are shifted in as the inverse luma table is written and shifted out as they are used.
  logic [9:0]  inverse_code [N];
  logic [11:0] inverse_finish_value;
  logic [9:0]  inverse_rounded;

  always_comb begin
    case (inverse_finish)
      BELOW: inverse_finish_value = {low_smooth, 2'd0};
      ABOVE: inverse_finish_value = {high_smooth, 2'd0};
      LOWER: inverse_finish_value = {low_smooth, 2'd0} + quotient[11:0];
      default: inverse_finish_value = {knee, 2'd0} + quotient[11:0];
    endcase
  end

  // I never exceeds 4 * hi, so the rounded code fits ten bits without the clamp to 1023.
  assign inverse_rounded = 10'((inverse_finish_value + 12'd2) >> 2);

  always_ff @(posedge store_clock) begin
    for (int i = 0; i < N - 1; i++) begin
      inverse_code[i] <= inverse_code[i + 1];
    end
    inverse_code[N - 1] <= inverse_rounded;
  end

  // SCAN, MEAN, SMOOTHING AND TRIMS
  logic [25:0] low_part;
  logic [9:0]  low_percent;
  logic [9:0]  high_percent;
  logic [9:0]  low_pick;
  logic [9:0]  mean_pick;
  logic [9:0]  mean_distance;
  logic [9:0]  smooth_step;
  logic [9:0]  smooth_low;
  logic [9:0]  smooth_high;
  logic [9:0]  smooth_mean;
  logic [10:0] high_floor;
  logic [9:0]  knee_low;
  logic [9:0]  knee_high;
  logic [3:0]  scan_band;

  assign low_part = product[35:10];
  assign low_percent = {low_bin, 4'd0};
  assign high_percent = {high_bin, 4'd15};
  assign low_pick = low_percent > 10'd959 ? 10'd959 : low_percent;
  assign mean_pick = quotient[9:0];
  assign mean_distance = mean_pick > previous_mean ? mean_pick - previous_mean : previous_mean - mean_pick;
  assign smooth_step = 10'(product >>> 8);
  assign smooth_low = cut ? low_raw : low_smooth + smooth_step;
  assign smooth_high = cut ? high_raw : high_smooth + smooth_step;
  assign smooth_mean = cut ? mean_raw : mean_smooth + smooth_step;
  assign high_floor = 11'(low_smooth) + 11'd64;
  assign knee_low = low_smooth + 10'd1;
  assign knee_high = high_smooth - 10'd1;
  assign scan_band = 4'(step - 8'd1);

  always_ff @(posedge work_clock) begin
    if (reset) begin
      low_smooth <= 10'd64;
      high_smooth <= 10'd940;
      mean_smooth <= 10'd502;
      previous_mean <= 10'd502;
      trims <= '0;
      first <= 1'b1;
      cut <= 1'b1;
    end else begin
      case (state)
        DRAIN: begin
          if (step == 8'd22) begin
            low_count <= low_part;
          end
          low_found <= 1'b0;
          high_found <= 1'b0;
          running_sum <= '0;
        end
        SCAN: begin
          if (step == 8'd0) begin
            high_count <= stat_count - low_part;
          end
          if (step >= 8'd2 && step <= 8'd65) begin
            running_sum <= running_sum + bin_value;
          end
          if (step >= 8'd3 && !low_found && running_sum > low_count) begin
            low_found <= 1'b1;
            low_bin <= 6'(step - 8'd3);
          end
          if (step >= 8'd3 && !high_found && running_sum >= high_count) begin
            high_found <= 1'b1;
            high_bin <= 6'(step - 8'd3);
          end
          band_limit <= cfg_band_limit[{scan_band, 4'd0} +: 16];
          if (step >= 8'd2 && step <= 8'd17) begin
            band_over <= {band_error > {4'd0, band_limit, 12'd0}, band_over[15:1]};
          end
        end
        MEAN: begin
          if (step == 8'd0) begin
            low_raw <= low_pick;
            high_raw <= high_percent > 10'(low_pick + 10'd64) ? high_percent : low_pick + 10'd64;
          end
          if (step == 8'd6) begin
            mean_raw <= mean_pick;
            cut <= first || mean_distance > cfg_scene_threshold;
            previous_mean <= mean_pick;
            first <= 1'b0;
          end
        end
        SMOOTH: begin
          case (step)
            8'd3: low_smooth <= smooth_low;
            8'd4: high_smooth <= smooth_high;
            8'd5: mean_smooth <= smooth_mean;
            8'd6: high_smooth <= 11'(high_smooth) < high_floor ? high_floor[9:0] : high_smooth;
            default: begin
            end
          endcase
        end
        TRIM: begin
          for (int b = 0; b < 16; b++) begin
            if (cut) begin
              trims[4 * b +: 4] <= {3'd0, band_over[b]};
            end else if (band_over[b] && trims[4 * b +: 4] != 4'd15) begin
              trims[4 * b +: 4] <= trims[4 * b +: 4] + 4'd1;
            end
          end
        end
        KNEE: begin
          if (mean_smooth < knee_low) begin
            knee <= knee_low;
          end else if (mean_smooth > knee_high) begin
            knee <= knee_high;
          end else begin
            knee <= mean_smooth;
          end
          knee_target <= cfg_knee_target;
          saturation <= cfg_saturation;
        end
        SLOPE: begin
          if (step == 8'd15) begin
            slope_low <= quotient;
          end
          if (step == 8'd30) begin
            slope_high <= quotient;
          end
        end
        SCALE: begin
          if (phase == 3'd5) begin
            luma_entry <= luma_prepare;
          end
        end
        INVERSE_LUMA: begin
          if (phase == 3'd3) begin
            inverse_dividend <= product[22:0];
          end
        end
        INVERSE_CHROMA: begin
          if (phase == 3'd0) begin
            fraction <= inverse_code[0][F-1:0];
          end
          if (phase == 3'd5) begin
            scale_value <= product[F+11:F];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // SATURATION OF THE CHROMA RATIO
  // The quotient of ((L - 192) << 9) / d reaches 8192 exactly when (L - 192) >> 4 >= d.
  always_ff @(posedge divide_clock) begin
    if (divide_start) begin
      saturate <= 26'(luma_offset[11:4]) >= start_divisor;
    end
  end

  // TABLE WRITES
  logic [13:0] scale_raw;
  logic        write_now;
  logic [1:0]  write_table;
  logic [11:0] write_data;

  assign scale_raw = product[17:4];

  always_comb begin
    write_now = 1'b0;
    write_table = TABLE_LUMA;
    write_data = luma_finish;
    case (state)
      LUMA: begin
        write_now = finish_valid;
      end
      SCALE: begin
        write_now = finish_valid && phase == 3'd6;
        write_table = TABLE_SCALE;
        if (scale_raw < 14'd128) begin
          write_data = 12'd128;
        end else if (scale_raw > 14'd4095) begin
          write_data = 12'd4095;
        end else begin
          write_data = scale_raw[11:0];
        end
      end
      INVERSE_LUMA: begin
        write_now = finish_valid && phase == 3'd0;
        write_table = TABLE_INVLUMA;
        write_data = inverse_finish_value;
      end
      INVERSE_CHROMA: begin
        write_now = finish_valid && phase == 3'd0;
        write_table = TABLE_INVCHROMA;
        write_data = quotient[12] ? 12'd4095 : quotient[11:0];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      curve_write <= 1'b0;
    end else begin
      curve_write <= write_now;
    end
    curve_table <= write_table;
    curve_index <= entry_finish;
    curve_data <= write_data;
    if (state == INVERSE_CHROMA && phase == 3'd0) begin
      scale_read_index <= 7'(inverse_code[0] >> F);
    end
  end

  // SEQUENCE
  logic slot_end;
  logic packet_start;

  assign slot_end = phase == last_phase;
  assign packet_start = state == START || (state == DRAIN && step == 8'd23);

  always_ff @(posedge clk) begin
    reset <= reset_in;
    if (reset) begin
      state <= START;
      step <= '0;
      phase <= '0;
    end else begin
      step <= step + 8'd1;
      case (state)
        START: begin
          state <= KNEE;
        end
        DRAIN: begin
          if (step == 8'd23) begin
            state <= SCAN;
            step <= '0;
          end
        end
        SCAN: begin
          if (step == 8'd66) begin
            state <= MEAN;
            step <= '0;
          end
        end
        MEAN: begin
          if (step == 8'd6) begin
            state <= SMOOTH;
            step <= '0;
          end
        end
        SMOOTH: begin
          if (step == 8'd6) begin
            state <= TRIM;
          end
        end
        TRIM: begin
          state <= KNEE;
        end
        KNEE: begin
          state <= SLOPE;
          step <= '0;
        end
        SLOPE: begin
          if (step == 8'd30) begin
            state <= LUMA;
            step <= '0;
          end
        end
        LUMA: begin
          if (step == 8'(2 * N + 2)) begin
            state <= SCALE;
            step <= '0;
            phase <= '0;
          end
        end
        SCALE, INVERSE_LUMA, INVERSE_CHROMA: begin
          phase <= slot_end ? 3'd0 : phase + 3'd1;
          step <= slot_end ? step + 8'd1 : step;
          if (state == SCALE && step == ENTRIES + 8'd1 && phase == 3'd6) begin
            state <= INVERSE_LUMA;
            step <= '0;
            phase <= '0;
          end
          if (state == INVERSE_LUMA && step == ENTRIES + 8'd1 && phase == 3'd0) begin
            state <= INVERSE_CHROMA;
            step <= '0;
            phase <= '0;
          end
          if (state == INVERSE_CHROMA && step == ENTRIES + 8'd1 && phase == 3'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (packet_done || meta_done) begin
            state <= IDLE;
          end
        end
        default: begin             // IDLE
          step <= '0;
          if (frame_done) begin
            state <= DRAIN;
          end
        end
      endcase
    end
  end

  // HANDSHAKES WITH THE OTHER UNITS
  // clear_stats rises at the edge of the last table write if the packet has been accepted by then,
  // else at the edge after its last word is accepted.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_stats <= 1'b0;
      meta_start <= 1'b0;
      packet_done <= 1'b0;
      stats_empty <= 1'b1;
      packet_number <= '0;
      params_valid <= 1'b0;
      engine_owns_select <= 1'b0;
    end else begin
      clear_stats <= state == FINISH && (packet_done || meta_done);
      meta_start <= packet_start;
      if (packet_start) begin
        packet_done <= 1'b0;
      end else if (meta_done) begin
        packet_done <= 1'b1;
      end
      if (state == IDLE && frame_done) begin
        stats_empty <= 1'b0;
        packet_number <= packet_number + 16'd1;
      end
      if (packet_start) begin
        params_valid <= 1'b0;
      end else if (state == KNEE) begin
        params_valid <= 1'b1;
      end
      if (state == DRAIN && step == 8'd23) begin
        engine_owns_select <= 1'b1;
      end else if (state == TRIM) begin
        engine_owns_select <= 1'b0;
      end
    end
  end

  // OUTPUTS
  assign engine_bin_select = step[5:0];
  assign engine_band_select = step[3:0];
  assign param_lo = low_smooth;
  assign param_hi = high_smooth;
  assign param_knee = knee;
  assign param_knee_target = knee_target;
  assign param_saturation = saturation;
  assign param_mean = mean_raw;
  assign param_cut = cut;
  assign param_trim = trims;

endmodule
