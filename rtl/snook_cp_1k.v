// Snook-CP top level, 32-row grid
module snook_cp_1k (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [31:0]  det_tdata,
  input  wire         det_tvalid,
  output wire         det_tready,

  output wire [63:0]  pnt_tdata,
  output wire         pnt_tvalid,
  output wire         pnt_tlast,
  input  wire         pnt_tready,

  input  wire [143:0] pass_in,
  output wire [143:0] pass_out,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [7:0]   ring_in,
  input  wire         ring_in_frame,
  output wire [7:0]   ring_out,
  output wire         ring_out_frame,

  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  snook_cp #(
    .GRID_Y_BITS (5)
  ) u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .pnt_tdata      (pnt_tdata),
    .pnt_tvalid     (pnt_tvalid),
    .pnt_tlast      (pnt_tlast),
    .pnt_tready     (pnt_tready),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
