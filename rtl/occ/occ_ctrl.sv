// ----------------------------------------------------------------------------
// occ_ctrl.sv  Occasion sequence, framing and configuration
// ----------------------------------------------------------------------------
module occ_ctrl #(
  parameter int SORT_DEPTH = 32,
  parameter int RANK_BITS  = $clog2(SORT_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_tvalid,
  input  logic [5:0]           in_tag,
  input  logic                 in_tlast,
  output logic                 in_tready,
  input  logic [3:0]           cfg_antennas,
  input  logic [1:0]           cfg_repetitions,
  input  logic [3:0]           cfg_input_shift,
  input  logic [3:0]           cfg_window_shift,
  input  logic [6:0]           cfg_noise_rank,
  input  logic                 cfg_arm,
  input  logic                 cfg_abort,
  output logic [3:0]           input_shift,
  output logic [3:0]           window_shift,
  output logic [2:0]           peak_shift,
  output logic [RANK_BITS-1:0] noise_rank,
  output logic                 beat_valid,
  output logic [8:0]           beat_index,
  output logic                 beat_first,
  input  logic                 accum_busy,
  output logic                 pass_start,
  output logic                 stop,
  output logic                 sort_clear,
  output logic                 window_enable,
  input  logic                 window_done,
  output logic                 detect_enable,
  output logic                 detect_start,
  input  logic                 detect_done,
  input  logic                 detect_idle,
  input  logic [27:0]          noise_floor,
  input  logic                 power_clipped,
  input  logic                 energy_clipped,
  output logic                 report_start,
  output logic                 summary_request,
  output logic [5:0]           summary_flags,
  output logic [27:0]          summary_floor,
  input  logic                 summary_at_port,
  input  logic                 summary_sent,
  input  logic                 rpt_tready,
  output logic                 sts_busy,
  output logic                 sts_error
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    ACCUM   = 3'd1,
    DRAIN   = 3'd2,
    WINDOW  = 3'd3,
    NOISE   = 3'd4,
    DETECT  = 3'd5,
    ABORT   = 3'd6,
    SUMMARY = 3'd7
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic       arm_now;
  logic       armed;
  logic       abort_seen;
  logic       beat_held;
  logic [5:0] tag_held;
  logic       last_held;
  logic [3:0] antennas_held;
  logic [1:0] repetitions_held;
  logic [3:0] input_shift_held;
  logic [3:0] window_shift_held;
  logic [6:0] noise_rank_held;
  logic       occasion_end;
  logic       capture;

  assign arm_now = cfg_arm && !sts_busy;
  assign capture = in_tvalid && in_tready;

  // The last beat is framed a cycle after it is accepted, so in_tready falls
  // one cycle late and a beat accepted in that cycle is dropped. An abort
  // reaches in_tready through its port register, so a beat accepted in the
  // cycle after cfg_abort is dropped the same way.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy   <= 1'b0;
      in_tready  <= 1'b0;
      armed      <= 1'b0;
      abort_seen <= 1'b0;
      beat_held  <= 1'b0;
    end else begin
      sts_busy   <= sts_busy ? !(rpt_tready && summary_at_port) : cfg_arm;
      in_tready  <= arm_now || (in_tready && !stop && !occasion_end);
      armed      <= arm_now;
      abort_seen <= cfg_abort;
      beat_held  <= capture;
    end
  end

  always_ff @(posedge clk) begin
    tag_held          <= in_tag;
    last_held         <= in_tlast;
    antennas_held     <= cfg_antennas;
    repetitions_held  <= cfg_repetitions;
    input_shift_held  <= cfg_input_shift;
    window_shift_held <= cfg_window_shift;
    noise_rank_held   <= cfg_noise_rank;
  end

  // --------------------------------------------------------------------------
  // Captured configuration
  // --------------------------------------------------------------------------
  logic [3:0] antennas;
  logic [1:0] repetitions;
  logic [6:0] antenna_count;
  logic [6:0] repetition_count;
  logic [6:0] profiles;
  logic [5:0] profiles_less_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antennas     <= '0;
      repetitions  <= '0;
      input_shift  <= '0;
      window_shift <= '0;
      noise_rank   <= '0;
    end else if (armed) begin
      antennas     <= antennas_held;
      repetitions  <= repetitions_held;
      input_shift  <= input_shift_held;
      window_shift <= window_shift_held;
      noise_rank   <= (noise_rank_held > 7'(SORT_DEPTH - 1)) ? RANK_BITS'(SORT_DEPTH - 1)
                                                             : RANK_BITS'(noise_rank_held);
    end
  end

  // Peak scale ceil(log2(P)), the bit length of P - 1
  assign antenna_count    = {3'b000, antennas} + 7'd1;
  assign repetition_count = {5'b00000, repetitions} + 7'd1;
  assign profiles         = 7'(antenna_count * repetition_count);

  always_ff @(posedge clk) begin
    profiles_less_one <= 6'(profiles - 7'd1);
    peak_shift        <= (profiles_less_one[5]) ? 3'd6
                       : (profiles_less_one[4]) ? 3'd5
                       : (profiles_less_one[3]) ? 3'd4
                       : (profiles_less_one[2]) ? 3'd3
                       : (profiles_less_one[1]) ? 3'd2
                       : (profiles_less_one[0]) ? 3'd1
                       : 3'd0;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic       frame_valid;
  logic       frame_take;
  logic       profile_end;
  logic [2:0] error_flags;
  logic       first_profile;

  assign frame_valid = beat_held && (phase == ACCUM) && !abort_seen;

  // The partition counts its first profile itself, so profile_first is open.
  /* verilator lint_off PINCONNECTEMPTY */
  occ_frame u_frame (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (armed),
    .antennas      (antennas_held),
    .repetitions   (repetitions_held),
    .beat_valid    (frame_valid),
    .beat_tag      (tag_held),
    .beat_last     (last_held),
    .beat_take     (frame_take),
    .profile_first (),
    .beat_index    (beat_index),
    .profile_end   (profile_end),
    .occasion_end  (occasion_end),
    .error_pulse   (sts_error),
    .error_flags   (error_flags)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_profile <= 1'b0;
    end else if (armed) begin
      first_profile <= 1'b1;
    end else if (profile_end) begin
      first_profile <= 1'b0;
    end
  end

  assign beat_valid = frame_take;
  assign beat_first = first_profile;

  // --------------------------------------------------------------------------
  // Phase sequence
  // --------------------------------------------------------------------------
  logic [1:0] wait_count;
  logic       abortable;
  logic       aborted;
  logic       noise_known;

  assign abortable = (phase != IDLE) && (phase != SUMMARY) && (phase != ABORT);
  assign stop      = (phase == ABORT) || (abort_seen && abortable);

  always_comb begin
    phase_next = phase;
    if (abort_seen && abortable) begin
      phase_next = ABORT;
    end else begin
      case (phase)
        IDLE:    if (armed)                       phase_next = ACCUM;
        ACCUM:   if (occasion_end)                phase_next = DRAIN;
        DRAIN:   if (wait_count == 2'd2)          phase_next = WINDOW;
        WINDOW:  if (window_done)                 phase_next = NOISE;
        NOISE:   if (wait_count == 2'd1)          phase_next = DETECT;
        DETECT:  if (detect_done)                 phase_next = SUMMARY;
        ABORT:   if (detect_idle && !accum_busy)  phase_next = SUMMARY;
        SUMMARY: if (summary_sent)                phase_next = IDLE;
        default:                                  phase_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= IDLE;
      wait_count    <= '0;
      pass_start    <= 1'b0;
      detect_start  <= 1'b0;
      window_enable <= 1'b0;
      detect_enable <= 1'b0;
      aborted       <= 1'b0;
      noise_known   <= 1'b0;
    end else begin
      phase         <= phase_next;
      wait_count    <= (phase_next == phase) ? wait_count + 2'd1 : 2'd0;
      pass_start    <= (phase_next == WINDOW) && (phase != WINDOW);
      detect_start  <= (phase_next == DETECT) && (phase != DETECT);
      window_enable <= (phase_next == WINDOW) || (phase_next == NOISE) || (phase_next == DETECT);
      detect_enable <= (phase_next == DETECT) || (phase_next == ABORT);
      if (armed) begin
        aborted     <= 1'b0;
        noise_known <= 1'b0;
      end else begin
        aborted     <= aborted || (phase_next == ABORT);
        noise_known <= noise_known || (phase_next == DETECT);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Saturation flags
  // --------------------------------------------------------------------------
  // Cleared by a taken arm and kept through the occasion. Nothing clips
  // between occasions, so the clear and a clip never meet.
  logic power_saturated;
  logic energy_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n || armed) begin
      power_saturated  <= 1'b0;
      energy_saturated <= 1'b0;
    end else begin
      power_saturated  <= power_saturated || power_clipped;
      energy_saturated <= energy_saturated || energy_clipped;
    end
  end

  // --------------------------------------------------------------------------
  // Unit controls and summary
  // --------------------------------------------------------------------------
  assign sort_clear      = armed;
  assign report_start    = armed;
  assign summary_request = (phase == SUMMARY);
  assign summary_flags   = {energy_saturated, power_saturated, error_flags, aborted};
  assign summary_floor   = noise_known ? noise_floor : 28'd0;

endmodule
