// ----------------------------------------------------------------------------
// occ_report.sv  Report word buffer and summary word
// ----------------------------------------------------------------------------
module occ_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        word_valid,
  input  logic [43:0] word_data,
  input  logic        summary_request,
  input  logic [5:0]  summary_flags,
  input  logic [27:0] summary_floor,
  output logic        summary_at_port,
  output logic        word_sent,
  output logic        summary_sent,
  output logic [43:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic        rpt_tvalid,
  input  logic        rpt_tready
);

  // --------------------------------------------------------------------------
  // Push side
  // --------------------------------------------------------------------------
  logic [6:0]       detections;
  logic             summary_queued;
  logic [1:0]       queue_count;
  logic [2:0][44:0] queue_data;
  logic             summary_push;
  logic             push;
  logic [44:0]      push_data;
  logic             full;

  // The output register and three queue entries hold four words.
  assign full         = rpt_tvalid && (queue_count == 2'd3);
  assign summary_push = summary_request && !summary_queued && !word_valid && !full;
  assign push         = word_valid || summary_push;
  assign push_data    = word_valid ? {1'b0, word_data}
                                   : {1'b1, 3'b111, detections, summary_flags, summary_floor};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      detections     <= '0;
      summary_queued <= 1'b0;
    end else begin
      detections     <= detections + {6'd0, word_valid};
      summary_queued <= summary_queued || summary_push;
    end
  end

  // --------------------------------------------------------------------------
  // Next state for both outcomes at the port
  // --------------------------------------------------------------------------
  // rpt_tready drives only the selects of u_control and u_data, with reset
  // folded into the outcomes, so the port reaches every register through one
  // select.
  logic             valid_if_load;
  logic [44:0]      output_if_load;
  logic [2:0][44:0] queue_if_load;
  logic [1:0]       count_if_load;
  logic [2:0][44:0] queue_if_hold;
  logic [1:0]       count_if_hold;

  // Output register takes the queue head, or the new word when the queue is empty
  assign valid_if_load  = (queue_count != 2'd0) || push;
  assign output_if_load = (queue_count != 2'd0) ? queue_data[0] : push_data;
  assign count_if_load  = (queue_count != 2'd0) ? queue_count - 2'd1 + {1'b0, push} : 2'd0;
  assign count_if_hold  = queue_count + {1'b0, push};

  // The queue moves down on a load, and a new word goes behind the last entry
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    if (entry < 2) begin : g_shift
      assign queue_if_load[entry] = (push && (queue_count == 2'(entry + 1))) ? push_data : queue_data[entry+1];
    end else begin : g_top
      assign queue_if_load[entry] = (push && (queue_count == 2'(entry + 1))) ? push_data : queue_data[entry];
    end
    assign queue_if_hold[entry] = (push && (queue_count == 2'(entry))) ? push_data : queue_data[entry];
  end

  // Valid, last, queue count and the two accepted-word flags
  logic [5:0] control_if_load;
  logic [5:0] control_if_ready;
  logic [5:0] control_if_stall;
  logic [5:0] control_next;

  assign control_if_load  = {valid_if_load, output_if_load[44], count_if_load, 2'b00};
  assign control_if_ready = !rst_n ? '0
                          : {valid_if_load, output_if_load[44], count_if_load,
                             rpt_tvalid && !rpt_tlast, rpt_tvalid && rpt_tlast};
  assign control_if_stall = !rst_n     ? '0
                          : rpt_tvalid ? {1'b1, rpt_tlast, count_if_hold, 2'b00}
                          : control_if_load;

  occ_select #(
    .WIDTH (6)
  ) u_control (
    .select    (rpt_tready),
    .when_high (control_if_ready),
    .when_low  (control_if_stall),
    .result    (control_next)
  );

  always_ff @(posedge clk) begin
    {rpt_tvalid, rpt_tlast, queue_count, word_sent, summary_sent} <= control_next;
  end

  // Output word and queue entries
  logic [178:0] data_if_ready;
  logic [178:0] data_if_stall;
  logic [178:0] data_next;

  assign data_if_ready = {output_if_load[43:0], queue_if_load};
  assign data_if_stall = rpt_tvalid ? {rpt_tdata, queue_if_hold} : data_if_ready;

  occ_select #(
    .WIDTH (179)
  ) u_data (
    .select    (rpt_tready),
    .when_high (data_if_ready),
    .when_low  (data_if_stall),
    .result    (data_next)
  );

  always_ff @(posedge clk) begin
    {rpt_tdata, queue_data} <= data_next;
  end

  // --------------------------------------------------------------------------
  // Accepted words
  // --------------------------------------------------------------------------
  assign summary_at_port = rpt_tvalid && rpt_tlast;

endmodule
