// Scan shift through every chain of a netlist
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP conv_tile
`endif

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  // Shift clocks at 100 MHz, the ring clock a third of a cycle behind
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5.0 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Both resets stay asserted and every other input floats: only scan_en
  // may decide the shift path
  `SCAN_TOP dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chains from the chain file, passed as plusargs
  int length[CHAINS];
  int inversions[CHAINS];
  bit on_ring[CHAINS];
  int seed;

  // Pattern of each chain: a single one, 64 zeros, then a random word 64
  // bits longer than the chain
  bit pattern[CHAINS][$];
  int mismatches[CHAINS];
  int first_one[CHAINS];
  bit finished[CHAINS];
  int chains_done = 0;

  function automatic void make_pattern(int c);
    pattern[c].delete();
    pattern[c].push_back(1'b1);
    repeat (64)
      pattern[c].push_back(1'b0);
    repeat (length[c] + 64)
      pattern[c].push_back(1'($urandom));
  endfunction

  initial begin
    string clock_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "no length for chain %0d", c);
      if (!$value$plusargs($sformatf("inversions%0d=%%d", c), inversions[c]))
        $fatal(1, "no inversion count for chain %0d", c);
      if (!$value$plusargs($sformatf("clock%0d=%%s", c), clock_name))
        $fatal(1, "no clock for chain %0d", c);
      if (clock_name == "ring_clk")
        on_ring[c] = 1'b1;
      else if (clock_name == "core_clk")
        on_ring[c] = 1'b0;
      else
        $fatal(1, "chain %0d names clock %s", c, clock_name);
      make_pattern(c);
      first_one[c] = -1;
      scan_in[c] = pattern[c][0];
    end
  end

  // Bit k of a chain's pattern enters at edge k+1, so after edge e its
  // scan_out holds bit e-length, inverted once for every inverting flop
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire clock = on_ring[c] ? ring_clk : core_clk;
    int edges = 0;

    always @(negedge clock) begin
      if (!finished[c]) begin
        logic want;
        edges++;
        if (first_one[c] < 0 && scan_out[c] === (1'b1 ^ inversions[c][0]))
          first_one[c] = edges;
        if (edges >= length[c]) begin
          want = pattern[c][edges - length[c]] ^ inversions[c][0];
          if (scan_out[c] !== want) begin
            mismatches[c]++;
            if (mismatches[c] <= 5)
              $display("chain %0d edge %0d: scan_out %b, expected %b", c, edges, scan_out[c], want);
          end
        end
        if (edges - length[c] == pattern[c].size() - 1) begin
          finished[c] = 1'b1;
          chains_done++;
        end else
          scan_in[c] <= (edges < pattern[c].size()) ? pattern[c][edges] : 1'b0;
      end
    end
  end

  // Verdict
  initial begin
    int failed;
    wait (chains_done == CHAINS);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d on %s: %0d flops, %0d inversions, %0d bits shifted, first one out at edge %0d, %0d mismatches",
               c, on_ring[c] ? "ring_clk" : "core_clk", length[c], inversions[c], pattern[c].size(), first_one[c],
               mismatches[c]);
      if (mismatches[c] != 0 || first_one[c] != length[c]) begin
        failed++;
        $display("SCAN FAIL chain %0d", c);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
