// ----------------------------------------------------------------------------
// lib_sync.sv  Two-flop synchronizer for level signals
// ----------------------------------------------------------------------------
module lib_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
