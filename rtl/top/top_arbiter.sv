// ----------------------------------------------------------------------------
// top_arbiter.sv  Four-way round-robin arbiter
// ----------------------------------------------------------------------------
module top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  // One-hot marker of the requester first in turn
  logic [3:0] first;
  logic       passed;

  // Requester p wins if it is first in turn, or if every requester from the
  // first one up to p is idle
  always_comb begin
    passed = 1'b0;
    for (int p = 0; p < 4; p++) begin
      grant[p] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        passed = first[(p + 4 - k) % 4];
        for (int j = 1; j < 4; j++) begin
          if (j <= k) begin
            passed = passed && !request[(p + 4 - j) % 4];
          end
        end
        grant[p] = grant[p] || passed;
      end
      grant[p] = grant[p] && request[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 4'b0001;
    end else if (advance) begin
      first <= {grant[2:0], grant[3]};
    end
  end

endmodule
