// Scan shift check
`timescale 1ns/1ps

module hc_scan_shift_tb;

`include "hc_scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST_CHAIN + MARGIN;
  localparam int REPORTED_ERRORS = 4;

  reg scan_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold the design in shift mode
  // The functional inputs stay open. With scan_en high every flop takes its scan input,
  // so their unknown values cannot reach a chain.
  hagfish_chr dut (
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .clk_mc(1'b0),
    .pclk(1'b0),
    .scan_clk(scan_clk),
    .mc_rst_n(1'b1),
    .presetn(1'b1)
  );

  bit pattern [CHAINS][CYCLES];
  bit [31:0] state [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int failed_chains;
  int cycle;
  int shifted;
  bit expected;

  // Step a chain's pattern generator
  function automatic bit [31:0] next_state(bit [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("scan_shift: shifting %0d bits through %0d chains, longest %0d flops",
             CYCLES, CHAINS, LONGEST_CHAIN);

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end

      // Pulse the shift clock
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;

      // Compare each flushed chain with its delayed, parity-corrected pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted = cycle - CHAIN_LENGTH[chain] + 1;
        if (shifted >= 0) begin
          expected = pattern[chain][shifted] ^ CHAIN_PARITY[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
      end

      if (cycle % 500 == 499)
        $display("scan_shift: %0d of %0d shift cycles done", cycle + 1, CYCLES);
    end

    // Report every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  length %5d  parity %0d  checked %4d  errors %4d  %s",
               chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain], checked[chain], errors[chain],
               errors[chain] == 0 ? "pass" : "FAIL");
      if (errors[chain] != 0)
        failed_chains++;
    end

    if (failed_chains == 0) begin
      $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
      $error("scan chains failed");
    end
    $finish;
  end

endmodule
