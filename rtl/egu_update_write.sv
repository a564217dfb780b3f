// Update write channel

module egu_update_write
  import egu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [5:0] read_done_pointer,
  input  logic [STAGING_ROWS-1:0] read_failed,
  input  logic beat_issue,
  output logic result_space,
  input  logic result_valid,
  input  logic result_half,
  input  logic [63:0] result_data,
  output logic [4:0] aw_index,
  input  logic [39:0] aw_address,
  output logic axi_awvalid,
  input  logic aw_ready,
  output logic [39:0] axi_awaddr,
  output logic axi_wvalid,
  input  logic w_ready,
  output logic [127:0] axi_wdata,
  output logic axi_wlast,
  output logic [5:0] decided_pointer
);

  localparam int DEPTH = 8;

  logic [3:0] reserved;
  logic [3:0] fill_pointer;
  logic [3:0] drain_pointer;
  logic [63:0] entry_low [DEPTH];
  logic [63:0] entry_high [DEPTH];
  logic [5:0] row_pointer;
  logic head_available;
  logic head_known;
  logic head_failed;
  logic head_ready;
  logic data_send;
  logic data_clk;
  logic drain;
  logic address_known;
  logic address_failed;
  logic address_send;
  logic address_clk;

  // Reserve room for every beat the lanes start, so they never stall
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, beat_issue} - {3'd0, drain};
    end
  end

  assign result_space = reserved < 4'(DEPTH);

  // Store the lane results by half beat
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic low_clk;
    logic high_clk;
    logic [63:0] low;
    logic [63:0] high;

    egu_clock_gate u_low_gate (
      .clk(clk),
      .enable(result_valid & ~result_half & (fill_pointer[2:0] == 3'(i))),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    egu_clock_gate u_high_gate (
      .clk(clk),
      .enable(result_valid & result_half & (fill_pointer[2:0] == 3'(i))),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= result_data;
    end

    always_ff @(posedge high_clk) begin
      high <= result_data;
    end

    assign entry_low[i] = low;
    assign entry_high[i] = high;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= 4'd0;
    end else if (result_valid & result_half) begin
      fill_pointer <= fill_pointer + 4'd1;
    end
  end

  // Send the head beat once its row's read is complete and the registered
  // ready is high, or drop it if the read failed
  assign head_available = fill_pointer != drain_pointer;
  assign head_known = row_pointer != read_done_pointer;
  assign head_failed = read_failed[row_pointer[4:0]];
  assign head_ready = head_available & head_known;
  assign data_send = head_ready & ~head_failed & w_ready;
  assign drain = head_ready & (head_failed | w_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wvalid <= 1'b0;
    end else begin
      axi_wvalid <= data_send;
    end
  end

  egu_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_send),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    axi_wdata <= {entry_high[drain_pointer[2:0]], entry_low[drain_pointer[2:0]]};
    axi_wlast <= drain_pointer[2:0] == 3'd7;
  end

  // Rows are eight beats, so the low bits of the drain count give the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_pointer <= 4'd0;
      row_pointer <= 6'd0;
    end else if (drain) begin
      drain_pointer <= drain_pointer + 4'd1;
      if (drain_pointer[2:0] == 3'd7) begin
        row_pointer <= row_pointer + 6'd1;
      end
    end
  end

  // Give each row whose read succeeded one write address, and pass over
  // the rows whose read failed
  assign aw_index = decided_pointer[4:0];
  assign address_known = decided_pointer != read_done_pointer;
  assign address_failed = read_failed[decided_pointer[4:0]];
  assign address_send = address_known & ~address_failed & aw_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      decided_pointer <= 6'd0;
    end else begin
      axi_awvalid <= address_send;
      if (address_known & (address_failed | aw_ready)) begin
        decided_pointer <= decided_pointer + 6'd1;
      end
    end
  end

  egu_clock_gate u_address_gate (
    .clk(clk),
    .enable(address_send),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    axi_awaddr <= aw_address;
  end

endmodule
