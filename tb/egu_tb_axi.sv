// AXI4 subordinate with a sparse weight memory

module egu_tb_axi (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [39:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [127:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [39:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0] axi_wstrb,
  input  logic axi_wlast,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp
);

  import egu_tb_pkg::*;

  typedef enum int {
    ADDRESS_IDLE,
    ADDRESS_READING,
    ADDRESS_READ_DONE
  } address_state_t;

  typedef struct {
    logic [39:0] address;
    longint ready_cycle;
    int error_beat;
    logic [1:0] error_response;
    int boundary;
  } read_t;

  typedef struct {
    logic [39:0] address;
    longint ready_cycle;
    logic [1:0] response;
    int write_id;
  } response_t;

  // Channel behaviour, set by the test
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_valid_percent = 100;
  int b_valid_percent = 100;
  int read_latency_min = 20;
  int read_latency_max = 40;
  int write_latency_min = 10;
  int write_latency_max = 30;
  int long_write_percent = 0;
  int long_write_min = 100;
  int long_write_max = 200;
  int b_hold_cycles = 0;
  int read_error_percent = 0;
  int read_error_beat = -1;
  int write_error_percent = 0;
  int w_stall_percent = 0;
  int w_stall_min = 50;
  int w_stall_max = 150;
  int b_gap_cycles = 0;

  // Memory and transaction state
  logic [127:0] memory[logic [39:0]];
  address_state_t address_state[logic [39:0]];
  read_t reads[$];
  logic [39:0] write_addresses[$];
  logic [127:0] write_beats[$];
  response_t responses[$];
  int read_beat = 0;
  bit read_failing = 1'b0;
  bit b_open = 1'b0;
  int w_stall_left = 0;
  longint last_b_cycle = 0;
  longint cycle = 0;
  int reads_accepted = 0;
  int writes_accepted = 0;
  int injected_read_errors = 0;
  int injected_write_errors = 0;

  // Previous cycle's master outputs, for the stability checks
  logic ar_waiting = 1'b0;
  logic [39:0] ar_address_held;
  logic aw_waiting = 1'b0;
  logic [39:0] aw_address_held;
  logic w_waiting = 1'b0;
  logic [128:0] w_beat_held;

  logic arready_q = 1'b0;
  logic rvalid_q = 1'b0;
  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic bvalid_q = 1'b0;

  initial begin
    axi_rdata = 128'd0;
    axi_rresp = 2'd0;
    axi_rlast = 1'b0;
    axi_bresp = 2'd0;
  end

  // Weights that were never written: a fixed function of the address
  function automatic logic [127:0] initial_beat(input logic [39:0] address);
    logic [63:0] value;
    logic [127:0] beat;
    for (int i = 0; i < 8; i++) begin
      value = mix({21'd0, address, 3'(i)});
      beat[16*i +: 16] = {value[0], 8'(8'd123 + value[3:1]), value[10:4]};
    end
    return beat;
  endfunction

  function automatic logic [127:0] memory_beat(input logic [39:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return initial_beat(address);
  endfunction

  function automatic logic [1023:0] memory_row(input logic [39:0] address);
    logic [1023:0] row;
    for (int i = 0; i < 8; i++) begin
      row[128*i +: 128] = memory_beat(address + 40'(16 * i));
    end
    return row;
  endfunction

  function automatic bit idle_now();
    return reads.size() == 0 && write_addresses.size() == 0 && write_beats.size() == 0 && responses.size() == 0;
  endfunction

  function automatic int latency(input int low, input int high);
    return pick_between(STREAM_AXI, low, high);
  endfunction

  // The partner resets with the core, so transfers stop at once
  assign axi_arready = arready_q && rst_n;
  assign axi_rvalid = rvalid_q && rst_n;
  assign axi_awready = awready_q && rst_n;
  assign axi_wready = wready_q && rst_n;
  assign axi_bvalid = bvalid_q && rst_n;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      check_valids_low();
      reads.delete();
      write_addresses.delete();
      write_beats.delete();
      responses.delete();
      address_state.delete();
      read_beat = 0;
      read_failing = 1'b0;
      b_open = 1'b0;
      w_stall_left = 0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      channel_ar();
      channel_r();
      channel_aw();
      channel_w();
      pair_write();
      channel_b();
    end
  end

  // Check that no valid is high at an edge in reset, the first one included
  task automatic check_valids_low();
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
      fail($sformatf("valids at a clk edge with rst_n low: arvalid %b awvalid %b wvalid %b", axi_arvalid,
                     axi_awvalid, axi_wvalid));
    end
  endtask

  // Read address
  task automatic channel_ar();
    read_t read;
    if (ar_waiting && (!axi_arvalid || axi_araddr != ar_address_held)) begin
      fail($sformatf("AR changed from %010h before it was accepted", ar_address_held));
    end
    if (axi_arvalid && axi_arready) begin
      if (axi_arlen != 8'd7 || axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
        fail($sformatf("AR at %010h with len %0d size %0d burst %0d", axi_araddr, axi_arlen, axi_arsize,
                       axi_arburst));
      end
      if (address_state.exists(axi_araddr) && address_state[axi_araddr] != ADDRESS_IDLE) begin
        fail($sformatf("second read of %010h while its earlier row is still at the AXI side", axi_araddr));
      end
      address_state[axi_araddr] = ADDRESS_READING;
      read.address = axi_araddr;
      read.boundary = read_started(axi_araddr);
      read.ready_cycle = cycle + longint'(latency(read_latency_min, read_latency_max));
      if (reads.size() > 0 && reads[$].ready_cycle > read.ready_cycle) begin
        read.ready_cycle = reads[$].ready_cycle;
      end
      read.error_beat = -1;
      read.error_response = 2'd0;
      if (read_error_percent > 0 && chance(STREAM_AXI, read_error_percent)) begin
        read.error_beat = read_error_beat >= 0 ? read_error_beat : pick(STREAM_AXI, 8);
        read.error_response = chance(STREAM_AXI, 50) ? 2'd2 : 2'd3;
        injected_read_errors++;
      end
      reads.push_back(read);
      reads_accepted++;
    end
    ar_waiting = axi_arvalid && !axi_arready;
    ar_address_held = axi_araddr;
    arready_q <= chance(STREAM_AXI, ar_ready_percent);
  endtask

  // Read data, in order, with gaps
  task automatic channel_r();
    if (axi_rvalid && axi_rready) begin
      if (axi_rresp != 2'd0) begin
        read_failing = 1'b1;
      end
      read_beat++;
      if (read_beat == 8) begin
        if (read_failing) begin
          address_state[reads[0].address] = ADDRESS_IDLE;
          read_failed(reads[0].address, reads[0].boundary);
        end else begin
          address_state[reads[0].address] = ADDRESS_READ_DONE;
        end
        void'(reads.pop_front());
        read_beat = 0;
        read_failing = 1'b0;
      end
    end
    if (axi_rvalid && !axi_rready) begin
      return;
    end
    rvalid_q <= 1'b0;
    if (reads.size() > 0 && cycle >= reads[0].ready_cycle && chance(STREAM_AXI, r_valid_percent)) begin
      rvalid_q <= 1'b1;
      axi_rdata <= memory_beat(reads[0].address + 40'(16 * read_beat));
      axi_rresp <= read_beat == reads[0].error_beat ? reads[0].error_response : 2'd0;
      axi_rlast <= read_beat == 7;
    end
  endtask

  // Write address
  task automatic channel_aw();
    if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_address_held)) begin
      fail($sformatf("AW changed from %010h before it was accepted", aw_address_held));
    end
    if (axi_awvalid && axi_awready) begin
      if (axi_awlen != 8'd7 || axi_awsize != 3'd4 || axi_awburst != 2'd1) begin
        fail($sformatf("AW at %010h with len %0d size %0d burst %0d", axi_awaddr, axi_awlen, axi_awsize,
                       axi_awburst));
      end
      write_addresses.push_back(axi_awaddr);
    end
    aw_waiting = axi_awvalid && !axi_awready;
    aw_address_held = axi_awaddr;
    awready_q <= chance(STREAM_AXI, aw_ready_percent);
  endtask

  // Write data
  task automatic channel_w();
    if (w_waiting && (!axi_wvalid || {axi_wlast, axi_wdata} != w_beat_held)) begin
      fail("W beat changed before it was accepted");
    end
    if (axi_wvalid && axi_wready) begin
      if (axi_wstrb != 16'hFFFF) begin
        fail($sformatf("W beat with strobes %04h", axi_wstrb));
      end
      if (axi_wlast != ((write_beats.size() % 8) == 7)) begin
        fail($sformatf("W beat %0d of a burst with last %0d", write_beats.size() % 8, axi_wlast));
      end
      write_beats.push_back(axi_wdata);
    end
    w_waiting = axi_wvalid && !axi_wready;
    w_beat_held = {axi_wlast, axi_wdata};

    // Hold wready low for a stretch now and then
    if (w_stall_left > 0) begin
      w_stall_left--;
      wready_q <= 1'b0;
    end else if (w_stall_percent > 0 && chance(STREAM_AXI, w_stall_percent)) begin
      w_stall_left = latency(w_stall_min, w_stall_max);
      wready_q <= 1'b0;
    end else begin
      wready_q <= chance(STREAM_AXI, w_ready_percent);
    end
  endtask

  // A burst is complete with its address and eight beats; check it against the old weights
  task automatic pair_write();
    logic [39:0] address;
    logic [1023:0] written;
    logic [1023:0] weights;
    response_t response;
    int low;
    int high;
    if (write_addresses.size() == 0 || write_beats.size() < 8) begin
      return;
    end
    address = write_addresses.pop_front();
    for (int i = 0; i < 8; i++) begin
      written[128*i +: 128] = write_beats.pop_front();
    end
    if (!address_state.exists(address) || address_state[address] != ADDRESS_READ_DONE) begin
      fail($sformatf("write of %010h without a completed read of its row", address));
      return;
    end
    weights = memory_row(address);
    response.write_id = write_seen(address, weights, written);
    response.address = address;
    response.response = 2'd0;
    if (write_error_percent > 0 && chance(STREAM_AXI, write_error_percent)) begin
      response.response = chance(STREAM_AXI, 50) ? 2'd2 : 2'd3;
      injected_write_errors++;
    end else begin
      for (int i = 0; i < 8; i++) begin
        memory[address + 40'(16 * i)] = written[128*i +: 128];
      end
    end
    low = write_latency_min;
    high = write_latency_max;
    if (long_write_percent > 0 && chance(STREAM_AXI, long_write_percent)) begin
      low = long_write_min;
      high = long_write_max;
    end
    response.ready_cycle = cycle + longint'(latency(low, high));
    if (responses.size() > 0 && responses[$].ready_cycle > response.ready_cycle) begin
      response.ready_cycle = responses[$].ready_cycle;
    end
    responses.push_back(response);
    writes_accepted++;
  endtask

  // Write responses, in order; with b_hold_cycles they leave in bursts, with b_gap_cycles spaced out
  task automatic channel_b();
    if (axi_bvalid && axi_bready) begin
      last_b_cycle = cycle;
      address_state[responses[0].address] = ADDRESS_IDLE;
      write_retired(responses[0].write_id, responses[0].response != 2'd0);
      void'(responses.pop_front());
    end
    if (axi_bvalid && !axi_bready) begin
      return;
    end
    bvalid_q <= 1'b0;
    if (responses.size() == 0) begin
      b_open = 1'b0;
      return;
    end
    if (b_gap_cycles > 0 && cycle < last_b_cycle + longint'(b_gap_cycles)) begin
      return;
    end
    if (b_hold_cycles > 0 && !b_open) begin
      b_open = cycle >= responses[0].ready_cycle + longint'(b_hold_cycles);
      if (!b_open) begin
        return;
      end
    end
    if (cycle >= responses[0].ready_cycle && (b_open || chance(STREAM_AXI, b_valid_percent))) begin
      bvalid_q <= 1'b1;
      axi_bresp <= responses[0].response;
    end
  endtask

endmodule
