// Memory BIST of every tile SRAM, started and read back over the ring
`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int TILES = 8;
  localparam int LANES = 8;
  localparam int SRAMS = LANES + 4;
  localparam real CORE_PERIOD_NS = 0.937;
  localparam real RING_PERIOD_NS = 10.0;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BIST_FAIL = 8'h02;

  // March C- on 256 words: five elements write and five read every word
  localparam int MARCH_WRITES = 5 * 256;
  localparam int MARCH_READS = 5 * 256;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire ld_ready;
  wire res_valid;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PERIOD_NS / 3.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  conv_cluster dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .ld_valid(1'b0),
    .ld_ready(ld_ready),
    .ld_kind(2'd0),
    .ld_tile_mask(8'h00),
    .ld_addr(8'h00),
    .ld_lane_mask(8'h00),
    .ld_data(256'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(),
    .res_last(),
    .res_tile(),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out()
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string sram_name(int index);
    if (index < LANES)
      return $sformatf("activation bank %0d", index);
    if (index < LANES + 2)
      return $sformatf("weight bank %0d", index - LANES);
    return $sformatf("psum bank %0d", index - LANES - 2);
  endfunction

  // Ring
  // Bytes go out and are taken in on the falling ring edge, half a cycle
  // away from the nodes' own edge
  logic [7:0] received[$];

  always @(negedge ring_clk)
    if (ring_out_valid === 1'b1)
      received.push_back(ring_out_data);
    else if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1)
      fail("ring_out_valid is unknown");

  task automatic ring_request(input int hop, input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [1:0] status, output logic [31:0] value);
    logic [7:0] packet[6];
    int waited;
    packet = '{{1'b0, write, 2'b00, 4'(hop)}, addr, data[7:0], data[15:8], data[23:16], data[31:24]};
    received.delete();
    foreach (packet[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (received.size() < 6 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    status = 2'bxx;
    value = 'x;
    if (received.size() != 6) begin
      fail($sformatf("hop %0d address 0x%02h: %0d answer bytes", hop, addr, received.size()));
      return;
    end
    if (received[0][7:6] !== {1'b1, write} || received[1] !== addr)
      fail($sformatf("hop %0d address 0x%02h: answer header %h address %h", hop, addr, received[0], received[1]));
    status = received[0][5:4];
    value = {received[5], received[4], received[3], received[2]};
  endtask

  task automatic tile_access(input int tile, input bit write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] value);
    logic [1:0] status;
    ring_request(tile + 1, write, addr, data, status, value);
    if (status !== 2'd0)
      fail($sformatf("tile %0d %s 0x%02h answered status %b", tile, write ? "write" : "read", addr, status));
  endtask

  // SRAM activity
  // Every macro must take exactly the writes and reads of the March test
  longint writes[TILES][SRAMS];
  longint reads[TILES][SRAMS];

`define SRAM_PROBE(TILE, INDEX, PATH) \
  always @(posedge dut.TILE.PATH.clk) \
    if (dut.TILE.PATH.ce_in === 1'b1) begin \
      if (dut.TILE.PATH.we_in === 1'b1) writes[TILE_NUMBER_``TILE][INDEX]++; \
      else reads[TILE_NUMBER_``TILE][INDEX]++; \
    end

`define TILE_PROBES(TILE) \
  `SRAM_PROBE(TILE, 0, \gen_lane[0].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 1, \gen_lane[1].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 2, \gen_lane[2].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 3, \gen_lane[3].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 4, \gen_lane[4].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 5, \gen_lane[5].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 6, \gen_lane[6].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 7, \gen_lane[7].u_act_sram.u_macro ) \
  `SRAM_PROBE(TILE, 8, \u_wt_sram0.u_macro ) \
  `SRAM_PROBE(TILE, 9, \u_wt_sram1.u_macro ) \
  `SRAM_PROBE(TILE, 10, \u_ps_sram0.u_macro ) \
  `SRAM_PROBE(TILE, 11, \u_ps_sram1.u_macro )

  localparam int TILE_NUMBER_u_tile0 = 0;
  localparam int TILE_NUMBER_u_tile1 = 1;
  localparam int TILE_NUMBER_u_tile2 = 2;
  localparam int TILE_NUMBER_u_tile3 = 3;
  localparam int TILE_NUMBER_u_tile4 = 4;
  localparam int TILE_NUMBER_u_tile5 = 5;
  localparam int TILE_NUMBER_u_tile6 = 6;
  localparam int TILE_NUMBER_u_tile7 = 7;

  `TILE_PROBES(u_tile0)
  `TILE_PROBES(u_tile1)
  `TILE_PROBES(u_tile2)
  `TILE_PROBES(u_tile3)
  `TILE_PROBES(u_tile4)
  `TILE_PROBES(u_tile5)
  `TILE_PROBES(u_tile6)
  `TILE_PROBES(u_tile7)

  // Run
  initial begin : watchdog
    #60000;
    fail("watchdog: the run is still going after 60 us");
    $display("BIST FAIL");
    $finish;
  end

  initial begin : run
    logic [31:0] value;
    logic [31:0] tile_status;
    bit done;
    int failing;
    int passed;

    // Both resets, then the load port must open
    repeat (40) @(posedge core_clk);
    repeat (20) @(posedge ring_clk);
    #(CORE_PERIOD_NS / 3.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      wait (ld_ready === 1'b1);
      #5000;
    join_any
    disable fork;
    if (ld_ready !== 1'b1)
      fail("ld_ready never rose after reset");
    repeat (20) @(posedge core_clk);
    repeat (20) @(posedge ring_clk);

    for (int t = 0; t < TILES; t++) begin
      tile_access(t, 1'b0, REG_STATUS, 32'h0, value);
      if (value !== 32'h10)
        fail($sformatf("tile %0d STATUS 0x%08h before BIST, 0x00000010 expected", t, value));
    end

    for (int t = 0; t < TILES; t++)
      tile_access(t, 1'b1, REG_CTRL, 32'h2, value);

    passed = 0;
    for (int t = 0; t < TILES; t++) begin
      done = 1'b0;
      for (int n = 0; n < 20 && !done; n++) begin
        tile_access(t, 1'b0, REG_STATUS, 32'h0, value);
        done = (value[2] === 1'b1);
      end
      if (!done) begin
        fail($sformatf("tile %0d: BIST never finished, STATUS 0x%08h", t, value));
        continue;
      end
      tile_status = value;
      if (tile_status[3:1] !== 3'b010)
        fail($sformatf("tile %0d: STATUS 0x%08h after BIST", t, tile_status));
      tile_access(t, 1'b0, REG_BIST_FAIL, 32'h0, value);
      failing = 0;
      for (int s = 0; s < SRAMS; s++)
        if (value[s] !== 1'b0) begin
          failing++;
          $display("BIST FAIL tile %0d %s", t, sram_name(s));
        end
      if (value[31:SRAMS] !== '0)
        fail($sformatf("tile %0d: BIST_FAIL 0x%08h names SRAMs that do not exist", t, value));
      if (failing != 0)
        fail($sformatf("tile %0d: BIST_FAIL 0x%08h", t, value));
      passed += SRAMS - failing;
      $display("tile %0d: STATUS 0x%02h, BIST_FAIL 0x%03h", t, tile_status[7:0], value[SRAMS-1:0]);
    end

    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < SRAMS; s++)
        if (writes[t][s] != MARCH_WRITES || reads[t][s] != MARCH_READS)
          fail($sformatf("tile %0d %s took %0d writes and %0d reads, %0d and %0d expected", t, sram_name(s),
                         writes[t][s], reads[t][s], MARCH_WRITES, MARCH_READS));

    $display("%0d of %0d SRAMs passed BIST, %0d errors, %0.1f ns", passed, TILES * SRAMS, errors, $realtime);
    if (errors == 0 && passed == TILES * SRAMS) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL");
      $error("memory BIST failed");
    end
    $finish;
  end

endmodule
