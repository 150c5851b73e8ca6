// ----------------------------------------------------------------------------
// occ_gate_tb.sv  Clock gate checks of prach_occ
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module occ_gate_tb;
  import gate_probe_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE       = 32;
  localparam int IDLE_CYCLES  = 64;
  localparam int SCAN_CYCLES  = 32;
  localparam int BEATS        = 512;
  localparam int MAX_CYCLES   = 20000;
  localparam int THR_LATENCY  = 2;

  // Enabled, unrestricted, d = 0, highest scale
  localparam logic [27:0] TABLE_ENTRY = 28'h200_0FFF;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rst_n            = 1'b0;
  logic [63:0] in_tdata         = '0;
  logic [7:0]  in_tuser         = '0;
  logic        in_tlast         = 1'b0;
  logic        in_tvalid        = 1'b0;
  logic        in_tready;
  logic [3:0]  cfg_antennas     = '0;
  logic [1:0]  cfg_repetitions  = '0;
  logic [3:0]  cfg_input_shift  = '0;
  logic [3:0]  cfg_window_shift = '0;
  logic [6:0]  cfg_noise_rank   = 7'd16;
  logic        cfg_arm          = 1'b0;
  logic        cfg_abort        = 1'b0;
  logic        thr_req;
  logic [5:0]  thr_addr;
  logic        thr_ready        = 1'b1;
  logic        thr_rvalid       = 1'b0;
  logic [27:0] thr_rdata        = '0;
  logic [43:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_tvalid;
  logic        rpt_tready       = 1'b1;
  logic        sts_busy;
  logic        sts_done;
  logic        sts_error;
  logic        scan_en          = 1'b0;
  logic [3:0]  scan_in          = '0;
  logic [3:0]  scan_out;

  prach_occ dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_tdata         (in_tdata),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .cfg_antennas     (cfg_antennas),
    .cfg_repetitions  (cfg_repetitions),
    .cfg_input_shift  (cfg_input_shift),
    .cfg_window_shift (cfg_window_shift),
    .cfg_noise_rank   (cfg_noise_rank),
    .cfg_arm          (cfg_arm),
    .cfg_abort        (cfg_abort),
    .thr_req          (thr_req),
    .thr_addr         (thr_addr),
    .thr_ready        (thr_ready),
    .thr_rvalid       (thr_rvalid),
    .thr_rdata        (thr_rdata),
    .rpt_tdata        (rpt_tdata),
    .rpt_tlast        (rpt_tlast),
    .rpt_tvalid       (rpt_tvalid),
    .rpt_tready       (rpt_tready),
    .sts_busy         (sts_busy),
    .sts_done         (sts_done),
    .sts_error        (sts_error),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int    cycle  = 0;
  int    errors = 0;
  string phase  = "reset";

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
  endtask

  task automatic stop_run();
    $display("end at cycle %0d (%s): %0d beats, %0d table requests, %0d summaries", cycle, phase,
             beats_taken, requests_taken, summaries);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Handshake monitor
  // ==========================================================================
  int beats_taken    = 0;
  int requests_taken = 0;
  int responses_sent = 0;
  int summaries      = 0;
  int response_due [64];

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_tvalid && in_tready)
        beats_taken = beats_taken + 1;
      if (thr_req && thr_ready) begin
        if (requests_taken < 64)
          response_due[requests_taken] = cycle + THR_LATENCY;
        requests_taken = requests_taken + 1;
      end
      if (thr_rvalid)
        responses_sent = responses_sent + 1;
      if (rpt_tvalid && rpt_tready && rpt_tdata[43:41] == 3'd7)
        summaries = summaries + 1;
    end
    cycle = cycle + 1;
    if (cycle >= MAX_CYCLES) begin
      fail("watchdog: cycle limit");
      stop_run();
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [63:0] beat_data(input int beat);
    logic [31:0] x;
    x = 32'h1357_9BDF ^ (32'(beat) * 32'h9E37_79B9);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return {x[15:0] ^ 16'h5A5A, x[31:16], x[31:16] ^ 16'hA5A5, x[15:0]};
  endfunction

  always @(negedge clk) begin
    if (rst_n && phase != "scan") begin
      in_tvalid = (phase == "accumulate") && (beats_taken < BEATS);
      in_tdata  = beat_data(beats_taken);
      in_tuser  = 8'h00;
      in_tlast  = (beats_taken == BEATS - 1);
      thr_rvalid = (responses_sent < requests_taken) && (responses_sent < 64) &&
                   (response_due[responses_sent] == cycle);
      thr_rdata  = thr_rvalid ? TABLE_ENTRY : '0;
    end
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================
  int counted [MAX_GATES];
  int window_gate;
  int detect_gate;

  task automatic take_counts();
    for (int g = 0; g < gate_count; g++)
      counted[g] = gate_edges[g];
  endtask

  function automatic int edges_since(input int g);
    return gate_edges[g] - counted[g];
  endfunction

  task automatic find_gate(input string unit, output int found);
    found = -1;
    for (int g = 0; g < gate_count; g++) begin
      if (path_has(g, unit)) begin
        if (found >= 0)
          fail($sformatf("two clock gates in %s", unit));
        found = g;
      end
    end
    if (found < 0)
      fail($sformatf("no clock gate found in %s", unit));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_idle(input string when);
    phase = when;
    wait_cycles(SETTLE);
    take_counts();
    wait_cycles(IDLE_CYCLES);
    for (int g = 0; g < gate_count; g++) begin
      if (edges_since(g) != 0)
        fail($sformatf("%s passed %0d clock edges in %0d idle cycles", gate_path(g), edges_since(g),
                       IDLE_CYCLES));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  int window_at_arm;

  initial begin
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;

    // probes on the cells
    $display("%0d clock gates", gate_count);
    if (gate_count == 0 || gate_count > MAX_GATES) begin
      fail($sformatf("%0d clock gate probes, expected 1 to %0d", gate_count, MAX_GATES));
      stop_run();
    end
    find_gate("u_window", window_gate);
    find_gate("u_detect", detect_gate);
    if (errors != 0)
      stop_run();

    check_idle("idle after reset");

    // one profile, with the window and detector clocks stopped while it is accumulated
    phase = "arm";
    window_at_arm = gate_edges[window_gate];
    cfg_arm = 1'b1;
    @(negedge clk);
    cfg_arm = 1'b0;
    phase = "accumulate";
    wait (beats_taken >= 1);
    @(negedge clk);
    take_counts();
    wait (beats_taken >= BEATS);
    @(negedge clk);
    if (edges_since(window_gate) != 0)
      fail($sformatf("window clock gate passed %0d edges between the first and last of %0d beats",
                     edges_since(window_gate), BEATS));
    if (edges_since(detect_gate) != 0)
      fail($sformatf("detector clock gate passed %0d edges between the first and last of %0d beats",
                     edges_since(detect_gate), BEATS));

    phase = "window and detection";
    wait (summaries >= 1);
    @(negedge clk);
    if (requests_taken != 64)
      fail($sformatf("%0d table requests, expected 64", requests_taken));
    if (gate_edges[window_gate] - window_at_arm < BEATS)
      fail($sformatf("window clock gate passed only %0d edges in the occasion",
                     gate_edges[window_gate] - window_at_arm));

    check_idle("idle between occasions");

    // scan: every gate passes the clock while scan_en is high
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
