// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Shift flush through every scan chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 4;
`endif
  localparam int HISTORY = 32768;
  localparam int MARGIN  = 64;

  // --------------------------------------------------------------------------
  // Clocks at the shift period
  // --------------------------------------------------------------------------
  // Both clocks run at 10 ns. pclk lags by a quarter period, since the two
  // are asynchronous and no chain may mix them.
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #5.0 pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
  // Resets are held high and scan_en high for the whole run. Functional
  // inputs are tied low, since every scan flop takes SI.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  prach_top u_dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .smp0_tdata  (64'd0),
    .smp0_tuser  (8'd0),
    .smp0_tlast  (1'b0),
    .smp0_tvalid (1'b0),
    .smp0_tready (),
    .smp1_tdata  (64'd0),
    .smp1_tuser  (8'd0),
    .smp1_tlast  (1'b0),
    .smp1_tvalid (1'b0),
    .smp1_tready (),
    .smp2_tdata  (64'd0),
    .smp2_tuser  (8'd0),
    .smp2_tlast  (1'b0),
    .smp2_tvalid (1'b0),
    .smp2_tready (),
    .smp3_tdata  (64'd0),
    .smp3_tuser  (8'd0),
    .smp3_tlast  (1'b0),
    .smp3_tvalid (1'b0),
    .smp3_tready (),
    .rpt_tvalid  (),
    .rpt_tdata   (),
    .rpt_tid     (),
    .rpt_tlast   (),
    .rpt_tready  (1'b0),
    .paddr       (12'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .irq         (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  prach_occ u_dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .in_tdata         (64'd0),
    .in_tuser         (8'd0),
    .in_tlast         (1'b0),
    .in_tvalid        (1'b0),
    .in_tready        (),
    .cfg_antennas     (4'd0),
    .cfg_repetitions  (2'd0),
    .cfg_input_shift  (4'd0),
    .cfg_window_shift (4'd0),
    .cfg_noise_rank   (7'd0),
    .cfg_arm          (1'b0),
    .cfg_abort        (1'b0),
    .thr_req          (),
    .thr_addr         (),
    .thr_ready        (1'b0),
    .thr_rvalid       (1'b0),
    .thr_rdata        (28'd0),
    .rpt_tdata        (),
    .rpt_tlast        (),
    .rpt_tvalid       (),
    .rpt_tready       (1'b0),
    .sts_busy         (),
    .sts_done         (),
    .sts_error        (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chains from the netlist trace
  // --------------------------------------------------------------------------
  // One line a chain: index, flops, inversion (0 or 1), clock (0 clk, 1 pclk)
  int length   [CHAINS];
  int invert   [CHAINS];
  int domain   [CHAINS];
  int compared [CHAINS];
  int errors   [CHAINS];
  int first    [CHAINS];
  int seed     [CHAINS];
  int cycles;
  bit ready;

  bit sent [CHAINS][HISTORY];

  initial begin
    string path;
    int    handle;
    int    chain;
    int    flops;
    int    inversion;
    int    clock;
    int    count;
    int    longest;

    ready = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k]   = -1;
      compared[k] = 0;
      errors[k]   = 0;
      first[k]    = -1;
      seed[k]     = 32'h1234_5678 ^ (k * 32'h9E37_79B9);
    end

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FLUSH ERROR: no +chains= file");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FLUSH ERROR: cannot read %s", path);
      $finish;
    end
    count   = 0;
    longest = 0;
    while ($fscanf(handle, "%d %d %d %d", chain, flops, inversion, clock) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > HISTORY / 2 - MARGIN) begin
        $display("FLUSH ERROR: chain %0d of %0d flops is out of range", chain, flops);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = inversion;
      domain[chain] = clock;
      count++;
      if (flops > longest) longest = flops;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $display("FLUSH ERROR: %0d chains in %s, %0d scan ports", count, path, CHAINS);
      $finish;
    end

    // The pattern runs for twice the longest chain and a margin, so every
    // output is compared over more bits than its chain holds.
    cycles = 2 * longest + MARGIN;
    ready  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Each scan_in changes at the falling edge of its chain's clock, and each
  // scan_out is compared there too, with the bit sent exactly length cycles
  // before and the chain's inversion.
  int count_clk  = 0;
  int count_pclk = 0;

  function automatic int next_seed(int x);
    int y;
    y = x ^ (x << 13);
    y = y ^ int'(unsigned'(y) >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  task automatic step(input int clock, input int t);
    bit expected;
    bit value;
    for (int k = 0; k < CHAINS; k++) begin
      if (domain[k] != clock) continue;
      if (t >= length[k] && t < cycles) begin
        expected = sent[k][(t - length[k]) % HISTORY] ^ invert[k][0];
        if (scan_out[k] !== expected) begin
          errors[k]++;
          if (first[k] < 0) first[k] = t;
        end else begin
          compared[k]++;
        end
      end
      seed[k]                = next_seed(seed[k]);
      value                  = seed[k][7];
      sent[k][t % HISTORY]   = value;
      scan_in[k]             = value;
    end
  endtask

  always @(negedge clk) begin
    if (ready) begin
      step(0, count_clk);
      count_clk++;
    end
  end

  always @(negedge pclk) begin
    if (ready) begin
      step(1, count_pclk);
      count_pclk++;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  initial begin
    wait (ready);
    wait (count_clk > cycles && count_pclk > cycles);
    for (int k = 0; k < CHAINS; k++) begin
      $display("FLUSH chain %0d length %0d inversion %0d clock %0d compared %0d errors %0d first %0d",
               k, length[k], invert[k], domain[k], compared[k], errors[k], first[k]);
    end
    $display("FLUSH DONE after %0d cycles", cycles);
    $finish;
  end

endmodule
