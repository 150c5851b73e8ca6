// ----------------------------------------------------------------------------
// top_rptmerge.sv  Report merger, FIFO and AXI4-Stream output
// ----------------------------------------------------------------------------
module top_rptmerge (
  input  logic         clk,
  input  logic         rst_n,

  // Partition reports, partition p in slice p
  input  logic [3:0]   rpt_valid,
  input  logic [175:0] rpt_data,
  output logic [3:0]   rpt_ready,

  // Report stream
  output logic         rpt_tvalid,
  output logic [63:0]  rpt_tdata,
  output logic [1:0]   rpt_tid,
  output logic         rpt_tlast,
  input  logic         rpt_tready,

  // Summary words entering the FIFO
  output logic [3:0]   summary_done,
  output logic [6:0]   summary_detections,
  output logic [5:0]   summary_flags
);

  logic [3:0]   word_valid;
  logic [175:0] word_data;
  logic [3:0]   word_take;
  logic [3:0]   pick;
  logic [1:0]   pick_partition;
  logic [43:0]  pick_word;
  logic         summary_push;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [5:0]   filled;
  logic [5:0]   stored;
  logic         push;
  logic         write_valid;
  logic [5:0]   write_slot;
  logic [45:0]  write_word;
  logic         read;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [4:0]   bank_address [2];
  logic [45:0]  bank_rdata [2];
  logic         read_pending;
  logic         read_bank;

  logic [45:0]  prefetch [2];
  logic         prefetch_head;
  logic         prefetch_tail;
  logic [1:0]   prefetch_count;
  logic         prefetch_pop;
  logic         prefetch_room;
  logic [45:0]  prefetch_word;
  logic         out_ready;
  logic [46:0]  out_data;

  // --------------------------------------------------------------------------
  // Input slices
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_input
    top_slice #(
      .WIDTH (44)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (1'b0),
      .in_valid  (rpt_valid[p]),
      .in_data   (rpt_data[44*p +: 44]),
      .in_ready  (rpt_ready[p]),
      .out_valid (word_valid[p]),
      .out_data  (word_data[44*p +: 44]),
      .out_ready (word_take[p])
    );
  end

  // --------------------------------------------------------------------------
  // Round robin, one word a cycle
  // --------------------------------------------------------------------------
  top_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (word_valid),
    .advance (push),
    .grant   (pick)
  );

  always_comb begin
    pick_partition = '0;
    pick_word      = '0;
    for (int p = 0; p < 4; p++) begin
      if (pick[p]) begin
        pick_partition = pick_partition | 2'(p);
        pick_word      = pick_word | word_data[44*p +: 44];
      end
    end
  end

  // The FIFO takes 63 words, one less than the banks hold. At 64 the word
  // pushed after each read of a full FIFO is written into the slot just
  // read, in the bank of the read due then, and every third read retries.
  // At 63 that write always lies in the other bank.
  assign push      = (word_valid != 4'd0) && (filled != 6'd63);
  assign word_take = push ? pick : 4'd0;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  // A pushed word is registered beside the banks and written in the next
  // cycle. The round robin's select then ends at this register, and the
  // macro inputs, which need hold buffers, come straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_slot <= write_pointer;
      write_word <= {pick_partition, pick_word};
    end
  end

  // --------------------------------------------------------------------------
  // FIFO in two banks, even and odd entries
  // --------------------------------------------------------------------------
  // A write takes its bank and a read of the same bank waits a cycle. After
  // one such wait the two pointers lie in opposite banks. filled counts the
  // words pushed and not read, stored those already in the banks. filled
  // always equals stored plus write_valid; it is kept as a register of its
  // own so that the push above needs no adder.
  assign read = (stored != 6'd0) && prefetch_room && !(write_valid && (write_slot[0] == read_pointer[0]));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b]   = write_valid && (write_slot[0] == 1'(b));
    assign bank_enable[b]  = bank_write[b] || (read && (read_pointer[0] == 1'(b)));
    assign bank_address[b] = bank_write[b] ? write_slot[5:1] : read_pointer[5:1];

    mem_sp32x46 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (write_word),
      .read_data  (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      filled        <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      filled       <= filled + 6'(push) - 6'(read);
      stored       <= stored + 6'(write_valid) - 6'(read);
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_pointer[0];
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch
  // --------------------------------------------------------------------------
  // Room is counted for the read in flight, so the macro output is always
  // written into the prefetch in the cycle after the read.
  assign prefetch_pop  = (prefetch_count != 2'd0) && out_ready;
  assign prefetch_room = (3'(prefetch_count) + 3'(read_pending) - 3'(prefetch_pop)) < 3'd2;
  assign prefetch_word = prefetch[prefetch_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_head  <= 1'b0;
      prefetch_tail  <= 1'b0;
      prefetch_count <= '0;
    end else begin
      if (read_pending) begin
        prefetch_tail <= !prefetch_tail;
      end
      if (prefetch_pop) begin
        prefetch_head <= !prefetch_head;
      end
      prefetch_count <= prefetch_count + 2'(read_pending) - 2'(prefetch_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      prefetch[prefetch_tail] <= bank_rdata[read_bank];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // rpt_tready only enables the output and skid flops
  top_slice #(
    .WIDTH (47)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (prefetch_count != 2'd0),
    .in_data   ({(prefetch_word[43:41] == 3'b111), prefetch_word}),
    .in_ready  (out_ready),
    .out_valid (rpt_tvalid),
    .out_data  (out_data),
    .out_ready (rpt_tready)
  );

  assign rpt_tlast = out_data[46];
  assign rpt_tid   = out_data[45:44];
  assign rpt_tdata = {18'd0, out_data[45:0]};

  // --------------------------------------------------------------------------
  // Summary words entering the FIFO
  // --------------------------------------------------------------------------
  assign summary_push = push && (pick_word[43:41] == 3'b111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_done <= '0;
    end else begin
      summary_done <= summary_push ? pick : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (summary_push) begin
      summary_detections <= pick_word[40:34];
      summary_flags      <= pick_word[33:28];
    end
  end

endmodule
