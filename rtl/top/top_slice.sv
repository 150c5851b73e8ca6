// ----------------------------------------------------------------------------
// top_slice.sv  Valid/ready register slice with skid entry
// ----------------------------------------------------------------------------
module top_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_free;
  logic             skid_valid_next;

  assign in_take  = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (in_take) begin
      skid_valid_next = 1'b1;
    end
  end

  // in_ready comes from its own flop, so it is low while the slice is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_take;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
    if (!out_free && in_take) begin
      skid_data <= in_data;
    end
  end

endmodule
