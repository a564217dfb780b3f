// Dispatch order of one bank

module egu_hub_order (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [3:0] push_index,
  input  logic pop,
  output logic [3:0] head_index,
  output logic empty
);

  localparam int DEPTH = 16;

  logic [3:0] order_index [DEPTH];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  // Store the entry index in arrival order
  always_ff @(posedge clk) begin
    if (push) begin
      order_index[write_pointer[3:0]] <= push_index;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(push);
      read_pointer <= read_pointer + 5'(pop);
    end
  end

  assign empty = (write_pointer == read_pointer);
  assign head_index = order_index[read_pointer[3:0]];

  // Check only once the reset has been held for four cycles, so that a random
  // start state is not judged. These registers start low in simulation and feed
  // the assertions alone.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the callers
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pop && empty)) else $error("pop from an empty bank order");
      assert (!(push && (write_pointer - read_pointer) == 5'(DEPTH))) else $error("push to a full bank order");
    end
  end

endmodule
