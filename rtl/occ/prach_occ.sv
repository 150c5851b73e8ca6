// ----------------------------------------------------------------------------
// prach_occ.sv  PRACH occasion partition
// ----------------------------------------------------------------------------
module prach_occ #(
  parameter int SORT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic [3:0]  cfg_antennas,
  input  logic [1:0]  cfg_repetitions,
  input  logic [3:0]  cfg_input_shift,
  input  logic [3:0]  cfg_window_shift,
  input  logic [6:0]  cfg_noise_rank,
  input  logic        cfg_arm,
  input  logic        cfg_abort,
  output logic        thr_req,
  output logic [5:0]  thr_addr,
  input  logic        thr_ready,
  input  logic        thr_rvalid,
  input  logic [27:0] thr_rdata,
  output logic [43:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_error,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int RANK_BITS = $clog2(SORT_DEPTH);

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after synthesis. The destination bits of in_tuser
  // belong to the crossbar.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] unused_inputs;
  assign unused_inputs = {scan_in, in_tuser[7:6]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic [3:0]           input_shift;
  logic [3:0]           window_shift;
  logic [2:0]           peak_shift;
  logic [RANK_BITS-1:0] noise_rank;
  logic                 beat_valid;
  logic [8:0]           beat_index;
  logic                 beat_first;
  logic [47:0]          power;
  logic                 power_clip;
  logic                 power_clipped;
  logic                 energy_clipped;
  logic                 accum_busy;
  logic                 pass_start;
  logic                 pass_valid;
  logic [63:0]          pass_data;
  logic                 stop;
  logic                 sort_clear;
  logic                 window_enable;
  logic                 window_done;
  logic                 noise_valid;
  logic [27:0]          noise_value;
  logic [27:0]          noise_floor;
  logic                 read_enable;
  logic [5:0]           read_address;
  logic [27:0]          energy_data;
  logic [27:0]          peak_data;
  logic                 detect_enable;
  logic                 detect_start;
  logic                 detect_done;
  logic                 detect_idle;
  logic                 word_valid;
  logic [43:0]          word_data;
  logic                 word_sent;
  logic                 report_start;
  logic                 summary_request;
  logic [5:0]           summary_flags;
  logic [27:0]          summary_floor;
  logic                 summary_at_port;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  occ_ctrl #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_tvalid        (in_tvalid),
    .in_tag           (in_tuser[5:0]),
    .in_tlast         (in_tlast),
    .in_tready        (in_tready),
    .cfg_antennas     (cfg_antennas),
    .cfg_repetitions  (cfg_repetitions),
    .cfg_input_shift  (cfg_input_shift),
    .cfg_window_shift (cfg_window_shift),
    .cfg_noise_rank   (cfg_noise_rank),
    .cfg_arm          (cfg_arm),
    .cfg_abort        (cfg_abort),
    .input_shift      (input_shift),
    .window_shift     (window_shift),
    .peak_shift       (peak_shift),
    .noise_rank       (noise_rank),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_first       (beat_first),
    .accum_busy       (accum_busy),
    .pass_start       (pass_start),
    .stop             (stop),
    .sort_clear       (sort_clear),
    .window_enable    (window_enable),
    .window_done      (window_done),
    .detect_enable    (detect_enable),
    .detect_start     (detect_start),
    .detect_done      (detect_done),
    .detect_idle      (detect_idle),
    .noise_floor      (noise_floor),
    .power_clipped    (power_clipped),
    .energy_clipped   (energy_clipped),
    .report_start     (report_start),
    .summary_request  (summary_request),
    .summary_flags    (summary_flags),
    .summary_floor    (summary_floor),
    .summary_at_port  (summary_at_port),
    .summary_sent     (sts_done),
    .rpt_tready       (rpt_tready),
    .sts_busy         (sts_busy),
    .sts_error        (sts_error)
  );

  // --------------------------------------------------------------------------
  // Input stage and accumulator
  // --------------------------------------------------------------------------
  occ_input u_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .input_shift (input_shift),
    .power       (power),
    .power_clip  (power_clip)
  );

  occ_accum u_accum (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_first (beat_first),
    .power      (power),
    .power_clip (power_clip),
    .pass_start (pass_start),
    .pass_stop  (stop),
    .pass_valid (pass_valid),
    .pass_data  (pass_data),
    .busy       (accum_busy),
    .clipped    (power_clipped)
  );

  // --------------------------------------------------------------------------
  // Window unit and sorter
  // --------------------------------------------------------------------------
  occ_window #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_window (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .enable       (window_enable),
    .start        (pass_start),
    .stop         (stop),
    .pass_valid   (pass_valid),
    .pass_data    (pass_data),
    .window_shift (window_shift),
    .peak_shift   (peak_shift),
    .noise_valid  (noise_valid),
    .noise_value  (noise_value),
    .clipped      (energy_clipped),
    .done         (window_done),
    .read_enable  (read_enable),
    .read_address (read_address),
    .energy_data  (energy_data),
    .peak_data    (peak_data)
  );

  occ_sort #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_sort (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (sort_clear),
    .insert_valid (noise_valid),
    .insert_value (noise_value),
    .rank         (noise_rank),
    .noise_floor  (noise_floor)
  );

  // --------------------------------------------------------------------------
  // Detector and report
  // --------------------------------------------------------------------------
  occ_detect u_detect (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .enable       (detect_enable),
    .start        (detect_start),
    .stop         (stop),
    .noise_floor  (noise_floor),
    .thr_req      (thr_req),
    .thr_addr     (thr_addr),
    .thr_ready    (thr_ready),
    .thr_rvalid   (thr_rvalid),
    .thr_rdata    (thr_rdata),
    .read_enable  (read_enable),
    .read_address (read_address),
    .energy_data  (energy_data),
    .peak_data    (peak_data),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_sent    (word_sent),
    .done         (detect_done),
    .idle         (detect_idle)
  );

  occ_report u_report (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (report_start),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .summary_request (summary_request),
    .summary_flags   (summary_flags),
    .summary_floor   (summary_floor),
    .summary_at_port (summary_at_port),
    .word_sent       (word_sent),
    .summary_sent    (sts_done),
    .rpt_tdata       (rpt_tdata),
    .rpt_tlast       (rpt_tlast),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready)
  );

endmodule
