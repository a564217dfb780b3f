// Update retirement

module egu_update_retire
  import egu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [5:0] decided_pointer,
  input  logic [STAGING_ROWS-1:0] read_failed,
  input  logic [5:0] arrive_pointer,
  input  logic [15:0] markers_received,
  input  logic b_valid,
  input  logic b_error,
  output logic axi_bready,
  output logic [4:0] retire_index,
  input  logic [9:0] retire_location,
  input  logic [15:0] retire_markers,
  output logic rel_valid,
  output logic [1:0] rel_bank,
  output logic [4:0] rel_set,
  output logic [2:0] rel_way,
  output logic ev_credit,
  output logic [15:0] markers_done,
  output logic [15:0] write_errors
);

  logic bready_previous;
  logic response_accept;
  logic [5:0] response_count;
  logic [5:0] retire_pointer;
  logic retire_failed;
  logic retire;
  logic [5:0] credit_count;

  // Take every write response outside reset
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      bready_previous <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      bready_previous <= axi_bready;
    end
  end

  assign response_accept = b_valid & bready_previous;

  // Retire rows in order: on a write response, or at once after a failed read.
  // Responses come in row order, so a waiting response belongs to the oldest
  // row that was written.
  assign retire_index = retire_pointer[4:0];
  assign retire_failed = read_failed[retire_index];
  assign retire = (retire_pointer != decided_pointer) & (retire_failed | (response_count != 6'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      response_count <= 6'd0;
      retire_pointer <= 6'd0;
    end else begin
      response_count <= response_count + {5'd0, response_accept} - {5'd0, retire & ~retire_failed};
      if (retire) begin
        retire_pointer <= retire_pointer + 6'd1;
      end
    end
  end

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(reset),
    .armed(checks_armed)
  );

  // Check that the hub sent no row without a credit
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) (arrive_pointer - retire_pointer) <= 6'(STAGING_ROWS));

  // A read is issued at a row's first beat, but its burst cannot end before the
  // row is staged, because the lanes take its beats only then and the read
  // buffer holds four. The row's location is written with its last beat.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(retire && retire_pointer == arrive_pointer));

  // Release the row to its bank
  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    {rel_bank, rel_set, rel_way} <= retire_location;
  end

  // Return a staging credit per retired row, and all 32 after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 6'(STAGING_ROWS);
      ev_credit <= 1'b0;
    end else begin
      credit_count <= credit_count + {5'd0, retire} - {5'd0, credit_count != 6'd0};
      ev_credit <= credit_count != 6'd0;
    end
  end

  // Complete the markers that arrived before the oldest row in flight.
  // Each row recorded the marker count when it arrived.
  always_ff @(posedge clk) begin
    if (reset) begin
      markers_done <= 16'd0;
    end else if (retire_pointer == arrive_pointer) begin
      markers_done <= markers_received;
    end else begin
      markers_done <= retire_markers;
    end
  end

  // Count write error responses, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      write_errors <= 16'd0;
    end else if (response_accept & b_error & (write_errors != 16'hFFFF)) begin
      write_errors <= write_errors + 16'd1;
    end
  end

endmodule
