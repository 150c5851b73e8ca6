// ----------------------------------------------------------------------------
// top_xbar.sv  Sample port crossbar with occasion grants
// ----------------------------------------------------------------------------
module top_xbar (
  input  logic         clk,
  input  logic         rst_n,

  // Sample ports, port q in slice q
  input  logic [255:0] smp_tdata,
  input  logic [31:0]  smp_tuser,
  input  logic [3:0]   smp_tlast,
  input  logic [3:0]   smp_tvalid,
  output logic [3:0]   smp_tready,

  // Partition inputs, partition p in slice p
  output logic [255:0] in_tdata,
  output logic [31:0]  in_tuser,
  output logic [3:0]   in_tlast,
  output logic [3:0]   in_tvalid,
  input  logic [3:0]   in_tready,

  // Control
  input  logic [3:0]   arm,
  input  logic [3:0]   abort,
  input  logic [15:0]  cfg_antennas,
  input  logic [7:0]   cfg_repetitions,

  // Status
  output logic [3:0]   held,
  output logic [11:0]  errors
);

  logic [3:0]   arm_seen;
  logic [3:0]   abort_seen;
  logic [15:0]  active_antennas;
  logic [7:0]   active_repetitions;
  logic [3:0]   armed;
  logic [7:0]   owner;

  logic [3:0]   request;
  logic [7:0]   destination;
  logic [3:0]   port_grant;
  logic [15:0]  grant_antennas;
  logic [7:0]   grant_repetitions;
  logic [3:0]   stray;
  logic [3:0]   offer;
  logic [3:0]   release_grant;
  logic [291:0] beat;
  logic [3:0]   slice_ready;

  logic [3:0]   partition_grant;
  logic [7:0]   winner;
  logic [3:0]   contender;

  logic [3:0]   push;
  logic [291:0] push_beat;
  logic [291:0] slice_beat;

  // --------------------------------------------------------------------------
  // Arm and abort from the register file
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_seen   <= '0;
      abort_seen <= '0;
    end else begin
      arm_seen   <= arm;
      abort_seen <= abort;
    end
  end

  // Frame size of the occasion, captured with the partition's own copy
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (arm_seen[p]) begin
        active_antennas[4*p +: 4]    <= cfg_antennas[4*p +: 4];
        active_repetitions[2*p +: 2] <= cfg_repetitions[2*p +: 2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  for (genvar q = 0; q < 4; q++) begin : g_port
    top_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .smp_tdata         (smp_tdata[64*q +: 64]),
      .smp_tuser         (smp_tuser[8*q +: 8]),
      .smp_tlast         (smp_tlast[q]),
      .smp_tvalid        (smp_tvalid[q]),
      .smp_tready        (smp_tready[q]),
      .request           (request[q]),
      .destination       (destination[2*q +: 2]),
      .grant             (port_grant[q]),
      .grant_antennas    (grant_antennas[4*q +: 4]),
      .grant_repetitions (grant_repetitions[2*q +: 2]),
      .armed             (armed),
      .stray             (stray[q]),
      .slice_ready       (slice_ready),
      .abort             (abort_seen),
      .offer             (offer[q]),
      .release_grant     (release_grant[q]),
      .beat              (beat[73*q +: 73])
    );

    assign grant_antennas[4*q +: 4]    = active_antennas[4*destination[2*q +: 2] +: 4];
    assign grant_repetitions[2*q +: 2] = active_repetitions[2*destination[2*q +: 2] +: 2];
  end

  // --------------------------------------------------------------------------
  // Grant arbiter
  // --------------------------------------------------------------------------
  // The lowest port wins an armed partition that no port holds
  always_comb begin
    port_grant      = '0;
    partition_grant = '0;
    winner          = '0;
    contender       = '0;
    for (int p = 0; p < 4; p++) begin
      for (int q = 3; q >= 0; q--) begin
        if (request[q] && (destination[2*q +: 2] == 2'(p))) begin
          winner[2*p +: 2] = 2'(q);
          contender[p]     = 1'b1;
        end
      end
      if (contender[p] && armed[p] && !held[p] && !abort_seen[p]) begin
        partition_grant[p]           = 1'b1;
        port_grant[winner[2*p +: 2]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
      held  <= '0;
      owner <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (abort_seen[p]) begin
          armed[p] <= 1'b0;
          held[p]  <= 1'b0;
        end else if (partition_grant[p]) begin
          armed[p]        <= 1'b0;
          held[p]         <= 1'b1;
          owner[2*p +: 2] <= winner[2*p +: 2];
        end else begin
          if (arm_seen[p]) begin
            armed[p] <= 1'b1;
          end
          if (release_grant[owner[2*p +: 2]]) begin
            held[p] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partition input slices
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      push[p]               = held[p] && offer[owner[2*p +: 2]];
      push_beat[73*p +: 73] = beat[73*owner[2*p +: 2] +: 73];
    end
  end

  // An abort empties the slice, so no beat of the aborted occasion is left
  // to enter the partition at its next arm.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    top_slice #(
      .WIDTH (73)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (abort_seen[p]),
      .in_valid  (push[p]),
      .in_data   (push_beat[73*p +: 73]),
      .in_ready  (slice_ready[p]),
      .out_valid (in_tvalid[p]),
      .out_data  (slice_beat[73*p +: 73]),
      .out_ready (in_tready[p])
    );

    assign in_tuser[8*p +: 8]   = slice_beat[73*p + 65 +: 8];
    assign in_tlast[p]          = slice_beat[73*p + 64];
    assign in_tdata[64*p +: 64] = slice_beat[73*p +: 64];
  end

  // --------------------------------------------------------------------------
  // Framing errors seen by the crossbar
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        errors[3*p +: 3] <= 3'(abort_seen[p] && held[p]) +
                            3'(stray[0] && (destination[1:0] == 2'(p))) +
                            3'(stray[1] && (destination[3:2] == 2'(p))) +
                            3'(stray[2] && (destination[5:4] == 2'(p))) +
                            3'(stray[3] && (destination[7:6] == 2'(p)));
      end
    end
  end

endmodule
