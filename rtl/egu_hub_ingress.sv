// Hub ingress and dispatch

module egu_hub_ingress
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic banks_ready,

  // Gradient link
  input  logic grad_valid,
  input  logic grad_marker,
  input  logic [KEY_BITS-1:0] grad_key,
  input  logic [BEAT_BITS-1:0] grad_beat,
  input  logic [DATA_BITS-1:0] grad_data,
  output logic grad_credit,

  // Bank intake
  output logic [BANKS-1:0] in_valid,
  output logic [BANKS-1:0] in_marker,
  output logic [BANKS-1:0][KEY_BITS-1:0] in_key,
  output logic [BANKS-1:0][BEAT_BITS-1:0] in_beat,
  output logic [BANKS-1:0][DATA_BITS-1:0] in_data,
  input  logic [BANKS-1:0] credit_return
);

  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = 1 + KEY_BITS + BEAT_BITS + DATA_BITS;

  logic ingress_valid;
  logic ingress_marker;
  logic [KEY_BITS-1:0] ingress_key;
  logic [BEAT_BITS-1:0] ingress_beat;
  logic [DATA_BITS-1:0] ingress_data;
  logic [BANK_BITS-1:0] ingress_bank;

  logic [BANKS-1:0][4:0] bank_credits;
  logic [BANKS-1:0] bank_has_credit;
  logic [BANKS-1:0] bank_consume;

  logic [BANKS-1:0] order_empty;
  logic [BANKS-1:0][3:0] order_head;
  logic [BANKS-1:0] order_push;

  logic bypass;
  logic buffer_write;
  logic [BANKS-1:0] entry_pending [ENTRIES];
  logic [ENTRIES-1:0] entry_free;
  logic [3:0] free_index;

  logic [BANKS-1:0] read_request;
  logic [BANKS-1:0] read_grant;
  logic read_any;
  logic [BANK_BITS-1:0] read_bank;
  logic [3:0] read_index;

  logic select_valid;
  logic [BANK_BITS-1:0] select_bank;
  logic [3:0] select_index;

  logic bypass_valid;
  logic [BANK_BITS-1:0] bypass_bank;
  logic [KEY_BITS-1:0] bypass_key;
  logic [BEAT_BITS-1:0] bypass_beat;
  logic [DATA_BITS-1:0] bypass_data;

  logic [ENTRY_BITS-1:0] buffer_read_data;
  logic buffer_marker;
  logic [KEY_BITS-1:0] buffer_key;
  logic [BEAT_BITS-1:0] buffer_beat;
  logic [DATA_BITS-1:0] buffer_data;

  logic credits_announced;
  logic entry_released;
  logic [4:0] credit_pending;
  logic [4:0] credit_added;

  // Capture the link at the pins (E0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= grad_valid;
    end
  end

  always_ff @(posedge clk) begin
    ingress_marker <= grad_marker;
    ingress_key <= grad_key;
    ingress_beat <= grad_beat;
    ingress_data <= grad_data;
  end

  assign ingress_bank = key_bank(ingress_key);

  // Bank orders
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_order
    assign order_push[bank] = buffer_write & (ingress_marker | (ingress_bank == BANK_BITS'(bank)));
    assign bank_has_credit[bank] = |bank_credits[bank];

    egu_hub_order u_order (
      .clk(clk),
      .rst_n(rst_n),
      .push(order_push[bank]),
      .push_index(free_index),
      .pop(read_grant[bank]),
      .head_index(order_head[bank]),
      .empty(order_empty[bank])
    );
  end

  // Bypass a beat whose bank has nothing waiting (E1)
  assign bypass = ingress_valid & ~ingress_marker & enable & order_empty[ingress_bank] & bank_has_credit[ingress_bank];
  assign buffer_write = ingress_valid & ~bypass;

  // Find the lowest free entry
  always_comb begin
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      entry_free[entry] = (entry_pending[entry] == '0);
      if (entry_free[entry]) begin
        free_index = 4'(entry);
      end
    end
  end

  // Pick one bank for the read port
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_request
    assign read_request[bank] = ~order_empty[bank] & bank_has_credit[bank] & enable;
  end

  assign read_any = |read_request;

  egu_hub_arbiter u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(read_request),
    .advance(read_any),
    .grant(read_grant)
  );

  always_comb begin
    read_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_grant[bank]) begin
        read_bank = BANK_BITS'(bank);
      end
    end
  end

  assign read_index = order_head[read_bank];

  // Track which banks still have to take each entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_pending[entry] <= '0;
      end else if (buffer_write && free_index == 4'(entry)) begin
        entry_pending[entry] <= ingress_marker ? '1 : BANKS'(1) << ingress_bank;
      end else if (read_any && read_index == 4'(entry)) begin
        entry_pending[entry][read_bank] <= 1'b0;
      end
    end
  end

  // Count intake credits of each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    assign bank_consume[bank] = (bypass & (ingress_bank == BANK_BITS'(bank))) | read_grant[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_credits[bank] <= '0;
      end else begin
        bank_credits[bank] <= bank_credits[bank] + 5'(credit_return[bank]) - 5'(bank_consume[bank]);
      end
    end
  end

  // Register the read selection and the bypass beat (E1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      select_valid <= read_any;
      bypass_valid <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    select_bank <= read_bank;
    select_index <= read_index;
    bypass_bank <= ingress_bank;
    bypass_key <= ingress_key;
    bypass_beat <= ingress_beat;
    bypass_data <= ingress_data;
  end

  // Ingress buffer
  egu_hub_storage #(
    .WIDTH(ENTRY_BITS),
    .INDEX_BITS(4)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(buffer_write),
    .write_index(free_index),
    .write_data({ingress_marker, ingress_key, ingress_beat, ingress_data}),
    .read_index(select_index),
    .read_data(buffer_read_data)
  );

  assign {buffer_marker, buffer_key, buffer_beat, buffer_data} = buffer_read_data;

  // Crossbar output register of each bank (E2). A bypassed beat and a buffer
  // read never meet at one bank, because the bypass needs the bank's order
  // empty and the read needs it not empty.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_crossbar
    logic from_bypass;
    logic from_buffer;

    assign from_bypass = bypass_valid & (bypass_bank == BANK_BITS'(bank));
    assign from_buffer = select_valid & (select_bank == BANK_BITS'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[bank] <= 1'b0;
      end else begin
        in_valid[bank] <= from_bypass | from_buffer;
      end
    end

    always_ff @(posedge clk) begin
      in_marker[bank] <= from_buffer & buffer_marker;
      in_key[bank] <= from_bypass ? bypass_key : buffer_key;
      in_beat[bank] <= from_bypass ? bypass_beat : buffer_beat;
      in_data[bank] <= from_bypass ? bypass_data : buffer_data;
    end
  end

  // Return link credits: all 16 once the banks are ready, then one for each
  // freed entry. A bypassed beat takes no entry and returns its credit at once.
  assign entry_released = select_valid & entry_free[select_index];
  assign credit_added = 5'(entry_released) + 5'(bypass_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_announced <= 1'b0;
      credit_pending <= '0;
      grad_credit <= 1'b0;
    end else begin
      credits_announced <= credits_announced | banks_ready;
      if (banks_ready && !credits_announced) begin
        credit_pending <= 5'(LINK_CREDITS);
      end else begin
        credit_pending <= credit_pending + credit_added - 5'(credit_pending != '0);
      end
      grad_credit <= (credit_pending != '0);
    end
  end

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  // Check the link and credit rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(buffer_write && entry_free == '0)) else $error("link transfer without a free buffer entry");
      assert (credit_pending <= 5'(LINK_CREDITS)) else $error("link credits above the buffer size");
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (bank_credits[bank] <= 5'(BANK_CREDITS)) else $error("bank %0d credits above its queue size", bank);
      end
    end
  end

endmodule
