// Update configuration and status registers

module egu_update_config
  import egu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic [15:0] markers_done,
  input  logic [15:0] read_errors,
  input  logic [15:0] write_errors,
  output logic [15:0] learning_rate,
  output logic [15:0][39:0] table_base,
  output logic [31:0] cfg_rdata
);

  localparam int TABLES = 16;

  logic write_access;
  logic [7:0] write_offset;
  logic base_write;
  logic rate_write;
  logic rate_clk;
  logic read_pending;
  logic [7:0] read_address;
  logic [7:0] read_offset;
  logic [31:0] read_data;
  logic read_clk;

  // Decode writes
  assign write_access = cfg_valid & cfg_write;
  assign write_offset = cfg_addr - REG_TABLE_BASE;
  assign base_write = write_access & (write_offset < 8'(2 * TABLES));
  assign rate_write = write_access & (cfg_addr == REG_LEARNING_RATE);

  // Hold the learning rate
  egu_clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_write),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (reset) begin
      learning_rate <= 16'd0;
    end else begin
      learning_rate <= cfg_data[15:0];
    end
  end

  // Hold the table bases, low word and high byte apart
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic low_clk;
    logic high_clk;
    logic [31:0] base_low;
    logic [7:0] base_high;

    egu_clock_gate u_low_gate (
      .clk(clk),
      .enable(base_write & (write_offset[4:0] == 5'(2 * t))),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    egu_clock_gate u_high_gate (
      .clk(clk),
      .enable(base_write & (write_offset[4:0] == 5'(2 * t + 1))),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        base_low <= 32'd0;
      end else begin
        base_low <= cfg_data;
      end
    end

    always_ff @(posedge high_clk) begin
      if (reset) begin
        base_high <= 8'd0;
      end else begin
        base_high <= cfg_data[7:0];
      end
    end

    assign table_base[t] = {base_high, base_low};
  end

  // Delay a read by one cycle, then load the answer
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cfg_valid & ~cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= cfg_addr;
  end

  assign read_offset = read_address - REG_TABLE_BASE;

  always_comb begin
    read_data = 32'd0;
    if (read_address == REG_LEARNING_RATE) begin
      read_data = {16'd0, learning_rate};
    end else if (read_address == REG_MARKERS_DONE) begin
      read_data = {16'd0, markers_done};
    end else if (read_address == REG_READ_ERRORS) begin
      read_data = {16'd0, read_errors};
    end else if (read_address == REG_WRITE_ERRORS) begin
      read_data = {16'd0, write_errors};
    end else if (read_offset < 8'(2 * TABLES)) begin
      if (read_offset[0]) begin
        read_data = {24'd0, table_base[read_offset[4:1]][39:32]};
      end else begin
        read_data = table_base[read_offset[4:1]][31:0];
      end
    end
  end

  // Hold the answer until the next read
  egu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
