// ----------------------------------------------------------------------------
// asap7_icg.sv  Simulation models of the ASAP7 ICGx1 clock gates
// ----------------------------------------------------------------------------
// The Liberty files give these cells no function, so netlist and RTL
// simulations take the models below. The enable latch is open while CLK is
// low, and GCLK is CLK and the latched ENA or SE.

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg open_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;
endmodule

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg open_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;
endmodule

module ICGx1_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg open_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;
endmodule
