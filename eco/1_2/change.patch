diff --git a/designs/conv_cluster.json b/designs/conv_cluster.json
index f51ddfe..0d017f5 100644
--- a/designs/conv_cluster.json
+++ b/designs/conv_cluster.json
@@ -81,6 +81,7 @@
       "+test=ring_core",
       "+test=registers",
       "+test=rounding",
+      "+test=saturation",
       "+test=bist",
       "+test=random +seed=3"
     ]
diff --git a/designs/conv_tile.json b/designs/conv_tile.json
index 2b4faed..ea45f7b 100644
--- a/designs/conv_tile.json
+++ b/designs/conv_tile.json
@@ -82,6 +82,7 @@
       "+test=ring_core",
       "+test=registers",
       "+test=rounding",
+      "+test=saturation",
       "+test=bist",
       "+test=random +seed=3"
     ]
diff --git a/doc/interface.rst b/doc/interface.rst
index 6a9b428..da27404 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -430,7 +430,8 @@ register lives in the core domain and is reset by the core reset.
        result beat has left the tile), ``[1]`` BIST running, ``[2]`` BIST
        done (cleared when BIST starts and by the core reset), ``[3]``
        BIST found a fault (meaningful once bit 2 is set), ``[4]`` load
-       queue empty
+       queue empty, ``[5]`` ``SAT``: a result of the job was saturated
+       (see `Saturation flag`_)
    * - 0x02
      - ``BIST_FAIL``
      - R
@@ -479,6 +480,26 @@ register lives in the core domain and is reset by the core reset.
 Fields outside their stated ranges give undefined results but never stop
 the ring or the load and result streams.
 
+Saturation flag
+---------------
+
+``STATUS.SAT`` tells the software that a layer's ``SCALE`` and ``SHIFT``
+lost range. It is set when the output stage clamps one of the job's
+results to 127, that is, where the rounded value is above 127 in either
+rounding mode, and is seen by a read that arrives two core cycles or more
+after the clamp. A result of exactly 127 after
+rounding is not a clamp and leaves the flag as it is. It is cleared when a
+job starts, in the cycle after the ``CTRL.START`` write is accepted, the
+same cycle in which ``RESULTS`` is cleared. A core reset clears it as well.
+
+Nothing else changes it. A read of ``STATUS`` leaves it set, a write to
+``STATUS`` is answered with status 2 and changes nothing, a refused
+``START`` leaves it as it was, and BIST neither sets nor clears it. The
+flag is set only by results that the job produces, so an output stage
+that is idle or holds an old product never sets it. Once set it stays set
+until the next job start or core reset, so after a job it tells whether
+any of that job's results was clamped.
+
 Memory BIST
 -----------
 
@@ -517,6 +538,9 @@ Conflicts
        tile's load queue
      - Refused with status 3. While BIST runs the tile takes no load
        beats and returns no load credits.
+   * - A clamped result and a ``STATUS`` read within two core cycles
+     - The read may return the flag as it was before the clamp; a read
+       two core cycles or more after the clamp shows it set.
    * - Write to ``KERNEL`` to ``QUANT`` during a job
      - Refused with status 3. The register keeps its value, so a job runs
        to its end with the layer, scale and rounding mode that it started
diff --git a/doc/specification.rst b/doc/specification.rst
index df22eaa..68a49c5 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -185,6 +185,16 @@ comes after that addition. The stage reads the mode straight from the
 register, as it does the scale and shift, because a write to ``QUANT``
 during a job is refused.
 
+Each of the four requantizers also gives its clamp condition, the OR of the
+bits above the kept seven and the carry out of the rounding add. The four
+conditions are registered with the results, ORed and qualified by the
+results' valid, and the register bank keeps the outcome in ``STATUS.SAT``.
+The conditions come at the end of the requantizer's cycle, which is why
+they are registered before they are combined. The flag's flop sits on the ungated core clock,
+because a flop behind one of the output stage's or register bank's clock
+gates would miss set, clear and reset cycles in which its gate is shut. It
+is cleared by the registered job-start pulse and by the core reset.
+
 Pair-done events enter a three-entry buffer of the psum store. An event
 returns its credit when its first lane pair issues, and an event that finds
 the buffer empty issues its first lane pair straight from its inputs. The
diff --git a/rtl/tile/conv_tile.v b/rtl/tile/conv_tile.v
index affd95b..ee8419f 100644
--- a/rtl/tile/conv_tile.v
+++ b/rtl/tile/conv_tile.v
@@ -105,6 +105,7 @@ module conv_tile #(
     // status
     wire             engine_busy;
     wire             out_busy;
+    wire             result_saturated;
     wire             load_queue_empty;
     wire             res_sent;
     wire             bist_sel;
@@ -225,6 +226,7 @@ module conv_tile #(
         .res_last(res_last_d),
         .res_credit(res_credit_q),
         .res_sent(res_sent),
+        .saturated(result_saturated),
         .out_busy(out_busy)
     );
 
@@ -316,7 +318,8 @@ module conv_tile #(
         .bist_busy(bist_busy),
         .bist_done(bist_done),
         .bist_fail(bist_fail),
-        .res_sent(res_sent)
+        .res_sent(res_sent),
+        .result_saturated(result_saturated)
     );
 
     // memory BIST
diff --git a/rtl/tile/out_stage.v b/rtl/tile/out_stage.v
index 16ecf4a..f8de927 100644
--- a/rtl/tile/out_stage.v
+++ b/rtl/tile/out_stage.v
@@ -27,6 +27,7 @@ module out_stage #(
     output wire          brick_valid,
     output wire [111:0]  brick_values,
     output wire          brick_last,
+    output wire          saturated,
     output wire          busy
 );
 
@@ -94,6 +95,7 @@ module out_stage #(
     // if a lower dropped bit is set or the kept value is odd. round_even is
     // read straight from QUANT, which no write changes during a job.
     wire [27:0] results;
+    wire [3:0]  clamped;
     wire [38:0] dropped_mask = ~({39{1'b1}} << shift);
     wire [38:0] lower_mask = {1'b0, dropped_mask[38:1]};
 
@@ -105,7 +107,8 @@ module out_stage #(
             wire lower_dropped = |(product & lower_mask);
             wire round_up = shifted[0] & (~cfg_round_even | lower_dropped | shifted[1]);
             wire [7:0] rounded = {1'b0, shifted[7:1]} + {7'd0, round_up};
-            assign results[7*s +: 7] = (above | rounded[7]) ? 7'd127 : rounded[6:0];
+            assign clamped[s] = above | rounded[7];
+            assign results[7*s +: 7] = clamped[s] ? 7'd127 : rounded[6:0];
         end
     endgenerate
 
@@ -116,6 +119,7 @@ module out_stage #(
     reg  [2:0] r_step;
     reg  [2:0] r_pair;
     reg  [27:0] r_results;
+    reg  [3:0]  r_clamped;
     wire r_clk;
 
     always @(posedge clk) begin
@@ -141,8 +145,13 @@ module out_stage #(
 
     always @(posedge r_clk) begin
         r_results <= results;
+        r_clamped <= clamped;
     end
 
+    // A clamp counts only on a result that the job produced, so it is
+    // taken with the result's valid.
+    assign saturated = r_valid & (|r_clamped);
+
     // staging buffer
     reg  fill_half;
     wire [2*BRICKS_W-1:0] staged;
diff --git a/rtl/tile/tile_output.v b/rtl/tile/tile_output.v
index 9e25174..3245201 100644
--- a/rtl/tile/tile_output.v
+++ b/rtl/tile/tile_output.v
@@ -29,6 +29,7 @@ module tile_output #(
     output wire                res_last,
     input  wire                res_credit,
     output wire                res_sent,
+    output wire                saturated,
     output wire                out_busy
 );
 
@@ -97,6 +98,7 @@ module tile_output #(
         .brick_valid(brick_valid),
         .brick_values(brick_values),
         .brick_last(brick_last),
+        .saturated(saturated),
         .busy(stage_busy)
     );
 
diff --git a/rtl/tile/tile_regs.v b/rtl/tile/tile_regs.v
index fa8c6eb..3d421eb 100644
--- a/rtl/tile/tile_regs.v
+++ b/rtl/tile/tile_regs.v
@@ -38,7 +38,8 @@ module tile_regs #(
     input  wire             bist_busy,
     input  wire             bist_done,
     input  wire [LANES+3:0] bist_fail,
-    input  wire             res_sent
+    input  wire             res_sent,
+    input  wire             result_saturated
 );
 
     localparam [7:0] ADDR_CTRL = 8'h00;
@@ -65,6 +66,7 @@ module tile_regs #(
     reg [11:0] pass;
     reg [21:0] quant;
     reg [15:0] results;
+    reg        saturated;
 
     // A start pulse still on its way to the job or BIST logic counts as
     // busy, so that no second start can slip in before busy rises.
@@ -84,7 +86,7 @@ module tile_regs #(
                 end
             end
             ADDR_STATUS: begin
-                reg_rdata[4:0] = {load_queue_empty, |bist_fail, bist_done, bist_busy, job_busy};
+                reg_rdata[5:0] = {saturated, load_queue_empty, |bist_fail, bist_done, bist_busy, job_busy};
                 if (reg_write) begin
                     reg_status = STATUS_NO_REGISTER;
                 end
@@ -296,6 +298,16 @@ module tile_regs #(
         end
     end
 
+    // Saturation flag of the running job, on the ungated clock so that set,
+    // clear and reset are seen in every cycle
+    always @(posedge clk) begin
+        if (!rst_n || job_start) begin
+            saturated <= 1'b0;
+        end else if (result_saturated) begin
+            saturated <= 1'b1;
+        end
+    end
+
     assign cfg_k = kernel[2:0];
     assign cfg_stride = kernel[4:3];
     assign cfg_dil = kernel[6:5];
diff --git a/tb/bench.mk b/tb/bench.mk
index e970a58..f8e2bad 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -16,7 +16,7 @@ FAULTY_MODELS := tb/models/faulty/fakeram7_256x32.v $(filter-out tb/models/faker
 BENCH_PERIOD := 0.937
 
 # Runs of the sign-off bench, a test name with an optional seed after a colon
-BENCH_RUNS := workload sparsity kernels backpressure core_reset ring_reset ring_core registers rounding bist random:3
+BENCH_RUNS := workload sparsity kernels backpressure core_reset ring_reset ring_core registers rounding saturation bist random:3
 
 BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
 FAULTY_BIN := $(BENCH_DIR)/faulty/V$(BENCH_TOP)
diff --git a/tb/conv_cluster_tb.sv b/tb/conv_cluster_tb.sv
index e927cb2..a7b16b2 100644
--- a/tb/conv_cluster_tb.sv
+++ b/tb/conv_cluster_tb.sv
@@ -220,6 +220,12 @@ module conv_cluster_tb;
 
   // Result stream
   result_t expected[TILES][$];
+
+  // STATUS.SAT of each tile, and the number and saturation of the job whose
+  // results were expected last
+  sat_flag sat[TILES];
+  int job_number[TILES];
+  bit job_saturates[TILES];
   longint group_done[TILES][$];
   longint group_loads[TILES][$];
   real group_time[TILES][$];
@@ -292,6 +298,7 @@ module conv_cluster_tb;
       return;
     end
     want = expected[t].pop_front();
+    sat[t].taken(want);
     if (res_data !== want.data || res_last !== want.last)
       fail($sformatf("tile %0d result beat %0d:\n  seen     last %b data %h\n  expected last %b data %h",
                      t, beats_seen[t] - 1, res_last, res_data, want.last, want.data));
@@ -308,8 +315,10 @@ module conv_cluster_tb;
   always @(posedge core_clk) begin
     if (results_reset_seen != core_resets) begin
       results_reset_seen = core_resets;
-      for (int t = 0; t < TILES; t++)
+      for (int t = 0; t < TILES; t++) begin
         expected[t].delete();
+        sat[t].clear();
+      end
       flush_loads();
     end
     if (result_checks && core_since_fall >= 4) begin
@@ -473,6 +482,12 @@ module conv_cluster_tb;
                              input logic [1:0] status, output logic [31:0] value);
     ring_packet_t answer;
     bit lost;
+    bit tile_done;
+    bit sat_before;
+    string problem;
+    tile_done = (hop >= 1 && hop <= TILES && status == 2'd0);
+    if (tile_done)
+      sat_before = sat[hop - 1].low;
     ring_transfer({1'b0, write, 2'b00, 4'(hop)}, addr, data, answer, lost);
     value = 'x;
     if (lost) begin
@@ -485,6 +500,16 @@ module conv_cluster_tb;
     check_equal($sformatf("answer address, hop %0d", hop), 32'(answer.addr), 32'(addr));
     if (write)
       check_equal($sformatf("write answer data, hop %0d address 0x%02h", hop, addr), answer.data, data);
+
+    // Saturation flag of the tile
+    if (tile_done && write && addr == REG_CTRL && data[0])
+      sat[hop - 1].start(job_number[hop - 1], job_saturates[hop - 1]);
+    if (tile_done && !write && addr == REG_STATUS) begin
+      checks++;
+      problem = sat[hop - 1].judge(answer.data[5], sat_before);
+      if (problem != "")
+        fail($sformatf("tile %0d: %s", hop - 1, problem));
+    end
   endtask
 
   task automatic tile_write(int t, logic [7:0] addr, logic [31:0] data);
@@ -751,7 +776,21 @@ module conv_cluster_tb;
   endtask
 
   function automatic void expect_job(int t);
-    jobs[t].results(expected[t]);
+    result_t beats[$];
+    jobs[t].results(beats);
+    job_number[t]++;
+    job_saturates[t] = 1'b0;
+    foreach (beats[i]) begin
+      beats[i].job = job_number[t];
+      if (beats[i].saturated)
+        job_saturates[t] = 1'b1;
+      expected[t].push_back(beats[i]);
+    end
+  endfunction
+
+  // STATUS of an idle tile with an empty load queue and no BIST since reset
+  function automatic logic [31:0] idle_status(int t);
+    return 32'h10 | (32'(sat[t].low) << 5);
   endfunction
 
   function automatic int job_beats(int t);
@@ -1630,7 +1669,7 @@ module conv_cluster_tb;
     check_job_end(2);
     wait_idle(2);
     tile_read(2, REG_STATUS, value);
-    check_equal("STATUS after the job", value, 32'h10);
+    check_equal("STATUS after the job", value, idle_status(2));
 
     // BIST is refused while a beat waits in the tile's load queue
     l = make_layer(1, 1, 1, 0, 0, 8, 1, 8, 0, 1, 1, 2, 2);
@@ -1651,7 +1690,7 @@ module conv_cluster_tb;
     check_job_end(3);
     wait_idle(3);
     tile_read(3, REG_STATUS, value);
-    check_equal("STATUS after the second job", value, 32'h10);
+    check_equal("STATUS after the second job", value, idle_status(3));
   endtask
 
   // Output rounding at every SHIFT in both modes. Each job is a 1x1 layer in
@@ -1860,42 +1899,25 @@ module conv_cluster_tb;
       end
   endfunction
 
-  // Position i is output channel i / LANES of lane i % LANES. Each lane's
-  // activations are +-127 but the last, which is 1, and the weights are the
-  // sum's digits in that base.
-  function automatic conv_job round_job(int shift, bit wide);
-    layer_t l;
+  // A 1x1 job whose first window group holds the sums of placed, position i
+  // being output channel i / LANES of lane i % LANES. Each of the first lanes
+  // lanes has activations of +-127 but the last, which is 1, and the weights
+  // are the sum's digits in that base. Windows of later groups have no
+  // nonzero.
+  function automatic conv_job sum_job(layer_t l, int lanes, round_slot_t placed[ROUND_SLOTS]);
     conv_job job;
-    round_slot_t slots[$];
-    round_slot_t placed[ROUND_SLOTS];
-    int scale;
     int lane;
     int k;
     int channel;
     int rest;
     int digit;
     int activation;
-    int ties_even;
-    int ties_odd;
-    int lanes;
-    int bricks;
     int per_brick;
     int terms;
-    lanes = wide ? ROUND_WIDE_LANES : LANES;
-    bricks = wide ? ROUND_WIDE_BRICKS : ROUND_BRICKS;
     per_brick = 16 / lanes;
-    terms = per_brick * bricks;
-    l = make_layer(1, 1, 1, 0, 0, LANES, 1, LANES, 0, 1, 1, bricks, bricks);
-    if (wide) begin
-      wide_round_slots(scale, placed);
-    end else begin
-      round_slots(shift, scale, slots);
-      place_round_slots(slots, placed);
-    end
-    l.scale = scale;
-    l.shift = shift;
+    terms = per_brick * l.bricks;
     if (layer_error(l) != "")
-      $fatal(1, "rounding layer: %s", layer_error(l));
+      $fatal(1, "sum layer: %s", layer_error(l));
     job = new(l);
 
     for (lane = 0; lane < lanes; lane++)
@@ -1921,8 +1943,31 @@ module conv_cluster_tb;
         rest -= digit * activation;
       end
       if (rest != 0 || job.window_sum(0, lane, k) != placed[i].sum)
-        $fatal(1, "rounding sum %0d of lane %0d channel %0d cannot be built", placed[i].sum, lane, k);
+        $fatal(1, "sum %0d of lane %0d channel %0d cannot be built", placed[i].sum, lane, k);
     end
+    return job;
+  endfunction
+
+  function automatic conv_job round_job(int shift, bit wide);
+    layer_t l;
+    conv_job job;
+    round_slot_t slots[$];
+    round_slot_t placed[ROUND_SLOTS];
+    int scale;
+    int ties_even;
+    int ties_odd;
+    int bricks;
+    bricks = wide ? ROUND_WIDE_BRICKS : ROUND_BRICKS;
+    l = make_layer(1, 1, 1, 0, 0, LANES, 1, LANES, 0, 1, 1, bricks, bricks);
+    if (wide) begin
+      wide_round_slots(scale, placed);
+    end else begin
+      round_slots(shift, scale, slots);
+      place_round_slots(slots, placed);
+    end
+    l.scale = scale;
+    l.shift = shift;
+    job = sum_job(l, wide ? ROUND_WIDE_LANES : LANES, placed);
 
     // The model against the results worked out here. From SHIFT 1 up a job
     // must hold ties below 127 with both even and odd kept values.
@@ -2171,6 +2216,367 @@ module conv_cluster_tb;
     check_job_end(0);
   endtask
 
+  // Saturation flag
+  // Every job is a 1x1 job of built sums (sum_job), at SHIFT s and SCALE
+  // 2^e. A kept step is then 2^(s-e) sums, so the sums near the top can be
+  // put exactly at, below and above the half. At most one sum of a job
+  // saturates, and its place names the requantizer that takes it.
+  localparam int SAT_NONE = 0;
+  localparam int SAT_CARRY = 1;
+  localparam int SAT_TIE = 2;
+  localparam int SAT_HIGH = 3;
+  localparam int SAT_ALL = 4;
+  localparam real SAT_WAIT_NS = 8000.0;
+
+  // Sums that round to at most 127, whatever the mode, and one of the given
+  // kind that saturates in place: rounded up from a kept 127 (carry), the
+  // tie at 127.5 (tie), or a kept value with one bit above the seven and
+  // dropped bits below the half (high). Or sums that all saturate. With e at
+  // or above SHIFT nothing is dropped, and only the high kind is built. top
+  // is the largest sum that does not saturate.
+  function automatic void sat_slots(int shift, int e, int kind, int place, ref round_slot_t slots[$],
+                                    output int top);
+    int step;
+    int half;
+    int lift;
+    int b;
+    int b_max;
+    slots.delete();
+    lift = e - shift;
+    step = 1 << (shift - e);
+    half = step / 2;
+    top = (shift >= e + 2) ? 127 * step + half - 1 : 127 >> lift;
+    if (kind == SAT_ALL) begin
+      while (slots.size() < ROUND_SLOTS)
+        add_round_slot(slots, rng_range(top + 1, ROUND_SUM_MAX), 127, 127);
+      return;
+    end
+
+    if (shift >= e + 2) begin
+      add_round_slot(slots, 127 * step, 127, 127);
+      add_round_slot(slots, top, 127, 127);
+      add_round_slot(slots, 126 * step + half, 127, 126, 1'b1);
+      add_round_slot(slots, 126 * step + half + 1, 127, 127);
+      for (int p = 0; p < 4; p++)
+        add_round_slot(slots, 127 * step + rng_range(0, half - 1), 127, 127, 1'b0, p);
+      // the products of the interface's examples at SHIFT 4
+      if (shift == 4 && e == 0) begin
+        add_round_slot(slots, 200, 13, 12, 1'b1);
+        add_round_slot(slots, 205, 13, 13);
+        add_round_slot(slots, 280, 18, 18, 1'b1);
+      end
+    end else begin
+      if (kind == SAT_CARRY || kind == SAT_TIE)
+        $fatal(1, "no rounding at SHIFT %0d and SCALE 2^%0d", shift, e);
+      add_round_slot(slots, top, top << lift, top << lift);
+    end
+    add_round_slot(slots, 0, 0, 0);
+    add_round_slot(slots, -1, 0, 0);
+    add_round_slot(slots, -rng_range(2, 100000), 0, 0);
+
+    case (kind)
+      SAT_CARRY: add_round_slot(slots, 127 * step + half + rng_range(1, half - 1), 127, 127, 1'b0, place);
+      SAT_TIE: add_round_slot(slots, 127 * step + half, 127, 127, 1'b1, place);
+      SAT_HIGH: begin
+        if (shift >= e + 2) begin
+          b_max = 7;
+          while ((2 << b_max) * step + half <= ROUND_SUM_MAX)
+            b_max++;
+          b = rng_range(7, b_max);
+          add_round_slot(slots, (1 << b) * step + rng_range(0, half - 1), 127, 127, 1'b0, place);
+        end else begin
+          b = rng_range((lift < 7) ? 7 - lift : 0, 17);
+          add_round_slot(slots, 1 << b, 127, 127, 1'b0, place);
+        end
+      end
+      default: ;
+    endcase
+
+    while (slots.size() < ROUND_SLOTS)
+      add_round_slot(slots, rng_range(-1000, top), -1, -1);
+  endfunction
+
+  function automatic conv_job sat_job(int groups, int shift, int e, int round_even, int kind, int place);
+    layer_t l;
+    conv_job job;
+    round_slot_t slots[$];
+    round_slot_t placed[ROUND_SLOTS];
+    int top;
+    int clamped;
+    l = make_layer(1, 1, 1, 0, 0, LANES * groups, 1, LANES * groups, 0, 1, groups, ROUND_BRICKS, ROUND_BRICKS);
+    l.scale = 1 << e;
+    l.shift = shift;
+    l.round_even = round_even;
+    sat_slots(shift, e, kind, place, slots, top);
+    place_round_slots(slots, placed);
+    job = sum_job(l, LANES, placed);
+
+    // The model against the results worked out here: a sum above top
+    // saturates in both modes, and no other does
+    clamped = 0;
+    foreach (placed[i]) begin
+      for (int mode = 0; mode < 2; mode++)
+        check_equal($sformatf("model clamp at SHIFT %0d, SCALE %0d, sum %0d, ROUND_EVEN %0d", shift, l.scale,
+                              placed[i].sum, mode),
+                    32'(clamps(placed[i].sum, l.scale, shift, mode)), 32'(placed[i].sum > top));
+      if (placed[i].half_up >= 0) begin
+        check_equal($sformatf("model at SHIFT %0d, SCALE %0d, sum %0d, half up", shift, l.scale, placed[i].sum),
+                    32'(requantize(placed[i].sum, l.scale, shift, 0)), 32'(placed[i].half_up));
+        check_equal($sformatf("model at SHIFT %0d, SCALE %0d, sum %0d, half even", shift, l.scale, placed[i].sum),
+                    32'(requantize(placed[i].sum, l.scale, shift, 1)), 32'(placed[i].half_even));
+      end
+      if (placed[i].sum > top) begin
+        clamped++;
+        if (kind != SAT_ALL && 2 * ((i % LANES) % 2) + (i / LANES) % 2 != place)
+          $fatal(1, "saturating sum %0d is not in place %0d", placed[i].sum, place);
+      end
+    end
+    if (clamped != ((kind == SAT_ALL) ? ROUND_SLOTS : (kind == SAT_NONE) ? 0 : 1))
+      $fatal(1, "%0d saturating sums in a job of kind %0d", clamped, kind);
+    return job;
+  endfunction
+
+  // Three passes over two rows, with the shift chosen so that the largest
+  // sum of the job just does not saturate
+  function automatic conv_job clamp_free_job();
+    layer_t l;
+    conv_job job;
+    int peak;
+    int sum;
+    l = make_layer(3, 1, 1, 1, 1, 12, 3, 12, 0, 2, 2, 2, 6);
+    if (layer_error(l) != "")
+      $fatal(1, "layer without saturation: %s", layer_error(l));
+    job = new(l);
+    job.fill_random(0, 4);
+    job.random_weights();
+    peak = 0;
+    for (int oy = 0; oy < l.rows; oy++)
+      for (int ox = 0; ox < l.ow; ox++)
+        for (int k = 0; k < 16; k++) begin
+          sum = job.window_sum(oy, ox, k);
+          if (sum > peak)
+            peak = sum;
+        end
+    if (peak == 0)
+      $fatal(1, "layer without saturation has no positive sum");
+    job.cfg.scale = rng_range(1, 255);
+    job.cfg.round_even = rng_range(0, 1);
+    job.cfg.shift = 0;
+    while (clamps(peak, job.cfg.scale, job.cfg.shift, job.cfg.round_even))
+      job.cfg.shift++;
+    return job;
+  endfunction
+
+  task automatic wait_tile(int t, real limit_ns);
+    real deadline;
+    deadline = $realtime + limit_ns;
+    while (expected[t].size() > 0) begin
+      @(posedge core_clk);
+      if ($realtime > deadline) begin
+        fail($sformatf("tile %0d still owes %0d result beats", t, expected[t].size()));
+        return;
+      end
+    end
+  endtask
+
+  // Configures and starts a job. The tile has no load beat of it yet, so the
+  // job cannot have clamped anything when the check of the clear reads.
+  task automatic sat_start(int t, conv_job job, bit first, bit check_clear);
+    layer_t previous;
+    logic [31:0] value;
+    if (!first)
+      previous = jobs[t].cfg;
+    jobs[t] = job;
+    if (first)
+      configure_tile(t);
+    else
+      reconfigure_tile(t, previous);
+    expect_job(t);
+    start_tile(t);
+    if (check_clear) begin
+      tile_read(t, REG_STATUS, value);
+      check_equal($sformatf("tile %0d STATUS SAT and busy after a start", t), 32'({value[5], value[0]}), 32'b01);
+    end
+  endtask
+
+  task automatic sat_finish(int t, bit want);
+    logic [31:0] value;
+    for (int n = 0; n < 40; n++) begin
+      tile_read(t, REG_STATUS, value);
+      if (value[0] !== 1'b1)
+        break;
+    end
+    check_equal($sformatf("tile %0d STATUS after the job", t), value, 32'h10 | (32'(want) << 5));
+  endtask
+
+  task automatic sat_run(int t, conv_job job, bit first, bit check_clear, bit want);
+    sat_start(t, job, first, check_clear);
+    add_stream(t, 1'b0);
+    merge_streams(8'h00, 0);
+    wait_tile(t, SAT_WAIT_NS);
+    sat_finish(t, want);
+  endtask
+
+  // Each STATUS read while BIST runs also checks the flag against the model
+  task automatic sat_bist(int t, bit want);
+    logic [31:0] value;
+    bit done;
+    bist_sent[t] = cycle;
+    tile_write(t, REG_CTRL, 32'h2);
+    bist_answered[t] = cycle;
+    bist_low[t] = 0;
+    bist_high[t] = 64'h7FFF_FFFF_FFFF_FFFF;
+    done = 1'b0;
+    for (int n = 0; n < 20 && !done; n++) begin
+      core_cycles(300);
+      read_bist_status(t, value);
+      check_equal($sformatf("tile %0d STATUS.SAT while BIST runs", t), 32'(value[5]), 32'(want));
+      done = (value[2] === 1'b1);
+    end
+    checks++;
+    if (!done)
+      fail($sformatf("BIST of tile %0d never finished", t));
+    check_equal($sformatf("tile %0d STATUS after BIST", t), value, 32'h14 | (32'(want) << 5));
+  endtask
+
+  // One requantizer at a time: a clamp by the rounding carry, one by a high
+  // bit, then the interface's SHIFT 4 examples without and with the tie at
+  // 127.5, each job started as soon as the one before has ended. Before the
+  // examples without a clamp comes a job of which every result saturates.
+  // Its last product stays in the output stage while the next job waits for
+  // its loads, and must not set the flag again after the start.
+  task automatic sat_requantizer(int t, conv_job work[$]);
+    bit want[5] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
+    foreach (work[i])
+      sat_run(t, work[i], i == 0, i == 1 || i == 3, want[i]);
+  endtask
+
+  task automatic sat_whole_job(int t, conv_job job);
+    logic [31:0] value;
+    sat_start(t, job, 1'b1, 1'b0);
+    add_stream(t, 1'b0);
+    merge_streams(8'h00, 0);
+    for (int n = 0; n < 3; n++) begin
+      core_cycles(300);
+      tile_read(t, REG_STATUS, value);
+      check_equal("STATUS.SAT during a job without saturation", 32'(value[5]), 32'h0);
+    end
+    wait_tile(t, SAT_WAIT_NS);
+    sat_finish(t, 1'b0);
+    ring_expect(t + 1, 1'b1, REG_STATUS, 32'hFFFF_FFFF, 2'd2, value);
+    tile_read_check(t, REG_STATUS, 32'h10, "STATUS after a write of ones");
+    sat_bist(t, 1'b0);
+  endtask
+
+  // The clamp is in the first window group. The second group's activations
+  // are held back until the refused start, so the job is still running then.
+  task automatic sat_refused_start(int t, conv_job job);
+    beat_t beats[$];
+    beat_t part[$];
+    int windows[$];
+    int first;
+    load_t item;
+    logic [31:0] value;
+    real deadline;
+    sat_start(t, job, 1'b1, 1'b0);
+    jobs[t].stream(1'b0, beats, windows);
+    jobs[t].group_beats(0, 0, 0, 1'b0, part);
+    first = part.size();
+    foreach (windows[i])
+      if (windows[i] != 0)
+        first++;
+    item.tiles = 8'(1 << t);
+    for (int i = 0; i < first; i++) begin
+      item.beat = beats[i];
+      load_queue.push_back(item);
+    end
+
+    deadline = $realtime + SAT_WAIT_NS;
+    while (!sat[t].low && $realtime < deadline)
+      @(posedge core_clk);
+    checks++;
+    if (!sat[t].low)
+      fail($sformatf("tile %0d sent no saturated result in its first window group", t));
+    ring_expect(t + 1, 1'b1, REG_CTRL, 32'h1, 2'd3, value);
+    tile_read(t, REG_STATUS, value);
+    check_equal("STATUS SAT and busy after a refused start", 32'({value[5], value[0]}), 32'b11);
+
+    for (int i = first; i < beats.size(); i++) begin
+      item.beat = beats[i];
+      load_queue.push_back(item);
+    end
+    wait_tile(t, SAT_WAIT_NS);
+    sat_finish(t, 1'b1);
+  endtask
+
+  task automatic sat_bist_kept(int t, conv_job job);
+    sat_run(t, job, 1'b1, 1'b0, 1'b1);
+    sat_bist(t, 1'b1);
+  endtask
+
+  // The second start goes out as soon as the first job's last result is in,
+  // with no read between
+  task automatic sat_back_to_back(int t, conv_job work[$]);
+    logic [31:0] value;
+    sat_start(t, work[0], 1'b1, 1'b0);
+    add_stream(t, 1'b0);
+    merge_streams(8'h00, 0);
+    wait_tile(t, SAT_WAIT_NS);
+    sat_run(t, work[1], 1'b0, 1'b1, 1'b1);
+    ring_expect(t + 1, 1'b1, REG_STATUS, 32'h0, 2'd2, value);
+    ring_expect(t + 1, 1'b1, REG_STATUS, 32'hFFFF_FFDF, 2'd2, value);
+    tile_read_check(t, REG_STATUS, 32'h30, "STATUS after refused writes");
+  endtask
+
+  task automatic test_saturation();
+    conv_job work[TILES][$];
+    int shift;
+    int e;
+
+    // All data is drawn before the first job, because the design's timing
+    // sets the order of the tiles' ring accesses
+    for (int t = 0; t < 4; t++) begin
+      e = rng_range(0, 15);
+      work[t].push_back(sat_job(1, e + rng_range(2, 10), e, t % 2, SAT_CARRY, t));
+      e = rng_range(0, 15);
+      work[t].push_back(sat_job(1, e + rng_range(2, 10), e, 1 - t % 2, SAT_HIGH, t));
+      work[t].push_back(sat_job(1, 4, 0, t % 2, SAT_ALL, -1));
+      work[t].push_back(sat_job(1, 4, 0, t % 2, SAT_NONE, -1));
+      work[t].push_back(sat_job(1, 4, 0, 1 - t % 2, SAT_TIE, t));
+    end
+    work[4].push_back(clamp_free_job());
+    e = rng_range(0, 15);
+    work[5].push_back(sat_job(2, e + rng_range(2, 10), e, rng_range(0, 1), SAT_CARRY, rng_range(0, 3)));
+    shift = rng_range(0, 15);
+    work[6].push_back(sat_job(1, shift, rng_range(shift, 15), rng_range(0, 1), SAT_HIGH, rng_range(0, 3)));
+    e = rng_range(0, 15);
+    work[7].push_back(sat_job(1, e + rng_range(2, 10), e, rng_range(0, 1), SAT_TIE, rng_range(0, 3)));
+    e = rng_range(0, 15);
+    work[7].push_back(sat_job(1, e + rng_range(2, 10), e, rng_range(0, 1), SAT_HIGH, rng_range(0, 3)));
+
+    fork
+      sat_requantizer(0, work[0]);
+      sat_requantizer(1, work[1]);
+      sat_requantizer(2, work[2]);
+      sat_requantizer(3, work[3]);
+      sat_whole_job(4, work[4][0]);
+      sat_refused_start(5, work[5][0]);
+      sat_bist_kept(6, work[6][0]);
+      sat_back_to_back(7, work[7]);
+    join
+
+    // A core reset with the flag set on every tile but tile 4
+    @(posedge core_clk);
+    #(phase_ns(core_period_ns));
+    core_rst_n = 1'b0;
+    core_cycles(trand(20, 60));
+    #(phase_ns(core_period_ns));
+    core_rst_n = 1'b1;
+    wait_core_open();
+    for (int t = 0; t < TILES; t++)
+      tile_read_check(t, REG_STATUS, 32'h10, "STATUS after a core reset");
+  endtask
+
   // Random layers on every tile, with tiles 2 and 3 and tiles 4 and 5 sharing
   // a layer and its weights when the draw says so, and random gaps on both
   // streams
@@ -2244,6 +2650,7 @@ module conv_cluster_tb;
       "ring_core": return 20000.0;
       "registers": return 14000.0;
       "rounding": return 20000.0;
+      "saturation": return 20000.0;
       "bist": return 12000.0;
       default: return 20000.0;
     endcase
@@ -2269,6 +2676,8 @@ module conv_cluster_tb;
     for (int i = 0; i < test_name.len(); i++)
       name_hash = name_hash * 31 + longint'(test_name[i]);
     rng_seed(longint'(seed) * 1000003 + name_hash);
+    foreach (sat[t])
+      sat[t] = new();
     timing_state = timing_state ^ (longint'(seed) << 20);
     $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, core_period_ns,
              ring_period_ns);
@@ -2309,6 +2718,7 @@ module conv_cluster_tb;
       "ring_core": test_ring_core();
       "registers": test_registers();
       "rounding": test_rounding();
+      "saturation": test_saturation();
       "bist": test_bist();
       "random": test_random();
       default: fail($sformatf("no test named %s", test_name));
diff --git a/tb/conv_model.sv b/tb/conv_model.sv
index e5f6183..2e7cef8 100644
--- a/tb/conv_model.sv
+++ b/tb/conv_model.sv
@@ -42,8 +42,12 @@ package conv_model;
     logic [255:0] data;
   } beat_t;
 
+  // saturated: a value of the beat was clamped; job: the job's number on its
+  // tile, which the bench gives
   typedef struct packed {
     logic last;
+    logic saturated;
+    int job;
     logic [255:0] data;
   } result_t;
 
@@ -176,7 +180,8 @@ package conv_model;
     return int'(signed'(low));
   endfunction
 
-  function automatic int requantize(int sum, int scale, int shift, int round_even);
+  // The rounded value before the clamp to 127
+  function automatic longint unsigned rounded(int sum, int scale, int shift, int round_even);
     longint unsigned product;
     longint unsigned kept;
     longint unsigned dropped;
@@ -191,7 +196,17 @@ package conv_model;
       if (dropped > half || (dropped == half && (round_even == 0 || kept[0])))
         kept++;
     end
-    return (kept > 127) ? 127 : int'(kept);
+    return kept;
+  endfunction
+
+  function automatic int requantize(int sum, int scale, int shift, int round_even);
+    longint unsigned value;
+    value = rounded(sum, scale, shift, round_even);
+    return (value > 127) ? 127 : int'(value);
+  endfunction
+
+  function automatic bit clamps(int sum, int scale, int shift, int round_even);
+    return rounded(sum, scale, shift, round_even) > 127;
   endfunction
 
   // Zero-free entries of one brick of 16 values
@@ -363,19 +378,32 @@ package conv_model;
       return wrap24(sum);
     endfunction
 
-    function logic [255:0] result_beat(int oy, int ox);
+    function logic [255:0] result_beat(int oy, int ox, output bit saturated);
       byte values[16];
-      for (int k = 0; k < 16; k++)
-        values[k] = byte'(requantize(window_sum(oy, ox, k), cfg.scale, cfg.shift, cfg.round_even));
+      int sum;
+      saturated = 1'b0;
+      for (int k = 0; k < 16; k++) begin
+        sum = window_sum(oy, ox, k);
+        values[k] = byte'(requantize(sum, cfg.scale, cfg.shift, cfg.round_even));
+        if (clamps(sum, cfg.scale, cfg.shift, cfg.round_even))
+          saturated = 1'b1;
+      end
       return encode_beat(values);
     endfunction
 
     // Results in loop order: row, window group, lane
     function void results(ref result_t expected[$]);
+      result_t beat;
+      bit saturated;
+      beat.job = 0;
       for (int row = 0; row < cfg.rows; row++)
         for (int g = 0; g < cfg.groups; g++)
-          for (int l = 0; l < LANES; l++)
-            expected.push_back({(l == LANES - 1), result_beat(cfg.row_first + row, LANES * g + l)});
+          for (int l = 0; l < LANES; l++) begin
+            beat.last = (l == LANES - 1);
+            beat.data = result_beat(cfg.row_first + row, LANES * g + l, saturated);
+            beat.saturated = saturated;
+            expected.push_back(beat);
+          end
     endfunction
 
     // Load stream
@@ -550,4 +578,49 @@ package conv_model;
     endfunction
   endclass
 
+  // STATUS.SAT of one tile, as the values that a read may return. An accepted
+  // START clears it, and it may rise from then on only when the job clamps a
+  // result. The clamp comes before that result's beat leaves the tile, so the
+  // flag must read set once the bench has taken such a beat of the running
+  // job. BIST, refused writes and reads leave it alone.
+  class sat_flag;
+    bit low;
+    bit high;
+    int job;
+
+    function new();
+      clear();
+    endfunction
+
+    // Core reset
+    function void clear();
+      low = 1'b0;
+      high = 1'b0;
+      job = -1;
+    endfunction
+
+    function void start(int number, bit saturates);
+      low = 1'b0;
+      high = saturates;
+      job = number;
+    endfunction
+
+    function void taken(result_t beat);
+      if (beat.saturated && beat.job == job)
+        low = 1'b1;
+    endfunction
+
+    // Empty when a read that went out while the flag was at least low_before
+    // may return value
+    function string judge(logic value, bit low_before);
+      if (value !== 1'b0 && value !== 1'b1)
+        return "STATUS.SAT is unknown";
+      if (value && !high)
+        return "STATUS.SAT is set, but no result of the job since the last start or core reset saturates";
+      if (!value && low_before)
+        return "STATUS.SAT is clear after a saturated result of the job left the tile";
+      return "";
+    endfunction
+  endclass
+
 endpackage
