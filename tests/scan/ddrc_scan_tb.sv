`timescale 1ns/1ps
// Scan shift through every chain of the ddrc netlist at 100 MHz.
module ddrc_scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  WINDOW = 128;  // bits compared once a chain is full

  // CLOCKS
  // The lane clocks run at the same rate, each with a phase of its own.
  logic       clk_core = 1'b0;
  logic [4:0] rclk     = '0;  // l0, l1, ecc, l2, l3

  always #(PERIOD / 2) clk_core = ~clk_core;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane_clock
    initial begin
      #(1.5 * (lane + 1));
      forever #(PERIOD / 2) rclk[lane] = ~rclk[lane];
    end
  end

  // DESIGN
  // Functional inputs are left open. With scan_en high every flop takes its
  // scan input, and every clock gate is open.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ddrc dut (
    .clk_core     (clk_core),
    .rclk_l0      (rclk[0]),
    .rclk_l1      (rclk[1]),
    .rclk_ecc     (rclk[2]),
    .rclk_l2      (rclk[3]),
    .rclk_l3      (rclk[4]),
    .rst_core_n   (1'b1),
    .rst_l0_n     (1'b1),
    .rst_l1_n     (1'b1),
    .rst_ecc_n    (1'b1),
    .rst_l2_n     (1'b1),
    .rst_l3_n     (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0]),
    .scan_in_l0   (scan_in[16]),
    .scan_out_l0  (scan_out[16]),
    .scan_in_l1   (scan_in[17]),
    .scan_out_l1  (scan_out[17]),
    .scan_in_ecc  (scan_in[18]),
    .scan_out_ecc (scan_out[18]),
    .scan_in_l2   (scan_in[19]),
    .scan_out_l2  (scan_out[19]),
    .scan_in_l3   (scan_in[20]),
    .scan_out_l3  (scan_out[20])
  );

  // SHIFT
  // Each chain gets its own pseudo-random stream on the falling edge of its
  // clock. A second generator, started once the chain is full, gives the
  // bit that must leave it, inverted where the chain inverts.
  int errors [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] done = '0;

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = chain_length(chain);
    localparam bit INVERTS = chain_inverts(chain);

    wire chain_clock;
    if (chain < 16) begin : g_core
      assign chain_clock = clk_core;
    end else begin : g_lane
      assign chain_clock = rclk[chain-16];
    end

    initial begin
      logic [31:0] source;
      logic [31:0] expected;
      logic        bit_out;
      source = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      expected = source;
      errors[chain] = 0;
      checked[chain] = 0;
      for (int cycle = 0; cycle < LENGTH + WINDOW; cycle++) begin
        @(negedge chain_clock);
        if (cycle >= LENGTH) begin
          bit_out = expected[0] ^ INVERTS;
          expected = lfsr_next(expected);
          checked[chain]++;
          if (scan_out[chain] !== bit_out) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = source[0];
        source = lfsr_next(source);
      end
      done[chain] = 1'b1;
    end
  end

  // RESULT
  int longest;
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
    end
    fork
      wait (&done);
      #((longest + WINDOW + 20) * PERIOD);
    join_any
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverts %0d checked %0d errors %0d", chain, chain_length(chain),
               chain_inverts(chain), checked[chain], errors[chain]);
      failures += errors[chain];
    end
    if (&done && failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
