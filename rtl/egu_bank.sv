// Bank partition

module egu_bank
  import egu_pkg::*;
#(
  parameter int MERGE_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // Intake from the hub
  input  logic in_valid,
  input  logic in_marker,
  input  logic [27:0] in_key,
  input  logic [2:0] in_beat,
  input  logic [127:0] in_data,
  output logic in_credit,

  // Eviction rows and marker tokens to the hub
  output logic ev_req,
  input  logic ev_grant,
  output logic ev_valid,
  output logic ev_marker,
  output logic [27:0] ev_key,
  output logic [4:0] ev_set,
  output logic [2:0] ev_way,
  output logic [127:0] ev_data,

  // Releases from the update partition
  input  logic rel_valid,
  input  logic [4:0] rel_set,
  input  logic [2:0] rel_way,

  // Configuration writes
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_data,

  // Status
  output logic stat_ready,
  output logic [7:0] stat_release_errors
);

endmodule
