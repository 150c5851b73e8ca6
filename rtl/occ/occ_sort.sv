// ----------------------------------------------------------------------------
// occ_sort.sv  Insertion sorter for the noise floor
// ----------------------------------------------------------------------------
module occ_sort #(
  parameter int SORT_DEPTH = 32,
  parameter int RANK_BITS  = $clog2(SORT_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 insert_valid,
  input  logic [27:0]          insert_value,
  input  logic [RANK_BITS-1:0] rank,
  output logic [27:0]          noise_floor
);

  localparam int GROUPS = (SORT_DEPTH + 7) / 8;

  // --------------------------------------------------------------------------
  // Broadcast, one copy of the value and of the clear per group
  // --------------------------------------------------------------------------
  // The copies share their inputs, so they are kept apart from merging in
  // synthesis. Each one drives only its own group.
  logic [27:0]       value_copy [GROUPS];
  logic [GROUPS-1:0] clear_copy;
  logic              insert_pending;

  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    logic [27:0] value;
    logic        group_clear;

    (* keep *)
    always_ff @(posedge clk) begin
      value <= insert_value;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_clear <= 1'b0;
      end else begin
        group_clear <= clear;
      end
    end

    assign value_copy[group] = value;
    assign clear_copy[group] = group_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_pending <= 1'b0;
    end else begin
      insert_pending <= insert_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [27:0]           entry [SORT_DEPTH];
  logic [SORT_DEPTH-1:0] less;

  for (genvar index = 0; index < SORT_DEPTH; index++) begin : g_less
    assign less[index] = value_copy[index/8] < entry[index];
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = 8 * group;
    localparam int LAST  = (FIRST + 7 < SORT_DEPTH) ? FIRST + 7 : SORT_DEPTH - 1;

    logic group_clk;
    logic group_enable;

    // The entries hold between insertions only through this gate, which
    // opens on a clear or when the new value lands in or below the group.
    assign group_enable = clear_copy[group] || (insert_pending && less[LAST]);

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [27:0] stored [LAST-FIRST+1];

    for (genvar index = FIRST; index <= LAST; index++) begin : g_entry
      assign entry[index] = stored[index-FIRST];

      if (index == 0) begin : g_bottom
        always_ff @(posedge group_clk) begin
          if (clear_copy[group]) begin
            stored[index-FIRST] <= '1;
          end else if (less[index]) begin
            stored[index-FIRST] <= value_copy[group];
          end
        end
      end else begin : g_upper
        always_ff @(posedge group_clk) begin
          if (clear_copy[group]) begin
            stored[index-FIRST] <= '1;
          end else if (less[index] && less[index-1]) begin
            stored[index-FIRST] <= entry[index-1];
          end else if (less[index]) begin
            stored[index-FIRST] <= value_copy[group];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Noise floor
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    noise_floor <= entry[rank];
  end

endmodule
