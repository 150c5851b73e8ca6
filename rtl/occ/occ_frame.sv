// ----------------------------------------------------------------------------
// occ_frame.sv  Profile and beat framing with error checks
// ----------------------------------------------------------------------------
module occ_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] antennas,
  input  logic [1:0] repetitions,
  input  logic       beat_valid,
  input  logic [5:0] beat_tag,
  input  logic       beat_last,
  output logic       beat_take,
  output logic       profile_first,
  output logic [8:0] beat_index,
  output logic       profile_end,
  output logic       occasion_end,
  output logic       error_pulse,
  output logic [2:0] error_flags
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [3:0] antenna_last;
  logic [1:0] repetition_last;
  logic [3:0] antenna;
  logic [1:0] repetition;
  logic [8:0] beat;
  logic [5:0] profile_tag;
  logic       discarding;
  logic [5:0] discard_tag;
  logic       complete;
  logic [6:0] pending;

  // --------------------------------------------------------------------------
  // Beat classification
  // --------------------------------------------------------------------------
  logic discard_hit;
  logic counted;
  logic beat_end;
  logic final_profile;
  logic tag_error;
  logic early_error;
  logic missing_error;

  assign discard_hit   = discarding && (beat_tag == discard_tag);
  assign beat_take     = beat_valid && !discard_hit;
  assign counted       = beat_take && !complete;
  assign beat_end      = beat_last || (beat == 9'd511);
  assign final_profile = (antenna == antenna_last) && (repetition == repetition_last);

  assign beat_index    = beat;
  assign profile_first = counted && (beat == 9'd0);
  assign profile_end   = counted && beat_end;
  assign occasion_end  = profile_end && final_profile;

  assign tag_error     = profile_first && (beat_tag != {repetition, antenna});
  assign early_error   = profile_end && beat_last && (beat != 9'd511);
  assign missing_error = profile_end && !beat_last;

  // --------------------------------------------------------------------------
  // Counters and discard state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antenna_last    <= '0;
      repetition_last <= '0;
      antenna         <= '0;
      repetition      <= '0;
      beat            <= '0;
      discarding      <= 1'b0;
      complete        <= 1'b1;
    end else if (start) begin
      antenna_last    <= antennas;
      repetition_last <= repetitions;
      antenna         <= '0;
      repetition      <= '0;
      beat            <= '0;
      discarding      <= 1'b0;
      complete        <= 1'b0;
    end else if (beat_valid) begin
      if (discard_hit) begin
        discarding <= !beat_last;
      end else begin
        discarding <= 1'b0;
      end

      if (counted && beat_end) begin
        beat <= '0;
        if (!beat_last) begin
          discarding <= 1'b1;
        end
        if (final_profile) begin
          complete <= 1'b1;
        end else if (antenna == antenna_last) begin
          antenna    <= '0;
          repetition <= repetition + 2'd1;
        end else begin
          antenna <= antenna + 4'd1;
        end
      end else if (counted) begin
        beat <= beat + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (profile_first) begin
      profile_tag <= beat_tag;
    end
    if (missing_error) begin
      discard_tag <= profile_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  // One beat can carry two errors (a wrong tag on a one-beat profile), so
  // events are queued and leave as one pulse a cycle.
  logic [1:0] events;
  logic [6:0] queued_events;

  assign events        = {1'b0, tag_error} + {1'b0, early_error} + {1'b0, missing_error};
  assign queued_events = pending + {5'd0, events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulse <= 1'b0;
      pending     <= '0;
      error_flags <= '0;
    end else begin
      error_pulse <= (queued_events != 7'd0);
      pending     <= (queued_events != 7'd0) ? queued_events - 7'd1 : 7'd0;
      if (start) begin
        error_flags <= '0;
      end else begin
        error_flags <= error_flags | {tag_error, missing_error, early_error};
      end
    end
  end

endmodule
