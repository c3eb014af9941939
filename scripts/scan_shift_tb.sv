// ============================================================================
// scan_shift_tb.sv : shift bench of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  logic clock   = 1'b0;
  logic scan_en = 1'b1;

  // Chain lengths, polarities and the design under test, from the netlist
  `include "scan_shift_setup.svh"

  // Bits compared on each chain once its first bit comes out
  localparam int COMPARED = 512;
  localparam int SHOWN    = 4;

  bit pattern [CHAINS][$];
  int wrong   [CHAINS];
  int checked [CHAINS];
  int longest;
  int seed;
  bit [31:0] state;
  bit value;

  // Own generator, so that every simulator sees the same pattern
  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 32'h9e3779b9 ^ seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
      wrong[chain]   = 0;
      checked[chain] = 0;
    end
    scan_in = '0;
    $display("scan shift: %0d chains, %0d cycles", CHAINS, longest + COMPARED);

    // Shift with the scan enable held
    #10;
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = next_bit();
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;

      // After edge cycle + 1 the last flop holds the bit sent LENGTH edges ago
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          value = pattern[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== value) begin
            if (wrong[chain] < SHOWN)
              $display("chain %0d: bit %0d out as %b, %b expected", chain,
                       cycle + 1 - LENGTH[chain], scan_out[chain], value);
            wrong[chain]++;
          end
        end
      end
      #1;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d  %6d flops  %s  %5d bits compared  %5d wrong", chain, LENGTH[chain],
               INVERT[chain] ? "inverting    " : "same polarity", checked[chain], wrong[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (wrong[chain] != 0 || checked[chain] < COMPARED)
        $error("scan shift FAIL: chain %0d lost or changed %0d of %0d bits", chain,
               wrong[chain], checked[chain]);
    $display("scan shift DONE");
    $finish;
  end

endmodule
