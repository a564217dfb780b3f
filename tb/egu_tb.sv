// Nereid-EGU top-level testbench

module egu_tb;

  import egu_pkg::*;
  import egu_ref_pkg::*;
  import egu_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.25;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.13;

  // Run settings
  string test_name = "random";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint core_up_cycle = 0;
  bit stop_polling = 1'b0;
  bit polling = 1'b0;
  logic [27:0] pool[$];
  bit key_used[logic [27:0]];
  int special_percent = 0;

  // Register shadows
  logic [31:0] shadow[256];

  // Device ports
  logic scan_en = 1'b0;
  logic [12:0] scan_in = 13'd0;
  logic [12:0] scan_out;
  logic grad_valid;
  logic grad_marker;
  logic [3:0] grad_table;
  logic [23:0] grad_row;
  logic [2:0] grad_beat;
  logic [127:0] grad_data;
  logic grad_credit;
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic ring_in_valid;
  logic [45:0] ring_in_data;
  logic ring_out_credit;
  logic ring_out_valid;
  logic [45:0] ring_out_data;
  logic ring_in_credit;

  nereid_egu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .grad_valid(grad_valid),
    .grad_marker(grad_marker),
    .grad_table(grad_table),
    .grad_row(grad_row),
    .grad_beat(grad_beat),
    .grad_data(grad_data),
    .grad_credit(grad_credit),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_credit(ring_out_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_in_credit(ring_in_credit)
  );

  egu_tb_link u_link (
    .clk(clk),
    .rst_n(rst_n),
    .grad_valid(grad_valid),
    .grad_marker(grad_marker),
    .grad_table(grad_table),
    .grad_row(grad_row),
    .grad_beat(grad_beat),
    .grad_data(grad_data),
    .grad_credit(grad_credit)
  );

  egu_tb_axi u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp)
  );

  egu_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_credit(ring_out_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_in_credit(ring_in_credit)
  );

  // Clocks, port checks and watchdog

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns * 0.5 * 1ns);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns * 1ns);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period_ns * 0.5 * 1ns);
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_up_cycle <= cycle + 8;
    end
  end

  // Outputs must be known, and bready high, once the core is out of reset
  always @(posedge clk) begin
    if (rst_n && cycle > core_up_cycle) begin
      if ($isunknown({grad_credit, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready})) begin
        fail("a link or AXI control output is unknown after reset");
      end
      if (!axi_bready) begin
        fail("axi_bready is low outside reset");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $isunknown({ring_out_valid, ring_out_credit})) begin
      fail("a ring control output is unknown after the ring reset");
    end
  end

  task automatic watchdog();
    longint checked;
    checked = 0;
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %s ran past %0d cycles; %s", test_name, cycle_limit, state_text()));
      end
      if (cycle >= checked + 1000) begin
        checked = cycle;
        if (rows_open() > 0 && cycle - egu_tb_pkg::progress_cycle > 20000) begin
          fail($sformatf("watchdog: no AXI read or write for 20000 cycles with rows open; %s", state_text()));
        end
      end
    end
  endtask

  function automatic string state_text();
    string text;
    int oldest;
    oldest = -1;
    for (int id = period_first_row; id < rows.size(); id++) begin
      if (rows[id].state == ROW_PENDING || rows[id].state == ROW_WRITTEN) begin
        oldest = id;
        break;
      end
    end
    text = $sformatf("%0d rows sent, %0d open, markers %0d sent %0d seen done, link credits %0d, AXI %0d reads %0d writes open",
                     u_link.rows_sent, rows_open(), markers_sent, markers_checked, u_link.credits,
                     u_axi.reads.size(), u_axi.responses.size());
    if (oldest >= 0) begin
      text = {text, "; oldest open ", row_text(oldest)};
    end
    return text;
  endfunction

  task automatic report_progress();
    forever begin
      repeat (5000) @(posedge clk);
      $display("[%0d cycles] %s: %0d rows sent, %0d retired, %0d open, %0d markers done of %0d", cycle, test_name,
               u_link.rows_sent, rows_written, rows_open(), markers_checked, markers_sent);
    end
  endtask

  // Register access over the ring

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address == REG_CONTROL) return 32'h1;
    if (address == REG_LOW_WATER) return 32'h1F;
    if (address == REG_LEARNING_RATE) return 32'hFFFF;
    if (address == REG_STATUS) return 32'h1;
    if (address == REG_MARKERS_DONE || address == REG_READ_ERRORS || address == REG_WRITE_ERRORS) return 32'hFFFF;
    if (address >= REG_RELEASE_ERRORS0 && address <= REG_RELEASE_ERRORS0 + 8'd3) return 32'hFF;
    if (address >= REG_TABLE_BASE && address < REG_TABLE_BASE + 8'd32) return address[0] ? 32'hFF : 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic void reset_shadows();
    for (int i = 0; i < 256; i++) begin
      shadow[i] = 32'd0;
    end
    shadow[REG_LOW_WATER] = {27'd0, LOW_WATER_DEFAULT};
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit refused;
    bit lost;
    u_ring.access(1'b1, address, data, result, refused, lost);
    if (lost) begin
      fail($sformatf("register write of %08h to %02h got no response", data, address));
    end
    if (refused) begin
      fail($sformatf("register write of %08h to %02h was refused", data, address));
    end
    shadow[address] = data & register_mask(address);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit refused;
    bit lost;
    u_ring.access(1'b0, address, 32'd0, data, refused, lost);
    if (lost) begin
      fail($sformatf("register read of %02h got no response", address));
    end
    if (refused) begin
      fail($sformatf("register read of %02h was refused", address));
    end
    if ((data & ~register_mask(address)) != 32'd0) begin
      fail($sformatf("register %02h reads %08h with unused bits set", address, data));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail($sformatf("register %02h (%s) reads %08h, expected %08h", address, what, data, expected));
    end
  endtask

  task automatic reg_expect_shadow(input logic [7:0] address);
    reg_expect(address, shadow[address], "as last written");
  endtask

  // Table bases, learning rate and low-water mark, then enable
  task automatic configure(input int low_water);
    $display("[%0d cycles] configuring: learning rate %04h, low-water mark %0d", cycle, eta, low_water);
    fork
      for (int t = 0; t < 16; t += 2) begin
        reg_write(REG_TABLE_BASE + 8'(2 * t), table_base[t][31:0]);
        reg_write(REG_TABLE_BASE + 8'(2 * t + 1), {24'd0, table_base[t][39:32]});
      end
      for (int t = 1; t < 16; t += 2) begin
        reg_write(REG_TABLE_BASE + 8'(2 * t), table_base[t][31:0]);
        reg_write(REG_TABLE_BASE + 8'(2 * t + 1), {24'd0, table_base[t][39:32]});
      end
      begin
        reg_write(REG_LEARNING_RATE, {16'd0, eta});
        reg_write(REG_LOW_WATER, low_water);
      end
    join
    reg_expect_shadow(REG_LEARNING_RATE);
    reg_expect_shadow(REG_LOW_WATER);
    reg_expect_shadow(REG_TABLE_BASE + 8'd29);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect_shadow(REG_CONTROL);
  endtask

  task automatic set_low_water(input int low_water);
    reg_write(REG_LOW_WATER, low_water);
    $display("[%0d cycles] low-water mark %0d", cycle, low_water);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint start;
    start = cycle;
    status = 32'd0;
    while (status[0] != 1'b1) begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 4000) begin
        fail("STATUS ready not set 4000 cycles after the core reset");
      end
    end
  endtask

  // Poll MARKERS_DONE and check each new count against the rows before it
  task automatic poll_markers();
    logic [31:0] count;
    polling = 1'b1;
    while (!stop_polling) begin
      reg_read(REG_MARKERS_DONE, count);
      markers_done_seen(int'(count[15:0]));
    end
    polling = 1'b0;
  endtask

  task automatic start_polling();
    stop_polling = 1'b0;
    fork
      poll_markers();
    join_none
    wait (polling);
  endtask

  task automatic end_polling();
    stop_polling = 1'b1;
    wait (!polling);
  endtask

  // Traffic

  function automatic logic [15:0] normal_bf16();
    logic [63:0] value;
    value = next_random(STREAM_TEST);
    return {value[0], 8'(8'd120 + 8'(value[9:1] % 9'd11)), value[16:10]};
  endfunction

  function automatic logic [15:0] special_bf16();
    case (pick(STREAM_TEST, 10))
      0: return 16'h0000;
      1: return 16'h8000;
      2: return 16'h0041;
      3: return 16'h7F80;
      4: return 16'hFF80;
      5: return 16'h7FC1;
      6: return 16'h7F7F;
      7: return 16'hFF7F;
      8: return 16'h0080;
      default: return 16'h3F80;
    endcase
  endfunction

  function automatic logic [1023:0] random_row();
    logic [1023:0] row;
    int count;
    for (int i = 0; i < 64; i++) begin
      row[16*i +: 16] = normal_bf16();
    end
    if (special_percent > 0 && chance(STREAM_TEST, special_percent)) begin
      count = pick_between(STREAM_TEST, 1, 3);
      for (int i = 0; i < count; i++) begin
        row[16*pick(STREAM_TEST, 64) +: 16] = special_bf16();
      end
    end
    return row;
  endfunction

  function automatic logic [27:0] fresh_key(input int tables, input int bank, input int hash);
    logic [27:0] key;
    logic [63:0] value;
    do begin
      value = next_random(STREAM_TEST);
      key = value[27:0];
      key[27:24] = 4'(pick(STREAM_TEST, tables));
      if (hash >= 0) begin
        key = key_with_hash(key, 7'(hash));
      end else if (bank >= 0) begin
        key = key_with_bank(key, 2'(bank));
      end
    end while (key_used.exists(key));
    key_used[key] = 1'b1;
    return key;
  endfunction

  function automatic void fill_pool(input int count, input int tables, input int bank, input int hash);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      pool.push_back(fresh_key(tables, bank, hash));
    end
  endfunction

  function automatic logic [27:0] pool_key();
    return pool[pick(STREAM_TEST, pool.size())];
  endfunction

  task automatic wait_link_room();
    while (u_link.items.size() > 48) begin
      @(posedge clk);
    end
  endtask

  task automatic send_row(input logic [27:0] key, input int idle);
    wait_link_room();
    u_link.push_row(key, random_row(), idle);
  endtask

  task automatic send_marker(input int idle);
    u_link.push_marker(idle);
  endtask

  task automatic wait_link_idle();
    while (!u_link.idle_now()) begin
      @(posedge clk);
    end
  endtask

  // Resets

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_shadows();
    repeat (24) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic assert_core_reset(input real phase = 0.4);
    @(posedge clk);
    #(period_ns * phase * 1ns);
    rst_n = 1'b0;
    core_reset();
    reset_shadows();
    $display("[%0d cycles] core reset asserted with %0d rows sent, link %s", cycle, u_link.rows_sent,
             u_link.in_row ? $sformatf("at beat %0d of a row", u_link.beat) : "between rows");
  endtask

  // Hold the core in reset, check that accesses are refused, release and access at once
  task automatic core_reset_cycle(input int hold);
    logic [31:0] result;
    bit refused;
    bit lost;
    realtime released;
    repeat (hold) @(posedge clk);
    u_ring.access(1'b1, REG_LOW_WATER, 32'd9, result, refused, lost);
    if (lost || !refused) begin
      fail("a register write while the core is in reset was not refused");
    end
    u_ring.access(1'b0, REG_CONTROL, 32'd0, result, refused, lost);
    if (lost || !refused) begin
      fail("a register read while the core is in reset was not refused");
    end
    @(posedge clk);
    #(period_ns * 0.55 * 1ns);
    rst_n = 1'b1;
    released = $realtime;
    $display("[%0d cycles] core reset released", cycle);

    // First ring cycle after the release; either outcome is allowed, and the register must agree
    u_ring.access(1'b1, REG_LOW_WATER, 32'd7, result, refused, lost);
    if (lost) begin
      fail("the first register write after a core reset got no response");
    end
    if (!refused) begin
      shadow[REG_LOW_WATER] = 32'd7;
    end

    // Wait until no request can be refused any more
    while ($realtime < released + ready_window_ns() * 1ns) begin
      @(posedge clk);
    end
  endtask

  task automatic check_cleared();
    reg_expect_shadow(REG_LOW_WATER);
    reg_expect(REG_CONTROL, 32'd0, "cleared by the core reset");
    reg_expect(REG_LEARNING_RATE, 32'd0, "cleared by the core reset");
    for (int t = 0; t < 32; t++) begin
      reg_expect(REG_TABLE_BASE + 8'(t), 32'd0, "cleared by the core reset");
    end
    reg_expect(REG_MARKERS_DONE, 32'd0, "cleared by the core reset");
    reg_expect(REG_READ_ERRORS, 32'd0, "cleared by the core reset");
    reg_expect(REG_WRITE_ERRORS, 32'd0, "cleared by the core reset");
  endtask

  // Send a marker and wait until it and every row before it are done
  task automatic drain_marker();
    logic [31:0] count;
    longint start;
    send_marker(0);
    wait_link_idle();
    $display("[%0d cycles] draining with %0d rows open", cycle, rows_open());
    start = cycle;
    count = 32'd0;
    while (int'(count[15:0]) != markers_sent % 65536) begin
      reg_read(REG_MARKERS_DONE, count);
      markers_done_seen(int'(count[15:0]));
      if (cycle - start > 60000) begin
        fail($sformatf("marker not done 60000 cycles after it was sent; %s", state_text()));
      end
    end
    start = cycle;
    while (!u_axi.idle_now()) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("AXI still busy 2000 cycles after the last marker completed; %s", state_text()));
      end
    end
  endtask

  // End of run: drain through a marker, then settle every row and counter

  task automatic finish_run();
    drain_marker();
    account_all();

    reg_expect(REG_READ_ERRORS, read_errors > 16'hFFFF ? 32'hFFFF : read_errors, "failed reads");
    reg_expect(REG_WRITE_ERRORS, write_errors > 16'hFFFF ? 32'hFFFF : write_errors, "write error responses");
    for (int bank = 0; bank < 4; bank++) begin
      reg_expect(REG_RELEASE_ERRORS0 + 8'(bank), 32'd0, "release errors");
    end
    reg_expect(REG_STATUS, 32'd1, "ready");
    reg_expect_shadow(REG_CONTROL);
    reg_expect_shadow(REG_LOW_WATER);
    reg_expect_shadow(REG_LEARNING_RATE);
    repeat (50) @(posedge clk);
    if (u_link.credits != LINK_CREDITS) begin
      fail($sformatf("%0d of %0d link credits returned once idle", u_link.credits, LINK_CREDITS));
    end
    $display("[%0d cycles] %s done: %0d rows sent, %0d written in %0d bursts (%0d merged), %0d dropped by failed reads, %0d lost to core resets, %0d markers, %0d failed reads, %0d write errors",
             cycle, test_name, rows.size(), rows_written, write_count, merged_writes, rows_dropped, rows_reset,
             markers_sent, u_axi.injected_read_errors, u_axi.injected_write_errors);
  endtask

  // Runs

  // Each key twice, the second copy within 32 rows of the first
  task automatic test_workload();
    logic [27:0] open_keys[$];
    int open_position[$];
    logic [27:0] order[$];
    int remaining;
    int index;
    int low_water = 4;
    // Another low-water mark only for a study of the eviction policy; the figure is judged at 4
    void'($value$plusargs("low_water=%d", low_water));
    configure(low_water);
    for (int position = 0; position < 2304; position++) begin
      remaining = 2304 - position;
      if (open_keys.size() > 0 && position - open_position[0] >= 32) begin
        index = 0;
      end else if (open_keys.size() > 0 && (remaining == open_keys.size() || chance(STREAM_TEST, 50))) begin
        index = pick(STREAM_TEST, open_keys.size());
      end else begin
        index = -1;
      end
      if (index < 0) begin
        open_keys.push_back(fresh_key(16, -1, -1));
        open_position.push_back(position);
        order.push_back(open_keys[$]);
      end else begin
        order.push_back(open_keys[index]);
        open_keys.delete(index);
        open_position.delete(index);
      end
    end
    measure_workload(order, "intake_cycles_per_row");
  endtask

  // Each key three times, the later copies within 32 rows of the first
  task automatic test_workload_three();
    logic [27:0] open_keys[$];
    int open_position[$];
    int open_copies[$];
    logic [27:0] order[$];
    int copies_left;
    int needed;
    int index;
    configure(4);
    copies_left = 0;
    for (int position = 0; position < 2304; position++) begin
      // Take the oldest key when the copies due by some key's last row fill every row until then
      index = -1;
      needed = 0;
      foreach (open_keys[i]) begin
        needed += open_copies[i];
        if (needed >= open_position[i] + 33 - position) begin
          index = 0;
        end
      end

      // Otherwise a random open key, or a new key while its two copies still fit
      if (index < 0 && open_keys.size() > 0
          && (2304 - position == copies_left || copies_left > 30 || chance(STREAM_TEST, 50))) begin
        index = pick(STREAM_TEST, open_keys.size());
      end

      if (index < 0) begin
        open_keys.push_back(fresh_key(16, -1, -1));
        open_position.push_back(position);
        open_copies.push_back(2);
        copies_left += 2;
        order.push_back(open_keys[$]);
      end else begin
        order.push_back(open_keys[index]);
        copies_left--;
        open_copies[index]--;
        if (open_copies[index] == 0) begin
          open_keys.delete(index);
          open_position.delete(index);
          open_copies.delete(index);
        end
      end
    end
    measure_workload(order, "intake_cycles_per_row_three_copies");
  endtask

  // Send the rows back to back and give the intake rate over rows 256 to 2304
  task automatic measure_workload(input logic [27:0] order[$], input string figure);
    real per_row;
    foreach (order[i]) begin
      send_row(order[i], 0);
    end
    while (u_link.rows_sent < 2304) begin
      @(posedge clk);
    end
    write_trace();

    // First beats of rows 256 and 2304, counting rows from 1
    per_row = real'(u_link.row_cycle[2303] - u_link.row_cycle[255]) / 2048.0;
    $display("FIGURE %s %.3f", figure, per_row);
  endtask

  // With +trace, print each row sent: position, key, bank and first-beat cycle
  function automatic void write_trace();
    if (!$test$plusargs("trace")) begin
      return;
    end
    for (int position = 0; position < u_link.rows_sent; position++) begin
      $display("TRACE %0d %07h %0d %0d", position, rows[position].key, key_bank(rows[position].key),
               u_link.row_cycle[position]);
    end
  endfunction

  task automatic test_random();
    logic [27:0] recent[$];
    logic [27:0] key;
    logic [31:0] data;
    bit refused;
    bit lost;
    configure(4);
    u_axi.ar_ready_percent = 70;
    u_axi.aw_ready_percent = 60;
    u_axi.w_ready_percent = 75;
    u_axi.r_valid_percent = 70;
    u_axi.b_valid_percent = 65;
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 120;
    u_axi.write_latency_min = 4;
    u_axi.write_latency_max = 90;
    u_axi.long_write_percent = 8;
    u_axi.long_write_min = 200;
    u_axi.long_write_max = 400;
    u_link.beat_gap_percent = 8;
    u_ring.receive_slow = 1'b1;
    special_percent = 12;
    fill_pool(96, 16, -1, -1);

    // Register map corners
    u_ring.access(1'b0, 8'h07, 32'd0, data, refused, lost);
    if (lost || !refused || data != 32'd0) begin
      fail($sformatf("read of unused address 07 gave %08h, error %0d", data, refused));
    end
    u_ring.access(1'b0, 8'h30, 32'd0, data, refused, lost);
    if (lost || !refused || data != 32'd0) begin
      fail($sformatf("read of unused address 30 gave %08h, error %0d", data, refused));
    end
    u_ring.access(1'b1, REG_STATUS, 32'hFFFF_FFFF, data, refused, lost);
    if (lost || !refused) begin
      fail("write to read-only STATUS was not refused");
    end
    u_ring.access(1'b1, REG_MARKERS_DONE, 32'h0000_0055, data, refused, lost);
    if (lost || !refused) begin
      fail("write to read-only MARKERS_DONE was not refused");
    end
    reg_expect(REG_MARKERS_DONE, 32'd0, "unchanged by a refused write");
    u_ring.pass_through(u_ring.transfer_of(1'b0, 1'b1, 3'd2, REG_CONTROL, 32'h0));
    u_ring.pass_through(u_ring.transfer_of(1'b1, 1'b0, 3'd0, REG_CONTROL, 32'h1234_5678));
    reg_expect_shadow(REG_CONTROL);
    for (int t = 0; t < 32; t++) begin
      reg_expect_shadow(REG_TABLE_BASE + 8'(t));
    end

    for (int i = 0; i < 1200; i++) begin
      if (recent.size() > 0 && chance(STREAM_TEST, 30)) begin
        key = recent[pick(STREAM_TEST, recent.size())];
      end else begin
        key = pool_key();
      end
      recent.push_back(key);
      if (recent.size() > 6) begin
        void'(recent.pop_front());
      end
      send_row(key, chance(STREAM_TEST, 60) ? 0 : pick_between(STREAM_TEST, 1, 20));
      if (chance(STREAM_TEST, 1)) begin
        send_marker(pick(STREAM_TEST, 4));
      end
      if (i == 300) set_low_water(8);
      if (i == 600) set_low_water(1);
      if (i == 900) set_low_water(14);
    end
  endtask

  // Markers behind rows in flight and rows held behind them
  task automatic test_markers();
    configure(12);
    u_axi.read_latency_min = 20;
    u_axi.read_latency_max = 60;
    u_axi.write_latency_min = 150;
    u_axi.write_latency_max = 300;
    u_axi.w_ready_percent = 80;
    fill_pool(16, 16, -1, -1);
    start_polling();
    for (int i = 0; i < 480; i++) begin
      send_row(pool_key(), chance(STREAM_TEST, 50) ? 0 : pick(STREAM_TEST, 12));
      if (chance(STREAM_TEST, 8)) begin
        send_marker(pick(STREAM_TEST, 3));
      end
    end
    wait_link_idle();
    end_polling();
  endtask

  // More live keys than one set has ways
  task automatic test_full_set();
    logic [27:0] crowded[$];
    logic [27:0] background[$];
    int hash;
    configure(0);
    u_axi.read_latency_min = 20;
    u_axi.read_latency_max = 50;
    u_axi.write_latency_min = 20;
    u_axi.write_latency_max = 60;
    hash = pick(STREAM_TEST, 128);
    fill_pool(14, 16, -1, hash);
    crowded = pool;
    fill_pool(24, 16, -1, (hash + 1) % 128);
    background = pool;
    $display("[%0d cycles] %0d keys in bank %0d set %0d", cycle, crowded.size(), hash % 4, hash / 4);

    // Sums that stay mergeable: the ninth key must evict the oldest
    for (int round = 0; round < 4; round++) begin
      crowded.shuffle();
      foreach (crowded[i]) begin
        send_row(crowded[i], 0);
        if (chance(STREAM_TEST, 30)) begin
          send_row(background[pick(STREAM_TEST, background.size())], 0);
        end
      end
    end
    wait_link_idle();

    // Every way in flight: the next key waits for a release
    set_low_water(31);
    u_axi.long_write_percent = 100;
    u_axi.long_write_min = 150;
    u_axi.long_write_max = 250;
    for (int round = 0; round < 3; round++) begin
      crowded.shuffle();
      foreach (crowded[i]) begin
        send_row(crowded[i], 0);
      end
    end
    wait_link_idle();
    set_low_water(0);
    u_axi.long_write_percent = 0;
    for (int i = 0; i < 40; i++) begin
      send_row(crowded[pick(STREAM_TEST, crowded.size())], pick(STREAM_TEST, 4));
    end
    test_low_water_zero();
    test_one_eviction_per_wait();
  endtask

  // With LOW_WATER 0, nine keys of one set and write responses 400 cycles late, the ninth key
  // waits for the oldest to be evicted and released. Its release leaves the way FREE for the
  // ninth key, so no other row of the set is read until 500 cycles after that write response.
  task automatic test_one_eviction_per_wait();
    logic [27:0] keys[9];
    logic [39:0] reads[$];
    logic [27:0] key;
    int hash;
    int first;
    int seen;
    longint start;
    longint retired;
    drain_marker();
    set_low_water(0);
    u_axi.write_latency_min = 400;
    u_axi.write_latency_max = 400;
    hash = pick(STREAM_TEST, 128);
    foreach (keys[i]) begin
      keys[i] = fresh_key(16, -1, hash);
    end
    $display("[%0d cycles] one eviction per wait: nine keys in bank %0d set %0d", cycle, hash % 4, hash / 4);

    // Keep the address of every read burst accepted until the window closes
    first = rows.size();
    seen = u_axi.reads_accepted;
    foreach (keys[i]) begin
      send_row(keys[i], 0);
    end
    start = cycle;
    retired = -1;
    while (retired < 0 || cycle < retired + 500) begin
      @(posedge clk);
      while (seen < u_axi.reads_accepted) begin
        reads.push_back(u_axi.reads[u_axi.reads.size() - (u_axi.reads_accepted - seen)].address);
        seen++;
      end
      if (retired < 0 && rows[first].state == ROW_RETIRED) begin
        retired = cycle;
        $display("[%0d cycles] one eviction per wait: oldest row retired", cycle);
      end
      if (cycle - start > 6000) begin
        fail($sformatf("one eviction per wait: oldest row not retired 6000 cycles after the first row; %s",
                       row_text(first)));
      end
    end

    // Expect exactly one burst, for the oldest key
    foreach (reads[i]) begin
      void'(known_address(reads[i], key));
      foreach (keys[k]) begin
        if (keys[k] == key) begin
          $display("[%0d cycles] one eviction per wait: read burst %0d for key %0d of the nine, %s", cycle, i, k,
                   key_text(key));
        end
      end
    end
    if (reads.size() != 1 || reads[0] != row_address(keys[0])) begin
      fail($sformatf("one eviction per wait: %0d read bursts of the set until 500 cycles after the oldest row retired, expected exactly 1, for %s",
                     reads.size(), key_text(keys[0])));
    end
    u_axi.write_latency_min = 20;
    u_axi.write_latency_max = 60;
  endtask

  // With LOW_WATER at 0 a bank evicts its oldest sum once all 16 slots hold one.
  // Seventeen keys in separate sets of bank 0 fill every slot without a full set.
  task automatic test_low_water_zero();
    int first;
    longint start;
    drain_marker();
    $display("[%0d cycles] LOW_WATER 0: 17 keys to bank 0", cycle);
    first = rows.size();
    for (int set = 0; set < 17; set++) begin
      send_row(fresh_key(16, -1, 4 * set), 0);
    end
    start = cycle;
    while (rows.size() <= first || rows[first].state == ROW_PENDING) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("LOW_WATER 0: oldest sum not evicted 3000 cycles after 17 keys filled the slots; %s",
                       row_text(first)));
      end
    end
    $display("[%0d cycles] LOW_WATER 0: oldest sum written", cycle);
  endtask

  // Constant low-water pressure against merges, with back-to-back rows of one key
  task automatic test_evict_merge();
    logic [27:0] key;
    int repeats;
    int sent;
    configure(31);
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 30;
    u_axi.write_latency_min = 4;
    u_axi.write_latency_max = 30;
    u_axi.ar_ready_percent = 85;
    u_axi.r_valid_percent = 85;
    fill_pool(6, 16, -1, -1);
    pool.push_back(fresh_key(16, -1, int'(hash_of(pool[0]))));
    sent = 0;
    while (sent < 640) begin
      key = pool_key();
      repeats = pick_between(STREAM_TEST, 1, 3);
      for (int i = 0; i < repeats; i++) begin
        send_row(key, 0);
      end
      sent += repeats;
      if (chance(STREAM_TEST, 30)) begin
        repeat (pick(STREAM_TEST, 40)) @(posedge clk);
      end
    end

    // Eight keys of one set under constant eviction, so every way holds sums that are evicted and hit again
    fill_pool(8, 16, -1, pick(STREAM_TEST, 128));
    $display("[%0d cycles] eight keys in one set", cycle);
    for (int i = 0; i < 320; i++) begin
      send_row(pool_key(), 0);
    end
  endtask

  // Releases timed to meet lookups of the same key and set
  task automatic test_release_lookup();
    int hash;
    int gap;
    configure(31);
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 20;
    u_axi.write_latency_min = 3;
    u_axi.write_latency_max = 12;
    u_axi.long_write_percent = 50;
    u_axi.long_write_min = 80;
    u_axi.long_write_max = 200;
    hash = pick(STREAM_TEST, 128);
    fill_pool(5, 16, -1, hash);
    for (int step = 0; step < 21; step++) begin
      gap = 3 * step;
      for (int i = 0; i < 30; i++) begin
        send_row(chance(STREAM_TEST, 50) ? pool[0] : pool_key(), gap + pick(STREAM_TEST, 3));
      end
    end
  endtask

  // Core reset alone, mid-traffic, mid-row and during the table clear
  task automatic test_core_reset();
    int rows_before;
    configure(4);
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 60;
    u_axi.write_latency_min = 10;
    u_axi.write_latency_max = 80;
    u_axi.aw_ready_percent = 80;
    u_axi.w_ready_percent = 80;
    fill_pool(40, 16, -1, -1);
    for (int round = 0; round < 4; round++) begin
      rows_before = u_link.rows_sent;
      for (int i = 0; i < 40; i++) begin
        send_row(pool_key(), pick(STREAM_TEST, 3));

        // A marker sends the rows so far to the AXI side
        if (i == 15 && (round == 0 || round == 3)) begin
          send_marker(0);
        end
      end
      case (round)
        0: begin
          while (u_link.rows_sent < rows_before + 25) @(posedge clk);
        end
        1: begin
          while (!(u_link.in_row && u_link.beat == 4 && u_link.idle == 0)) @(posedge clk);
        end
        default: begin
          while (u_axi.responses.size() < 2 && u_link.rows_sent < rows_before + 38) @(posedge clk);
        end
      endcase
      assert_core_reset();
      for (int i = 0; i < 20; i++) begin
        u_link.push_row(pool_key(), random_row(), 0);
      end
      core_reset_cycle(40);
      if (round == 2) begin
        repeat (100) @(posedge clk);
        assert_core_reset();
        core_reset_cycle(12);
      end
      check_cleared();
      wait_ready();
      configure(4);
      for (int i = 0; i < 60; i++) begin
        send_row(pool_key(), pick(STREAM_TEST, 4));
      end
      wait_link_idle();
    end
    reset_with_requests_waiting();
    writes_across_short_resets();
    refusals_after_short_resets();
    wait_ready();
    configure(4);
  endtask

  // Reset the core while AR, AW and W wait on readies that are mostly low, at phases across the clk cycle
  task automatic reset_with_requests_waiting();
    real phases[6] = '{0.03, 0.2, 0.4, 0.6, 0.8, 0.97};
    int ready_percent[3];
    longint start;
    int batches;
    bit waiting;
    ready_percent = '{u_axi.ar_ready_percent, u_axi.aw_ready_percent, u_axi.w_ready_percent};
    u_axi.ar_ready_percent = 10;
    u_axi.aw_ready_percent = 10;
    u_axi.w_ready_percent = 10;
    foreach (phases[trial]) begin

      // Send batches of rows and a marker until all three channels hold a request that the subordinate has not taken
      batches = 0;
      waiting = 1'b0;
      while (!waiting) begin
        if (batches == 8) begin
          fail($sformatf("AR, AW and W never waited together in 8 batches of rows; %s", state_text()));
        end
        for (int i = 0; i < 24; i++) begin
          send_row(pool_key(), 0);
        end
        send_marker(0);
        batches++;
        start = cycle;
        while (!waiting && cycle - start < 3000) begin
          @(negedge clk);
          waiting = axi_arvalid && !axi_arready && axi_awvalid && !axi_awready && axi_wvalid && !axi_wready;
        end
      end
      $display("[%0d cycles] AR, AW and W waiting, core reset at %.2f of the clk period", cycle, phases[trial]);

      assert_core_reset(phases[trial]);
      core_reset_cycle(4 + trial);
      check_cleared();
      wait_ready();
      configure(4);
    end

    // Send rows again with the readies restored
    u_axi.ar_ready_percent = ready_percent[0];
    u_axi.aw_ready_percent = ready_percent[1];
    u_axi.w_ready_percent = ready_percent[2];
    for (int i = 0; i < 40; i++) begin
      send_row(pool_key(), pick(STREAM_TEST, 4));
    end
    wait_link_idle();
  endtask

  // Ring writes across short core resets

  // A request sampled by the node this long after rst_n rises is never refused
  function automatic real ready_window_ns();
    return 36.0 * period_ns + 2.0 * ring_period_ns;
  endfunction

  task automatic short_core_reset(input int hold, output realtime released);
    rst_n = 1'b0;
    core_reset();
    reset_shadows();
    repeat (hold) @(posedge clk);
    #(period_ns * 0.55 * 1ns);
    rst_n = 1'b1;
    released = $realtime;
  endtask

  // Write a register while a core reset of hold cycles falls delay_ns after the write is queued,
  // alone or behind a forwarded read, and check that the error bit and the register agree
  task automatic write_across_reset(input logic [7:0] address, input int hold, input real delay_ns,
                                    input bit behind_read, inout int refused_count, inout int effect_count,
                                    inout int before_count);
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] readback;
    bit refused;
    bit lost;
    int read_id;
    int write_id;
    realtime fallen;
    realtime released;
    realtime sampled;
    realtime answered;
    realtime read_sampled;
    realtime read_answered;
    realtime earliest_request;
    bit may_precede;
    value = (32'(next_random(STREAM_TEST)) & register_mask(address)) | 32'h1;

    // Queue at a falling ring edge, so that the next rising edge sends
    @(negedge ring_clk);
    if (behind_read) begin
      read_id = u_ring.request(1'b0, REG_MARKERS_DONE, 32'd0);
    end
    write_id = u_ring.request(1'b1, address, value);
    #(delay_ns * 1ns);
    fallen = $realtime;
    short_core_reset(hold, released);

    // Either answer to the read is allowed
    if (behind_read) begin
      u_ring.wait_response(read_id, u_ring.resets, result, refused, lost);
      u_ring.access_times(read_id, read_sampled, read_answered);
      if (lost) begin
        fail($sformatf("a read ahead of a write across a %0d-cycle core reset got no response", hold));
      end
    end
    u_ring.wait_response(write_id, u_ring.resets, result, refused, lost);
    u_ring.access_times(write_id, sampled, answered);
    if (lost) begin
      fail($sformatf("a write of %08h to %02h across a %0d-cycle core reset got no response", value, address, hold));
    end

    // The node raises a request two edges after sampling it, or once the access ahead has answered. The core
    // executes it four clk edges later at the earliest and is in reset four edges after rst_n falls.
    earliest_request = sampled + 2.0 * ring_period_ns * 1ns;
    if (behind_read && read_answered > earliest_request) begin
      earliest_request = read_answered;
    end
    may_precede = earliest_request < fallen + period_ns * 1ns;

    // Read back once every request is executed again
    while ($realtime < released + ready_window_ns() * 1ns) begin
      @(posedge clk);
    end
    reg_read(address, readback);
    if (refused) begin
      refused_count++;
      if (readback != 32'd0) begin
        fail($sformatf("write of %08h to %02h answered with an error across a %0d-cycle core reset (falling %.2f ns after it was sampled) took effect: reads %08h",
                       value, address, hold, (fallen - sampled) / 1ns, readback));
      end
    end else if (readback == value) begin
      effect_count++;
    end else if (may_precede && readback == 32'd0) begin
      before_count++;
    end else begin
      fail($sformatf("write of %08h to %02h answered without error across a %0d-cycle core reset (falling %.2f ns after it was sampled) reads %08h",
                     value, address, hold, (fallen - sampled) / 1ns, readback));
    end
  endtask

  task automatic writes_across_short_resets();
    int refused_count;
    int effect_count;
    int before_count;
    int trials;
    bit behind_read;
    logic [7:0] address;
    refused_count = 0;
    effect_count = 0;
    before_count = 0;
    trials = 0;
    $display("[%0d cycles] ring writes across core resets of 4 to 10 cycles", cycle);
    for (int variant = 0; variant < 2; variant++) begin
      behind_read = variant == 1;
      for (real delay_ns = 0.0; delay_ns < (behind_read ? 10.0 : 4.0) * ring_period_ns; delay_ns += 0.7) begin
        address = trials % 2 ? REG_TABLE_BASE + 8'd11 : REG_LEARNING_RATE;
        write_across_reset(address, 4 + trials % 7, delay_ns, behind_read, refused_count, effect_count,
                           before_count);
        trials++;
      end
      $display("[%0d cycles] %0d writes %s: %0d refused, %0d took effect, %0d executed before the reset", cycle,
               trials, behind_read ? "in all, the later ones behind a read" : "alone", refused_count, effect_count,
               before_count);
    end
    if (refused_count == 0 || effect_count == 0) begin
      fail("the writes across short core resets did not meet both outcomes");
    end
  endtask

  // Find the latest request refused after a short core reset, and check it against the window
  task automatic refusals_after_short_resets();
    logic [31:0] result;
    bit refused;
    bit lost;
    int id;
    realtime released;
    realtime sampled;
    realtime answered;
    real offset_ns;
    real latest_refused_ns;
    real earliest_taken_ns;
    latest_refused_ns = 0.0;
    earliest_taken_ns = 1.0e9;
    for (int trial = 0; trial < 48; trial++) begin
      @(posedge clk);
      #(period_ns * 0.4 * 1ns);
      short_core_reset(4 + trial % 7, released);
      #((20.0 + 0.75 * trial) * 1ns);
      @(negedge ring_clk);
      id = u_ring.request(1'b0, REG_CONTROL, 32'd0);
      u_ring.wait_response(id, u_ring.resets, result, refused, lost);
      u_ring.access_times(id, sampled, answered);
      if (lost) begin
        fail("a read after a short core reset got no response");
      end
      offset_ns = (sampled - released) / 1ns;
      if (refused && offset_ns > latest_refused_ns) begin
        latest_refused_ns = offset_ns;
      end
      if (!refused && offset_ns < earliest_taken_ns) begin
        earliest_taken_ns = offset_ns;
      end
      if (refused && offset_ns > ready_window_ns()) begin
        fail($sformatf("a read sampled %.2f ns after rst_n rose was refused, later than the %.2f ns allowed",
                       offset_ns, ready_window_ns()));
      end
      repeat (40) @(posedge clk);
    end
    $display("[%0d cycles] after short core resets the latest refused read was sampled %.2f ns after rst_n rose, the earliest executed one %.2f ns (window %.2f ns)",
             cycle, latest_refused_ns, earliest_taken_ns, ready_window_ns());
  endtask

  // Ring reset alone, mid-traffic and across register writes
  task automatic test_ring_reset();
    logic [7:0] scratch;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] result;
    logic [31:0] value;
    bit refused;
    bit lost;
    bit finished;
    bit traffic_done;
    string outcome;
    configure(6);
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 50;
    u_axi.write_latency_min = 10;
    u_axi.write_latency_max = 50;
    fill_pool(48, 8, -1, -1);
    scratch = REG_TABLE_BASE + 8'd24;
    traffic_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 700; i++) begin
          send_row(pool_key(), pick(STREAM_TEST, 8));
          if (chance(STREAM_TEST, 2)) begin
            send_marker(0);
          end
        end
        traffic_done = 1'b1;
      end
    join_none

    for (int trial = 0; trial < 16; trial++) begin
      old_value = shadow[scratch];
      new_value = 32'(next_random(STREAM_TEST)) & 32'hFFFF_FF80;
      finished = 1'b0;
      fork
        begin
          u_ring.access(1'b1, scratch, new_value, result, refused, lost);
          finished = 1'b1;
        end
      join_none

      // Cut the write at a later point each trial
      repeat (trial % 9) @(posedge ring_clk);
      #((0.4 + 0.3 * (trial % 5)) * 1ns);
      ring_rst_n = 1'b0;
      repeat (2 + trial % 4) @(posedge ring_clk);
      #(1.7ns);
      wait (finished);
      ring_rst_n = 1'b1;

      // Access in the first ring cycle the node allows
      reg_read(scratch, value);
      if (!lost && !refused && value != new_value) begin
        fail($sformatf("trial %0d: write of %08h answered before the ring reset, register reads %08h", trial,
                       new_value, value));
      end
      if (value != old_value && value != new_value) begin
        fail($sformatf("trial %0d: ring reset during a write left %08h, neither old %08h nor new %08h", trial,
                       value, old_value, new_value));
      end
      if (!lost) begin
        outcome = "answered before it";
      end else if (value == new_value) begin
        outcome = "write took effect";
      end else begin
        outcome = "write not started";
      end
      $display("[%0d cycles] ring reset %0d during a register write: %s", cycle, trial, outcome);
      shadow[scratch] = value;
      if (trial % 4 == 3) begin
        u_ring.pass_through(u_ring.transfer_of(1'b0, 1'b0, 3'd1, REG_STATUS, 32'h0));
        u_ring.pass_through(u_ring.transfer_of(1'b1, 1'b1, 3'd0, 8'h44, 32'h0));
      end
      repeat (pick(STREAM_TEST, 200)) @(posedge clk);
    end

    // A ring reset with nothing on the ring
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(0.9ns);
    ring_rst_n = 1'b1;
    reg_expect_shadow(REG_CONTROL);
    reg_expect_shadow(REG_LEARNING_RATE);
    reg_expect_shadow(REG_LOW_WATER);
    for (int t = 0; t < 32; t++) begin
      reg_expect_shadow(REG_TABLE_BASE + 8'(t));
    end
    wait (traffic_done);
  endtask

  // Read and write error responses around markers
  task automatic test_axi_errors();
    configure(6);
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 60;
    u_axi.write_latency_min = 10;
    u_axi.write_latency_max = 60;
    u_axi.read_error_percent = 12;
    u_axi.write_error_percent = 12;
    u_axi.r_valid_percent = 80;
    fill_pool(24, 16, -1, -1);
    start_polling();
    for (int i = 0; i < 520; i++) begin
      send_row(pool_key(), chance(STREAM_TEST, 60) ? 0 : pick(STREAM_TEST, 10));
      if (chance(STREAM_TEST, 12)) begin
        send_marker(0);
      end
    end
    wait_link_idle();

    // Every staging row in use while write responses come one at a time. Reads are
    // short, so the row staged behind each retirement is read in full before the next
    // response, and that read often fails on its last beat.
    set_low_water(31);
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 12;
    u_axi.write_latency_min = 600;
    u_axi.write_latency_max = 700;
    u_axi.b_gap_cycles = 100;
    u_axi.read_error_percent = 25;
    u_axi.read_error_beat = 7;
    u_axi.r_valid_percent = 100;
    fill_pool(100, 16, -1, -1);
    $display("[%0d cycles] staging full, write responses 100 cycles apart", cycle);
    for (int i = 0; i < 160; i++) begin
      send_row(pool_key(), 0);
      if (i % 40 == 39) begin
        send_marker(0);
      end
    end
    wait_link_idle();
    end_polling();
  endtask

  // Every row to one bank, with write responses held back and then sent back to back
  task automatic test_one_bank();
    int bank;
    configure(31);
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 30;
    u_axi.write_latency_min = 250;
    u_axi.write_latency_max = 320;
    u_axi.b_hold_cycles = 120;
    bank = pick(STREAM_TEST, 4);
    fill_pool(200, 16, bank, -1);
    $display("[%0d cycles] every row to bank %0d", cycle, bank);
    for (int i = 0; i < 720; i++) begin
      send_row(pool_key(), 0);
      if (i % 240 == 239) begin
        send_marker(0);
      end
    end

    // Rows to every bank with write responses so late that every staging row is in use
    wait_link_idle();
    u_axi.write_latency_min = 700;
    u_axi.write_latency_max = 800;
    u_axi.b_hold_cycles = 0;
    fill_pool(200, 16, -1, -1);
    $display("[%0d cycles] every bank, write responses 700 to 800 cycles late", cycle);
    for (int i = 0; i < 240; i++) begin
      send_row(pool_key(), 0);
    end
  endtask

  // Arithmetic corners of the update lanes: cancellation, tiny operands, infinities
  function automatic void corner_element(output logic [15:0] weight, output logic [15:0] gradient);
    logic [63:0] value;
    value = next_random(STREAM_TEST);
    gradient = normal_bf16();
    case (pick(STREAM_TEST, 6))
      // Weight a few units in the last place from the product, so the difference is renormalized far left
      0: weight = gradient ^ 16'(pick_between(STREAM_TEST, 1, 7));
      // Weight one binade above a gradient whose mantissa is all ones
      1: begin
        gradient = {gradient[15:7], 7'h7F};
        weight = {gradient[15], 8'(gradient[14:7] + 8'd1), 7'h00};
      end
      // Operands near the bottom of the normal range
      2: begin
        gradient = {value[0], 8'(8'd31 + 8'(value[2:1])), value[9:3]};
        weight = {value[10], 8'(8'd31 + 8'(value[12:11])), value[19:13]};
      end
      // Infinities of either sign against infinite or finite weights
      3: begin
        gradient = value[0] ? 16'h7F80 : 16'hFF80;
        weight = value[1] ? (value[2] ? 16'h7F80 : 16'hFF80) : normal_bf16();
      end
      // Zero and subnormal gradients, which leave the weight as it is
      4: begin
        gradient = value[0] ? {value[1], 8'd0, value[8:2]} : {value[1], 15'd0};
        weight = normal_bf16();
      end
      // Weight and product of one size and random signs
      default: weight = {value[0], gradient[14:7], value[7:1]};
    endcase
  endfunction

  // Weight equal to the product cut to BF16, so the difference is the product's low byte.
  // Its leading one is kept in bits 4:1 of the 16-bit significand, 11 to 14 places down.
  function automatic void cancel_element(output logic [15:0] weight, output logic [15:0] gradient);
    logic [15:0] product;
    logic [15:0] significand;
    logic [7:0] exponent;
    do begin
      gradient = normal_bf16();
      product = {8'd0, 1'b1, eta[6:0]} * {8'd0, 1'b1, gradient[6:0]};
      significand = product[15] ? product : {product[14:0], 1'b0};
    end while (significand[7:5] != 3'd0 || significand[4:1] == 4'd0);
    exponent = 8'(eta[14:7] + gradient[14:7] - 8'd127 + 8'(product[15]));
    weight = {eta[15] ^ gradient[15], exponent, significand[14:8]};
  endfunction

  task automatic test_lane_corners();
    logic [27:0] key;
    logic [1023:0] gradients;
    logic [1023:0] weights;
    logic [39:0] address;
    eta = 16'h3F80;
    configure(4);
    for (int row = 0; row < 96; row++) begin
      key = fresh_key(16, -1, -1);
      for (int i = 0; i < 64; i++) begin
        corner_element(weights[16*i +: 16], gradients[16*i +: 16]);
      end
      address = row_address(key);
      for (int beat = 0; beat < 8; beat++) begin
        u_axi.memory[address + 40'(16 * beat)] = weights[128*beat +: 128];
      end
      wait_link_room();
      u_link.push_row(key, gradients, 0);
    end

    // A learning rate with low mantissa bits, so the product needs all 16 bits,
    // and W held back long enough that the write buffer fills
    drain_marker();
    eta = 16'h3F87;
    reg_write(REG_LEARNING_RATE, {16'd0, eta});
    reg_expect_shadow(REG_LEARNING_RATE);
    u_axi.w_stall_percent = 2;
    u_axi.w_stall_min = 60;
    u_axi.w_stall_max = 200;
    $display("[%0d cycles] learning rate %04h, weights that cancel the product to its low bits", cycle, eta);
    for (int row = 0; row < 48; row++) begin
      key = fresh_key(16, -1, -1);
      for (int i = 0; i < 64; i++) begin
        cancel_element(weights[16*i +: 16], gradients[16*i +: 16]);
      end
      address = row_address(key);
      for (int beat = 0; beat < 8; beat++) begin
        u_axi.memory[address + 40'(16 * beat)] = weights[128*beat +: 128];
      end
      wait_link_room();
      u_link.push_row(key, gradients, 0);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_streams(seed);
    $display("%s: seed %0d, clk %.3f ns, ring_clk %.3f ns", test_name, seed, period_ns, ring_period_ns);

    if (self_test() != 0) begin
      fail($sformatf("reference model failed %0d hand-computed vectors", self_test()));
    end

    // Table bases 2^35 apart; table 14 sits at the top of the space and wraps
    for (int t = 0; t < 16; t++) begin
      table_base[t] = (40'(t + 1) << 35) + 40'(t * 32'h0001_2380);
    end
    table_base[14] = 40'hFF_FFF0_0000;
    eta = 16'h3F40;

    run_clocks();
    fork
      watchdog();
      report_progress();
    join_none
    power_on();
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "workload_three": test_workload_three();
      "random": test_random();
      "markers": test_markers();
      "full_set": test_full_set();
      "evict_merge": test_evict_merge();
      "release_lookup": test_release_lookup();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "axi_errors": test_axi_errors();
      "one_bank": test_one_bank();
      "lane_corners": test_lane_corners();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
