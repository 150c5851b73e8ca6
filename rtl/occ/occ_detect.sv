// ----------------------------------------------------------------------------
// occ_detect.sv  Signature detector against the noise floor
// ----------------------------------------------------------------------------
module occ_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic        stop,
  input  logic [27:0] noise_floor,
  output logic        thr_req,
  output logic [5:0]  thr_addr,
  input  logic        thr_ready,
  input  logic        thr_rvalid,
  input  logic [27:0] thr_rdata,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [27:0] energy_data,
  input  logic [27:0] peak_data,
  output logic        word_valid,
  output logic [43:0] word_data,
  input  logic        word_sent,
  output logic        done,
  output logic        idle
);

  logic detect_clk;

  lib_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  // --------------------------------------------------------------------------
  // Table requests
  // --------------------------------------------------------------------------
  // thr_ready drives only the select of u_accept, and reset is folded into
  // both outcomes, so the port reaches these registers through one select.
  logic        running;
  logic [6:0]  requested;
  logic [1:0]  outstanding;
  logic [1:0]  in_flight;
  logic        consume;
  logic        response_valid;
  logic [6:0]  requested_base;
  logic [1:0]  outstanding_base;
  logic [1:0]  in_flight_base;
  logic        request_if_accept;
  logic        request_if_wait;
  logic [11:0] table_if_wait;
  logic [11:0] table_if_accept;
  logic [11:0] table_if_ready;
  logic [11:0] table_if_idle;
  logic [11:0] table_next;

  assign requested_base    = start ? 7'd0 : requested;
  assign outstanding_base  = start ? 2'd0 : outstanding - {1'b0, consume};
  assign in_flight_base    = in_flight - {1'b0, response_valid};
  assign request_if_accept = running && !stop && (requested < 7'd63) && (outstanding_base == 2'd0);
  assign request_if_wait   = running && !stop && (requested < 7'd64) && (outstanding_base < 2'd2);
  assign thr_addr          = requested[5:0];

  // Request, count, outstanding and in-flight fields, without and with an accept
  assign table_if_wait   = {request_if_wait, requested_base, outstanding_base, in_flight_base};
  assign table_if_accept = {request_if_accept, requested_base + 7'd1, outstanding_base + 2'd1, in_flight_base + 2'd1};
  assign table_if_ready  = !rst_n ? '0 : thr_req ? table_if_accept : table_if_wait;
  assign table_if_idle   = !rst_n ? '0 : table_if_wait;

  occ_select #(
    .WIDTH (12)
  ) u_accept (
    .select    (thr_ready),
    .when_high (table_if_ready),
    .when_low  (table_if_idle),
    .result    (table_next)
  );

  always_ff @(posedge clk) begin
    {thr_req, requested, outstanding, in_flight} <= table_next;
  end

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------
  logic [27:0] response_data;
  logic [27:0] queue_data [2];
  logic [1:0]  queue_count;
  logic        push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= thr_rvalid;
    end
  end

  always_ff @(posedge detect_clk) begin
    response_data <= thr_rdata;
  end

  assign push = response_valid && running && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n || start || stop) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, consume};
    end
  end

  always_ff @(posedge detect_clk) begin
    if (push && ((queue_count == 2'd0) || ((queue_count == 2'd1) && consume))) begin
      queue_data[0] <= response_data;
    end else if (consume) begin
      queue_data[0] <= queue_data[1];
    end
    if (push && (((queue_count == 2'd1) && !consume) || (queue_count == 2'd2))) begin
      queue_data[1] <= response_data;
    end
  end

  // --------------------------------------------------------------------------
  // Window sequencer
  // --------------------------------------------------------------------------
  logic        head_enable;
  logic        head_type_a;
  logic [5:0]  head_offset;
  logic [2:0]  credits;
  logic [6:0]  loaded;
  logic        current_valid;
  logic        current_enable;
  logic [1:0]  current_step;
  logic        current_plus;
  logic        current_minus;
  logic        current_last;
  logic [5:0]  current_signature;
  logic [5:0]  current_window_plus;
  logic [5:0]  current_window_minus;
  logic [11:0] current_scale;

  // Entry fields {reserved, enable, mask, set_type[1:0], d[5:0], scale[11:0]}
  assign head_enable = queue_data[0][25];
  assign head_type_a = (queue_data[0][19:18] == 2'd1);
  assign head_offset = queue_data[0][17:12];

  assign current_last = !current_enable
                     || ((current_step == 2'd0) && !current_plus)
                     || ((current_step == 2'd1) && !current_minus)
                     || (current_step == 2'd2);

  assign consume = (!current_valid || current_last) && (queue_count != 2'd0) && running && !stop
                && (!head_enable || (credits != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      current_valid <= 1'b0;
      current_step  <= '0;
    end else if (consume) begin
      current_valid <= 1'b1;
      current_step  <= '0;
    end else if (current_valid && current_last) begin
      current_valid <= 1'b0;
    end else if (current_valid) begin
      current_step <= current_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      loaded <= '0;
    end else if (consume) begin
      loaded <= loaded + 7'd1;
    end
  end

  // A window equal to one already taken is skipped, so d = 0 takes s alone
  // and d = 32 takes s and s + 32.
  always_ff @(posedge detect_clk) begin
    if (consume) begin
      current_enable       <= head_enable;
      current_plus         <= head_type_a && (head_offset != 6'd0);
      current_minus        <= head_type_a && (head_offset[4:0] != 5'd0);
      current_signature    <= loaded[5:0];
      current_window_plus  <= loaded[5:0] + head_offset;
      current_window_minus <= loaded[5:0] - head_offset;
      current_scale        <= queue_data[0][11:0];
    end
  end

  assign read_enable  = current_valid && current_enable && !stop;
  assign read_address = (current_step == 2'd0) ? current_signature
                      : (current_step == 2'd1) ? current_window_plus
                      : current_window_minus;

  // --------------------------------------------------------------------------
  // Read tags, aligned with the buffer read data
  // --------------------------------------------------------------------------
  logic [3:1]  tag_valid;
  logic        tag_first [1:3];
  logic        tag_last [1:3];
  logic [5:0]  tag_signature [1:3];
  logic [11:0] tag_scale;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], read_enable};
    end
  end

  always_ff @(posedge detect_clk) begin
    tag_first[1]     <= (current_step == 2'd0);
    tag_last[1]      <= current_last;
    tag_signature[1] <= current_signature;
    tag_scale        <= current_scale;
    for (int stage = 2; stage <= 3; stage++) begin
      tag_first[stage]     <= tag_first[stage-1];
      tag_last[stage]      <= tag_last[stage-1];
      tag_signature[stage] <= tag_signature[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Threshold, scale times noise floor
  // --------------------------------------------------------------------------
  logic [11:0][39:0] scale_rows;
  logic [3:0][39:0]  scale_partial;
  logic [3:0][39:0]  scale_partial_held;
  logic [1:0][39:0]  scale_pair;
  logic [1:0][39:0]  scale_pair_held;
  logic [39:0]       threshold;

  for (genvar row = 0; row < 12; row++) begin : g_row
    assign scale_rows[row] = tag_scale[row] ? (40'(noise_floor) << row) : 40'd0;
  end

  occ_carry_save #(
    .WIDTH   (40),
    .ROWS    (12),
    .OUTPUTS (4)
  ) u_tree (
    .rows    (scale_rows),
    .reduced (scale_partial)
  );

  occ_carry_save #(
    .WIDTH   (40),
    .ROWS    (4),
    .OUTPUTS (2)
  ) u_pair (
    .rows    (scale_partial_held),
    .reduced (scale_pair)
  );

  always_ff @(posedge detect_clk) begin
    scale_partial_held <= scale_partial;
    scale_pair_held    <= scale_pair;
    threshold          <= scale_pair_held[0] + scale_pair_held[1];
  end

  // --------------------------------------------------------------------------
  // Combine windows
  // --------------------------------------------------------------------------
  logic        retire;
  logic [5:0]  retire_signature;
  logic [30:0] combined;
  logic [23:0] best_value;
  logic [3:0]  best_offset;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      retire <= 1'b0;
    end else begin
      retire <= tag_valid[3] && tag_last[3];
    end
  end

  always_ff @(posedge detect_clk) begin
    retire_signature <= tag_signature[3];
    combined         <= (tag_first[3] ? 31'd0 : combined) + {3'b000, energy_data};
    if (tag_first[3] || (peak_data[23:0] > best_value)) begin
      best_value  <= peak_data[23:0];
      best_offset <= peak_data[27:24];
    end
  end

  // --------------------------------------------------------------------------
  // Compare and report
  // --------------------------------------------------------------------------
  logic detected;
  logic returned;

  assign detected = {1'b0, combined, 8'h00} > threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      returned   <= 1'b0;
    end else begin
      word_valid <= retire && detected && !stop;
      returned   <= retire && !detected;
    end
  end

  always_ff @(posedge detect_clk) begin
    word_data <= {3'b000, retire_signature, best_offset, combined};
  end

  // --------------------------------------------------------------------------
  // Output buffer credits
  // --------------------------------------------------------------------------
  // Every enabled signature holds one credit from its start until its word has
  // left the output buffer, or until it retires without a word.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - {2'b00, consume && head_enable} + {2'b00, returned} + {2'b00, word_sent};
    end
  end

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------
  logic pipeline_empty;

  assign pipeline_empty = !current_valid && (tag_valid == 3'b000) && !retire && !word_valid;
  assign done           = running && (loaded == 7'd64) && pipeline_empty;
  assign idle           = pipeline_empty && (in_flight == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || stop || done) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

endmodule
