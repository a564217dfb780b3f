// Nereid-EGU top level

module nereid_egu
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out,

  // Gradient link
  input  logic grad_valid,
  input  logic grad_marker,
  input  logic [3:0] grad_table,
  input  logic [23:0] grad_row,
  input  logic [2:0] grad_beat,
  input  logic [127:0] grad_data,
  output logic grad_credit,

  // AXI4 read address
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,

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
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,

  // AXI4 write data
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast,

  // AXI4 write response
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,

  // Register ring
  input  logic ring_in_valid,
  input  logic [45:0] ring_in_data,
  output logic ring_out_credit,
  output logic ring_out_valid,
  output logic [45:0] ring_out_data,
  input  logic ring_in_credit
);

  logic core_reset_n;
  logic ring_reset_n;

  logic enable;
  logic banks_ready;

  logic [BANKS-1:0] bank_in_valid;
  logic [BANKS-1:0] bank_in_marker;
  logic [BANKS-1:0][KEY_BITS-1:0] bank_in_key;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_in_beat;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_in_data;
  logic [BANKS-1:0] bank_in_credit;
  logic [BANKS-1:0] bank_ev_req;
  logic [BANKS-1:0] bank_ev_grant;
  logic [BANKS-1:0] bank_ev_valid;
  logic [BANKS-1:0] bank_ev_marker;
  logic [BANKS-1:0][KEY_BITS-1:0] bank_ev_key;
  logic [BANKS-1:0][SET_BITS-1:0] bank_ev_set;
  logic [BANKS-1:0][WAY_BITS-1:0] bank_ev_way;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_ev_data;
  logic [BANKS-1:0] bank_rel_valid;
  logic [SET_BITS-1:0] bank_rel_set;
  logic [WAY_BITS-1:0] bank_rel_way;
  logic [BANKS-1:0] bank_stat_ready;
  logic [BANKS-1:0][7:0] bank_stat_release_errors;
  logic [BANKS-1:0][1:0] bank_scan_out;

  logic update_ev_valid;
  logic update_ev_marker;
  logic [BANK_BITS-1:0] update_ev_bank;
  logic [SET_BITS-1:0] update_ev_set;
  logic [WAY_BITS-1:0] update_ev_way;
  logic [KEY_BITS-1:0] update_ev_key;
  logic [BEAT_BITS-1:0] update_ev_beat;
  logic [DATA_BITS-1:0] update_ev_data;
  logic update_ev_credit;
  logic update_rel_valid;
  logic [BANK_BITS-1:0] update_rel_bank;
  logic [SET_BITS-1:0] update_rel_set;
  logic [WAY_BITS-1:0] update_rel_way;
  logic [1:0] update_scan_out;

  logic cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_data;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;

  logic ring_request;
  logic [CFG_ADDR_BITS-1:0] ring_address;
  logic ring_write;
  logic [CFG_DATA_BITS-1:0] ring_write_data;
  logic ring_acknowledge;
  logic [CFG_DATA_BITS-1:0] ring_read_data;
  logic ring_error;
  logic core_ready;

  // Reset synchronizers
  egu_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_n)
  );

  egu_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  // Hub
  egu_hub u_hub (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .enable(enable),
    .banks_ready(banks_ready),
    .grad_valid(grad_valid),
    .grad_marker(grad_marker),
    .grad_table(grad_table),
    .grad_row(grad_row),
    .grad_beat(grad_beat),
    .grad_data(grad_data),
    .grad_credit(grad_credit),
    .in_valid(bank_in_valid),
    .in_marker(bank_in_marker),
    .in_key(bank_in_key),
    .in_beat(bank_in_beat),
    .in_data(bank_in_data),
    .in_credit(bank_in_credit),
    .ev_req(bank_ev_req),
    .ev_grant(bank_ev_grant),
    .ev_valid(bank_ev_valid),
    .ev_marker(bank_ev_marker),
    .ev_key(bank_ev_key),
    .ev_set(bank_ev_set),
    .ev_way(bank_ev_way),
    .ev_data(bank_ev_data),
    .rel_valid(bank_rel_valid),
    .rel_set(bank_rel_set),
    .rel_way(bank_rel_way),
    .update_ev_valid(update_ev_valid),
    .update_ev_marker(update_ev_marker),
    .update_ev_bank(update_ev_bank),
    .update_ev_set(update_ev_set),
    .update_ev_way(update_ev_way),
    .update_ev_key(update_ev_key),
    .update_ev_beat(update_ev_beat),
    .update_ev_data(update_ev_data),
    .update_ev_credit(update_ev_credit),
    .update_rel_valid(update_rel_valid),
    .update_rel_bank(update_rel_bank),
    .update_rel_set(update_rel_set),
    .update_rel_way(update_rel_way)
  );

  // Core registers
  egu_regs u_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ring_request(ring_request),
    .ring_address(ring_address),
    .ring_write(ring_write),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .ring_error(ring_error),
    .core_ready(core_ready),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_rdata(cfg_rdata),
    .stat_ready(bank_stat_ready),
    .stat_release_errors(bank_stat_release_errors),
    .enable(enable),
    .banks_ready(banks_ready)
  );

  // Register ring node
  egu_ring_node u_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_credit(ring_out_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_in_credit(ring_in_credit),
    .core_request(ring_request),
    .core_address(ring_address),
    .core_write(ring_write),
    .core_write_data(ring_write_data),
    .core_acknowledge(ring_acknowledge),
    .core_read_data(ring_read_data),
    .core_error(ring_error),
    .core_ready(core_ready)
  );

  // Banks
  egu_bank u_bank0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4:3]),
    .scan_out(bank_scan_out[0]),
    .in_valid(bank_in_valid[0]),
    .in_marker(bank_in_marker[0]),
    .in_key(bank_in_key[0]),
    .in_beat(bank_in_beat[0]),
    .in_data(bank_in_data[0]),
    .in_credit(bank_in_credit[0]),
    .ev_req(bank_ev_req[0]),
    .ev_grant(bank_ev_grant[0]),
    .ev_valid(bank_ev_valid[0]),
    .ev_marker(bank_ev_marker[0]),
    .ev_key(bank_ev_key[0]),
    .ev_set(bank_ev_set[0]),
    .ev_way(bank_ev_way[0]),
    .ev_data(bank_ev_data[0]),
    .rel_valid(bank_rel_valid[0]),
    .rel_set(bank_rel_set),
    .rel_way(bank_rel_way),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_ready(bank_stat_ready[0]),
    .stat_release_errors(bank_stat_release_errors[0])
  );

  egu_bank u_bank1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[6:5]),
    .scan_out(bank_scan_out[1]),
    .in_valid(bank_in_valid[1]),
    .in_marker(bank_in_marker[1]),
    .in_key(bank_in_key[1]),
    .in_beat(bank_in_beat[1]),
    .in_data(bank_in_data[1]),
    .in_credit(bank_in_credit[1]),
    .ev_req(bank_ev_req[1]),
    .ev_grant(bank_ev_grant[1]),
    .ev_valid(bank_ev_valid[1]),
    .ev_marker(bank_ev_marker[1]),
    .ev_key(bank_ev_key[1]),
    .ev_set(bank_ev_set[1]),
    .ev_way(bank_ev_way[1]),
    .ev_data(bank_ev_data[1]),
    .rel_valid(bank_rel_valid[1]),
    .rel_set(bank_rel_set),
    .rel_way(bank_rel_way),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_ready(bank_stat_ready[1]),
    .stat_release_errors(bank_stat_release_errors[1])
  );

  egu_bank u_bank2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[8:7]),
    .scan_out(bank_scan_out[2]),
    .in_valid(bank_in_valid[2]),
    .in_marker(bank_in_marker[2]),
    .in_key(bank_in_key[2]),
    .in_beat(bank_in_beat[2]),
    .in_data(bank_in_data[2]),
    .in_credit(bank_in_credit[2]),
    .ev_req(bank_ev_req[2]),
    .ev_grant(bank_ev_grant[2]),
    .ev_valid(bank_ev_valid[2]),
    .ev_marker(bank_ev_marker[2]),
    .ev_key(bank_ev_key[2]),
    .ev_set(bank_ev_set[2]),
    .ev_way(bank_ev_way[2]),
    .ev_data(bank_ev_data[2]),
    .rel_valid(bank_rel_valid[2]),
    .rel_set(bank_rel_set),
    .rel_way(bank_rel_way),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_ready(bank_stat_ready[2]),
    .stat_release_errors(bank_stat_release_errors[2])
  );

  egu_bank u_bank3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[10:9]),
    .scan_out(bank_scan_out[3]),
    .in_valid(bank_in_valid[3]),
    .in_marker(bank_in_marker[3]),
    .in_key(bank_in_key[3]),
    .in_beat(bank_in_beat[3]),
    .in_data(bank_in_data[3]),
    .in_credit(bank_in_credit[3]),
    .ev_req(bank_ev_req[3]),
    .ev_grant(bank_ev_grant[3]),
    .ev_valid(bank_ev_valid[3]),
    .ev_marker(bank_ev_marker[3]),
    .ev_key(bank_ev_key[3]),
    .ev_set(bank_ev_set[3]),
    .ev_way(bank_ev_way[3]),
    .ev_data(bank_ev_data[3]),
    .rel_valid(bank_rel_valid[3]),
    .rel_set(bank_rel_set),
    .rel_way(bank_rel_way),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_ready(bank_stat_ready[3]),
    .stat_release_errors(bank_stat_release_errors[3])
  );

  // Update partition requests towards the AXI slices
  logic update_ar_push;
  logic update_ar_ready;
  logic [39:0] update_ar_addr;
  logic update_aw_push;
  logic update_aw_ready;
  logic [39:0] update_aw_addr;
  logic update_w_push;
  logic update_w_ready;
  logic [127:0] update_w_data;
  logic update_w_last;

  // Update partition
  egu_update u_update (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[12:11]),
    .scan_out(update_scan_out),
    .ev_valid(update_ev_valid),
    .ev_marker(update_ev_marker),
    .ev_bank(update_ev_bank),
    .ev_set(update_ev_set),
    .ev_way(update_ev_way),
    .ev_key(update_ev_key),
    .ev_beat(update_ev_beat),
    .ev_data(update_ev_data),
    .ev_credit(update_ev_credit),
    .rel_valid(update_rel_valid),
    .rel_bank(update_rel_bank),
    .rel_set(update_rel_set),
    .rel_way(update_rel_way),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_rdata(cfg_rdata),
    .axi_arvalid(update_ar_push),
    .axi_arready(update_ar_ready),
    .axi_araddr(update_ar_addr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(update_aw_push),
    .axi_awready(update_aw_ready),
    .axi_awaddr(update_aw_addr),
    .axi_wvalid(update_w_push),
    .axi_wready(update_w_ready),
    .axi_wdata(update_w_data),
    .axi_wlast(update_w_last),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp)
  );

  // Request slices between the update partition and the AXI ports
  logic ar_slice_valid;
  logic aw_slice_valid;
  logic w_slice_valid;

  egu_axi_slice #(
    .WIDTH(40)
  ) u_ar_slice (
    .clk(clk),
    .rst_n(core_reset_n),
    .push(update_ar_push),
    .push_data(update_ar_addr),
    .push_ready(update_ar_ready),
    .axi_valid(ar_slice_valid),
    .axi_ready(axi_arready),
    .axi_data(axi_araddr)
  );

  egu_axi_slice #(
    .WIDTH(40)
  ) u_aw_slice (
    .clk(clk),
    .rst_n(core_reset_n),
    .push(update_aw_push),
    .push_data(update_aw_addr),
    .push_ready(update_aw_ready),
    .axi_valid(aw_slice_valid),
    .axi_ready(axi_awready),
    .axi_data(axi_awaddr)
  );

  egu_axi_slice #(
    .WIDTH(129)
  ) u_w_slice (
    .clk(clk),
    .rst_n(core_reset_n),
    .push(update_w_push),
    .push_data({update_w_last, update_w_data}),
    .push_ready(update_w_ready),
    .axi_valid(w_slice_valid),
    .axi_ready(axi_wready),
    .axi_data({axi_wlast, axi_wdata})
  );

  // Gate the valids with the reset pin itself. The slices clear only after the synchronizer, and a waiting
  // request would otherwise stay valid for three edges into a reset.
  assign axi_arvalid = ar_slice_valid & rst_n;
  assign axi_awvalid = aw_slice_valid & rst_n;
  assign axi_wvalid = w_slice_valid & rst_n;

  // Drive the fixed burst form, eight incrementing beats of 16 bytes
  assign axi_arlen = 8'd7;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_awlen = 8'd7;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_wstrb = '1;

  // Pass the partition chains out. The top chains 0 to 2 are stitched in layout.
  assign scan_out[2:0] = '0;
  assign scan_out[4:3] = bank_scan_out[0];
  assign scan_out[6:5] = bank_scan_out[1];
  assign scan_out[8:7] = bank_scan_out[2];
  assign scan_out[10:9] = bank_scan_out[3];
  assign scan_out[12:11] = update_scan_out;

endmodule
