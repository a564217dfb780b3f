// Update staging

module egu_update_staging (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic ev_valid,
  input  logic ev_marker,
  input  logic [1:0] ev_bank,
  input  logic [4:0] ev_set,
  input  logic [2:0] ev_way,
  input  logic [27:0] ev_key,
  input  logic [2:0] ev_beat,
  input  logic [127:0] ev_data,
  input  logic [15:0][39:0] table_base,
  input  logic staging_read,
  input  logic [7:0] staging_read_address,
  output logic write_phase,
  output logic [127:0] staging_data,
  output logic [5:0] arrive_pointer,
  output logic [5:0] begin_pointer,
  output logic address_write,
  output logic [15:0] markers_received,
  output logic entry_write,
  output logic [4:0] entry_index,
  output logic [39:0] entry_address,
  output logic [9:0] entry_location,
  output logic [15:0] entry_markers
);

  logic beat_held;
  logic beat_pending;
  logic macro_enable;
  logic [7:0] macro_address;
  logic address_load;
  logic address_clk;
  logic [39:0] row_address;

  // Alternate write cycles and read cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  // Keep a beat that lands in a read cycle for the next write cycle.
  // The input register holds it, because beats come at most every other cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_held <= 1'b0;
    end else begin
      beat_held <= ev_valid & ~write_phase;
    end
  end

  assign beat_pending = ev_valid | beat_held;

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(reset),
    .armed(checks_armed)
  );

  // Check the hub's beat spacing
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(ev_valid & beat_held));

  // Share the single port between beat writes and lane reads
  assign macro_enable = write_phase ? beat_pending : staging_read;
  assign macro_address = write_phase ? {arrive_pointer[4:0], ev_beat} : staging_read_address;

  egu_sram_staging u_staging_low (
    .clk(clk),
    .enable(macro_enable),
    .write(write_phase),
    .address(macro_address),
    .write_data(ev_data[63:0]),
    .read_data(staging_data[63:0])
  );

  egu_sram_staging u_staging_high (
    .clk(clk),
    .enable(macro_enable),
    .write(write_phase),
    .address(macro_address),
    .write_data(ev_data[127:64]),
    .read_data(staging_data[127:64])
  );

  // Close the row when its last beat is written
  assign entry_write = write_phase & beat_pending & (ev_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_pointer <= 6'd0;
    end else if (entry_write) begin
      arrive_pointer <= arrive_pointer + 6'd1;
    end
  end

  // Count markers in arrival order with the rows
  always_ff @(posedge clk) begin
    if (reset) begin
      markers_received <= 16'd0;
    end else if (ev_marker) begin
      markers_received <= markers_received + 16'd1;
    end
  end

  // Compute the row address from the first beat
  assign address_load = ev_valid & (ev_beat == 3'd0);

  egu_clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    row_address <= table_base[ev_key[27:24]] + {9'd0, ev_key[23:0], 7'd0};
  end

  // Record the address in the next cycle and count the row as begun, so that
  // its read is issued while the rest of the row arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      address_write <= 1'b0;
      begin_pointer <= 6'd0;
    end else begin
      address_write <= address_load;
      if (address_write) begin
        begin_pointer <= begin_pointer + 6'd1;
      end
    end
  end

  // Record the row for the read, write and release steps
  assign entry_index = arrive_pointer[4:0];
  assign entry_address = row_address;
  assign entry_location = {ev_bank, ev_set, ev_way};
  assign entry_markers = markers_received;

endmodule
