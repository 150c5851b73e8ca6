// ----------------------------------------------------------------------------
// xcheck_occ_tb.sv  Known control outputs after reset, partition
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_occ_tb;

  localparam int RUN = 300;

  // --------------------------------------------------------------------------
  // Clock, reset and idle inputs
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  wire        in_tready;
  wire        thr_req;
  wire [5:0]  thr_addr;
  wire [43:0] rpt_tdata;
  wire        rpt_tlast;
  wire        rpt_tvalid;
  wire        sts_busy;
  wire        sts_done;
  wire        sts_error;
  wire [3:0]  scan_out;

  prach_occ u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_tdata         (64'd0),
    .in_tuser         (8'd0),
    .in_tlast         (1'b0),
    .in_tvalid        (1'b0),
    .in_tready        (in_tready),
    .cfg_antennas     (4'd0),
    .cfg_repetitions  (2'd0),
    .cfg_input_shift  (4'd0),
    .cfg_window_shift (4'd0),
    .cfg_noise_rank   (7'd0),
    .cfg_arm          (1'b0),
    .cfg_abort        (1'b0),
    .thr_req          (thr_req),
    .thr_addr         (thr_addr),
    .thr_ready        (1'b0),
    .thr_rvalid       (1'b0),
    .thr_rdata        (28'd0),
    .rpt_tdata        (rpt_tdata),
    .rpt_tlast        (rpt_tlast),
    .rpt_tvalid       (rpt_tvalid),
    .rpt_tready       (1'b1),
    .sts_busy         (sts_busy),
    .sts_done         (sts_done),
    .sts_error        (sts_error),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output judgement
  // --------------------------------------------------------------------------
  // A qualified output (rpt_tlast with rpt_tvalid, thr_addr with thr_req) is
  // judged only while its qualifier is high. rpt_tdata is data and may be X.
  localparam int OUTPUTS = 9;

  string label   [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first   [OUTPUTS];
  int    cycle;
  bit    checking = 1'b0;

  task automatic judge(input int index, input string name, input logic [63:0] value, input logic qualifier);
    label[index] = name;
    if (qualifier === 1'b1 && $isunknown(value)) begin
      if (unknown[index] == 0) first[index] = cycle;
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      judge(0, "in_tready",  in_tready,  1'b1);
      judge(1, "thr_req",    thr_req,    1'b1);
      judge(2, "rpt_tvalid", rpt_tvalid, 1'b1);
      judge(3, "sts_busy",   sts_busy,   1'b1);
      judge(4, "sts_done",   sts_done,   1'b1);
      judge(5, "sts_error",  sts_error,  1'b1);
      judge(6, "scan_out",   scan_out,   1'b1);
      judge(7, "rpt_tlast",  rpt_tlast,  rpt_tvalid);
      judge(8, "thr_addr",   thr_addr,   thr_req);
      cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // rst_n starts unknown and is low for one cycle, the minimum for a
  // partition on its own. The partition registers it once, so its control
  // registers take the reset at the second rising edge and judgement starts
  // after that edge.
  initial begin
    string failed;

    for (int k = 0; k < OUTPUTS; k++) begin
      unknown[k] = 0;
      first[k]   = -1;
    end
    cycle = 0;

    rst_n = 1'bx;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    repeat (RUN) @(negedge clk);
    #0.1;
    checking = 1'b0;

    failed = "";
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown[k] == 0) begin
        $display("  %-11s known", label[k]);
      end else begin
        $display("  %-11s unknown in %0d cycles, first in cycle %0d", label[k], unknown[k], first[k]);
        failed = {failed, " ", label[k]};
      end
    end
    if (failed == "" && cycle == RUN)
      $display("XCHECK PASS: prach_occ, %0d outputs known for %0d cycles after a 1-cycle reset", OUTPUTS, cycle);
    else
      $display("XCHECK FAIL: prach_occ, unknown after a 1-cycle reset:%s", failed);
    $finish;
  end

endmodule
