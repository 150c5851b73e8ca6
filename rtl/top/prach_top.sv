// ----------------------------------------------------------------------------
// prach_top.sv  PRACH detector top with four occasion partitions
// ----------------------------------------------------------------------------
module prach_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Sample ports
  input  logic [63:0] smp0_tdata,
  input  logic [7:0]  smp0_tuser,
  input  logic        smp0_tlast,
  input  logic        smp0_tvalid,
  output logic        smp0_tready,
  input  logic [63:0] smp1_tdata,
  input  logic [7:0]  smp1_tuser,
  input  logic        smp1_tlast,
  input  logic        smp1_tvalid,
  output logic        smp1_tready,
  input  logic [63:0] smp2_tdata,
  input  logic [7:0]  smp2_tuser,
  input  logic        smp2_tlast,
  input  logic        smp2_tvalid,
  output logic        smp2_tready,
  input  logic [63:0] smp3_tdata,
  input  logic [7:0]  smp3_tuser,
  input  logic        smp3_tlast,
  input  logic        smp3_tvalid,
  output logic        smp3_tready,

  // Report stream
  output logic        rpt_tvalid,
  output logic [63:0] rpt_tdata,
  output logic [1:0]  rpt_tid,
  output logic        rpt_tlast,
  input  logic        rpt_tready,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  localparam logic [7:0] REVISION = 8'h0A;

  // The partitions are placed without a parameter override, so this must
  // equal the SORT_DEPTH default of prach_occ.
  localparam int SORT_DEPTH = 32;

  logic         top_rst_n;
  logic [3:0]   occ_rst_n;
  logic         apb_rst_n;
  logic         core_ready;

  logic         access_valid;
  logic         access_write;
  logic [11:2]  access_address;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         irq_level;

  logic         table_valid;
  logic         table_write;
  logic [5:0]   table_index;
  logic [27:0]  table_wdata;
  logic         table_done;

  logic [15:0]  cfg_antennas;
  logic [7:0]   cfg_repetitions;
  logic [15:0]  cfg_input_shift;
  logic [15:0]  cfg_window_shift;
  logic [27:0]  cfg_noise_rank;
  logic [3:0]   held;
  logic [11:0]  xbar_errors;
  logic [3:0]   summary_done;
  logic [6:0]   summary_detections;
  logic [5:0]   summary_flags;

  // East column side of the partition buses
  logic [3:0]   east_rpt_valid;
  logic [175:0] east_rpt_data;
  logic [3:0]   east_rpt_ready;
  logic [3:0]   east_thr_req;
  logic [23:0]  east_thr_addr;
  logic [3:0]   east_thr_ready;
  logic [3:0]   east_thr_rvalid;
  logic [27:0]  east_thr_rdata;
  logic [3:0]   east_cfg_arm;
  logic [3:0]   east_cfg_abort;
  logic [83:0]  east_cfg_level;
  logic [3:0]   east_sts_busy;
  logic [3:0]   east_sts_error;

  // Partition side
  logic [255:0] occ_in_tdata;
  logic [31:0]  occ_in_tuser;
  logic [3:0]   occ_in_tlast;
  logic [3:0]   occ_in_tvalid;
  logic [3:0]   occ_in_tready;
  logic [3:0]   occ_rpt_valid;
  logic [175:0] occ_rpt_data;
  logic [3:0]   occ_rpt_ready;
  logic [3:0]   occ_thr_req;
  logic [23:0]  occ_thr_addr;
  logic [3:0]   occ_thr_ready;
  logic [3:0]   occ_thr_rvalid;
  logic [111:0] occ_thr_rdata;
  logic [3:0]   occ_cfg_arm;
  logic [3:0]   occ_cfg_abort;
  logic [83:0]  occ_cfg_level;
  logic [3:0]   occ_sts_busy;
  logic [3:0]   occ_sts_error;

  // The merger finds the summary word by its code and counts it as it enters
  // the FIFO, so these partition outputs are left open.
  logic [3:0]   unused_rpt_tlast;
  logic [3:0]   unused_sts_done;
  logic [1:0]   unused_scan_in;
  logic [1:0]   unused_paddr;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .top_rst_n  (top_rst_n),
    .occ_rst_n  (occ_rst_n),
    .apb_rst_n  (apb_rst_n),
    .core_ready (core_ready)
  );

  // --------------------------------------------------------------------------
  // APB bridge and registers
  // --------------------------------------------------------------------------
  top_apb u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .core_ready     (core_ready),
    .paddr          (paddr[11:2]),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .clk            (clk),
    .top_rst_n      (top_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .irq_level      (irq_level)
  );

  // Registers are addressed by word
  assign unused_paddr = paddr[1:0];

  top_regs #(
    .SORT_DEPTH (SORT_DEPTH),
    .REVISION   (REVISION)
  ) u_regs (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .irq_level          (irq_level),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (east_thr_rdata),
    .cfg_arm            (east_cfg_arm),
    .cfg_abort          (east_cfg_abort),
    .cfg_antennas       (cfg_antennas),
    .cfg_repetitions    (cfg_repetitions),
    .cfg_input_shift    (cfg_input_shift),
    .cfg_window_shift   (cfg_window_shift),
    .cfg_noise_rank     (cfg_noise_rank),
    .sts_busy           (east_sts_busy),
    .sts_error          (east_sts_error),
    .held               (held),
    .xbar_errors        (xbar_errors),
    .summary_done       (summary_done),
    .summary_detections (summary_detections),
    .summary_flags      (summary_flags)
  );

  for (genvar p = 0; p < 4; p++) begin : g_cfg
    assign east_cfg_level[21*p +: 21] = {cfg_noise_rank[7*p +: 7],
                                         cfg_window_shift[4*p +: 4],
                                         cfg_input_shift[4*p +: 4],
                                         cfg_repetitions[2*p +: 2],
                                         cfg_antennas[4*p +: 4]};
  end

  // --------------------------------------------------------------------------
  // Threshold and zone table
  // --------------------------------------------------------------------------
  top_thrtab u_thrtab (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .apb_valid  (table_valid),
    .apb_write  (table_write),
    .apb_index  (table_index),
    .apb_wdata  (table_wdata),
    .apb_done   (table_done),
    .thr_req    (east_thr_req),
    .thr_addr   (east_thr_addr),
    .thr_ready  (east_thr_ready),
    .thr_rvalid (east_thr_rvalid),
    .thr_rdata  (east_thr_rdata)
  );

  // --------------------------------------------------------------------------
  // Report merger
  // --------------------------------------------------------------------------
  top_rptmerge u_rptmerge (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .rpt_valid          (east_rpt_valid),
    .rpt_data           (east_rpt_data),
    .rpt_ready          (east_rpt_ready),
    .rpt_tvalid         (rpt_tvalid),
    .rpt_tdata          (rpt_tdata),
    .rpt_tid            (rpt_tid),
    .rpt_tlast          (rpt_tlast),
    .rpt_tready         (rpt_tready),
    .summary_done       (summary_done),
    .summary_detections (summary_detections),
    .summary_flags      (summary_flags)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  top_xbar u_xbar (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .smp_tdata       ({smp3_tdata, smp2_tdata, smp1_tdata, smp0_tdata}),
    .smp_tuser       ({smp3_tuser, smp2_tuser, smp1_tuser, smp0_tuser}),
    .smp_tlast       ({smp3_tlast, smp2_tlast, smp1_tlast, smp0_tlast}),
    .smp_tvalid      ({smp3_tvalid, smp2_tvalid, smp1_tvalid, smp0_tvalid}),
    .smp_tready      ({smp3_tready, smp2_tready, smp1_tready, smp0_tready}),
    .in_tdata        (occ_in_tdata),
    .in_tuser        (occ_in_tuser),
    .in_tlast        (occ_in_tlast),
    .in_tvalid       (occ_in_tvalid),
    .in_tready       (occ_in_tready),
    .arm             (east_cfg_arm),
    .abort           (east_cfg_abort),
    .cfg_antennas    (cfg_antennas),
    .cfg_repetitions (cfg_repetitions),
    .held            (held),
    .errors          (xbar_errors)
  );

  // --------------------------------------------------------------------------
  // North-strip stages for the two west partitions
  // --------------------------------------------------------------------------
  top_link u_link0 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .occ_rpt_valid   (occ_rpt_valid[0]),
    .occ_rpt_data    (occ_rpt_data[43:0]),
    .occ_rpt_ready   (occ_rpt_ready[0]),
    .occ_thr_req     (occ_thr_req[0]),
    .occ_thr_addr    (occ_thr_addr[5:0]),
    .occ_thr_ready   (occ_thr_ready[0]),
    .occ_thr_rvalid  (occ_thr_rvalid[0]),
    .occ_thr_rdata   (occ_thr_rdata[27:0]),
    .occ_cfg_arm     (occ_cfg_arm[0]),
    .occ_cfg_abort   (occ_cfg_abort[0]),
    .occ_cfg_level   (occ_cfg_level[20:0]),
    .occ_sts_busy    (occ_sts_busy[0]),
    .occ_sts_error   (occ_sts_error[0]),
    .east_rpt_valid  (east_rpt_valid[0]),
    .east_rpt_data   (east_rpt_data[43:0]),
    .east_rpt_ready  (east_rpt_ready[0]),
    .east_thr_req    (east_thr_req[0]),
    .east_thr_addr   (east_thr_addr[5:0]),
    .east_thr_ready  (east_thr_ready[0]),
    .east_thr_rvalid (east_thr_rvalid[0]),
    .east_thr_rdata  (east_thr_rdata),
    .east_cfg_arm    (east_cfg_arm[0]),
    .east_cfg_abort  (east_cfg_abort[0]),
    .east_cfg_level  (east_cfg_level[20:0]),
    .east_sts_busy   (east_sts_busy[0]),
    .east_sts_error  (east_sts_error[0])
  );

  top_link u_link1 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .occ_rpt_valid   (occ_rpt_valid[1]),
    .occ_rpt_data    (occ_rpt_data[87:44]),
    .occ_rpt_ready   (occ_rpt_ready[1]),
    .occ_thr_req     (occ_thr_req[1]),
    .occ_thr_addr    (occ_thr_addr[11:6]),
    .occ_thr_ready   (occ_thr_ready[1]),
    .occ_thr_rvalid  (occ_thr_rvalid[1]),
    .occ_thr_rdata   (occ_thr_rdata[55:28]),
    .occ_cfg_arm     (occ_cfg_arm[1]),
    .occ_cfg_abort   (occ_cfg_abort[1]),
    .occ_cfg_level   (occ_cfg_level[41:21]),
    .occ_sts_busy    (occ_sts_busy[1]),
    .occ_sts_error   (occ_sts_error[1]),
    .east_rpt_valid  (east_rpt_valid[1]),
    .east_rpt_data   (east_rpt_data[87:44]),
    .east_rpt_ready  (east_rpt_ready[1]),
    .east_thr_req    (east_thr_req[1]),
    .east_thr_addr   (east_thr_addr[11:6]),
    .east_thr_ready  (east_thr_ready[1]),
    .east_thr_rvalid (east_thr_rvalid[1]),
    .east_thr_rdata  (east_thr_rdata),
    .east_cfg_arm    (east_cfg_arm[1]),
    .east_cfg_abort  (east_cfg_abort[1]),
    .east_cfg_level  (east_cfg_level[41:21]),
    .east_sts_busy   (east_sts_busy[1]),
    .east_sts_error  (east_sts_error[1])
  );

  // --------------------------------------------------------------------------
  // Direct links for the two east partitions
  // --------------------------------------------------------------------------
  assign east_rpt_valid[2]      = occ_rpt_valid[2];
  assign east_rpt_data[131:88]  = occ_rpt_data[131:88];
  assign occ_rpt_ready[2]       = east_rpt_ready[2];
  assign east_thr_req[2]        = occ_thr_req[2];
  assign east_thr_addr[17:12]   = occ_thr_addr[17:12];
  assign occ_thr_ready[2]       = east_thr_ready[2];
  assign occ_thr_rvalid[2]      = east_thr_rvalid[2];
  assign occ_thr_rdata[83:56]   = east_thr_rdata;
  assign occ_cfg_arm[2]         = east_cfg_arm[2];
  assign occ_cfg_abort[2]       = east_cfg_abort[2];
  assign occ_cfg_level[62:42]   = east_cfg_level[62:42];
  assign east_sts_busy[2]       = occ_sts_busy[2];
  assign east_sts_error[2]      = occ_sts_error[2];

  assign east_rpt_valid[3]      = occ_rpt_valid[3];
  assign east_rpt_data[175:132] = occ_rpt_data[175:132];
  assign occ_rpt_ready[3]       = east_rpt_ready[3];
  assign east_thr_req[3]        = occ_thr_req[3];
  assign east_thr_addr[23:18]   = occ_thr_addr[23:18];
  assign occ_thr_ready[3]       = east_thr_ready[3];
  assign occ_thr_rvalid[3]      = east_thr_rvalid[3];
  assign occ_thr_rdata[111:84]  = east_thr_rdata;
  assign occ_cfg_arm[3]         = east_cfg_arm[3];
  assign occ_cfg_abort[3]       = east_cfg_abort[3];
  assign occ_cfg_level[83:63]   = east_cfg_level[83:63];
  assign east_sts_busy[3]       = occ_sts_busy[3];
  assign east_sts_error[3]      = occ_sts_error[3];

  // --------------------------------------------------------------------------
  // Partitions, west to east
  // --------------------------------------------------------------------------
  prach_occ u_occ0 (
    .clk              (clk),
    .rst_n            (occ_rst_n[0]),
    .in_tdata         (occ_in_tdata[63:0]),
    .in_tuser         (occ_in_tuser[7:0]),
    .in_tlast         (occ_in_tlast[0]),
    .in_tvalid        (occ_in_tvalid[0]),
    .in_tready        (occ_in_tready[0]),
    .cfg_antennas     (occ_cfg_level[3:0]),
    .cfg_repetitions  (occ_cfg_level[5:4]),
    .cfg_input_shift  (occ_cfg_level[9:6]),
    .cfg_window_shift (occ_cfg_level[13:10]),
    .cfg_noise_rank   (occ_cfg_level[20:14]),
    .cfg_arm          (occ_cfg_arm[0]),
    .cfg_abort        (occ_cfg_abort[0]),
    .thr_req          (occ_thr_req[0]),
    .thr_addr         (occ_thr_addr[5:0]),
    .thr_ready        (occ_thr_ready[0]),
    .thr_rvalid       (occ_thr_rvalid[0]),
    .thr_rdata        (occ_thr_rdata[27:0]),
    .rpt_tdata        (occ_rpt_data[43:0]),
    .rpt_tlast        (unused_rpt_tlast[0]),
    .rpt_tvalid       (occ_rpt_valid[0]),
    .rpt_tready       (occ_rpt_ready[0]),
    .sts_busy         (occ_sts_busy[0]),
    .sts_done         (unused_sts_done[0]),
    .sts_error        (occ_sts_error[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );
  prach_occ u_occ1 (
    .clk              (clk),
    .rst_n            (occ_rst_n[1]),
    .in_tdata         (occ_in_tdata[127:64]),
    .in_tuser         (occ_in_tuser[15:8]),
    .in_tlast         (occ_in_tlast[1]),
    .in_tvalid        (occ_in_tvalid[1]),
    .in_tready        (occ_in_tready[1]),
    .cfg_antennas     (occ_cfg_level[24:21]),
    .cfg_repetitions  (occ_cfg_level[26:25]),
    .cfg_input_shift  (occ_cfg_level[30:27]),
    .cfg_window_shift (occ_cfg_level[34:31]),
    .cfg_noise_rank   (occ_cfg_level[41:35]),
    .cfg_arm          (occ_cfg_arm[1]),
    .cfg_abort        (occ_cfg_abort[1]),
    .thr_req          (occ_thr_req[1]),
    .thr_addr         (occ_thr_addr[11:6]),
    .thr_ready        (occ_thr_ready[1]),
    .thr_rvalid       (occ_thr_rvalid[1]),
    .thr_rdata        (occ_thr_rdata[55:28]),
    .rpt_tdata        (occ_rpt_data[87:44]),
    .rpt_tlast        (unused_rpt_tlast[1]),
    .rpt_tvalid       (occ_rpt_valid[1]),
    .rpt_tready       (occ_rpt_ready[1]),
    .sts_busy         (occ_sts_busy[1]),
    .sts_done         (unused_sts_done[1]),
    .sts_error        (occ_sts_error[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );
  prach_occ u_occ2 (
    .clk              (clk),
    .rst_n            (occ_rst_n[2]),
    .in_tdata         (occ_in_tdata[191:128]),
    .in_tuser         (occ_in_tuser[23:16]),
    .in_tlast         (occ_in_tlast[2]),
    .in_tvalid        (occ_in_tvalid[2]),
    .in_tready        (occ_in_tready[2]),
    .cfg_antennas     (occ_cfg_level[45:42]),
    .cfg_repetitions  (occ_cfg_level[47:46]),
    .cfg_input_shift  (occ_cfg_level[51:48]),
    .cfg_window_shift (occ_cfg_level[55:52]),
    .cfg_noise_rank   (occ_cfg_level[62:56]),
    .cfg_arm          (occ_cfg_arm[2]),
    .cfg_abort        (occ_cfg_abort[2]),
    .thr_req          (occ_thr_req[2]),
    .thr_addr         (occ_thr_addr[17:12]),
    .thr_ready        (occ_thr_ready[2]),
    .thr_rvalid       (occ_thr_rvalid[2]),
    .thr_rdata        (occ_thr_rdata[83:56]),
    .rpt_tdata        (occ_rpt_data[131:88]),
    .rpt_tlast        (unused_rpt_tlast[2]),
    .rpt_tvalid       (occ_rpt_valid[2]),
    .rpt_tready       (occ_rpt_ready[2]),
    .sts_busy         (occ_sts_busy[2]),
    .sts_done         (unused_sts_done[2]),
    .sts_error        (occ_sts_error[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );
  prach_occ u_occ3 (
    .clk              (clk),
    .rst_n            (occ_rst_n[3]),
    .in_tdata         (occ_in_tdata[255:192]),
    .in_tuser         (occ_in_tuser[31:24]),
    .in_tlast         (occ_in_tlast[3]),
    .in_tvalid        (occ_in_tvalid[3]),
    .in_tready        (occ_in_tready[3]),
    .cfg_antennas     (occ_cfg_level[66:63]),
    .cfg_repetitions  (occ_cfg_level[68:67]),
    .cfg_input_shift  (occ_cfg_level[72:69]),
    .cfg_window_shift (occ_cfg_level[76:73]),
    .cfg_noise_rank   (occ_cfg_level[83:77]),
    .cfg_arm          (occ_cfg_arm[3]),
    .cfg_abort        (occ_cfg_abort[3]),
    .thr_req          (occ_thr_req[3]),
    .thr_addr         (occ_thr_addr[23:18]),
    .thr_ready        (occ_thr_ready[3]),
    .thr_rvalid       (occ_thr_rvalid[3]),
    .thr_rdata        (occ_thr_rdata[111:84]),
    .rpt_tdata        (occ_rpt_data[175:132]),
    .rpt_tlast        (unused_rpt_tlast[3]),
    .rpt_tvalid       (occ_rpt_valid[3]),
    .rpt_tready       (occ_rpt_ready[3]),
    .sts_busy         (occ_sts_busy[3]),
    .sts_done         (unused_sts_done[3]),
    .sts_error        (occ_sts_error[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The top's own clk and pclk chains are stitched after synthesis
  assign scan_out[17:16] = 2'b00;
  assign unused_scan_in  = scan_in[17:16];

endmodule
