// Line buffer: stores each even line's pair sums and chroma and plays them back on the odd line.
module hdrp_line_buffer (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,

  // INPUT STAGE
  input  logic        beat_valid,
  input  logic [9:0]  beat_y0,
  input  logic [9:0]  beat_y1,
  input  logic [9:0]  beat_cb,
  input  logic [9:0]  beat_cr,
  input  logic        beat_eol,
  input  logic        beat_odd,
  input  logic [11:0] beat_index,
  input  logic [9:0]  line_words,    // WIDTH / 8

  // EVEN LINE'S BEAT AT THE CURRENT POSITION
  output logic [10:0] prev_pair_sum,
  output logic [9:0]  prev_cb,
  output logic [9:0]  prev_cr
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // WRITE STAGE AT THE BANK
  logic        stage_valid;
  logic [9:0]  stage_y0;
  logic [9:0]  stage_y1;
  logic [9:0]  stage_cb;
  logic [9:0]  stage_cr;
  logic [11:0] stage_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid & ~beat_odd;
    end
    stage_y0 <= beat_y0;
    stage_y1 <= beat_y1;
    stage_cb <= beat_cb;
    stage_cr <= beat_cr;
    stage_index <= beat_index;
  end

  // PACKING
  // A line always holds a whole number of words, since WIDTH / 2 is a multiple of 4. Beats 0 to 2 of a
  // word wait in the pack register, and beat 3 completes the word in the write register.
  logic [30:0]  stage_beat;
  logic [92:0]  pack;
  logic         write_valid;
  logic [123:0] write_word;
  logic [9:0]   write_number;
  logic         word_complete;
  logic         write_blocked;

  assign stage_beat = {stage_cr, stage_cb, 11'(stage_y0) + 11'(stage_y1)};
  assign word_complete = stage_valid && stage_index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      case (stage_index[1:0])
        2'd0: pack[30:0] <= stage_beat;
        2'd1: pack[61:31] <= stage_beat;
        2'd2: pack[92:62] <= stage_beat;
        default: ;
      endcase
    end
    if (word_complete) begin
      write_word <= {stage_beat, pack};
      write_number <= stage_index[11:2];
    end
  end

  // A write that meets a read on its SRAM stays in the write register for one more cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_complete | (write_valid & write_blocked);
    end
  end

  // FETCH
  // The odd line's reads start once the even line's word 0 is in its SRAM. Each read waits for room in
  // the next-word register, which is consumed when a word's last beat leaves the input register.
  logic         fetch_active;
  logic [9:0]   fetch_number;
  logic         read_valid;
  logic [9:0]   read_number;
  logic         land_valid;
  logic [1:0]   land_sram;
  logic         next_valid;
  logic [123:0] next_word;
  logic [123:0] current_word;
  logic         fetch;
  logic         take;
  logic [3:0][127:0] read_data;

  assign fetch = fetch_active & ~next_valid & ~read_valid & ~land_valid;
  assign take = beat_valid && beat_index[1:0] == 2'd3 && (beat_odd || beat_eol);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      read_valid <= 1'b0;
      land_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (write_valid && !write_blocked && write_number == '0) begin
        fetch_active <= 1'b1;
      end else if (fetch && fetch_number == line_words - 10'd1) begin
        fetch_active <= 1'b0;
      end
      read_valid <= fetch;
      land_valid <= read_valid;
      if (land_valid) begin
        next_valid <= 1'b1;
      end else if (take) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && !write_blocked && write_number == '0) begin
      fetch_number <= '0;
    end else if (fetch) begin
      fetch_number <= fetch_number + 10'd1;
    end
    if (fetch) begin
      read_number <= fetch_number;
    end
    land_sram <= read_number[1:0];
    if (land_valid) begin
      next_word <= read_data[land_sram][123:0];
    end
    if (take) begin
      current_word <= next_word;
    end
  end

  // UNPACK
  logic [30:0] prev_beat;

  always_comb begin
    case (beat_index[1:0])
      2'd0: prev_beat = current_word[30:0];
      2'd1: prev_beat = current_word[61:31];
      2'd2: prev_beat = current_word[92:62];
      default: prev_beat = current_word[123:93];
    endcase
  end

  assign prev_pair_sum = prev_beat[10:0];
  assign prev_cb = prev_beat[20:11];
  assign prev_cr = prev_beat[30:21];

  // SRAM PORTS
  // Word k lives in SRAM k[1:0] at address k[9:2]. A read goes first when both meet on one SRAM.
  // scan_en holds every chip enable low during shift.
  logic [3:0]       chip_enable;
  logic [3:0]       write_enable;
  logic [3:0][7:0]  address;
  logic [127:0]     write_data;

  assign write_blocked = write_valid & read_valid & (write_number[1:0] == read_number[1:0]);
  assign write_data = {4'b0000, write_word};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic read_here;
      logic write_here;
      read_here = read_valid && read_number[1:0] == 2'(s);
      write_here = write_valid && write_number[1:0] == 2'(s);
      chip_enable[s] = ~scan_en & (read_here | write_here);
      write_enable[s] = write_here & ~read_here;
      address[s] = read_here ? read_number[9:2] : write_number[9:2];
    end
  end

  hdrp_sram_256x128 u_sram0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data),
    .read_data    (read_data[0])
  );

  hdrp_sram_256x128 u_sram1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data),
    .read_data    (read_data[1])
  );

  hdrp_sram_256x128 u_sram2 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   (write_data),
    .read_data    (read_data[2])
  );

  hdrp_sram_256x128 u_sram3 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (address[3]),
    .write_data   (write_data),
    .read_data    (read_data[3])
  );

endmodule
