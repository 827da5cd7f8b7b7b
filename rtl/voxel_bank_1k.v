// Voxel bank partition, 1024-word lanes
module voxel_bank_1k (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        upd_valid,
  input  wire [1:0]  upd_op,
  input  wire [11:0] upd_addr,
  output wire        upd_credit,
  output wire        out_valid,
  output wire [28:0] out_data,
  input  wire        out_credit,
  output wire        frame_sweeping,
  input  wire [7:0]  cfg_w_hit,
  input  wire [7:0]  cfg_w_exposure,
  input  wire [23:0] cfg_threshold,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  voxel_bank #(
    .GRID_Y_BITS (5)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_addr       (upd_addr),
    .upd_credit     (upd_credit),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_credit     (out_credit),
    .frame_sweeping (frame_sweeping),
    .cfg_w_hit      (cfg_w_hit),
    .cfg_w_exposure (cfg_w_exposure),
    .cfg_threshold  (cfg_threshold),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
