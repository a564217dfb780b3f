// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN = LONGEST + 64;
  localparam int SHIFTS = LONGEST + PATTERN;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) clock = ~clock;

  bit pattern [CHAINS][SHIFTS + 1];
  logic seen [CHAINS][SHIFTS + 1];

  // Return the lowest shift count at which a chain's output repeats its input, or -1
  function automatic int measured_length(int chain, bit inverted);
    for (int lag = 0; lag + PATTERN <= SHIFTS; lag++) begin
      int index;
      for (index = 0; index < PATTERN; index++) begin
        if (seen[chain][lag + index] !== (pattern[chain][index] ^ inverted)) begin
          break;
        end
      end
      if (index == PATTERN) begin
        return lag;
      end
    end
    return -1;
  endfunction

  // Count the output bits that differ from the input after a given length and parity
  function automatic int wrong_bits(int chain, int length, bit inverted);
    int errors;
    errors = 0;
    for (int index = 0; index < PATTERN; index++) begin
      if (seen[chain][length + index] !== (pattern[chain][index] ^ inverted)) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic string shifts_text(int shifts);
    return shifts < 0 ? "nowhere" : $sformatf("after %0d shifts", shifts);
  endfunction

  initial begin
    int failures;
    failures = TRACE_FAULTS;

    // Fill each chain's pattern from a separate 31-bit LFSR
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'h1234567 * (chain + 1) + 31'h55;
      for (int shift = 0; shift <= SHIFTS; shift++) begin
        pattern[chain][shift] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[3], lfsr[30:1]};
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d-bit pattern, %0d shifts at %0.1f ns",
             CHAINS, LONGEST, PATTERN, SHIFTS, PERIOD_NS);

    // Change the inputs and sample the outputs at the falling edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end
      if (shift % 1000 == 0) begin
        $display("scan shift: %0d shifts done at %0t", shift, $time);
      end
    end

    // Compare each output with its input, delayed by the traced length and inverted by its parity.
    // A chain that the trace could not follow is held to the flow's length, either way round.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      string basis;
      length = LENGTH[chain];
      basis = INVERTED[chain] ? "traced, inverting" : "traced, not inverting";
      if (length >= 0) begin
        errors = wrong_bits(chain, length, INVERTED[chain]);
      end else if (REPORTED[chain] >= 0) begin
        length = REPORTED[chain];
        errors = wrong_bits(chain, length, 1'b0);
        if (wrong_bits(chain, length, 1'b1) < errors) begin
          errors = wrong_bits(chain, length, 1'b1);
        end
        basis = "reported, trace broken";
      end else begin
        errors = PATTERN;
        basis = "no length known";
      end
      $display("scan shift: chain %0d length %0d (%s), %0d of %0d bits wrong, pattern found plain %s, inverted %s: %s",
               chain, length, basis, errors, PATTERN, shifts_text(measured_length(chain, 1'b0)),
               shifts_text(measured_length(chain, 1'b1)), errors == 0 && TRACED[chain] ? "PASS" : "FAIL");
      if (errors != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d faults)", failures);
    end
    $finish;
  end

endmodule
