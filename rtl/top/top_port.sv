// ----------------------------------------------------------------------------
// top_port.sv  Sample port slice, framer and grant state
// ----------------------------------------------------------------------------
module top_port (
  input  logic        clk,
  input  logic        rst_n,

  // Sample port
  input  logic [63:0] smp_tdata,
  input  logic [7:0]  smp_tuser,
  input  logic        smp_tlast,
  input  logic        smp_tvalid,
  output logic        smp_tready,

  // Arbitration
  output logic        request,
  output logic [1:0]  destination,
  input  logic        grant,
  input  logic [3:0]  grant_antennas,
  input  logic [1:0]  grant_repetitions,
  input  logic [3:0]  armed,
  output logic        stray,

  // Granted partition
  input  logic [3:0]  slice_ready,
  input  logic [3:0]  abort,
  output logic        offer,
  output logic        release_grant,
  output logic [72:0] beat
);

  localparam logic [1:0] MODE_FREE  = 2'd0;
  localparam logic [1:0] MODE_GRANT = 2'd1;
  localparam logic [1:0] MODE_STRAY = 2'd2;
  localparam logic [1:0] MODE_ABORT = 2'd3;

  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_user;
  logic        head_last;
  logic [5:0]  head_tag;
  logic        head_pop;

  logic [1:0]  mode;
  logic [1:0]  partition;
  logic        starting;
  logic [3:0]  frame_antennas;
  logic [1:0]  frame_repetitions;
  logic        request_hold;
  logic        tail_active;
  logic [5:0]  tail_tag;
  logic        tail_hit;
  logic        profile_start;
  logic        feeding;
  logic        frame_valid;
  logic        forwarded;
  logic        abort_end;
  logic        beat_take;
  logic        taken;
  logic        profile_end;
  logic        occasion_end;
  logic        ending;

  logic        profile_first;
  logic [5:0]  profile_tag;
  logic [8:0]  unused_beat_index;
  logic        unused_error_pulse;
  logic [2:0]  unused_error_flags;

  // --------------------------------------------------------------------------
  // Input slice next to the pins
  // --------------------------------------------------------------------------
  top_slice #(
    .WIDTH (73)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (smp_tvalid),
    .in_data   ({smp_tuser, smp_tlast, smp_tdata}),
    .in_ready  (smp_tready),
    .out_valid (head_valid),
    .out_data  ({head_user, head_last, head_data}),
    .out_ready (head_pop)
  );

  assign head_tag    = head_user[5:0];
  assign destination = head_user[7:6];
  assign beat        = {head_user, head_last, head_data};

  // --------------------------------------------------------------------------
  // Head beat decisions
  // --------------------------------------------------------------------------
  // Without a grant the head beat always starts a profile, unless it
  // continues a profile that ended at its 512th beat without tlast. Such
  // beats carry the tag of that profile's first beat. The tail of a profile 0
  // carries the tag that starts every occasion, so a beat with that tag
  // starts a profile once the partition it names is armed.
  assign tail_hit      = tail_active && (head_tag == tail_tag) &&
                         !((head_tag == 6'd0) && armed[destination]);
  assign profile_start = (mode == MODE_FREE) && head_valid && !tail_hit;
  assign stray         = profile_start && (head_tag != 6'd0);
  assign request       = request_hold && (mode == MODE_FREE);

  assign feeding     = (mode != MODE_FREE) && !starting && head_valid;
  assign frame_valid = feeding && ((mode != MODE_GRANT) || slice_ready[partition]);

  always_comb begin
    case (mode)
      MODE_FREE:  head_pop = head_valid && tail_hit;
      MODE_ABORT: head_pop = frame_valid && !abort_end;
      default:    head_pop = frame_valid;
    endcase
  end

  // --------------------------------------------------------------------------
  // Framer
  // --------------------------------------------------------------------------
  occ_frame u_frame (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (starting),
    .antennas      (frame_antennas),
    .repetitions   (frame_repetitions),
    .beat_valid    (frame_valid),
    .beat_tag      (head_tag),
    .beat_last     (head_last),
    .beat_take     (beat_take),
    .profile_first (profile_first),
    .beat_index    (unused_beat_index),
    .profile_end   (profile_end),
    .occasion_end  (occasion_end),
    .error_pulse   (unused_error_pulse),
    .error_flags   (unused_error_flags)
  );

  // Beats that the framer discards inside a granted occasion are offered
  // all the same, so the partition's own framer sees the same stream and
  // ends the occasion on the same beat.
  assign offer         = feeding && (mode == MODE_GRANT);
  assign taken         = frame_valid && beat_take;
  assign ending        = taken && ((mode == MODE_GRANT) ? occasion_end : profile_end);
  assign release_grant = ending && (mode == MODE_GRANT);

  // In an abort discard the framer sees the head beat before it is popped. A
  // profile that starts with repetition 0 and antenna 0 begins the next
  // occasion and ends the discard unpopped, unless nothing of the aborted
  // occasion was forwarded yet. A profile 0 tail ends it once its partition
  // is armed.
  assign abort_end = (mode == MODE_ABORT) && (head_tag == 6'd0) &&
                     ((profile_first && forwarded) || (feeding && !beat_take && armed[destination]));

  // --------------------------------------------------------------------------
  // Mode
  // --------------------------------------------------------------------------
  // The framer is started one cycle ahead of the first beat it counts. A
  // stray profile is framed as a one-profile occasion.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= MODE_FREE;
      partition    <= 2'd0;
      starting     <= 1'b0;
      request_hold <= 1'b0;
      tail_active  <= 1'b0;
      forwarded    <= 1'b0;
    end else begin
      starting     <= 1'b0;
      request_hold <= profile_start && (head_tag == 6'd0);
      case (mode)
        MODE_FREE: begin
          if (grant) begin
            mode      <= MODE_GRANT;
            partition <= destination;
            starting  <= 1'b1;
            forwarded <= 1'b0;
          end else if (stray) begin
            mode     <= MODE_STRAY;
            starting <= 1'b1;
          end
        end
        MODE_GRANT: begin
          if (frame_valid) begin
            forwarded <= 1'b1;
          end
          if (ending) begin
            mode <= MODE_FREE;
          end else if (abort[partition]) begin
            mode <= MODE_ABORT;
          end
        end
        default: begin
          if (ending || abort_end) begin
            mode <= MODE_FREE;
          end
        end
      endcase

      if (ending && !head_last) begin
        tail_active <= 1'b1;
      end else if ((mode == MODE_FREE) && head_valid && (!tail_hit || head_last)) begin
        tail_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((mode == MODE_FREE) && grant) begin
      frame_antennas    <= grant_antennas;
      frame_repetitions <= grant_repetitions;
    end else if (stray) begin
      frame_antennas    <= 4'd0;
      frame_repetitions <= 2'd0;
    end
    if (profile_first) begin
      profile_tag <= head_tag;
    end
    if (ending) begin
      tail_tag <= profile_first ? head_tag : profile_tag;
    end
  end

endmodule
