// ----------------------------------------------------------------------------
// top_link.sv  North-strip stages between a far partition and east column
// ----------------------------------------------------------------------------
module top_link (
  input  logic        clk,
  input  logic        rst_n,

  // Partition side
  input  logic        occ_rpt_valid,
  input  logic [43:0] occ_rpt_data,
  output logic        occ_rpt_ready,
  input  logic        occ_thr_req,
  input  logic [5:0]  occ_thr_addr,
  output logic        occ_thr_ready,
  output logic        occ_thr_rvalid,
  output logic [27:0] occ_thr_rdata,
  output logic        occ_cfg_arm,
  output logic        occ_cfg_abort,
  output logic [20:0] occ_cfg_level,
  input  logic        occ_sts_busy,
  input  logic        occ_sts_error,

  // East column side
  output logic        east_rpt_valid,
  output logic [43:0] east_rpt_data,
  input  logic        east_rpt_ready,
  output logic        east_thr_req,
  output logic [5:0]  east_thr_addr,
  input  logic        east_thr_ready,
  input  logic        east_thr_rvalid,
  input  logic [27:0] east_thr_rdata,
  input  logic        east_cfg_arm,
  input  logic        east_cfg_abort,
  input  logic [20:0] east_cfg_level,
  output logic        east_sts_busy,
  output logic        east_sts_error
);

  // --------------------------------------------------------------------------
  // Streams toward the east column
  // --------------------------------------------------------------------------
  top_slice #(
    .WIDTH (44)
  ) u_rpt_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (occ_rpt_valid),
    .in_data   (occ_rpt_data),
    .in_ready  (occ_rpt_ready),
    .out_valid (east_rpt_valid),
    .out_data  (east_rpt_data),
    .out_ready (east_rpt_ready)
  );

  top_slice #(
    .WIDTH (6)
  ) u_thr_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (occ_thr_req),
    .in_data   (occ_thr_addr),
    .in_ready  (occ_thr_ready),
    .out_valid (east_thr_req),
    .out_data  (east_thr_addr),
    .out_ready (east_thr_ready)
  );

  // --------------------------------------------------------------------------
  // Strobes, levels and data, both directions
  // --------------------------------------------------------------------------
  top_stage #(
    .CONTROL_WIDTH (5),
    .DATA_WIDTH    (49)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .control_d ({occ_sts_error, occ_sts_busy, east_thr_rvalid, east_cfg_abort, east_cfg_arm}),
    .control_q ({east_sts_error, east_sts_busy, occ_thr_rvalid, occ_cfg_abort, occ_cfg_arm}),
    .data_d    ({east_thr_rdata, east_cfg_level}),
    .data_q    ({occ_thr_rdata, occ_cfg_level})
  );

endmodule
