// Bank release FIFO

module egu_bank_release
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Releases from the pin registers, never refused
  input  logic push,
  input  logic [SET_BITS-1:0] push_set,
  input  logic [WAY_BITS-1:0] push_way,

  // Oldest release, held in a register for the table port
  input  logic take,
  output logic head_valid,
  output logic [SET_BITS-1:0] head_set,
  output logic [WAY_BITS-1:0] head_way
);

  // The head register is the fortieth entry
  localparam int DEPTH = 40;
  localparam int ARRAY_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ARRAY_DEPTH);
  localparam int ENTRY_BITS = SET_BITS + WAY_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] count;
  logic [ENTRY_BITS-1:0] entry_data [ARRAY_DEPTH];
  logic array_pop;

  assign array_pop = (count != '0) & (~head_valid | take);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(ARRAY_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (array_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + {{(POINTER_BITS - 1){1'b0}}, push} - {{(POINTER_BITS - 1){1'b0}}, array_pop};
    end
  end

  for (genvar entry = 0; entry < ARRAY_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] data_q;

    egu_clock_gate u_gate_entry (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_BITS'(entry))),
      .clear(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= {push_set, push_way};
    end

    assign entry_data[entry] = data_q;
  end

  // Head register
  logic [ENTRY_BITS-1:0] array_head;

  always_comb begin
    array_head = '0;
    for (int entry = 0; entry < ARRAY_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        array_head = entry_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (array_pop) begin
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (array_pop) begin
      {head_set, head_way} <= array_head;
    end
  end

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(rst),
    .armed(checks_armed)
  );

  // Forty entries cover every row that can be outside the bank
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(push && !array_pop && count == POINTER_BITS'(ARRAY_DEPTH)))
        else $error("release FIFO overflow");
      assert (!(take && !head_valid))
        else $error("release taken while none is held");
    end
  end

endmodule
