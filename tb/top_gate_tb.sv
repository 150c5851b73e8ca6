// ----------------------------------------------------------------------------
// top_gate_tb.sv  Clock gate checks of the detector top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_gate_tb;
  import gate_probe_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE       = 200;
  localparam int IDLE_CYCLES  = 64;
  localparam int SCAN_CYCLES  = 32;
  localparam int PARTITIONS   = 4;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------
  real  clk_period  = 1.0;
  real  pclk_period = 5.0;
  real  pclk_phase  = 0.37;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic [63:0] smp_tdata  = '0;
  logic [7:0]  smp_tuser  = '0;
  logic        smp_tlast  = 1'b0;
  logic        smp_tvalid = 1'b0;
  logic [3:0]  smp_tready;

  logic [63:0] rpt_tdata;
  logic [1:0]  rpt_tid;
  logic        rpt_tlast;
  logic        rpt_tvalid;
  logic        rpt_tready = 1'b1;

  logic [11:0] paddr   = '0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  prach_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp0_tdata  (smp_tdata),
    .smp0_tuser  (smp_tuser),
    .smp0_tlast  (smp_tlast),
    .smp0_tvalid (smp_tvalid),
    .smp0_tready (smp_tready[0]),
    .smp1_tdata  (smp_tdata),
    .smp1_tuser  (smp_tuser),
    .smp1_tlast  (smp_tlast),
    .smp1_tvalid (smp_tvalid),
    .smp1_tready (smp_tready[1]),
    .smp2_tdata  (smp_tdata),
    .smp2_tuser  (smp_tuser),
    .smp2_tlast  (smp_tlast),
    .smp2_tvalid (smp_tvalid),
    .smp2_tready (smp_tready[2]),
    .smp3_tdata  (smp_tdata),
    .smp3_tuser  (smp_tuser),
    .smp3_tlast  (smp_tlast),
    .smp3_tvalid (smp_tvalid),
    .smp3_tready (smp_tready[3]),
    .rpt_tdata   (rpt_tdata),
    .rpt_tid     (rpt_tid),
    .rpt_tlast   (rpt_tlast),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tready  (rpt_tready),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      pclk_period = 5.0 * clk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int    errors = 0;
  string phase  = "reset";

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t ps (%s): %s", $time, phase, message);
  endtask

  task automatic stop_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Edge counts
  // --------------------------------------------------------------------------
  int counted [MAX_GATES];

  task automatic take_counts();
    for (int g = 0; g < gate_count; g++)
      counted[g] = gate_edges[g];
  endtask

  function automatic int edges_since(input int g);
    return gate_edges[g] - counted[g];
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  int partition_gates [PARTITIONS];
  int window_gates [PARTITIONS];

  initial begin
    wait_cycles(RESET_CYCLES);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // probes on the cells, the same set in every partition
    $display("%0d clock gates", gate_count);
    if (gate_count == 0 || gate_count > MAX_GATES) begin
      fail($sformatf("%0d clock gate probes, expected 1 to %0d", gate_count, MAX_GATES));
      stop_run();
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_gates[p] = 0;
      window_gates[p]    = 0;
      for (int g = 0; g < gate_count; g++) begin
        if (path_has(g, $sformatf("u_occ%0d", p))) begin
          partition_gates[p] = partition_gates[p] + 1;
          if (path_has(g, "u_window"))
            window_gates[p] = window_gates[p] + 1;
        end
      end
      if (partition_gates[p] != partition_gates[0] || window_gates[p] != 1)
        fail($sformatf("u_occ%0d holds %0d clock gates, %0d of them in the window unit", p,
                       partition_gates[p], window_gates[p]));
    end
    if (partition_gates[0] * PARTITIONS != gate_count)
      fail($sformatf("%0d of %0d clock gates are outside the partitions", gate_count - partition_gates[0] *
                     PARTITIONS, gate_count));

    // every gate closed while nothing is armed
    phase = "idle after reset";
    wait_cycles(SETTLE);
    take_counts();
    wait_cycles(IDLE_CYCLES);
    for (int g = 0; g < gate_count; g++) begin
      if (edges_since(g) != 0)
        fail($sformatf("%s passed %0d clock edges in %0d idle cycles", gate_path(g), edges_since(g),
                       IDLE_CYCLES));
    end

    // every gate open while scan_en is high
    phase = "scan";
    scan_en = 1'b1;
    take_counts();
    wait_cycles(SCAN_CYCLES);
    for (int g = 0; g < gate_count; g++) begin
      if (edges_since(g) != SCAN_CYCLES)
        fail($sformatf("%s passed %0d of %0d clock edges with scan_en high", gate_path(g), edges_since(g),
                       SCAN_CYCLES));
    end
    scan_en = 1'b0;

    stop_run();
  end

endmodule
