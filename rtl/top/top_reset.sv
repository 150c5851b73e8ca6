// ----------------------------------------------------------------------------
// top_reset.sv  Reset synchronizers and core reset stages
// ----------------------------------------------------------------------------
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,

  output logic       top_rst_n,
  output logic [3:0] occ_rst_n,
  output logic       apb_rst_n,
  output logic       core_ready
);

  logic core_sync_n;
  logic core_ready_async;

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------
  lib_reset_sync u_core_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .sync_rst_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= core_sync_n;
  end

  // Each partition has a stage of its own, so that no one register drives
  // the four rst_n pins across the top. The stages are separate modules
  // because synthesis merges equal registers.
  for (genvar partition = 0; partition < 4; partition++) begin : g_occ
    top_reset_stage u_stage (
      .clk (clk),
      .d   (core_sync_n),
      .q   (occ_rst_n[partition])
    );
  end

  // --------------------------------------------------------------------------
  // APB clock
  // --------------------------------------------------------------------------
  lib_reset_sync u_apb_sync (
    .clk        (pclk),
    .arst_n     (presetn),
    .sync_rst_n (apb_rst_n)
  );

  // The core reset seen from pclk. u_ready_sync falls with rst_n at any
  // point of a pclk period, and the bridge reads the flag in many flops, so
  // u_ready_flag_sync passes both edges to them at one pclk edge. A request
  // raised after the rise waits on the core side until the core leaves
  // reset, so the bridge needs no state from clk here.
  lib_reset_sync u_ready_sync (
    .clk        (pclk),
    .arst_n     (rst_n),
    .sync_rst_n (core_ready_async)
  );

  lib_sync u_ready_flag_sync (
    .clk (pclk),
    .d   (core_ready_async),
    .q   (core_ready)
  );

endmodule
