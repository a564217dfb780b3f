// Release routing to the banks

module egu_hub_release
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // From the update partition
  input  logic update_rel_valid,
  input  logic [BANK_BITS-1:0] update_rel_bank,
  input  logic [SET_BITS-1:0] update_rel_set,
  input  logic [WAY_BITS-1:0] update_rel_way,

  // To the banks
  output logic [BANKS-1:0] rel_valid,
  output logic [SET_BITS-1:0] rel_set,
  output logic [WAY_BITS-1:0] rel_way
);

  logic release_valid;
  logic [BANK_BITS-1:0] release_bank;
  logic [SET_BITS-1:0] release_set;
  logic [WAY_BITS-1:0] release_way;

  // Register the release at the update partition's channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= update_rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= update_rel_bank;
    release_set <= update_rel_set;
    release_way <= update_rel_way;
  end

  // Steer it to the owning bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rel_valid[bank] <= 1'b0;
      end else begin
        rel_valid[bank] <= release_valid & (release_bank == BANK_BITS'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    rel_set <= release_set;
    rel_way <= release_way;
  end

endmodule
