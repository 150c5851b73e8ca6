// ----------------------------------------------------------------------------
// lib_sync_clear.sv  Two-flop synchronizer with a synchronous clear
// ----------------------------------------------------------------------------
module lib_sync_clear #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      meta <= '0;
      q    <= '0;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
