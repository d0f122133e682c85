// Unknown control outputs of the cluster and of each tile, sampled every
// cycle once reset has acted. Runs beside the cluster testbench as a second
// top and watches its ports.
`timescale 1ns/1ps

module xcheck_monitor;

  // Edges after a reset pin is first seen low before the domain's outputs
  // are judged: two synchronizer flops, the reset flop and the row or ring
  // hops to the farthest tile, with margin
  localparam int CORE_SETTLE = 16;
  localparam int RING_SETTLE = 16;

  wire core_clk = conv_cluster_tb.core_clk;
  wire ring_clk = conv_cluster_tb.ring_clk;
  wire core_rst_n = conv_cluster_tb.core_rst_n;
  wire ring_rst_n = conv_cluster_tb.ring_rst_n;

  // Control outputs by clock
  wire [7:0] tile_ld_credit = {
    conv_cluster_tb.dut.u_tile7.ld_credit, conv_cluster_tb.dut.u_tile6.ld_credit,
    conv_cluster_tb.dut.u_tile5.ld_credit, conv_cluster_tb.dut.u_tile4.ld_credit,
    conv_cluster_tb.dut.u_tile3.ld_credit, conv_cluster_tb.dut.u_tile2.ld_credit,
    conv_cluster_tb.dut.u_tile1.ld_credit, conv_cluster_tb.dut.u_tile0.ld_credit};
  wire [7:0] tile_res_valid = {
    conv_cluster_tb.dut.u_tile7.res_valid, conv_cluster_tb.dut.u_tile6.res_valid,
    conv_cluster_tb.dut.u_tile5.res_valid, conv_cluster_tb.dut.u_tile4.res_valid,
    conv_cluster_tb.dut.u_tile3.res_valid, conv_cluster_tb.dut.u_tile2.res_valid,
    conv_cluster_tb.dut.u_tile1.res_valid, conv_cluster_tb.dut.u_tile0.res_valid};
  wire [7:0] tile_res_last = {
    conv_cluster_tb.dut.u_tile7.res_last, conv_cluster_tb.dut.u_tile6.res_last,
    conv_cluster_tb.dut.u_tile5.res_last, conv_cluster_tb.dut.u_tile4.res_last,
    conv_cluster_tb.dut.u_tile3.res_last, conv_cluster_tb.dut.u_tile2.res_last,
    conv_cluster_tb.dut.u_tile1.res_last, conv_cluster_tb.dut.u_tile0.res_last};
  wire [7:0] tile_ring_out_valid = {
    conv_cluster_tb.dut.u_tile7.ring_out_valid, conv_cluster_tb.dut.u_tile6.ring_out_valid,
    conv_cluster_tb.dut.u_tile5.ring_out_valid, conv_cluster_tb.dut.u_tile4.ring_out_valid,
    conv_cluster_tb.dut.u_tile3.ring_out_valid, conv_cluster_tb.dut.u_tile2.ring_out_valid,
    conv_cluster_tb.dut.u_tile1.ring_out_valid, conv_cluster_tb.dut.u_tile0.ring_out_valid};

  typedef struct {
    string name;
    logic [7:0] value;
  } probe_t;

  function automatic void core_probes(ref probe_t probes[$]);
    probes = '{
      '{"ld_ready", 8'(conv_cluster_tb.ld_ready)},
      '{"res_valid", 8'(conv_cluster_tb.res_valid)},
      '{"res_last", 8'(conv_cluster_tb.res_last)},
      '{"res_tile", 8'(conv_cluster_tb.res_tile)},
      '{"tile ld_credit", tile_ld_credit},
      '{"tile res_valid", tile_res_valid},
      '{"tile res_last", tile_res_last}};
  endfunction

  function automatic void ring_probes(ref probe_t probes[$]);
    probes = '{
      '{"ring_out_valid", 8'(conv_cluster_tb.ring_out_valid)},
      '{"tile ring_out_valid", tile_ring_out_valid}};
  endfunction

  // With +xcheck_tiles_only the cluster's own ports are left out, for runs
  // that judge the tile netlist inside the cluster RTL
  bit tiles_only;

  initial
    tiles_only = $test$plusargs("xcheck_tiles_only");

  // Judging starts a fixed number of edges after each reset pin is first
  // seen low, and stays on through later resets
  int core_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  longint core_checked = 0;
  longint ring_checked = 0;
  int errors = 0;
  longint first_core_cycle = -1;
  longint first_traffic = -1;
  longint first_result = -1;
  longint first_ring = -1;

  // Unknown samples and the first of them, by output
  longint unknown_count[string];
  real unknown_first_ns[string];
  logic [7:0] unknown_first_value[string];

  function automatic void judge(probe_t probes[$]);
    foreach (probes[i]) begin
      if (tiles_only && probes[i].name.substr(0, 4) != "tile ")
        continue;
      if ($isunknown(probes[i].value)) begin
        errors++;
        if (!unknown_count.exists(probes[i].name)) begin
          unknown_count[probes[i].name] = 0;
          unknown_first_ns[probes[i].name] = $realtime;
          unknown_first_value[probes[i].name] = probes[i].value;
        end
        unknown_count[probes[i].name]++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    probe_t probes[$];
    if (core_rst_n === 1'b0 && !core_judged) begin
      core_edges_in_reset++;
      if (core_edges_in_reset >= CORE_SETTLE)
        core_judged = 1'b1;
    end
    if (core_judged) begin
      core_probes(probes);
      judge(probes);
      core_checked++;
      if (first_traffic < 0 && conv_cluster_tb.ld_valid === 1'b1 && conv_cluster_tb.ld_ready === 1'b1)
        first_traffic = core_checked;
      if (first_result < 0 && conv_cluster_tb.res_valid === 1'b1)
        first_result = core_checked;
    end
  end

  always @(negedge ring_clk) begin
    probe_t probes[$];
    if (ring_rst_n === 1'b0 && !ring_judged) begin
      ring_edges_in_reset++;
      if (ring_edges_in_reset >= RING_SETTLE)
        ring_judged = 1'b1;
    end
    if (ring_judged) begin
      ring_probes(probes);
      judge(probes);
      ring_checked++;
      if (first_ring < 0 && conv_cluster_tb.ring_out_valid === 1'b1)
        first_ring = ring_checked;
    end
  end

  final begin
    $display("xcheck: %0d core and %0d ring cycles judged; first load beat at core sample %0d, first result at %0d, first ring answer at ring sample %0d",
             core_checked, ring_checked, first_traffic, first_result, first_ring);
    foreach (unknown_count[name])
      $display("XCHECK %s unknown in %0d samples, first at %0.3f ns as %b", name, unknown_count[name],
               unknown_first_ns[name], unknown_first_value[name]);
    if (core_checked == 0 || ring_checked == 0)
      errors++;
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", errors);
      $error("unknown control outputs");
    end
  end

endmodule
