// Update partition testbench

module egu_update_tb;

  import egu_pkg::*;
  import update_reference::*;

  typedef struct {
    logic [3:0] table_index;
    logic [23:0] row_index;
    logic [9:0] location;
    logic [7:0][127:0] gradient;
    logic [7:0][127:0] weight;
    logic [39:0] address;
    bit read_error;
    bit write_error;
    int read_beats;
    bit responded;
  } row_t;

  typedef struct {
    int row;
    longint due;
  } timed_t;

  // Clock and reset
  logic clk;
  logic rst_n;
  longint cycle;

  // Partition ports
  logic [1:0] scan_out;
  logic ev_valid;
  logic ev_marker;
  logic [1:0] ev_bank;
  logic [4:0] ev_set;
  logic [2:0] ev_way;
  logic [27:0] ev_key;
  logic [2:0] ev_beat;
  logic [127:0] ev_data;
  logic ev_credit;
  logic rel_valid;
  logic [1:0] rel_bank;
  logic [4:0] rel_set;
  logic [2:0] rel_way;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [31:0] cfg_rdata;
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;

  // Test state
  row_t rows [$];
  logic [39:0] table_base [16];
  logic [15:0] learning_rate;
  logic [127:0] memory [logic [39:0]];
  int errors;
  int credits;
  int credit_pulses;
  int markers_sent;
  int marker_target [$];
  int rows_queued;
  int rows_sent;
  int ar_count;
  int r_row;
  int r_beat;
  int aw_count;
  int w_count;
  int w_beat;
  int released;
  int read_errors_expected;
  int write_errors_expected;
  timed_t read_queue [$];
  timed_t response_queue [$];
  int aw_rows [$];
  logic [7:0][127:0] w_beats [$];
  logic [7:0][127:0] w_collect;
  bit hub_active;
  bit hub_in_row;
  int hub_beat;
  int hub_gap;
  int marker_every;
  int marker_countdown;
  int ar_ready_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int r_valid_percent;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  int read_error_percent;
  int write_error_percent;
  bit hold_responses;
  bit marker_request;
  bit stalls_enabled;
  bit stall_requests;
  int stall_left;
  int since_reset;
  bit full_rate;
  longint release_time [$];
  int cover_rready_low;
  int cover_ar_ready_low;
  int cover_aw_ready_low;
  int cover_w_ready_low;
  int cover_beats_held;
  int cover_rows_in_flight;

  egu_update u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .ev_valid(ev_valid),
    .ev_marker(ev_marker),
    .ev_bank(ev_bank),
    .ev_set(ev_set),
    .ev_way(ev_way),
    .ev_key(ev_key),
    .ev_beat(ev_beat),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .rel_valid(rel_valid),
    .rel_bank(rel_bank),
    .rel_set(rel_set),
    .rel_way(rel_way),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_rdata(cfg_rdata),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // Report a failed check
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("update: ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Draw a BF16 value, mostly of moderate size, sometimes any pattern
  function automatic logic [15:0] draw_bf16(input int low, input int high);
    logic [15:0] value;
    value = 16'($urandom);
    if ($urandom_range(49) != 0) begin
      value[14:7] = 8'($urandom_range(high, low));
    end
    return value;
  endfunction

  function automatic logic [127:0] draw_beat(input int low, input int high);
    logic [127:0] beat;
    for (int e = 0; e < 8; e++) begin
      beat[16*e +: 16] = draw_bf16(low, high);
    end
    return beat;
  endfunction

  // Weights in memory, made on first read
  function automatic logic [127:0] read_memory(input logic [39:0] address);
    if (!memory.exists(address)) begin
      memory[address] = draw_beat(110, 135);
    end
    return memory[address];
  endfunction

  // Queue a row for the hub
  function automatic void make_row();
    row_t row;
    row.table_index = 4'($urandom);
    row.row_index = 24'($urandom);
    row.location = 10'($urandom);
    for (int b = 0; b < 8; b++) begin
      row.gradient[b] = draw_beat(105, 140);
    end
    row.address = table_base[row.table_index] + {9'd0, row.row_index, 7'd0};
    row.read_error = chance(read_error_percent);
    row.write_error = chance(write_error_percent);
    row.read_beats = 0;
    row.responded = 0;
    rows.push_back(row);
    rows_queued++;
  endfunction

  // Clear every model after a reset
  task automatic clear_models();
    rows.delete();
    memory.delete();
    marker_target.delete();
    read_queue.delete();
    response_queue.delete();
    aw_rows.delete();
    w_beats.delete();
    release_time.delete();
    credits = 0;
    credit_pulses = 0;
    markers_sent = 0;
    rows_queued = 0;
    rows_sent = 0;
    ar_count = 0;
    r_row = 0;
    r_beat = 0;
    aw_count = 0;
    w_count = 0;
    w_beat = 0;
    released = 0;
    read_errors_expected = 0;
    write_errors_expected = 0;
    hub_in_row = 0;
    hub_beat = 0;
    hub_gap = 0;
    marker_countdown = 0;
  endtask

  // Stop a run that hangs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    since_reset <= rst_n ? since_reset + 1 : 0;
    if (cycle > 200000) begin
      $display("update: FAIL, timed out with %0d errors", errors + 1);
      $finish;
    end
  end

  // Hub: sends rows with credits, one beat at most every other cycle
  always @(posedge clk) begin
    ev_valid <= 1'b0;
    ev_marker <= 1'b0;
    if (!rst_n) begin
      hub_in_row = 0;
      hub_gap = 0;
      marker_request = 0;
    end else begin
      if (ev_credit) begin
        credits++;
        credit_pulses++;
        if (credits > STAGING_ROWS) begin
          fail("more than 32 staging credits");
        end
      end
      if (hub_gap > 0) begin
        hub_gap--;
      end else if (hub_in_row || (hub_active && !marker_request && rows_sent < rows_queued && credits > 0 && !(marker_every != 0 && marker_countdown <= 0))) begin
        if (!hub_in_row) begin
          credits--;
          hub_in_row = 1;
          hub_beat = 0;
        end
        ev_valid <= 1'b1;
        ev_beat <= 3'(hub_beat);
        ev_data <= rows[rows_sent].gradient[hub_beat];
        ev_key <= {rows[rows_sent].table_index, rows[rows_sent].row_index};
        {ev_bank, ev_set, ev_way} <= rows[rows_sent].location;
        hub_gap = full_rate ? 1 : 1 + (chance(30) ? $urandom_range(3) : 0);
        if (hub_beat == 7) begin
          hub_in_row = 0;
          rows_sent++;
          marker_countdown--;
        end else begin
          hub_beat++;
        end
      end else if (marker_request || (hub_active && marker_every != 0 && marker_countdown <= 0)) begin
        ev_marker <= 1'b1;
        marker_target.push_back(rows_sent);
        markers_sent++;
        marker_request = 0;
        marker_countdown = 1 + $urandom_range(marker_every);
        hub_gap = $urandom_range(2);
      end
    end
  end

  // Register slice of the top for AR, AW and W. It takes every transfer that
  // the partition presents. A transfer seen at an edge was allowed by the
  // ready of three cycles before, so two can still come after ready falls,
  // and the slice raises ready only with three entries free.
  localparam int SLICE_DEPTH = 4;

  logic [39:0] ar_slice [$];
  logic [39:0] aw_slice [$];
  logic [128:0] w_slice [$];
  logic [1:0] ar_ready_seen;
  logic [1:0] aw_ready_seen;
  logic [1:0] w_ready_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_slice.delete();
      aw_slice.delete();
      w_slice.delete();
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      ar_ready_seen <= '0;
      aw_ready_seen <= '0;
      w_ready_seen <= '0;
    end else begin
      if (axi_arvalid) begin
        if (!ar_ready_seen[1] || ar_slice.size() >= SLICE_DEPTH) begin
          fail("AR presented without room in the slice");
        end
        ar_slice.push_back(axi_araddr);
      end
      if (axi_awvalid) begin
        if (!aw_ready_seen[1] || aw_slice.size() >= SLICE_DEPTH) begin
          fail("AW presented without room in the slice");
        end
        aw_slice.push_back(axi_awaddr);
      end
      if (axi_wvalid) begin
        if (!w_ready_seen[1] || w_slice.size() >= SLICE_DEPTH) begin
          fail("W presented without room in the slice");
        end
        w_slice.push_back({axi_wlast, axi_wdata});
      end
      ar_ready_seen <= {ar_ready_seen[0], axi_arready};
      aw_ready_seen <= {aw_ready_seen[0], axi_awready};
      w_ready_seen <= {w_ready_seen[0], axi_wready};

      // Count the entries after this edge's transfers; the slice's own
      // outputs in this edge can only free more
      axi_arready <= SLICE_DEPTH - ar_slice.size() >= 3;
      axi_awready <= SLICE_DEPTH - aw_slice.size() >= 3;
      axi_wready <= SLICE_DEPTH - w_slice.size() >= 3;
    end
  end

  // Count the conditions that the checks depend on
  always @(posedge clk) begin
    if (rst_n) begin
      cover_rready_low += int'(axi_rvalid && !axi_rready);
      cover_ar_ready_low += int'(!axi_arready);
      cover_aw_ready_low += int'(!axi_awready);
      cover_w_ready_low += int'(!axi_wready);
      cover_beats_held += int'(u_dut.u_staging.beat_held);
      if (rows_sent - released > cover_rows_in_flight) begin
        cover_rows_in_flight = rows_sent - released;
      end
    end
  end

  // Stall the memory side of the slice now and then, so that it fills
  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
    end else if (stalls_enabled && chance(1)) begin
      stall_left = $urandom_range(300, 50);
    end
    stall_requests = stall_left > 0;
  end

  // Read address channel behind the slice
  always @(posedge clk) begin
    if (rst_n) begin
      if (!stall_requests && ar_slice.size() != 0 && chance(ar_ready_percent)) begin
        timed_t request;
        logic [39:0] address;
        address = ar_slice.pop_front();
        if (ar_count >= rows_sent + hub_in_row) begin
          fail("read issued before its row's first beat was sent");
        end else if (address !== rows[ar_count].address) begin
          fail($sformatf("read address %h, expected %h for row %0d", address, rows[ar_count].address, ar_count));
        end
        request.row = ar_count;
        request.due = cycle + $urandom_range(read_latency_max, read_latency_min);
        read_queue.push_back(request);
        ar_count++;
      end
    end
  end

  // Read data channel: beats in order, with gaps and error responses
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        rows[r_row].weight[r_beat] = axi_rdata;
        rows[r_row].read_beats++;
        if (r_beat == 7) begin
          void'(read_queue.pop_front());
          if (rows[r_row].read_error) begin
            read_errors_expected++;
          end
          r_row++;
          r_beat = 0;
        end else begin
          r_beat++;
        end
        axi_rvalid <= 1'b0;
      end
      if (!(axi_rvalid && !axi_rready)) begin
        if (read_queue.size() != 0 && read_queue[0].due <= cycle && chance(r_valid_percent)) begin
          logic [39:0] address;
          address = rows[r_row].address + 40'(16 * r_beat);
          axi_rvalid <= 1'b1;
          axi_rdata <= read_memory(address);
          axi_rlast <= r_beat == 7;
          axi_rresp <= (rows[r_row].read_error && r_beat == int'(rows[r_row].row_index[2:0])) ? 2'($urandom_range(3, 2)) : 2'($urandom_range(1));
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // Next row that is written, skipping rows whose read failed
  function automatic int next_written_row(input int from);
    int n;
    n = from;
    while (n < rows.size() && rows[n].read_error) begin
      n++;
    end
    return n;
  endfunction

  // Write address and data channels behind the slice; check a burst once
  // both have come
  always @(posedge clk) begin
    if (rst_n) begin
      if (!stall_requests && aw_slice.size() != 0 && chance(aw_ready_percent)) begin
        int n;
        logic [39:0] address;
        address = aw_slice.pop_front();
        n = next_written_row(aw_count);
        if (n >= r_row) begin
          fail("write address before the row's read completed");
        end else if (address !== rows[n].address) begin
          fail($sformatf("write address %h, expected %h for row %0d", address, rows[n].address, n));
        end
        aw_rows.push_back(n);
        aw_count = n + 1;
      end
      if (!stall_requests && w_slice.size() != 0 && chance(w_ready_percent)) begin
        logic [128:0] beat;
        beat = w_slice.pop_front();
        w_collect[w_beat] = beat[127:0];
        if (beat[128] !== (w_beat == 7)) begin
          fail("wlast not on the eighth beat");
        end
        if (w_beat == 7) begin
          w_beats.push_back(w_collect);
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      while (aw_rows.size() != 0 && w_beats.size() != 0) begin
        int n;
        logic [7:0][127:0] data;
        timed_t response;
        n = aw_rows.pop_front();
        data = w_beats.pop_front();
        if (n != next_written_row(w_count)) begin
          fail("write bursts out of row order");
        end
        w_count = n + 1;
        for (int b = 0; b < 8; b++) begin
          for (int e = 0; e < 8; e++) begin
            logic [15:0] want;
            want = reference_update(rows[n].weight[b][16*e +: 16], rows[n].gradient[b][16*e +: 16], learning_rate);
            if (data[b][16*e +: 16] !== want) begin
              fail($sformatf("row %0d beat %0d element %0d: %h, expected %h (w %h g %h eta %h)", n, b, e, data[b][16*e +: 16], want, rows[n].weight[b][16*e +: 16], rows[n].gradient[b][16*e +: 16], learning_rate));
            end
          end
          memory[rows[n].address + 40'(16 * b)] = data[b];
        end
        response.row = n;
        response.due = cycle + $urandom_range(write_latency_max, write_latency_min);
        response_queue.push_back(response);
      end
    end
  end

  // Write response channel
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
    end else begin
      if (!axi_bready && since_reset > 2) begin
        fail("bready low outside reset");
      end
      if (axi_bvalid) begin
        rows[response_queue[0].row].responded = 1;
        if (rows[response_queue[0].row].write_error) begin
          write_errors_expected++;
        end
        void'(response_queue.pop_front());
      end
      if (!hold_responses && response_queue.size() != 0 && response_queue[0].due <= cycle && chance(70)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= rows[response_queue[0].row].write_error ? 2'($urandom_range(3, 2)) : 2'd0;
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Releases: in row order, after the write response or the failed read
  always @(posedge clk) begin
    if (rst_n && rel_valid) begin
      if (released >= rows_sent) begin
        fail("release without a row");
      end else begin
        if ({rel_bank, rel_set, rel_way} !== rows[released].location) begin
          fail($sformatf("release of row %0d carries %h, expected %h", released, {rel_bank, rel_set, rel_way}, rows[released].location));
        end
        if (rows[released].read_error) begin
          if (rows[released].read_beats != 8) begin
            fail("failed row released before its read completed");
          end
        end else if (!rows[released].responded) begin
          fail("row released before its write response");
        end
      end
      release_time.push_back(cycle);
      released++;
    end
  end

  // Configuration access, driven on the falling edge. The answer must appear
  // on the third rising edge after the request and not before.
  // A write leaves the read data as the last read loaded it (Nereid-EGU specification, section
  // Configuration bus), which is checked over the three edges in which a read would load it.
  task automatic cfg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] previous;
    @(negedge clk);
    previous = cfg_rdata;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= address;
    cfg_data <= data;
    @(negedge clk);
    cfg_valid <= 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (cfg_rdata !== previous) begin
        fail($sformatf("cfg_rdata changed from %h to %h after a write to %h", previous, cfg_rdata, address));
      end
    end
  endtask

  task automatic cfg_read_word(input logic [7:0] address, output logic [31:0] data);
    logic [31:0] previous;
    @(negedge clk);
    previous = cfg_rdata;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= address;
    cfg_data <= 32'hDEAD_BEEF;
    @(negedge clk);
    cfg_valid <= 1'b0;
    @(negedge clk);
    if (cfg_rdata !== previous) begin
      fail("cfg_rdata changed before its cycle");
    end
    @(negedge clk);
    data = cfg_rdata;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_read_word(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic configure();
    for (int t = 0; t < 16; t++) begin
      table_base[t] = {8'($urandom), 32'($urandom)};
      if (t == 15) begin
        table_base[t] = 40'hFF_FFFF_F000;
      end
      cfg_write_word(REG_TABLE_BASE + 8'(2 * t), table_base[t][31:0]);
      cfg_write_word(REG_TABLE_BASE + 8'(2 * t + 1), {24'd0, table_base[t][39:32]});
    end
    cfg_write_word(REG_LEARNING_RATE, {16'hABCD, learning_rate});
    for (int t = 0; t < 16; t++) begin
      expect_register(REG_TABLE_BASE + 8'(2 * t), table_base[t][31:0], "TABLE_BASE_LO");
      expect_register(REG_TABLE_BASE + 8'(2 * t + 1), {24'd0, table_base[t][39:32]}, "TABLE_BASE_HI");
    end
    expect_register(REG_LEARNING_RATE, {16'd0, learning_rate}, "LEARNING_RATE");
  endtask

  function automatic int markers_due(input int rows_retired);
    int done;
    done = 0;
    foreach (marker_target[i]) begin
      if (marker_target[i] <= rows_retired) begin
        done++;
      end
    end
    return done;
  endfunction

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((released < rows_queued || rows_sent < rows_queued) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
    if (released != rows_queued) begin
      fail($sformatf("only %0d of %0d rows released", released, rows_queued));
    end
  endtask

  task automatic check_counters();
    expect_register(REG_MARKERS_DONE, 32'(markers_due(released)), "MARKERS_DONE");
    expect_register(REG_READ_ERRORS, 32'(read_errors_expected), "READ_ERRORS");
    expect_register(REG_WRITE_ERRORS, 32'(write_errors_expected), "WRITE_ERRORS");
  endtask

  task automatic set_traffic(input int ready_percent, input int latency_min, input int latency_max, input int error_percent);
    ar_ready_percent = ready_percent;
    aw_ready_percent = ready_percent;
    w_ready_percent = ready_percent;
    r_valid_percent = ready_percent;
    read_latency_min = latency_min;
    read_latency_max = latency_max;
    write_latency_min = latency_min;
    write_latency_max = latency_max;
    read_error_percent = error_percent;
    write_error_percent = error_percent;
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    clear_models();
    rst_n <= 1'b1;
  endtask

  // Count the 32 credits after reset and check that nothing else moves
  task automatic check_after_reset();
    int quiet;
    quiet = 1;
    repeat (40) begin
      @(posedge clk);
      if (axi_arvalid || axi_awvalid || axi_wvalid || rel_valid) begin
        quiet = 0;
      end
    end
    if (!quiet) begin
      fail("a channel moved after reset with no rows");
    end
    if ($isunknown({ev_credit, rel_valid, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready, cfg_rdata, scan_out})) begin
      fail("a control output is unknown after reset");
    end
    if (credit_pulses != STAGING_ROWS) begin
      fail($sformatf("%0d credits after reset, expected 32", credit_pulses));
    end
  endtask

  // Measure the retirement interval over a long run of rows
  task automatic measure(input int count, input int latency, input string name);
    int first;
    real interval;
    set_traffic(100, latency, latency, 0);
    full_rate = 1;
    marker_every = 0;
    first = released;
    for (int n = 0; n < count; n++) begin
      make_row();
    end
    wait_drained(count * 40 + 2000);
    interval = real'(release_time[release_time.size() - 1] - release_time[first + 32]) / real'(count - 33);
    $display("update: %s, %0d rows, %0d cycles read and write latency each: %0.2f cycles a row", name, count, latency, interval);
    if (interval > 16.5) begin
      fail($sformatf("%s: %0.2f cycles a row, goal 16", name, interval));
    end
    full_rate = 0;
  endtask

  initial begin
    int seed;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("update: seed %0d", seed);
    errors = 0;
    cycle = 0;
    since_reset = 0;
    marker_request = 0;
    stalls_enabled = 0;
    stall_left = 0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_data = 32'd0;
    hub_active = 0;
    hold_responses = 0;
    full_rate = 0;
    marker_every = 0;
    learning_rate = 16'h3B80;
    set_traffic(50, 2, 40, 0);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    clear_models();
    rst_n <= 1'b1;

    $display("update: reset values and credits");
    check_after_reset();
    expect_register(REG_LEARNING_RATE, 32'd0, "LEARNING_RATE after reset");
    expect_register(REG_TABLE_BASE + 8'd5, 32'd0, "TABLE_BASE_HI after reset");
    expect_register(REG_CONTROL, 32'd0, "unowned CONTROL");
    expect_register(8'h40, 32'd0, "unused address");
    check_counters();

    $display("update: configuration");
    configure();

    $display("update: mixed traffic with backpressure and errors");
    hub_active = 1;
    marker_every = 12;
    set_traffic(55, 1, 60, 8);
    stalls_enabled = 1;
    for (int n = 0; n < 160; n++) begin
      make_row();
    end
    wait_drained(40000);
    stalls_enabled = 0;
    check_counters();
    $display("update: %0d rows, %0d markers, %0d read errors, %0d write errors", released, markers_sent, read_errors_expected, write_errors_expected);

    $display("update: marker waits for earlier rows");
    marker_every = 0;
    set_traffic(100, 4, 10, 0);
    hold_responses = 1;
    for (int n = 0; n < 4; n++) begin
      make_row();
    end
    while (rows_sent < rows_queued) begin
      @(posedge clk);
    end
    force_marker();
    repeat (200) @(posedge clk);
    expect_register(REG_MARKERS_DONE, 32'(markers_sent - 1), "MARKERS_DONE with rows held");
    hold_responses = 0;
    wait_drained(2000);
    expect_register(REG_MARKERS_DONE, 32'(markers_sent), "MARKERS_DONE after release");
    force_marker();
    repeat (10) @(posedge clk);
    expect_register(REG_MARKERS_DONE, 32'(markers_sent), "MARKERS_DONE with no row in flight");

    $display("update: sustained rate");
    measure(160, 20, "short latency");
    measure(160, 200, "long latency");
    check_counters();

    $display("update: reset in mid-traffic");
    set_traffic(60, 1, 30, 5);
    marker_every = 10;
    for (int n = 0; n < 60; n++) begin
      make_row();
    end
    repeat (400) @(posedge clk);
    hub_active = 0;
    apply_reset(3);
    // Write in the first cycle after reset, then read it back
    cfg_write_word(REG_LEARNING_RATE, 32'h0000_3C00);
    expect_register(REG_LEARNING_RATE, 32'h0000_3C00, "LEARNING_RATE written in the first cycle");
    expect_register(REG_TABLE_BASE + 8'd2, 32'd0, "TABLE_BASE_LO after mid-traffic reset");
    check_after_reset();
    check_counters();
    learning_rate = 16'hBC40;
    configure();
    hub_active = 1;
    for (int n = 0; n < 60; n++) begin
      make_row();
    end
    wait_drained(20000);
    check_counters();

    $display("update: cycles with R held by axi_rready %0d, slice ready low AR %0d AW %0d W %0d", cover_rready_low, cover_ar_ready_low, cover_aw_ready_low, cover_w_ready_low);
    $display("update: beats held for a write cycle %0d, most rows in flight %0d", cover_beats_held, cover_rows_in_flight);
    if (errors == 0) begin
      $display("update: PASS");
    end else begin
      $display("update: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Ask the hub for one marker and wait until it has gone
  task automatic force_marker();
    marker_request = 1;
    while (marker_request) begin
      @(posedge clk);
    end
  endtask

endmodule
