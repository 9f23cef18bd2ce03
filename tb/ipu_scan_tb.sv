// ==========================================================================
// ipu_scan_tb.sv : shift test of every scan chain
// ==========================================================================

`timescale 1ns / 1ps

module ipu_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [255:0] lk_flit = '0;
  logic [15:0]  lk_sb = '0;
  logic         lk_valid = 1'b0;
  logic [3:0]   lk_credit;
  logic [255:0] xb_flit;
  logic [15:0]  xb_sb;
  logic         xb_valid;
  logic [3:0]   xb_req;
  logic [31:0]  xb_req_route;
  logic [3:0]   xb_req_tail;
  logic [3:0]   xb_grant = '0;
  logic [255:0] cg_data = '0;
  logic [2:0]   cg_slot = '0;
  logic         cg_valid = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ipu dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Every chain gets the same sequence: a flush of zeros, a flush of ones,
  // then pseudo-random bits from a 31-bit LFSR of its own seed. A last flush
  // of zeros pushes the random bits out. Bit c of a chain's row is the value
  // on its scan_in before rising edge c.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST    = longest_chain();
  localparam int FLUSH      = LONGEST + 8;
  localparam int RANDOM     = 2 * LONGEST;
  localparam int CYCLES     = 2 * FLUSH + RANDOM + LONGEST + 8;

  bit        pattern [CHAIN_COUNT][CYCLES];
  bit [30:0] lfsr [CHAIN_COUNT];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0777_1111;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < FLUSH) begin
          pattern[chain][cycle] = 1'b0;
        end else if (cycle < 2 * FLUSH) begin
          pattern[chain][cycle] = 1'b1;
        end else if (cycle < 2 * FLUSH + RANDOM) begin
          pattern[chain][cycle] = lfsr[chain][30];
          lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        end else begin
          pattern[chain][cycle] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Before rising edge c a chain of length L shows the bit that entered
  // before edge c - L, inverted when its links invert an odd number of times.
  int errors [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int ones [CHAIN_COUNT];

  initial begin
    int total_errors = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      ones[chain] = 0;
      $display("ipu_scan_tb: chain %0d, %0d flops, inverts %0d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          automatic logic expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] === 1'b1) ones[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("ipu_scan_tb: chain %0d, cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("ipu_scan_tb: chain %0d, %0d bits compared, %0d ones, %0d mismatches", chain, checked[chain], ones[chain],
               errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] < 2 * FLUSH + RANDOM - LONGEST) begin
        $display("ipu_scan_tb: chain %0d compared too few bits", chain);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("ipu_scan_tb: PASS, %0d chains, %0d shift cycles", CHAIN_COUNT, CYCLES);
    end else begin
      $display("ipu_scan_tb: FAIL, %0d mismatches", total_errors);
    end
    $finish;
  end

endmodule
