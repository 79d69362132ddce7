module hdrp_top (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out,
  input  [39:0] pix_in_tdata,
  input  [1:0]  pix_in_tuser,
  input         pix_in_tlast,
  input         pix_in_tvalid,
  output        pix_in_tready,
  output [39:0] sdr_out_tdata,
  output [1:0]  sdr_out_tuser,
  output        sdr_out_tlast,
  output        sdr_out_tvalid,
  input         sdr_out_tready,
  output [31:0] meta_out_tdata,
  output        meta_out_tuser,
  output        meta_out_tlast,
  output        meta_out_tvalid,
  input         meta_out_tready
);

  hdrp u_hdrp (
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

endmodule
