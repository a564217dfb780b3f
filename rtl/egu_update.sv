// Update partition

module egu_update
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // Evicted rows and markers from the hub
  input  logic ev_valid,
  input  logic ev_marker,
  input  logic [1:0] ev_bank,
  input  logic [4:0] ev_set,
  input  logic [2:0] ev_way,
  input  logic [27:0] ev_key,
  input  logic [2:0] ev_beat,
  input  logic [127:0] ev_data,
  output logic ev_credit,

  // Releases to the hub
  output logic rel_valid,
  output logic [1:0] rel_bank,
  output logic [4:0] rel_set,
  output logic [2:0] rel_way,

  // Configuration bus
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [31:0] cfg_rdata,

  // AXI4 read address
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,

  // AXI4 read data
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // AXI4 write address
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [39:0] axi_awaddr,

  // AXI4 write data
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  output logic axi_wlast,

  // AXI4 write response
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp
);

  logic rst_q;
  logic reset;

  logic ev_clk;
  logic ev_valid_q;
  logic ev_marker_q;
  logic [1:0] ev_bank_q;
  logic [4:0] ev_set_q;
  logic [2:0] ev_way_q;
  logic [27:0] ev_key_q;
  logic [2:0] ev_beat_q;
  logic [127:0] ev_data_q;

  logic cfg_clk;
  logic cfg_valid_q;
  logic cfg_write_q;
  logic [7:0] cfg_addr_q;
  logic [31:0] cfg_data_q;

  logic r_clk;
  logic r_valid_q;
  logic [127:0] r_data_q;
  logic r_error_q;
  logic r_last_q;

  logic b_valid_q;
  logic b_error_q;

  logic ar_ready_q;
  logic aw_ready_q;
  logic w_ready_q;

  logic [15:0] learning_rate;
  logic [15:0][39:0] table_base;
  logic [15:0] markers_done;
  logic [15:0] read_errors;
  logic [15:0] write_errors;

  logic write_phase;
  logic [127:0] staging_data;
  logic staging_read;
  logic [7:0] staging_read_address;
  logic [5:0] arrive_pointer;
  logic [5:0] begin_pointer;
  logic [15:0] markers_received;
  logic address_write;
  logic entry_write;
  logic [4:0] entry_index;
  logic [39:0] entry_address;
  logic [9:0] entry_location;
  logic [15:0] entry_markers;

  logic [4:0] ar_index;
  logic [39:0] ar_address;
  logic [4:0] aw_index;
  logic [39:0] aw_address;
  logic [4:0] retire_index;
  logic [9:0] retire_location;
  logic [15:0] retire_markers;

  logic beat_available;
  logic [127:0] beat_data;
  logic beat_pop;
  logic [5:0] read_done_pointer;
  logic [STAGING_ROWS-1:0] read_failed;

  logic beat_issue;
  logic result_space;
  logic result_valid;
  logic result_half;
  logic [63:0] result_data;
  logic [5:0] decided_pointer;

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // Register the eviction inputs; the beat fields load only with a beat
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_valid_q <= 1'b0;
      ev_marker_q <= 1'b0;
    end else begin
      ev_valid_q <= ev_valid;
      ev_marker_q <= ev_marker;
    end
  end

  egu_clock_gate u_ev_gate (
    .clk(clk),
    .enable(ev_valid),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(ev_clk)
  );

  always_ff @(posedge ev_clk) begin
    ev_bank_q <= ev_bank;
    ev_set_q <= ev_set;
    ev_way_q <= ev_way;
    ev_key_q <= ev_key;
    ev_beat_q <= ev_beat;
    ev_data_q <= ev_data;
  end

  // Register the configuration bus
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  egu_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Register the read data channel; SLVERR and DECERR both set bit 1
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid;
    end
  end

  egu_clock_gate u_r_gate (
    .clk(clk),
    .enable(axi_rvalid),
    .clear(reset),
    .scan_en(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data_q <= axi_rdata;
    r_error_q <= axi_rresp[1];
    r_last_q <= axi_rlast;
  end

  // Register the request readies. The top's register slice takes every
  // request presented, and has room for those still on their way.
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_ready_q <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
    end else begin
      ar_ready_q <= axi_arready;
      aw_ready_q <= axi_awready;
      w_ready_q <= axi_wready;
    end
  end

  // Register the write response channel
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_error_q <= axi_bresp[1];
  end

  egu_update_config u_config (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid_q),
    .cfg_write(cfg_write_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .markers_done(markers_done),
    .read_errors(read_errors),
    .write_errors(write_errors),
    .learning_rate(learning_rate),
    .table_base(table_base),
    .cfg_rdata(cfg_rdata)
  );

  egu_update_staging u_staging (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ev_valid(ev_valid_q),
    .ev_marker(ev_marker_q),
    .ev_bank(ev_bank_q),
    .ev_set(ev_set_q),
    .ev_way(ev_way_q),
    .ev_key(ev_key_q),
    .ev_beat(ev_beat_q),
    .ev_data(ev_data_q),
    .table_base(table_base),
    .staging_read(staging_read),
    .staging_read_address(staging_read_address),
    .write_phase(write_phase),
    .staging_data(staging_data),
    .arrive_pointer(arrive_pointer),
    .begin_pointer(begin_pointer),
    .address_write(address_write),
    .markers_received(markers_received),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_address(entry_address),
    .entry_location(entry_location),
    .entry_markers(entry_markers)
  );

  egu_update_row_table u_row_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .address_write(address_write),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_address(entry_address),
    .entry_location(entry_location),
    .entry_markers(entry_markers),
    .ar_index(ar_index),
    .ar_address(ar_address),
    .aw_index(aw_index),
    .aw_address(aw_address),
    .retire_index(retire_index),
    .retire_location(retire_location),
    .retire_markers(retire_markers)
  );

  egu_update_read u_read (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .begin_pointer(begin_pointer),
    .ar_index(ar_index),
    .ar_address(ar_address),
    .axi_arvalid(axi_arvalid),
    .ar_ready(ar_ready_q),
    .axi_araddr(axi_araddr),
    .r_valid(r_valid_q),
    .r_data(r_data_q),
    .r_error(r_error_q),
    .r_last(r_last_q),
    .axi_rready(axi_rready),
    .beat_available(beat_available),
    .beat_data(beat_data),
    .beat_pop(beat_pop),
    .read_done_pointer(read_done_pointer),
    .read_failed(read_failed),
    .read_errors(read_errors)
  );

  egu_update_lanes u_lanes (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_phase(write_phase),
    .arrive_pointer(arrive_pointer),
    .learning_rate(learning_rate),
    .staging_data(staging_data),
    .staging_read(staging_read),
    .staging_read_address(staging_read_address),
    .beat_available(beat_available),
    .beat_data(beat_data),
    .beat_pop(beat_pop),
    .result_space(result_space),
    .beat_issue(beat_issue),
    .result_valid(result_valid),
    .result_half(result_half),
    .result_data(result_data)
  );

  egu_update_write u_write (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_done_pointer(read_done_pointer),
    .read_failed(read_failed),
    .beat_issue(beat_issue),
    .result_space(result_space),
    .result_valid(result_valid),
    .result_half(result_half),
    .result_data(result_data),
    .aw_index(aw_index),
    .aw_address(aw_address),
    .axi_awvalid(axi_awvalid),
    .aw_ready(aw_ready_q),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .w_ready(w_ready_q),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .decided_pointer(decided_pointer)
  );

  egu_update_retire u_retire (
    .clk(clk),
    .reset(reset),
    .decided_pointer(decided_pointer),
    .read_failed(read_failed),
    .arrive_pointer(arrive_pointer),
    .markers_received(markers_received),
    .b_valid(b_valid_q),
    .b_error(b_error_q),
    .axi_bready(axi_bready),
    .retire_index(retire_index),
    .retire_location(retire_location),
    .retire_markers(retire_markers),
    .rel_valid(rel_valid),
    .rel_bank(rel_bank),
    .rel_set(rel_set),
    .rel_way(rel_way),
    .ev_credit(ev_credit),
    .markers_done(markers_done),
    .write_errors(write_errors)
  );

  // Leave the scan chains to scan insertion
  assign scan_out = 2'b00;

endmodule
