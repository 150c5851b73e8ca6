// ----------------------------------------------------------------------------
// top_reset_stage.sv  Core reset stage of one partition
// ----------------------------------------------------------------------------
(* keep_hierarchy *)
module top_reset_stage (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
