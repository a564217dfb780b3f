// Ring node and core register testbench

`timescale 1ps/1ps

module tb_ring;
  import egu_pkg::*;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #625 clk = ~clk;
  always #2515 ring_clk = ~ring_clk;

  // Resets through the same synchronizers as the top level
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset_n;
  logic ring_reset_n;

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

  // Devices under test
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_credit;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic ring_in_credit = 1'b0;
  logic ring_request;
  logic [CFG_ADDR_BITS-1:0] ring_address;
  logic ring_write;
  logic [CFG_DATA_BITS-1:0] ring_write_data;
  logic ring_acknowledge;
  logic [CFG_DATA_BITS-1:0] ring_read_data;
  logic ring_error;
  logic core_ready;
  logic cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_data;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic [BANKS-1:0] stat_ready;
  logic [BANKS-1:0][7:0] stat_release_errors;
  logic enable;
  logic banks_ready;

  egu_ring_node u_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .scan_en(1'b0),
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

  egu_regs u_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(1'b0),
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
    .stat_ready(stat_ready),
    .stat_release_errors(stat_release_errors),
    .enable(enable),
    .banks_ready(banks_ready)
  );

  // Check bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Update partition model: pin registers, read data two cycles later
  localparam logic [15:0] MARKERS_DONE_VALUE = 16'h0123;
  localparam logic [15:0] READ_ERRORS_VALUE = 16'h0004;
  localparam logic [15:0] WRITE_ERRORS_VALUE = 16'h0005;

  logic cfg_valid_q;
  logic cfg_write_q;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_q;
  logic [CFG_DATA_BITS-1:0] cfg_data_q;
  logic [CFG_DATA_BITS-1:0] read_stage;
  logic read_pending;
  logic [15:0] learning_rate;
  time learning_rate_written = 0;
  logic [CFG_DATA_BITS-1:0] table_base [32];
  logic [CFG_ADDR_BITS-1:0] low_water_seen;
  int bus_writes = 0;
  int bus_reads = 0;
  int bus_accesses_in_reset = 0;

  // Count the cycles since rst_n fell, so that an access issued before the
  // synchronized reset arrived is not taken for one made in reset
  int core_reset_cycles = 0;

  always @(posedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
  end

  always @(posedge clk) begin
    cfg_valid_q <= cfg_valid;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    if (!core_reset_n) begin
      learning_rate <= '0;
      low_water_seen <= 8'(LOW_WATER_DEFAULT);
      read_pending <= 1'b0;
      for (int word = 0; word < 32; word++) begin
        table_base[word] <= '0;
      end
      if (cfg_valid_q && core_reset_cycles > 5) begin
        bus_accesses_in_reset++;
      end
    end else begin
      read_pending <= cfg_valid_q & ~cfg_write_q;
      if (read_pending) begin
        cfg_rdata <= read_stage;
      end
      if (cfg_valid_q && cfg_write_q) begin
        bus_writes++;
        if (cfg_addr_q == REG_LEARNING_RATE) begin
          learning_rate <= cfg_data_q[15:0];
          learning_rate_written = $time;
        end
        if (cfg_addr_q == REG_LOW_WATER) begin
          low_water_seen <= 8'(cfg_data_q[4:0]);
        end
        if (cfg_addr_q >= REG_TABLE_BASE && cfg_addr_q < REG_TABLE_BASE + 8'd32) begin
          table_base[cfg_addr_q - REG_TABLE_BASE] <= cfg_addr_q[0] ? {24'd0, cfg_data_q[7:0]} : cfg_data_q;
        end
      end
      if (cfg_valid_q && !cfg_write_q) begin
        bus_reads++;
        read_stage <= '0;
        if (cfg_addr_q == REG_LEARNING_RATE) begin
          read_stage <= {16'd0, learning_rate};
        end
        if (cfg_addr_q == REG_MARKERS_DONE) begin
          read_stage <= {16'd0, MARKERS_DONE_VALUE};
        end
        if (cfg_addr_q == REG_READ_ERRORS) begin
          read_stage <= {16'd0, READ_ERRORS_VALUE};
        end
        if (cfg_addr_q == REG_WRITE_ERRORS) begin
          read_stage <= {16'd0, WRITE_ERRORS_VALUE};
        end
        if (cfg_addr_q >= REG_TABLE_BASE && cfg_addr_q < REG_TABLE_BASE + 8'd32) begin
          read_stage <= table_base[cfg_addr_q - REG_TABLE_BASE];
        end
      end
    end
  end

  // Bank status model
  assign stat_release_errors = {8'h44, 8'h33, 8'h22, 8'h11};

  always @(posedge clk) begin
    if (!core_reset_n) begin
      stat_ready <= '0;
    end else begin
      stat_ready <= '1;
    end
  end

  // Ring neighbours: the upstream sender and the downstream receiver
  logic [RING_BITS-1:0] ring_send [$];
  logic [RING_BITS-1:0] ring_received [$];
  int sender_credits = 0;
  int credits_in_reset = 0;
  int credits_after_reset = 0;
  int receiver_returns = 0;

  // Count ring cycles in reset; the node's outputs settle three cycles after
  // ring_rst_n falls
  int ring_reset_cycles = 0;

  always @(posedge ring_clk) begin
    ring_reset_cycles <= ring_rst_n ? 0 : ring_reset_cycles + 1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sender_credits = 0;
      if (ring_out_credit && ring_reset_cycles > 3) begin
        credits_in_reset++;
      end
    end else if (ring_out_credit) begin
      sender_credits++;
      credits_after_reset++;
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid = 1'b0;
    if (ring_rst_n && ring_send.size() != 0 && sender_credits > 0) begin
      sender_credits--;
      ring_in_valid = 1'b1;
      ring_in_data = ring_send.pop_front();
    end
  end

  // The downstream node returns its first credits a few cycles after reset
  int receiver_hold = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      receiver_returns = 0;
      receiver_hold = 6;
    end else if (receiver_hold > 0) begin
      receiver_hold--;
      if (receiver_hold == 0) begin
        receiver_returns = RING_CREDITS;
      end
    end else if (ring_out_valid) begin
      ring_received.push_back(ring_out_data);
      receiver_returns++;
    end
  end

  always @(negedge ring_clk) begin
    ring_in_credit = 1'b0;
    if (ring_rst_n && receiver_returns > 0) begin
      receiver_returns--;
      ring_in_credit = 1'b1;
    end
  end

  // After a ring reset or an abort, an access starts only once the
  // acknowledge has been low for eight ring cycles
  int acknowledge_low = 0;
  bit recovering = 1'b1;
  int early_starts = 0;

  always @(posedge ring_clk) begin
    if (u_ring.access_start && recovering && acknowledge_low < 8) begin
      early_starts++;
    end
    if (!u_ring.rst_q || u_ring.access_abort) begin
      recovering = 1'b1;
    end else if (u_ring.access_start) begin
      recovering = 1'b0;
    end
    acknowledge_low = u_ring.acknowledge_sync ? 0 : acknowledge_low + 1;
  end

  // An access answered with an error must not write on the bus after the
  // answer, nor since the last core reset before it
  bit bus_written = 1'b0;
  bit error_answered = 1'b0;
  int errors_with_write = 0;

  always @(posedge clk) begin
    if (!u_regs.rst_q) begin
      bus_written = 1'b0;
    end else if (cfg_valid && cfg_write) begin
      bus_written = 1'b1;
      if (error_answered) begin
        errors_with_write++;
        $display("FAIL at %0t ps: bus write of an access already answered with an error", $time);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring.access_start) begin
      bus_written = 1'b0;
      error_answered = 1'b0;
    end
    if (u_ring.answer && !u_ring.access_complete) begin
      error_answered = 1'b1;
      if (bus_written) begin
        errors_with_write++;
        $display("FAIL at %0t ps: error answer to an access that wrote on the bus", $time);
      end
    end
  end

  function automatic logic [RING_BITS-1:0] transfer(input bit error, input bit response, input bit write, input int hops,
                                                  input logic [7:0] address, input logic [31:0] data);
    return {error, response, write, 3'(hops), address, data};
  endfunction

  task automatic wait_received(input int count, input int limit);
    int waited;
    waited = 0;
    while (ring_received.size() < count && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] read_data);
    logic [RING_BITS-1:0] answer;
    ring_send.push_back(transfer(1'b0, 1'b0, write, 0, address, data));
    wait_received(1, 200);
    if (ring_received.size() == 0) begin
      check(1'b0, $sformatf("no response to the access at 0x%02h", address));
      error = 1'b1;
      read_data = 'x;
    end else begin
      answer = ring_received.pop_front();
      check(answer[RING_RESPONSE_BIT] && answer[RING_HOPS_LSB +: 3] == 0 && answer[RING_WRITE_BIT] == write
            && answer[RING_ADDR_LSB +: 8] == address, $sformatf("response header wrong for 0x%02h", address));
      error = answer[RING_ERROR_BIT];
      read_data = answer[31:0];
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string name);
    bit error;
    logic [31:0] data;
    access(1'b0, address, '0, error, data);
    check(!error && data === value, $sformatf("%s read 0x%08h error %0d, expected 0x%08h", name, data, error, value));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input bit error_expected, input string name);
    bit error;
    logic [31:0] data;
    access(1'b1, address, value, error, data);
    check(error == error_expected && data === '0, $sformatf("%s write answered error %0d data 0x%08h", name, error, data));
  endtask

  task automatic expect_read_error(input logic [7:0] address, input string name);
    bit error;
    logic [31:0] data;
    access(1'b0, address, '0, error, data);
    check(error && data === '0, $sformatf("%s read not refused", name));
  endtask

  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    ring_send.delete();
    ring_received.delete();
    #1000;
    ring_rst_n = 1'b1;
  endtask

  // Requests reaching the node 36 clk and 2 ring_clk cycles after rst_n rises are executed
  task automatic wait_after_core_reset(input time released);
    while ($time < released + 36 * 1250 + 2 * 5030) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_ring_ready();
    int waited;
    waited = 0;
    while (sender_credits < RING_CREDITS && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
  endtask

  initial begin
    bit error;
    logic [31:0] data;
    logic [31:0] previous;
    int writes_before;
    int reads_before;
    int outcome_full;
    int outcome_none;
    time released;
    time fallen;
    int outcome_before;

    $display("tb_ring: resets and ring credits");
    repeat (8) @(posedge ring_clk);
    check(credits_in_reset == 0, "ring credits returned in reset");
    #3000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    check(credits_after_reset == RING_CREDITS, $sformatf("%0d ring credits after reset, not 2", credits_after_reset));

    $display("tb_ring: local and forwarded register accesses");
    expect_read(REG_CONTROL, 32'd0, "CONTROL after reset");
    expect_read(REG_LOW_WATER, 32'd4, "LOW_WATER after reset");
    expect_read(REG_STATUS, 32'd1, "STATUS");
    expect_write(REG_CONTROL, 32'hFFFF_FFFF, 1'b0, "CONTROL");
    check(enable === 1'b1, "enable not set");
    expect_read(REG_CONTROL, 32'd1, "CONTROL");
    expect_write(REG_LOW_WATER, 32'd9, 1'b0, "LOW_WATER");
    expect_read(REG_LOW_WATER, 32'd9, "LOW_WATER");
    check(low_water_seen == 8'd9, "LOW_WATER write not broadcast on the bus");
    expect_write(REG_LEARNING_RATE, 32'h1234_3F80, 1'b0, "LEARNING_RATE");
    expect_read(REG_LEARNING_RATE, 32'h0000_3F80, "LEARNING_RATE");
    expect_write(REG_TABLE_BASE + 8'd7, 32'h0000_00A5, 1'b0, "TABLE_BASE_HI[3]");
    expect_write(REG_TABLE_BASE + 8'd6, 32'hDEAD_BEEF, 1'b0, "TABLE_BASE_LO[3]");
    expect_read(REG_TABLE_BASE + 8'd7, 32'h0000_00A5, "TABLE_BASE_HI[3]");
    expect_read(REG_TABLE_BASE + 8'd6, 32'hDEAD_BEEF, "TABLE_BASE_LO[3]");
    expect_read(REG_MARKERS_DONE, {16'd0, MARKERS_DONE_VALUE}, "MARKERS_DONE");
    expect_read(REG_WRITE_ERRORS, {16'd0, WRITE_ERRORS_VALUE}, "WRITE_ERRORS");
    expect_read(REG_RELEASE_ERRORS0 + 8'd2, 32'h0000_0033, "RELEASE_ERRORS2");

    $display("tb_ring: refused accesses");
    writes_before = bus_writes;
    expect_read_error(8'h07, "unused 0x07");
    expect_read_error(8'h30, "unused 0x30");
    expect_write(8'h40, 32'h1, 1'b1, "unused 0x40");
    expect_write(REG_STATUS, 32'h1, 1'b1, "STATUS");
    expect_write(REG_READ_ERRORS, 32'h1, 1'b1, "READ_ERRORS");
    check(bus_writes == writes_before, "refused write reached the bus");
    expect_read(REG_CONTROL, 32'd1, "CONTROL after refused writes");

    $display("tb_ring: pass-through and responses in arrival order");
    ring_send.push_back(transfer(1'b0, 1'b0, 1'b1, 3, 8'h12, 32'h5555_AAAA));
    ring_send.push_back(transfer(1'b0, 1'b0, 1'b0, 0, REG_LOW_WATER, 32'd0));
    ring_send.push_back(transfer(1'b1, 1'b1, 1'b0, 0, 8'h21, 32'h0BAD_F00D));
    ring_send.push_back(transfer(1'b0, 1'b0, 1'b0, 7, 8'h03, 32'd0));
    wait_received(4, 200);
    check(ring_received.size() == 4, "pass-through transfers lost");
    if (ring_received.size() == 4) begin
      check(ring_received[0] == transfer(1'b0, 1'b0, 1'b1, 2, 8'h12, 32'h5555_AAAA), "request not forwarded with one hop less");
      check(ring_received[1] == transfer(1'b0, 1'b1, 1'b0, 0, REG_LOW_WATER, 32'd9), "local response not in its place");
      check(ring_received[2] == transfer(1'b1, 1'b1, 1'b0, 0, 8'h21, 32'h0BAD_F00D), "response not passed unchanged");
      check(ring_received[3] == transfer(1'b0, 1'b0, 1'b0, 6, 8'h03, 32'd0), "last request not forwarded");
    end
    ring_received.delete();

    $display("tb_ring: access while the core is in reset");
    rst_n = 1'b0;
    #20000;
    check(enable === 1'b0, "core reset did not clear enable");
    expect_read_error(REG_CONTROL, "CONTROL in core reset");
    expect_write(REG_LOW_WATER, 32'd3, 1'b1, "LOW_WATER in core reset");
    check(bus_accesses_in_reset == 0, "bus access while the core is in reset");

    $display("tb_ring: access in the first cycle after the core reset ends");
    ring_send.push_back(transfer(1'b0, 1'b0, 1'b1, 0, REG_LOW_WATER, 32'd11));
    @(posedge ring_clk);
    rst_n = 1'b1;
    released = $time;
    wait_received(1, 200);
    check(ring_received.size() == 1, "no response after the core reset ended");
    if (ring_received.size() == 1) begin
      logic [RING_BITS-1:0] answer;
      answer = ring_received.pop_front();
      wait_after_core_reset(released);
      if (answer[RING_ERROR_BIT]) begin
        expect_read(REG_LOW_WATER, 32'd4, "LOW_WATER after a refused write");
      end else begin
        expect_read(REG_LOW_WATER, 32'd11, "LOW_WATER after an accepted write");
      end
    end
    expect_read(REG_CONTROL, 32'd0, "CONTROL cleared by the core reset");
    expect_read(REG_LEARNING_RATE, 32'd0, "LEARNING_RATE cleared by the core reset");
    expect_write(REG_CONTROL, 32'd1, 1'b0, "CONTROL after core reset");

    $display("tb_ring: core reset during a forwarded read");
    for (int delay = 0; delay < 12; delay++) begin
      ring_send.push_back(transfer(1'b0, 1'b0, 1'b0, 0, REG_MARKERS_DONE, 32'd0));
      wait (ring_request === 1'b1);
      repeat (delay) @(posedge clk);
      rst_n = 1'b0;
      wait_received(1, 200);
      check(ring_received.size() == 1, "no response to an access cut by a core reset");
      if (ring_received.size() == 1) begin
        logic [RING_BITS-1:0] answer;
        answer = ring_received.pop_front();
        check(answer[RING_ERROR_BIT] ? answer[31:0] == 0 : answer[31:0] == {16'd0, MARKERS_DONE_VALUE},
              "answer to an access cut by a core reset is neither an error nor the register");
      end
      reads_before = bus_reads;
      rst_n = 1'b1;
      released = $time;
      #30000;
      check(!ring_request, "request still raised after a core reset");
      check(bus_reads == reads_before, "an access cut by a core reset ran after the reset");
      wait_after_core_reset(released);
    end
    expect_read(REG_LOW_WATER, 32'd4, "LOW_WATER after core resets");
    expect_write(REG_CONTROL, 32'd1, 1'b0, "CONTROL after core resets");

    $display("tb_ring: register writes across core resets of 4 to 10 cycles");
    outcome_full = 0;
    outcome_none = 0;
    outcome_before = 0;
    for (int trial = 0; trial < 60; trial++) begin
      bit refused;
      logic [RING_BITS-1:0] answer;
      data = 32'(16'h0101 + trial);
      @(negedge ring_clk);
      if (trial >= 20) begin
        ring_send.push_back(transfer(1'b0, 1'b0, 1'b0, 0, REG_MARKERS_DONE, 32'd0));
      end
      ring_send.push_back(transfer(1'b0, 1'b0, 1'b1, 0, REG_LEARNING_RATE, data));
      #(trial * 800);
      fallen = $time;
      rst_n = 1'b0;
      repeat (4 + trial % 7) @(posedge clk);
      #300;
      rst_n = 1'b1;
      released = $time;
      wait_received(trial >= 20 ? 2 : 1, 200);
      check(ring_received.size() == (trial >= 20 ? 2 : 1), "no response to a write across a short core reset");
      refused = 1'b1;
      if (ring_received.size() != 0) begin
        answer = ring_received.pop_back();
        refused = answer[RING_ERROR_BIT];
      end
      ring_received.delete();
      wait_after_core_reset(released);
      if (refused) begin
        outcome_none++;
        check(learning_rate == 16'd0, $sformatf("write refused across a %0d-cycle core reset took effect", 4 + trial % 7));
      end else if (learning_rate_written < fallen) begin
        outcome_before++;
        check(learning_rate == 16'd0, "write before a short core reset survived it");
      end else begin
        outcome_full++;
        check(learning_rate == data[15:0], $sformatf("write accepted across a %0d-cycle core reset did not take effect",
                                                     4 + trial % 7));
      end
    end
    $display("  60 short core resets: %0d writes took effect, %0d were refused, %0d went before the reset", outcome_full,
             outcome_none, outcome_before);
    check(outcome_full > 0 && outcome_none > 0, "short core resets did not meet both outcomes");
    check(errors_with_write == 0, $sformatf("%0d error answers to accesses that wrote on the bus", errors_with_write));
    expect_write(REG_CONTROL, 32'd1, 1'b0, "CONTROL after short core resets");

    $display("tb_ring: ring reset during a register write");
    outcome_full = 0;
    outcome_none = 0;
    for (int delay = 0; delay < 24; delay++) begin
      data = 32'(5 + delay % 20);
      previous = u_regs.low_water;
      @(posedge ring_clk);
      ring_send.push_back(transfer(1'b0, 1'b0, 1'b1, 0, REG_LOW_WATER, data));
      #(delay * 1300);
      ring_reset(1 + delay % 3);
      wait_ring_ready();
      // Read a forwarded register at once, so that a late acknowledge would answer it
      expect_read(REG_MARKERS_DONE, {16'd0, MARKERS_DONE_VALUE}, "read after a ring reset");
      if (u_regs.low_water == data[4:0]) begin
        outcome_full++;
      end else if (u_regs.low_water == previous[4:0]) begin
        outcome_none++;
      end else begin
        check(1'b0, "ring reset left a wrong value");
      end
      check(ring_received.size() == 0, "response sent for an access cut by a ring reset");
    end
    $display("  24 ring resets: %0d writes took effect, %0d did not", outcome_full, outcome_none);
    check(outcome_full + outcome_none == 24, "ring reset outcomes");

    $display("tb_ring: ring reset during a forwarded read");
    for (int delay = 0; delay < 16; delay++) begin
      @(posedge ring_clk);
      ring_send.push_back(transfer(1'b0, 1'b0, 1'b0, 0, REG_MARKERS_DONE, 32'd0));
      wait (ring_request === 1'b1);
      #(delay * 600);
      ring_reset(1);
      wait_ring_ready();
      // A late acknowledge of the cut read would answer this one
      expect_read(REG_LOW_WATER, {27'd0, u_regs.low_water}, "LOW_WATER right after a ring reset");
      check(ring_received.size() == 0, "response sent for a read cut by a ring reset");
    end

    check(early_starts == 0, $sformatf("%0d accesses started without the recovery wait", early_starts));

    $display("tb_ring: ring reset alone keeps the core registers");
    expect_read(REG_CONTROL, 32'd1, "CONTROL after ring resets");
    check(enable === 1'b1, "engine disabled by a ring reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
