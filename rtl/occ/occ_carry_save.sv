// ----------------------------------------------------------------------------
// occ_carry_save.sv  Carry-save adder tree for multi-row sums
// ----------------------------------------------------------------------------
module occ_carry_save #(
  parameter int WIDTH   = 32,
  parameter int ROWS    = 18,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > OUTPUTS) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // --------------------------------------------------------------------------
  // Wallace levels of 3:2 compressors
  // --------------------------------------------------------------------------
  // Rows past the live count of a level are tied low and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stage[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT   = rows_after(level);
    localparam int ADDERS  = COUNT / 3;
    localparam int NEXT    = COUNT - ADDERS;

    for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;
      assign a     = stage[level][3*adder];
      assign b     = stage[level][3*adder+1];
      assign c     = stage[level][3*adder+2];
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign stage[level+1][2*adder]   = a ^ b ^ c;
      assign stage[level+1][2*adder+1] = {carry, 1'b0};
    end

    for (genvar row = 3 * ADDERS; row < COUNT; row++) begin : g_pass
      assign stage[level+1][row-ADDERS] = stage[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_idle
      assign stage[level+1][row] = '0;
    end
  end

  assign reduced = stage[LEVELS][OUTPUTS-1:0];

endmodule
