// ----------------------------------------------------------------------------
// top_tb.sv  Self-checking testbench of the detector top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int          CASE_WORDS    = 16384;
  localparam int          MAX_OCCASIONS = 64;
  localparam int          GATE_LIMIT    = 2;
  localparam logic [31:0] ID_VALUE      = 32'h5052_201A;
  localparam logic [31:0] CFG_MASK      = 32'h007F_FF3F;
  localparam logic [31:0] TABLE_MASK    = 32'h0FFF_FFFF;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;

  localparam int KIND_NORMAL      = 0;
  localparam int KIND_ABORT_EARLY = 1;
  localparam int KIND_ABORT_LATE  = 2;

  localparam int FAULT_EARLY    = 1;
  localparam int FAULT_MISS     = 2;
  localparam int FAULT_TAG      = 3;
  localparam int FAULT_SPLIT    = 4;
  localparam int FAULT_TAG_MISS = 5;

  localparam int RPT_ALWAYS    = 0;
  localparam int RPT_HOLD      = 1;
  localparam int RPT_RANDOM    = 2;
  localparam int RPT_ALTERNATE = 3;
  localparam int RPT_THIRD     = 4;
  localparam int RPT_BURST     = 5;

  localparam int REPORT_LIMIT  = 5000;
  localparam int SETTLE_LIMIT  = 20000;
  localparam int DRAIN_WORDS   = 63;

  // pclk edges after rst_n falls or rises, the first edge after it counted as 1. A setup
  // phase sampled two or more edges before RESET_SERVE_EDGE ends with pslverr. Zero-delay
  // simulation resolves a synchronizer at its earlier edge, so the error edge is exact.
  localparam int RESET_ERROR_EDGE = 4;   // a transfer under way completes with pslverr
  localparam int RESET_SERVE_EDGE = 5;   // first setup phase that is served normally
  localparam int RESET_LOW_EDGES  = 10;  // rst_n low in reset_edges
  localparam int RESET_LOW_PCLK   = 5;   // shortest rst_n, in pclk periods

  function automatic logic [11:0] addr_cfg(input int p);
    return 12'h020 + 12'(16 * p);
  endfunction

  function automatic logic [11:0] addr_count(input int p);
    return 12'h024 + 12'(16 * p);
  endfunction

  function automatic logic [11:0] addr_last(input int p);
    return 12'h028 + 12'(16 * p);
  endfunction

  function automatic logic [11:0] addr_table(input int s);
    return 12'h400 + 12'(4 * s);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks, resets and pins
  // --------------------------------------------------------------------------
  real  clk_period  = 1.0;
  real  pclk_period = 5.0;
  real  pclk_phase  = 0.37;
  real  clk_drive   = 0.2;
  real  pclk_drive  = 1.0;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  logic [63:0] smp_tdata  [4];
  logic [7:0]  smp_tuser  [4];
  logic        smp_tlast  [4];
  logic        smp_tvalid [4];
  logic        smp_tready [4];

  logic [63:0] rpt_tdata;
  logic [1:0]  rpt_tid;
  logic        rpt_tlast;
  logic        rpt_tvalid;
  logic        rpt_tready = 1'b0;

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
    .smp0_tdata  (smp_tdata[0]),
    .smp0_tuser  (smp_tuser[0]),
    .smp0_tlast  (smp_tlast[0]),
    .smp0_tvalid (smp_tvalid[0]),
    .smp0_tready (smp_tready[0]),
    .smp1_tdata  (smp_tdata[1]),
    .smp1_tuser  (smp_tuser[1]),
    .smp1_tlast  (smp_tlast[1]),
    .smp1_tvalid (smp_tvalid[1]),
    .smp1_tready (smp_tready[1]),
    .smp2_tdata  (smp_tdata[2]),
    .smp2_tuser  (smp_tuser[2]),
    .smp2_tlast  (smp_tlast[2]),
    .smp2_tvalid (smp_tvalid[2]),
    .smp2_tready (smp_tready[2]),
    .smp3_tdata  (smp_tdata[3]),
    .smp3_tuser  (smp_tuser[3]),
    .smp3_tlast  (smp_tlast[3]),
    .smp3_tvalid (smp_tvalid[3]),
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

  // pclk runs at a fixed, non-integer phase against clk
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      pclk_period = 5.0 * clk_period;
    end
    clk_drive  = 0.2 * clk_period;
    pclk_drive = 0.2 * pclk_period;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // --------------------------------------------------------------------------
  // Result bookkeeping
  // --------------------------------------------------------------------------
  string test_name;
  string step_name = "start";
  int    errors    = 0;
  bit    checks_on = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t ps (%s): %s", $time, step_name, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------
  logic [63:0] case_mem [CASE_WORDS];
  int          case_occasions;
  int          case_tables;
  string       case_name;

  task automatic load_cases();
    string path;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = '0;
    end
    if (case_name == "") begin
      case_name = test_name;
    end
    path = $sformatf("tests/cases/top_%s.hex", case_name);
    $readmemh(path, case_mem);
    if (case_mem[0][63:48] != 16'h5052 || case_mem[0][47:32] != 16'd1) begin
      fail($sformatf("case file %s missing or of another format", path));
      finish_run();
    end
    case_tables    = int'(case_mem[0][31:16]);
    case_occasions = int'(case_mem[0][15:0]);
  endtask

  function automatic int occ_at(input int occ);
    return int'(case_mem[1 + occ][31:0]);
  endfunction

  function automatic logic [31:0] occ_cfg(input int occ);
    return case_mem[occ_at(occ)][31:0];
  endfunction

  function automatic int occ_dest(input int occ);
    return int'(case_mem[occ_at(occ)][33:32]);
  endfunction

  function automatic int occ_table(input int occ);
    return int'(case_mem[occ_at(occ)][35:34]);
  endfunction

  function automatic int occ_noise_shift(input int occ);
    return int'(case_mem[occ_at(occ)][39:36]);
  endfunction

  function automatic int occ_plants(input int occ);
    return int'(case_mem[occ_at(occ)][47:40]);
  endfunction

  function automatic int occ_words(input int occ);
    return int'(case_mem[occ_at(occ)][63:48]);
  endfunction

  function automatic logic [31:0] occ_seed(input int occ);
    return case_mem[occ_at(occ) + 1][31:0];
  endfunction

  function automatic int occ_fault(input int occ);
    return int'(case_mem[occ_at(occ) + 1][35:32]);
  endfunction

  function automatic int occ_fault_profile(input int occ);
    return int'(case_mem[occ_at(occ) + 1][41:36]);
  endfunction

  function automatic int occ_fault_value(input int occ);
    return int'(case_mem[occ_at(occ) + 1][51:42]);
  endfunction

  function automatic logic [5:0] occ_fault_tag(input int occ);
    return case_mem[occ_at(occ) + 1][57:52];
  endfunction

  function automatic logic [1:0] occ_abort_flags(input int occ);
    return case_mem[occ_at(occ) + 1][59:58];
  endfunction

  function automatic bit occ_abort_open(input int occ);
    return case_mem[occ_at(occ) + 1][60];
  endfunction

  function automatic logic [63:0] occ_plant(input int occ, input int j);
    return case_mem[occ_at(occ) + 2 + j];
  endfunction

  function automatic logic [43:0] occ_word(input int occ, input int j);
    return case_mem[occ_at(occ) + 2 + occ_plants(occ) + j][43:0];
  endfunction

  function automatic logic [43:0] occ_summary(input int occ);
    return occ_word(occ, occ_words(occ) - 1);
  endfunction

  function automatic int occ_antennas(input int occ);
    return int'(occ_cfg(occ)[3:0]) + 1;
  endfunction

  function automatic int occ_profiles(input int occ);
    return occ_antennas(occ) * (int'(occ_cfg(occ)[5:4]) + 1);
  endfunction

  function automatic logic [27:0] table_entry(input int t, input int s);
    return case_mem[1 + case_occasions + 64 * t + s][27:0];
  endfunction

  // --------------------------------------------------------------------------
  // Test signal
  // --------------------------------------------------------------------------
  function automatic logic [31:0] xs32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // {Q, I} of bin n in profile k, planted preamble added with saturation
  function automatic logic [31:0] bin_sample(input logic [31:0] seed, input int k, input int n, input int ns,
                                             input int ai, input int aq);
    logic [31:0]        x;
    logic signed [15:0] i;
    logic signed [15:0] q;
    x = seed ^ (32'(k) * 32'h9E37_79B9) ^ (32'(n) * 32'h85EB_CA6B);
    x = xs32(xs32(x));
    i = $signed(x[15:0]) >>> ns;
    q = $signed(x[31:16]) >>> ns;
    if (ai != 0 || aq != 0) begin
      i = sat16(int'(i) + ai);
      q = sat16(int'(q) + aq);
    end
    return {q, i};
  endfunction

  // --------------------------------------------------------------------------
  // Sample sources
  // --------------------------------------------------------------------------
  typedef struct {
    int occ;
    int first_profile;
    int last_profile;
    int stall_profile;
    int stall_beat;
  } job_t;

  job_t job_queue [4][$];

  bit   port_busy     [4];
  bit   port_flush    [4];
  bit   port_stalled  [4];
  bit   port_release  [4];
  int   port_gap      [4];
  int   port_accepted [4];
  int   port_waits    [4];
  int   gated_most    = 0;
  int   port_occ      [4];

  int   plant_i [4][1024];
  int   plant_q [4][1024];

  bit   occ_gate        [MAX_OCCASIONS];
  bit   occ_started     [MAX_OCCASIONS];
  bit   occ_sent        [MAX_OCCASIONS];
  bit   occ_done        [MAX_OCCASIONS];
  bit   occ_aborted     [MAX_OCCASIONS];
  int   occ_seen        [MAX_OCCASIONS];
  real  occ_first_time  [MAX_OCCASIONS];
  real  occ_summary_time[MAX_OCCASIONS];

  function automatic int profile_length(input int occ, input int k);
    if (k == occ_fault_profile(occ) && occ_fault(occ) == FAULT_EARLY) begin
      return occ_fault_value(occ) + 1;
    end
    if (k == occ_fault_profile(occ) && (occ_fault(occ) == FAULT_MISS || occ_fault(occ) == FAULT_SPLIT ||
                                        occ_fault(occ) == FAULT_TAG_MISS)) begin
      return 512 + occ_fault_value(occ);
    end
    return 512;
  endfunction

  function automatic logic [5:0] profile_tag(input int occ, input int k);
    if (k == occ_fault_profile(occ) && (occ_fault(occ) == FAULT_TAG || occ_fault(occ) == FAULT_TAG_MISS)) begin
      return occ_fault_tag(occ);
    end
    return {2'(k / occ_antennas(occ)), 4'(k % occ_antennas(occ))};
  endfunction

  // A split profile changes its tag after beat 0, and its extra beats take the tag of beat 0 again.
  function automatic logic [5:0] beat_tag(input int occ, input int k, input int b);
    if (k == occ_fault_profile(occ) && occ_fault(occ) == FAULT_SPLIT && b > 0 && b < 512) begin
      return occ_fault_tag(occ);
    end
    return profile_tag(occ, k);
  endfunction

  function automatic bit profile_last(input int occ, input int k, input int b);
    if (k == occ_fault_profile(occ) && (occ_fault(occ) == FAULT_MISS || occ_fault(occ) == FAULT_SPLIT ||
                                        occ_fault(occ) == FAULT_TAG_MISS)) begin
      return occ_fault_value(occ) != 0 && b == 511 + occ_fault_value(occ);
    end
    return b == profile_length(occ, k) - 1;
  endfunction

  task automatic load_plants(input int p, input int occ);
    logic [63:0] plant;
    for (int n = 0; n < 1024; n++) begin
      plant_i[p][n] = 0;
      plant_q[p][n] = 0;
    end
    for (int j = 0; j < occ_plants(occ); j++) begin
      plant = occ_plant(occ, j);
      plant_i[p][plant[41:32]] += int'($signed(plant[15:0]));
      plant_q[p][plant[41:32]] += int'($signed(plant[31:16]));
    end
  endtask

  function automatic logic [31:0] port_bin(input int p, input int occ, input int k, input int n);
    if (n < 1024) begin
      return bin_sample(occ_seed(occ), k, n, occ_noise_shift(occ), plant_i[p][n], plant_q[p][n]);
    end
    return bin_sample(occ_seed(occ), k, n, occ_noise_shift(occ), 0, 0);
  endfunction

  task automatic idle_port(input int p);
    smp_tvalid[p] = 1'b0;
    smp_tlast[p]  = 1'($urandom);
    smp_tuser[p]  = 8'($urandom);
    smp_tdata[p]  = {$urandom, $urandom};
  endtask

  // Entered and left right after a rising clk edge; inputs change clk_drive later.
  task automatic send_job(input int p, input job_t job);
    int  occ;
    int  k;
    int  b;
    int  last;
    int  length;
    bit  shown;
    bit  stalling;
    occ    = job.occ;
    last   = (job.last_profile < 0) ? occ_profiles(occ) - 1 : job.last_profile;
    k      = job.first_profile;
    b      = 0;
    length = profile_length(occ, k);
    shown  = 1'b0;
    stalling = 1'b0;
    port_occ[p]      = occ;
    port_accepted[p] = 0;
    port_waits[p]    = 0;
    load_plants(p, occ);
    forever begin
      #(clk_drive);
      if (port_flush[p]) begin
        idle_port(p);
        return;
      end
      if (stalling && port_release[p]) begin
        stalling        = 1'b0;
        port_stalled[p] = 1'b0;
        port_release[p] = 1'b0;
      end
      if (!shown) begin
        if (stalling || (port_gap[p] > 0 && $urandom_range(99) < port_gap[p])) begin
          idle_port(p);
        end else begin
          smp_tvalid[p] = 1'b1;
          smp_tdata[p]  = {port_bin(p, occ, k, 2 * b + 1), port_bin(p, occ, k, 2 * b)};
          smp_tuser[p]  = {2'(occ_dest(occ)), beat_tag(occ, k, b)};
          smp_tlast[p]  = profile_last(occ, k, b);
          shown         = 1'b1;
        end
      end
      @(posedge clk);
      if (shown && !smp_tready[p] && port_accepted[p] != 0) begin
        port_waits[p]++;
      end
      if (shown && smp_tready[p]) begin
        shown = 1'b0;
        port_accepted[p]++;
        if (!occ_started[occ]) begin
          occ_started[occ]    = 1'b1;
          occ_first_time[occ] = $realtime;
        end
        if (occ_gate[occ] && port_accepted[p] > gated_most) begin
          gated_most = port_accepted[p];
        end
        if (occ_gate[occ] && port_accepted[p] > GATE_LIMIT) begin
          fail($sformatf("port %0d took %0d beats of occasion %0d while partition %0d was not armed or was held",
                         p, port_accepted[p], occ, occ_dest(occ)));
          occ_gate[occ] = 1'b0;
        end
        if (k == job.stall_profile && b == job.stall_beat) begin
          stalling        = 1'b1;
          port_stalled[p] = 1'b1;
        end
        b++;
        if (b == length) begin
          k++;
          b = 0;
          if (k > last) begin
            occ_sent[occ] = 1'b1;
            return;
          end
          length = profile_length(occ, k);
        end
      end
    end
  endtask

  task automatic drive_port(input int p);
    job_t job;
    @(posedge clk);
    forever begin
      if (job_queue[p].size() != 0 && !port_flush[p]) begin
        job          = job_queue[p].pop_front();
        port_busy[p] = 1'b1;
        send_job(p, job);
      end else begin
        port_busy[p] = 1'b0;
        #(clk_drive);
        idle_port(p);
        @(posedge clk);
      end
    end
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      idle_port(p);
    end
    fork
      drive_port(0);
      drive_port(1);
      drive_port(2);
      drive_port(3);
    join_none
  end

  task automatic submit(input int p, input int occ, input bit gated = 1'b0, input int stall_profile = -1,
                        input int stall_beat = -1, input int first_profile = 0, input int last_profile = -1);
    job_t job;
    job.occ           = occ;
    job.first_profile = first_profile;
    job.last_profile  = last_profile;
    job.stall_profile = stall_profile;
    job.stall_beat    = stall_beat;
    occ_gate[occ]     = gated;
    job_queue[p].push_back(job);
  endtask

  task automatic flush_ports();
    for (int p = 0; p < 4; p++) begin
      port_flush[p] = 1'b1;
      job_queue[p].delete();
    end
    @(posedge clk);
    @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      port_flush[p]   = 1'b0;
      port_stalled[p] = 1'b0;
      port_release[p] = 1'b0;
    end
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++) begin
      if (port_busy[p] || job_queue[p].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------
  int          expected_count [4];
  logic [31:0] expected_last  [4];
  int          frame_min      [4];
  int          frame_max      [4];
  logic [11:0] expected_irq_status;
  logic [11:0] expected_irq_enable;

  task automatic reset_register_model();
    for (int p = 0; p < 4; p++) begin
      expected_count[p] = 0;
      expected_last[p]  = '0;
      frame_min[p] = 0;
      frame_max[p] = 0;
    end
    expected_irq_status = '0;
    expected_irq_enable = '0;
  endtask

  task automatic add_frame_errors(input int p, input int low, input int high);
    frame_min[p] += low;
    frame_max[p] += high;
    if (low > 0) begin
      expected_irq_status[4 + p] = 1'b1;
    end
  endtask

  // Each framing event counts once, whether the port's framer or the partition's saw it first.
  task automatic add_fault_errors(input int occ);
    if (occ_fault(occ) == FAULT_TAG_MISS) begin
      add_frame_errors(occ_dest(occ), 2, 2);
    end else if (occ_fault(occ) != 0) begin
      add_frame_errors(occ_dest(occ), 1, 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Report stream
  // --------------------------------------------------------------------------
  typedef struct {
    int          occ;
    int          kind;
    logic [5:0]  flags;
  } expect_t;

  expect_t     expect_queue [4][$];
  int          word_index [4];
  int          rpt_mode    = RPT_ALWAYS;
  int          rpt_percent = 50;
  int          rpt_phase   = 0;
  int          rpt_words   = 0;
  bit          rpt_stalled = 1'b0;
  logic [63:0] rpt_held_data;
  logic [1:0]  rpt_held_tid;
  logic        rpt_held_last;
  real         last_clk_rise  = 0.0;
  real         last_pclk_rise = 0.0;

  task automatic expect_occasion(input int p, input int occ, input int kind = KIND_NORMAL,
                                 input logic [5:0] flags = 6'd0);
    expect_t entry;
    if (occ_dest(occ) != p) begin
      fail($sformatf("bench: occasion %0d is for partition %0d, not %0d", occ, occ_dest(occ), p));
    end
    entry.occ   = occ;
    entry.kind  = kind;
    entry.flags = flags;
    occ_done[occ]    = 1'b0;
    occ_aborted[occ] = 1'b0;
    occ_seen[occ]    = 0;
    expect_queue[p].push_back(entry);
    if (kind == KIND_NORMAL) begin
      add_fault_errors(occ);
    end
  endtask

  function automatic bit reports_done();
    for (int p = 0; p < 4; p++) begin
      if (expect_queue[p].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic take_report(input logic [1:0] tid, input logic [43:0] word);
    expect_t     entry;
    int          count;
    int          position;
    bit          finished;
    logic [43:0] summary;
    logic [43:0] wanted;
    if (expect_queue[tid].size() == 0) begin
      fail($sformatf("unexpected report word %011h on TID %0d", word, tid));
      return;
    end
    entry    = expect_queue[tid][0];
    count    = occ_words(entry.occ);
    summary  = occ_summary(entry.occ);
    position = word_index[tid];
    finished = (word[43:41] == 3'b111);
    occ_seen[entry.occ]++;
    case (entry.kind)
      KIND_ABORT_EARLY: begin
        wanted = {3'b111, 7'd0, entry.flags | {occ_abort_flags(entry.occ), 4'b0001}, 28'd0};
        if (occ_abort_open(entry.occ) && word[33] === 1'b1) begin
          wanted[33] = 1'b1;
        end
        if (word !== wanted) begin
          fail($sformatf("TID %0d occasion %0d (aborted): got %011h, expected %011h", tid, entry.occ, word, wanted));
        end
        finished = 1'b1;
      end
      KIND_ABORT_LATE: begin
        if (finished) begin
          wanted = {3'b111, 7'(position), summary[33:28] | 6'd1, summary[27:0]};
          if (position == 0 && word[27:0] == 28'd0) begin
            wanted[27:0] = 28'd0;
          end
          if (word === summary && position == count - 1) begin
            occ_aborted[entry.occ] = 1'b0;
          end else if (word !== wanted) begin
            fail($sformatf("TID %0d occasion %0d (aborted in detection): summary %011h, expected %011h",
                           tid, entry.occ, word, wanted));
          end else begin
            occ_aborted[entry.occ] = 1'b1;
          end
        end else if (position >= count - 1 || word !== occ_word(entry.occ, position)) begin
          fail($sformatf("TID %0d occasion %0d word %0d: got %011h, expected %011h", tid, entry.occ, position,
                         word, occ_word(entry.occ, position < count ? position : count - 1)));
        end
      end
      default: begin
        wanted = occ_word(entry.occ, position < count ? position : count - 1);
        if (position >= count || word !== wanted) begin
          fail($sformatf("TID %0d occasion %0d word %0d: got %011h, expected %011h", tid, entry.occ, position,
                         word, wanted));
        end
      end
    endcase
    word_index[tid]++;
    if (finished) begin
      void'(expect_queue[tid].pop_front());
      word_index[tid]             = 0;
      occ_done[entry.occ]         = 1'b1;
      occ_summary_time[entry.occ] = $realtime;
      expected_count[tid]++;
      expected_last[tid]          = {18'd0, word[33:28], 1'b0, word[40:34]};
      expected_irq_status[tid]    = 1'b1;
      if (word[33:32] != 2'b00) begin
        expected_irq_status[8 + tid] = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    if (checks_on) begin
      if (rpt_stalled) begin
        if (!rpt_tvalid || rpt_tdata !== rpt_held_data || rpt_tid !== rpt_held_tid || rpt_tlast !== rpt_held_last)
        begin
          if (rst_n) begin
            fail($sformatf("report stream changed while stalled: valid %0b data %016h tid %0d last %0b",
                           rpt_tvalid, rpt_tdata, rpt_tid, rpt_tlast));
          end
        end
      end
      if (rpt_tvalid && rpt_tready) begin
        rpt_words++;
        if (rpt_tdata[63:46] != 18'd0) begin
          fail($sformatf("rpt_tdata[63:46] not zero: %016h", rpt_tdata));
        end
        if (rpt_tdata[45:44] != rpt_tid) begin
          fail($sformatf("rpt_tdata partition %0d differs from rpt_tid %0d", rpt_tdata[45:44], rpt_tid));
        end
        if (rpt_tlast != (rpt_tdata[43:41] == 3'b111)) begin
          fail($sformatf("rpt_tlast %0b on word %011h", rpt_tlast, rpt_tdata[43:0]));
        end
        take_report(rpt_tid, rpt_tdata[43:0]);
      end
    end
    rpt_stalled   = checks_on && rst_n && rpt_tvalid && !rpt_tready;
    rpt_held_data = rpt_tdata;
    rpt_held_tid  = rpt_tid;
    rpt_held_last = rpt_tlast;
  end

  always @(posedge clk) begin
    #(clk_drive);
    rpt_phase++;
    case (rpt_mode)
      RPT_ALWAYS:    rpt_tready = 1'b1;
      RPT_HOLD:      rpt_tready = 1'b0;
      RPT_RANDOM:    rpt_tready = ($urandom_range(99) < rpt_percent);
      RPT_ALTERNATE: rpt_tready = rpt_phase[0];
      RPT_THIRD:     rpt_tready = (rpt_phase % 3 == 0);
      RPT_BURST:     rpt_tready = (rpt_phase % 23 > 17);
      default:       rpt_tready = 1'b1;
    endcase
  end

  // Words that a full merger still holds for certain while fifo_drain drains it
  int drain_left  = 0;
  int drain_gaps  = 0;
  int drain_first = 0;

  always @(posedge clk) begin
    if (checks_on && drain_left > 0 && rpt_tready) begin
      if (rpt_tvalid) begin
        drain_left--;
      end else begin
        if (drain_gaps == 0) begin
          drain_first = DRAIN_WORDS - drain_left;
        end
        drain_gaps++;
      end
    end
  end

  // Pin outputs come from flops: they move only on their own clock's rising edge.
  always @(rpt_tvalid or rpt_tdata or rpt_tid or rpt_tlast or smp_tready[0] or smp_tready[1] or smp_tready[2]
           or smp_tready[3]) begin
    if (checks_on && $realtime != last_clk_rise) begin
      fail("a clk-domain output changed between clock edges");
    end
  end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  always @(irq) begin
    if (checks_on && $realtime != last_pclk_rise) begin
      fail("irq changed between pclk edges");
    end
  end

  // --------------------------------------------------------------------------
  // APB reset window
  // --------------------------------------------------------------------------
  int apb_low_edges   = 0;
  int apb_high_edges  = 0;
  int irq_reset_looks = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else if (apb_low_edges > 0) begin
      apb_high_edges++;
      if (apb_high_edges >= 3) begin
        apb_low_edges = 0;
      end
    end
  end

  // irq comes from a pclk flop, so it may keep its value up to the first pclk
  // edge after presetn falls. From then on it must be 0 until the third edge
  // after presetn rises, the earliest edge at which the APB side runs again.
  // Sampling at the falling edge sees every value that irq can take.
  always @(negedge pclk) begin
    if (checks_on && apb_low_edges > 0 && (!presetn || apb_high_edges < 3)) begin
      irq_reset_looks++;
      if (irq !== 1'b0) begin
        fail($sformatf("irq %0b while the APB side is in reset (%0d pclk edges with presetn low, %0d since it rose)",
                       irq, apb_low_edges, apb_high_edges));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core reset window
  // --------------------------------------------------------------------------
  int core_low_edges  = 0;
  int core_high_edges = 0;

  // From the fourth edge of rst_n low to the second edge after its release nothing may move.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges > 2) begin
        core_low_edges = 0;
      end
    end
    if (checks_on && core_low_edges >= 4) begin
      for (int p = 0; p < 4; p++) begin
        if (smp_tready[p] !== 1'b0) begin
          fail($sformatf("smp%0d_tready high while the core is in reset", p));
        end
      end
      if (rpt_tvalid !== 1'b0) begin
        fail("rpt_tvalid high while the core is in reset");
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  bit apb_lock    = 1'b0;
  bit apb_abandon = 1'b0;
  int apb_count   = 0;

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = 12'($urandom);
    pwrite  = 1'($urandom);
    pwdata  = $urandom;
  endtask

  // One transfer; done = 0 when presetn cut it off.
  // immediate puts the setup phase in the current pclk cycle instead of the next one.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit done,
                              output int access_cycles, input bit immediate = 1'b0);
    while (apb_lock) begin
      @(posedge pclk);
    end
    apb_lock      = 1'b1;
    done          = 1'b0;
    slverr        = 1'b0;
    rdata         = '0;
    access_cycles = 0;
    if (!immediate) begin
      @(posedge pclk);
      #(pclk_drive);
    end
    if (!apb_abandon) begin
      psel    = 1'b1;
      penable = 1'b0;
      paddr   = address;
      pwrite  = write;
      pwdata  = write ? data : $urandom;
      @(posedge pclk);
      #(pclk_drive);
      if (!apb_abandon) begin
        penable = 1'b1;
        forever begin
          @(posedge pclk);
          access_cycles++;
          if (apb_abandon) begin
            break;
          end
          if (pready === 1'b1) begin
            rdata  = prdata;
            slverr = pslverr;
            done   = 1'b1;
            break;
          end
          if (access_cycles > 300) begin
            fail($sformatf("APB transfer to %03h never completed", address));
            break;
          end
        end
        #(pclk_drive);
      end
    end
    if (!apb_abandon) begin
      apb_idle();
    end
    apb_count++;
    apb_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          cycles;
    apb_transfer(1'b1, address, data, rdata, slverr, done, cycles);
    if (!done || slverr) begin
      fail($sformatf("APB write %03h = %08h: done %0b pslverr %0b", address, data, done, slverr));
    end
    if (address == ADDR_IRQ_ENABLE) begin
      expected_irq_enable = data[11:0];
    end
    if (address == ADDR_IRQ_STATUS) begin
      expected_irq_status = expected_irq_status & ~data[11:0];
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit done;
    int cycles;
    apb_transfer(1'b0, address, 32'd0, data, slverr, done, cycles);
    if (!done || slverr) begin
      fail($sformatf("APB read %03h: done %0b pslverr %0b", address, done, slverr));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s (%03h): read %08h, expected %08h", what, address, data, wanted));
    end
  endtask

  task automatic arm(input logic [3:0] mask);
    reg_write(ADDR_CONTROL, {28'd0, mask});
  endtask

  task automatic abort(input logic [3:0] mask);
    reg_write(ADDR_CONTROL, {24'd0, mask, 4'd0});
  endtask

  task automatic load_table(input int t);
    for (int s = 0; s < 64; s++) begin
      reg_write(addr_table(s), {4'($urandom), table_entry(t, s)});
    end
  endtask

  task automatic configure(input int occ);
    reg_write(addr_cfg(occ_dest(occ)), occ_cfg(occ));
  endtask

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_done(input int occ);
    while (!occ_done[occ]) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_sent(input int occ);
    while (!occ_sent[occ]) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_quiet();
    while (!ports_idle() || !reports_done()) begin
      @(posedge clk);
    end
    wait_clk(60);
  endtask

  // Bounded waits, so that a test that loses an occasion reports it and goes on
  task automatic wait_done_within(input int occ, input int cycles, output bit done);
    int count;
    count = 0;
    while (!occ_done[occ] && count < cycles) begin
      @(posedge clk);
      count++;
    end
    done = occ_done[occ];
  endtask

  task automatic wait_reported(input int occ, output bit reported);
    int count;
    count = 0;
    while (!occ_sent[occ] && count < 600 * occ_profiles(occ) + REPORT_LIMIT) begin
      @(posedge clk);
      count++;
    end
    reported = 1'b0;
    if (!occ_sent[occ]) begin
      fail($sformatf("occasion %0d for partition %0d: its beats were not all accepted within %0d cycles", occ,
                     occ_dest(occ), count));
      return;
    end
    wait_done_within(occ, REPORT_LIMIT, reported);
    if (!reported) begin
      fail($sformatf("occasion %0d for partition %0d: no summary word within %0d cycles of its last beat", occ,
                     occ_dest(occ), REPORT_LIMIT));
    end
  endtask

  task automatic settle();
    int count;
    count = 0;
    while ((!ports_idle() || !reports_done()) && count < SETTLE_LIMIT) begin
      @(posedge clk);
      count++;
    end
    wait_clk(60);
  endtask

  // An occasion record used again
  task automatic renew(input int occ);
    occ_started[occ] = 1'b0;
    occ_sent[occ]    = 1'b0;
    occ_done[occ]    = 1'b0;
    occ_aborted[occ] = 1'b0;
    occ_seen[occ]    = 0;
  endtask

  task automatic check_irq();
    logic wanted;
    wait_pclk(10);
    wanted = |(expected_irq_status & expected_irq_enable);
    if (irq !== wanted) begin
      fail($sformatf("irq %0b, expected %0b (status %03h enable %03h)", irq, wanted, expected_irq_status,
                     expected_irq_enable));
    end
  endtask

  // Counters, last summaries, interrupts and status at a quiet point
  task automatic check_registers();
    logic [31:0] data;
    reg_check(ADDR_STATUS, 32'd0, "STATUS when quiet");
    reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, "IRQ_STATUS");
    reg_check(ADDR_IRQ_ENABLE, {20'd0, expected_irq_enable}, "IRQ_ENABLE");
    for (int p = 0; p < 4; p++) begin
      reg_read(addr_count(p), data);
      if (data[15:0] != 16'(expected_count[p])) begin
        fail($sformatf("COUNT_%0d occasions %0d, expected %0d", p, data[15:0], expected_count[p]));
      end
      if (frame_max[p] != frame_min[p]) begin
        $display("note: COUNT_%0d framing errors %0d, accepted range %0d to %0d", p, data[31:16], frame_min[p],
                 frame_max[p]);
      end
      if (int'(data[31:16]) < frame_min[p] || int'(data[31:16]) > frame_max[p]) begin
        fail($sformatf("COUNT_%0d framing errors %0d, expected %0d to %0d", p, data[31:16], frame_min[p],
                       frame_max[p]));
      end
      reg_check(addr_last(p), expected_last[p], $sformatf("LAST_%0d", p));
    end
    check_irq();
  endtask

  task automatic reset_pins(input real length);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(length);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic start_run();
    apb_idle();
    reset_register_model();
    #(1.3);
    reset_pins(40.0);
    wait_clk(20);
    checks_on = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // workload: four partitions in lockstep at full rate
  // --------------------------------------------------------------------------
  task automatic test_workload();
    real         worst;
    int          cycles;
    load_table(0);
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion(p, p);
    end
    rpt_mode = RPT_ALWAYS;
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      submit(p, p);
    end

    wait_clk(4000);
    reg_check(ADDR_STATUS, 32'h0000_00FF, "STATUS in the accumulate phase");
    reg_check(addr_cfg(2), occ_cfg(2), "CFG_2 during the occasion");
    for (int p = 0; p < 4; p++) begin
      wait_sent(p);
      if (port_waits[p] > 16) begin
        fail($sformatf("port %0d waited %0d cycles during its occasion at full rate", p, port_waits[p]));
      end
    end
    $display("note: ports waited %0d, %0d, %0d, %0d cycles after their first beat", port_waits[0], port_waits[1],
             port_waits[2], port_waits[3]);

    wait_quiet();
    worst = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (occ_summary_time[p] - occ_first_time[p] > worst) begin
        worst = occ_summary_time[p] - occ_first_time[p];
      end
    end
    cycles = int'(worst / clk_period);
    $display("FIGURE occasion_cycles %0d", cycles);
    if (cycles > 35000) begin
      fail($sformatf("occasion_cycles %0d exceeds 35000", cycles));
    end
    if (rpt_words != occ_words(0) + occ_words(1) + occ_words(2) + occ_words(3)) begin
      fail($sformatf("%0d report words seen", rpt_words));
    end
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // contention: two ports for one partition, back-to-back occasions
  // --------------------------------------------------------------------------
  task automatic test_contention();
    load_table(0);
    port_gap[0] = 10;
    port_gap[1] = 5;
    port_gap[2] = 15;
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 60;

    configure(0);
    expect_occasion(2, 0);
    arm(4'b0100);
    submit(1, 0);
    submit(1, 2, 1'b1);

    configure(3);
    submit(2, 3, 1'b1);
    submit(3, 4, 1'b1);

    while (port_accepted[1] < 100 || !occ_started[3] || !occ_started[4]) begin
      @(posedge clk);
    end
    submit(0, 1, 1'b1);
    wait_clk(200);
    reg_check(ADDR_STATUS, 32'h0000_0044, "STATUS with port 1 holding partition 2");

    // ports 2 and 3 both wait for partition 0: the lower port wins
    occ_gate[3] = 1'b0;
    expect_occasion(0, 3);
    arm(4'b0001);

    // after the first occasion ports 0 and 1 both wait for partition 2
    wait_done(0);
    wait_clk(100);
    configure(1);
    occ_gate[1] = 1'b0;
    expect_occasion(2, 1);
    arm(4'b0100);

    wait_done(3);
    configure(4);
    occ_gate[4] = 1'b0;
    expect_occasion(0, 4);
    arm(4'b0001);

    wait_done(1);
    configure(2);
    occ_gate[2] = 1'b0;
    expect_occasion(2, 2);
    arm(4'b0100);

    wait_quiet();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // abort: held partition at beat 200, detection, window, armed, idle
  // --------------------------------------------------------------------------
  task automatic abort_held(input int p);
    int dest;
    dest = (p + 1) % 4;
    while (!port_stalled[p]) begin
      @(posedge clk);
    end
    abort(4'(1 << dest));
    if (p % 2 == 0) begin
      add_frame_errors(dest, 2, 2);
    end else begin
      add_frame_errors(dest, 1, 1);
    end
    port_release[p] = 1'b1;
    wait_done(p);
    reg_check(addr_last(dest), {18'd0, occ_abort_flags(p), 4'b0001, 8'd0}, $sformatf("LAST_%0d after an abort", dest));
    configure(4 + p);
    occ_gate[4 + p] = 1'b0;
    expect_occasion(dest, 4 + p);
    arm(4'(1 << dest));
    wait_done(4 + p);
  endtask

  task automatic test_abort();
    load_table(0);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 80;
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion((p + 1) % 4, p, KIND_ABORT_EARLY);
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      submit(p, p, 1'b0, p % 2, 200);
      submit(p, 4 + p, 1'b1);
    end
    fork
      abort_held(0);
      abort_held(1);
      abort_held(2);
      abort_held(3);
    join
    wait_quiet();
    check_registers();

    // abort in the detection phase
    rpt_mode = RPT_ALWAYS;
    configure(8);
    expect_occasion(1, 8, KIND_ABORT_LATE);
    arm(4'b0010);
    submit(0, 8);
    while (occ_seen[8] == 0) begin
      @(posedge clk);
    end
    abort(4'b0010);
    wait_done(8);
    if (!occ_aborted[8]) begin
      fail("the abort in the detection phase came after the summary word");
    end
    reg_check(addr_last(1), expected_last[1], "LAST_1 after an abort in the detection phase");
    $display("note: abort in the detection phase after %0d of %0d detection words", occ_seen[8] - 1,
             occ_words(8) - 1);
    configure(9);
    expect_occasion(1, 9);
    arm(4'b0010);
    submit(0, 9);

    // abort in the window pass
    configure(10);
    expect_occasion(3, 10, KIND_ABORT_EARLY);
    arm(4'b1000);
    submit(2, 10);
    wait_sent(10);
    abort(4'b1000);
    wait_quiet();

    // abort of an armed partition that no port holds
    configure(12);
    expect_occasion(2, 12, KIND_ABORT_EARLY);
    arm(4'b0100);
    wait_clk(100);
    reg_check(ADDR_STATUS, 32'h0000_0004, "STATUS of an armed partition");
    abort(4'b0100);
    wait_done(12);

    // abort of an idle partition, then arm and abort together
    abort(4'b1000);
    configure(11);
    submit(1, 11, 1'b1);
    while (!occ_started[11]) begin
      @(posedge clk);
    end
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    wait_clk(300);
    reg_check(ADDR_STATUS, 32'd0, "STATUS after arm and abort together");
    reg_check(ADDR_CONTROL, 32'd0, "CONTROL");
    occ_gate[11] = 1'b0;
    expect_occasion(0, 11);
    arm(4'b0001);
    wait_quiet();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // framing: early tlast, missing tlast, tag mismatch, tag change on every port
  // --------------------------------------------------------------------------
  task automatic follow_up(input int p, input int round);
    int bad;
    int good;
    bad  = 8 * round + p;
    good = bad + 4;
    wait_done(bad);
    reg_check(addr_last(3 - p), expected_last[3 - p], $sformatf("LAST_%0d after occasion %0d", 3 - p, bad));
    configure(good);
    occ_gate[good] = 1'b0;
    expect_occasion(3 - p, good);
    arm(4'(1 << (3 - p)));
    wait_done(good);
  endtask

  task automatic test_framing();
    load_table(0);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 70;
    for (int round = 0; round < case_occasions / 8; round++) begin
      for (int p = 0; p < 4; p++) begin
        port_gap[p] = (round % 2 == 1) ? 0 : 5 * p;
        configure(8 * round + p);
        expect_occasion(3 - p, 8 * round + p);
      end
      arm(4'hF);
      for (int p = 0; p < 4; p++) begin
        submit(p, 8 * round + p);
        submit(p, 8 * round + 4 + p, 1'b1);
      end
      fork
        follow_up(0, round);
        follow_up(1, round);
        follow_up(2, round);
        follow_up(3, round);
      join
      wait_quiet();
    end
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // tail_rearm: dropped tails of repetition 0 and antenna 0, then re-armed occasions
  // --------------------------------------------------------------------------
  // Each occasion after first is armed once the one before it has reported.
  task automatic rearm_after(input int port, input int first, input int last);
    int p;
    bit reported;
    p = occ_dest(first);
    for (int occ = first + 1; occ <= last; occ++) begin
      configure(occ);
      expect_occasion(p, occ);
      arm(4'(1 << p));
      submit(port, occ);
      wait_reported(occ, reported);
      if (!reported) begin
        return;
      end
    end
  endtask

  // An arm copies CFG_p, so a partition armed a round ahead of its occasion
  // gets that occasion's CFG_p first. The search starts at occasion first.
  task automatic arm_next(input logic [3:0] mask, input int first);
    logic [3:0] left;
    left = mask;
    for (int occ = first; occ < case_occasions && left != 0; occ++) begin
      if (left[occ_dest(occ)]) begin
        configure(occ);
        left[occ_dest(occ)] = 1'b0;
      end
    end
    arm(mask);
  endtask

  // Round of two occasions on a pair of ports, each granted its own partition
  // while the two partitions that the round does not name stay armed. Each
  // tail names a partition that is not armed, so the port must drop it, or go
  // on with its abort discard, whatever the state of the other partitions.
  localparam int NEIGHBOUR_FIRST  = 7;
  localparam int NEIGHBOUR_ROUNDS = 8;

  task automatic neighbour_round(input int round, output bit passed);
    int          port [2];
    int          occ [2];
    int          count;
    bit          aborting;
    logic [3:0]  granted;
    logic [3:0]  others;
    logic [31:0] status;
    aborting = round >= NEIGHBOUR_ROUNDS / 2;
    granted  = '0;
    for (int j = 0; j < 2; j++) begin
      port[j] = 2 * (round % 2) + j;
      occ[j]  = NEIGHBOUR_FIRST + 2 * round + j;
      granted[occ_dest(occ[j])] = 1'b1;
    end
    others = ~granted;
    if (aborting) begin
      step_name = $sformatf("abort before a tail, ports %0d and %0d, partitions %04b armed", port[0], port[1], others);
    end else begin
      step_name = $sformatf("tail after one profile, ports %0d and %0d, partitions %04b armed", port[0], port[1],
                            others);
    end

    // partitions of the round before are armed again once they have reported
    for (int j = 0; j < 2 && round > 0; j++) begin
      wait_done_within(occ[j] - 2, REPORT_LIMIT, passed);
      if (!passed) begin
        fail($sformatf("occasion %0d for partition %0d: no summary word", occ[j] - 2, occ_dest(occ[j] - 2)));
        return;
      end
    end
    arm_next((round == 0) ? 4'hF : others, occ[0]);

    for (int j = 0; j < 2; j++) begin
      if (aborting) begin
        expect_occasion(occ_dest(occ[j]), occ[j], KIND_ABORT_EARLY, 6'b000100);
        submit(port[j], occ[j], 1'b0, 0, 511);
      end else begin
        expect_occasion(occ_dest(occ[j]), occ[j]);
        submit(port[j], occ[j]);
      end
    end

    // abort both partitions after the last beat of profile 0
    if (aborting) begin
      while (!port_stalled[port[0]] || !port_stalled[port[1]]) begin
        @(posedge clk);
      end
      abort(granted);
      for (int j = 0; j < 2; j++) begin
        add_frame_errors(occ_dest(occ[j]), 2, 2);
        port_release[port[j]] = 1'b1;
      end
    end

    // tails dropped or discarded at one beat a cycle
    passed = 1'b1;
    for (int j = 0; j < 2; j++) begin
      count = 0;
      while (!occ_sent[occ[j]] && count < 600 * occ_profiles(occ[j])) begin
        @(posedge clk);
        count++;
      end
      if (!occ_sent[occ[j]] && aborting) begin
        fail($sformatf("port %0d ended its abort discard at the tail of occasion %0d: partition %0d not armed, %04b armed",
                       port[j], occ[j], occ_dest(occ[j]), others));
      end else if (!occ_sent[occ[j]]) begin
        fail($sformatf("port %0d took the tail of occasion %0d as a profile start: partition %0d not armed, %04b armed",
                       port[j], occ[j], occ_dest(occ[j]), others));
      end
      passed &= occ_sent[occ[j]];
    end
    reg_read(ADDR_STATUS, status);
    if ((status[3:0] & others) != others || status[7:4] != 4'd0) begin
      fail($sformatf("STATUS %08h after the tails, expected partitions %04b still armed and none held", status,
                     others));
      passed = 1'b0;
    end
  endtask

  task automatic test_tail_rearm();
    bit         reported;
    int         last;
    logic [3:0] mask;
    load_table(0);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 80;

    // one profile without tlast
    step_name = "one profile without tlast";
    configure(0);
    expect_occasion(2, 0);
    arm(4'b0100);
    submit(0, 0);
    wait_reported(0, reported);
    if (reported) begin
      rearm_after(0, 0, 2);
    end

    // last of two profiles tagged 0, without tlast
    step_name = "last profile tagged 0 without tlast";
    configure(3);
    expect_occasion(1, 3);
    arm(4'b0010);
    submit(3, 3);
    wait_reported(3, reported);
    if (reported) begin
      rearm_after(3, 3, 4);
    end

    // abort discard that ends at the 512th beat of profile 0
    step_name = "abort discard ending without tlast";
    configure(5);
    expect_occasion(3, 5, KIND_ABORT_EARLY);
    arm(4'b1000);
    submit(1, 5, 1'b0, 0, 200, 0, 0);
    while (!port_stalled[1]) begin
      @(posedge clk);
    end
    abort(4'b1000);
    add_frame_errors(3, 1, 1);
    port_release[1] = 1'b1;
    wait_reported(5, reported);
    if (reported) begin
      rearm_after(1, 5, 6);
    end

    // tails while the other partitions are armed
    reported = 1'b1;
    for (int round = 0; round < NEIGHBOUR_ROUNDS && reported; round++) begin
      neighbour_round(round, reported);
    end

    // one occasion on each port for the partition of its last tail
    last = NEIGHBOUR_FIRST + 2 * NEIGHBOUR_ROUNDS;
    if (reported) begin
      step_name = "occasions after the tails";
      mask = '0;
      for (int occ = last - 2; occ < last; occ++) begin
        mask[occ_dest(occ)] = 1'b1;
        wait_done_within(occ, REPORT_LIMIT, reported);
        if (!reported) begin
          fail($sformatf("occasion %0d for partition %0d: no summary word", occ, occ_dest(occ)));
        end
      end
      arm_next(mask, last);
      for (int port = 0; port < 4; port++) begin
        expect_occasion(occ_dest(last + port), last + port);
        submit(port, last + port);
      end
      for (int port = 0; port < 4; port++) begin
        wait_reported(last + port, reported);
      end
    end

    step_name = "counts at the end";
    settle();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // abort_rearm: aborts of a held partition, each followed by a re-armed occasion
  // --------------------------------------------------------------------------
  localparam int SWEEP_LEAD = 30;

  // Partition 0 is armed for occasion 4, whose beats start SWEEP_LEAD + d
  // cycles later, and aborted by a write set up in pclk slot, with offset
  // 5 slot - d. Without a hold the occasion waits for the next arm. With one,
  // the port discards it and occasion 5 takes the next arm.
  task automatic abort_on_arrival(input int offset, output bit held);
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          slot;
    int          delay;
    int          count;
    int          frames;
    bit          done;
    real         anchor;
    slot  = (offset + 4) / 5;
    delay = 5 * slot - offset;
    step_name = $sformatf("abort at sweep offset %0d", offset);
    reg_read(addr_count(0), count_before);
    renew(4);
    configure(4);
    expect_occasion(0, 4, KIND_ABORT_EARLY);
    arm(4'b0001);
    anchor = last_pclk_rise;
    fork
      begin
        repeat (SWEEP_LEAD + delay) @(posedge clk);
        submit(0, 4);
      end
      begin
        while ($realtime < anchor + slot * pclk_period) begin
          @(posedge pclk);
        end
        abort(4'b0001);
      end
    join
    wait_done_within(4, REPORT_LIMIT, done);
    if (!done) begin
      fail("no summary word after the abort");
      held = 1'b0;
      return;
    end

    // a discarded occasion leaves the port at full rate
    count = 0;
    while (!occ_sent[4] && count < 600 * occ_profiles(4)) begin
      @(posedge clk);
      count++;
    end
    held = occ_sent[4];
    reg_read(addr_count(0), count_after);
    frames = int'(count_after[31:16]) - int'(count_before[31:16]);
    if (held) begin
      $display("note: sweep offset %0d (pclk slot %0d, beats %0d cycles late): occasion discarded, %0d framing errors",
               offset, slot, delay, frames);
    end else begin
      $display("note: sweep offset %0d (pclk slot %0d, beats %0d cycles late): occasion waiting, %0d framing errors",
               offset, slot, delay, frames);
    end
    if (held) begin
      add_frame_errors(0, occ_profiles(4), occ_profiles(4));
      if (frames != occ_profiles(4)) begin
        fail($sformatf("%0d framing errors for an abort of the held partition and the stray profiles after it, expected %0d",
                       frames, occ_profiles(4)));
      end
      renew(5);
      configure(5);
      expect_occasion(0, 5);
      arm(4'b0001);
      submit(0, 5);
      wait_reported(5, done);
    end else begin
      if (frames != 0) begin
        fail($sformatf("%0d framing errors for the abort of a partition that no port held, while its occasion waits",
                       frames));
      end
      expect_occasion(0, 4);
      arm(4'b0001);
      wait_reported(4, done);
    end
  endtask

  task automatic test_abort_rearm();
    bit reported;
    int first;
    int boundary;
    bit held;
    load_table(0);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 80;

    // abort between profile 0 and profile 1
    step_name = "abort between profiles";
    configure(0);
    expect_occasion(2, 0, KIND_ABORT_EARLY);
    arm(4'b0100);
    submit(1, 0, 1'b0, -1, -1, 0, 0);
    wait_sent(0);
    wait_clk(20);
    abort(4'b0100);
    add_frame_errors(2, 1, 1);
    wait_done_within(0, REPORT_LIMIT, reported);
    if (!reported) begin
      fail("no summary word after the abort between profiles");
    end
    configure(1);
    expect_occasion(2, 1);
    arm(4'b0100);
    submit(1, 1);
    wait_reported(1, reported);

    // abort right after a profile 0 without tlast, before its tail of 40 beats
    step_name = "abort before a missing-tlast tail";
    configure(2);
    expect_occasion(3, 2, KIND_ABORT_EARLY, 6'b000100);
    arm(4'b1000);
    submit(2, 2, 1'b0, 0, 511);
    while (!port_stalled[2]) begin
      @(posedge clk);
    end
    abort(4'b1000);
    add_frame_errors(3, 3, 3);
    port_release[2] = 1'b1;
    wait_reported(2, reported);
    if (reported) begin
      rearm_after(2, 2, 3);
    end

    // Abort against the arrival of an occasion, one pclk slot a step until
    // the abort finds the port holding the partition, then one clk cycle a
    // step across the last slot. The first abort that finds the hold comes
    // before the port has forwarded any beat.
    rpt_mode = RPT_ALWAYS;
    first = -1;
    for (int offset = 0; offset <= 60 && first < 0; offset += 5) begin
      abort_on_arrival(offset, held);
      if (held && offset == 0) begin
        fail("bench: the earliest abort of the sweep already found the port holding the partition");
      end
      if (held) begin
        first = offset;
      end
    end
    if (first < 0) begin
      fail("bench: no abort of the sweep found the port holding the partition");
    end else begin
      boundary = first;
      for (int offset = first - 4; offset < first; offset++) begin
        abort_on_arrival(offset, held);
        if (held && boundary == first) begin
          boundary = offset;
        end else if (!held && boundary != first) begin
          fail($sformatf("sweep offset %0d found no hold after offset %0d found one", offset, boundary));
        end
      end
      $display("note: the first abort that found the port holding partition 0 came at sweep offset %0d", boundary);
    end

    step_name = "counts at the end";
    settle();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // fifo: full report FIFO drained under random back-pressure
  // --------------------------------------------------------------------------
  task automatic test_fifo();
    int modes [3];
    modes[0] = RPT_RANDOM;
    modes[1] = RPT_ALTERNATE;
    modes[2] = RPT_BURST;
    load_table(0);
    for (int round = 0; round < 3; round++) begin
      rpt_mode = RPT_HOLD;
      for (int p = 0; p < 4; p++) begin
        configure(4 * round + p);
        expect_occasion((p + round) % 4, 4 * round + p);
      end
      arm(4'hF);
      for (int p = 0; p < 4; p++) begin
        submit(p, 4 * round + p);
      end
      for (int p = 0; p < 4; p++) begin
        wait_sent(4 * round + p);
      end
      wait_clk(2500);
      if (rpt_words != 0 && round == 0) begin
        fail("report words moved while rpt_tready was low");
      end
      reg_check(ADDR_STATUS, 32'h0000_000F, "STATUS with the report FIFO full");
      rpt_mode    = modes[round];
      rpt_percent = 35;
      if (round == 2) begin
        wait_clk(200);
        rpt_mode = RPT_THIRD;
      end
      wait_quiet();
    end
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // fifo_drain: a full merger drained at one word a cycle
  // --------------------------------------------------------------------------
  task automatic test_fifo_drain();
    int  words;
    int  count;
    real start;
    load_table(0);
    rpt_mode = RPT_HOLD;
    words    = 0;
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion(p, p);
      words += occ_words(p);
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      submit(p, p);
    end
    for (int p = 0; p < 4; p++) begin
      wait_sent(p);
    end

    // every partition stalls on the full FIFO
    step_name = "report FIFO full";
    wait_clk(2500);
    if (rpt_words != 0 || rpt_tvalid !== 1'b1) begin
      fail($sformatf("rpt_tvalid %0b with %0d words taken while rpt_tready was low", rpt_tvalid, rpt_words));
    end
    reg_check(ADDR_STATUS, 32'h0000_000F, "STATUS with the report FIFO full");

    // rpt_tready high from here on
    step_name   = "drain";
    drain_gaps  = 0;
    drain_first = 0;
    drain_left  = DRAIN_WORDS;
    rpt_mode    = RPT_ALWAYS;
    start       = $realtime;
    count       = 0;
    while (drain_left > 0 && count < 4 * DRAIN_WORDS) begin
      @(posedge clk);
      count++;
    end
    if (drain_gaps != 0) begin
      fail($sformatf("%0d cycles without a word while the first %0d words left the full merger, the first after %0d words",
                     drain_gaps, DRAIN_WORDS, drain_first));
    end
    drain_left = 0;
    count      = 0;
    while (!reports_done() && count < 20 * words) begin
      @(posedge clk);
      count++;
    end
    $display("note: %0d of %0d words left in %0d cycles after rpt_tready rose", rpt_words, words,
             int'(($realtime - start) / clk_period));
    if (rpt_words != words) begin
      fail($sformatf("%0d report words seen, expected %0d", rpt_words, words));
    end
    settle();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // regs: every register, shadow configuration, table under load
  // --------------------------------------------------------------------------
  task automatic check_unchanged(input logic [31:0] cfg_values [4], input logic [31:0] table_values [64],
                                 input logic [11:0] enable);
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_IRQ_ENABLE, {20'd0, enable}, "IRQ_ENABLE");
    reg_check(ADDR_STATUS, 32'd0, "STATUS");
    reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    for (int p = 0; p < 4; p++) begin
      reg_check(addr_cfg(p), cfg_values[p], $sformatf("CFG_%0d", p));
      reg_check(addr_count(p), 32'd0, $sformatf("COUNT_%0d", p));
      reg_check(addr_last(p), 32'd0, $sformatf("LAST_%0d", p));
    end
    for (int s = 0; s < 64; s++) begin
      reg_check(addr_table(s), table_values[s], $sformatf("TABLE[%0d]", s));
    end
  endtask

  task automatic test_regs();
    logic [31:0] cfg_values   [4];
    logic [31:0] table_values [64];
    logic [11:0] unmapped     [22];
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          cycles;
    bit          writing;

    // reset values
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CONTROL, 32'd0, "CONTROL");
    reg_check(ADDR_STATUS, 32'd0, "STATUS");
    reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    reg_check(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    for (int p = 0; p < 4; p++) begin
      reg_check(addr_cfg(p), 32'd0, $sformatf("CFG_%0d after reset", p));
      reg_check(addr_count(p), 32'd0, $sformatf("COUNT_%0d after reset", p));
      reg_check(addr_last(p), 32'd0, $sformatf("LAST_%0d after reset", p));
    end
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    for (int p = 0; p < 4; p++) begin
      reg_write(addr_count(p), 32'hFFFF_FFFF);
      reg_write(addr_last(p), 32'hFFFF_FFFF);
    end

    // read and write
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE all ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_005A);
    reg_check(ADDR_IRQ_ENABLE, 32'h0000_005A, "IRQ_ENABLE 5A");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_F6A5);
    reg_check(ADDR_IRQ_ENABLE, 32'h0000_06A5, "IRQ_ENABLE 6A5");
    for (int p = 0; p < 4; p++) begin
      reg_write(addr_cfg(p), 32'hFFFF_FFFF);
      reg_check(addr_cfg(p), CFG_MASK, $sformatf("CFG_%0d all ones", p));
    end
    for (int p = 0; p < 4; p++) begin
      cfg_values[p] = (32'h0015_A50C ^ (32'h0023_1111 * (p + 1))) & CFG_MASK;
      reg_write(addr_cfg(p), cfg_values[p] | ~CFG_MASK);
    end
    for (int p = 0; p < 4; p++) begin
      reg_check(addr_cfg(p), cfg_values[p], $sformatf("CFG_%0d pattern", p));
    end
    for (int s = 0; s < 64; s++) begin
      table_values[s] = {4'd0, xs32(32'hC0DE_0000 + 32'(s))[27:0]};
      if (s == 5) begin
        table_values[s] = 32'h0FFF_FFFF;
      end
      if (s == 6) begin
        table_values[s] = 32'h0000_0000;
      end
      reg_write(addr_table(s), table_values[s] | 32'hF000_0000);
    end
    for (int s = 0; s < 64; s++) begin
      reg_check(addr_table(s), table_values[s], $sformatf("TABLE[%0d]", s));
    end

    // back-to-back transfers with no idle cycle
    while (apb_lock) begin
      @(posedge pclk);
    end
    apb_lock = 1'b1;
    @(posedge pclk);
    #(pclk_drive);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = ADDR_IRQ_ENABLE;
    pwdata  = 32'h0000_00C3;
    @(posedge pclk);
    #(pclk_drive);
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    if (pslverr) begin
      fail("pslverr on a back-to-back write");
    end
    #(pclk_drive);
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = ADDR_IRQ_ENABLE;
    @(posedge pclk);
    #(pclk_drive);
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    if (pslverr || prdata !== 32'h0000_00C3) begin
      fail($sformatf("back-to-back read of IRQ_ENABLE: %08h pslverr %0b", prdata, pslverr));
    end
    #(pclk_drive);
    apb_idle();
    apb_lock = 1'b0;
    expected_irq_enable = 8'hC3;

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h064, 12'h0A0,
                 12'h120, 12'h220, 12'h210, 12'h3FC, 12'h500, 12'h504, 12'h600, 12'h800, 12'hC00, 12'hC20,
                 12'h810, 12'hFFC};
    foreach (unmapped[j]) begin
      apb_transfer(1'b1, unmapped[j], 32'hFFFF_FFFF, rdata, slverr, done, cycles);
      if (!done || slverr) begin
        fail($sformatf("write to unmapped %03h: pslverr %0b", unmapped[j], slverr));
      end
    end
    foreach (unmapped[j]) begin
      apb_transfer(1'b0, unmapped[j], 32'd0, rdata, slverr, done, cycles);
      if (!done || slverr || rdata !== 32'd0) begin
        fail($sformatf("read of unmapped %03h: %08h pslverr %0b", unmapped[j], rdata, slverr));
      end
    end
    check_unchanged(cfg_values, table_values, 12'h0C3);
    reg_write(ADDR_IRQ_ENABLE, 32'd0);

    // interrupt sources: four summaries and four stray profiles
    load_table(0);
    rpt_mode = RPT_RANDOM;
    rpt_percent = 50;
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion(p, p);
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      port_gap[p] = 7 * p;
      submit(p, p);
      submit(p, 4 + p, 1'b0, -1, -1, 1, 1);
      add_frame_errors(p, 1, 1);
    end
    wait_quiet();
    check_registers();
    if (expected_irq_status[7:0] != 8'hFF || expected_irq_status[11:8] == 4'h0) begin
      fail("bench: not every interrupt source was raised");
    end

    // each enable bit against its own status bit, each status bit cleared alone
    reg_write(ADDR_IRQ_STATUS, 32'd0);
    reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, "IRQ_STATUS after writing 0");
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'(1 << bit_index));
      check_irq();
      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_F000 | 32'(1 << bit_index));
      reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
      check_irq();
      reg_write(ADDR_IRQ_ENABLE, {20'd0, ~expected_irq_status});
      check_irq();
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0FFF);
    check_irq();

    // configuration is copied at arm only
    configure(8);
    arm(4'b0010);
    reg_write(addr_cfg(1), occ_cfg(9));
    reg_check(addr_cfg(1), occ_cfg(9), "CFG_1 shadow written during the occasion");
    expect_occasion(1, 8);
    submit(2, 8);
    while (port_accepted[2] < 300) begin
      @(posedge clk);
    end
    reg_check(ADDR_STATUS, 32'h0000_0022, "STATUS with port 2 holding partition 1");
    arm(4'b0010);
    wait_done(8);
    expect_occasion(1, 9);
    arm(4'b0010);
    submit(2, 9);
    wait_quiet();
    check_registers();

    // table rewritten while four partitions read it; only ignored bits change
    for (int p = 0; p < 4; p++) begin
      configure(10 + p);
      expect_occasion(p, 10 + p);
    end
    rpt_mode = RPT_ALWAYS;
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      port_gap[p] = 0;
      submit(p, 10 + p);
    end
    for (int p = 0; p < 4; p++) begin
      wait_sent(10 + p);
    end
    writing = 1'b1;
    while (writing) begin
      for (int s = 0; s < 64; s++) begin
        reg_write(addr_table(s), {4'd0, table_entry(1, s)});
      end
      writing = !reports_done();
    end
    wait_quiet();
    for (int s = 0; s < 64; s++) begin
      reg_check(addr_table(s), {4'd0, table_entry(1, s)}, $sformatf("TABLE[%0d] after the rewrite", s));
    end
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // overload: saturation flags, overload bits and their races
  // --------------------------------------------------------------------------
  localparam int OVERLOAD_PAIR   = 4;
  localparam int OVERLOAD_SWEEP  = 6;
  localparam int OVERLOAD_CLEAN  = 7;
  localparam int SWEEP_SLOTS     = 12;

  real         sweep_anchor;
  int          sweep_cycles [6];
  logic [31:0] sweep_rdata;

  // Arms partition 2 for the clipped occasion and starts its beats d cycles
  // after the arm, while the request runs at pclk edge slot of the arm. A read
  // leaves its data in sweep_rdata. With shadow set CFG_2 takes the clean
  // occasion's configuration after the arm.
  task automatic sweep_occasion(input int d, input int slot, input bit write, input logic [11:0] address,
                                input logic [31:0] data, input bit shadow, output int cycles);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          access;
    expect_occasion(2, OVERLOAD_SWEEP);
    arm(4'b0100);
    if (shadow) begin
      reg_write(addr_cfg(2), occ_cfg(OVERLOAD_CLEAN));
    end
    sweep_anchor = last_pclk_rise;
    fork
      begin
        repeat (d + 3) @(posedge clk);
        submit(2, OVERLOAD_SWEEP);
      end
      begin
        while ($realtime < sweep_anchor + slot * pclk_period) begin
          @(posedge pclk);
        end
        apb_transfer(write, address, data, rdata, slverr, done, access);
        if (!done || slverr) begin
          fail($sformatf("APB %s %03h in the sweep: done %0b pslverr %0b", write ? "write" : "read", address, done,
                         slverr));
        end
        sweep_rdata = rdata;
      end
    join
    wait_done(OVERLOAD_SWEEP);
    cycles = int'((occ_summary_time[OVERLOAD_SWEEP] - sweep_anchor) / clk_period);
    if (sweep_cycles[0] > 0 && cycles != sweep_cycles[0] + d) begin
      fail($sformatf("bench: summary word %0d cycles after the arm with its beats %0d cycles late, expected %0d",
                     cycles, d, sweep_cycles[0] + d));
    end
    wait_clk(60);
  endtask

  // One step of the clear against a read: the same occasion from the same state
  // with its beats d cycles late, once with a read and once with a clear of the
  // done and overload bits of partition 2 set up in pclk slot.
  task automatic clear_against_read(input int d, input int slot, output logic [11:0] read_status,
                                    output logic [11:0] clear_status);
    logic [31:0] data;
    int          cycles;

    // read
    sweep_occasion(d, slot, 1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, cycles);
    read_status = sweep_rdata[11:0];
    reg_check(ADDR_IRQ_STATUS, 32'h0000_0404, "IRQ_STATUS after the occasion with a read");
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);

    // clear
    sweep_occasion(d, slot, 1'b1, ADDR_IRQ_STATUS, 32'h0000_0404, 1'b0, cycles);
    reg_read(ADDR_IRQ_STATUS, data);
    clear_status = data[11:0];
    expected_irq_status[2]  = data[2];
    expected_irq_status[10] = data[10];
    check_irq();
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
  endtask

  // Start of the slot sweep for a delay: slots from there on move the write 5 cycles each.
  function automatic int first_slot(input int d, input int boundary [6], input int margin);
    if (d == 0) begin
      return (sweep_cycles[0] - margin) / 5;
    end
    return boundary[d - 1] - 1;
  endfunction

  task automatic test_overload();
    logic [31:0] data;
    int          boundary [6];
    int          cycles;
    int          slot;
    int          order [2];
    bit          kept;
    bit          taken;
    int          edge_slot;
    int          event_offset;
    logic [11:0] read_status;
    logic [11:0] clear_status;
    bit          seen_zero;
    bit          seen_one;

    // identity and the new register bits
    reg_check(ADDR_ID, ID_VALUE, "ID of release 1.1");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE all ones");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FA00);
    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0A00, "IRQ_ENABLE A00");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0500);
    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0500, "IRQ_ENABLE 500");
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset and a write of ones");

    // power only, energy only, neither, both
    step_name = "flag cases";
    load_table(0);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 60;
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion(p, p);
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      port_gap[p] = 3 * p;
      submit(p, p);
    end
    wait_quiet();
    check_registers();
    reg_check(ADDR_IRQ_STATUS, 32'h0000_0B0F, "IRQ_STATUS after the four flag cases");
    for (int p = 0; p < 4; p++) begin
      reg_read(addr_last(p), data);
      if (data[13:8] !== occ_summary(p)[33:28]) begin
        fail($sformatf("LAST_%0d flags %02h, expected %02h", p, data[13:8], occ_summary(p)[33:28]));
      end
    end

    // each overload bit against irq, then cleared alone
    for (int bit_index = 8; bit_index < 12; bit_index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'(1 << bit_index));
      check_irq();
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    check_irq();
    for (int bit_index = 8; bit_index < 12; bit_index++) begin
      reg_write(ADDR_IRQ_STATUS, 32'(1 << bit_index));
      reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
      check_irq();
    end
    reg_check(ADDR_IRQ_STATUS, 32'h0000_000F, "IRQ_STATUS with the overload bits cleared");
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0C00);

    // two equal occasions in step on partitions 2 and 3
    step_name = "two partitions";
    rpt_mode = RPT_ALWAYS;
    for (int p = 0; p < 4; p++) begin
      port_gap[p] = 0;
    end
    configure(OVERLOAD_PAIR);
    configure(OVERLOAD_PAIR + 1);
    expect_occasion(2, OVERLOAD_PAIR);
    expect_occasion(3, OVERLOAD_PAIR + 1);
    arm(4'b1100);
    submit(2, OVERLOAD_PAIR);
    submit(3, OVERLOAD_PAIR + 1);
    wait_quiet();
    cycles = int'((occ_summary_time[OVERLOAD_PAIR + 1] - occ_summary_time[OVERLOAD_PAIR]) / clk_period);
    $display("note: summary word of partition 3 left %0d cycles after that of partition 2", cycles);
    if (cycles != 1 && cycles != -1) begin
      fail($sformatf("bench: the summary words of partitions 2 and 3 left %0d cycles apart, not in step", cycles));
    end
    reg_check(ADDR_IRQ_STATUS, 32'h0000_0C0C, "IRQ_STATUS after two overloads in step");
    check_registers();
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0C0C);

    // Set and clear of bit 10 in one cycle. The beats start d cycles after the
    // arm while the clear keeps to the 5-cycle pclk grid, so over d = 0 to 5
    // the boundary moves by one slot exactly once, and one of the six delays
    // puts the clear in the event's own cycle.
    step_name = "overload set and cleared together";
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0400);
    configure(OVERLOAD_SWEEP);
    sweep_cycles[0] = 0;
    sweep_occasion(0, 0, 1'b1, ADDR_IRQ_STATUS, 32'h0000_0000, 1'b0, cycles);
    sweep_cycles[0] = cycles;
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
    $display("note: summary word %0d cycles after the arm", sweep_cycles[0]);
    for (int d = 0; d < 6; d++) begin
      boundary[d] = -1;
      for (slot = first_slot(d, boundary, 45); slot < first_slot(d, boundary, 45) + SWEEP_SLOTS; slot++) begin
        sweep_occasion(d, slot, 1'b1, ADDR_IRQ_STATUS, 32'h0000_0400, 1'b0, cycles);
        reg_read(ADDR_IRQ_STATUS, data);
        kept = data[10];
        if (data[2] !== 1'b1 || data[11] !== 1'b0 || data[9:8] !== 2'b00) begin
          fail($sformatf("IRQ_STATUS %08h after the sweep occasion, expected done 2 set", data));
        end
        if (slot == first_slot(d, boundary, 45) && !kept) begin
          fail($sformatf("bench: the first clear of delay %0d came after the event", d));
        end
        expected_irq_status[10] = kept;
        check_irq();
        reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
        if (!kept) begin
          boundary[d] = slot;
          break;
        end
      end
      $display("note: beats %0d cycles late, first clear after the overload event in pclk slot %0d", d, boundary[d]);
      if (boundary[d] < 0 || (d > 0 && boundary[d] != boundary[d - 1] && boundary[d] != boundary[d - 1] + 1)) begin
        fail($sformatf("clears against the overload event of delay %0d do not follow one order (slot %0d)", d,
                       boundary[d]));
      end
    end
    if (boundary[5] != boundary[0] + 1) begin
      fail($sformatf("bench: slots %0d to %0d, the sweep did not cross the 5-cycle grid", boundary[0], boundary[5]));
    end

    // Clear against a read of the same timing, one clk cycle a step. A read in
    // the event's own cycle still returns 0, so the clear must leave the bits
    // set exactly where its read returned 0; a clear that won over the event
    // would differ in that cycle alone. Step offset sets the transfer up in
    // pclk slot (offset + 4) / 5 with the beats 5 * slot - offset cycles late.
    step_name = "overload clear against a read";
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0404);
    configure(OVERLOAD_SWEEP);
    sweep_cycles[0] = 0;
    sweep_occasion(0, 0, 1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, cycles);
    sweep_cycles[0] = cycles;
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);

    // first slot whose read sees the event
    edge_slot = -1;
    for (slot = first_slot(0, boundary, 45); slot < first_slot(0, boundary, 45) + SWEEP_SLOTS; slot++) begin
      sweep_occasion(0, slot, 1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, cycles);
      reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
      if (sweep_rdata[10] === 1'b1) begin
        edge_slot = slot;
        break;
      end
    end
    if (edge_slot <= first_slot(0, boundary, 45)) begin
      fail($sformatf("bench: reads from pclk slot %0d on do not cross the overload event (slot %0d)",
                     first_slot(0, boundary, 45), edge_slot));
    end

    // The event's own cycle lies 1 to 5 steps before 5 * edge_slot, so the
    // window holds at least two steps before it and three after.
    seen_zero    = 1'b0;
    seen_one     = 1'b0;
    event_offset = -1;
    for (int offset = 5 * edge_slot - 7; edge_slot > 0 && offset <= 5 * edge_slot + 2; offset++) begin
      slot = (offset + 4) / 5;
      clear_against_read(5 * slot - offset, slot, read_status, clear_status);
      $display("note: step %0d (pclk slot %0d, beats %0d cycles late): read %03h, after the clear %03h", offset,
               slot, 5 * slot - offset, read_status, clear_status);
      if (read_status != 12'h000 && read_status != 12'h404) begin
        fail($sformatf("step %0d: read of IRQ_STATUS %03h during the occasion, expected 000 or 404", offset,
                       read_status));
      end
      if (clear_status != 12'h000 && clear_status != 12'h404) begin
        fail($sformatf("step %0d: IRQ_STATUS %03h after the clear, expected 000 or 404", offset, clear_status));
      end
      if ((read_status[10] === 1'b0) != (clear_status[10] === 1'b1)) begin
        fail($sformatf("step %0d: a read of the same timing returned overload %0b, the clear left it %0b", offset,
                       read_status[10], clear_status[10]));
      end
      if (read_status[10] === 1'b0) begin
        if (seen_one) begin
          fail($sformatf("step %0d: read overload 0 after a read of 1 at an earlier step", offset));
        end
        seen_zero    = 1'b1;
        event_offset = offset;
      end else begin
        seen_one = 1'b1;
      end
    end
    if (!seen_zero || !seen_one) begin
      fail($sformatf("bench: the steps did not cover both sides of the overload event (read 0 %0b, read 1 %0b)",
                     seen_zero, seen_one));
    end
    $display("note: overload event in the cycle of step %0d, the last whose read returned 0", event_offset);

    // Arm of partition 2 around the acceptance of its summary word. An arm that
    // is taken must clear the flags for the clean occasion that follows.
    step_name = "arm as the summary word is accepted";
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
    configure(OVERLOAD_SWEEP);
    sweep_cycles[0] = 0;
    sweep_occasion(0, 0, 1'b1, ADDR_CONTROL, 32'h0000_0000, 1'b1, cycles);
    sweep_cycles[0] = cycles;
    for (int d = 0; d < 6; d++) begin
      boundary[d] = -1;
      for (slot = first_slot(d, boundary, 50); slot < first_slot(d, boundary, 50) + SWEEP_SLOTS; slot++) begin
        configure(OVERLOAD_SWEEP);
        sweep_occasion(d, slot, 1'b1, ADDR_CONTROL, 32'h0000_0004, 1'b1, cycles);
        reg_read(ADDR_STATUS, data);
        taken = data[2];
        if (!taken) begin
          arm(4'b0100);
        end
        expect_occasion(2, OVERLOAD_CLEAN);
        submit(2, OVERLOAD_CLEAN);
        wait_done(OVERLOAD_CLEAN);
        reg_check(addr_last(2), {18'd0, occ_summary(OVERLOAD_CLEAN)[33:28], 1'b0, occ_summary(OVERLOAD_CLEAN)[40:34]},
                  "LAST_2 after the clean occasion");
        if (slot == first_slot(d, boundary, 50) && taken) begin
          fail($sformatf("bench: the first arm of delay %0d was taken", d));
        end
        if (taken) begin
          boundary[d] = slot;
          break;
        end
      end
      $display("note: beats %0d cycles late, first arm taken in pclk slot %0d", d, boundary[d]);
      if (boundary[d] < 0 || (d > 0 && boundary[d] != boundary[d - 1] && boundary[d] != boundary[d - 1] + 1)) begin
        fail($sformatf("arms around the summary word of delay %0d do not follow one order (slot %0d)", d,
                       boundary[d]));
      end
    end
    if (boundary[5] != boundary[0] + 1) begin
      fail($sformatf("bench: slots %0d to %0d, the arms did not cross the 5-cycle grid", boundary[0], boundary[5]));
    end
    wait_quiet();
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0FFF);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Reset helpers
  // --------------------------------------------------------------------------
  // Forget whatever the core held: queued reports, port traffic, register state.
  task automatic forget_core_state();
    for (int p = 0; p < 4; p++) begin
      expect_queue[p].delete();
      word_index[p] = 0;
    end
    reset_register_model();
  endtask

  // Words may still leave in the first edges after rst_n falls, so the model forgets them only later.
  task automatic pulse_resets(input bit core, input bit apb, input real length);
    real start;
    start = $realtime;
    if (apb) begin
      presetn     = 1'b0;
      apb_abandon = 1'b1;
      psel        = 1'b0;
      penable     = 1'b0;
    end
    if (core) begin
      rst_n = 1'b0;
      flush_ports();
      wait_clk(2);
      forget_core_state();
    end
    #(length - ($realtime - start));
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb) begin
      presetn     = 1'b1;
      apb_abandon = 1'b0;
    end
  endtask

  // A transfer that a reset may cut: a normal answer, or pslverr with zero read data.
  task automatic check_cut_read(input logic [31:0] data, input bit slverr, input bit done, input logic [31:0] wanted,
                                input string what);
    if (done && !slverr && data !== wanted) begin
      fail($sformatf("%s: read %08h, expected %08h", what, data, wanted));
    end
    if (done && slverr && data !== 32'd0) begin
      fail($sformatf("%s: read %08h with pslverr, expected 0", what, data));
    end
  endtask

  // First transfer right after a reset ends: pslverr with no effect, or a normal write.
  task automatic first_write_after_reset(input logic [11:0] value, input logic [11:0] previous, input bit core_only);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          cycles;
    apb_transfer(1'b1, ADDR_IRQ_ENABLE, {20'd0, value}, rdata, slverr, done, cycles, 1'b1);
    if (!done) begin
      fail("first transfer after a reset did not complete");
    end
    if (slverr && !core_only) begin
      fail("pslverr on the first transfer after presetn alone");
    end
    expected_irq_enable = slverr ? previous : value;
    reg_check(ADDR_IRQ_ENABLE, {20'd0, expected_irq_enable}, "IRQ_ENABLE after the first write");
  endtask

  // The APB side runs again from the third or fourth pclk edge after presetn
  // rises, and irq follows the registers through a two-flop synchronizer, so
  // a pending interrupt must show again by the sixth edge.
  task automatic pulse_apb_with_irq(input real length);
    int looks;
    int edges;
    if (irq !== 1'b1 || (expected_irq_status & expected_irq_enable) == 12'd0) begin
      fail($sformatf("bench: no interrupt pending before presetn (irq %0b, status %03h enable %03h)", irq,
                     expected_irq_status, expected_irq_enable));
    end
    looks = irq_reset_looks;
    pulse_resets(1'b0, 1'b1, length);
    if (irq_reset_looks - looks < 3) begin
      fail($sformatf("bench: irq looked at only %0d times during presetn", irq_reset_looks - looks));
    end
    edges = 0;
    while (irq !== 1'b1 && edges < 6) begin
      @(posedge pclk);
      #(pclk_drive);
      edges++;
    end
    if (irq !== 1'b1) begin
      fail($sformatf("irq %0b %0d pclk edges after presetn rose, with status %03h enable %03h", irq, edges,
                     expected_irq_status, expected_irq_enable));
    end else begin
      $display("note: irq back %0d pclk edges after presetn rose", edges);
    end
    check_irq();
  endtask

  task automatic check_reset_values();
    reg_check(ADDR_ID, ID_VALUE, "ID after reset");
    reg_check(ADDR_STATUS, 32'd0, "STATUS after reset");
    reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    for (int p = 0; p < 4; p++) begin
      reg_check(addr_cfg(p), 32'd0, $sformatf("CFG_%0d after reset", p));
      reg_check(addr_count(p), 32'd0, $sformatf("COUNT_%0d after reset", p));
      reg_check(addr_last(p), 32'd0, $sformatf("LAST_%0d after reset", p));
    end
  endtask

  task automatic run_round(input int first, input int mapping);
    for (int p = 0; p < 4; p++) begin
      configure(first + p);
      expect_occasion(occ_dest(first + p), first + p);
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      submit((occ_dest(first + p) + 4 - mapping) % 4, first + p);
    end
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_n alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_reset_core();
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          cycles;
    load_table(0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 60;

    // in the accumulate phase, with a read in flight
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion(p, p);
      port_gap[p] = 3 * p;
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      submit(p, p);
    end
    while (port_accepted[0] < 300) begin
      @(posedge clk);
    end
    fork
      begin
        apb_transfer(1'b0, addr_cfg(2), 32'd0, rdata, slverr, done, cycles);
        check_cut_read(rdata, slverr, done, occ_cfg(2), "CFG_2 read cut by rst_n");
      end
      begin
        wait_pclk(2);
        #(3.1);
        rst_n = 1'b0;
        flush_ports();
        wait_clk(2);
        forget_core_state();
        wait_pclk(2);
        apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, slverr, done, cycles);
        if (!done || !slverr || rdata !== 32'd0 || cycles > 2) begin
          fail($sformatf("read during core reset: done %0b pslverr %0b data %08h in %0d cycles", done, slverr,
                         rdata, cycles));
        end
        apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_00FF, rdata, slverr, done, cycles);
        if (!done || !slverr || cycles > 2) begin
          fail($sformatf("write during core reset: done %0b pslverr %0b in %0d cycles", done, slverr, cycles));
        end
        @(posedge pclk);
        #(1.7);
        rst_n = 1'b1;
      end
    join
    first_write_after_reset(8'h3C, 8'h00, 1'b1);
    check_reset_values();
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    check_irq();

    // reports waiting in the FIFO are lost
    load_table(0);
    rpt_mode = RPT_HOLD;
    for (int p = 0; p < 4; p++) begin
      configure(4 + p);
      expect_occasion(p, 4 + p);
      port_gap[p] = 0;
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      submit(p, 4 + p);
    end
    for (int p = 0; p < 4; p++) begin
      wait_sent(4 + p);
    end
    wait_clk(1500);
    #(0.43);
    pulse_resets(1'b1, 1'b0, RESET_LOW_PCLK * pclk_period);
    wait_clk(3);
    rpt_mode = RPT_ALWAYS;
    wait_clk(50);
    check_reset_values();

    load_table(0);
    run_round(8, 1);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // reset_apb: presetn alone, in every cycle of a transfer
  // --------------------------------------------------------------------------
  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [7:0]  previous;
    logic [7:0]  value;
    bit          slverr;
    bit          done;
    int          cycles;
    load_table(0);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 70;
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0011);
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion(p, p);
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      port_gap[p] = 4 * p;
      submit(p, p);
    end

    // presetn in each pclk cycle of a write, then of a read
    for (int step = 0; step < 16; step++) begin
      previous = expected_irq_enable;
      value  = 8'(8'h21 * (step + 1));
      step_name = $sformatf("step %0d, presetn in pclk cycle %0d of a %s", step, step % 8, step < 8 ? "write" : "read");
      fork
        begin
          if (step < 8) begin
            apb_transfer(1'b1, ADDR_IRQ_ENABLE, {24'd0, value}, rdata, slverr, done, cycles);
            if (done && slverr) begin
              fail("pslverr on a write cut by presetn");
            end
          end else begin
            apb_transfer(1'b0, ADDR_IRQ_ENABLE, 32'd0, rdata, slverr, done, cycles);
            if (done && (slverr || rdata !== {24'd0, previous})) begin
              fail($sformatf("read cut by presetn: %08h pslverr %0b", rdata, slverr));
            end
          end
        end
        begin
          @(posedge pclk);
          #(0.9 + 5.0 * (step % 8) + 0.37 * step);
          pulse_resets(1'b0, 1'b1, 20.0);
        end
      join
      first_write_after_reset(value ^ 8'hFF, previous, 1'b0);
      reg_write(ADDR_IRQ_ENABLE, {24'd0, value});
      reg_check(ADDR_ID, ID_VALUE, "ID after presetn");
      wait_clk(40 + 13 * step);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
    wait_quiet();
    check_registers();

    // core state and interrupt survive presetn
    step_name = "presetn with an interrupt pending";
    #(0.61);
    pulse_apb_with_irq(20.0);
    for (int p = 0; p < 4; p++) begin
      reg_check(addr_cfg(p), occ_cfg(p), $sformatf("CFG_%0d after presetn", p));
    end
    for (int s = 0; s < 64; s++) begin
      reg_check(addr_table(s), {4'd0, table_entry(0, s)}, $sformatf("TABLE[%0d] after presetn", s));
    end
    run_round(4, 3);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // reset_both: minimum-length resets, alone and together, across a transfer
  // --------------------------------------------------------------------------
  task automatic test_reset_both();
    logic [31:0] rdata;
    logic [7:0]  previous;
    bit          slverr;
    bit          done;
    int          cycles;
    int          kind;
    real         offset;
    load_table(0);
    rpt_mode    = RPT_RANDOM;
    rpt_percent = 50;

    // random start state
    for (int p = 0; p < 4; p++) begin
      configure(p);
      expect_occasion(p, p);
      port_gap[p] = $urandom_range(30);
    end
    arm(4'hF);
    for (int p = 0; p < 4; p++) begin
      submit(p, p);
    end
    wait_clk(200 + $urandom_range(1500));
    #(0.05 + 0.01 * $urandom_range(90));
    pulse_resets(1'b1, 1'b1, RESET_LOW_PCLK * pclk_period);
    wait_pclk(RESET_SERVE_EDGE - 2);
    check_reset_values();

    // each reset in each cycle of a transfer, at shifting clk phase
    for (int step = 0; step < 36; step++) begin
      kind   = step % 3;
      offset = 0.3 + 1.37 * step;
      step_name = $sformatf("step %0d, %s at %0.2f ns into a %s", step, kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both resets",
                            offset, step % 2 ? "write" : "read");
      reg_write(ADDR_IRQ_ENABLE, 32'h0000_0081);
      previous = 8'h81;
      fork
        begin
          apb_transfer(step % 2, ADDR_IRQ_ENABLE, 32'h0000_0018, rdata, slverr, done, cycles);
          if (step % 2 == 0) begin
            check_cut_read(rdata, slverr, done, 32'h0000_0081, "IRQ_ENABLE read cut by a reset");
          end
        end
        begin
          @(posedge pclk);
          #(offset);
          pulse_resets(kind != 1, kind != 0, (kind == 1) ? 20.0 : RESET_LOW_PCLK * pclk_period);
        end
      join
      if (kind == 1) begin
        first_write_after_reset(8'h66, (step % 2) ? 8'h18 : previous, 1'b0);
        reg_write(ADDR_IRQ_ENABLE, 32'd0);
      end else begin
        first_write_after_reset(8'h66, 8'h00, 1'b1);
        reg_check(ADDR_ID, ID_VALUE, "ID after the reset");
        reg_write(ADDR_IRQ_ENABLE, 32'd0);
        reg_check(addr_cfg(0), 32'd0, "CFG_0 after the reset");
      end
    end

    load_table(0);
    run_round(4, 0);
    check_registers();

    // minimum-length presetn with every interrupt enabled
    step_name = "minimum-length presetn with an interrupt pending";
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
    check_irq();
    #(1.83);
    pulse_apb_with_irq(4.0 * pclk_period);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // reset_edges: transfers cut by rst_n alone, and the first ones served after it
  // --------------------------------------------------------------------------
  // A transfer waits for the core when rst_n falls in its first access cycle,
  // before the core can answer, and must complete with pslverr exactly at
  // pclk edge RESET_ERROR_EDGE after the fall. A setup phase sampled at edge
  // RESET_SERVE_EDGE after the rise or later is served normally, one sampled
  // at the edge before may end either way, and one sampled earlier ends with
  // pslverr.
  task automatic test_reset_edges();
    real         fall_after [4];
    logic [27:0] entry;
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          cycles;
    int          kind;
    int          setup_edge;
    int          early_errors;
    string       what;
    fall_after   = '{0.3, 0.9, 1.45, 2.05};
    early_errors = 0;
    load_table(0);
    rpt_mode = RPT_ALWAYS;
    for (int step = 0; step < 15; step++) begin
      kind       = step % 3;
      setup_edge = RESET_SERVE_EDGE - 3 + step % 5;
      entry      = table_entry(0, step);
      what       = "COUNT_0 read";
      if (kind == 0) begin
        what = "TABLE write";
      end else if (kind == 1) begin
        what = "TABLE read";
      end
      step_name = $sformatf("step %0d, rst_n %0.2f ns into a %s", step, fall_after[step % 4], what);

      // an aborted arm gives COUNT_0 a value to lose
      if (kind == 2) begin
        configure(4);
        expect_occasion(0, 4, KIND_ABORT_EARLY);
        arm(4'b0001);
        abort(4'b0001);
        wait_done_within(4, REPORT_LIMIT, done);
        reg_check(addr_count(0), 32'd1, "COUNT_0 before the reset");
      end

      // transfer cut by rst_n
      @(posedge pclk);
      #(0.5);
      fork
        apb_transfer(kind == 0, (kind == 2) ? addr_count(0) : addr_table(step), {4'd0, ~entry}, rdata, slverr,
                     done, cycles);
        begin
          wait_pclk(2);
          #(fall_after[step % 4]);
          rst_n = 1'b0;
          fork
            begin
              flush_ports();
              wait_clk(2);
              forget_core_state();
            end
          join_none
          wait_pclk(RESET_LOW_EDGES);
          #(0.35 + 0.25 * step);
          rst_n = 1'b1;
        end
      join
      if (!done || !slverr || cycles != RESET_ERROR_EDGE || (kind != 0 && rdata !== 32'd0)) begin
        fail($sformatf("transfer cut by rst_n: done %0b pslverr %0b data %08h at pclk edge %0d after the fall, expected pslverr and 0 at edge %0d",
                       done, slverr, rdata, cycles, RESET_ERROR_EDGE));
      end

      // first transfer after the release
      step_name = $sformatf("step %0d, setup at pclk edge %0d after rst_n rose", step, setup_edge);
      wait_pclk(setup_edge - 1);
      #(pclk_drive);
      if (step % 2 == 0) begin
        apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, slverr, done, cycles, 1'b1);
        if (!done || (slverr ? rdata !== 32'd0 : rdata !== ID_VALUE)) begin
          fail($sformatf("read of ID: done %0b pslverr %0b data %08h", done, slverr, rdata));
        end
      end else begin
        apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_05A5, rdata, slverr, done, cycles, 1'b1);
        if (!done) begin
          fail("write of IRQ_ENABLE did not complete");
        end
        expected_irq_enable = slverr ? 12'h000 : 12'h5A5;
        reg_check(ADDR_IRQ_ENABLE, {20'd0, expected_irq_enable}, "IRQ_ENABLE after the first write");
        reg_write(ADDR_IRQ_ENABLE, 32'd0);
      end
      if (slverr && setup_edge >= RESET_SERVE_EDGE) begin
        fail($sformatf("pslverr for a setup phase at pclk edge %0d after rst_n rose", setup_edge));
      end
      if (!slverr && setup_edge < RESET_SERVE_EDGE - 1) begin
        fail($sformatf("no pslverr for a setup phase at pclk edge %0d after rst_n rose", setup_edge));
      end
      if (slverr && setup_edge == RESET_SERVE_EDGE - 1) begin
        early_errors++;
      end

      // the entry holds its old value, or the new one if the write reached the core
      if (kind == 0) begin
        reg_read(addr_table(step), rdata);
        if (rdata !== {4'd0, entry} && rdata !== {4'd0, ~entry}) begin
          fail($sformatf("TABLE[%0d] %08h after a write cut by rst_n, expected %08h or %08h", step, rdata,
                         {4'd0, entry}, {4'd0, ~entry}));
        end
        reg_write(addr_table(step), {4'd0, entry});
      end
    end
    $display("note: %0d of 3 transfers set up at pclk edge %0d after rst_n rose ended with pslverr", early_errors,
             RESET_SERVE_EDGE - 1);

    step_name = "round after the resets";
    check_reset_values();
    run_round(0, 0);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  // Bench state at the start of each test of a run
  task automatic clear_bench();
    checks_on = 1'b0;
    step_name = "start";
    for (int occ = 0; occ < MAX_OCCASIONS; occ++) begin
      occ_gate[occ] = 1'b0;
      renew(occ);
    end
    for (int p = 0; p < 4; p++) begin
      port_busy[p]     = 1'b0;
      port_flush[p]    = 1'b0;
      port_stalled[p]  = 1'b0;
      port_release[p]  = 1'b0;
      port_gap[p]      = 0;
      port_accepted[p] = 0;
      job_queue[p].delete();
    end
    forget_core_state();
    rpt_mode    = RPT_ALWAYS;
    rpt_percent = 50;
    rpt_words   = 0;
    apb_count   = 0;
    gated_most  = 0;
    drain_left  = 0;
  endtask

  real   deadline   = 0.0;
  real   run_limit  = 0.0;

  task automatic run_test(input string name);
    real start;
    clear_bench();

    // release 1.1 cases carry the suffix _r11 after that of the revision
    case_name = name;
    test_name = name;
    if (test_name.len() > 4 && test_name.substr(test_name.len() - 4, test_name.len() - 1) == "_r11") begin
      test_name = test_name.substr(0, test_name.len() - 5);
    end
    load_cases();
    start     = $realtime;
    run_limit = (test_name == "workload") ? 60000.0 : (test_name == "overload") ? 400000.0 : 80000.0;
    deadline  = start + run_limit;
    start_run();
    case (test_name)
      "workload":    test_workload();
      "contention":  test_contention();
      "abort":       test_abort();
      "framing":     test_framing();
      "fifo":        test_fifo();
      "regs":        test_regs();
      "overload":    test_overload();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "tail_rearm":  test_tail_rearm();
      "abort_rearm": test_abort_rearm();
      "fifo_drain":  test_fifo_drain();
      "reset_edges": test_reset_edges();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (!reports_done()) begin
      fail("report words still missing at the end");
    end
    $display("note: test %s checked %0d report words and %0d APB transfers in %0.1f us", test_name, rpt_words,
             apb_count, ($realtime - start) / 1000.0);
    $display("note: at most %0d beats taken by a port that had to wait", gated_most);
  endtask

  // +test= may join several tests with +, each of which starts from a reset of its own
  initial begin
    string tests;
    int    from;
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    fork
      forever begin
        #(1000.0);
        if (deadline > 0.0 && $realtime > deadline) begin
          fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, run_limit));
          finish_run();
        end
      end
    join_none
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests.getc(i) == "+") begin
        if (from > 0) begin
          flush_ports();
        end
        run_test(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    finish_run();
  end

endmodule
