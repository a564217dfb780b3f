// Four-state reset check

`timescale 1ns / 1ps

module egu_reset_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [12:0] scan_out;
  logic grad_credit;
  logic axi_arvalid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic axi_awvalid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic ring_out_credit;
  logic ring_out_valid;
  logic [45:0] ring_out_data;
  bit skip_reset = 1'b0;
  int unknown = 0;

  nereid_egu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out),
    .grad_valid(1'b0),
    .grad_marker(1'b0),
    .grad_table(4'd0),
    .grad_row(24'd0),
    .grad_beat(3'd0),
    .grad_data(128'd0),
    .grad_credit(grad_credit),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(128'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bresp(2'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(46'd0),
    .ring_out_credit(ring_out_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_in_credit(1'b0)
  );

  always #0.625 clk = ~clk;
  always #2.6 ring_clk = ~ring_clk;

  // Check one control output for an unknown value
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("reset check: %s is unknown at %0t", name, $time);
      unknown++;
    end
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%d", skip_reset));
    $display("reset check: %s", skip_reset ? "resets held high from the start" : "resets low for 8 ring cycles");
    if (skip_reset) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    #42;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Let the synchronizers and the table clear finish, then look every cycle for a while.
    // Payloads, wlast among them, are qualified by their valid and may stay unknown.
    #400;
    repeat (64) begin
      @(negedge clk);
      check("grad_credit", grad_credit);
      check("axi_arvalid", axi_arvalid);
      check("axi_rready", axi_rready);
      check("axi_awvalid", axi_awvalid);
      check("axi_wvalid", axi_wvalid);
      check("axi_bready", axi_bready);
      check("ring_out_valid", ring_out_valid);
      check("ring_out_credit", ring_out_credit);
    end
    if (unknown == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples", unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
