// ----------------------------------------------------------------------------
// occ_select.sv  Two-way select in front of port registers
// ----------------------------------------------------------------------------
// The module is kept whole in synthesis, so logic mapping cannot fold the
// select into the logic that computes either outcome. An input wired to
// select then reaches its registers through this select alone.
(* keep_hierarchy *)
module occ_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] result
);

  assign result = select ? when_high : when_low;

endmodule
