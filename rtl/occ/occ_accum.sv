// ----------------------------------------------------------------------------
// occ_accum.sv  Non-coherent accumulator over four bin banks
// ----------------------------------------------------------------------------
module occ_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [8:0]  beat_index,
  input  logic        beat_first,
  input  logic [47:0] power,
  input  logic        power_clip,
  input  logic        pass_start,
  input  logic        pass_stop,
  output logic        pass_valid,
  output logic [63:0] pass_data,
  output logic        busy,
  output logic        clipped
);

  // --------------------------------------------------------------------------
  // Window-pass read sequence
  // --------------------------------------------------------------------------
  logic       pass_active;
  logic [8:0] pass_index;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_stop) begin
      pass_active <= 1'b0;
      pass_index  <= '0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_index  <= '0;
    end else if (pass_active) begin
      pass_active <= (pass_index != 9'd511);
      pass_index  <= pass_index + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------
  logic       pipe_clk;
  logic [5:1] stage_valid;
  logic [5:1] stage_pass;

  assign busy = beat_valid || pass_active || (|stage_valid);

  lib_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Read issue beside the banks
  // --------------------------------------------------------------------------
  logic       issue_valid;
  logic       issue_read;
  logic [8:0] issue_index;
  logic [3:0] read_enable;
  logic [6:0] read_address;
  logic [3:0] read_taken;

  assign issue_valid = beat_valid || pass_active;
  assign issue_read  = pass_active || (beat_valid && !beat_first);
  assign issue_index = pass_active ? pass_index : beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_taken  <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_enable[bank] <= issue_read && (issue_index[8:7] == 2'(bank));
      end
      read_taken <= read_enable;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_address <= issue_index[6:0];
  end

  // --------------------------------------------------------------------------
  // Beat tags along the pipeline
  // --------------------------------------------------------------------------
  logic [8:0] stage_index [1:5];
  logic       stage_first [1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pass  <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue_valid};
      stage_pass  <= {stage_pass[4:1], pass_active};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_index[1] <= issue_index;
    stage_first[1] <= beat_first && !pass_active;
    stage_index[2] <= stage_index[1];
    stage_first[2] <= stage_first[1];
    stage_index[3] <= stage_index[2];
    stage_index[4] <= stage_index[3];
    stage_index[5] <= stage_index[4];
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------
  // A profile cut short by an early tlast can bring the same row back within
  // three beats, before its sum has reached the bank. The newest matching sum
  // in flight is then taken instead of the bank data.
  logic       accumulate_beat;
  logic [3:1] hit;
  logic       keep;
  logic [3:1] select_forward;
  logic [3:0] select_bank;
  logic       add_power;

  assign accumulate_beat = stage_valid[2] && !stage_pass[2];
  assign hit[1] = accumulate_beat && stage_valid[3] && !stage_pass[3] && (stage_index[3] == stage_index[2]);
  assign hit[2] = accumulate_beat && stage_valid[4] && !stage_pass[4] && (stage_index[4] == stage_index[2]);
  assign hit[3] = accumulate_beat && stage_valid[5] && !stage_pass[5] && (stage_index[5] == stage_index[2]);
  assign keep   = !stage_first[2];

  always_ff @(posedge pipe_clk) begin
    select_forward[1] <= keep && hit[1];
    select_forward[2] <= keep && !hit[1] && hit[2];
    select_forward[3] <= keep && !hit[1] && !hit[2] && hit[3];
    for (int bank = 0; bank < 4; bank++) begin
      select_bank[bank] <= keep && (hit == 3'b000) && (stage_index[2][8:7] == 2'(bank));
    end
    add_power <= accumulate_beat;
  end

  // --------------------------------------------------------------------------
  // Banks and read data registers
  // --------------------------------------------------------------------------
  logic [63:0] write_data;
  logic [63:0] write_delay [1:2];
  logic [6:0]  write_address;
  logic [3:0]  write_enable;
  logic [63:0] bank_data [4];
  logic [63:0] read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        read_clk;
    logic [63:0] captured;

    mem_tp128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (bank_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data)
    );

    lib_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_taken[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      captured <= bank_data[bank];
    end

    assign read_data[bank] = captured;
  end

  // --------------------------------------------------------------------------
  // Add and write back
  // --------------------------------------------------------------------------
  logic [63:0] operand;
  logic [23:0] power_even;
  logic [23:0] power_odd;

  assign operand = (read_data[0]   & {64{select_bank[0]}})
                 | (read_data[1]   & {64{select_bank[1]}})
                 | (read_data[2]   & {64{select_bank[2]}})
                 | (read_data[3]   & {64{select_bank[3]}})
                 | (write_data     & {64{select_forward[1]}})
                 | (write_delay[1] & {64{select_forward[2]}})
                 | (write_delay[2] & {64{select_forward[3]}});

  assign power_even = power[23:0]  & {24{add_power}};
  assign power_odd  = power[47:24] & {24{add_power}};

  // A counted beat whose power the input stage clipped. The qualifier is the
  // reset pipeline tag that add_power copies, so it is defined from reset.
  assign clipped = stage_valid[3] && !stage_pass[3] && power_clip;

  always_ff @(posedge pipe_clk) begin
    write_data[31:0]  <= operand[31:0]  + {8'h00, power_even};
    write_data[63:32] <= operand[63:32] + {8'h00, power_odd};
    write_address     <= stage_index[3][6:0];
    write_delay[1]    <= write_data;
    write_delay[2]    <= write_delay[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_enable[bank] <= stage_valid[3] && !stage_pass[3] && (stage_index[3][8:7] == 2'(bank));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window-pass output
  // --------------------------------------------------------------------------
  // Pass words go through the adder with a zero power, so the write data
  // register also carries them to the window unit.
  assign pass_valid = stage_valid[4] && stage_pass[4];
  assign pass_data  = write_data;

endmodule
