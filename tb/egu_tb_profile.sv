// Workload profile monitor

module egu_tb_profile (
  input logic clk,
  input logic rst_n
);

  import egu_pkg::*;
  import egu_tb_pkg::*;

  localparam int WINDOW_FIRST = 255;
  localparam int WINDOW_END = 2303;

  // Probes of the partial-sum datapath and the gather. Both modules are being
  // reworked, so every probe into them stays in this group, to be re-pointed
  // when their signals change. Each probe is qualified by its valid, so that it
  // is known in every cycle after reset.
  logic [BANKS-1:0] merge_phase;
  logic [BANKS-1:0] allocate_phase;
  logic [BANKS-1:0] merge_stalled;
  logic [BANKS-1:0] merge_lanes_busy;
  logic gather_empty;
  logic gather_row_open;
  logic [BANKS-1:0] gather_requests;
  logic gather_no_credit;

  // A row is in its data phase from the lookup decision to its last pop
  assign merge_phase = {
    egu_tb.dut.u_bank3.u_sums.current_active & egu_tb.dut.u_bank3.u_sums.current_merge,
    egu_tb.dut.u_bank2.u_sums.current_active & egu_tb.dut.u_bank2.u_sums.current_merge,
    egu_tb.dut.u_bank1.u_sums.current_active & egu_tb.dut.u_bank1.u_sums.current_merge,
    egu_tb.dut.u_bank0.u_sums.current_active & egu_tb.dut.u_bank0.u_sums.current_merge};
  assign allocate_phase = {
    egu_tb.dut.u_bank3.u_sums.current_active & ~egu_tb.dut.u_bank3.u_sums.current_merge,
    egu_tb.dut.u_bank2.u_sums.current_active & ~egu_tb.dut.u_bank2.u_sums.current_merge,
    egu_tb.dut.u_bank1.u_sums.current_active & ~egu_tb.dut.u_bank1.u_sums.current_merge,
    egu_tb.dut.u_bank0.u_sums.current_active & ~egu_tb.dut.u_bank0.u_sums.current_merge};

  // A merging row with a beat ready to issue is held off by an eviction read in this cycle
  assign merge_stalled = merge_phase & {
    ~egu_tb.dut.u_bank3.u_sums.current_count[3] & egu_tb.dut.u_bank3.u_sums.head_valid & (egu_tb.dut.u_bank3.u_sums.read_hold == '0) & egu_tb.dut.u_bank3.u_sums.evict_read,
    ~egu_tb.dut.u_bank2.u_sums.current_count[3] & egu_tb.dut.u_bank2.u_sums.head_valid & (egu_tb.dut.u_bank2.u_sums.read_hold == '0) & egu_tb.dut.u_bank2.u_sums.evict_read,
    ~egu_tb.dut.u_bank1.u_sums.current_count[3] & egu_tb.dut.u_bank1.u_sums.head_valid & (egu_tb.dut.u_bank1.u_sums.read_hold == '0) & egu_tb.dut.u_bank1.u_sums.evict_read,
    ~egu_tb.dut.u_bank0.u_sums.current_count[3] & egu_tb.dut.u_bank0.u_sums.head_valid & (egu_tb.dut.u_bank0.u_sums.read_hold == '0) & egu_tb.dut.u_bank0.u_sums.evict_read};

  // An allocating row may not pop until the last merge has left the lanes
  assign merge_lanes_busy = ~{egu_tb.dut.u_bank3.u_sums.lanes_idle, egu_tb.dut.u_bank2.u_sums.lanes_idle,
                              egu_tb.dut.u_bank1.u_sums.lanes_idle, egu_tb.dut.u_bank0.u_sums.lanes_idle};

  // Gather: no row held, a granted row still arriving, requests and staging credits
  assign gather_empty = egu_tb.dut.u_hub.u_gather.buffer_used == '0;
  assign gather_row_open = egu_tb.dut.u_hub.u_gather.arrival_valid
                         | (|egu_tb.dut.u_hub.u_gather.buffer_due);
  assign gather_requests = egu_tb.dut.u_hub.u_gather.request_q;
  assign gather_no_credit = egu_tb.dut.u_hub.u_gather.staging_credits == '0;

  // Probes of the ingress, the bank control and the update partition
  logic [BANKS-1:0] hub_beat;
  logic [BANKS-1:0] bank_has_credit;
  logic [4:0] ingress_used;
  logic [BANKS-1:0] drain_active;
  logic [BANKS-1:0] lookup_active;
  logic [BANKS-1:0] lookup_wait;
  logic [BANKS-1:0] row_start;
  logic [BANKS-1:0] row_merge;
  logic lanes_busy;
  logic row_staged;
  logic gradient_ready;
  logic weights_ready;
  logic result_space;
  logic read_outstanding;
  logic read_address;
  logic read_last;
  logic staging_arrival;
  logic link_beat;
  logic write_burst;

  // The hub holds a beat for a bank in that bank's order or in the ingress register
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_held
    assign hub_beat[bank] = ~egu_tb.dut.u_hub.u_ingress.order_empty[bank]
                           | (egu_tb.dut.u_hub.u_ingress.ingress_valid & ~egu_tb.dut.u_hub.u_ingress.ingress_marker
                              & (egu_tb.dut.u_hub.u_ingress.ingress_bank == BANK_BITS'(bank)));
  end

  assign bank_has_credit = egu_tb.dut.u_hub.u_ingress.bank_has_credit;
  assign ingress_used = 5'($countones(~egu_tb.dut.u_hub.u_ingress.entry_free));

  assign drain_active = {egu_tb.dut.u_bank3.drain_active, egu_tb.dut.u_bank2.drain_active,
                         egu_tb.dut.u_bank1.drain_active, egu_tb.dut.u_bank0.drain_active};
  assign lookup_active = {egu_tb.dut.u_bank3.u_lookup.lookup_active, egu_tb.dut.u_bank2.u_lookup.lookup_active,
                          egu_tb.dut.u_bank1.u_lookup.lookup_active, egu_tb.dut.u_bank0.u_lookup.lookup_active};
  assign lookup_wait = {egu_tb.dut.u_bank3.u_lookup.lookup_wait, egu_tb.dut.u_bank2.u_lookup.lookup_wait,
                        egu_tb.dut.u_bank1.u_lookup.lookup_wait, egu_tb.dut.u_bank0.u_lookup.lookup_wait};
  assign row_start = {egu_tb.dut.u_bank3.row_start, egu_tb.dut.u_bank2.row_start,
                      egu_tb.dut.u_bank1.row_start, egu_tb.dut.u_bank0.row_start};
  assign row_merge = row_start & {egu_tb.dut.u_bank3.row_merge, egu_tb.dut.u_bank2.row_merge,
                                  egu_tb.dut.u_bank1.row_merge, egu_tb.dut.u_bank0.row_merge};

  // The lanes take a half beat in every busy cycle, so a row keeps them busy for 16
  assign lanes_busy = egu_tb.dut.u_update.u_lanes.stage_enable[0];
  assign row_staged = (egu_tb.dut.u_update.u_lanes.fetch_row != egu_tb.dut.u_update.u_lanes.arrive_pointer)
                    | egu_tb.dut.u_update.u_lanes.gradient_ready | egu_tb.dut.u_update.u_lanes.staging_read;
  assign gradient_ready = egu_tb.dut.u_update.u_lanes.gradient_ready;
  assign weights_ready = egu_tb.dut.u_update.u_lanes.beat_available;
  assign result_space = egu_tb.dut.u_update.u_lanes.result_space;
  assign read_outstanding = egu_tb.dut.u_update.u_read.request_pointer != egu_tb.dut.u_update.u_read.read_done_pointer;
  assign staging_arrival = egu_tb.dut.u_update.ev_valid_q | egu_tb.dut.u_update.u_staging.beat_held;

  assign link_beat = egu_tb.grad_valid;
  assign write_burst = egu_tb.axi_awvalid & egu_tb.axi_awready;
  assign read_address = egu_tb.axi_arvalid & egu_tb.axi_arready;
  assign read_last = egu_tb.axi_rvalid & egu_tb.axi_rready & egu_tb.axi_rlast;

  // Classes of a bank that the hub waits for, first match wins:
  //   marker drain                    a marker drain is active
  //   merge stalled by eviction read  a merging row with beats left to issue, held off by an eviction
  //   merging                         a merging row issuing its beats, or finishing its last
  //   new row waiting for the lanes   an allocating row, decided, waits for the last merge to leave the lanes
  //   new row writing                 an allocating row writes its beats
  //   lookup only                     a lookup is in progress and no row is in its data phase
  //   no room                         a lookup found no free way or slot and waits for one
  //   other                           none of these, such as credits still on their way back
  typedef enum int {
    BANK_DRAIN,
    BANK_STALLED,
    BANK_MERGING,
    BANK_DRAINING,
    BANK_WRITING,
    BANK_LOOKUP,
    BANK_NO_ROOM,
    BANK_OTHER,
    BANK_CLASSES
  } bank_class_t;

  // Causes of an idle update-lane cycle, first match wins:
  //   gather pacing               no row staged, and a granted row is arriving or being forwarded at one beat
  //                               every two cycles
  //   no staging credit           no row staged, banks requesting, and the hub holds no staging credit
  //   gather arbitration          no row staged, banks requesting and not yet granted
  //   gather empty                no row staged, and no bank requesting
  //   write buffer full           the write buffer has no room for another beat
  //   read issue                  a staged row whose gradient read from staging or whose AXI read request is
  //                               not yet issued
  //   AXI read data, old read     a staged row waits for its weights behind a read burst older than the
  //                               memory's longest latency plus 8 cycles
  //   AXI read data, recent read  a staged row waits for its weights behind a younger read burst
  //   other                       everything ready, such as a beat ready in a read cycle of the staging
  typedef enum int {
    IDLE_GATHER_EMPTY,
    IDLE_GATHER_PACING,
    IDLE_NO_CREDIT,
    IDLE_ARBITRATION,
    IDLE_RECENT_READ,
    IDLE_OLD_READ,
    IDLE_READ_ISSUE,
    IDLE_WRITE_FULL,
    IDLE_OTHER,
    IDLE_CLASSES
  } idle_class_t;

  string bank_class_name[BANK_CLASSES] = '{"marker drain", "merge stalled by eviction read", "merging",
                                           "new row waiting for the lanes", "new row writing", "lookup only",
                                           "no room", "other"};
  string idle_class_name[IDLE_CLASSES] = '{"gather empty", "gather pacing", "no staging credit",
                                           "gather arbitration", "AXI read data, recent read",
                                           "AXI read data, old read", "read issue",
                                           "write buffer full", "other"};

  bit enabled = 1'b0;
  bit reported = 1'b0;
  longint window_cycles = 0;
  longint link_beats = 0;
  longint link_idle_cycles = 0;
  longint link_idle_full = 0;
  longint link_idle_waiting = 0;
  longint wait_cycles[BANKS];
  longint bank_class_cycles[BANKS][BANK_CLASSES];
  longint gather_empty_cycles = 0;
  longint lanes_busy_cycles = 0;
  longint idle_cycles[IDLE_CLASSES];
  longint write_bursts = 0;
  bit merge_decisions[BANKS][$];
  longint read_start[$];

  initial begin
    enabled = $test$plusargs("profile");
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_cycles[bank] = 0;
      for (int kind = 0; kind < BANK_CLASSES; kind++) begin
        bank_class_cycles[bank][kind] = 0;
      end
    end
    for (int kind = 0; kind < IDLE_CLASSES; kind++) begin
      idle_cycles[kind] = 0;
    end
  end

  function automatic bank_class_t bank_class(input int bank);
    if (drain_active[bank]) return BANK_DRAIN;
    if (merge_stalled[bank]) return BANK_STALLED;
    if (merge_phase[bank]) return BANK_MERGING;
    if (allocate_phase[bank] && merge_lanes_busy[bank]) return BANK_DRAINING;
    if (allocate_phase[bank]) return BANK_WRITING;
    if (lookup_active[bank]) return BANK_LOOKUP;
    if (lookup_wait[bank]) return BANK_NO_ROOM;
    return BANK_OTHER;
  endfunction

  function automatic idle_class_t idle_class(input longint link_cycle);
    if (!row_staged) begin
      if (!gather_empty || gather_row_open || staging_arrival) return IDLE_GATHER_PACING;
      if (gather_requests != '0 && gather_no_credit) return IDLE_NO_CREDIT;
      if (gather_requests != '0) return IDLE_ARBITRATION;
      return IDLE_GATHER_EMPTY;
    end
    if (!result_space) return IDLE_WRITE_FULL;
    if (!gradient_ready) return IDLE_READ_ISSUE;
    if (!weights_ready && !read_outstanding) return IDLE_READ_ISSUE;
    if (!weights_ready && read_start.size() > 0
        && link_cycle - read_start[0] > longint'(egu_tb.u_axi.read_latency_max) + 8) return IDLE_OLD_READ;
    if (!weights_ready) return IDLE_RECENT_READ;
    return IDLE_OTHER;
  endfunction

  function automatic bit probes_unknown();
    return $isunknown({merge_phase, allocate_phase, merge_stalled, merge_lanes_busy,
                       gather_empty, gather_row_open, gather_requests, gather_no_credit,
                       hub_beat, bank_has_credit, ingress_used, drain_active, lookup_active, lookup_wait,
                       row_start, row_merge, lanes_busy, row_staged, gradient_ready, weights_ready, result_space,
                       read_outstanding, read_address, read_last, staging_arrival, link_beat, write_burst});
  endfunction

  function automatic string share(input longint part, input longint whole);
    return $sformatf("%.1f%%", whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole));
  endfunction

  // Sample every cycle. The link puts a beat on the pins one edge after it
  // decides to send, so the state seen at this edge belongs to link cycle - 1.
  always @(posedge clk) begin
    longint link_cycle;
    bit in_window;
    if (enabled && rst_n) begin
      // Refuse a run that never fills the window
      if (egu_tb.test_name != "workload" && egu_tb.test_name != "workload_three") begin
        fail($sformatf("+profile needs a workload run, not %s", egu_tb.test_name));
      end

      if (egu_tb.cycle > egu_tb.core_up_cycle && probes_unknown()) begin
        fail("a profile probe is unknown after reset");
      end

      // Note each lookup decision in bank order
      for (int bank = 0; bank < BANKS; bank++) begin
        if (row_start[bank]) begin
          merge_decisions[bank].push_back(row_merge[bank]);
        end
      end

      link_cycle = egu_tb.u_link.cycle - 1;

      // Follow the read bursts open at the AXI ports
      if (read_last && read_start.size() > 0) begin
        void'(read_start.pop_front());
      end
      if (read_address) begin
        read_start.push_back(link_cycle);
      end

      in_window = egu_tb.u_link.row_cycle.size() > WINDOW_FIRST && link_cycle >= egu_tb.u_link.row_cycle[WINDOW_FIRST]
                  && (egu_tb.u_link.row_cycle.size() <= WINDOW_END || link_cycle < egu_tb.u_link.row_cycle[WINDOW_END]);

      if (in_window) begin
        window_cycles++;
        link_beats += longint'(link_beat);
        if (!link_beat) begin
          link_idle_cycles++;
          link_idle_full += longint'(ingress_used >= 5'd10);
          link_idle_waiting += longint'((hub_beat & ~bank_has_credit) != '0);
        end
        write_bursts += longint'(write_burst);
        gather_empty_cycles += longint'(gather_empty);

        // Count the cycles in which the hub has a beat for a bank and no credit for it
        for (int bank = 0; bank < BANKS; bank++) begin
          if (hub_beat[bank] && !bank_has_credit[bank]) begin
            wait_cycles[bank]++;
            bank_class_cycles[bank][bank_class(bank)]++;
          end
        end

        if (lanes_busy) begin
          lanes_busy_cycles++;
        end else begin
          idle_cycles[idle_class(link_cycle)]++;
        end
      end

      if (!reported && window_decided()) begin
        report();
        reported = 1'b1;
      end
    end
  end

  // Every row of the window has had its lookup decision
  function automatic bit window_decided();
    int needed[BANKS];
    if (egu_tb.u_link.rows_sent <= WINDOW_END) begin
      return 1'b0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      needed[bank] = 0;
    end
    for (int id = 0; id < WINDOW_END; id++) begin
      needed[key_bank(rows[id].key)]++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (merge_decisions[bank].size() < needed[bank]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report();
    int position[BANKS];
    bit seen[logic [27:0]];
    int merged;
    longint all_waits;
    longint all_classes[BANK_CLASSES];
    longint idle_total;
    string line;
    int bank;

    $display("PROFILE window: rows %0d to %0d, link cycles %0d to %0d, %0d cycles", WINDOW_FIRST + 1, WINDOW_END + 1,
             egu_tb.u_link.row_cycle[WINDOW_FIRST], egu_tb.u_link.row_cycle[WINDOW_END], window_cycles);
    $display("PROFILE link beats per cycle: %.3f", real'(link_beats) / real'(window_cycles));
    $display("PROFILE link idle %0d cycles: ingress buffer 10 or more entries full %s, hub waiting for a bank %s",
             link_idle_cycles, share(link_idle_full, link_idle_cycles), share(link_idle_waiting, link_idle_cycles));

    // Hub waits and what the bank was doing meanwhile
    all_waits = 0;
    for (int kind = 0; kind < BANK_CLASSES; kind++) begin
      all_classes[kind] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("PROFILE hub waiting for bank %0d: %s of cycles", b, share(wait_cycles[b], window_cycles));
      line = "";
      for (int kind = 0; kind < BANK_CLASSES; kind++) begin
        if (kind > 0) begin
          line = {line, ", "};
        end
        line = {line, bank_class_name[kind], " ", share(bank_class_cycles[b][kind], wait_cycles[b])};
        all_classes[kind] += bank_class_cycles[b][kind];
      end
      $display("PROFILE bank %0d while waited for: %s", b, line);
      all_waits += wait_cycles[b];
    end
    line = "";
    for (int kind = 0; kind < BANK_CLASSES; kind++) begin
      if (kind > 0) begin
        line = {line, ", "};
      end
      line = {line, bank_class_name[kind], " ", share(all_classes[kind], all_waits)};
    end
    $display("PROFILE all banks while waited for: %s", line);

    // Gather and update lanes
    $display("PROFILE gather output empty: %s of cycles", share(gather_empty_cycles, window_cycles));
    $display("PROFILE update lanes busy: %.3f", real'(lanes_busy_cycles) / real'(window_cycles));
    idle_total = window_cycles - lanes_busy_cycles;
    line = "";
    for (int kind = 0; kind < IDLE_CLASSES; kind++) begin
      if (kind > 0) begin
        line = {line, ", "};
      end
      line = {line, idle_class_name[kind], " ", share(idle_cycles[kind], idle_total)};
    end
    $display("PROFILE update lanes idle %0d cycles: %s", idle_total, line);

    // Rows of the window, matched to the decisions in each bank's row order
    for (int b = 0; b < BANKS; b++) begin
      position[b] = 0;
    end
    merged = 0;
    for (int id = 0; id < WINDOW_END; id++) begin
      bank = int'(key_bank(rows[id].key));
      if (id >= WINDOW_FIRST) begin
        seen[rows[id].key] = 1'b1;
        merged += int'(merge_decisions[bank][position[bank]]);
      end
      position[bank]++;
    end
    $display("PROFILE rows in window: %0d, distinct keys %0d, merged rows %0d, allocating rows %0d",
             WINDOW_END - WINDOW_FIRST, seen.num(), merged, WINDOW_END - WINDOW_FIRST - merged);
    $display("PROFILE AXI write bursts in window: %0d", write_bursts);
  endfunction

endmodule

bind egu_tb egu_tb_profile u_profile (
  .clk(clk),
  .rst_n(rst_n)
);
