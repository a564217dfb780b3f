// AXI request register slice

module egu_axi_slice #(
  parameter int WIDTH = 40
) (
  input  logic clk,
  input  logic rst_n,

  // Transfers pushed by the update partition
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic push_ready,

  // AXI channel at the top ports
  output logic axi_valid,
  input  logic axi_ready,
  output logic [WIDTH-1:0] axi_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic pop;

  assign pop = axi_valid & axi_ready;
  assign count_next = count + {2'b0, push} - {2'b0, pop};

  // Store pushed transfers; data needs no reset
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
    end
  end

  // Ready reaches the sender's logic two cycles late and its pushes a cycle after that,
  // so ready is offered only while three entries are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ready <= 1'b0;
    end else begin
      push_ready <= count_next <= 3'd1;
    end
  end

  assign axi_valid = count != 3'd0;
  assign axi_data = entry[read_pointer];

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && count == 3'd4 && !pop)) else $error("AXI slice overflow");
    end
  end

endmodule
