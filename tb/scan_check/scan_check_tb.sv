// ============================================================================
// scan_check_tb.sv : scan shift testbench for a gate-level netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_check_tb;

  // Chain table and netlist, written by scripts/scan_check.py
  `include "scan_chains.svh"

  localparam int  PRBS_BITS    = 256;
  localparam int  RUN_BITS     = 40;
  localparam int  PATTERN_BITS = PRBS_BITS + 2 * RUN_BITS;
  localparam int  SHIFTS       = MAX_LENGTH + PATTERN_BITS;
  localparam time PERIOD       = 10ns;

  logic              clk       = 1'b0;
  logic              pclk      = 1'b0;
  logic              rst_n     = 1'b0;
  logic              presetn   = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b0;
  logic [PORTS-1:0]  scan_in   = '0;
  wire  [PORTS-1:0]  scan_out;

  `include "scan_dut.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(PERIOD / 2) clk  = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain takes its own stretch of one PRBS15 sequence, so that chains
  // that are swapped or shorted together cannot return each other's bits.
  logic pattern [CHAINS][PATTERN_BITS];

  initial begin
    logic [14:0] lfsr;
    lfsr = 15'h1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PRBS_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[1], lfsr[14:1]};
      end
      for (int bit_index = 0; bit_index < RUN_BITS; bit_index++) begin
        pattern[chain][PRBS_BITS + bit_index]            = 1'b1;
        pattern[chain][PRBS_BITS + RUN_BITS + bit_index] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset and shift
  // --------------------------------------------------------------------------

  logic observed [CHAINS][SHIFTS + 1];

  initial begin
    repeat (8) @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // Sampled at each falling edge, after as many shifts as falling edges
    // since scan_en rose, then the next bit is driven.
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain_port(chain)];
        scan_in[chain_port(chain)] = shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
      end
      @(negedge clk);
    end

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  function automatic int mismatches(int chain, int delay, logic inverted);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (observed[chain][delay + bit_index] !== (pattern[chain][bit_index] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Unknown bits are found by comparison, because Icarus 13 gave 1 from
  // $isunknown for every element of this array.
  function automatic int unknowns(int chain, int delay);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (observed[chain][delay + bit_index] !== 1'b0 && observed[chain][delay + bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // A failing chain is searched for the delay and polarity at which the
  // pattern does come back, which names the fault. The loop assigns its
  // locals and has no continue, because Icarus ran a local's initializer
  // only once and a continue past the end of the loop.
  task automatic report();
    int    failed;
    int    length;
    logic  inverted;
    int    errors;
    string polarity;
    string found;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length   = chain_length(chain);
      inverted = length[0];
      errors   = mismatches(chain, length, inverted);
      polarity = inverted ? ", inverted" : "";

      if (errors == 0) begin
        $display("chain %0d clock %s length %0d: ok, %0d bits back after %0d shifts%s",
                 chain_port(chain), chain_clock(chain), length, PATTERN_BITS, length, polarity);
      end else begin
        failed++;
        found = "the pattern at no delay";
        for (int delay = MAX_LENGTH; delay >= 0; delay--) begin
          if (mismatches(chain, delay, 1'b0) == 0) begin
            found = $sformatf("the pattern after %0d shifts", delay);
          end else if (mismatches(chain, delay, 1'b1) == 0) begin
            found = $sformatf("the pattern inverted after %0d shifts", delay);
          end
        end
        $display("FAIL chain %0d clock %s length %0d: %0d of %0d bits wrong, %0d unknown, returns %s",
                 chain_port(chain), chain_clock(chain), length, errors, PATTERN_BITS,
                 unknowns(chain, length), found);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
