// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "bench.svh"

  // Read the flops back on this many consecutive cycles once every chain is full
  localparam int READS = 16;
  localparam int CYCLES = 2 * LONGEST + READS;
  localparam int REPORTS = 5;

  logic [31:0] chain_table [CHAINS];
  logic [31:0] flop_table [FLOPS];
  int chain_in [CHAINS];
  int chain_out [CHAINS];
  int chain_length [CHAINS];
  bit chain_parity [CHAINS];
  int flop_chain [FLOPS];
  int flop_position [FLOPS];
  bit flop_parity [FLOPS];
  bit stream [CHAINS][CYCLES];
  int output_errors [CHAINS];
  int state_errors [CHAINS];
  int reported [CHAINS];
  int output_checks;
  int state_checks;

  // Compare every scan_out with the bit that entered its chain
  task automatic check_outputs(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= chain_length[chain]) begin
        bit expected;
        expected = stream[chain][edges - chain_length[chain]] ^ chain_parity[chain];
        output_checks++;
        if (scan_out[chain_out[chain]] !== expected) begin
          output_errors[chain]++;
          if (reported[chain] < REPORTS) begin
            $display("scan_shift: MISMATCH output chain %0d scan_out[%0d] cycle %0d read %b expected %b",
                     chain, chain_out[chain], edges, scan_out[chain_out[chain]], expected);
            reported[chain]++;
          end
        end
      end
    end
  endtask

  // Compare every flop with the map's position and inversion
  task automatic check_states(input int edges);
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain;
      bit expected;
      chain = flop_chain[flop];
      expected = stream[chain][edges - 1 - flop_position[flop]] ^ flop_parity[flop];
      state_checks++;
      if (state[flop] !== expected) begin
        state_errors[chain]++;
        if (reported[chain] < REPORTS) begin
          $display("scan_shift: MISMATCH flop %0d chain %0d position %0d cycle %0d read %b expected %b",
                   flop, chain, flop_position[flop], edges, state[flop], expected);
          reported[chain]++;
        end
      end
    end
  endtask

  initial begin
    int seed;
    int failed;

    scan_clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // load the chain and flop tables
    $readmemh("chains.mem", chain_table);
    $readmemh("flops.mem", flop_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_in[chain] = int'(chain_table[chain][31:24]);
      chain_out[chain] = int'(chain_table[chain][23:16]);
      chain_length[chain] = int'(chain_table[chain][15:1]);
      chain_parity[chain] = chain_table[chain][0];
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      flop_chain[flop] = int'(flop_table[flop][31:17]);
      flop_position[flop] = int'(flop_table[flop][16:1]);
      flop_parity[flop] = flop_table[flop][0];
    end

    // draw one random stream a chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        stream[chain][cycle] = 1'($urandom_range(1, 0));
    $display("scan_shift: %0d chains, %0d flops, longest chain %0d, %0d shift cycles, seed %0d",
             CHAINS, FLOPS, LONGEST, CYCLES, seed);

    // Shift at 5 ns. Inputs change and outputs are sampled in the middle of
    // the low phase.
    for (int edges = 0; edges <= CYCLES; edges++) begin
      if (edges == LONGEST)
        $display("scan_shift: chains full after %0d cycles, reading %0d flops back", edges, FLOPS);
      check_outputs(edges);
      if (edges >= LONGEST && edges < LONGEST + READS)
        check_states(edges);
      if (edges == CYCLES)
        break;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain_in[chain]] = stream[chain][edges];
      #1.25 scan_clk = 1'b1;
      #2.5 scan_clk = 1'b0;
      #1.25;
      if (edges > 0 && edges % 500 == 0)
        $display("scan_shift: %0d of %0d cycles", edges, CYCLES);
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_errors[chain] > 0 || state_errors[chain] > 0) begin
        failed++;
        $display("scan_shift: chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops) FAIL, %0d output and %0d flop mismatches",
                 chain, chain_in[chain], chain_out[chain], chain_length[chain],
                 output_errors[chain], state_errors[chain]);
      end
    end
    if (failed == 0 && output_checks > 0 && state_checks == READS * FLOPS) begin
      $display("scan_shift: PASS %0d chains, %0d flops, %0d output and %0d flop comparisons",
               CHAINS, FLOPS, output_checks, state_checks);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains, %0d output and %0d flop comparisons",
               failed, CHAINS, output_checks, state_checks);
    end
    $finish;
  end

endmodule
