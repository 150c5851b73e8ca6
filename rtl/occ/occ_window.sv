// ----------------------------------------------------------------------------
// occ_window.sv  Window energies, peaks and noise windows
// ----------------------------------------------------------------------------
module occ_window #(
  parameter int SORT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic        stop,
  input  logic        pass_valid,
  input  logic [63:0] pass_data,
  input  logic [3:0]  window_shift,
  input  logic [2:0]  peak_shift,
  output logic        noise_valid,
  output logic        clipped,
  output logic [27:0] noise_value,
  output logic        done,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [27:0] energy_data,
  output logic [27:0] peak_data
);

  // --------------------------------------------------------------------------
  // Noise window constants
  // --------------------------------------------------------------------------
  function automatic int noise_window_bins();
    return 2 * (512 / SORT_DEPTH);
  endfunction

  function automatic int noise_scale(input int window_bins);
    return (2 * 16 * 4096 + window_bins) / (2 * window_bins);
  endfunction

  function automatic int ones(input int value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      count = count + ((value >> bit_index) & 1);
    end
    return count;
  endfunction

  function automatic int set_bit(input int value, input int number);
    int seen;
    int position;
    seen     = 0;
    position = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (((value >> bit_index) & 1) != 0) begin
        if (seen == number) begin
          position = bit_index;
        end
        seen = seen + 1;
      end
    end
    return position;
  endfunction

  localparam int NOISE_BINS  = noise_window_bins();
  localparam int NOISE_WORDS = NOISE_BINS / 2;
  localparam int NOISE_SCALE = noise_scale(NOISE_BINS);
  localparam int SCALE_ONES  = ones(NOISE_SCALE);
  localparam int TREE_ROWS   = (SCALE_ONES < 2) ? 2 : SCALE_ONES;

  function automatic logic [27:0] saturate(input logic [36:0] value);
    return (|value[36:28]) ? 28'hFFFFFFF : value[27:0];
  endfunction

  // --------------------------------------------------------------------------
  // Clock and word counters
  // --------------------------------------------------------------------------
  logic       window_clk;
  logic [8:0] word_index;

  lib_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_index <= '0;
    end else if (pass_valid) begin
      word_index <= word_index + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pair sum and larger bin
  // --------------------------------------------------------------------------
  logic        valid_1;
  logic        last_1;
  logic [8:0]  index_1;
  logic [32:0] pair_sum;
  logic [31:0] pair_peak;
  logic        pair_odd;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      valid_1 <= 1'b0;
      last_1  <= 1'b0;
    end else begin
      valid_1 <= pass_valid;
      last_1  <= pass_valid && (word_index == 9'd511);
    end
  end

  always_ff @(posedge window_clk) begin
    index_1   <= word_index;
    pair_sum  <= {1'b0, pass_data[31:0]} + {1'b0, pass_data[63:32]};
    pair_odd  <= pass_data[63:32] > pass_data[31:0];
    pair_peak <= (pass_data[63:32] > pass_data[31:0]) ? pass_data[63:32] : pass_data[31:0];
  end

  // --------------------------------------------------------------------------
  // Window sums and running peak
  // --------------------------------------------------------------------------
  logic        window_end_2;
  logic        last_2;
  logic [5:0]  signature_2;
  logic [35:0] energy_sum;
  logic [31:0] peak_value;
  logic [3:0]  peak_offset;
  logic        window_first_1;

  // Pass words arrive on consecutive cycles, so the sums restart on the
  // window's first word and need no valid qualifier.
  assign window_first_1 = (index_1[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      window_end_2 <= 1'b0;
      last_2       <= 1'b0;
    end else begin
      window_end_2 <= valid_1 && (index_1[2:0] == 3'd7);
      last_2       <= last_1;
    end
  end

  always_ff @(posedge window_clk) begin
    signature_2 <= index_1[8:3];
    energy_sum  <= (window_first_1 ? 36'd0 : energy_sum) + {3'b000, pair_sum};
    if (window_first_1 || (pair_peak > peak_value)) begin
      peak_value  <= pair_peak;
      peak_offset <= {index_1[2:0], pair_odd};
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write or detector read
  // --------------------------------------------------------------------------
  logic        buffer_enable;
  logic        buffer_write;
  logic [5:0]  buffer_address;
  logic [27:0] energy_write;
  logic [27:0] peak_write;
  logic [35:0] energy_shifted;
  logic [23:0] peak_scaled;
  logic [27:0] energy_read;
  logic [27:0] peak_read;
  logic        energy_clip;
  logic        noise_clipped;

  assign energy_shifted = energy_sum >> window_shift;
  assign peak_scaled    = 24'(peak_value >> peak_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_enable <= 1'b0;
      buffer_write  <= 1'b0;
    end else begin
      buffer_enable <= window_end_2 || read_enable;
      buffer_write  <= window_end_2;
    end
  end

  always_ff @(posedge window_clk) begin
    buffer_address <= window_end_2 ? signature_2 : read_address;
    energy_write   <= saturate({1'b0, energy_shifted});
    energy_clip    <= |energy_shifted[35:28];
    peak_write     <= {peak_offset, peak_scaled};
  end

  mem_sp64x28 u_energy (
    .clk          (clk),
    .enable       (buffer_enable),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (energy_write),
    .read_data    (energy_read)
  );

  mem_sp64x28 u_peak (
    .clk          (clk),
    .enable       (buffer_enable),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (peak_write),
    .read_data    (peak_read)
  );

  // Read data registers beside the buffers
  always_ff @(posedge window_clk) begin
    energy_data <= energy_read;
    peak_data   <= peak_read;
  end

  // --------------------------------------------------------------------------
  // Noise windows
  // --------------------------------------------------------------------------
  if (NOISE_BINS == 16) begin : g_shared
    // Noise windows are the signature windows, so the energy write data is
    // inserted as it stands.
    logic noise_pending;
    logic last_3;

    always_ff @(posedge clk) begin
      if (!rst_n || stop) begin
        noise_pending <= 1'b0;
        last_3        <= 1'b0;
      end else begin
        noise_pending <= window_end_2 && (32'(signature_2) < SORT_DEPTH);
        last_3        <= last_2;
      end
    end

    assign noise_valid   = noise_pending;
    assign noise_value   = energy_write;
    assign noise_clipped = 1'b0;
    assign done          = last_3;
  end else begin : g_scaled
    localparam int PRODUCT_BITS = 49;
    localparam int WORD_BITS    = $clog2(NOISE_WORDS);
    localparam int WINDOW_BITS  = $clog2(SORT_DEPTH);

    // Noise window position of each pass word
    logic [WORD_BITS-1:0]   noise_word;
    logic [WINDOW_BITS-1:0] noise_window;
    logic                   noise_open;
    logic                   noise_last_word;
    logic                   noise_first_1;
    logic                   noise_end_1;

    assign noise_last_word = (noise_word == WORD_BITS'(NOISE_WORDS - 1));

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        noise_word   <= '0;
        noise_window <= '0;
        noise_open   <= 1'b1;
      end else if (pass_valid && noise_last_word) begin
        noise_word   <= '0;
        noise_window <= noise_window + 1'b1;
        noise_open   <= noise_open && (noise_window != WINDOW_BITS'(SORT_DEPTH - 1));
      end else if (pass_valid) begin
        noise_word <= noise_word + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || stop) begin
        noise_end_1 <= 1'b0;
      end else begin
        noise_end_1 <= pass_valid && noise_open && noise_last_word;
      end
    end

    always_ff @(posedge window_clk) begin
      noise_first_1 <= (noise_word == '0);
    end

    // Noise window sums
    logic        noise_end_2;
    logic [35:0] noise_sum;

    always_ff @(posedge clk) begin
      if (!rst_n || stop) begin
        noise_end_2 <= 1'b0;
      end else begin
        noise_end_2 <= noise_end_1;
      end
    end

    always_ff @(posedge window_clk) begin
      noise_sum <= (noise_first_1 ? 36'd0 : noise_sum) + {3'b000, pair_sum};
    end

    // Sum times the scale constant, one row per set bit
    logic [TREE_ROWS-1:0][PRODUCT_BITS-1:0] scale_rows;
    logic [1:0][PRODUCT_BITS-1:0]           product_rows;
    logic [1:0][PRODUCT_BITS-1:0]           product_held;

    for (genvar row = 0; row < TREE_ROWS; row++) begin : g_row
      if (row < SCALE_ONES) begin : g_live
        assign scale_rows[row] = PRODUCT_BITS'(noise_sum) << set_bit(NOISE_SCALE, row);
      end else begin : g_zero
        assign scale_rows[row] = '0;
      end
    end

    occ_carry_save #(
      .WIDTH   (PRODUCT_BITS),
      .ROWS    (TREE_ROWS),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (scale_rows),
      .reduced (product_rows)
    );

    logic noise_end_3;
    logic noise_end_4;
    logic noise_pending;
    logic last_3;
    logic last_4;
    logic last_5;

    always_ff @(posedge clk) begin
      if (!rst_n || stop) begin
        noise_end_3   <= 1'b0;
        noise_end_4   <= 1'b0;
        noise_pending <= 1'b0;
        last_3        <= 1'b0;
        last_4        <= 1'b0;
        last_5        <= 1'b0;
      end else begin
        noise_end_3   <= noise_end_2;
        noise_end_4   <= noise_end_3;
        noise_pending <= noise_end_4;
        last_3        <= last_2;
        last_4        <= last_3;
        last_5        <= last_4;
      end
    end

    logic [36:0] normalized;
    logic [36:0] normalized_shifted;
    logic [27:0] noise_result;

    always_ff @(posedge window_clk) begin
      product_held <= product_rows;
      normalized   <= 37'((product_held[0] + product_held[1]) >> 12);
      noise_result <= saturate(normalized_shifted);
    end

    assign normalized_shifted = normalized >> window_shift;

    assign noise_valid = noise_pending;
    assign noise_value = noise_result;
    assign done        = last_5;

    // A noise window of two whole signature windows clips only with one of
    // them, which the energy write already reports.
    if (NOISE_BINS == 32) begin : g_whole
      assign noise_clipped = 1'b0;
    end else begin : g_part
      logic noise_clip;

      always_ff @(posedge window_clk) begin
        noise_clip <= |normalized_shifted[36:28];
      end

      assign noise_clipped = noise_pending && noise_clip;
    end
  end

  // A written window energy or an inserted noise value that was clipped.
  // With 16-bin noise windows the inserted values are the written energies.
  assign clipped = (buffer_write && energy_clip) || noise_clipped;

endmodule
