// Core registers and ring access port

module egu_regs
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Access from the ring node, held stable while ring_request is high
  input  logic ring_request,
  input  logic [CFG_ADDR_BITS-1:0] ring_address,
  input  logic ring_write,
  input  logic [CFG_DATA_BITS-1:0] ring_write_data,
  output logic ring_acknowledge,
  output logic [CFG_DATA_BITS-1:0] ring_read_data,
  output logic ring_error,
  output logic core_ready,

  // Configuration bus to the partitions
  output logic cfg_valid,
  output logic cfg_write,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [CFG_DATA_BITS-1:0] cfg_data,
  input  logic [CFG_DATA_BITS-1:0] cfg_rdata,

  // Bank status
  input  logic [BANKS-1:0] stat_ready,
  input  logic [BANKS-1:0][7:0] stat_release_errors,

  output logic enable,
  output logic banks_ready
);

  // cfg_rdata is loaded three cycles after cfg_valid and registered here a
  // cycle later. The answer is taken two cycles after that as a margin.
  localparam logic [2:0] READ_WAIT = 3'd7;

  // Two words of base address for each table
  localparam logic [7:0] TABLE_BASE_WORDS = 8'(2 << TABLE_BITS);

  // Last cycle of the ready wait after reset
  localparam logic [4:0] READY_WAIT_LAST = 5'd31;

  logic rst_q;
  logic [4:0] ready_wait;
  logic request_sync;
  logic access_start;
  logic access_active;
  logic [2:0] access_timer;
  logic access_first;
  logic access_done;
  logic bus_clk;

  logic is_control;
  logic is_low_water;
  logic is_learning_rate;
  logic is_status;
  logic is_update_status;
  logic is_release_errors;
  logic is_table_base;
  logic writable;
  logic readable;
  logic legal;
  logic update_read;
  logic forward;

  logic [BANKS-1:0] stat_ready_q;
  logic [BANKS-1:0][7:0] release_errors_q;
  logic [CFG_DATA_BITS-1:0] rdata_q;
  logic [4:0] low_water;
  logic [CFG_DATA_BITS-1:0] local_read_data;

  // Register the synchronized reset once
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Synchronize the ring request
  egu_sync u_request_sync (
    .clk(clk),
    .d(ring_request),
    .q(request_sync)
  );

  // Set ready 32 cycles after reset and once the request is seen low. The node
  // can raise a request from a stale ready flag just after the reset, and it
  // must have dropped that request before this side takes requests again.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_wait <= '0;
      core_ready <= 1'b0;
    end else if (ready_wait != READY_WAIT_LAST) begin
      ready_wait <= ready_wait + 5'd1;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  // Start on a rising request, one access at a time
  assign access_start = request_sync & core_ready & ~access_active & ~ring_acknowledge;

  // Capture the access into the bus registers
  egu_clock_gate u_bus_gate (
    .clk(clk),
    .enable(access_start),
    .clear(~rst_q),
    .scan_en(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_write <= ring_write;
    cfg_addr <= ring_address;
    cfg_data <= ring_write_data;
  end

  // Decode the address
  assign is_control = (cfg_addr == REG_CONTROL);
  assign is_low_water = (cfg_addr == REG_LOW_WATER);
  assign is_learning_rate = (cfg_addr == REG_LEARNING_RATE);
  assign is_status = (cfg_addr == REG_STATUS);
  assign is_update_status = (cfg_addr == REG_MARKERS_DONE) | (cfg_addr == REG_READ_ERRORS) | (cfg_addr == REG_WRITE_ERRORS);
  assign is_release_errors = (cfg_addr[7:2] == REG_RELEASE_ERRORS0[7:2]);
  assign is_table_base = (cfg_addr >= REG_TABLE_BASE) & (cfg_addr < REG_TABLE_BASE + TABLE_BASE_WORDS);
  assign writable = is_control | is_low_water | is_learning_rate | is_table_base;
  assign readable = writable | is_status | is_update_status | is_release_errors;
  assign legal = cfg_write ? writable : readable;
  assign update_read = legal & ~cfg_write & (is_learning_rate | is_update_status | is_table_base);
  assign forward = legal & (cfg_write | update_read);

  // Sequence the access
  assign access_first = access_active & (access_timer == '0);
  assign access_done = access_active & (update_read ? (access_timer == READ_WAIT) : access_first);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      access_active <= 1'b0;
      access_timer <= '0;
      cfg_valid <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      access_active <= access_start | (access_active & ~access_done);
      access_timer <= access_start ? 3'd0 : access_timer + 3'd1;
      cfg_valid <= access_first & forward;
      ring_acknowledge <= access_done | (ring_acknowledge & request_sync);
    end
  end

  // Write the local registers, whose writes also go out on the bus
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      enable <= 1'b0;
      low_water <= LOW_WATER_DEFAULT;
    end else if (access_first && cfg_write) begin
      if (is_control) begin
        enable <= cfg_data[0];
      end
      if (is_low_water) begin
        low_water <= cfg_data[4:0];
      end
    end
  end

  // Register status and read data at the pins
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stat_ready_q <= '0;
    end else begin
      stat_ready_q <= stat_ready;
    end
  end

  always_ff @(posedge clk) begin
    release_errors_q <= stat_release_errors;
    rdata_q <= cfg_rdata;
  end

  assign banks_ready = &stat_ready_q;

  // Read the local registers
  always_comb begin
    local_read_data = '0;
    if (is_control) begin
      local_read_data[0] = enable;
    end
    if (is_low_water) begin
      local_read_data[4:0] = low_water;
    end
    if (is_status) begin
      local_read_data[0] = banks_ready;
    end
    if (is_release_errors) begin
      local_read_data[7:0] = release_errors_q[cfg_addr[1:0]];
    end
  end

  // Hold the answer while the acknowledge is high. It has no reset, so that a
  // core reset never changes it under the ring's sampling edge.
  always_ff @(posedge clk) begin
    if (access_done) begin
      ring_error <= ~legal;
      if (update_read) begin
        ring_read_data <= rdata_q;
      end else if (!cfg_write) begin
        ring_read_data <= local_read_data;
      end else begin
        ring_read_data <= '0;
      end
    end
  end

endmodule
