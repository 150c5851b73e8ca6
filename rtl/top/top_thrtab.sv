// ----------------------------------------------------------------------------
// top_thrtab.sv  Threshold and zone table with request arbiter
// ----------------------------------------------------------------------------
module top_thrtab (
  input  logic        clk,
  input  logic        rst_n,

  // APB window, served first
  input  logic        apb_valid,
  input  logic        apb_write,
  input  logic [5:0]  apb_index,
  input  logic [27:0] apb_wdata,
  output logic        apb_done,

  // Partition requests and shared response bus
  input  logic [3:0]  thr_req,
  input  logic [23:0] thr_addr,
  output logic [3:0]  thr_ready,
  output logic [3:0]  thr_rvalid,
  output logic [27:0] thr_rdata
);

  logic [3:0]  request_valid;
  logic [23:0] request_addr;
  logic [3:0]  request_take;
  logic [3:0]  grant;
  logic [5:0]  grant_addr;
  logic        memory_enable;
  logic [5:0]  memory_address;
  logic [27:0] memory_rdata;
  logic [4:0]  read_pending;

  // --------------------------------------------------------------------------
  // Request slices
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_request
    top_slice #(
      .WIDTH (6)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (1'b0),
      .in_valid  (thr_req[p]),
      .in_data   (thr_addr[6*p +: 6]),
      .in_ready  (thr_ready[p]),
      .out_valid (request_valid[p]),
      .out_data  (request_addr[6*p +: 6]),
      .out_ready (request_take[p])
    );
  end

  // --------------------------------------------------------------------------
  // APB first, then partitions in round robin
  // --------------------------------------------------------------------------
  top_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_valid),
    .advance (!apb_valid && (request_valid != 4'd0)),
    .grant   (grant)
  );

  always_comb begin
    grant_addr = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        grant_addr = grant_addr | request_addr[6*p +: 6];
      end
    end
  end

  assign request_take   = apb_valid ? 4'd0 : grant;
  assign memory_enable  = apb_valid || (request_valid != 4'd0);
  assign memory_address = apb_valid ? apb_index : grant_addr;

  // --------------------------------------------------------------------------
  // Table macro
  // --------------------------------------------------------------------------
  mem_sp64x28 u_table (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (apb_valid && apb_write),
    .address      (memory_address),
    .write_data   (apb_wdata),
    .read_data    (memory_rdata)
  );

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      thr_rvalid   <= '0;
      apb_done     <= 1'b0;
    end else begin
      read_pending <= {apb_valid, request_take};
      thr_rvalid   <= read_pending[3:0];
      apb_done     <= read_pending[4];
    end
  end

  // Macro output registered at once
  always_ff @(posedge clk) begin
    if (read_pending != 5'd0) begin
      thr_rdata <= memory_rdata;
    end
  end

endmodule
