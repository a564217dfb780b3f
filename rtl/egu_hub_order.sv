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

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  // Check the callers
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pop && empty)) else $error("pop from an empty bank order");
      assert (!(push && (write_pointer - read_pointer) == 5'(DEPTH))) else $error("push to a full bank order");
    end
  end

endmodule
