// Round-robin arbiter

module egu_hub_arbiter
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] request,
  input  logic advance,
  output logic [BANKS-1:0] grant
);

  logic [BANK_BITS-1:0] last_granted;
  logic [BANK_BITS-1:0] candidate;
  logic [BANK_BITS-1:0] granted_index;

  // Pick the first requester after the last one granted
  always_comb begin
    grant = '0;
    granted_index = last_granted;
    for (int offset = BANKS; offset >= 1; offset--) begin
      candidate = last_granted + BANK_BITS'(offset);
      if (request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        granted_index = candidate;
      end
    end
  end

  // Move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_granted <= BANK_BITS'(BANKS - 1);
    end else if (advance) begin
      last_granted <= granted_index;
    end
  end

endmodule
