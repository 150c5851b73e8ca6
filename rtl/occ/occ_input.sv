// ----------------------------------------------------------------------------
// occ_input.sv  Bin power of two complex samples per beat
// ----------------------------------------------------------------------------
module occ_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_tvalid,
  input  logic        in_tready,
  input  logic [63:0] in_tdata,
  input  logic [3:0]  input_shift,
  output logic [47:0] power,
  output logic        power_clip
);

  // --------------------------------------------------------------------------
  // Partial products of a square
  // --------------------------------------------------------------------------
  // With y = x ^ sign, x * x = y * y + sign * (2y + 1) and y has 15 bits.
  // The cross products y[i] * y[j] (i < j) of rows i and i + 7 never overlap,
  // so each square needs 7 cross rows, a diagonal row and a sign row.
  function automatic logic [8:0][31:0] square_rows(input logic [15:0] sample);
    logic [14:0]  y;
    logic         sign;
    logic [287:0] flat;
    sign = sample[15];
    y    = sample[14:0] ^ {15{sign}};
    flat = '0;
    for (int i = 0; i < 14; i++) begin
      for (int j = i + 1; j < 15; j++) begin
        flat[32 * (i % 7) + i + j + 1] = y[i] & y[j];
      end
    end
    for (int i = 0; i < 15; i++) begin
      flat[32 * 7 + 2 * i] = y[i];
    end
    flat[32 * 8] = sign;
    for (int i = 0; i < 15; i++) begin
      flat[32 * 8 + i + 1] = sign & y[i];
    end
    return flat;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------
  // stage_busy is high while a beat is in the sample, partial or magnitude
  // register. It is registered so that in_tvalid reaches the gate enable
  // through one gate.
  logic       input_clk;
  logic       capture;
  logic [2:1] stage_valid;
  logic       stage_busy;

  assign capture = in_tvalid && in_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_busy  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1], capture};
      stage_busy  <= capture || (|stage_valid);
    end
  end

  lib_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture || stage_busy),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // --------------------------------------------------------------------------
  // Sample register at the port
  // --------------------------------------------------------------------------
  logic [63:0] sample;

  always_ff @(posedge input_clk) begin
    sample <= in_tdata;
  end

  // --------------------------------------------------------------------------
  // Bin power per lane
  // --------------------------------------------------------------------------
  logic [1:0] lane_clip;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [17:0][31:0] rows;
    logic [1:0][31:0]  partial;
    logic [1:0][31:0]  partial_held;
    logic [31:0]       magnitude;
    logic [31:0]       shifted;

    assign rows[8:0]  = square_rows(sample[32*lane +: 16]);
    assign rows[17:9] = square_rows(sample[32*lane+16 +: 16]);

    occ_carry_save #(
      .WIDTH   (32),
      .ROWS    (18),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (rows),
      .reduced (partial)
    );

    always_ff @(posedge input_clk) begin
      partial_held <= partial;
    end

    always_ff @(posedge input_clk) begin
      magnitude <= partial_held[0] + partial_held[1];
    end

    assign shifted         = magnitude >> input_shift;
    assign lane_clip[lane] = |shifted[31:24];

    always_ff @(posedge input_clk) begin
      power[24*lane +: 24] <= lane_clip[lane] ? 24'hFFFFFF : shifted[23:0];
    end
  end

  // Either bin of the beat was clipped, registered with the power
  always_ff @(posedge input_clk) begin
    power_clip <= |lane_clip;
  end

endmodule
