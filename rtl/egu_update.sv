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

endmodule
