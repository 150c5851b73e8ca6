// ----------------------------------------------------------------------------
// lib_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module lib_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic sync_rst_n
);

  logic meta;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta       <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta       <= 1'b1;
      sync_rst_n <= meta;
    end
  end

endmodule
