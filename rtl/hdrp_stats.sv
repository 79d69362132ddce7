// Luma histogram, minimum, maximum, sum and pixel count of one frame.
module hdrp_stats (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,

  // BEATS
  input  logic        beat_valid,
  input  logic [9:0]  beat_y0,
  input  logic [9:0]  beat_y1,
  input  logic        clear_stats,

  // READ PORT
  input  logic [5:0]  bin_select,
  output logic [25:0] bin_value,
  output logic [25:0] stat_count,
  output logic [34:0] stat_sum,
  output logic [9:0]  stat_min,
  output logic [9:0]  stat_max
);

  logic        reset;
  logic        clear;
  logic [63:0] hit0;               // lane 0 bin, one-hot
  logic [63:0] hit1;               // lane 1 bin, one-hot
  logic        pixel_valid;
  logic [9:0]  luma0;
  logic [9:0]  luma1;
  logic [25:0] histogram [64];

  // RESET AND CLEAR
  always_ff @(posedge clk) begin
    reset <= reset_in;
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= clear_stats;
    end
  end

  // BIN DECODE
  always_ff @(posedge clk) begin
    if (reset) begin
      hit0 <= '0;
      hit1 <= '0;
      pixel_valid <= 1'b0;
    end else begin
      hit0 <= beat_valid ? 64'd1 << beat_y0[9:4] : '0;
      hit1 <= beat_valid ? 64'd1 << beat_y1[9:4] : '0;
      pixel_valid <= beat_valid;
    end
    luma0 <= beat_y0;
    luma1 <= beat_y1;
  end

  // BINS
  // Each bin is clocked only when a lane hits it, so the read, increment and write-back stay inside the bin.
  for (genvar b = 0; b < 64; b++) begin : g_bin
    logic        bin_clock;
    logic [25:0] bin_count;

    hdrp_clock_gate u_gate (
      .clk       (clk),
      .enable    (hit0[b] | hit1[b] | clear | reset),
      .scan_en   (scan_en),
      .gated_clk (bin_clock)
    );

    always_ff @(posedge bin_clock) begin
      if (reset || clear) begin
        bin_count <= '0;
      end else begin
        bin_count <= bin_count + {24'd0, hit0[b] & hit1[b], hit0[b] ^ hit1[b]};
      end
    end

    assign histogram[b] = bin_count;
  end

  // READ MUX
  always_ff @(posedge clk) begin
    bin_value <= histogram[bin_select];
  end

  // FRAME TOTALS
  logic [9:0] pair_min;
  logic [9:0] pair_max;

  assign pair_min = luma0 < luma1 ? luma0 : luma1;
  assign pair_max = luma0 > luma1 ? luma0 : luma1;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      stat_count <= '0;
      stat_sum <= '0;
      stat_min <= 10'd1023;
      stat_max <= '0;
    end else if (pixel_valid) begin
      stat_count <= stat_count + 26'd2;
      stat_sum <= stat_sum + 35'(luma0) + 35'(luma1);
      if (pair_min < stat_min) begin
        stat_min <= pair_min;
      end
      if (pair_max > stat_max) begin
        stat_max <= pair_max;
      end
    end
  end

endmodule
