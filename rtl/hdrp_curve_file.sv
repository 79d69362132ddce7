// Curve register file: four tables of N 12-bit entries in even and odd banks.
module hdrp_curve_file #(
  parameter int N = 33,
  localparam int F = 10 - $clog2(N - 1)
) (
  input  logic              clk,
  input  logic              reset_in,
  input  logic              scan_en,

  // ENGINE WRITE PORT
  input  logic              curve_write,
  input  logic [1:0]        curve_table,
  input  logic [6:0]        curve_index,
  input  logic [11:0]       curve_data,

  // ENGINE SCALE READ PORT
  input  logic [6:0]        scale_read_index,
  output logic [11:0]       scale_read_lo,
  output logic [11:0]       scale_read_hi,

  // INTERPOLATOR READ PORTS
  // Reader r reads table r / 2 (LUMA, SCALE, INVLUMA, INVCHROMA).
  input  logic [7:0][9:0]   read_code,
  output logic [7:0][11:0]  read_lo,
  output logic [7:0][11:0]  read_hi,
  output logic [7:0][F-1:0] read_fraction
);

  localparam int BITS = 10 - F;
  localparam int EVEN = (N + 1) / 2;
  localparam int ODD = (N - 1) / 2;

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // WRITE PORT REGISTER
  logic        write_q;
  logic [1:0]  table_q;
  logic [6:0]  index_q;
  logic [11:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= curve_write;
    end
    table_q <= curve_table;
    index_q <= curve_index;
    data_q <= curve_data;
  end

  // TABLES
  logic [11:0] even_bank [4][EVEN];  // entries 0, 2, 4, ...
  logic [11:0] odd_bank [4][ODD];    // entries 1, 3, 5, ...

  for (genvar t = 0; t < 4; t++) begin : g_table
    logic        table_clock;
    logic [11:0] even_entry [EVEN];
    logic [11:0] odd_entry [ODD];

    hdrp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_q && table_q == 2'(t)),
      .scan_en   (scan_en),
      .gated_clk (table_clock)
    );

    for (genvar e = 0; e < EVEN; e++) begin : g_even
      always_ff @(posedge table_clock) begin
        if (index_q == 7'(2 * e)) begin
          even_entry[e] <= data_q;
        end
      end
    end

    for (genvar e = 0; e < ODD; e++) begin : g_odd
      always_ff @(posedge table_clock) begin
        if (index_q == 7'(2 * e + 1)) begin
          odd_entry[e] <= data_q;
        end
      end
    end

    assign even_bank[t] = even_entry;
    assign odd_bank[t] = odd_entry;
  end

  // INTERPOLATOR READS
  // Entry i comes from one bank and entry i + 1 from the other: the odd bank is read at i / 2 and the
  // even bank at (i + 1) / 2.
  for (genvar r = 0; r < 8; r++) begin : g_reader
    logic [9:0]      code_q;
    logic [BITS-2:0] odd_address;
    logic [BITS-1:0] even_address;
    logic [11:0]     even_entry;
    logic [11:0]     odd_entry;

    always_ff @(posedge clk) begin
      code_q <= read_code[r];
    end

    assign odd_address = code_q[9:F+1];
    assign even_address = BITS'(odd_address) + BITS'(code_q[F]);
    assign even_entry = even_bank[r / 2][even_address];
    assign odd_entry = odd_bank[r / 2][odd_address];
    assign read_lo[r] = code_q[F] ? odd_entry : even_entry;
    assign read_hi[r] = code_q[F] ? even_entry : odd_entry;
    assign read_fraction[r] = code_q[F-1:0];
  end

  // ENGINE SCALE READ
  logic [BITS-2:0] scale_odd_address;
  logic [BITS-1:0] scale_even_address;
  logic [11:0]     scale_even_entry;
  logic [11:0]     scale_odd_entry;

  assign scale_odd_address = scale_read_index[BITS-1:1];
  assign scale_even_address = BITS'(scale_odd_address) + BITS'(scale_read_index[0]);
  assign scale_even_entry = even_bank[1][scale_even_address];
  assign scale_odd_entry = odd_bank[1][scale_odd_address];

  always_ff @(posedge clk) begin
    scale_read_lo <= scale_read_index[0] ? scale_odd_entry : scale_even_entry;
    scale_read_hi <= scale_read_index[0] ? scale_even_entry : scale_odd_entry;
  end

endmodule
