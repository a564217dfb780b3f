// Bank latency simulation

// A netlist run defines LATENCY_NETLIST and derives the probes from registers further down.
// Another run may define these where synthesis renamed the probed nets.
`ifndef LATENCY_PUSH
`define LATENCY_PUSH {dut.u_bank3.intake_push, dut.u_bank2.intake_push, dut.u_bank1.intake_push, dut.u_bank0.intake_push}
`endif
`ifndef LATENCY_POP
`define LATENCY_POP {dut.u_bank3.intake_pop, dut.u_bank2.intake_pop, dut.u_bank1.intake_pop, dut.u_bank0.intake_pop}
`endif
`ifndef LATENCY_CREDIT_RETURN
`define LATENCY_CREDIT_RETURN dut.u_hub.credit_return
`endif

module egu_latency_tb;

  import egu_pkg::*;

  int link_limit = 4;
  int credit_limit = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.25;

  logic grad_valid = 1'b0;
  logic grad_marker = 1'b0;
  logic [3:0] grad_table = 4'd0;
  logic [23:0] grad_row = 24'd0;
  logic [2:0] grad_beat = 3'd0;
  logic [127:0] grad_data = 128'd0;
  logic grad_credit;
  logic ring_in_valid = 1'b0;
  logic [45:0] ring_in_data = 46'd0;
  logic ring_out_credit;
  logic ring_out_valid;
  logic [45:0] ring_out_data;
  logic ring_in_credit = 1'b0;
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
  logic [12:0] scan_out;

  // The AXI side stays idle: one row per bank is never evicted at the default low-water mark
  nereid_egu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out),
    .grad_valid(grad_valid),
    .grad_marker(grad_marker),
    .grad_table(grad_table),
    .grad_row(grad_row),
    .grad_beat(grad_beat),
    .grad_data(grad_data),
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_credit(ring_out_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_in_credit(ring_in_credit)
  );

  // Edge bookkeeping
  int edge_count = 0;
  int capture_edge[4][$];
  int pop_edge[4][$];
  int link_worst[4] = '{-1, -1, -1, -1};
  int credit_worst[4] = '{-1, -1, -1, -1};
  int link_count[4] = '{0, 0, 0, 0};
  int credit_count[4] = '{0, 0, 0, 0};
  int unmatched = 0;
  int credits = 0;
  bit measuring = 1'b0;
  logic [27:0] beat_key[$];
  int beat_number[$];

  // Count the queue writes, pops and counter updates that happen at the current edge
  task automatic record_edge(input logic [3:0] push, input logic [3:0] pop, input logic [3:0] credit);
    int latency;
    for (int index = 0; index < 4; index++) begin
      if (measuring && push[index]) begin
        if (capture_edge[index].size() == 0) begin
          unmatched++;
        end else begin
          latency = edge_count - capture_edge[index].pop_front();
          link_count[index]++;
          if (latency > link_worst[index]) link_worst[index] = latency;
        end
      end
      if (measuring && pop[index]) begin
        pop_edge[index].push_back(edge_count);
      end
      if (measuring && credit[index]) begin
        if (pop_edge[index].size() == 0) begin
          unmatched++;
        end else begin
          latency = edge_count - pop_edge[index].pop_front();
          credit_count[index]++;
          if (latency > credit_worst[index]) credit_worst[index] = latency;
        end
      end
    end
  endtask

`ifndef LATENCY_NETLIST
  // Probes: queue write and pop in each bank, credit counter update in the hub
  logic [3:0] intake_push;
  logic [3:0] intake_pop;
  logic [3:0] credit_return;
  assign intake_push = `LATENCY_PUSH;
  assign intake_pop = `LATENCY_POP;
  assign credit_return = `LATENCY_CREDIT_RETURN;
`else
  // Register taps in the routed netlists
  logic [3:0] write_pointer_qn [4];
  logic [3:0] read_pointer_qn [4];
  logic [3:0] credit_return_qn;

  assign write_pointer_qn[0] = {dut.u_bank0.\u_intake.write_pointer[3]$_DFFE_PP_ .QN, dut.u_bank0.\u_intake.write_pointer[2]$_DFFE_PP_ .QN,
                                dut.u_bank0.\u_intake.write_pointer[1]$_DFFE_PP_ .QN, dut.u_bank0.\u_intake.write_pointer[0]$_DFFE_PP_ .QN};
  assign write_pointer_qn[1] = {dut.u_bank1.\u_intake.write_pointer[3]$_DFFE_PP_ .QN, dut.u_bank1.\u_intake.write_pointer[2]$_DFFE_PP_ .QN,
                                dut.u_bank1.\u_intake.write_pointer[1]$_DFFE_PP_ .QN, dut.u_bank1.\u_intake.write_pointer[0]$_DFFE_PP_ .QN};
  assign write_pointer_qn[2] = {dut.u_bank2.\u_intake.write_pointer[3]$_DFFE_PP_ .QN, dut.u_bank2.\u_intake.write_pointer[2]$_DFFE_PP_ .QN,
                                dut.u_bank2.\u_intake.write_pointer[1]$_DFFE_PP_ .QN, dut.u_bank2.\u_intake.write_pointer[0]$_DFFE_PP_ .QN};
  assign write_pointer_qn[3] = {dut.u_bank3.\u_intake.write_pointer[3]$_DFFE_PP_ .QN, dut.u_bank3.\u_intake.write_pointer[2]$_DFFE_PP_ .QN,
                                dut.u_bank3.\u_intake.write_pointer[1]$_DFFE_PP_ .QN, dut.u_bank3.\u_intake.write_pointer[0]$_DFFE_PP_ .QN};

  assign read_pointer_qn[0] = {dut.u_bank0.\u_intake.read_pointer[3]$_DFFE_PP_ .QN, dut.u_bank0.\u_intake.read_pointer[2]$_DFFE_PP_ .QN,
                               dut.u_bank0.\u_intake.read_pointer[1]$_DFFE_PP_ .QN, dut.u_bank0.\u_intake.read_pointer[0]$_DFFE_PP_ .QN};
  assign read_pointer_qn[1] = {dut.u_bank1.\u_intake.read_pointer[3]$_DFFE_PP_ .QN, dut.u_bank1.\u_intake.read_pointer[2]$_DFFE_PP_ .QN,
                               dut.u_bank1.\u_intake.read_pointer[1]$_DFFE_PP_ .QN, dut.u_bank1.\u_intake.read_pointer[0]$_DFFE_PP_ .QN};
  assign read_pointer_qn[2] = {dut.u_bank2.\u_intake.read_pointer[3]$_DFFE_PP_ .QN, dut.u_bank2.\u_intake.read_pointer[2]$_DFFE_PP_ .QN,
                               dut.u_bank2.\u_intake.read_pointer[1]$_DFFE_PP_ .QN, dut.u_bank2.\u_intake.read_pointer[0]$_DFFE_PP_ .QN};
  assign read_pointer_qn[3] = {dut.u_bank3.\u_intake.read_pointer[3]$_DFFE_PP_ .QN, dut.u_bank3.\u_intake.read_pointer[2]$_DFFE_PP_ .QN,
                               dut.u_bank3.\u_intake.read_pointer[1]$_DFFE_PP_ .QN, dut.u_bank3.\u_intake.read_pointer[0]$_DFFE_PP_ .QN};

  assign credit_return_qn = {dut.\u_hub.credit_return[3]$_DFF_P_ .QN, dut.\u_hub.credit_return[2]$_DFF_P_ .QN,
                             dut.\u_hub.credit_return[1]$_DFF_P_ .QN, dut.\u_hub.credit_return[0]$_DFF_P_ .QN};

  // Every tapped scan flop's QN carries the inverse of its register: the pointers read 4'hf after reset
  localparam logic [3:0] QN_MASK = 4'b1111;

  logic [3:0] write_pointer [4];
  logic [3:0] read_pointer [4];
  logic [3:0] credit_return;
  logic [3:0] write_pointer_last [4];
  logic [3:0] read_pointer_last [4];
  logic [3:0] credit_return_last = '0;
  bit probes_armed = 1'b0;
  int probe_faults = 0;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_pointer[bank] = write_pointer_qn[bank] ^ QN_MASK;
      read_pointer[bank] = read_pointer_qn[bank] ^ QN_MASK;
    end
    credit_return = credit_return_qn ^ QN_MASK;
  end

  // Read the taps in mid-cycle, because the cell models' flops change in the time step of the edge.
  // Each netlist probe stands for the RTL probe at the edge just passed (edge_count):
  //   intake_push is a step of the bank's intake write pointer at that edge,
  //   intake_pop is a step of its read pointer at that edge,
  //   credit_return is the hub's credit_return flop as read in the cycle that this edge closes.
  always @(negedge clk) begin
    logic [3:0] push;
    logic [3:0] pop;
    for (int bank = 0; bank < 4; bank++) begin
      push[bank] = write_pointer[bank] !== write_pointer_last[bank];
      pop[bank] = read_pointer[bank] !== read_pointer_last[bank];
      if (probes_armed && (push[bank] && write_pointer[bank] !== write_pointer_last[bank] + 4'd1
                           || pop[bank] && read_pointer[bank] !== read_pointer_last[bank] + 4'd1)) begin
        $display("bank %0d: intake pointers stepped from %h, %h to %h, %h at edge %0d", bank,
                 write_pointer_last[bank], read_pointer_last[bank], write_pointer[bank], read_pointer[bank], edge_count);
        probe_faults++;
      end
    end
    if (probes_armed && $isunknown(credit_return)) begin
      $display("hub: credit_return unknown (%b) at edge %0d", credit_return, edge_count);
      probe_faults++;
    end
    record_edge(push, pop, credit_return_last);
    write_pointer_last = write_pointer;
    read_pointer_last = read_pointer;
    credit_return_last = credit_return;
  end
`endif

  // Drive the link at each edge; an RTL probe holds the value of the cycle this edge closes
  always @(posedge clk) begin
    int bank;
    edge_count++;
    grad_valid <= 1'b0;
    if (rst_n && grad_credit) begin
      credits++;
    end

`ifndef LATENCY_NETLIST
    record_edge(intake_push, intake_pop, credit_return);
`endif

    // The beat driven now is captured by the next edge
    if (rst_n && credits > 0 && beat_key.size() > 0) begin
      credits--;
      bank = int'(key_bank(beat_key[0]));
      grad_valid <= 1'b1;
      grad_table <= beat_key[0][27:24];
      grad_row <= beat_key[0][23:0];
      grad_beat <= 3'(beat_number[0]);
      grad_data <= {8{16'h3F80}};
      capture_edge[bank].push_back(edge_count + 1);
      void'(beat_key.pop_front());
      void'(beat_number.pop_front());
    end
  end

  task automatic send_row(input logic [27:0] key);
    for (int beat = 0; beat < 8; beat++) begin
      beat_key.push_back(key);
      beat_number.push_back(beat);
    end
    while (beat_key.size() > 0) @(posedge clk);
  endtask

  // One register write over the ring; credits go back only once the node has shown its reset ended
  int ring_credits = 0;
  int ring_returns = 0;
  bit ring_node_up = 1'b0;
  bit ring_response = 1'b0;
  bit ring_error = 1'b0;
  logic [45:0] ring_request[$];

  always @(posedge ring_clk) begin
    ring_in_credit <= 1'b0;
    ring_in_valid <= 1'b0;
    if (!ring_rst_n) begin
      ring_credits = 0;
      ring_returns = 2;
      ring_node_up = 1'b0;
    end else begin
      if (ring_out_credit) begin
        ring_credits++;
        ring_node_up = 1'b1;
      end
      if (ring_out_valid) begin
        ring_returns++;
        ring_response = 1'b1;
        ring_error = ring_out_data[45];
      end
      if (ring_node_up && ring_returns > 0) begin
        ring_in_credit <= 1'b1;
        ring_returns--;
      end
      if (ring_credits > 0 && ring_request.size() > 0) begin
        ring_credits--;
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_request.pop_front();
      end
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    ring_response = 1'b0;
    ring_request.push_back({3'b001, 3'd0, address, data});
    waited = 0;
    while (!ring_response) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 1000) begin
        $display("LATENCY FAIL: no ring response to the write of register %02h", address);
        $finish;
      end
    end
    if (ring_error) begin
      $display("LATENCY FAIL: ring write of register %02h refused", address);
      $finish;
    end
  endtask

  function automatic logic [27:0] key_for_bank(input int bank);
    logic [27:0] key;
    key = 28'h123_4560 + 28'(bank * 28'h10_0000);
    key[1:0] = 2'(bank) ^ key[8:7] ^ key[15:14] ^ key[22:21];
    return key;
  endfunction

  initial begin
    bit failed;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("link_limit=%d", link_limit));
    void'($value$plusargs("credit_limit=%d", credit_limit));
    fork
      forever begin
        #(period_ns * 0.5 * 1ns);
        clk = ~clk;
      end
      begin
        #(1.13ns);
        forever begin
          ring_clk = ~ring_clk;
          #(2.5ns);
        end
      end
    join_none

    // Reset, clear the tables and enable the engine
    repeat (24) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (credits < LINK_CREDITS) begin
      @(posedge clk);
      if (edge_count > 5000) begin
        $display("LATENCY FAIL: only %0d link credits returned after reset", credits);
        $finish;
      end
    end
    ring_write(REG_CONTROL, 32'd1);
    repeat (40) @(posedge clk);
    $display("engine enabled at edge %0d", edge_count);

`ifdef LATENCY_NETLIST
    // Check that the taps read as reset pointers and an idle credit register
    @(negedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      $display("bank %0d: write pointer %h, read pointer %h, credit_return %b at edge %0d",
               bank, write_pointer[bank], read_pointer[bank], credit_return[bank], edge_count);
      if (write_pointer[bank] !== 4'd0 || read_pointer[bank] !== 4'd0 || credit_return[bank] !== 1'b0) begin
        probe_faults++;
      end
    end
    probes_armed = 1'b1;
`endif

    // One row per bank on an idle engine
    $display("limits: %0d edges from link capture to queue write, %0d edges from pop to credit counter",
             link_limit, credit_limit);
    measuring = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      send_row(key_for_bank(bank));
      repeat (100) @(posedge clk);
    end
    measuring = 1'b0;

    failed = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      $display("bank %0d: link capture to intake queue write %0d edges (%0d beats), queue pop to hub credit counter %0d edges (%0d pops)",
               bank, link_worst[bank], link_count[bank], credit_worst[bank], credit_count[bank]);
      if (link_count[bank] != 8 || credit_count[bank] != 8) begin
        $display("bank %0d: expected 8 queue writes and 8 credits", bank);
        failed = 1'b1;
      end
      if (link_worst[bank] > link_limit || credit_worst[bank] > credit_limit) begin
        failed = 1'b1;
      end
    end
`ifdef LATENCY_NETLIST
    if (probe_faults != 0) begin
      $display("%0d faults in the netlist probes", probe_faults);
      failed = 1'b1;
    end
`endif
    if (unmatched != 0) begin
      $display("%0d queue writes or credits without a beat or pop before them", unmatched);
      failed = 1'b1;
    end
    if (failed) begin
      $display("LATENCY FAIL");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
