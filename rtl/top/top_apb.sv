// ----------------------------------------------------------------------------
// top_apb.sv  APB slave and request/acknowledge bridge to clk
// ----------------------------------------------------------------------------
module top_apb (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_ready,
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Core side
  input  logic        clk,
  input  logic        top_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        irq_level
);

  localparam logic [2:0] APB_IDLE  = 3'd0;
  localparam logic [2:0] APB_CHECK = 3'd1;
  localparam logic [2:0] APB_DRAIN = 3'd2;
  localparam logic [2:0] APB_WAIT  = 3'd3;
  localparam logic [2:0] APB_DONE  = 3'd4;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_BUSY = 2'd1;
  localparam logic [1:0] CORE_ACK  = 2'd2;

  logic [2:0]  apb_state;
  logic        request;
  logic        ack_sync;
  logic        finish_ok;
  logic        finish_error;
  logic        transfer_start;
  logic [11:2] hold_address;
  logic [31:0] hold_wdata;
  logic        hold_write;

  logic [1:0]  core_state;
  logic        request_sync;
  logic        ack;
  logic        abandon;
  logic [31:0] rdata_hold;

  // --------------------------------------------------------------------------
  // APB transfer control (pclk)
  // --------------------------------------------------------------------------
  assign transfer_start = (apb_state == APB_IDLE) && psel;
  assign finish_ok      = (apb_state == APB_WAIT) && core_ready && ack_sync;
  assign finish_error   = !core_ready && ((apb_state == APB_CHECK) ||
                                          (apb_state == APB_DRAIN) ||
                                          (apb_state == APB_WAIT));

  // A transfer starts on psel in either phase, because its setup phase can
  // fall in the two cycles in which the synchronized APB reset still holds
  // the bridge. One that starts while the core seems in reset looks again a
  // cycle later, so a transfer set up as core_ready rises is still served. A
  // new request waits for the acknowledge of an earlier one to fall, because
  // an APB reset alone can leave the core side mid-handshake.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
    end else if (finish_ok || finish_error) begin
      apb_state <= APB_DONE;
      request   <= 1'b0;
      pready    <= 1'b1;
      pslverr   <= finish_error;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (transfer_start && !core_ready) begin
            apb_state <= APB_CHECK;
          end else if (transfer_start && ack_sync) begin
            apb_state <= APB_DRAIN;
          end else if (transfer_start) begin
            apb_state <= APB_WAIT;
            request   <= 1'b1;
          end
        end
        APB_CHECK: begin
          if (ack_sync) begin
            apb_state <= APB_DRAIN;
          end else begin
            apb_state <= APB_WAIT;
            request   <= 1'b1;
          end
        end
        APB_DRAIN: begin
          if (!ack_sync) begin
            apb_state <= APB_WAIT;
            request   <= 1'b1;
          end
        end
        APB_DONE: begin
          if (penable) begin
            apb_state <= APB_IDLE;
            pready    <= 1'b0;
            pslverr   <= 1'b0;
          end
        end
        APB_WAIT: begin
          apb_state <= APB_WAIT;
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // APB held data (pclk)
  // --------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      hold_address <= paddr[11:2];
      hold_wdata   <= pwdata;
      hold_write   <= pwrite;
    end
  end

  // rdata_hold is stable while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (finish_ok) begin
      prdata <= rdata_hold;
    end else if (finish_error) begin
      prdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  lib_sync u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  lib_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Cleared by the APB reset, since irq must be low while that side is in
  // reset, whatever the core's registers hold.
  lib_sync_clear u_irq_sync (
    .clk     (pclk),
    .clear_n (apb_rst_n),
    .d       (irq_level),
    .q       (irq)
  );

  // --------------------------------------------------------------------------
  // Core side handshake (clk)
  // --------------------------------------------------------------------------
  // A request that falls before its access completes was dropped by an APB
  // reset. The access still completes but is not acknowledged.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      core_state   <= CORE_IDLE;
      access_valid <= 1'b0;
      ack          <= 1'b0;
      abandon      <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state   <= CORE_BUSY;
            access_valid <= 1'b1;
            abandon      <= 1'b0;
          end
        end
        CORE_BUSY: begin
          if (access_done && request_sync && !abandon) begin
            core_state <= CORE_ACK;
            ack        <= 1'b1;
          end else if (access_done) begin
            core_state <= CORE_IDLE;
          end else if (!request_sync) begin
            abandon <= 1'b1;
          end
        end
        CORE_ACK: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            ack        <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // hold_* are stable while the request is high
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && request_sync) begin
      access_address <= hold_address;
      access_wdata   <= hold_wdata;
      access_write   <= hold_write;
    end
    if ((core_state == CORE_BUSY) && access_done) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
