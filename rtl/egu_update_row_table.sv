// Update row table

module egu_update_row_table
  import egu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic address_write,
  input  logic entry_write,
  input  logic [4:0] entry_index,
  input  logic [39:0] entry_address,
  input  logic [9:0] entry_location,
  input  logic [15:0] entry_markers,
  input  logic [4:0] ar_index,
  output logic [39:0] ar_address,
  input  logic [4:0] aw_index,
  output logic [39:0] aw_address,
  input  logic [4:0] retire_index,
  output logic [9:0] retire_location,
  output logic [15:0] retire_markers
);

  logic [39:0] row_address [STAGING_ROWS];
  logic [9:0] row_location [STAGING_ROWS];
  logic [15:0] row_markers [STAGING_ROWS];

  // Write the address of each row at its first beat, and its location and
  // markers at its last
  for (genvar i = 0; i < STAGING_ROWS; i++) begin : g_entry
    logic address_clk;
    logic entry_clk;
    logic [39:0] address;
    logic [9:0] location;
    logic [15:0] markers;

    egu_clock_gate u_address_gate (
      .clk(clk),
      .enable(address_write & (entry_index == 5'(i))),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(address_clk)
    );

    egu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write & (entry_index == 5'(i))),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= entry_address;
    end

    always_ff @(posedge entry_clk) begin
      location <= entry_location;
      markers <= entry_markers;
    end

    assign row_address[i] = address;
    assign row_location[i] = location;
    assign row_markers[i] = markers;
  end

  // Read the entries at the read, write and retire positions
  assign ar_address = row_address[ar_index];
  assign aw_address = row_address[aw_index];
  assign retire_location = row_location[retire_index];
  assign retire_markers = row_markers[retire_index];

endmodule
