// Hub entry storage

module egu_hub_storage #(
  parameter int WIDTH = 160,
  parameter int INDEX_BITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [WIDTH-1:0] write_data,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [WIDTH-1:0] read_data
);

  localparam int ENTRIES = 1 << INDEX_BITS;

  logic [WIDTH-1:0] entry_data [ENTRIES];

  // One clock gate for each entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_write = write_enable & (write_index == INDEX_BITS'(entry));

    egu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .clear(~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry_data[entry] = stored;
  end

  assign read_data = entry_data[read_index];

endmodule
