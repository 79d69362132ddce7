// Input stage: port registers, configuration registers, framing, padding and input hold-off.
module hdrp_input (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_en,

  // PIXEL INPUT PORT
  input  logic [39:0]  pix_in_tdata,
  input  logic [1:0]   pix_in_tuser,
  input  logic         pix_in_tlast,
  input  logic         pix_in_tvalid,
  output logic         pix_in_tready,

  // CREDITS AND CLEAR
  input  logic         credit_return,
  input  logic         clear_stats,

  // STAGE-1 BEAT
  output logic         beat_valid,
  output logic [9:0]   beat_y0,
  output logic [9:0]   beat_y1,
  output logic [9:0]   beat_cb,
  output logic [9:0]   beat_cr,
  output logic         beat_sof,
  output logic         beat_eol,
  output logic         beat_odd,
  output logic [11:0]  beat_index,
  output logic         frame_done,

  // CONFIGURATION
  output logic [9:0]   cfg_lo_threshold,
  output logic [9:0]   cfg_hi_threshold,
  output logic [8:0]   cfg_smoothing,
  output logic [9:0]   cfg_scene_threshold,
  output logic [9:0]   cfg_knee_target,
  output logic [7:0]   cfg_saturation,
  output logic [255:0] cfg_band_limit,

  // FRAME REPORT
  output logic [12:0]  frame_width,
  output logic [12:0]  frame_height,
  output logic [5:0]   input_flags,
  output logic [31:0]  dropped_count
);

  localparam logic [39:0] PAD_BEAT = {10'd512, 10'd64, 10'd512, 10'd64};

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // STATE
  logic        open;            // input released by the engine
  logic        in_frame;
  logic        drop_line;       // dropping the rest of a long line
  logic        pad;
  logic        pad_extra;       // one whole line of padding follows the current one
  logic        close_pending;   // frame closes when the padding ends
  logic        held;            // early start-of-frame beat waiting in the hold register
  logic        hold_pending;    // early start-of-frame beat in the port register
  logic        config_pending;  // configuration beat in the port register
  logic [12:0] config_width;
  logic [12:0] config_height;
  logic [12:0] beat_line;
  logic [4:0]  credits;         // the beat in the port register is not yet taken off
  logic [39:0] port_data;
  logic        port_last;
  logic [39:0] held_data;
  logic        held_last;

  // NEXT POSITION
  // The position and line of the next beat come from registers only. beat_index and beat_line take
  // them at every edge, so between beats they already hold the next beat's place. Outside a frame the
  // next beat can only open one.
  logic [11:0] next_position;
  logic [12:0] next_line;
  logic        line_end;
  logic        frame_end;
  logic [4:0]  spare;
  logic        available;

  always_comb begin
    if (!in_frame) begin
      next_position = '0;
      next_line = '0;
    end else if (!beat_valid) begin
      next_position = beat_index;
      next_line = beat_line;
    end else if (beat_eol) begin
      next_position = '0;
      next_line = beat_line + 13'd1;
    end else begin
      next_position = beat_index + 12'd1;
      next_line = beat_line;
    end
  end

  assign line_end = next_position == frame_width[12:1] - 12'd1;
  assign frame_end = next_line == frame_height - 13'd1;
  assign spare = credits - 5'(beat_valid) + 5'(credit_return);
  assign available = credits != 5'(beat_valid);

  // BEATS WITHOUT THE PORT
  // Padding and the release of a held start of frame need a credit. An early start of frame pads a
  // partly received line, then one more line if the count is odd, or closes the frame at once.
  logic pad_beat;
  logic release_beat;
  logic pad_done;
  logic idle_close;
  logic take_allowed;
  logic early_pad;
  logic early_extra;
  logic early_close;

  assign pad_beat = pad & available;
  assign release_beat = held & ~in_frame & (open | clear_stats) & available;
  assign pad_done = pad_beat & line_end & ~pad_extra;
  assign idle_close = pad_done & (frame_end | close_pending);
  assign take_allowed = in_frame & ~drop_line;
  assign early_pad = next_position != '0 || next_line[0];
  assign early_extra = next_position != '0 && !next_line[0];
  assign early_close = next_position == '0 && !next_line[0];

  // PORT BEATS
  // The late pins only choose among values that come from registers. A beat can only be accepted
  // while the input is open, not padding and holding nothing, which keeps the choices short.
  logic accept;
  logic video;
  logic config_beat;
  logic open_frame;
  logic early_sof;
  logic drop;
  logic take;
  logic enter;
  logic close;
  logic short_line;
  logic long_line;

  assign accept = pix_in_tvalid & pix_in_tready;
  assign video = accept & ~pix_in_tuser[1];
  assign config_beat = accept & pix_in_tuser[1];
  assign open_frame = video & pix_in_tuser[0] & ~in_frame;
  assign early_sof = video & pix_in_tuser[0] & in_frame;
  assign drop = video & ~pix_in_tuser[0] & ~take_allowed;
  assign take = video & ~pix_in_tuser[0] & take_allowed;
  assign enter = take | open_frame | pad_beat | release_beat;

  assign close = accept ? (early_sof & early_close) | (take & line_end & frame_end) : idle_close;
  assign short_line = accept ? (open_frame | (take & ~line_end)) & pix_in_tlast : release_beat & held_last;
  assign long_line = take & line_end & ~pix_in_tlast;

  // NEXT STATE
  logic open_next;
  logic in_frame_next;
  logic drop_line_next;
  logic pad_next;
  logic pad_extra_next;
  logic close_pending_next;
  logic held_next;

  always_comb begin
    if (accept) begin
      open_next = ~close;
      in_frame_next = (in_frame | open_frame) & ~close;
      drop_line_next = pix_in_tuser[1] ? drop_line
                     : ~pix_in_tuser[0] & ~pix_in_tlast & (drop_line | (take_allowed & line_end & ~frame_end));
      pad_next = early_sof ? early_pad : short_line;
      pad_extra_next = early_sof & early_extra;
      close_pending_next = early_sof & ~early_close;
      held_next = early_sof;
    end else begin
      open_next = (open | clear_stats) & ~idle_close;
      in_frame_next = (in_frame | release_beat) & ~idle_close;
      drop_line_next = drop_line;
      pad_next = (pad & ~pad_done) | short_line;
      pad_extra_next = pad_extra & ~(pad_beat & line_end);
      close_pending_next = close_pending & ~idle_close;
      held_next = held & ~release_beat;
    end
  end

  // HANDSHAKE
  // tready is registered, so it looks one edge ahead: it falls with a beat that closes the frame,
  // starts padding or is a configuration write, and it needs a credit left after this edge. A dropped
  // beat counts as if it took a credit.
  logic ready_idle;
  logic ready_sof;
  logic ready_last;
  logic ready_more;
  logic ready_next;

  assign ready_idle = ~reset & (open | clear_stats) & ~idle_close & ~((pad & ~pad_done) | (release_beat & held_last))
                    & ~(held & ~release_beat) & (pad_beat | release_beat ? spare > 5'd1 : spare != 5'd0);
  assign ready_sof = spare > 5'd1 && !in_frame;
  assign ready_last = spare > 5'd1 && (!take_allowed || (line_end && !frame_end));
  assign ready_more = spare > 5'd1 && (!take_allowed || !(line_end && frame_end));

  always_comb begin
    if (!accept) begin
      ready_next = ready_idle;
    end else if (pix_in_tuser[1]) begin
      ready_next = 1'b0;
    end else if (pix_in_tuser[0]) begin
      ready_next = ready_sof & ~pix_in_tlast;
    end else begin
      ready_next = pix_in_tlast ? ready_last : ready_more;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_in) begin
      pix_in_tready <= 1'b0;
    end else begin
      pix_in_tready <= ready_next;
    end
  end

  // CONTROL REGISTERS
  logic drop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      in_frame <= 1'b0;
      drop_line <= 1'b0;
      pad <= 1'b0;
      pad_extra <= 1'b0;
      close_pending <= 1'b0;
      held <= 1'b0;
      hold_pending <= 1'b0;
      config_pending <= 1'b0;
      drop_q <= 1'b0;
      credits <= 5'd16;
      beat_valid <= 1'b0;
      frame_done <= 1'b0;
      frame_width <= '0;
      frame_height <= '0;
    end else begin
      open <= open_next;
      in_frame <= in_frame_next;
      drop_line <= drop_line_next;
      pad <= pad_next;
      pad_extra <= pad_extra_next;
      close_pending <= close_pending_next;
      held <= held_next;
      hold_pending <= early_sof;
      config_pending <= config_beat;
      drop_q <= drop;
      credits <= spare;
      beat_valid <= enter;
      frame_done <= close;
      // The geometry is taken one cycle after the start of frame. Position 1 of line 0 is never the end
      // of a line or a frame, so the beat after it does not need it yet.
      if (beat_valid && beat_sof) begin
        frame_width <= config_width;
        frame_height <= config_height;
      end
    end
  end

  // PORT AND HOLD REGISTERS
  // The port register loads whenever tready is high, so its enable comes from a register. An early
  // start-of-frame beat moves to the hold register in the next cycle, while padding can already use
  // the port register, because tready is then low.
  always_ff @(posedge clk) begin
    if (pix_in_tready) begin
      port_data <= pix_in_tdata;
      port_last <= pix_in_tlast;
    end else if (pad_beat) begin
      port_data <= PAD_BEAT;
    end else if (release_beat) begin
      port_data <= held_data;
    end
    if (hold_pending) begin
      held_data <= port_data;
      held_last <= port_last;
    end
    beat_sof <= open_frame | release_beat;
    beat_eol <= line_end;
    beat_line <= next_line;
    beat_index <= next_position;
  end

  assign beat_odd = beat_line[0];
  assign beat_y0 = port_data[9:0];
  assign beat_cb = port_data[19:10];
  assign beat_y1 = port_data[29:20];
  assign beat_cr = port_data[39:30];

  // FLAGS AND DROPPED COUNT
  logic config_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_flags <= '0;
      dropped_count <= '0;
    end else if (clear_stats) begin
      // A held start-of-frame beat released at this edge can report a short line in the new frame.
      input_flags <= {5'd0, short_line};
      dropped_count <= '0;
    end else begin
      input_flags <= input_flags | {config_beat & in_frame, config_error, drop, early_sof, long_line, short_line};
      if (drop_q && dropped_count != '1) begin
        dropped_count <= dropped_count + 32'd1;
      end
    end
  end

  // CONFIGURATION DECODE
  // A write is legal only when the whole 32-bit value is.
  logic [7:0]  config_address;
  logic [31:0] config_value;
  logic        config_legal;

  assign config_address = port_data[39:32];
  assign config_value = port_data[31:0];

  always_comb begin
    case (config_address) inside
      8'h00: config_legal = config_value inside {[64:7680]} && config_value[2:0] == 3'd0;
      8'h01: config_legal = config_value inside {[2:4320]} && !config_value[0];
      8'h02, 8'h03, 8'h05: config_legal = config_value < 32'd1024;
      8'h04: config_legal = config_value <= 32'd256;
      8'h06: config_legal = config_value inside {[65:939]};
      8'h07: config_legal = config_value < 32'd256;
      [8'h10:8'h1F]: config_legal = config_value < 32'd65536;
      default: config_legal = 1'b0;
    endcase
  end

  assign config_error = config_pending & ~config_legal;

  // CONFIGURATION REGISTERS
  logic        config_clock;

  hdrp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    ((config_pending & config_legal) | reset),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset) begin
      config_width <= 13'd1920;
      config_height <= 13'd1080;
      cfg_lo_threshold <= 10'd10;
      cfg_hi_threshold <= 10'd10;
      cfg_smoothing <= 9'd64;
      cfg_scene_threshold <= 10'd64;
      cfg_knee_target <= 10'd500;
      cfg_saturation <= 8'd128;
      cfg_band_limit <= '1;
    end else begin
      if (config_address == 8'h00) begin
        config_width <= config_value[12:0];
      end
      if (config_address == 8'h01) begin
        config_height <= config_value[12:0];
      end
      if (config_address == 8'h02) begin
        cfg_lo_threshold <= config_value[9:0];
      end
      if (config_address == 8'h03) begin
        cfg_hi_threshold <= config_value[9:0];
      end
      if (config_address == 8'h04) begin
        cfg_smoothing <= config_value[8:0];
      end
      if (config_address == 8'h05) begin
        cfg_scene_threshold <= config_value[9:0];
      end
      if (config_address == 8'h06) begin
        cfg_knee_target <= config_value[9:0];
      end
      if (config_address == 8'h07) begin
        cfg_saturation <= config_value[7:0];
      end
      // Each band limit is written at a constant offset. Yosys writes a variable-offset store as a
      // part-select with a negative base, which Verilator reads as zero for every band but band 0.
      for (int b = 0; b < 16; b++) begin
        if (config_address == 8'(16 + b)) begin
          cfg_band_limit[16 * b +: 16] <= config_value[15:0];
        end
      end
    end
  end

endmodule
