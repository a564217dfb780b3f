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

endmodule
