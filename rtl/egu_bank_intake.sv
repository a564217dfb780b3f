// Bank intake queue

module egu_bank_intake
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Write side, straight from the pin registers
  input  logic push,
  input  logic push_marker,
  input  logic push_first,
  input  logic [KEY_BITS-1:0] push_key,
  input  logic [DATA_BITS-1:0] push_data,

  // Head of the queue
  input  logic pop,
  output logic head_valid,
  output logic head_marker,
  output logic [DATA_BITS-1:0] head_data,

  // Key of the oldest row not yet looked up
  input  logic key_pop,
  output logic key_valid,
  output logic [KEY_BITS-1:0] key
);

  localparam int DEPTH = BANK_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // Beat and marker entries
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [DEPTH-1:0] marker;
  logic [DATA_BITS-1:0] data [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write_here;
    logic entry_clk;
    logic marker_q;
    logic [DATA_BITS-1:0] data_q;

    assign write_here = push & (write_pointer == POINTER_BITS'(entry));

    egu_clock_gate u_gate_entry (
      .clk(clk),
      .enable(write_here),
      .clear(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      marker_q <= push_marker;
      data_q <= push_data;
    end

    assign marker[entry] = marker_q;
    assign data[entry] = data_q;
  end

  assign head_valid = (count != '0);
  assign head_marker = marker[read_pointer];
  assign head_data = data[read_pointer];

  // Row keys, two deep because at most two rows can wait in the queue before their lookup
  localparam int KEY_DEPTH = 2;

  logic key_write_pointer;
  logic key_read_pointer;
  logic [1:0] key_count;
  logic [KEY_BITS-1:0] key_entry [KEY_DEPTH];
  logic key_push;

  assign key_push = push & ~push_marker & push_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_write_pointer <= 1'b0;
      key_read_pointer <= 1'b0;
      key_count <= 2'd0;
    end else begin
      if (key_push) begin
        key_write_pointer <= ~key_write_pointer;
      end
      if (key_pop) begin
        key_read_pointer <= ~key_read_pointer;
      end
      key_count <= key_count + {1'b0, key_push} - {1'b0, key_pop};
    end
  end

  for (genvar entry = 0; entry < KEY_DEPTH; entry++) begin : g_key
    logic [KEY_BITS-1:0] key_q;

    always_ff @(posedge clk) begin
      if (key_push && (key_write_pointer == 1'(entry))) begin
        key_q <= push_key;
      end
    end

    assign key_entry[entry] = key_q;
  end

  assign key_valid = (key_count != 2'd0);
  assign key = key_entry[key_read_pointer];

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(rst),
    .armed(checks_armed)
  );

  // Overflow means the credit loop is broken
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)))
        else $error("intake queue overflow");
      assert (!(pop && count == '0))
        else $error("intake queue pop while empty");
      assert (!(key_push && !key_pop && key_count == 2'd2))
        else $error("row key queue overflow");
    end
  end

endmodule
