// ----------------------------------------------------------------------------
// xcheck_top_tb.sv  Known control outputs after reset, detector top
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam int  RUN          = 400;
  localparam real RESET_NS     = 25.0;
  localparam real APB_RESET_NS = 20.0;

  // --------------------------------------------------------------------------
  // Clocks at the functional periods
  // --------------------------------------------------------------------------
  // pclk is offset from clk, since the two are asynchronous.
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  // --------------------------------------------------------------------------
  // Design with idle inputs
  // --------------------------------------------------------------------------
  logic        rst_n;
  logic        presetn;
  logic [11:0] paddr   = 12'd0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;

  wire        smp0_tready;
  wire        smp1_tready;
  wire        smp2_tready;
  wire        smp3_tready;
  wire        rpt_tvalid;
  wire [63:0] rpt_tdata;
  wire [1:0]  rpt_tid;
  wire        rpt_tlast;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  wire [17:0] scan_out;

  prach_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp0_tdata  (64'd0),
    .smp0_tuser  (8'd0),
    .smp0_tlast  (1'b0),
    .smp0_tvalid (1'b0),
    .smp0_tready (smp0_tready),
    .smp1_tdata  (64'd0),
    .smp1_tuser  (8'd0),
    .smp1_tlast  (1'b0),
    .smp1_tvalid (1'b0),
    .smp1_tready (smp1_tready),
    .smp2_tdata  (64'd0),
    .smp2_tuser  (8'd0),
    .smp2_tlast  (1'b0),
    .smp2_tvalid (1'b0),
    .smp2_tready (smp2_tready),
    .smp3_tdata  (64'd0),
    .smp3_tuser  (8'd0),
    .smp3_tlast  (1'b0),
    .smp3_tvalid (1'b0),
    .smp3_tready (smp3_tready),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tdata   (rpt_tdata),
    .rpt_tid     (rpt_tid),
    .rpt_tlast   (rpt_tlast),
    .rpt_tready  (1'b1),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output judgement
  // --------------------------------------------------------------------------
  // Every output is sampled at each falling clk edge, the pclk ones too.
  // rpt_tlast and rpt_tid are judged while rpt_tvalid is high and prdata
  // while pready is high. rpt_tdata is data and may be X.
  localparam int OUTPUTS = 12;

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
      judge(0,  "smp0_tready", smp0_tready, 1'b1);
      judge(1,  "smp1_tready", smp1_tready, 1'b1);
      judge(2,  "smp2_tready", smp2_tready, 1'b1);
      judge(3,  "smp3_tready", smp3_tready, 1'b1);
      judge(4,  "rpt_tvalid",  rpt_tvalid,  1'b1);
      judge(5,  "pready",      pready,      1'b1);
      judge(6,  "pslverr",     pslverr,     1'b1);
      judge(7,  "irq",         irq,         1'b1);
      judge(8,  "scan_out",    scan_out,    1'b1);
      judge(9,  "rpt_tlast",   rpt_tlast,   rpt_tvalid);
      judge(10, "rpt_tid",     rpt_tid,     rpt_tvalid);
      judge(11, "prdata",      prdata,      pready);
      cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // One APB read of ID
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID = 32'h5052_201A;

  bit read_ok = 1'b0;
  int read_cycles;

  task automatic read_id();
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = 12'h000;
    pwrite  = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    read_cycles = 0;
    do begin
      @(posedge pclk);
      read_cycles++;
    end while (pready !== 1'b1 && read_cycles < 100);
    if (pready !== 1'b1) begin
      $display("  ID read     no pready in 100 pclk cycles");
    end else if (pslverr !== 1'b0 || prdata !== ID) begin
      $display("  ID read     %h with pslverr %b, expected %h", prdata, pslverr, ID);
    end else begin
      $display("  ID read     %h after %0d pclk cycles", prdata, read_cycles);
      read_ok = 1'b1;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets start unknown and are held low for the specification's
  // minimum, 5 pclk and 16 clk periods for rst_n (25 ns at the nominal
  // clocks) and 4 pclk periods for presetn. Judgement starts once both are
  // released.
  initial begin
    string failed;

    for (int k = 0; k < OUTPUTS; k++) begin
      unknown[k] = 0;
      first[k]   = -1;
    end
    cycle = 0;

    rst_n   = 1'bx;
    presetn = 1'bx;
    #0.2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(APB_RESET_NS);
    presetn = 1'b1;
    #(RESET_NS - APB_RESET_NS);
    rst_n    = 1'b1;
    checking = 1'b1;

    repeat (10) @(negedge pclk);
    read_id();
    wait (cycle >= RUN);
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
    if (failed == "" && read_ok)
      $display("XCHECK PASS: prach_top, %0d outputs known for %0d cycles after resets of %0.0f ns (rst_n) and %0.0f ns (presetn), ID read back", OUTPUTS, cycle, RESET_NS, APB_RESET_NS);
    else if (failed == "")
      $display("XCHECK FAIL: prach_top, ID read failed");
    else
      $display("XCHECK FAIL: prach_top, unknown after resets of %0.0f ns (rst_n) and %0.0f ns (presetn):%s", RESET_NS, APB_RESET_NS, failed);
    $finish;
  end

endmodule
