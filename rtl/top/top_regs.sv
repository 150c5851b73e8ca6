// ----------------------------------------------------------------------------
// top_regs.sv  Register file, arm and abort, status and counters
// ----------------------------------------------------------------------------
module top_regs #(
  parameter int         SORT_DEPTH = 64,
  parameter logic [7:0] REVISION   = 8'h0A
) (
  input  logic        clk,
  input  logic        rst_n,

  // Bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        irq_level,

  // Table window
  output logic        table_valid,
  output logic        table_write,
  output logic [5:0]  table_index,
  output logic [27:0] table_wdata,
  input  logic        table_done,
  input  logic [27:0] table_rdata,

  // Partition configuration, four fields packed per partition
  output logic [3:0]  cfg_arm,
  output logic [3:0]  cfg_abort,
  output logic [15:0] cfg_antennas,
  output logic [7:0]  cfg_repetitions,
  output logic [15:0] cfg_input_shift,
  output logic [15:0] cfg_window_shift,
  output logic [27:0] cfg_noise_rank,

  // Status
  input  logic [3:0]  sts_busy,
  input  logic [3:0]  sts_error,
  input  logic [3:0]  held,
  input  logic [11:0] xbar_errors,
  input  logic [3:0]  summary_done,
  input  logic [6:0]  summary_detections,
  input  logic [5:0]  summary_flags
);

  localparam logic [15:0] ID_CODE = 16'h5052;
  localparam logic [7:0]  DEPTH   = 8'(SORT_DEPTH);
  // Release 1.1 reads 0x1A and 0x1B in the revision field
  localparam logic [7:0]  RELEASE = REVISION + 8'h10;

  localparam logic [4:0] WORD_ID         = 5'd0;
  localparam logic [4:0] WORD_CONTROL    = 5'd1;
  localparam logic [4:0] WORD_STATUS     = 5'd2;
  localparam logic [4:0] WORD_IRQ_STATUS = 5'd3;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'd4;
  localparam logic [1:0] FIELD_CFG       = 2'd0;
  localparam logic [1:0] FIELD_COUNT     = 2'd1;
  localparam logic [1:0] FIELD_LAST      = 2'd2;

  logic        register_space;
  logic        table_space;
  logic [4:0]  word;
  logic        partition_space;
  logic [1:0]  partition;
  logic [1:0]  field;
  logic        write_strobe;
  logic        table_wait;
  logic [31:0] read_value;

  logic [3:0]  arm_pending;
  logic [3:0]  busy;
  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [11:0] irq_events;
  logic [11:0] error_step;
  logic [63:0] occasions;
  logic [63:0] errors;
  logic [27:0] last_detections;
  logic [23:0] last_flags;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign register_space  = (access_address[11:7] == 5'd0);
  assign table_space     = (access_address[11:8] == 4'h4);
  assign word            = access_address[6:2];
  assign partition_space = register_space && (word[4:2] >= 3'd2) && (word[4:2] <= 3'd5);
  assign partition       = 2'(word[4:2] - 3'd2);
  assign field           = word[1:0];
  assign write_strobe    = access_valid && access_write && register_space;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      table_valid <= 1'b0;
      table_wait  <= 1'b0;
    end else begin
      access_done <= (access_valid && !table_space) || (table_wait && table_done);
      table_valid <= access_valid && table_space;
      if (access_valid && table_space) begin
        table_wait <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      table_write <= access_write;
      table_index <= access_address[7:2];
      table_wdata <= access_wdata[27:0];
    end
    if (access_valid && !table_space) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end else if (table_wait && table_done) begin
      access_rdata <= table_write ? 32'd0 : {4'd0, table_rdata};
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    if (register_space) begin
      case (word)
        WORD_ID:         read_value = {ID_CODE, DEPTH, RELEASE};
        WORD_STATUS:     read_value = {24'd0, held, busy};
        WORD_IRQ_STATUS: read_value = {20'd0, irq_status};
        WORD_IRQ_ENABLE: read_value = {20'd0, irq_enable};
        default:         read_value = '0;
      endcase
    end
    for (int p = 0; p < 4; p++) begin
      if (partition_space && (partition == 2'(p))) begin
        case (field)
          FIELD_CFG: begin
            read_value = {9'd0,
                          cfg_noise_rank[7*p +: 7],
                          cfg_window_shift[4*p +: 4],
                          cfg_input_shift[4*p +: 4],
                          2'd0,
                          cfg_repetitions[2*p +: 2],
                          cfg_antennas[4*p +: 4]};
          end
          FIELD_COUNT: begin
            read_value = {errors[16*p +: 16], occasions[16*p +: 16]};
          end
          FIELD_LAST: begin
            read_value = {18'd0,
                          last_flags[6*p +: 6],
                          1'b0,
                          last_detections[7*p +: 7]};
          end
          default: begin
            read_value = '0;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_antennas     <= '0;
      cfg_repetitions  <= '0;
      cfg_input_shift  <= '0;
      cfg_window_shift <= '0;
      cfg_noise_rank   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (write_strobe && partition_space && (field == FIELD_CFG) && (partition == 2'(p))) begin
          cfg_antennas[4*p +: 4]     <= access_wdata[3:0];
          cfg_repetitions[2*p +: 2]  <= access_wdata[5:4];
          cfg_input_shift[4*p +: 4]  <= access_wdata[11:8];
          cfg_window_shift[4*p +: 4] <= access_wdata[15:12];
          cfg_noise_rank[7*p +: 7]   <= access_wdata[22:16];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arm and abort
  // --------------------------------------------------------------------------
  // The partition's busy returns through the status stages, so an arm is
  // remembered until busy is seen. A second arm in that window is dropped
  // here, as the partition would drop it, and never reaches the crossbar.
  assign busy = sts_busy | arm_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_arm     <= '0;
      cfg_abort   <= '0;
      arm_pending <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_abort[p] <= write_strobe && (word == WORD_CONTROL) && access_wdata[4+p];
        cfg_arm[p]   <= write_strobe && (word == WORD_CONTROL) && access_wdata[p] &&
                        !access_wdata[4+p] && !busy[p];
        if (cfg_arm[p]) begin
          arm_pending[p] <= 1'b1;
        end else if (sts_busy[p]) begin
          arm_pending[p] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------
  // Framing errors of a cycle, from the partition and the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_step <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        error_step[3*p +: 3] <= xbar_errors[3*p +: 3] + 3'(sts_error[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      irq_events[p]   = summary_done[p];
      irq_events[4+p] = (error_step[3*p +: 3] != 3'd0);
      // Overload: the summary word written now has a saturation flag set
      irq_events[8+p] = summary_done[p] && (summary_flags[4] || summary_flags[5]);
    end
  end

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level  <= 1'b0;
    end else begin
      if (write_strobe && (word == WORD_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~access_wdata[11:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_strobe && (word == WORD_IRQ_ENABLE)) begin
        irq_enable <= access_wdata[11:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Counters and last summary
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasions       <= '0;
      errors          <= '0;
      last_detections <= '0;
      last_flags      <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (summary_done[p]) begin
          occasions[16*p +: 16]     <= occasions[16*p +: 16] + 16'd1;
          last_detections[7*p +: 7] <= summary_detections;
          last_flags[6*p +: 6]      <= summary_flags;
        end
        errors[16*p +: 16] <= saturate(errors[16*p +: 16], error_step[3*p +: 3]);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule
