`timescale 1ns/1ps

module scan_shift_tb;
  `include "lsu_ports.svh"
  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int EXTRA_SHIFTS = 300;         // shifts checked beyond each chain's length
  localparam realtime HALF_PERIOD = 20.0;    // 25 MHz shift

  lsu dut (.*);

  // PATTERN
  // A bit stream of its own for every chain makes chains that trade ports or flops fail.
  function automatic logic pattern_bit(int chain, int shift);
    logic [31:0] x;
    x = shift * 32'h9e37_79b1 ^ (chain + 1) * 32'h85eb_ca6b;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // CLOCKS
  // Each domain skips edges on its own schedule, so a flop clocked from the wrong domain breaks its chain.
  int cycle = 0;
  int core_edges = 0;
  int fabric_edges = 0;

  function automatic bit core_pulse(int n);
    return n % 7 != 3;
  endfunction

  function automatic bit fabric_pulse(int n);
    return n % 5 != 1;
  endfunction

  function automatic int edges_of(int chain);
    return chain == FABRIC_CHAIN ? fabric_edges : core_edges;
  endfunction

  // SHIFT AND COMPARE
  int errors = 0;
  int compared [CHAINS];
  int wrong_outputs [CHAINS];
  int wrong_heads [CHAINS];
  int needed;

  task automatic report(int chain, string text);
    if (wrong_outputs[chain] + wrong_heads[chain] <= 3)
      $display("chain %0d: %s", chain, text);
  endtask

  task automatic compare(int chain);
    int edges;
    int length;
    logic expected;
    edges = edges_of(chain);
    length = CHAIN_LENGTH[chain];
    if (edges >= 1 && chain_head[chain] !== pattern_bit(chain, edges - 1)) begin
      wrong_heads[chain]++;
      report(chain, $sformatf("first flop holds %b after %0d shifts, expected %b", chain_head[chain], edges,
                              pattern_bit(chain, edges - 1)));
    end
    if (edges >= length) begin
      expected = pattern_bit(chain, edges - length);
      if (scan_out[chain] !== expected || chain_tail[chain] !== expected) begin
        wrong_outputs[chain]++;
        report(chain, $sformatf("scan_out %b and last flop %b after %0d shifts, expected bit %0d of the pattern (%b)",
                                scan_out[chain], chain_tail[chain], edges, edges - length, expected));
      end
      compared[chain]++;
    end
  endtask

  task automatic present();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, edges_of(chain));
  endtask

  initial begin
    needed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong_outputs[chain] = 0;
      wrong_heads[chain] = 0;
      if (CHAIN_LENGTH[chain] + EXTRA_SHIFTS > needed)
        needed = CHAIN_LENGTH[chain] + EXTRA_SHIFTS;
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
    present();
    #(HALF_PERIOD);

    while (core_edges < needed || fabric_edges < CHAIN_LENGTH[FABRIC_CHAIN] + EXTRA_SHIFTS) begin
      clk_core = core_pulse(cycle);
      clk_fabric = fabric_pulse(cycle);
      #(HALF_PERIOD);
      if (clk_core)
        core_edges++;
      if (clk_fabric)
        fabric_edges++;
      clk_core = 1'b0;
      clk_fabric = 1'b0;
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        compare(chain);
      present();
      cycle++;
      #(HALF_PERIOD / 2);
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d outputs compared, %0d wrong, first flop wrong %0d times", chain,
               CHAIN_LENGTH[chain], compared[chain], wrong_outputs[chain], wrong_heads[chain]);
      errors += wrong_outputs[chain] + wrong_heads[chain];
      if (compared[chain] < EXTRA_SHIFTS)
        errors++;
    end
    if (errors == 0) begin
      $display("scan shift: PASS, %0d chains, %0d core and %0d fabric shifts", CHAINS, core_edges, fabric_edges);
      $finish;
    end
    $display("scan shift: FAIL, %0d mismatches", errors);
    $fatal(1, "scan shift failed");
  end
endmodule
