// ----------------------------------------------------------------------------
// top_stage.sv  Pipeline register on long north-strip buses
// ----------------------------------------------------------------------------
module top_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH    = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CONTROL_WIDTH-1:0] control_d,
  output logic [CONTROL_WIDTH-1:0] control_q,
  input  logic [DATA_WIDTH-1:0]    data_d,
  output logic [DATA_WIDTH-1:0]    data_q
);

  // Strobes and valids are cleared in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
    end else begin
      control_q <= control_d;
    end
  end

  // Levels and data
  always_ff @(posedge clk) begin
    data_q <= data_d;
  end

endmodule
