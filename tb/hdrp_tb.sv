`timescale 1ns/1ps

module hdrp_tb;

  // CASE FILES
  localparam int DEPTH = 1 << 16;
  localparam int SETTINGS = 64;
  localparam int MAX_SEGMENTS = 4;
  localparam logic [31:0] MAGIC = 32'h4844_5250;
  localparam int PACKET_WORDS = 92;
  localparam int POWER_UP_RESET = 8;
  localparam int QUIET_CYCLES = 100;
  localparam int MAX_ERRORS = 20;
  localparam int STUCK_CYCLES = 10000;      // longer than any load, blanking gap or planned stall
  localparam int FIRST_SEGMENT_FIELD = 16;
  localparam int SEGMENT_FIELDS = 10;
  localparam int READY_RECOVERY = 4;        // edges of sdr_out_tready high before pix_in_tready must follow
  localparam int HOLD_WORD_FIELD = 56;
  localparam int HOLD_CYCLES_FIELD = 57;
  localparam int BLOCK_FIELD = 58;

  logic [63:0] input_words [DEPTH];        // idle, tlast, tuser, tdata
  logic [42:0] sdr_words [DEPTH];          // tlast, tuser, tdata
  logic [33:0] meta_words [DEPTH];         // tuser, tlast, tdata
  logic [63:0] frame_words [DEPTH];        // open beat, closing beat
  logic [31:0] settings [SETTINGS];

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [39:0] pix_in_tdata;
  logic [1:0]  pix_in_tuser;
  logic        pix_in_tlast;
  logic        pix_in_tvalid;
  logic        pix_in_tready;
  logic [39:0] sdr_out_tdata;
  logic [1:0]  sdr_out_tuser;
  logic        sdr_out_tlast;
  logic        sdr_out_tvalid;
  logic        sdr_out_tready;
  logic [31:0] meta_out_tdata;
  logic        meta_out_tuser;
  logic        meta_out_tlast;
  logic        meta_out_tvalid;
  logic        meta_out_tready;

  hdrp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pix_in_tdata    (pix_in_tdata),
    .pix_in_tuser    (pix_in_tuser),
    .pix_in_tlast    (pix_in_tlast),
    .pix_in_tvalid   (pix_in_tvalid),
    .pix_in_tready   (pix_in_tready),
    .sdr_out_tdata   (sdr_out_tdata),
    .sdr_out_tuser   (sdr_out_tuser),
    .sdr_out_tlast   (sdr_out_tlast),
    .sdr_out_tvalid  (sdr_out_tvalid),
    .sdr_out_tready  (sdr_out_tready),
    .meta_out_tdata  (meta_out_tdata),
    .meta_out_tuser  (meta_out_tuser),
    .meta_out_tlast  (meta_out_tlast),
    .meta_out_tvalid (meta_out_tvalid),
    .meta_out_tready (meta_out_tready)
  );

  // CLOCK
  real period_ns;

  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0)
      forever #(period_ns / 2.0) clk = ~clk;
  end

  // RUN STATE
  string test_name;
  string case_dir;
  int    errors;
  longint cycle;                           // number of the next rising edge
  longint watchdog;
  longint last_progress;

  int segments;
  int segment;
  int figures;
  int steady;
  int in_base, sdr_base, meta_base, frame_base;
  int n_in, n_sdr, n_meta, n_frames;
  int reset_kind, reset_index, reset_delay, reset_cycles, min_sdr, min_meta;

  // source and sinks
  int          in_count;                   // beats taken in this segment
  int          idle_left;
  logic [31:0] sdr_random, meta_random;
  int          sdr_long_left, meta_long_left;
  int          hold_word, hold_cycles;       // metadata sink held at one word of every packet
  int          hold_left;
  int          held_packet;

  // repeated block of input beats, and the SDR beats it gives
  int          block_segment;
  int          block_first, block_beats, block_times;
  int          block_sdr_first, block_sdr_beats;

  // metadata sink that is never reset and sees only the port
  int          sink_words;                 // words of the packet in progress
  logic        sink_reset;                 // the block was reset with a packet in progress

  // outputs received in this segment
  int sdr_count, meta_count, closed_frames;

  // reset sequencing
  logic   resetting;
  logic   power_up;
  int     reset_left;
  int     reset_edge;                      // how many edges have sampled rst_n low
  logic   release_edge;                    // next edge is the first to sample rst_n high
  logic   armed;
  longint reset_at;
  logic   previous_low;

  // output stability
  logic        sdr_stalled, meta_stalled;
  logic [42:0] sdr_held;
  logic [33:0] meta_held;

  // input rate in a frame
  logic in_frame;
  logic loading;                           // a frame closed and no beat has been taken since
  int   sdr_ready_edges;

  // figures
  longint frame_open_edge, frame_close_edge;
  int     frame_pixels;
  logic   awaiting_ready;
  longint figure_pixels, figure_cycles;
  longint load_cycles, luma_latency, chroma_latency;
  int     load_samples, latency_samples;
  longint take_edges [DEPTH];
  int     take_head, take_tail;

  function automatic int setting(int index);
    return int'(settings[index]);
  endfunction

  // REPEATED BLOCK
  function automatic int stored_index(int number, int index, int first, int beats);
    if (number != block_segment || beats == 0 || index < first)
      return index;
    if (index < first + beats * block_times)
      return first + (index - first) % beats;
    return index - beats * (block_times - 1);
  endfunction

  function automatic int input_index(int number, int index);
    return stored_index(number, index, block_first, block_beats);
  endfunction

  function automatic int sdr_index(int number, int index);
    return stored_index(number, index, block_sdr_first, block_sdr_beats);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR: %s: cycle %0d segment %0d: %s", test_name, cycle, segment, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
    // stop this process too, since $finish only takes effect at the end of the time step
    forever @(negedge clk);
  endtask

  // SEGMENT SETUP
  task automatic load_segment(int number);
    int field;
    int offset;
    offset = FIRST_SEGMENT_FIELD + SEGMENT_FIELDS * number;
    in_base = 0;
    sdr_base = 0;
    meta_base = 0;
    frame_base = 0;
    for (int earlier = 0; earlier < number; earlier++) begin
      field = FIRST_SEGMENT_FIELD + SEGMENT_FIELDS * earlier;
      in_base += input_index(earlier, setting(field));
      sdr_base += sdr_index(earlier, setting(field + 1));
      meta_base += setting(field + 2);
      frame_base += setting(field + 3);
    end
    n_in = setting(offset);
    n_sdr = setting(offset + 1);
    n_meta = setting(offset + 2);
    n_frames = setting(offset + 3);
    reset_kind = setting(offset + 4);
    reset_index = setting(offset + 5);
    reset_delay = setting(offset + 6);
    reset_cycles = setting(offset + 7);
    min_sdr = setting(offset + 8);
    min_meta = setting(offset + 9);
    segment = number;
    in_count = 0;
    sdr_count = 0;
    meta_count = 0;
    closed_frames = 0;
    idle_left = n_in > 0 ? int'(input_words[in_base + input_index(number, 0)][63:48]) : 0;
    armed = reset_kind != 0;
    reset_at = 64'h7FFF_FFFF_FFFF_FFFF;
    if (reset_kind == 3)
      reset_at = cycle + longint'(reset_delay);
    in_frame = 1'b0;
    loading = 1'b0;
    awaiting_ready = 1'b0;
    take_head = 0;
    take_tail = 0;
    hold_left = 0;
    held_packet = -1;
  endtask

  // DRIVE FOR THE NEXT EDGE
  task automatic drive();
    logic [63:0] word;

    // reset
    if (!resetting && armed && cycle >= reset_at) begin
      armed = 1'b0;
      resetting = 1'b1;
      reset_left = reset_cycles;
      reset_edge = 0;
      if (sdr_count < min_sdr || meta_count < min_meta)
        fail($sformatf("before reset only %0d SDR beats and %0d metadata words came out, expected at least %0d and %0d",
                       sdr_count, meta_count, min_sdr, min_meta));
    end
    release_edge = 1'b0;
    if (resetting) begin
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
        reset_edge++;
      end else begin
        rst_n = 1'b1;
        resetting = 1'b0;
        release_edge = 1'b1;
        if (power_up)
          power_up = 1'b0;
        else
          load_segment(segment + 1);
      end
    end

    // source
    pix_in_tvalid = 1'b0;
    if (!power_up && in_count < n_in) begin
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        word = input_words[in_base + input_index(segment, in_count)];
        pix_in_tvalid = 1'b1;
        pix_in_tdata = word[39:0];
        pix_in_tuser = word[41:40];
        pix_in_tlast = word[42];
      end
    end

    // sinks
    sdr_out_tready = sink_ready(sdr_random, sdr_long_left, 5);
    meta_out_tready = sink_ready(meta_random, meta_long_left, 10);

    // directed hold at one word of each packet
    if (hold_cycles > 0 && hold_left == 0 && meta_out_tvalid && meta_count % PACKET_WORDS == hold_word
        && meta_count / PACKET_WORDS != held_packet) begin
      held_packet = meta_count / PACKET_WORDS;
      hold_left = hold_cycles;
    end
    if (hold_left > 0) begin
      meta_out_tready = 1'b0;
      hold_left--;
    end
  endtask

  function automatic logic sink_ready(ref logic [31:0] state, ref int long_left, input int field);
    int stall, long_rate, long_min, long_max;
    stall = setting(field);
    long_rate = setting(field + 1);
    long_min = setting(field + 2);
    long_max = setting(field + 3);
    if (long_left > 0) begin
      long_left--;
      return 1'b0;
    end
    state = xorshift(state);
    if (int'(state[15:0]) < long_rate) begin
      state = xorshift(state);
      long_left = long_min + int'(state % (long_max - long_min + 1)) - 1;
      return 1'b0;
    end
    state = xorshift(state);
    return int'(state[7:0]) >= stall;
  endfunction

  task automatic open_frame();
    in_frame = 1'b1;
    frame_open_edge = cycle;
    frame_pixels = 2;
  endtask

  // CHECKS AT THE NEXT EDGE
  task automatic check_edge();
    logic judge;
    logic quiet;
    logic sdr_take, meta_take, pix_take;
    logic [42:0] sdr_seen, sdr_expected;
    logic [33:0] meta_seen, meta_expected;
    logic [63:0] frame;

    judge = !(power_up && reset_edge < 3);
    quiet = resetting && reset_edge >= 3;
    sdr_seen = {sdr_out_tlast, sdr_out_tuser, sdr_out_tdata};
    meta_seen = {meta_out_tuser, meta_out_tlast, meta_out_tdata};

    if (judge) begin
      // idle outputs
      if (!sdr_out_tvalid && (sdr_out_tuser != 2'b00 || sdr_out_tlast))
        fail("sdr_out_tuser or sdr_out_tlast high while sdr_out_tvalid is low");
      if (!meta_out_tvalid && (meta_out_tuser || meta_out_tlast))
        fail("meta_out_tuser or meta_out_tlast high while meta_out_tvalid is low");

      // a stalled beat stays unchanged
      if (!previous_low && sdr_stalled && (!sdr_out_tvalid || sdr_seen != sdr_held))
        fail($sformatf("SDR beat changed while stalled: %011h became %011h (tvalid %0b)",
                       sdr_held, sdr_seen, sdr_out_tvalid));
      if (!previous_low && meta_stalled && (!meta_out_tvalid || meta_seen != meta_held))
        fail($sformatf("metadata word changed while stalled: %09h became %09h (tvalid %0b)",
                       meta_held, meta_seen, meta_out_tvalid));

      // reset
      if (quiet && (sdr_out_tvalid || meta_out_tvalid || pix_in_tready))
        fail($sformatf("reset edge %0d: tvalid or tready still high (pix_in_tready %0b sdr_out_tvalid %0b meta_out_tvalid %0b)",
                       reset_edge, pix_in_tready, sdr_out_tvalid, meta_out_tvalid));
      if (release_edge && pix_in_tready)
        fail("pix_in_tready high in the first cycle after reset");

      // the input stays closed until the packet's last word is accepted
      if (!resetting && pix_in_tready && meta_count % PACKET_WORDS != 0)
        fail($sformatf("pix_in_tready high with %0d words of packet %0d accepted",
                       meta_count % PACKET_WORDS, meta_count / PACKET_WORDS));
    end

    sdr_stalled = sdr_out_tvalid && !sdr_out_tready;
    meta_stalled = meta_out_tvalid && !meta_out_tready;
    sdr_held = sdr_seen;
    meta_held = meta_seen;
    previous_low = !rst_n;
    if (!judge)
      return;

    sdr_take = sdr_out_tvalid && sdr_out_tready;
    meta_take = meta_out_tvalid && meta_out_tready;
    pix_take = pix_in_tvalid && pix_in_tready;
    if (sdr_take || meta_take || pix_take || resetting)
      last_progress = cycle;
    if (resetting && sink_words != 0)
      sink_reset = 1'b1;

    // packets as a sink finds them from tuser and tlast
    if (meta_take) begin
      if (meta_out_tuser) begin
        if (sink_words != 0 && !sink_reset)
          fail($sformatf("the sink found a header after %0d words of a packet, with no reset between", sink_words));
        sink_words = 0;
        sink_reset = 1'b0;
      end else if (sink_words == 0) begin
        fail("the sink found a word outside a packet");
      end
      sink_words++;
      if (meta_out_tlast) begin
        if (sink_words != PACKET_WORDS)
          fail($sformatf("the sink found a packet of %0d words", sink_words));
        sink_words = 0;
        sink_reset = 1'b0;
      end
    end

    // SDR stream
    if (sdr_take) begin
      if (sdr_count >= n_sdr) begin
        fail($sformatf("SDR beat %0d is one more than the %0d expected: %011h", sdr_count, n_sdr, sdr_seen));
      end else begin
        sdr_expected = sdr_words[sdr_base + sdr_index(segment, sdr_count)];
        if (sdr_seen !== sdr_expected)
          fail($sformatf("SDR beat %0d: expected %011h got %011h (tlast tuser Cr Y1 Cb Y0: expected %0d %0d %0d %0d %0d %0d got %0d %0d %0d %0d %0d %0d)",
                         sdr_count, sdr_expected, sdr_seen,
                         sdr_expected[42], sdr_expected[41:40], sdr_expected[39:30], sdr_expected[29:20],
                         sdr_expected[19:10], sdr_expected[9:0],
                         sdr_seen[42], sdr_seen[41:40], sdr_seen[39:30], sdr_seen[29:20], sdr_seen[19:10], sdr_seen[9:0]));
      end
      if (figures != 0) begin
        if (take_head == take_tail) begin
          fail("SDR beat without an input beat to measure its latency from");
        end else begin
          if (cycle - take_edges[take_head] > luma_latency)
            luma_latency = cycle - take_edges[take_head];
          if (sdr_seen[41] && cycle - take_edges[take_head] > chroma_latency)
            chroma_latency = cycle - take_edges[take_head];
          take_head++;
          latency_samples++;
        end
      end
      sdr_count++;
    end

    // metadata stream
    if (meta_take) begin
      if (meta_count >= n_meta) begin
        fail($sformatf("metadata word %0d is one more than the %0d expected: %09h", meta_count, n_meta, meta_seen));
      end else begin
        meta_expected = meta_words[meta_base + meta_count];
        if (meta_seen !== meta_expected)
          fail($sformatf("metadata packet %0d word %0d: expected %09h got %09h",
                         meta_count / PACKET_WORDS, meta_count % PACKET_WORDS, meta_expected, meta_seen));
      end
      meta_count++;
    end

    // a frame without padding takes a beat in every cycle once the SDR sink keeps up
    sdr_ready_edges = sdr_out_tready ? sdr_ready_edges + 1 : 0;
    if (steady != 0 && in_frame && !loading && !resetting && pix_in_tvalid && !pix_in_tready
        && sdr_ready_edges >= READY_RECOVERY)
      fail($sformatf("pix_in_tready low in a frame at input beat %0d, with sdr_out_tready high for %0d edges",
                     in_count, sdr_ready_edges));

    // input, held off through each load and its packet
    if (pix_take && !power_up) begin
      if (meta_count - (meta_take ? 1 : 0) < PACKET_WORDS * (closed_frames + 1))
        fail($sformatf("input beat %0d taken before packet %0d was sent", in_count, closed_frames));
      if (figures != 0 && !pix_in_tuser[1]) begin
        take_edges[take_tail] = cycle;
        take_tail++;
        if (in_frame)
          frame_pixels += 2;
      end
      loading = 1'b0;
      if (closed_frames < n_frames) begin
        frame = frame_words[frame_base + closed_frames];
        if (in_count == int'(frame[63:32]))
          open_frame();
        if (in_count == int'(frame[31:0])) begin
          closed_frames++;
          in_frame = 1'b0;
          loading = 1'b1;
          if (figures != 0) begin
            figure_pixels += frame_pixels;
            figure_cycles += cycle - frame_open_edge + 1;
            frame_close_edge = cycle;
            awaiting_ready = 1'b1;
          end
          // an early start of frame closes one frame and opens the next
          if (closed_frames < n_frames && in_count == int'(frame_words[frame_base + closed_frames][63:32]))
            open_frame();
        end
      end
      in_count++;
      if (in_count < n_in)
        idle_left = int'(input_words[in_base + input_index(segment, in_count)][63:48]);
      if (armed && reset_kind == 1 && in_count == reset_index + 1)
        reset_at = cycle + 1 + longint'(reset_delay);
    end

    // load time, from the first edge with pix_in_tready high after the frame
    if (awaiting_ready && pix_in_tready && cycle > frame_close_edge) begin
      awaiting_ready = 1'b0;
      load_samples++;
      if (cycle - 2 - frame_close_edge > load_cycles)
        load_cycles = cycle - 2 - frame_close_edge;
    end

    if (armed && reset_kind == 2 && meta_take && meta_count == reset_index + 1)
      reset_at = cycle + 1 + longint'(reset_delay);
  endtask

  // MAIN
  initial begin
    int quiet_left;
    int loaded;

    errors = 0;
    cycle = 1;
    last_progress = 1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_in_tvalid = 1'b0;
    pix_in_tdata = '0;
    pix_in_tuser = '0;
    pix_in_tlast = 1'b0;
    sdr_out_tready = 1'b0;
    meta_out_tready = 1'b0;
    sdr_stalled = 1'b0;
    meta_stalled = 1'b0;
    sdr_held = '0;
    meta_held = '0;
    previous_low = 1'b1;
    sdr_long_left = 0;
    meta_long_left = 0;
    sink_words = 0;
    sink_reset = 1'b0;
    sdr_ready_edges = 0;
    figure_pixels = 0;
    figure_cycles = 0;
    frame_pixels = 0;
    frame_open_edge = 0;
    frame_close_edge = 0;
    load_cycles = 0;
    luma_latency = 0;
    chroma_latency = 0;
    load_samples = 0;
    latency_samples = 0;
    quiet_left = QUIET_CYCLES;
    for (int index = 0; index < SETTINGS; index++)
      settings[index] = '0;

    // case files
    test_name = "none";
    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns given");
      finish_run();
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/settings.hex"}, settings);
    if (settings[0] !== MAGIC) begin
      fail($sformatf("%s/settings.hex is missing or not a case file", case_dir));
      finish_run();
    end
    segments = setting(2);
    watchdog = longint'(setting(3));
    figures = setting(4);
    steady = setting(15);
    hold_word = setting(HOLD_WORD_FIELD);
    hold_cycles = setting(HOLD_CYCLES_FIELD);
    block_segment = setting(BLOCK_FIELD);
    block_first = setting(BLOCK_FIELD + 1);
    block_beats = setting(BLOCK_FIELD + 2);
    block_times = setting(BLOCK_FIELD + 3);
    block_sdr_first = setting(BLOCK_FIELD + 4);
    block_sdr_beats = setting(BLOCK_FIELD + 5);
    if (segments < 1 || segments > MAX_SEGMENTS) begin
      fail($sformatf("%0d segments in %s/settings.hex", segments, case_dir));
      finish_run();
    end
    loaded = 0;
    for (int number = 0; number < segments; number++)
      loaded += input_index(number, setting(FIRST_SEGMENT_FIELD + SEGMENT_FIELDS * number));
    if (loaded > DEPTH) begin
      fail("case larger than the bench arrays");
      finish_run();
    end
    $readmemh({case_dir, "/input.hex"}, input_words);
    $readmemh({case_dir, "/sdr.hex"}, sdr_words);
    $readmemh({case_dir, "/meta.hex"}, meta_words);
    $readmemh({case_dir, "/frames.hex"}, frame_words);
    sdr_random = settings[9] | 32'h1;
    meta_random = settings[14] | 32'h1;
    $display("%s: %0d segments, curve entries %0d, clock %0.3f ns", test_name, segments, setting(1), period_ns);

    // power-up reset, outputs judged from its third edge
    load_segment(0);
    power_up = 1'b1;
    resetting = 1'b1;
    reset_left = POWER_UP_RESET;
    reset_edge = 0;
    armed = reset_kind != 0;

    // one pass a cycle, on the falling edge, for the rising edge that follows
    forever begin
      drive();
      check_edge();

      if (cycle - last_progress > STUCK_CYCLES) begin
        fail($sformatf("no transfer on any port for %0d cycles: %0d of %0d input beats, %0d of %0d SDR beats, %0d of %0d metadata words",
                       STUCK_CYCLES, in_count, n_in, sdr_count, n_sdr, meta_count, n_meta));
        finish_run();
      end
      if (cycle > watchdog) begin
        fail($sformatf("watchdog after %0d cycles: %0d of %0d input beats, %0d of %0d SDR beats, %0d of %0d metadata words",
                       cycle, in_count, n_in, sdr_count, n_sdr, meta_count, n_meta));
        finish_run();
      end

      if (segment == segments - 1 && !resetting && !power_up && in_count == n_in && sdr_count == n_sdr
          && meta_count == n_meta && pix_in_tready) begin
        quiet_left--;
        if (quiet_left == 0)
          break;
      end

      @(negedge clk);
      cycle++;
    end

    // figures
    if (figures != 0) begin
      if (figure_cycles == 0 || load_samples == 0 || latency_samples == 0) begin
        fail("workload figures could not be measured");
      end else begin
        $display("FIGURE pixels_per_cycle %0.4f", real'(figure_pixels) / real'(figure_cycles));
        $display("FIGURE param_load_cycles %0d", load_cycles);
        $display("FIGURE luma_latency_cycles %0d", luma_latency);
        $display("FIGURE chroma_latency_cycles %0d", chroma_latency);
      end
    end
    $display("%s: %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule
