// Bank partial-sum datapath

module egu_bank_sums
  import egu_pkg::*;
#(
  parameter int MERGE_LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Row from the lookup
  input  logic row_start,
  input  logic [SLOT_BITS-1:0] row_slot,
  input  logic row_merge,
  output logic row_busy,

  // Intake queue head
  input  logic head_valid,
  input  logic [DATA_BITS-1:0] head_data,
  output logic pop,

  // Last write of a row
  output logic done,
  output logic [SLOT_BITS-1:0] done_slot,

  // Eviction reads
  input  logic evict_start,
  input  logic [SLOT_BITS-1:0] evict_slot,
  output logic evict_data_valid,
  output logic evict_last,
  output logic [SLOT_BITS-1:0] evict_read_slot,
  output logic [4*64-1:0] evict_data
);

  localparam int MACROS = 4;
  localparam int CYCLES_PER_BEAT = (ELEMENTS_PER_BEAT + MERGE_LANES - 1) / MERGE_LANES;
  localparam int CYCLE_BITS = (CYCLES_PER_BEAT > 2) ? 2 : 1;
  localparam int ADDRESS_BITS = SLOT_BITS + BEAT_BITS;

  // Lane step s of a beat takes element 2*(s%4) + s/4, which is half s/4 of macro s%4,
  // so no macro is written twice in one cycle
  function automatic int step_element(input int step);
    return 2 * (step % MACROS) + step / MACROS;
  endfunction

  function automatic logic [15:0] flush_bf16(input logic [15:0] value);
    return (value[14:7] == 8'd0) ? {value[15], 15'd0} : value;
  endfunction

  initial begin
    assert (MERGE_LANES >= 2 && MERGE_LANES <= 4)
      else $error("MERGE_LANES must be 2, 3 or 4");
  end

  // Partial-sum macros
  logic [MACROS-1:0] write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [63:0] write_data [MACROS];
  logic [63:0] write_mask [MACROS];
  logic read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [63:0] read_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    egu_sram_sums u_sums (
      .clk(clk),
      .write_enable(write_enable[macro]),
      .write_address(write_address),
      .write_data(write_data[macro]),
      .write_mask(write_mask[macro]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[macro])
    );

    assign evict_data[macro * 64 +: 64] = read_data[macro];
  end

  // Row in its data phase. The first beat may leave in the cycle of the lookup decision.
  logic row_active;
  logic [SLOT_BITS-1:0] row_slot_q;
  logic row_merge_q;
  logic [BEAT_BITS:0] row_count;
  logic current_active;
  logic [SLOT_BITS-1:0] current_slot;
  logic current_merge;
  logic [BEAT_BITS:0] current_count;
  logic lanes_idle;
  logic pop_allocate;
  logic issue_merge;
  logic merge_issued;
  logic merge_issued_last;
  logic [ADDRESS_BITS-1:0] merge_issued_address;
  logic [CYCLE_BITS-1:0] read_hold;
  logic evict_read;

  assign current_active = row_active | row_start;
  assign current_slot = row_start ? row_slot : row_slot_q;
  assign current_merge = row_start ? row_merge : row_merge_q;
  assign current_count = row_start ? '0 : row_count;

  assign pop_allocate = current_active & ~current_merge & head_valid & lanes_idle;
  assign issue_merge = current_active & current_merge & ~current_count[BEAT_BITS] & head_valid
                     & (read_hold == '0) & ~evict_read;
  assign pop = pop_allocate | merge_issued;
  assign row_busy = row_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
    end else if (row_start) begin
      row_active <= 1'b1;
    end else if ((pop_allocate && row_count == 4'd7) || (merge_issued && merge_issued_last)) begin
      row_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_slot_q <= row_slot;
      row_merge_q <= row_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start || pop_allocate || issue_merge) begin
      row_count <= current_count + {3'd0, pop_allocate | issue_merge};
    end
  end

  // Merge reads. The pop follows the read issue by one cycle, so the beat and the
  // partial sums reach the lanes together.
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_issued <= 1'b0;
    end else begin
      merge_issued <= issue_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_merge) begin
      merge_issued_last <= (current_count == 4'd7);
      merge_issued_address <= {current_slot, current_count[BEAT_BITS-1:0]};
    end
  end

  // Space merge reads by the lanes' steps for a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      read_hold <= '0;
    end else if (issue_merge) begin
      read_hold <= CYCLE_BITS'(CYCLES_PER_BEAT - 1);
    end else if (read_hold != '0) begin
      read_hold <= read_hold - 1'b1;
    end
  end

  // Eviction reads, one beat every two cycles from the grant. They are fixed in
  // time because the hub interleaves two rows by that timing, so they take the
  // read port ahead of merges, which use the cycles in between.
  logic evict_active;
  logic evict_between;
  logic [BEAT_BITS-1:0] evict_beat;
  logic [SLOT_BITS-1:0] evict_slot_q;
  logic evict_issued;
  logic evict_issued_last;

  assign evict_read = evict_start | (evict_active & ~evict_between);
  assign evict_read_slot = evict_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_active <= 1'b0;
    end else if (evict_start) begin
      evict_active <= 1'b1;
    end else if (evict_read && evict_beat == 3'd7) begin
      evict_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      evict_slot_q <= evict_slot;
      evict_beat <= 3'd1;
      evict_between <= 1'b1;
    end else if (evict_active) begin
      evict_beat <= evict_beat + BEAT_BITS'(evict_read);
      evict_between <= ~evict_between;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_issued <= 1'b0;
      evict_data_valid <= 1'b0;
    end else begin
      evict_issued <= evict_read;
      evict_data_valid <= evict_issued;
    end
  end

  always_ff @(posedge clk) begin
    evict_issued_last <= evict_active & ~evict_between & (evict_beat == 3'd7);
    evict_last <= evict_issued_last;
  end

  // Read port
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= evict_read | issue_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      read_address <= {evict_slot, 3'd0};
    end else if (evict_read) begin
      read_address <= {evict_slot_q, evict_beat};
    end else if (issue_merge) begin
      read_address <= {current_slot, current_count[BEAT_BITS-1:0]};
    end
  end

  // Popped beat, subnormals flushed
  logic beat_clk;
  logic [DATA_BITS-1:0] beat;

  egu_clock_gate u_gate_beat (
    .clk(clk),
    .enable(pop),
    .clear(rst),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int element = 0; element < ELEMENTS_PER_BEAT; element++) begin
      beat[element * 16 +: 16] <= flush_bf16(head_data[element * 16 +: 16]);
    end
  end

  // Allocation write, one beat a cycle
  logic allocate_write;
  logic allocate_last;
  logic [ADDRESS_BITS-1:0] allocate_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_write <= 1'b0;
    end else begin
      allocate_write <= pop_allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_allocate) begin
      allocate_address <= {current_slot, current_count[BEAT_BITS-1:0]};
      allocate_last <= (current_count == 4'd7);
    end
  end

  // Lane control from capture step to result
  logic capture_valid;
  logic [CYCLE_BITS-1:0] capture_cycle;
  logic capture_last;
  logic [ADDRESS_BITS-1:0] capture_address;
  logic [4:0] stage_valid;
  logic [CYCLE_BITS-1:0] stage_cycle [5];
  logic stage_last [5];
  logic [ADDRESS_BITS-1:0] stage_address [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else if (merge_issued) begin
      capture_valid <= 1'b1;
    end else if (capture_cycle == CYCLE_BITS'(CYCLES_PER_BEAT - 1)) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || merge_issued) begin
      capture_cycle <= '0;
    end else if (capture_valid) begin
      capture_cycle <= capture_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_issued) begin
      capture_last <= merge_issued_last;
      capture_address <= merge_issued_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], capture_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      stage_cycle[0] <= capture_cycle;
      stage_last[0] <= capture_last & (capture_cycle == CYCLE_BITS'(CYCLES_PER_BEAT - 1));
      stage_address[0] <= capture_address;
    end
  end

  for (genvar stage = 1; stage < 5; stage++) begin : g_control
    always_ff @(posedge clk) begin
      if (stage_valid[stage - 1]) begin
        stage_cycle[stage] <= stage_cycle[stage - 1];
        stage_last[stage] <= stage_last[stage - 1];
        stage_address[stage] <= stage_address[stage - 1];
      end
    end
  end

  // An allocation may pop while the last merge write is in stage 4, because
  // its own first write comes a cycle later
  assign lanes_idle = ~(merge_issued | capture_valid | (|stage_valid[3:0]));

  // Operand register for the later steps of a beat, so that the read port is
  // free for an eviction read while the lanes finish the beat
  logic operand_clk;
  logic [63:0] operand_hold [MACROS];

  egu_clock_gate u_gate_operand (
    .clk(clk),
    .enable(capture_valid & (capture_cycle == '0)),
    .clear(rst),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      operand_hold[macro] <= read_data[macro];
    end
  end

  // Merge lanes
  logic [31:0] lane_result [MERGE_LANES];

  for (genvar lane = 0; lane < MERGE_LANES; lane++) begin : g_lane
    logic [31:0] operand_a;
    logic [15:0] operand_b;

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      for (int cycle = 0; cycle < CYCLES_PER_BEAT; cycle++) begin
        if (capture_cycle == CYCLE_BITS'(cycle) && cycle * MERGE_LANES + lane < ELEMENTS_PER_BEAT) begin
          if (cycle == 0) begin
            operand_a = read_data[lane % MACROS][(lane / MACROS) * 32 +: 32];
          end else begin
            operand_a = operand_hold[(cycle * MERGE_LANES + lane) % MACROS][((cycle * MERGE_LANES + lane) / MACROS) * 32 +: 32];
          end
          operand_b = beat[step_element(cycle * MERGE_LANES + lane) * 16 +: 16];
        end
      end
    end

    egu_bank_fp32_adder u_adder (
      .clk(clk),
      .clear(rst),
      .scan_en(scan_en),
      .operand_load(capture_valid),
      .operand_a(operand_a),
      .operand_b(operand_b),
      .stage_valid(stage_valid[3:0]),
      .result(lane_result[lane])
    );
  end

  // Write port, lane results with a half-word mask or a whole converted beat
  logic [MACROS-1:0] merge_write;
  logic [63:0] merge_data [MACROS];
  logic [63:0] merge_mask [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      merge_write[macro] = 1'b0;
      merge_data[macro] = '0;
      merge_mask[macro] = '0;
      for (int cycle = 0; cycle < CYCLES_PER_BEAT; cycle++) begin
        for (int lane = 0; lane < MERGE_LANES; lane++) begin
          if (stage_cycle[4] == CYCLE_BITS'(cycle) && cycle * MERGE_LANES + lane < ELEMENTS_PER_BEAT
              && (cycle * MERGE_LANES + lane) % MACROS == macro) begin
            merge_write[macro] = 1'b1;
            merge_data[macro] = {lane_result[lane], lane_result[lane]};
            merge_mask[macro] = ((cycle * MERGE_LANES + lane) / MACROS == 1) ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
          end
        end
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_enable[macro] = allocate_write | (stage_valid[4] & merge_write[macro]);
      if (allocate_write) begin
        write_data[macro] = {beat[(2 * macro + 1) * 16 +: 16], 16'd0, beat[2 * macro * 16 +: 16], 16'd0};
        write_mask[macro] = '1;
      end else begin
        write_data[macro] = merge_data[macro];
        write_mask[macro] = merge_mask[macro];
      end
    end
  end

  assign write_address = allocate_write ? allocate_address : stage_address[4];

  // Row completion
  assign done = (allocate_write & allocate_last) | (stage_valid[4] & stage_last[4]);
  assign done_slot = allocate_write ? allocate_address[ADDRESS_BITS-1:BEAT_BITS]
                                    : stage_address[4][ADDRESS_BITS-1:BEAT_BITS];

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(rst),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(allocate_write && stage_valid[4]))
        else $error("allocation and merge writes collide");
      assert (!(row_start && row_active))
        else $error("row started during a data phase");
      assert (!(evict_start && evict_active))
        else $error("eviction started during an eviction");
      assert (!(evict_read && issue_merge))
        else $error("eviction and merge reads in one cycle");
    end
  end

endmodule
