// Self-checking testbench of the convolution cluster
`timescale 1ns/1ps

module conv_cluster_tb;
  import conv_model::*;

  // Cluster ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ld_valid = 1'b0;
  wire ld_ready;
  logic [1:0] ld_kind = '0;
  logic [7:0] ld_tile_mask = '0;
  logic [7:0] ld_addr = '0;
  logic [7:0] ld_lane_mask = '0;
  logic [255:0] ld_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [255:0] res_data;
  wire res_last;
  wire [2:0] res_tile;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  conv_cluster dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_kind(ld_kind),
    .ld_tile_mask(ld_tile_mask),
    .ld_addr(ld_addr),
    .ld_lane_mask(ld_lane_mask),
    .ld_data(ld_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_tile(res_tile),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period_ns;
  real ring_period_ns;
  real watchdog_ns;

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Failures
  // tb/tile_busy_check.sv, bound into the RTL tiles by the project's own
  // bench targets, reports through fail() as well
  int errors = 0;
  longint checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check_equal(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: got 0x%08h, expected 0x%08h", what, got, want));
  endfunction

  task automatic finish_run();
    if (checks == 0)
      fail("the run checked nothing");
    $display("%0d checks, %0d errors, %0d core cycles, %0.1f ns", checks, errors, cycle, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Timing randomness
  // Kept apart from the data generator, so that a design's timing never
  // changes the data of later jobs.
  longint unsigned timing_state = 64'h0123_4567_89AB_CDEF;

  function automatic int trand(int low, int high);
    longint unsigned x;
    x = timing_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    timing_state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return low + int'(x[63:32] % 32'(high - low + 1));
  endfunction

  function automatic real phase_ns(real period);
    return period * real'(trand(50, 950)) / 1000.0;
  endfunction

  // Core reset watch
  // Edges are counted from the first edge that sees the pin low, and from the
  // first that sees it high again. From the fourth edge after the pin falls
  // until the sixteenth after it rises, no handshake may be offered; at that
  // fourth edge every expectation of the bench is dropped, since the domain
  // is in reset by then.
  int core_since_fall = 1000000;
  int core_since_rise = 1000000;
  bit core_pin_before = 1'b1;
  int core_resets = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_since_fall = core_pin_before ? 1 : core_since_fall + 1;
      core_since_rise = 1000000;
    end else begin
      core_since_rise = core_pin_before ? core_since_rise + 1 : 1;
      if (core_since_fall < 1000000)
        core_since_fall++;
    end
    core_pin_before = (core_rst_n !== 1'b0);

    if (core_since_fall == 4)
      core_resets++;

    if (core_since_fall >= 4 && core_since_rise <= 16) begin
      checks++;
      if (ld_ready !== 1'b0)
        fail($sformatf("ld_ready is %b %0d edges after core_rst_n fell, %0d after it rose", ld_ready,
                       core_since_fall, core_since_rise));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b %0d edges after core_rst_n fell, %0d after it rose", res_valid,
                       core_since_fall, core_since_rise));
    end
  end

  // Load stream
  typedef struct packed {
    logic [7:0] tiles;
    beat_t beat;
  } load_t;

  load_t load_queue[$];
  int load_gap_pct = 0;
  int load_epoch = 0;
  int driven_epoch = 0;
  longint loads_taken = 0;
  longint act_beats_taken[TILES];
  longint act_first_cycle[TILES];
  longint act_last_cycle[TILES];
  bit first_access_check = 1'b0;
  longint first_access_cycle = -1;

  function automatic void flush_loads();
    load_queue.delete();
    load_epoch++;
  endfunction

  always @(posedge core_clk) begin
    if (ld_ready !== 1'b0 && ld_ready !== 1'b1 && core_since_fall >= 4)
      fail("ld_ready is unknown");
    if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
      loads_taken++;
      if (first_access_check) begin
        first_access_check = 1'b0;
        first_access_cycle = cycle;
      end
      if (ld_kind == KIND_ACT)
        for (int t = 0; t < TILES; t++)
          if (ld_tile_mask[t]) begin
            if (act_beats_taken[t] == 0)
              act_first_cycle[t] = cycle;
            act_beats_taken[t]++;
            act_last_cycle[t] = cycle;
          end
      if (driven_epoch == load_epoch && load_queue.size() > 0)
        void'(load_queue.pop_front());
    end

    // The first edge with ld_ready high after a core reset must take the
    // beat that waits for it
    if (first_access_check && ld_ready === 1'b1 && ld_valid !== 1'b1)
      fail("no beat was offered at the first ld_ready after reset");

    if (driven_epoch != load_epoch) begin
      driven_epoch = load_epoch;
      ld_valid <= 1'b0;
    end else if (ld_valid !== 1'b1 || ld_ready === 1'b1) begin
      if (load_queue.size() > 0 && trand(0, 99) >= load_gap_pct) begin
        ld_valid <= 1'b1;
        ld_tile_mask <= load_queue[0].tiles;
        ld_kind <= load_queue[0].beat.kind;
        ld_addr <= load_queue[0].beat.addr;
        ld_lane_mask <= load_queue[0].beat.lanes;
        ld_data <= load_queue[0].beat.data;
      end else begin
        ld_valid <= 1'b0;
      end
    end
  end

  // Result stream
  result_t expected[TILES][$];
  longint group_done[TILES][$];
  longint group_loads[TILES][$];
  real group_time[TILES][$];
  longint beats_seen[TILES];
  longint results_taken = 0;
  int ready_pct = 100;
  int ready_every = 0;
  bit ready_low = 1'b0;
  bit result_checks = 1'b0;

  // Merge rounds. Under back-pressure every tile with a beat waiting gets
  // one beat per round, so between two beats of a tile each other waiting
  // tile must send one. A tile counts as waiting while more of its beats are
  // still to come than the merge and egress queues can hold.
  localparam int ROUND_MARGIN = 32;
  bit round_checks = 1'b0;
  longint round_compared = 0;
  logic [TILES-1:0] round_between[TILES];
  logic [TILES-1:0] round_waiting[TILES];

  function automatic logic [TILES-1:0] waiting_tiles();
    logic [TILES-1:0] waiting;
    for (int u = 0; u < TILES; u++)
      waiting[u] = (expected[u].size() >= ROUND_MARGIN);
    return waiting;
  endfunction

  function automatic void start_round_checks();
    round_checks = 1'b1;
    round_compared = 0;
    for (int t = 0; t < TILES; t++) begin
      round_between[t] = '0;
      round_waiting[t] = '0;
    end
  endfunction

  function automatic void check_round(int t, logic [TILES-1:0] waiting);
    logic [TILES-1:0] others;
    logic [TILES-1:0] missed;
    others = waiting & round_waiting[t];
    others[t] = 1'b0;
    missed = others & ~round_between[t];
    checks++;
    if (others != '0)
      round_compared++;
    if (missed != '0)
      fail($sformatf("tile %0d sent two beats in a row while tiles %b waited", t, missed));
    round_between[t] = '0;
    round_waiting[t] = waiting;
    for (int u = 0; u < TILES; u++)
      if (u != t)
        round_between[u][t] = 1'b1;
  endfunction

  function automatic void take_result();
    int t;
    result_t want;
    checks++;
    results_taken++;
    if ($isunknown(res_tile)) begin
      fail("res_tile is unknown");
      return;
    end
    t = res_tile;
    beats_seen[t]++;
    if (round_checks)
      check_round(t, waiting_tiles());
    if (expected[t].size() == 0) begin
      fail($sformatf("tile %0d sent a result beat that was not expected: last %b data %h", t, res_last, res_data));
      return;
    end
    want = expected[t].pop_front();
    if (res_data !== want.data || res_last !== want.last)
      fail($sformatf("tile %0d result beat %0d:\n  seen     last %b data %h\n  expected last %b data %h",
                     t, beats_seen[t] - 1, res_last, res_data, want.last, want.data));
    if (want.last) begin
      group_done[t].push_back(cycle);
      group_loads[t].push_back(loads_taken);
      group_time[t].push_back($realtime);
    end
  endfunction

  // Expectations end with the core reset
  int results_reset_seen = 0;

  always @(posedge core_clk) begin
    if (results_reset_seen != core_resets) begin
      results_reset_seen = core_resets;
      for (int t = 0; t < TILES; t++)
        expected[t].delete();
      flush_loads();
    end
    if (result_checks && core_since_fall >= 4) begin
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid is unknown");
      else if (res_valid === 1'b1 && res_ready === 1'b1)
        take_result();
    end
    if (ready_every > 0)
      res_ready <= !ready_low && (cycle % ready_every == 0);
    else
      res_ready <= !ready_low && (trand(0, 99) < ready_pct);
  end

  function automatic int pending_results();
    int total;
    total = 0;
    for (int t = 0; t < TILES; t++)
      total += expected[t].size();
    return total;
  endfunction

  // Configuration ring
  typedef struct {
    logic [7:0] header;
    logic [7:0] addr;
    logic [31:0] data;
    int latency;
  } ring_packet_t;

  logic [7:0] ring_tx[$];
  logic [7:0] ring_rx[$];
  ring_packet_t ring_packets[$];
  longint ring_last_byte = 0;
  longint ring_rx_start = 0;
  bit ring_busy = 1'b0;
  int ring_since_fall = 1000000;
  bit ring_pin_before = 1'b1;
  int ring_resets = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;

    if (ring_rst_n === 1'b0) begin
      ring_since_fall = ring_pin_before ? 1 : ring_since_fall + 1;
      if (ring_pin_before)
        ring_resets++;
    end else if (ring_since_fall < 1000000) begin
      ring_since_fall++;
    end
    ring_pin_before = (ring_rst_n !== 1'b0);

    // Receive
    if (ring_since_fall >= 4) begin
      if (ring_rst_n === 1'b0) begin
        checks++;
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b %0d ring cycles into a ring reset", ring_out_valid, ring_since_fall));
        ring_rx.delete();
      end else if (ring_out_valid === 1'b1) begin
        if (ring_rx.size() == 0)
          ring_rx_start = ring_cycle;
        ring_rx.push_back(ring_out_data);
        if (ring_rx.size() == 6) begin
          ring_packet_t packet;
          packet.header = ring_rx[0];
          packet.addr = ring_rx[1];
          packet.data = {ring_rx[5], ring_rx[4], ring_rx[3], ring_rx[2]};
          packet.latency = int'(ring_rx_start - ring_last_byte);
          if (!ring_busy)
            fail($sformatf("a ring packet came back with none outstanding: %h %h %h", packet.header,
                           packet.addr, packet.data));
          ring_packets.push_back(packet);
          ring_rx.delete();
        end
      end else if (ring_out_valid === 1'b0) begin
        if (ring_rx.size() != 0) begin
          fail($sformatf("ring packet of %0d bytes, six expected", ring_rx.size()));
          ring_rx.delete();
        end
      end else begin
        fail("ring_out_valid is unknown");
      end
    end

    // Send
    if (ring_rst_n === 1'b0)
      ring_tx.delete();
    if (ring_tx.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx.pop_front();
      if (ring_tx.size() == 0)
        ring_last_byte = ring_cycle + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

  // One packet out and its answer back. A packet passes the cluster node in
  // one ring cycle and each tile in three, 25 in all. A tile answers within
  // 24 ring cycles of the request's last byte, so the answer's first byte
  // must be seen within 49 cycles of the request's last byte. lost is set
  // when a ring reset came in between.
  localparam int RING_PASS_CYCLES = 1 + 8 * 3;
  localparam int RING_LATENCY_LIMIT = RING_PASS_CYCLES + 24;
  // The cluster's node starts its answer two cycles after the request's last
  // byte, one more than a packet that passes through it
  localparam int CLUSTER_LATENCY_LIMIT = RING_PASS_CYCLES + 1;

  task automatic ring_transfer(input logic [7:0] header, input logic [7:0] addr, input logic [31:0] data,
                               output ring_packet_t answer, output bit lost);
    int resets_before;
    longint deadline;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    lost = 1'b0;
    if (ring_packets.size() != 0) begin
      fail("stray ring packets before a request");
      ring_packets.delete();
    end
    resets_before = ring_resets;
    ring_tx.push_back(header);
    ring_tx.push_back(addr);
    ring_tx.push_back(data[7:0]);
    ring_tx.push_back(data[15:8]);
    ring_tx.push_back(data[23:16]);
    ring_tx.push_back(data[31:24]);
    deadline = ring_cycle + 8 + RING_LATENCY_LIMIT + 8;
    while (ring_packets.size() == 0) begin
      @(posedge ring_clk);
      if (ring_resets != resets_before) begin
        lost = 1'b1;
        break;
      end
      if (ring_cycle > deadline) begin
        fail($sformatf("no answer to ring request %h %h %h", header, addr, data));
        lost = 1'b1;
        break;
      end
    end
    if (!lost) begin
      answer = ring_packets.pop_front();
      checks++;
      if (answer.latency > RING_LATENCY_LIMIT)
        fail($sformatf("ring answer came %0d ring cycles after the request, limit %0d", answer.latency,
                       RING_LATENCY_LIMIT));
      if (header[3:0] == 4'd0 && answer.latency > CLUSTER_LATENCY_LIMIT)
        fail($sformatf("the cluster node answered %0d ring cycles after the request, limit %0d", answer.latency,
                       CLUSTER_LATENCY_LIMIT));
    end else begin
      wait (ring_rst_n === 1'b1);
      ring_packets.delete();
    end
    ring_busy = 1'b0;
  endtask

  // A request that must be answered by its node with the given status
  task automatic ring_expect(input int hop, input bit write, input logic [7:0] addr, input logic [31:0] data,
                             input logic [1:0] status, output logic [31:0] value);
    ring_packet_t answer;
    bit lost;
    ring_transfer({1'b0, write, 2'b00, 4'(hop)}, addr, data, answer, lost);
    value = 'x;
    if (lost) begin
      fail($sformatf("ring request to hop %0d address 0x%02h was lost", hop, addr));
      return;
    end
    value = answer.data;
    check_equal($sformatf("answer header, hop %0d address 0x%02h", hop, addr), 32'(answer.header[7:4]),
                32'({1'b1, write, status}));
    check_equal($sformatf("answer address, hop %0d", hop), 32'(answer.addr), 32'(addr));
    if (write)
      check_equal($sformatf("write answer data, hop %0d address 0x%02h", hop, addr), answer.data, data);
  endtask

  task automatic tile_write(int t, logic [7:0] addr, logic [31:0] data);
    logic [31:0] value;
    ring_expect(t + 1, 1'b1, addr, data, 2'd0, value);
  endtask

  task automatic tile_read(int t, logic [7:0] addr, output logic [31:0] value);
    ring_expect(t + 1, 1'b0, addr, 32'h0, 2'd0, value);
  endtask

  task automatic tile_read_check(int t, logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] value;
    tile_read(t, addr, value);
    check_equal($sformatf("tile %0d %s", t, what), value, want);
  endtask

  // Jobs
  conv_job jobs[TILES];
  beat_t stream_beats[TILES][$];
  int stream_keys[TILES][$];
  logic [7:0] key_tiles[int];

  function automatic layer_t make_layer(int k, int s, int d, int pt, int pl, int iw, int ih, int ow,
                                        int row_first, int rows, int strip, int bricks, int pass_len);
    layer_t l;
    l.k = k;
    l.s = s;
    l.d = d;
    l.pt = pt;
    l.pl = pl;
    l.iw = iw;
    l.ih = ih;
    l.ow = ow;
    l.row_first = row_first;
    l.rows = rows;
    l.strip = strip;
    l.groups = (ow + LANES - 1) / LANES;
    l.bricks = bricks;
    l.pass_len = pass_len;
    l.scale = 1;
    l.shift = 0;
    return l;
  endfunction

  function automatic conv_job new_job(int t, layer_t l);
    string problem;
    problem = layer_error(l);
    if (problem != "")
      $fatal(1, "tile %0d layer: %s", t, problem);
    jobs[t] = new(l);
    return jobs[t];
  endfunction

  // Scale and shift that bring the largest sums of a few windows to about
  // 150, so that results spread over the INT8 range and some saturate
  function automatic void tune_quant(conv_job job);
    int peak;
    int sum;
    int shift;
    longint target;
    peak = 1;
    for (int n = 0; n < 12; n++) begin
      int oy;
      int ox;
      oy = job.cfg.row_first + rng_range(0, job.cfg.rows - 1);
      ox = rng_range(0, job.cfg.ow - 1);
      for (int k = 0; k < 16; k++) begin
        sum = job.window_sum(oy, ox, k);
        if (sum > peak)
          peak = sum;
      end
    end
    job.cfg.scale = rng_range(1, 255);
    target = longint'(peak) * longint'(job.cfg.scale);
    shift = 0;
    while (shift < 31 && (target >> shift) > 150)
      shift++;
    job.cfg.shift = shift;
  endfunction

  function automatic void add_stream(int t, bit scramble);
    beat_t beats[$];
    int windows[$];
    jobs[t].stream(scramble, beats, windows);
    foreach (beats[i]) begin
      stream_beats[t].push_back(beats[i]);
      stream_keys[t].push_back(0);
    end
  endfunction

  // Tiles of one share group run the same layer with the same weights, so
  // every weight beat goes to all of them at once
  function automatic void add_shared_streams(logic [7:0] tiles, bit scramble, int share_id);
    beat_t lead[$];
    beat_t beats[$];
    int windows[$];
    int leader;
    int n;
    int key;
    leader = -1;
    for (int t = TILES - 1; t >= 0; t--)
      if (tiles[t])
        leader = t;
    jobs[leader].stream(scramble, beats, windows);
    foreach (beats[i])
      if (windows[i] != 0)
        lead.push_back(beats[i]);
    for (int t = 0; t < TILES; t++) begin
      if (!tiles[t])
        continue;
      beats.delete();
      windows.delete();
      jobs[t].stream(scramble, beats, windows);
      n = 0;
      foreach (beats[i]) begin
        if (windows[i] != 0) begin
          key = share_id * 65536 + n + 1;
          key_tiles[key] = tiles;
          stream_beats[t].push_back(lead[n]);
          stream_keys[t].push_back(key);
          n++;
        end else begin
          stream_beats[t].push_back(beats[i]);
          stream_keys[t].push_back(0);
        end
      end
      if (n != lead.size())
        $fatal(1, "tiles of a share group differ in their weight beats");
    end
  endfunction

  // Tiles of the mask run one layer on the same data, each for its own
  // number of rows. Rows are the outermost loop, so the stream of each tile
  // is the start of the longest one, and every beat goes at once to all
  // tiles that still need it. Each tile's load queue then meets the full
  // rate of the stream.
  function automatic void add_broadcast_stream(logic [7:0] tiles);
    beat_t beats[TILES][$];
    beat_t part[$];
    int windows[$];
    int longest;
    load_t item;
    longest = -1;
    for (int t = 0; t < TILES; t++) begin
      if (!tiles[t])
        continue;
      part.delete();
      windows.delete();
      jobs[t].stream(1'b0, part, windows);
      beats[t] = part;
      if (longest < 0 || beats[t].size() > beats[longest].size())
        longest = t;
    end
    foreach (beats[longest][i]) begin
      item.tiles = '0;
      item.beat = beats[longest][i];
      for (int t = 0; t < TILES; t++)
        if (tiles[t] && i < beats[t].size()) begin
          if (beats[t][i] != item.beat)
            $fatal(1, "tile %0d's stream is not the start of tile %0d's", t, longest);
          item.tiles[t] = 1'b1;
        end
      load_queue.push_back(item);
    end
  endfunction

  // A beat that every tile drops: kind 2 or 3, or no tile at all
  function automatic load_t junk_beat();
    load_t junk;
    junk.beat.addr = 8'(rng32());
    junk.beat.lanes = 8'(rng32());
    junk.beat.data = rng256();
    if (rng_range(0, 1) == 0) begin
      junk.beat.kind = 2'(rng_range(2, 3));
      junk.tiles = 8'(rng32());
    end else begin
      junk.beat.kind = 2'(rng_range(0, 1));
      junk.tiles = 8'h00;
    end
    return junk;
  endfunction

  // Interleave the tiles' streams beat by beat onto the load queue. The tiles
  // in first go before all others.
  function automatic void merge_streams(logic [7:0] first, int junk_pct);
    int index[TILES];
    bit progress;
    bit ready;
    logic [7:0] mask;
    logic [7:0] sharers;
    int key;
    load_t item;
    foreach (index[t])
      index[t] = 0;
    for (int phase = 0; phase < 2; phase++) begin
      mask = (phase == 0) ? first : 8'hFF;
      do begin
        progress = 1'b0;
        for (int t = 0; t < TILES; t++) begin
          if (!mask[t] || index[t] >= stream_beats[t].size())
            continue;
          key = stream_keys[t][index[t]];
          sharers = (key == 0) ? 8'(1 << t) : key_tiles[key];
          ready = 1'b1;
          for (int u = 0; u < TILES; u++)
            if (sharers[u] && (index[u] >= stream_keys[u].size() || stream_keys[u][index[u]] != key))
              ready = 1'b0;
          if (!ready)
            continue;
          item.tiles = sharers;
          item.beat = stream_beats[t][index[t]];
          load_queue.push_back(item);
          for (int u = 0; u < TILES; u++)
            if (sharers[u])
              index[u]++;
          progress = 1'b1;
          if (junk_pct > 0 && rng_range(0, 99) < junk_pct)
            load_queue.push_back(junk_beat());
        end
      end while (progress);
    end
    for (int t = 0; t < TILES; t++) begin
      if (index[t] != stream_beats[t].size())
        $fatal(1, "stream merge stuck at tile %0d", t);
      stream_beats[t].delete();
      stream_keys[t].delete();
    end
    key_tiles.delete();
  endfunction

  task automatic configure_tile(int t);
    layer_t l;
    l = jobs[t].cfg;
    tile_write(t, REG_KERNEL, reg_kernel(l));
    tile_write(t, REG_IN_SIZE, reg_in_size(l));
    tile_write(t, REG_OUT_SIZE, reg_out_size(l));
    tile_write(t, REG_LOOPS, reg_loops(l));
    tile_write(t, REG_PASS, reg_pass(l));
    tile_write(t, REG_QUANT, reg_quant(l));
  endtask

  // Writes only the layer registers that differ from an earlier layer
  task automatic reconfigure_tile(int t, layer_t previous);
    layer_t l;
    l = jobs[t].cfg;
    if (reg_kernel(l) != reg_kernel(previous))
      tile_write(t, REG_KERNEL, reg_kernel(l));
    if (reg_in_size(l) != reg_in_size(previous))
      tile_write(t, REG_IN_SIZE, reg_in_size(l));
    if (reg_out_size(l) != reg_out_size(previous))
      tile_write(t, REG_OUT_SIZE, reg_out_size(l));
    if (reg_loops(l) != reg_loops(previous))
      tile_write(t, REG_LOOPS, reg_loops(l));
    if (reg_pass(l) != reg_pass(previous))
      tile_write(t, REG_PASS, reg_pass(l));
    if (reg_quant(l) != reg_quant(previous))
      tile_write(t, REG_QUANT, reg_quant(l));
  endtask

  task automatic start_tile(int t);
    tile_write(t, REG_CTRL, 32'h1);
  endtask

  function automatic void expect_job(int t);
    jobs[t].results(expected[t]);
  endfunction

  function automatic int job_beats(int t);
    return jobs[t].cfg.rows * jobs[t].cfg.groups * LANES;
  endfunction

  task automatic wait_results(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (pending_results() > 0) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        for (int t = 0; t < TILES; t++)
          if (expected[t].size() > 0)
            fail($sformatf("tile %0d still owes %0d result beats", t, expected[t].size()));
        return;
      end
    end
  endtask

  task automatic wait_idle(int t);
    logic [31:0] status;
    for (int n = 0; n < 40; n++) begin
      tile_read(t, REG_STATUS, status);
      if (status[0] === 1'b0)
        return;
    end
    fail($sformatf("tile %0d stays busy", t));
  endtask

  task automatic check_job_end(int t);
    tile_read_check(t, REG_RESULTS, 32'(job_beats(t) % 65536), "RESULTS after the job");
  endtask

  task automatic launch_jobs(logic [7:0] tiles);
    for (int t = 0; t < TILES; t++)
      if (tiles[t]) begin
        expect_job(t);
        configure_tile(t);
      end
    for (int t = 0; t < TILES; t++)
      if (tiles[t])
        start_tile(t);
  endtask

  // Every tile is the same module, so RESULTS is read only at the first and
  // last tile of the ring that ran a job, to save ring time
  task automatic run_jobs(logic [7:0] tiles, real limit_ns);
    int first;
    int last;
    launch_jobs(tiles);
    wait_results(limit_ns);
    first = -1;
    last = -1;
    for (int t = 0; t < TILES; t++)
      if (tiles[t]) begin
        if (first < 0)
          first = t;
        last = t;
      end
    check_job_end(first);
    if (last != first)
      check_job_end(last);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // Both resets together, then wait until the load port opens
  task automatic reset_all();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(40);
    ring_cycles(20);
    #(phase_ns(core_period_ns));
    core_rst_n = 1'b1;
    #(phase_ns(ring_period_ns));
    ring_rst_n = 1'b1;
    ring_cycles(3);
    wait_core_open();
    result_checks = 1'b1;
  endtask

  // The core domain has left reset once ld_ready is high; tiles grant load
  // credits 16 cycles after their own reset, and a tile register access may
  // meet the end of that reset, so wait those 16 cycles too
  task automatic wait_core_open();
    real deadline;
    deadline = $realtime + 400 * core_period_ns;
    while (ld_ready !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail("ld_ready never rose after core reset");
        return;
      end
    end
    core_cycles(20);
  endtask

  // Tests

  // Power virus: every lane one nonzero per brick, random operands, one pass
  // of 16 items so that the weights load once, and the load stream offered
  // without gaps. Each window group of a tile then takes 8 x 16 cycles and
  // 8 words per lane, so the stream runs ahead of compute at its full rate.
  // Power is taken over the steady window below, so the job has 20 groups to
  // keep the stream running past that window's end, and the run fails if the
  // stream ends inside it.
  //
  // Utilization is measured at the result port. A tile's steady window runs
  // from the edge that takes its res_last beat of window group 1 to the edge
  // that takes that of group 7, and holds the multiply-accumulates of groups 2
  // to 7, which the model counts. The figure is the sum of those counts over
  // the eight tiles, divided by 2 per lane per cycle times the sum of the
  // windows' lengths.
  //
  // Every lane picks both weights at a random offset on every brick here,
  // so a crossbar fault shows in the first window group. One mutant of the
  // crossbar still survives, and no test can catch it in the two-state
  // simulator that runs the mutants. It sets bit 9 of the 10-bit signed
  // index that synthesis reads for lane 5's second weight,
  // brick[128 + 8*offset +: 8], which puts the index below zero for every
  // offset (128 + 8*15 - 512 = -264). Four-state semantics read that as
  // unknown. The two-state simulator addresses the 256-bit brick with the
  // index's low eight bits, which the mutant leaves as they were, so it
  // selects the same weight for every offset and every input, and every
  // port carries the same values. A four-state run of this test with the
  // mutant reports an unknown result beat for lane 5 of every group of
  // every tile. In silicon an index out of range is a don't-care, which
  // synthesis may fill with the right weight.
  localparam int WORKLOAD_GROUPS = 20;
  localparam int STEADY_FROM = 1;
  localparam int STEADY_TO = 7;

  task automatic test_workload();
    layer_t l;
    longint started;
    longint macs;
    longint span;
    longint total_macs;
    longint total_span;
    real rate;
    int first_tile;
    int last_tile;
    longint window_start;
    longint window_end;
    longint stream_beats;
    l = make_layer(1, 1, 1, 0, 0, LANES * WORKLOAD_GROUPS, 1, LANES * WORKLOAD_GROUPS, 0, 1, 8, 16, 16);
    for (int t = 0; t < TILES; t++) begin
      void'(new_job(t, l));
      jobs[t].fill_random(1, 1);
      if (t == 0)
        jobs[t].random_weights();
      else
        jobs[t].copy_weights(jobs[0]);
      tune_quant(jobs[t]);
    end
    add_shared_streams(8'hFF, 1'b0, 1);
    merge_streams(8'h00, 0);
    stream_beats = load_queue.size();
    for (int t = 0; t < TILES; t++) begin
      expect_job(t);
      configure_tile(t);
    end
    started = cycle;
    for (int t = 0; t < TILES; t++)
      start_tile(t);
    wait_results(20000 * core_period_ns);
    $display("FIGURE cycles %0d", cycle - started);

    total_macs = 0;
    total_span = 0;
    rate = 0.0;
    window_start = 0;
    window_end = 64'h7FFF_FFFF_FFFF_FFFF;
    first_tile = 0;
    last_tile = 0;
    for (int t = 0; t < TILES; t++) begin
      if (group_done[t].size() != WORKLOAD_GROUPS) begin
        fail($sformatf("tile %0d finished %0d window groups, %0d expected", t, group_done[t].size(),
                       WORKLOAD_GROUPS));
        continue;
      end
      macs = 0;
      for (int g = STEADY_FROM + 1; g <= STEADY_TO; g++)
        macs += jobs[t].group_macs(0, g);
      span = group_done[t][STEADY_TO] - group_done[t][STEADY_FROM];
      total_macs += macs;
      total_span += span;
      rate += real'(macs) / real'(span);
      if (group_done[t][STEADY_FROM] > window_start) begin
        window_start = group_done[t][STEADY_FROM];
        first_tile = t;
      end
      if (group_done[t][STEADY_TO] < window_end) begin
        window_end = group_done[t][STEADY_TO];
        last_tile = t;
      end
      $display("tile %0d: %0d multiply-accumulates in %0d cycles", t, macs, span);
    end
    if (total_span > 0) begin
      $display("FIGURE mac_utilization_pct %0.2f", 100.0 * real'(total_macs) / (2.0 * LANES * real'(total_span)));
      $display("FIGURE macs_per_cycle %0.2f", rate);
    end
    // The window that every tile's steady window covers, for power, and the
    // load stream's rate in it
    if (total_span > 0 && window_end > window_start) begin
      $display("FIGURE steady_start_ns %0.1f", group_time[first_tile][STEADY_FROM]);
      $display("FIGURE steady_end_ns %0.1f", group_time[last_tile][STEADY_TO]);
      $display("FIGURE steady_load_beats_per_cycle %0.3f",
               real'(group_loads[last_tile][STEADY_TO] - group_loads[first_tile][STEADY_FROM]) /
               real'(window_end - window_start));
      checks++;
      if (group_loads[last_tile][STEADY_TO] >= stream_beats)
        fail($sformatf("the load stream ended before the steady window closed: all %0d beats taken by then",
                       stream_beats));
    end
    check_job_end(0);
    check_job_end(TILES - 1);
  endtask

  // Lanes of different nonzero counts, loads ahead of compute, full banks
  //   tile 0: 16 nonzeros in one lane and an empty brick in another, then
  //           the reverse, with lanes of 13 to 16 nonzeros out of step; its
  //           stream goes first so that nothing but its own banks holds it
  //   tile 1: 33 entries in lane 3, then a dense 32-item group of exactly 256
  //           words in every lane, which must wait for free words and wraps
  //           the banks, then a sparse group
  //   tile 2: many small groups queued far ahead of compute
  //   tiles 4 to 7: three passes with one broadcast of each pass's weights,
  //           at one, sixteen, random and no nonzeros per brick
  task automatic test_sparsity();
    layer_t l;
    longint bound;
    longint span;
    real efficiency;

    l = make_layer(1, 1, 1, 0, 0, 32, 1, 32, 0, 1, 4, 4, 4);
    void'(new_job(0, l));
    for (int g = 0; g < 4; g++)
      for (int lane = 0; lane < LANES; lane++)
        for (int b = 0; b < 4; b++) begin
          int ox;
          bit flip;
          ox = LANES * g + lane;
          flip = (g % 2 == 1);
          case (lane)
            0: jobs[0].set_brick(0, ox, b, ((b % 2 == 0) ^ flip) ? 16 : 0);
            1: jobs[0].set_brick(0, ox, b, ((b % 2 == 1) ^ flip) ? 16 : 0);
            2: jobs[0].set_brick(0, ox, b, flip ? 0 : 16);
            3: jobs[0].set_brick(0, ox, b, flip ? 16 : 0);
            default: jobs[0].set_brick(0, ox, b, rng_range(13, 16));
          endcase
        end
    jobs[0].random_weights();
    tune_quant(jobs[0]);

    l = make_layer(1, 1, 1, 0, 0, 24, 1, 24, 0, 1, 3, 32, 32);
    void'(new_job(1, l));
    for (int lane = 0; lane < LANES; lane++)
      for (int b = 0; b < 32; b++) begin
        if (lane == 3)
          jobs[1].set_brick(0, lane, b, (b == 17) ? 2 : 1);
        else
          jobs[1].set_brick(0, lane, b, rng_range(0, 1));
        jobs[1].set_brick(0, LANES + lane, b, 16);
        jobs[1].set_brick(0, 2 * LANES + lane, b, 1);
      end
    jobs[1].random_weights();
    tune_quant(jobs[1]);

    l = make_layer(1, 1, 1, 0, 0, 64, 2, 64, 0, 2, 8, 2, 2);
    void'(new_job(2, l));
    jobs[2].fill_random(0, 3);
    jobs[2].random_weights();
    tune_quant(jobs[2]);

    l = make_layer(1, 1, 1, 0, 0, 16, 2, 16, 0, 2, 2, 6, 2);
    for (int t = 4; t < 8; t++) begin
      void'(new_job(t, l));
      case (t)
        4: jobs[t].fill_random(1, 1);
        5: jobs[t].fill_random(16, 16);
        6: jobs[t].fill_random(0, 16);
        default: jobs[t].fill_random(0, 0);
      endcase
      if (t == 4)
        jobs[t].random_weights();
      else
        jobs[t].copy_weights(jobs[4]);
      tune_quant(jobs[t]);
    end

    for (int t = 0; t < 3; t++)
      add_stream(t, 1'b0);
    add_shared_streams(8'hF0, 1'b0, 1);
    merge_streams(8'h01, 0);
    run_jobs(8'hF7, 40000 * core_period_ns);

    // Tile 0 computes groups 1 to 3 from banks that were loaded while its
    // lanes read out of step
    if (group_done[0].size() == 4) begin
      bound = 0;
      for (int g = 1; g < 4; g++)
        bound += jobs[0].group_cycles(0, g);
      span = group_done[0][3] - group_done[0][0];
      efficiency = 100.0 * real'(bound) / real'(span);
      $display("FIGURE sparse_issue_efficiency_pct %0.2f", efficiency);
      $display("FIGURE sparse_load_beats_per_cycle %0.3f",
               real'(act_beats_taken[0]) / real'(act_last_cycle[0] - act_first_cycle[0] + 1));
      checks++;
      if (efficiency < 95.0)
        fail($sformatf("tile 0 took %0d cycles for groups 1 to 3, whose busiest lanes need %0d", span, bound));
    end else begin
      fail("tile 0 did not finish its four groups");
    end
  endtask

  // Kernel sizes, stride, dilation and padding, with psum spill over passes
  task automatic test_kernels();
    layer_t l[TILES];
    // 1x1 in two passes, strips of one group
    l[0] = make_layer(1, 1, 1, 0, 0, 12, 3, 12, 1, 1, 1, 3, 2);
    // 3x3 over 64 channels in three passes
    l[1] = make_layer(3, 1, 1, 1, 1, 10, 3, 10, 0, 1, 2, 4, 16);
    // 7x7, stride 2, padding 3, the bottom output row
    l[2] = make_layer(7, 2, 1, 3, 3, 13, 13, 7, 6, 1, 1, 1, 20);
    // 7x7, dilation 2
    l[3] = make_layer(7, 1, 2, 3, 2, 12, 10, 8, 2, 1, 1, 1, 32);
    // 5x5, stride 3, dilation 2, a nearly empty second group
    l[4] = make_layer(5, 3, 2, 2, 1, 30, 9, 9, 1, 1, 2, 1, 13);
    // 2x2, stride 4, dilation 3, one pass, strips of one
    l[5] = make_layer(2, 4, 3, 0, 3, 40, 8, 10, 0, 1, 1, 3, 32);
    // 3x3 in four passes, so two middle passes
    l[6] = make_layer(3, 1, 1, 0, 0, 18, 4, 16, 1, 1, 2, 2, 5);
    // 4x4, stride 2, dilation 4, padding 3
    l[7] = make_layer(4, 2, 4, 3, 3, 20, 12, 9, 1, 1, 2, 1, 7);
    for (int t = 0; t < TILES; t++) begin
      void'(new_job(t, l[t]));
      jobs[t].fill_random(0, 2);
      jobs[t].random_weights();
      tune_quant(jobs[t]);
      add_stream(t, 1'b1);
    end
    merge_streams(8'h00, 3);
    load_gap_pct = 15;
    ready_pct = 70;
    run_jobs(8'hFF, 40000 * core_period_ns);
    run_broadcast_passes();
  endtask

  // Every tile runs one 1x1 layer of three bricks, a pass each, in strips of
  // one window group, from a single broadcast stream:
  //   first pass: lane g of strip g has 8 nonzeros and the others at most
  //     one, so each pair-done event finds the psum store idle and issues its
  //     first lane pair straight from its inputs, and the strip's beats after
  //     the first name lane g alone and arrive while it waits for them
  //   middle pass: at most one nonzero per lane, so events queue in the psum
  //     store, the engine waits for a credit on every item, and each event
  //     reads through the queue what the first pass wrote
  //   last pass: one item, which ends a pair and enters the empty chain just
  //     after the middle pass spent its last credit
  task automatic run_broadcast_passes();
    layer_t l;
    l = make_layer(1, 1, 1, 0, 0, 8 * LANES, 1, 8 * LANES, 0, 1, 1, 3, 1);
    void'(new_job(0, l));
    for (int g = 0; g < 8; g++)
      for (int lane = 0; lane < LANES; lane++) begin
        jobs[0].set_brick(0, LANES * g + lane, 0, (lane == g) ? 8 : rng_range(0, 1));
        jobs[0].set_brick(0, LANES * g + lane, 1, rng_range(0, 1));
        jobs[0].set_brick(0, LANES * g + lane, 2, rng_range(0, 1));
      end
    jobs[0].random_weights();
    tune_quant(jobs[0]);
    for (int t = 1; t < TILES; t++) begin
      void'(new_job(t, jobs[0].cfg));
      jobs[t].copy_activations(jobs[0]);
      jobs[t].copy_weights(jobs[0]);
    end
    add_broadcast_stream(8'hFF);
    load_gap_pct = 0;
    ready_pct = 100;
    run_jobs(8'hFF, 20000 * core_period_ns);
  endtask

  // A 1x1 layer of one brick finishes a filter pair every cycle or two, far
  // faster than results can leave, and res_ready is held low for long
  // stretches. When it first opens after the longest stretch, every tile has
  // results waiting, and each must get five to eleven of the first 64 beats.
  task automatic test_backpressure();
    layer_t l;
    longint earlier[TILES];
    longint base;
    longint share;
    l = make_layer(1, 1, 1, 0, 0, 32, 2, 32, 0, 2, 8, 1, 1);
    for (int t = 0; t < TILES; t++) begin
      void'(new_job(t, l));
      jobs[t].fill_random(0, 2);
      jobs[t].random_weights();
      tune_quant(jobs[t]);
      add_stream(t, 1'b0);
      expect_job(t);
    end
    merge_streams(8'h00, 0);
    load_gap_pct = 30;
    ready_low = 1'b1;
    for (int t = 0; t < TILES; t++)
      configure_tile(t);
    for (int t = 0; t < TILES; t++)
      start_tile(t);
    core_cycles(1000);

    for (int t = 0; t < TILES; t++)
      earlier[t] = beats_seen[t];
    base = results_taken;
    ready_pct = 40;
    ready_low = 1'b0;
    while (results_taken < base + 64)
      @(posedge core_clk);
    for (int t = 0; t < TILES; t++) begin
      share = beats_seen[t] - earlier[t];
      checks++;
      if (share < 5 || share > 11)
        fail($sformatf("tile %0d got %0d of the first 64 beats after back-pressure, 8 expected", t, share));
    end

    while (pending_results() > 0) begin
      ready_low = 1'b1;
      core_cycles(trand(50, 250));
      ready_low = 1'b0;
      ready_pct = trand(10, 100);
      core_cycles(trand(20, 200));
    end
    ready_pct = 100;
    check_job_end(0);
    check_job_end(TILES - 1);
    run_merge_rounds();
  endtask

  // Merge rounds, with every tile on one 1x1 layer and the same data for its
  // own number of rows, so that the tiles run out of results one at a time
  // and each merge stage sees the tiles above it come and go. res_ready is
  // high one cycle in MERGE_SPACING, which keeps every merge queue full.
  //
  // Output channel k takes input channel c with a positive weight only for
  // k >= c. Rows 0 and 1 hold one-hot windows, whose results have channels c
  // to 15 nonzero for every c, so that every entry slot of a result beat is
  // filled after every number of zero channels. Later rows are random.
  localparam int MERGE_SPACING = 4;
  localparam int MERGE_ROWS = 10;

  task automatic run_merge_rounds();
    int rows[TILES] = '{6, 9, 5, 8, 4, 7, 5, 10};
    layer_t l;
    layer_t previous[TILES];
    conv_job data;
    longint base;
    l = make_layer(1, 1, 1, 0, 0, LANES, MERGE_ROWS, LANES, 0, MERGE_ROWS, 1, 1, 1);
    data = new(l);
    for (int k = 0; k < 16; k++)
      for (int c = 0; c < 16; c++)
        data.wgt[data.wgt_index(k, 0, 0, c)] = byte'((k >= c) ? rng_range(1, 127) : rng_range(-128, 0));
    for (int y = 0; y < MERGE_ROWS; y++)
      for (int x = 0; x < LANES; x++)
        if (y < 2)
          data.act[data.act_index(y, x, LANES * y + x)] = 8'sd1;
        else
          data.set_brick(y, x, 0, rng_range(0, 4));
    for (int t = 0; t < TILES; t++) begin
      previous[t] = jobs[t].cfg;
      l.rows = rows[t];
      void'(new_job(t, l));
      jobs[t].copy_activations(data);
      jobs[t].copy_weights(data);
    end
    add_broadcast_stream(8'hFF);

    load_gap_pct = 0;
    ready_low = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      expect_job(t);
      reconfigure_tile(t, previous[t]);
    end
    for (int t = 0; t < TILES; t++)
      start_tile(t);
    core_cycles(400);

    // the beats queued while res_ready was low came in rounds of the tiles
    // that had results then, so checks start once they are out
    base = results_taken;
    ready_every = MERGE_SPACING;
    ready_low = 1'b0;
    while (results_taken < base + ROUND_MARGIN)
      @(posedge core_clk);
    start_round_checks();
    wait_results(20000 * core_period_ns);
    round_checks = 1'b0;
    ready_every = 0;
    $display("%0d result beats checked against the merge rounds", round_compared);
    checks++;
    if (round_compared < 200)
      fail($sformatf("only %0d result beats met the merge rounds with other tiles waiting", round_compared));
    check_job_end(0);
    check_job_end(TILES - 1);
  endtask

  // Mid-traffic core resets at random phases. The first is long, and the ring
  // reads a tile register (status 1) and the cluster's own scratch register
  // (status 0, value kept) while it lasts. The next job's first beat waits on
  // the load port when the reset ends, and must be taken on the first edge
  // that ld_ready is high.
  //
  // A core reset is also where one surviving mutant of the brick sequencer
  // starts to differ from the design inside the tile, and it cannot be told
  // apart at the ports. The mutant loads the last-pass tag of the pair-done
  // event (pair_last) from the A-stage tag register in every cycle, where the
  // design loads it only with the pair end in the A stage. That register
  // changes only at an edge where the M stage holds a pair end. Unless the edge
  // is a core reset, the pair end reaches the A stage in the next cycle and
  // both designs load the new tag with it, so from the first pair-done event
  // after a reset on both hold the same tag in every cycle. Before that event
  // the design holds 0 and the mutant the tag kept through the reset, which is
  // 1 after a job (a job ends on its last pass). Meanwhile the event's valid
  // flag is low, and the psum store's event count is 0, because it leaves the
  // same reset at 0 and counts up only with an event. The psum store uses the
  // tag in two places. Its event buffer takes it with an event, and an entry is
  // read only while the count is above 0. Scan enable opens the buffer's clock
  // gates in every cycle, but while the count is above 0 both designs write the
  // same tag. With the buffer empty the tag comes straight from the inputs, and
  // each use there either passes through the issue term, which then needs the
  // event's valid flag, or goes into the R-stage flags, which move down to the
  // output stage beside their own valid flag and act only with it. So no port
  // differs in any cycle.
  localparam logic [7:0] RESET_TILES = 8'b1000_0001;

  task automatic make_reset_jobs(int round);
    layer_t l;
    l = make_layer(1, 1, 1, 0, 0, 32, 2, 32, 0, 2, 2, 2, 1 + round % 2);
    for (int t = 0; t < TILES; t++) begin
      if (!RESET_TILES[t])
        continue;
      void'(new_job(t, l));
      jobs[t].fill_random(0, 6);
      jobs[t].random_weights();
      tune_quant(jobs[t]);
      add_stream(t, 1'b0);
    end
    merge_streams(8'h00, 0);
  endtask


  task automatic test_core_reset();
    logic [31:0] scratch;
    logic [31:0] value;
    int low_cycles;
    int resets_before;
    scratch = rng32();
    ring_expect(0, 1'b1, REG_SCRATCH, scratch, 2'd0, value);
    load_gap_pct = 10;
    ready_pct = 60;
    for (int round = 0; round < 2; round++) begin
      make_reset_jobs(round);
      launch_jobs(RESET_TILES);
      core_cycles(trand(300, 700));
      checks++;
      if (results_taken == 0 && round == 0)
        fail("no result left before the reset, so it was not in mid-traffic");

      resets_before = core_resets;
      @(posedge core_clk);
      #(phase_ns(core_period_ns));
      core_rst_n = 1'b0;
      low_cycles = (round == 0) ? 200 : trand(2, 40);
      while (core_resets == resets_before)
        @(posedge core_clk);
      core_cycles(3);
      make_reset_jobs(round + 1);
      first_access_check = 1'b1;
      if (round == 0) begin
        for (int t = 0; t < TILES; t++)
          if (RESET_TILES[t])
            ring_expect(t + 1, 1'b0, REG_KERNEL, 32'h0, 2'd1, value);
        ring_expect(0, 1'b0, REG_SCRATCH, 32'h0, 2'd0, value);
        check_equal("SCRATCH through a core reset", value, scratch);
      end
      while (core_since_fall < low_cycles)
        @(posedge core_clk);
      #(phase_ns(core_period_ns));
      core_rst_n = 1'b1;
      wait_core_open();
      checks++;
      if (first_access_check || first_access_cycle < 0)
        fail("the beat offered at the end of the reset was not taken");
      first_access_check = 1'b0;
      launch_jobs(RESET_TILES);
      wait_results(20000 * core_period_ns);
      for (int t = 0; t < TILES; t++)
        if (RESET_TILES[t])
          check_job_end(t);
    end
    ring_expect(0, 1'b0, REG_SCRATCH, 32'h0, 2'd0, value);
    check_equal("SCRATCH after the core resets", value, scratch);
  endtask


  // Ring resets at random phases while a job runs and a ring request is on its
  // way, with the ring clock at 10 ns. The job must go on untouched, and a
  // read that starts three ring cycles after the pin rises must see the
  // registers written before.
  task automatic test_ring_reset();
    layer_t l;
    logic [31:0] value;
    ring_packet_t answer;
    bit lost;
    l = make_layer(1, 1, 1, 0, 0, 32, 2, 32, 0, 2, 4, 4, 4);
    for (int t = 1; t < TILES; t += 5) begin
      void'(new_job(t, l));
      jobs[t].fill_random(0, 16);
      jobs[t].random_weights();
      tune_quant(jobs[t]);
      add_stream(t, 1'b0);
    end
    merge_streams(8'h00, 0);
    ready_pct = 80;
    launch_jobs(8'b0100_0010);

    for (int round = 0; round < 3; round++) begin
      core_cycles(trand(100, 600));
      fork
        begin
          ring_transfer({4'b0000, 4'd7}, REG_STATUS, 32'h0, answer, lost);
          checks++;
          if (!lost)
            fail("a request survived a ring reset that began during it");
        end
        begin
          ring_cycles(trand(1, 14));
          #(phase_ns(ring_period_ns));
          ring_rst_n = 1'b0;
          ring_cycles(trand(18, 30));
          #(phase_ns(ring_period_ns));
          ring_rst_n = 1'b1;
        end
      join
      // The pin rose in cycle 0, so the first byte goes out in cycle 3
      ring_cycles(2);
      #(0.3 * ring_period_ns);
      ring_expect(7, 1'b0, REG_KERNEL, 32'h0, 2'd0, value);
      check_equal("tile 6 KERNEL after a ring reset", value, reg_kernel(jobs[6].cfg));
      tile_read_check(1, REG_QUANT, reg_quant(jobs[1].cfg), "QUANT after a ring reset");
    end
    wait_results(30000 * core_period_ns);
    check_job_end(1);
    check_job_end(6);
  endtask

  // Core reset pulses of several lengths at several points of a ring write or
  // read, with the ring clock at 10 ns. The outcome is decided where the
  // request meets the core: status 1 and nothing written, or done. Pulses
  // that end before the request reaches the tile, and pulses that cover the
  // whole access, have a known outcome; the others may go either way.
  typedef struct {
    real length_ns;
    int place;
    bit write;
    int tile;
  } pulse_case_t;

  localparam int PLACE_START = 0;
  localparam int PLACE_BEFORE = 1;
  localparam int PLACE_AT = 2;
  localparam int PLACE_AFTER = 3;

  task automatic test_ring_core();
    pulse_case_t cases[8] = '{
      '{3.0, PLACE_START, 1'b1, 0},
      '{500.0, PLACE_START, 1'b0, 7},
      '{3.0, PLACE_AT, 1'b1, 7},
      '{15.0, PLACE_AT, 1'b0, 0},
      '{60.0, PLACE_BEFORE, 1'b1, 0},
      '{15.0, PLACE_AFTER, 1'b1, 7},
      '{60.0, PLACE_AT, 1'b0, 7},
      '{500.0, PLACE_START, 1'b1, 0}
    };
    int seen_refused;
    int seen_done;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] data;
    logic [1:0] status;
    ring_packet_t answer;
    bit lost;
    int hop;
    real arrival;
    real offset;
    seen_refused = 0;
    seen_done = 0;
    foreach (cases[i]) begin
      hop = cases[i].tile + 1;
      // the request's last byte reaches the tile's node 6.7 + hop cycles
      // after it is queued
      arrival = (6.7 + real'(hop)) * ring_period_ns;
      case (cases[i].place)
        PLACE_START: offset = 0.0;
        PLACE_BEFORE: offset = arrival - 60.0 + real'(trand(0, 300)) / 10.0;
        PLACE_AT: offset = arrival - 20.0 + real'(trand(0, 300)) / 10.0;
        default: offset = arrival + 25.0 + real'(trand(0, 100)) / 10.0;
      endcase

      held = rng32() & MASK_QUANT;
      if (!cases[i].write)
        tile_write(cases[i].tile, REG_QUANT, held);
      data = rng32();
      @(posedge ring_clk);
      #(0.3 * ring_period_ns);
      fork
        ring_transfer({1'b0, cases[i].write, 2'b00, 4'(hop)}, REG_QUANT, data, answer, lost);
        begin
          #(offset + ring_period_ns * real'(trand(0, 9)) / 10.0);
          core_rst_n = 1'b0;
          #(cases[i].length_ns);
          core_rst_n = 1'b1;
        end
      join
      wait_core_open();
      if (lost) begin
        fail("ring request lost during a core reset");
        continue;
      end
      status = answer.header[5:4];
      check_equal("answer done bit", 32'(answer.header[7]), 32'h1);
      check_equal("answer write bit", 32'(answer.header[6]), 32'(cases[i].write));
      tile_read(cases[i].tile, REG_QUANT, value);
      checks++;
      if (status == 2'd1) begin
        seen_refused++;
        if (value !== 32'h0)
          fail($sformatf("tile %0d QUANT is 0x%08h after a request refused in core reset", cases[i].tile, value));
      end else if (status == 2'd0) begin
        seen_done++;
        if (cases[i].write) begin
          check_equal("write answer data", answer.data, data);
          if (value !== 32'h0 && value !== (data & MASK_QUANT))
            fail($sformatf("tile %0d QUANT is 0x%08h after a write of 0x%08h", cases[i].tile, value, data));
        end else if (answer.data !== held && answer.data !== 32'h0) begin
          fail($sformatf("tile %0d QUANT read 0x%08h, held 0x%08h before the reset", cases[i].tile, answer.data,
                         held));
        end
      end else begin
        fail($sformatf("status %0d for a ring request during a core reset", status));
      end
      if (cases[i].length_ns > 100.0 && status != 2'd1)
        fail($sformatf("a request inside a %0.0f ns core reset was not refused", cases[i].length_ns));
      if (cases[i].place == PLACE_START && cases[i].length_ns < 10.0 && status != 2'd0)
        fail("a request that came after a short core reset had ended was refused");
    end
    checks++;
    if (seen_refused == 0 || seen_done == 0)
      fail($sformatf("the pulses gave %0d refusals and %0d completions", seen_refused, seen_done));

    // the cluster's own node never sees a core reset
    @(posedge ring_clk);
    #(0.3 * ring_period_ns);
    data = rng32();
    fork
      ring_expect(0, 1'b1, REG_SCRATCH, data, 2'd0, value);
      begin
        #(2.0 * ring_period_ns);
        core_rst_n = 1'b0;
        #(40.0);
        core_rst_n = 1'b1;
      end
    join
    wait_core_open();
    ring_expect(0, 1'b0, REG_SCRATCH, 32'h0, 2'd0, value);
    check_equal("SCRATCH written during a core reset", value, data);
  endtask

  // Every register class, refusals and status codes
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    ring_packet_t answer;
    bit lost;
    layer_t l;
    logic [7:0] rw_addr[6] = '{REG_KERNEL, REG_IN_SIZE, REG_OUT_SIZE, REG_LOOPS, REG_PASS, REG_QUANT};
    logic [31:0] rw_mask[6] = '{MASK_KERNEL, MASK_IN_SIZE, MASK_OUT_SIZE, MASK_LOOPS, MASK_PASS, MASK_QUANT};
    logic [31:0] rw_reset[6] = '{32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [7:0] ro_addr[4] = '{REG_STATUS, REG_BIST_FAIL, REG_RESULTS, REG_TILE_ID};
    logic [31:0] ro_value[4] = '{32'h10, 32'h0, 32'h0, TILE_ID};

    // cluster node
    ring_expect(0, 1'b0, REG_CLUSTER_ID, 32'h0, 2'd0, value);
    check_equal("cluster ID", value, CLUSTER_ID);
    ring_expect(0, 1'b0, REG_SCRATCH, 32'h0, 2'd0, value);
    check_equal("SCRATCH after reset", value, 32'h0);
    data = rng32();
    ring_expect(0, 1'b1, REG_SCRATCH, data, 2'd0, value);
    ring_expect(0, 1'b0, REG_SCRATCH, 32'h0, 2'd0, value);
    check_equal("SCRATCH", value, data);
    ring_expect(0, 1'b1, REG_CLUSTER_ID, 32'h1234_5678, 2'd2, value);
    ring_expect(0, 1'b0, REG_CLUSTER_ID, 32'h0, 2'd0, value);
    check_equal("cluster ID after a refused write", value, CLUSTER_ID);
    ring_expect(0, 1'b0, 8'h02, 32'h0, 2'd2, value);
    ring_expect(0, 1'b1, 8'hA5, 32'h0, 2'd2, value);

    // requests past the last node come back undone with the count less nine
    data = rng32();
    ring_transfer({4'b0000, 4'd9}, 8'h04, data, answer, lost);
    check_equal("hop 9 header", 32'(answer.header), 32'h00);
    check_equal("hop 9 address", 32'(answer.addr), 32'h04);
    check_equal("hop 9 data", answer.data, data);
    ring_transfer({4'b0100, 4'd15}, 8'h09, data, answer, lost);
    check_equal("hop 15 header", 32'(answer.header), 32'h46);
    check_equal("hop 15 data", answer.data, data);

    // reset values at the far end of the ring, then every class
    foreach (rw_addr[i])
      tile_read_check(7, rw_addr[i], rw_reset[i], $sformatf("register 0x%02h after reset", rw_addr[i]));
    foreach (ro_addr[i])
      tile_read_check(7, ro_addr[i], ro_value[i], $sformatf("register 0x%02h after reset", ro_addr[i]));
    for (int t = 7; t < TILES; t++) begin
      tile_read_check(t, REG_CTRL, 32'h0, "CTRL read");
      tile_write(t, REG_CTRL, 32'h0);
      foreach (rw_addr[i]) begin
        tile_write(t, rw_addr[i], 32'hFFFF_FFFF);
        tile_read_check(t, rw_addr[i], rw_mask[i], $sformatf("register 0x%02h written with ones", rw_addr[i]));
        data = rng32();
        tile_write(t, rw_addr[i], data);
        tile_read_check(t, rw_addr[i], data & rw_mask[i], $sformatf("register 0x%02h", rw_addr[i]));
      end
      foreach (ro_addr[i]) begin
        ring_expect(t + 1, 1'b1, ro_addr[i], 32'hFFFF_FFFF, 2'd2, value);
        tile_read_check(t, ro_addr[i], ro_value[i], $sformatf("read-only register 0x%02h after a write", ro_addr[i]));
      end
      ring_expect(t + 1, 1'b0, 8'h0B, 32'h0, 2'd2, value);
      ring_expect(t + 1, 1'b1, 8'h0B, 32'h0, 2'd2, value);
      ring_expect(t + 1, 1'b0, 8'hFF, 32'h0, 2'd2, value);
    end

    // each hop reaches its own tile
    tile_read_check(0, REG_TILE_ID, TILE_ID, "ID");
    for (int t = 0; t < TILES; t++)
      tile_write(t, REG_KERNEL, 32'h0001_2000 + 32'(t));
    for (int t = 0; t < TILES; t++)
      tile_read_check(t, REG_KERNEL, 32'h0001_2000 + 32'(t), "KERNEL of its own hop");

    // refusals while tile 2 runs a job
    l = make_layer(1, 1, 1, 0, 0, 16, 1, 16, 0, 1, 2, 4, 4);
    void'(new_job(2, l));
    jobs[2].fill_random(10, 16);
    jobs[2].random_weights();
    tune_quant(jobs[2]);
    expect_job(2);
    configure_tile(2);
    start_tile(2);
    tile_read(2, REG_STATUS, value);
    check_equal("STATUS busy bits in a job", value & 32'h7, 32'h1);
    ring_expect(3, 1'b1, REG_CTRL, 32'h1, 2'd3, value);
    ring_expect(3, 1'b1, REG_CTRL, 32'h2, 2'd3, value);
    foreach (rw_addr[i]) begin
      ring_expect(3, 1'b1, rw_addr[i], 32'h0, 2'd3, value);
    end
    tile_read_check(2, REG_KERNEL, reg_kernel(jobs[2].cfg), "KERNEL after a refused write");
    tile_read_check(2, REG_QUANT, reg_quant(jobs[2].cfg), "QUANT after a refused write");
    add_stream(2, 1'b0);
    merge_streams(8'h00, 0);
    wait_results(20000 * core_period_ns);
    check_job_end(2);
    wait_idle(2);
    tile_read(2, REG_STATUS, value);
    check_equal("STATUS after the job", value, 32'h10);

    // BIST is refused while a beat waits in the tile's load queue
    l = make_layer(1, 1, 1, 0, 0, 8, 1, 8, 0, 1, 1, 2, 2);
    void'(new_job(3, l));
    jobs[3].fill_random(0, 5);
    jobs[3].random_weights();
    tune_quant(jobs[3]);
    expect_job(3);
    configure_tile(3);
    add_stream(3, 1'b0);
    merge_streams(8'h00, 0);
    core_cycles(30);
    tile_read(3, REG_STATUS, value);
    check_equal("STATUS load queue empty bit with a beat waiting", 32'(value[4]), 32'h0);
    ring_expect(4, 1'b1, REG_CTRL, 32'h2, 2'd3, value);
    start_tile(3);
    wait_results(20000 * core_period_ns);
    check_job_end(3);
    wait_idle(3);
    tile_read(3, REG_STATUS, value);
    check_equal("STATUS after the second job", value, 32'h10);
  endtask

  // BIST on all 96 SRAMs, started over the ring
  function automatic string sram_name(int bit_index);
    if (bit_index < LANES)
      return $sformatf("activation bank %0d", bit_index);
    if (bit_index < LANES + 2)
      return $sformatf("weight bank %0d", bit_index - LANES);
    return $sformatf("psum bank %0d", bit_index - LANES - 2);
  endfunction

  // A tile's BIST is busy for 2,561 cycles from the edge that takes its CTRL
  // write. A ring access meets the core somewhere between its first byte
  // going out and its answer coming back, so each STATUS read bounds that
  // time from one side. A tile still running too late, or done too early,
  // is an error.
  localparam int BIST_CYCLES = 2561;
  localparam int BIST_MARGIN = 4;

  longint bist_sent[TILES];
  longint bist_answered[TILES];
  longint bist_low[TILES];
  longint bist_high[TILES];

  task automatic read_bist_status(int t, output logic [31:0] value);
    longint sent;
    longint answered;
    sent = cycle;
    tile_read(t, REG_STATUS, value);
    answered = cycle;
    checks++;
    if (value[1] === 1'b1) begin
      if (sent - bist_answered[t] > bist_low[t])
        bist_low[t] = sent - bist_answered[t];
      if (sent >= bist_answered[t] + BIST_CYCLES + BIST_MARGIN)
        fail($sformatf("tile %0d BIST still running %0d cycles after its start, %0d expected", t,
                       sent - bist_answered[t], BIST_CYCLES));
    end else if (value[2] === 1'b1) begin
      if (answered - bist_sent[t] < bist_high[t])
        bist_high[t] = answered - bist_sent[t];
      if (answered <= bist_sent[t] + BIST_CYCLES - BIST_MARGIN)
        fail($sformatf("tile %0d BIST done within %0d cycles of its start, %0d expected", t,
                       answered - bist_sent[t], BIST_CYCLES));
    end else begin
      fail($sformatf("tile %0d STATUS 0x%08h shows BIST neither running nor done", t, value));
    end
  endtask

  task automatic test_bist();
    logic [31:0] value;
    layer_t l;
    bit done[TILES];
    bit running_seen[TILES];
    int remaining;
    for (int t = 0; t < TILES; t++)
      tile_read_check(t, REG_STATUS, 32'h10, "STATUS before BIST");
    for (int t = 0; t < TILES; t++) begin
      bist_sent[t] = cycle;
      tile_write(t, REG_CTRL, 32'h2);
      bist_answered[t] = cycle;
      bist_low[t] = 0;
      bist_high[t] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    tile_read(0, REG_STATUS, value);
    check_equal("STATUS bits while BIST runs", value & 32'hF, 32'h2);
    ring_expect(1, 1'b1, REG_CTRL, 32'h1, 2'd3, value);
    ring_expect(1, 1'b1, REG_CTRL, 32'h2, 2'd3, value);

    // the next job's beats wait while BIST runs
    l = make_layer(3, 1, 1, 1, 1, 9, 3, 9, 0, 2, 2, 2, 18);
    void'(new_job(0, l));
    jobs[0].fill_random(0, 4);
    jobs[0].random_weights();
    tune_quant(jobs[0]);
    add_stream(0, 1'b0);
    merge_streams(8'h00, 0);

    // STATUS of every tile in turn until all are done
    foreach (done[t]) begin
      done[t] = 1'b0;
      running_seen[t] = 1'b0;
    end
    remaining = TILES;
    for (int n = 0; n < 60 && remaining > 0; n++)
      for (int t = 0; t < TILES; t++) begin
        if (done[t])
          continue;
        read_bist_status(t, value);
        if (value[1] === 1'b1)
          running_seen[t] = 1'b1;
        if (value[2] === 1'b1) begin
          done[t] = 1'b1;
          remaining--;
          check_equal($sformatf("tile %0d STATUS BIST running and fault bits", t), 32'(value[3:1]), 32'h2);
        end
      end

    for (int t = 0; t < TILES; t++) begin
      checks++;
      if (!done[t]) begin
        fail($sformatf("BIST of tile %0d never finished", t));
        continue;
      end
      if (!running_seen[t])
        fail($sformatf("STATUS of tile %0d never showed BIST running", t));
      $display("tile %0d BIST busy for %0d to %0d cycles", t, bist_low[t], bist_high[t]);
      tile_read(t, REG_BIST_FAIL, value);
      checks++;
      for (int s = 0; s < LANES + 4; s++)
        if (value[s] !== 1'b0)
          $display("BIST FAIL tile %0d %s", t, sram_name(s));
      if (value !== 32'h0)
        fail($sformatf("tile %0d BIST_FAIL is 0x%08h", t, value));
    end

    expect_job(0);
    configure_tile(0);
    start_tile(0);
    wait_results(20000 * core_period_ns);
    check_job_end(0);
  endtask

  // Random layers on every tile, with tiles 2 and 3 and tiles 4 and 5 sharing
  // a layer and its weights when the draw says so, and random gaps on both
  // streams
  function automatic layer_t random_layer();
    int k;
    int bricks;
    int items;
    k = rng_range(1, 7);
    bricks = rng_range(1, (k > 3) ? 1 : 3);
    items = k * k * bricks;
    return make_layer(k, rng_range(1, 4), rng_range(1, 4), rng_range(0, 3), rng_range(0, 3), rng_range(1, 30),
                      rng_range(1, 20), rng_range(1, 12), rng_range(0, 3), 1, rng_range(1, 2), bricks,
                      rng_range(1, (items < 32) ? items : 32));
  endfunction

  task automatic test_random();
    bit pair_shared[2];
    int lead;
    pair_shared[0] = rng_range(0, 1) == 1;
    pair_shared[1] = rng_range(0, 1) == 1;
    for (int t = 0; t < TILES; t++) begin
      lead = (t == 3 && pair_shared[0]) ? 2 : (t == 5 && pair_shared[1]) ? 4 : -1;
      if (lead >= 0) begin
        void'(new_job(t, jobs[lead].cfg));
        jobs[t].copy_weights(jobs[lead]);
      end else begin
        void'(new_job(t, random_layer()));
        jobs[t].random_weights();
      end
      jobs[t].fill_random(0, rng_range(0, 3));
      tune_quant(jobs[t]);
    end
    for (int t = 0; t < TILES; t++)
      if (!((t == 2 || t == 3) && pair_shared[0]) && !((t == 4 || t == 5) && pair_shared[1]))
        add_stream(t, 1'b1);
    if (pair_shared[0])
      add_shared_streams(8'b0000_1100, 1'b1, 1);
    if (pair_shared[1])
      add_shared_streams(8'b0011_0000, 1'b1, 2);
    merge_streams(8'h00, 2);
    load_gap_pct = 20;
    ready_pct = 50;
    run_jobs(8'hFF, 60000 * core_period_ns);
  endtask

  // Run
  // The ring clock runs at its own 10 ns where core reset pulses must be
  // shorter than a ring cycle. Elsewhere it runs at 1.25 ns, because the
  // ring's round trips would otherwise take most of each run.
  function automatic real ring_period_for(string name);
    if (name == "ring_core")
      return 10.0;
    return 1.25;
  endfunction

  // About twice each run's length, so that a hang ends the run early
  function automatic real watchdog_for(string name);
    case (name)
      "workload": return 12000.0;
      "sparsity": return 20000.0;
      "kernels": return 24000.0;
      "backpressure": return 22000.0;
      "core_reset": return 13000.0;
      "ring_reset": return 10000.0;
      "ring_core": return 20000.0;
      "registers": return 14000.0;
      "bist": return 12000.0;
      default: return 20000.0;
    endcase
  endfunction

  initial begin : run
    int high_ps;
    real ring_start;
    longint name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.937;
    if (!$value$plusargs("ring_ns=%f", ring_period_ns))
      ring_period_ns = ring_period_for(test_name);
    // A slower ring clock than the run's own, as in the power run, stretches
    // the ring traffic and so the watchdog
    watchdog_ns = watchdog_for(test_name) * ((ring_period_ns > ring_period_for(test_name)) ?
                                             ring_period_ns / ring_period_for(test_name) : 1.0);
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + longint'(test_name[i]);
    rng_seed(longint'(seed) * 1000003 + name_hash);
    timing_state = timing_state ^ (longint'(seed) << 20);
    $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, core_period_ns,
             ring_period_ns);

    high_ps = int'(core_period_ns * 500.0);
    ring_start = phase_ns(ring_period_ns);
    fork
      forever begin
        #(real'(high_ps) / 1000.0);
        core_clk = 1'b1;
        #(core_period_ns - real'(high_ps) / 1000.0);
        core_clk = 1'b0;
      end
      begin
        #(ring_start);
        forever begin
          ring_clk = 1'b1;
          #(ring_period_ns / 2.0);
          ring_clk = 1'b0;
          #(ring_period_ns / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    reset_all();
    case (test_name)
      "workload": test_workload();
      "sparsity": test_sparsity();
      "kernels": test_kernels();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_core": test_ring_core();
      "registers": test_registers();
      "bist": test_bist();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    checks++;
    if (pending_results() != 0 || load_queue.size() != 0)
      fail($sformatf("%0d result beats still expected and %0d load beats not taken at the end", pending_results(),
                     load_queue.size()));
    finish_run();
  end

endmodule
