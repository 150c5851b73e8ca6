// ----------------------------------------------------------------------------
// occ_tb.sv  Self-checking testbench of prach_occ
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module occ_tb;

  // ==========================================================================
  // Case file codes
  // ==========================================================================
  localparam logic [63:0] MAGIC        = 64'h0000_0050_5241_4348;
  localparam int          CASE_WORDS   = 65536;
  localparam int          MAX_SEGMENTS = 80;
  localparam int          MAX_WORDS    = 128;
  localparam int          RESET_CYCLES = 16;
  localparam int          MAX_CYCLES   = 400000;
  localparam int          STALL_LIMIT  = 5000;
  localparam int          MAX_ERRORS   = 10;

  localparam int ABORT_NONE     = 0;
  localparam int ABORT_ACCUM    = 1;
  localparam int ABORT_WINDOW   = 2;
  localparam int ABORT_DETECT   = 3;
  localparam int ABORT_REQUEST  = 4;
  localparam int ABORT_LATE     = 5;

  localparam int RESET_NONE     = 0;
  localparam int RESET_ACCUM    = 1;
  localparam int RESET_WINDOW   = 2;
  localparam int RESET_DETECT   = 3;
  localparam int RESET_LATE     = 4;

  localparam int RPT_READY      = 0;
  localparam int RPT_RANDOM     = 1;
  localparam int RPT_BURST      = 2;

  localparam int IN_FULL        = 0;
  localparam int IN_RANDOM      = 1;
  localparam int IN_BURST       = 2;

  localparam int THR_FIXED      = 0;
  localparam int THR_RANDOM     = 1;
  localparam int THR_SINGLE     = 2;

  localparam int OPT_IDLE_ABORT = 1;
  localparam int OPT_BUSY_ARM   = 2;
  localparam int OPT_ARM_AT_END = 4;
  localparam int OPT_FIGURE     = 8;
  localparam int OPT_REUSE      = 16;
  localparam int OPT_TRAIL      = 32;

  localparam int HOLD_CYCLES    = 40;
  localparam int HOLD_ABORT     = 30;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rst_n;
  logic [63:0] in_tdata;
  logic [7:0]  in_tuser;
  logic        in_tlast;
  logic        in_tvalid;
  logic        in_tready;
  logic [3:0]  cfg_antennas;
  logic [1:0]  cfg_repetitions;
  logic [3:0]  cfg_input_shift;
  logic [3:0]  cfg_window_shift;
  logic [6:0]  cfg_noise_rank;
  logic        cfg_arm;
  logic        cfg_abort;
  logic        thr_req;
  logic [5:0]  thr_addr;
  logic        thr_ready;
  logic        thr_rvalid;
  logic [27:0] thr_rdata;
  logic [43:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_tvalid;
  logic        rpt_tready;
  logic        sts_busy;
  logic        sts_done;
  logic        sts_error;
  logic        scan_en;
  logic [3:0]  scan_in;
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
  // Test signal
  // ==========================================================================
  function automatic logic [31:0] xs32(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // {q, i} of bin n in profile k
  function automatic logic [31:0] noise_bin(input logic [31:0] seed, input logic [31:0] k,
                                            input logic [31:0] n, input int ns);
    logic [31:0]        x;
    logic signed [15:0] i;
    logic signed [15:0] q;
    x = seed ^ (k * 32'h9E37_79B9) ^ (n * 32'h85EB_CA6B);
    x = xs32(xs32(x));
    i = $signed(x[15:0]) >>> ns;
    q = $signed(x[31:16]) >>> ns;
    return {q, i};
  endfunction

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [63:0] case_mem [0:CASE_WORDS-1];
  int          case_ptr;
  int          occasions;
  int          occ_index;
  string       test_name;
  string       case_path;

  logic [22:0] occ_cfg;
  logic [31:0] occ_seed;
  int          occ_noise_shift;
  int          occ_plants;
  int          occ_segments;
  int          occ_beats;
  int          occ_words;
  int          occ_events;
  int          occ_abort_mode;
  int          occ_abort_param;
  int          occ_reset_mode;
  int          occ_reset_param;
  int          occ_rpt_mode;
  int          occ_in_mode;
  int          occ_thr_mode;
  int          occ_options;
  int          occ_gap;

  logic [27:0] table_entry [0:63];
  int          plant_i [0:1023];
  int          plant_q [0:1023];
  int          seg_profile [0:MAX_SEGMENTS-1];
  logic [5:0]  seg_tag [0:MAX_SEGMENTS-1];
  int          seg_first [0:MAX_SEGMENTS-1];
  int          seg_length [0:MAX_SEGMENTS-1];
  logic        seg_tlast [0:MAX_SEGMENTS-1];
  logic [43:0] exp_word [0:MAX_WORDS-1];

  function automatic logic [63:0] next_case_word();
    logic [63:0] value;
    value = case_mem[case_ptr];
    case_ptr = case_ptr + 1;
    return value;
  endfunction

  task automatic load_occasion();
    logic [63:0] word;
    word            = next_case_word();
    occ_cfg         = word[22:0];
    word            = next_case_word();
    occ_seed        = word[31:0];
    occ_noise_shift = int'(next_case_word());
    occ_plants      = int'(next_case_word());
    occ_segments    = int'(next_case_word());
    occ_beats       = int'(next_case_word());
    occ_words       = int'(next_case_word());
    occ_events      = int'(next_case_word());
    occ_abort_mode  = int'(next_case_word());
    occ_abort_param = int'(next_case_word());
    occ_reset_mode  = int'(next_case_word());
    occ_reset_param = int'(next_case_word());
    occ_rpt_mode    = int'(next_case_word());
    occ_in_mode     = int'(next_case_word());
    occ_thr_mode    = int'(next_case_word());
    occ_options     = int'(next_case_word());
    occ_gap         = int'(next_case_word());

    // destination unused: the bench draws tuser[7:6] for every beat
    word            = next_case_word();
    if (occ_segments > MAX_SEGMENTS || occ_words > MAX_WORDS)
      fatal("case record too large");
    if ((occ_abort_mode == ABORT_LATE || occ_reset_mode == RESET_LATE) && window_cycles < 0)
      fatal("no complete occasion has timed the window pass yet");

    if ((occ_options & OPT_REUSE) == 0) begin
      for (int s = 0; s < 64; s++)
        table_entry[s] = 28'(next_case_word());

      for (int n = 0; n < 1024; n++) begin
        plant_i[n] = 0;
        plant_q[n] = 0;
      end
      for (int p = 0; p < occ_plants; p++) begin
        word = next_case_word();
        plant_i[word[57:48]] = plant_i[word[57:48]] + int'($signed(word[47:24]));
        plant_q[word[57:48]] = plant_q[word[57:48]] + int'($signed(word[23:0]));
      end
    end

    for (int s = 0; s < occ_segments; s++) begin
      word = next_case_word();
      seg_profile[s] = int'(word[7:0]);
      seg_tag[s]     = word[13:8];
      seg_first[s]   = int'(word[39:24]);
      seg_length[s]  = int'(word[55:40]);
      seg_tlast[s]   = word[56];
    end

    for (int w = 0; w < occ_words; w++)
      exp_word[w] = 44'(next_case_word());
  endtask

  // {Q, I} of bin n of profile k with the planted preambles
  function automatic logic [31:0] sample_bin(input int k, input int n);
    logic [31:0] noise;
    noise = noise_bin(occ_seed, k, n, occ_noise_shift);
    if (n >= 1024)
      return noise;
    if (plant_i[n] == 0 && plant_q[n] == 0)
      return noise;
    return {sat16(int'($signed(noise[31:16])) + plant_q[n]), sat16(int'($signed(noise[15:0])) + plant_i[n])};
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors;
  int cycle;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d occasion %0d: %s", cycle, occ_index, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("ERROR cycle %0d occasion %0d: %s", cycle, occ_index, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string word_text(input logic [43:0] word);
    if (word[43:41] == 3'd7)
      return $sformatf("%011h (summary: detections %0d flags %02h floor %07h)", word, word[40:34],
                       word[33:28], word[27:0]);
    return $sformatf("%011h (window %0d signature %0d advance %0d combined %08h)", word, word[43:41],
                     word[40:35], word[34:31], word[30:0]);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // sequencer
  typedef enum int {SEQ_LOAD, SEQ_IDLE, SEQ_RUN, SEQ_END} seq_state_t;
  seq_state_t  seq;
  int          gap_count;
  int          end_count;

  // reset
  int          reset_start;
  int          reset_end;

  // occasion progress
  logic        occ_active;
  logic        accum_open;
  int          in_dc_until;
  int          beats_accepted;
  int          last_beat_cycle;
  int          first_beat_cycle;
  int          seg_index;
  int          seg_beat;
  logic        presenting;
  logic [63:0] beat_tdata;
  logic [7:0]  beat_tuser;
  logic        beat_tlast;
  int          burst_left;
  logic        burst_on;
  int          trail_taken;

  // table
  logic        thr_open;
  int          thr_force_until;
  int          first_request_cycle;
  int          window_cycles;
  int          thr_dc_until;
  int          thr_next;
  int          thr_accepted;
  logic [27:0] thr_queue_data [0:15];
  int          thr_queue_due [0:15];
  int          thr_head;
  int          thr_tail;
  int          thr_last_due;

  // reports
  int          words_received;
  logic        exp_busy;
  logic        exp_done_next;
  logic        aborted;
  int          abort_cycle;
  int          hold_until;
  int          hold_abort_at;
  int          rpt_burst_left;
  logic        rpt_burst_on;
  logic        prev_rpt_stall;
  logic [43:0] prev_rpt_tdata;
  logic        prev_rpt_tlast;
  int          error_pulses;
  int          last_progress;

  // ==========================================================================
  // Random helpers
  // ==========================================================================
  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic drive_random_cfg();
    cfg_antennas     = 4'($urandom);
    cfg_repetitions  = 2'($urandom);
    cfg_input_shift  = 4'($urandom);
    cfg_window_shift = 4'($urandom);
    cfg_noise_rank   = 7'($urandom);
  endtask

  task automatic drive_garbage_beat();
    in_tdata = {$urandom, $urandom};
    in_tuser = 8'($urandom);
    in_tlast = 1'($urandom);
  endtask

  // ==========================================================================
  // Beat source
  // ==========================================================================
  task automatic load_beat();
    int k;
    int b;
    k = seg_profile[seg_index];
    b = seg_first[seg_index] + seg_beat;
    beat_tdata = {sample_bin(k, 2 * b + 1), sample_bin(k, 2 * b)};
    beat_tuser = {2'($urandom), seg_tag[seg_index]};
    beat_tlast = seg_tlast[seg_index] && (seg_beat == seg_length[seg_index] - 1);
  endtask

  task automatic advance_beat();
    seg_beat = seg_beat + 1;
    if (seg_beat == seg_length[seg_index]) begin
      seg_beat = 0;
      seg_index = seg_index + 1;
    end
  endtask

  function automatic logic want_valid();
    case (occ_in_mode)
      IN_RANDOM: return chance(70);
      IN_BURST: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? 1 + $urandom % 200 : 1 + $urandom % 40;
        end
        burst_left = burst_left - 1;
        return burst_on;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic want_rpt_ready();
    case (occ_rpt_mode)
      RPT_RANDOM: return chance(50);
      RPT_BURST: begin
        if (rpt_burst_left == 0) begin
          rpt_burst_on = !rpt_burst_on;
          rpt_burst_left = rpt_burst_on ? 1 + $urandom % 12 : 1 + $urandom % 60;
        end
        rpt_burst_left = rpt_burst_left - 1;
        return rpt_burst_on;
      end
      default: return 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Occasion start and end
  // ==========================================================================
  task automatic start_occasion();
    occ_active       = 1'b1;
    accum_open       = 1'b1;
    aborted          = 1'b0;
    beats_accepted   = 0;
    last_beat_cycle  = -1;
    first_beat_cycle = -1;
    trail_taken      = 0;
    seg_index        = 0;
    seg_beat         = 0;
    thr_open         = 1'b0;
    thr_next         = 0;
    thr_accepted     = 0;
    words_received   = 0;
    error_pulses     = 0;
    hold_until       = -1;
    hold_abort_at    = -1;
    abort_cycle      = -1;
    last_progress    = cycle;
    first_request_cycle = -1;
  endtask

  task automatic close_occasion();
    occ_active = 1'b0;
    accum_open = 1'b0;
    thr_open   = 1'b0;
    presenting = 1'b0;
    occ_index  = occ_index + 1;
    seq        = SEQ_LOAD;
  endtask

  task automatic strobe_abort();
    cfg_abort    = 1'b1;
    aborted      = 1'b1;
    abort_cycle  = cycle;
    accum_open   = 1'b0;
    in_dc_until  = cycle + 1;
    thr_open     = 1'b0;
    thr_dc_until = cycle + 1;
  endtask

  task automatic start_reset();
    reset_start  = cycle;
    reset_end    = cycle + RESET_CYCLES;
    occ_active   = 1'b0;
    accum_open   = 1'b0;
    thr_open     = 1'b0;
    presenting   = 1'b0;
    exp_busy     = 1'b0;
    exp_done_next = 1'b0;
    thr_head     = 0;
    thr_tail     = 0;
    thr_rvalid   = 1'b0;
    thr_ready    = 1'(chance(50));
    rpt_tready   = 1'(chance(50));
    prev_rpt_stall = 1'b0;
    if (occ_active || seq == SEQ_RUN) begin
      if (words_received > occ_words)
        fail("more words than expected before the reset");
      occ_index = occ_index + 1;
    end
    seq = SEQ_LOAD;
  endtask

  // ==========================================================================
  // Report word check
  // ==========================================================================
  task automatic check_word(input logic [43:0] word, input logic last);
    logic [43:0] expected;
    if (!occ_active) begin
      fail($sformatf("word %s outside an occasion", word_text(word)));
      return;
    end
    if (last !== (word[43:41] == 3'd7))
      fail($sformatf("rpt_tlast %0b with word %s", last, word_text(word)));

    if (word[43:41] != 3'd7) begin
      if (occ_reset_mode != RESET_NONE ? words_received >= occ_words : words_received >= occ_words - 1) begin
        fail($sformatf("extra detection word %s", word_text(word)));
        return;
      end
      expected = exp_word[words_received];
      if (word !== expected)
        fail($sformatf("word %0d: expected %s, got %s", words_received, word_text(expected), word_text(word)));
      words_received = words_received + 1;
      return;
    end

    if (occ_reset_mode != RESET_NONE) begin
      fail($sformatf("summary %s before the reset", word_text(word)));
      return;
    end
    expected = exp_word[occ_words - 1];
    if (occ_abort_mode == ABORT_DETECT || occ_abort_mode == ABORT_REQUEST || occ_abort_mode == ABORT_LATE) begin
      expected[40:34] = 7'(words_received);
      if (occ_abort_mode == ABORT_DETECT && words_received < occ_abort_param)
        fail($sformatf("abort in detection ended with %0d words", words_received));
      // the floor may or may not be known when the abort comes just before detection
      if (occ_abort_mode == ABORT_LATE && word[27:0] == 28'd0)
        expected[27:0] = 28'd0;
    end
    else if (words_received != occ_words - 1)
      fail($sformatf("summary after %0d of %0d detection words", words_received, occ_words - 1));
    if (word !== expected)
      fail($sformatf("summary: expected %s, got %s", word_text(expected), word_text(word)));
    if (!aborted && thr_accepted != 64)
      fail($sformatf("summary after %0d table requests", thr_accepted));
    if (error_pulses != occ_events)
      fail($sformatf("%0d sts_error pulses, expected %0d", error_pulses, occ_events));

    if ((occ_options & OPT_FIGURE) != 0)
      $display("FIGURE occasion_cycles %0d", cycle - first_beat_cycle);
    if ((occ_options & OPT_TRAIL) != 0)
      $display("occasion %0d: %0d beats accepted after the last one", occ_index, trail_taken);
    if (!aborted && first_request_cycle > last_beat_cycle)
      window_cycles = first_request_cycle - last_beat_cycle;
    $display("occasion %0d done at cycle %0d: %0d beats, %0d words, summary %011h", occ_index, cycle,
             beats_accepted, words_received + 1, word);
    exp_done_next = 1'b1;
    close_occasion();
  endtask

  // ==========================================================================
  // One cycle
  // ==========================================================================
  logic        o_in_tready;
  logic        o_rpt_tvalid;
  logic [43:0] o_rpt_tdata;
  logic        o_rpt_tlast;
  logic        o_thr_req;
  logic [5:0]  o_thr_addr;
  logic        o_sts_busy;
  logic        o_sts_done;
  logic        o_sts_error;
  logic        in_reset_zero;
  logic        in_reset_dc;

  task automatic check_outputs();
    in_reset_dc   = (cycle >= reset_start) && (cycle < reset_start + 2);
    in_reset_zero = (cycle >= reset_start + 2) && (cycle <= reset_end + 1);
    if (in_reset_dc)
      return;

    if ($isunknown({in_tready, rpt_tvalid, rpt_tdata, rpt_tlast, thr_req, thr_addr, sts_busy, sts_done,
                    sts_error, scan_out}))
      fail("output unknown after reset");
    if (scan_out !== 4'b0)
      fail($sformatf("scan_out %h", scan_out));

    if (in_reset_zero) begin
      if ({o_in_tready, o_rpt_tvalid, o_thr_req, o_sts_busy, o_sts_done, o_sts_error} !== 6'b0)
        fail($sformatf("in reset: in_tready %0b rpt_tvalid %0b thr_req %0b sts_busy %0b sts_done %0b sts_error %0b",
                       o_in_tready, o_rpt_tvalid, o_thr_req, o_sts_busy, o_sts_done, o_sts_error));
      return;
    end

    // handshake rules
    if (cycle > in_dc_until && o_in_tready !== accum_open)
      fail($sformatf("in_tready %0b, expected %0b", o_in_tready, accum_open));
    if (prev_rpt_stall) begin
      if (o_rpt_tvalid !== 1'b1)
        fail("rpt_tvalid fell before the word was accepted");
      else if (o_rpt_tdata !== prev_rpt_tdata || o_rpt_tlast !== prev_rpt_tlast)
        fail("rpt_tdata or rpt_tlast changed while waiting for rpt_tready");
    end
    if (o_thr_req && cycle > thr_dc_until && !thr_open)
      fail($sformatf("thr_req for entry %0d outside detection", o_thr_addr));

    // status
    if (o_sts_busy !== exp_busy)
      fail($sformatf("sts_busy %0b, expected %0b", o_sts_busy, exp_busy));
    if (o_sts_done !== exp_done_next)
      fail($sformatf("sts_done %0b, expected %0b", o_sts_done, exp_done_next));
    if (o_sts_error) begin
      if (occ_active)
        error_pulses = error_pulses + 1;
      else
        fail("sts_error outside an occasion");
    end
  endtask

  task automatic drive_table();
    thr_rvalid = 1'b0;
    thr_rdata  = 28'($urandom);
    if (thr_head != thr_tail && thr_queue_due[thr_head % 16] == cycle) begin
      thr_rvalid = 1'b1;
      thr_rdata  = thr_queue_data[thr_head % 16];
      thr_head   = thr_head + 1;
    end
    case (occ_thr_mode)
      THR_RANDOM: thr_ready = chance(50);
      default:    thr_ready = 1'b1;
    endcase
    if (cycle <= thr_force_until)
      thr_ready = 1'b1;
  endtask

  task automatic accept_table_request();
    int latency;
    if (thr_tail - thr_head >= 16)
      fatal("table queue overflow");
    if (thr_tail - thr_head + (thr_rvalid ? 1 : 0) >= 2)
      fail("a third table request in flight");
    if (o_thr_addr != 6'(thr_next) || thr_next >= 64)
      fail($sformatf("table request for entry %0d, expected %0d", o_thr_addr, thr_next));
    case (occ_thr_mode)
      THR_RANDOM: latency = 1 + $urandom % 4;
      THR_SINGLE: latency = 1;
      default:    latency = 2;
    endcase
    thr_queue_data[thr_tail % 16] = table_entry[o_thr_addr];
    thr_queue_due[thr_tail % 16]  = (cycle + latency > thr_last_due) ? cycle + latency : thr_last_due + 1;
    thr_last_due = thr_queue_due[thr_tail % 16];
    thr_tail     = thr_tail + 1;
    thr_accepted = thr_accepted + 1;
    thr_next     = thr_next + 1;
    if (thr_next == 64)
      thr_open = 1'b0;
  endtask

  task automatic step();
    logic arm_now;
    logic rpt_handshake;
    logic in_handshake;

    o_in_tready  = in_tready;
    o_rpt_tvalid = rpt_tvalid;
    o_rpt_tdata  = rpt_tdata;
    o_rpt_tlast  = rpt_tlast;
    o_thr_req    = thr_req;
    o_thr_addr   = thr_addr;
    o_sts_busy   = sts_busy;
    o_sts_done   = sts_done;
    o_sts_error  = sts_error;

    check_outputs();
    exp_done_next = 1'b0;
    if (occ_active && o_thr_req && first_request_cycle < 0)
      first_request_cycle = cycle;

    // defaults for this cycle
    cfg_arm   = 1'b0;
    cfg_abort = 1'b0;
    drive_random_cfg();
    arm_now   = 1'b0;

    // reset in progress
    if (cycle < reset_end) begin
      rst_n = 1'b0;
      drive_garbage_beat();
      in_tvalid  = 1'(chance(50));
      rpt_tready = 1'(chance(50));
      thr_ready  = 1'(chance(50));
      thr_rvalid = 1'b0;
      thr_rdata  = 28'($urandom);
      if (cycle < reset_end - 1) begin
        cfg_arm   = 1'(chance(20));
        cfg_abort = 1'(chance(20));
      end
      prev_rpt_stall = 1'b0;
      return;
    end
    rst_n = 1'b1;

    // sequencer: next occasion
    if (seq == SEQ_LOAD) begin
      if (occ_index >= occasions) begin
        seq = SEQ_END;
        end_count = 0;
      end
      else begin
        load_occasion();
        $display("occasion %0d: cfg %06h seed %08h, %0d beats, %0d words", occ_index, occ_cfg, occ_seed,
                 occ_beats, occ_words);
        seq = SEQ_IDLE;
        gap_count = 0;
        burst_left = 0;
        burst_on = 1'b0;
        rpt_burst_left = 0;
        rpt_burst_on = 1'b0;
      end
    end

    if (seq == SEQ_IDLE && cycle > reset_end) begin
      if (gap_count >= occ_gap) begin
        arm_now = 1'b1;
      end
      else begin
        if ((occ_options & OPT_IDLE_ABORT) != 0 && (gap_count == 0 || gap_count == occ_gap - 1))
          cfg_abort = 1'b1;
        gap_count = gap_count + 1;
      end
    end

    // arm
    if (arm_now) begin
      cfg_arm          = 1'b1;
      cfg_antennas     = occ_cfg[3:0];
      cfg_repetitions  = occ_cfg[5:4];
      cfg_input_shift  = occ_cfg[11:8];
      cfg_window_shift = occ_cfg[15:12];
      cfg_noise_rank   = occ_cfg[22:16];
      if (o_sts_busy)
        fail("arm while sts_busy is high");
      seq = SEQ_RUN;
      start_occasion();
      presenting = 1'b0;
    end

    // sample stream
    if (seq == SEQ_RUN && !aborted && beats_accepted < occ_beats) begin
      if (!presenting && (want_valid() || arm_now)) begin
        load_beat();
        presenting = 1'b1;
      end
    end
    else if (seq == SEQ_RUN && aborted && cycle > abort_cycle + 1)
      presenting = 1'b0;

    // beats after the last one, while in_tready may still be high
    if (seq == SEQ_RUN && !aborted && (occ_options & OPT_TRAIL) != 0 && beats_accepted == occ_beats) begin
      if (cycle <= in_dc_until && seg_index < occ_segments) begin
        if (!presenting) begin
          load_beat();
          presenting = 1'b1;
        end
      end
      else
        presenting = 1'b0;
    end
    if (presenting) begin
      in_tvalid = 1'b1;
      in_tdata  = beat_tdata;
      in_tuser  = beat_tuser;
      in_tlast  = beat_tlast;
    end
    else begin
      in_tvalid = 1'b0;
      drive_garbage_beat();
    end

    // abort and reset triggers
    if (seq == SEQ_RUN && !arm_now && !aborted) begin
      if (occ_abort_mode == ABORT_ACCUM && beats_accepted == occ_abort_param)
        strobe_abort();
      if (occ_abort_mode == ABORT_WINDOW && last_beat_cycle >= 0 && cycle == last_beat_cycle + occ_abort_param)
        strobe_abort();
      if (occ_abort_mode == ABORT_DETECT && cycle == hold_abort_at)
        strobe_abort();
      if (occ_abort_mode == ABORT_REQUEST && o_thr_req && thr_accepted == occ_abort_param) begin
        strobe_abort();
        thr_force_until = cycle + 2;
      end
      if (occ_abort_mode == ABORT_LATE && last_beat_cycle >= 0 &&
          cycle == last_beat_cycle + window_cycles - occ_abort_param)
        strobe_abort();
      if (occ_reset_mode == RESET_LATE && last_beat_cycle >= 0 &&
          cycle == last_beat_cycle + window_cycles - occ_reset_param) begin
        start_reset();
        rst_n = 1'b0;
        return;
      end
      if (occ_reset_mode == RESET_ACCUM && beats_accepted == occ_reset_param) begin
        start_reset();
        rst_n = 1'b0;
        return;
      end
      if (occ_reset_mode == RESET_WINDOW && last_beat_cycle >= 0 && cycle == last_beat_cycle + occ_reset_param) begin
        start_reset();
        rst_n = 1'b0;
        return;
      end
      if (occ_reset_mode == RESET_DETECT && words_received == occ_reset_param) begin
        start_reset();
        rst_n = 1'b0;
        return;
      end
    end

    // arm strobes that must be ignored
    if (seq == SEQ_RUN && !arm_now && !cfg_abort && (occ_options & OPT_BUSY_ARM) != 0 && o_sts_busy &&
        chance(1))
      cfg_arm = 1'b1;

    // report stream
    if (cycle <= hold_until)
      rpt_tready = 1'b0;
    else
      rpt_tready = want_rpt_ready();
    if (seq == SEQ_RUN && (occ_options & OPT_ARM_AT_END) != 0 && o_rpt_tvalid && rpt_tready &&
        o_rpt_tdata[43:41] == 3'd7)
      cfg_arm = 1'b1;

    // table
    drive_table();

    // handshakes of this cycle
    in_handshake  = in_tvalid && o_in_tready;
    rpt_handshake = o_rpt_tvalid && rpt_tready;

    if (in_handshake && presenting) begin
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      presenting = 1'b0;
      if (!aborted && beats_accepted == occ_beats) begin
        trail_taken = trail_taken + 1;
        advance_beat();
      end
      else if (!aborted) begin
        beats_accepted = beats_accepted + 1;
        advance_beat();
        if (beats_accepted == occ_beats) begin
          last_beat_cycle = cycle;
          accum_open      = 1'b0;
          in_dc_until     = cycle + 2;
          thr_open        = 1'b1;
        end
      end
      last_progress = cycle;
    end

    if (o_thr_req && thr_ready) begin
      accept_table_request();
      last_progress = cycle;
    end

    prev_rpt_stall = o_rpt_tvalid && !rpt_tready;
    prev_rpt_tdata = o_rpt_tdata;
    prev_rpt_tlast = o_rpt_tlast;
    if (rpt_handshake) begin
      last_progress = cycle;
      check_word(o_rpt_tdata, o_rpt_tlast);
      if (occ_active && occ_abort_mode == ABORT_DETECT && !aborted && hold_until < 0 &&
          words_received == occ_abort_param) begin
        hold_until    = cycle + HOLD_CYCLES;
        hold_abort_at = cycle + HOLD_ABORT;
      end
    end

    if (arm_now)
      exp_busy = 1'b1;
    else if (exp_done_next)
      exp_busy = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    rst_n            = 1'b0;
    in_tvalid        = 1'b0;
    in_tdata         = '0;
    in_tuser         = '0;
    in_tlast         = 1'b0;
    cfg_antennas     = '0;
    cfg_repetitions  = '0;
    cfg_input_shift  = '0;
    cfg_window_shift = '0;
    cfg_noise_rank   = '0;
    cfg_arm          = 1'b0;
    cfg_abort        = 1'b0;
    thr_ready        = 1'b0;
    thr_rvalid       = 1'b0;
    thr_rdata        = '0;
    rpt_tready       = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;

    errors         = 0;
    cycle          = 0;
    occ_index      = 0;
    seq            = SEQ_LOAD;
    gap_count      = 0;
    end_count      = 0;
    reset_start    = 0;
    reset_end      = RESET_CYCLES;
    occ_active     = 1'b0;
    accum_open     = 1'b0;
    in_dc_until    = 0;
    beats_accepted = 0;
    last_beat_cycle = -1;
    first_beat_cycle = -1;
    seg_index      = 0;
    seg_beat       = 0;
    presenting     = 1'b0;
    beat_tdata     = '0;
    beat_tuser     = '0;
    beat_tlast     = 1'b0;
    burst_left     = 0;
    burst_on       = 1'b0;
    thr_open       = 1'b0;
    thr_force_until = -1;
    first_request_cycle = -1;
    window_cycles  = -1;
    thr_dc_until   = 0;
    thr_next       = 0;
    thr_accepted   = 0;
    thr_head       = 0;
    thr_tail       = 0;
    thr_last_due   = 0;
    words_received = 0;
    exp_busy       = 1'b0;
    exp_done_next  = 1'b0;
    aborted        = 1'b0;
    abort_cycle    = -1;
    hold_until     = -1;
    hold_abort_at  = -1;
    rpt_burst_left = 0;
    rpt_burst_on   = 1'b0;
    prev_rpt_stall = 1'b0;
    prev_rpt_tdata = '0;
    prev_rpt_tlast = 1'b0;
    error_pulses   = 0;
    last_progress  = 0;
    occ_thr_mode   = THR_FIXED;
    occ_rpt_mode   = RPT_READY;
    occ_in_mode    = IN_FULL;
    occ_options    = 0;
    occ_words      = 0;
    occ_reset_mode = RESET_NONE;
    occ_abort_mode = ABORT_NONE;
    for (int i = 0; i < CASE_WORDS; i++)
      case_mem[i] = '0;

    // case file
    if (!$value$plusargs("test=%s", test_name))
      test_name = "small";
    case_path = {"tests/cases/occ_", test_name, "_r11.hex"};
    $readmemh(case_path, case_mem);
    if (case_mem[0] !== MAGIC)
      fatal({"cannot read ", case_path});
    case_ptr  = 2;
    occasions = int'(next_case_word());
    $display("%s: %0d occasions, clock period %0.3f ns", case_path, occasions, period_ns);

    forever begin
      @(negedge clk);
      step();
      cycle = cycle + 1;

      if (seq == SEQ_END) begin
        end_count = end_count + 1;
        if (end_count == 100) begin
          if (errors == 0)
            $display("BENCH PASS");
          else
            $display("BENCH FAIL");
          $finish;
        end
      end
      if (cycle >= MAX_CYCLES)
        fatal("watchdog: cycle limit");
      if (seq == SEQ_RUN && cycle - last_progress > STALL_LIMIT)
        fatal("watchdog: no progress");
    end
  end

endmodule
