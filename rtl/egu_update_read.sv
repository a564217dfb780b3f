// Update read channel

module egu_update_read
  import egu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [5:0] begin_pointer,
  output logic [4:0] ar_index,
  input  logic [39:0] ar_address,
  output logic axi_arvalid,
  input  logic ar_ready,
  output logic [39:0] axi_araddr,
  input  logic r_valid,
  input  logic [127:0] r_data,
  input  logic r_error,
  input  logic r_last,
  output logic axi_rready,
  output logic beat_available,
  output logic [127:0] beat_data,
  input  logic beat_pop,
  output logic [5:0] read_done_pointer,
  output logic [STAGING_ROWS-1:0] read_failed,
  output logic [15:0] read_errors
);

  localparam int DEPTH = 4;

  logic [5:0] request_pointer;
  logic request_pending;
  logic request_send;
  logic request_clk;
  logic rready_previous;
  logic beat_accept;
  logic [2:0] fill_pointer;
  logic [2:0] drain_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [127:0] entry_data [DEPTH];
  logic burst_error;
  logic burst_failed;
  logic burst_end;

  // Issue one read burst per row from its first staged beat, in row order. A
  // request goes out only while the registered ready is high, and the top's
  // register slice takes every request presented.
  assign ar_index = request_pointer[4:0];
  assign request_pending = request_pointer != begin_pointer;
  assign request_send = ar_ready & request_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_arvalid <= 1'b0;
      request_pointer <= 6'd0;
    end else begin
      axi_arvalid <= request_send;
      if (request_send) begin
        request_pointer <= request_pointer + 6'd1;
      end
    end
  end

  egu_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_send),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    axi_araddr <= ar_address;
  end

  // Take a beat that met axi_rready at the pin in the previous cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      rready_previous <= 1'b0;
    end else begin
      rready_previous <= axi_rready;
    end
  end

  assign beat_accept = r_valid & rready_previous;

  // Buffer the beats for the lanes
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [127:0] data;

    egu_clock_gate u_gate (
      .clk(clk),
      .enable(beat_accept & (fill_pointer[1:0] == 2'(i))),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= r_data;
    end

    assign entry_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= 3'd0;
      drain_pointer <= 3'd0;
    end else begin
      fill_pointer <= fill_pointer + {2'd0, beat_accept};
      drain_pointer <= drain_pointer + {2'd0, beat_pop};
    end
  end

  assign count = fill_pointer - drain_pointer;
  assign count_next = count + {2'd0, beat_accept} - {2'd0, beat_pop};
  assign beat_available = count != 3'd0;
  assign beat_data = entry_data[drain_pointer[1:0]];

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(reset),
    .armed(checks_armed)
  );

  // Check that axi_rready fell in time
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) count <= 3'(DEPTH));

  // Lower axi_rready early enough that the beat in the input register and
  // the one at the pin both still fit
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= (count_next + {2'd0, axi_rready}) < 3'(DEPTH);
    end
  end

  // Collect the burst's response and close the row on its last beat
  assign burst_failed = burst_error | r_error;
  assign burst_end = beat_accept & r_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_error <= 1'b0;
    end else if (beat_accept) begin
      burst_error <= burst_failed & ~r_last;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_end) begin
      read_failed[read_done_pointer[4:0]] <= burst_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_pointer <= 6'd0;
    end else if (burst_end) begin
      read_done_pointer <= read_done_pointer + 6'd1;
    end
  end

  // Count failed bursts, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      read_errors <= 16'd0;
    end else if (burst_end & burst_failed & (read_errors != 16'hFFFF)) begin
      read_errors <= read_errors + 16'd1;
    end
  end

endmodule
