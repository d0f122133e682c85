diff --git a/designs/conv_cluster.json b/designs/conv_cluster.json
index 2466635..f51ddfe 100644
--- a/designs/conv_cluster.json
+++ b/designs/conv_cluster.json
@@ -80,6 +80,7 @@
       "+test=ring_reset",
       "+test=ring_core",
       "+test=registers",
+      "+test=rounding",
       "+test=bist",
       "+test=random +seed=3"
     ]
diff --git a/designs/conv_tile.json b/designs/conv_tile.json
index 74c577c..2b4faed 100644
--- a/designs/conv_tile.json
+++ b/designs/conv_tile.json
@@ -81,6 +81,7 @@
       "+test=ring_reset",
       "+test=ring_core",
       "+test=registers",
+      "+test=rounding",
       "+test=bist",
       "+test=random +seed=3"
     ]
diff --git a/doc/interface.rst b/doc/interface.rst
index 72dbb4e..6a9b428 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -156,10 +156,85 @@ nothing. Padding on the bottom and right follows from the input size and
 the output width, so only the top and left amounts are configured. Sums are
 24-bit two's complement and wrap on overflow.
 
-The result is ``r[k] = min(127, (max(0, sum[k]) * SCALE + R) >> SHIFT)``,
-where ``R`` is ``2^(SHIFT-1)`` when ``SHIFT > 0`` and 0 otherwise, the
-product is formed without loss, and *SCALE* (16 bits, unsigned) and
-*SHIFT* (0 to 31) come from the ``QUANT`` register.
+Each sum is then requantized with *SCALE* (16 bits, unsigned), *SHIFT* (0
+to 31) and *ROUND_EVEN* from the ``QUANT`` register. The product
+``p = max(0, sum[k]) * SCALE`` is formed without loss and shifted right to
+the kept value ``q = p >> SHIFT``. The dropped bits ``p mod 2^SHIFT`` are
+compared with one half, ``h = 2^(SHIFT-1)``, and decide whether ``q`` goes
+up by one:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 28 44
+
+   * - Dropped bits
+     - ``ROUND_EVEN`` = 0 (half up)
+     - ``ROUND_EVEN`` = 1 (half to even)
+   * - below ``h``
+     - ``q``
+     - ``q``
+   * - exactly ``h`` (a tie)
+     - ``q + 1``
+     - ``q + 1`` when ``q`` is odd, ``q`` when it is even
+   * - above ``h``
+     - ``q + 1``
+     - ``q + 1``
+
+The result is ``r[k] = min(127, rounded value)``, so saturation follows the
+rounding. Put another way, with ``ROUND_EVEN`` = 1 the kept value goes up
+when the first dropped bit is 1 and either a lower dropped bit is 1 or the
+kept value is odd, and with ``ROUND_EVEN`` = 0 the result is
+``min(127, (p + h) >> SHIFT)``. With ``SHIFT`` = 0 nothing is dropped and
+both modes give ``min(127, p)``.
+
+Some results with ``SHIFT`` = 4, where ``h`` is 8:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 12 12 12 16 18 18
+
+   * - ``sum[k]``
+     - ``SCALE``
+     - ``p``
+     - ``q``
+     - Dropped bits
+     - ``ROUND_EVEN`` = 0
+     - ``ROUND_EVEN`` = 1
+   * - 40
+     - 5
+     - 200
+     - 12
+     - 8 (tie)
+     - 13
+     - 12
+   * - 41
+     - 5
+     - 205
+     - 12
+     - 13
+     - 13
+     - 13
+   * - 56
+     - 5
+     - 280
+     - 17
+     - 8 (tie)
+     - 18
+     - 18
+   * - 2024
+     - 1
+     - 2024
+     - 126
+     - 8 (tie)
+     - 127
+     - 126
+   * - 2040
+     - 1
+     - 2040
+     - 127
+     - 8 (tie)
+     - 127 (128 saturated)
+     - 127 (128 saturated)
 
 Work order
 ----------
@@ -394,7 +469,8 @@ register lives in the core domain and is reset by the core reset.
    * - 0x09
      - ``QUANT``
      - RW
-     - ``[15:0]`` SCALE, ``[20:16]`` SHIFT
+     - ``[15:0]`` SCALE, ``[20:16]`` SHIFT, ``[21]`` ``ROUND_EVEN``: ties
+       round up (0) or to even (1), see `Convolution`_
    * - 0x0A
      - ``ID``
      - R
@@ -442,7 +518,9 @@ Conflicts
      - Refused with status 3. While BIST runs the tile takes no load
        beats and returns no load credits.
    * - Write to ``KERNEL`` to ``QUANT`` during a job
-     - Refused with status 3.
+     - Refused with status 3. The register keeps its value, so a job runs
+       to its end with the layer, scale and rounding mode that it started
+       with.
    * - A ring request and a core reset
      - Decided in the core domain at the cycle that the request arrives
        there: in reset, status 1 and nothing written; otherwise done.
diff --git a/doc/specification.rst b/doc/specification.rst
index 6a871ed..df22eaa 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -176,6 +176,15 @@ values of 7 bits) and encodes the one at its head into a zero-free result
 beat on its way to the port, which takes 112 bits an entry instead of
 208.
 
+Ties round up, or to even when ``QUANT.ROUND_EVEN`` is set (the interface
+document gives the rule under *Convolution*). For each sum the stage takes
+the first dropped bit, the OR of the lower dropped bits and the lowest kept
+bit, and adds one to the kept value when the first dropped bit is set and
+either the mode is half up or one of the other two bits is set. Saturation
+comes after that addition. The stage reads the mode straight from the
+register, as it does the scale and shift, because a write to ``QUANT``
+during a job is refused.
+
 Pair-done events enter a three-entry buffer of the psum store. An event
 returns its credit when its first lane pair issues, and an event that finds
 the buffer empty issues its first lane pair straight from its inputs. The
diff --git a/rtl/tile/conv_tile.v b/rtl/tile/conv_tile.v
index 9bb0fab..affd95b 100644
--- a/rtl/tile/conv_tile.v
+++ b/rtl/tile/conv_tile.v
@@ -98,6 +98,7 @@ module conv_tile #(
     wire [5:0]  cfg_pass_len;
     wire [15:0] cfg_scale;
     wire [4:0]  cfg_shift;
+    wire        cfg_round_even;
     wire        job_start;
     wire        bist_start;
 
@@ -206,6 +207,7 @@ module conv_tile #(
         .scan_en(scan_en),
         .cfg_scale(cfg_scale),
         .cfg_shift(cfg_shift),
+        .cfg_round_even(cfg_round_even),
         .pair_valid(pair_valid),
         .pair_sums(pair_sums),
         .pair_group(pair_group),
@@ -306,6 +308,7 @@ module conv_tile #(
         .cfg_pass_len(cfg_pass_len),
         .cfg_scale(cfg_scale),
         .cfg_shift(cfg_shift),
+        .cfg_round_even(cfg_round_even),
         .job_start(job_start),
         .bist_start(bist_start),
         .job_busy(engine_busy | out_busy),
diff --git a/rtl/tile/out_stage.v b/rtl/tile/out_stage.v
index 0ec783e..16ecf4a 100644
--- a/rtl/tile/out_stage.v
+++ b/rtl/tile/out_stage.v
@@ -12,6 +12,7 @@ module out_stage #(
     input  wire          scan_en,
     input  wire [15:0]   cfg_scale,
     input  wire [4:0]    cfg_shift,
+    input  wire          cfg_round_even,
 
     input  wire          sum_valid,
     input  wire [95:0]   sum_data,
@@ -87,14 +88,23 @@ module out_stage #(
     // Rounding shift and saturation. Adding 2^(SHIFT-1) and shifting by SHIFT
     // equals shifting the doubled product by SHIFT, adding its lowest bit and
     // halving. With SHIFT = 0 that bit is zero, so no case is needed for it,
-    // and only seven bits need an adder.
+    // and only seven bits need an adder. The lowest bit of the shifted value
+    // is the first dropped bit and the next one the kept value's lowest.
+    // Rounding half to even (QUANT.round_even) adds the first dropped bit only
+    // if a lower dropped bit is set or the kept value is odd. round_even is
+    // read straight from QUANT, which no write changes during a job.
     wire [27:0] results;
+    wire [38:0] dropped_mask = ~({39{1'b1}} << shift);
+    wire [38:0] lower_mask = {1'b0, dropped_mask[38:1]};
 
     generate
         for (s = 0; s < 4; s = s + 1) begin : gen_requantize
-            wire [39:0] shifted = {x_products[39*s +: 39], 1'b0} >> shift;
+            wire [38:0] product = x_products[39*s +: 39];
+            wire [39:0] shifted = {product, 1'b0} >> shift;
             wire above = |shifted[39:8];
-            wire [7:0] rounded = {1'b0, shifted[7:1]} + {7'd0, shifted[0]};
+            wire lower_dropped = |(product & lower_mask);
+            wire round_up = shifted[0] & (~cfg_round_even | lower_dropped | shifted[1]);
+            wire [7:0] rounded = {1'b0, shifted[7:1]} + {7'd0, round_up};
             assign results[7*s +: 7] = (above | rounded[7]) ? 7'd127 : rounded[6:0];
         end
     endgenerate
diff --git a/rtl/tile/tile_output.v b/rtl/tile/tile_output.v
index 17da8fa..9e25174 100644
--- a/rtl/tile/tile_output.v
+++ b/rtl/tile/tile_output.v
@@ -8,6 +8,7 @@ module tile_output #(
     input  wire                scan_en,
     input  wire [15:0]         cfg_scale,
     input  wire [4:0]          cfg_shift,
+    input  wire                cfg_round_even,
 
     input  wire                pair_valid,
     input  wire [48*LANES-1:0] pair_sums,
@@ -84,6 +85,7 @@ module tile_output #(
         .scan_en(scan_en),
         .cfg_scale(cfg_scale),
         .cfg_shift(cfg_shift),
+        .cfg_round_even(cfg_round_even),
         .sum_valid(sum_valid),
         .sum_data(sum_data),
         .sum_step(sum_step),
diff --git a/rtl/tile/tile_regs.v b/rtl/tile/tile_regs.v
index ae079cb..fa8c6eb 100644
--- a/rtl/tile/tile_regs.v
+++ b/rtl/tile/tile_regs.v
@@ -30,6 +30,7 @@ module tile_regs #(
     output wire [5:0]       cfg_pass_len,
     output wire [15:0]      cfg_scale,
     output wire [4:0]       cfg_shift,
+    output wire             cfg_round_even,
     output reg              job_start,
     output reg              bist_start,
     input  wire             job_busy,
@@ -62,7 +63,7 @@ module tile_regs #(
     reg [19:0] out_size;
     reg [21:0] loops;
     reg [11:0] pass;
-    reg [20:0] quant;
+    reg [21:0] quant;
     reg [15:0] results;
 
     // A start pulse still on its way to the job or BIST logic counts as
@@ -141,7 +142,7 @@ module tile_regs #(
             end
             ADDR_QUANT: begin
                 reg_rdata[15:0] = quant[15:0];
-                reg_rdata[20:16] = quant[20:16];
+                reg_rdata[21:16] = quant[21:16];
                 if (reg_write && job_active) begin
                     reg_status = STATUS_BUSY;
                 end
@@ -280,9 +281,9 @@ module tile_regs #(
 
     always @(posedge quant_clk) begin
         if (!rst_n) begin
-            quant <= 21'd0;
+            quant <= 22'd0;
         end else begin
-            quant <= {reg_wdata[20:16], reg_wdata[15:0]};
+            quant <= {reg_wdata[21:16], reg_wdata[15:0]};
         end
     end
 
@@ -311,5 +312,6 @@ module tile_regs #(
     assign cfg_pass_len = pass[11:6];
     assign cfg_scale = quant[15:0];
     assign cfg_shift = quant[20:16];
+    assign cfg_round_even = quant[21];
 
 endmodule
diff --git a/tb/bench.mk b/tb/bench.mk
index 1321339..e970a58 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -16,7 +16,7 @@ FAULTY_MODELS := tb/models/faulty/fakeram7_256x32.v $(filter-out tb/models/faker
 BENCH_PERIOD := 0.937
 
 # Runs of the sign-off bench, a test name with an optional seed after a colon
-BENCH_RUNS := workload sparsity kernels backpressure core_reset ring_reset ring_core registers bist random:3
+BENCH_RUNS := workload sparsity kernels backpressure core_reset ring_reset ring_core registers rounding bist random:3
 
 BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
 FAULTY_BIN := $(BENCH_DIR)/faulty/V$(BENCH_TOP)
diff --git a/tb/conv_cluster_tb.sv b/tb/conv_cluster_tb.sv
index 7a4ac76..e927cb2 100644
--- a/tb/conv_cluster_tb.sv
+++ b/tb/conv_cluster_tb.sv
@@ -527,6 +527,7 @@ module conv_cluster_tb;
     l.pass_len = pass_len;
     l.scale = 1;
     l.shift = 0;
+    l.round_even = 0;
     return l;
   endfunction
 
@@ -916,6 +917,8 @@ module conv_cluster_tb;
     add_shared_streams(8'hFF, 1'b0, 1);
     merge_streams(8'h00, 0);
     stream_beats = load_queue.size();
+    for (int t = 0; t < TILES; t++)
+      jobs[t].cfg.round_even = rng_range(0, 1);
     for (int t = 0; t < TILES; t++) begin
       expect_job(t);
       configure_tile(t);
@@ -1651,6 +1654,403 @@ module conv_cluster_tb;
     check_equal("STATUS after the second job", value, 32'h10);
   endtask
 
+  // Output rounding at every SHIFT in both modes. Each job is a 1x1 layer in
+  // which lane l has nonzeros only in channels 2l and 2l+1 of every brick, so
+  // each window's sums use weights of their own and every window and output
+  // channel can be given a sum of the test's choosing. The tiles take the
+  // shifts in turn, so that each of them rounds in both modes.
+  localparam int ROUND_TILES = TILES;
+  localparam int ROUND_BRICKS = 8;
+  localparam int ROUND_SUM_MAX = 127 * 127 * (2 * ROUND_BRICKS - 1) + 127;
+  localparam int ROUND_SLOTS = 16 * LANES;
+  localparam int ROUND_WIDE_LANES = 2;
+  localparam int ROUND_WIDE_BRICKS = 24;
+
+  // A sum and its results in the two modes as worked out here, or -1 where
+  // only the model gives them. The output stage takes two lanes and two
+  // channels at once, so place 2 * (lane % 2) + channel % 2 names the sum's
+  // position there, and -1 lets it go anywhere.
+  typedef struct {
+    int sum;
+    bit tie;
+    int half_up;
+    int half_even;
+    int place;
+  } round_slot_t;
+
+  typedef struct {
+    int shift;
+    int round_even;
+    bit fresh;
+    bit refuse;
+  } round_step_t;
+
+  int round_runs[2][32];
+  int round_ties_even = 0;
+  int round_ties_odd = 0;
+
+  function automatic int clip127(int value);
+    return (value > 127) ? 127 : value;
+  endfunction
+
+  function automatic round_slot_t round_slot(int sum, int half_up, int half_even, bit tie = 1'b0, int place = -1);
+    round_slot_t slot;
+    slot.sum = sum;
+    slot.tie = tie;
+    slot.half_up = half_up;
+    slot.half_even = half_even;
+    slot.place = place;
+    return slot;
+  endfunction
+
+  function automatic void add_round_slot(ref round_slot_t slots[$], input int sum, input int half_up,
+                                        input int half_even, input bit tie = 1'b0, input int place = -1);
+    slots.push_back(round_slot(sum, half_up, half_even, tie, place));
+  endfunction
+
+  // The tie (m + 0.5) * 2^SHIFT for odd j = 2m + 1, where half is the sum
+  // that makes the product 2^(SHIFT-1), and its neighbours 2^d sums away.
+  // With 2^d * SCALE at most 2^(SHIFT-2) the neighbours keep the first
+  // dropped bit and change only lower ones.
+  function automatic void add_round_tie(ref round_slot_t slots[$], input int half, input int j, input int d);
+    int m;
+    m = (j - 1) / 2;
+    add_round_slot(slots, j * half, clip127(m + 1), clip127((m % 2 == 1) ? m + 1 : m), 1'b1);
+    add_round_slot(slots, j * half + (1 << d), clip127(m + 1), clip127(m + 1));
+    add_round_slot(slots, j * half - (1 << d), clip127(m), clip127(m));
+  endfunction
+
+  // SCALE and the sums of one job. SCALE is 2^e, with e drawn so that the
+  // ties reach 127.5 up to SHIFT 25 and neighbours fit inside the dropped
+  // bits. Higher shifts need e = 15 and keep to small results.
+  function automatic void round_slots(int shift, output int scale, ref round_slot_t slots[$]);
+    int fixed_ties[7] = '{1, 3, 5, 7, 253, 255, 257};
+    int e_low;
+    int e_high;
+    int e;
+    int half;
+    int j_max;
+    int d_max;
+    int j;
+    int sum;
+    slots.delete();
+
+    if (shift == 0) begin
+      scale = rng_range(1, 3);
+      add_round_slot(slots, 0, 0, 0);
+      add_round_slot(slots, -1, 0, 0);
+      add_round_slot(slots, ROUND_SUM_MAX, 127, 127);
+      add_round_slot(slots, 126 / scale, 126 / scale * scale, 126 / scale * scale);
+      add_round_slot(slots, 127 / scale, 127 / scale * scale, 127 / scale * scale);
+      add_round_slot(slots, 127 / scale + 1, 127, 127);
+      for (int b = 7; b < 18; b++)
+        add_round_slot(slots, 1 << b, 127, 127);
+      while (slots.size() < ROUND_SLOTS) begin
+        sum = rng_range(-20, 160 / scale);
+        add_round_slot(slots, sum, (sum > 0) ? clip127(sum * scale) : 0, (sum > 0) ? clip127(sum * scale) : 0);
+      end
+      return;
+    end
+
+    e_low = (shift > 10) ? shift - 10 : 0;
+    e_high = (shift > 2) ? shift - 2 : 0;
+    if (e_low > 15)
+      e_low = 15;
+    if (e_high > 15)
+      e_high = 15;
+    e = rng_range(e_low, e_high);
+    scale = 1 << e;
+    half = 1 << (shift - 1 - e);
+    d_max = (shift >= 2) ? shift - 2 - e : 0;
+    j_max = (ROUND_SUM_MAX - half) / half;
+    if (j_max % 2 == 0)
+      j_max--;
+
+    // the smallest and largest neighbours on the first two ties
+    foreach (fixed_ties[i])
+      if (fixed_ties[i] <= j_max)
+        add_round_tie(slots, half, fixed_ties[i], (i == 0) ? 0 : (i == 1) ? d_max : rng_range(0, d_max));
+
+    // In every place, an even kept value whose only lower dropped bit is
+    // 2^(d+e), for each d. Half to even must still round these up.
+    for (int place = 0; place < 4; place++)
+      for (int d = 0; d <= d_max && shift >= 2; d++) begin
+        j = 4 * rng_range(0, ((j_max < 253) ? j_max : 253) / 4) + 1;
+        add_round_slot(slots, j * half + (1 << d), clip127(j / 2 + 1), clip127(j / 2 + 1), 1'b0, place);
+      end
+
+    // exact multiples, saturation by one high bit, ReLU and a sum far above
+    // the range
+    for (int k = 126; k <= 128; k++)
+      if (2 * k * half <= ROUND_SUM_MAX)
+        add_round_slot(slots, 2 * k * half, clip127(k), clip127(k));
+    for (int b = shift + 7 - e; b < 18; b++)
+      add_round_slot(slots, 1 << b, 127, 127);
+    add_round_slot(slots, 0, 0, 0);
+    add_round_slot(slots, -1, 0, 0);
+    add_round_slot(slots, -rng_range(2, 100000), 0, 0);
+    add_round_slot(slots, ROUND_SUM_MAX, -1, -1);
+
+    while (slots.size() < ROUND_SLOTS) begin
+      if (rng_range(0, 1) == 0) begin
+        j = 2 * rng_range(0, ((j_max < 259) ? j_max : 259) / 2) + 1;
+        add_round_tie(slots, half, j, rng_range(0, d_max));
+      end else begin
+        sum = rng_range(0, (ROUND_SUM_MAX / 600 < half) ? ROUND_SUM_MAX : 600 * half);
+        add_round_slot(slots, sum, -1, -1);
+      end
+    end
+    while (slots.size() > ROUND_SLOTS)
+      void'(slots.pop_back());
+  endfunction
+
+  // Ties at SHIFT 31 whose products reach bit 37, which needs sums above
+  // 2^21 and so two lanes of 8 channels a brick. With SCALE 3 * 2^14 the tie
+  // of 2m + 1 = 3v puts the bits of 3v at product bits 30 to 37. Each place
+  // gets even kept values whose ties set each of bits 33 to 37, and odd ones.
+  // The other lanes have no nonzeros.
+  function automatic void wide_round_slots(output int scale, ref round_slot_t placed[ROUND_SLOTS]);
+    int even_v[5] = '{3, 11, 19, 23, 43};
+    int odd_v[3] = '{1, 5, 41};
+    round_slot_t lists[4][$];
+    int place;
+    int pick;
+    scale = 3 << 14;
+    for (place = 0; place < 4; place++) begin
+      foreach (even_v[i])
+        lists[place].push_back(round_slot(even_v[i] << 16, (3 * even_v[i] + 1) / 2, (3 * even_v[i] - 1) / 2, 1'b1,
+                                          place));
+      foreach (odd_v[i])
+        lists[place].push_back(round_slot(odd_v[i] << 16, (3 * odd_v[i] + 1) / 2, (3 * odd_v[i] + 1) / 2, 1'b1,
+                                          place));
+    end
+    for (int i = 0; i < ROUND_SLOTS; i++) begin
+      if (i % LANES >= ROUND_WIDE_LANES) begin
+        placed[i] = round_slot(0, 0, 0);
+        continue;
+      end
+      place = 2 * ((i % LANES) % 2) + (i / LANES) % 2;
+      pick = rng_range(0, lists[place].size() - 1);
+      placed[i] = lists[place][pick];
+      lists[place].delete(pick);
+    end
+  endfunction
+
+  // Slots in random positions, those with a place among that place's
+  // positions first
+  function automatic void place_round_slots(round_slot_t slots[$], ref round_slot_t placed[ROUND_SLOTS]);
+    bit taken[ROUND_SLOTS];
+    int free[$];
+    int pick;
+    foreach (taken[i])
+      taken[i] = 1'b0;
+    for (int pass = 0; pass < 2; pass++)
+      foreach (slots[n]) begin
+        if ((pass == 0) != (slots[n].place >= 0))
+          continue;
+        free.delete();
+        for (int i = 0; i < ROUND_SLOTS; i++)
+          if (!taken[i] && (slots[n].place < 0 || 2 * ((i % LANES) % 2) + (i / LANES) % 2 == slots[n].place))
+            free.push_back(i);
+        if (free.size() == 0)
+          $fatal(1, "no position left for a rounding sum in place %0d", slots[n].place);
+        pick = free[rng_range(0, free.size() - 1)];
+        taken[pick] = 1'b1;
+        placed[pick] = slots[n];
+      end
+  endfunction
+
+  // Position i is output channel i / LANES of lane i % LANES. Each lane's
+  // activations are +-127 but the last, which is 1, and the weights are the
+  // sum's digits in that base.
+  function automatic conv_job round_job(int shift, bit wide);
+    layer_t l;
+    conv_job job;
+    round_slot_t slots[$];
+    round_slot_t placed[ROUND_SLOTS];
+    int scale;
+    int lane;
+    int k;
+    int channel;
+    int rest;
+    int digit;
+    int activation;
+    int ties_even;
+    int ties_odd;
+    int lanes;
+    int bricks;
+    int per_brick;
+    int terms;
+    lanes = wide ? ROUND_WIDE_LANES : LANES;
+    bricks = wide ? ROUND_WIDE_BRICKS : ROUND_BRICKS;
+    per_brick = 16 / lanes;
+    terms = per_brick * bricks;
+    l = make_layer(1, 1, 1, 0, 0, LANES, 1, LANES, 0, 1, 1, bricks, bricks);
+    if (wide) begin
+      wide_round_slots(scale, placed);
+    end else begin
+      round_slots(shift, scale, slots);
+      place_round_slots(slots, placed);
+    end
+    l.scale = scale;
+    l.shift = shift;
+    if (layer_error(l) != "")
+      $fatal(1, "rounding layer: %s", layer_error(l));
+    job = new(l);
+
+    for (lane = 0; lane < lanes; lane++)
+      for (int term = 0; term < terms; term++) begin
+        channel = 16 * (term / per_brick) + per_brick * lane + term % per_brick;
+        job.act[job.act_index(0, lane, channel)] = (term == terms - 1) ? 8'sd1 :
+                                                   (rng_range(0, 1) == 0) ? 8'sd127 : -8'sd127;
+      end
+
+    foreach (placed[i]) begin
+      lane = i % LANES;
+      k = i / LANES;
+      rest = placed[i].sum;
+      for (int term = 0; term < terms && lane < lanes; term++) begin
+        channel = 16 * (term / per_brick) + per_brick * lane + term % per_brick;
+        activation = job.act[job.act_index(0, lane, channel)];
+        digit = rest / activation;
+        if (digit > 127)
+          digit = 127;
+        if (digit < -127)
+          digit = -127;
+        job.wgt[job.wgt_index(k, 0, 0, channel)] = byte'(digit);
+        rest -= digit * activation;
+      end
+      if (rest != 0 || job.window_sum(0, lane, k) != placed[i].sum)
+        $fatal(1, "rounding sum %0d of lane %0d channel %0d cannot be built", placed[i].sum, lane, k);
+    end
+
+    // The model against the results worked out here. From SHIFT 1 up a job
+    // must hold ties below 127 with both even and odd kept values.
+    ties_even = 0;
+    ties_odd = 0;
+    foreach (placed[i]) begin
+      if (placed[i].half_up < 0)
+        continue;
+      check_equal($sformatf("model at SHIFT %0d, SCALE %0d, sum %0d, half up", shift, scale, placed[i].sum),
+                  32'(requantize(placed[i].sum, scale, shift, 0)), 32'(placed[i].half_up));
+      check_equal($sformatf("model at SHIFT %0d, SCALE %0d, sum %0d, half even", shift, scale, placed[i].sum),
+                  32'(requantize(placed[i].sum, scale, shift, 1)), 32'(placed[i].half_even));
+      if (placed[i].tie && placed[i].half_up != placed[i].half_even)
+        ties_even++;
+      if (placed[i].tie && placed[i].half_up == placed[i].half_even && placed[i].half_up < 127)
+        ties_odd++;
+    end
+    if (shift > 0 && (ties_even == 0 || ties_odd == 0))
+      $fatal(1, "SHIFT %0d: %0d ties with an even and %0d with an odd kept value", shift, ties_even, ties_odd);
+    round_ties_even += ties_even;
+    round_ties_odd += ties_odd;
+    return job;
+  endfunction
+
+  task automatic run_round_step(int t, round_step_t step, conv_job data, bit first);
+    layer_t previous;
+    logic [31:0] value;
+    if (!first)
+      previous = jobs[t].cfg;
+    if (step.fresh)
+      jobs[t] = data;
+    jobs[t].cfg.round_even = step.round_even;
+    if (first)
+      configure_tile(t);
+    else
+      reconfigure_tile(t, previous);
+    expect_job(t);
+    start_tile(t);
+
+    // The tile has no load beats yet, so it is still busy
+    if (step.refuse) begin
+      ring_expect(t + 1, 1'b1, REG_QUANT, reg_quant(jobs[t].cfg) ^ (32'h1 << 21), 2'd3, value);
+      tile_read_check(t, REG_QUANT, reg_quant(jobs[t].cfg), "QUANT after a refused write of ROUND_EVEN");
+    end
+
+    add_stream(t, 1'b0);
+    merge_streams(8'h00, 0);
+    round_runs[step.round_even][step.shift]++;
+  endtask
+
+  function automatic round_step_t round_step(int shift, int round_even, bit fresh, bit refuse);
+    round_step_t step;
+    step.shift = shift;
+    step.round_even = round_even;
+    step.fresh = fresh;
+    step.refuse = refuse;
+    return step;
+  endfunction
+
+  // Every shift runs in both modes on the same data, the mode of its first
+  // job alternating along each tile. SHIFT 1 runs its first mode again after
+  // the second. The first jobs at SHIFT 2 and 13 meet a write that tries to
+  // flip ROUND_EVEN, from 0 and from 1. The wide ties run first, in
+  // one mode on each of the last two tiles, because they take far longer
+  // than the other jobs.
+  task automatic test_rounding();
+    round_step_t plan[ROUND_TILES][$];
+    conv_job data[ROUND_TILES][$];
+    round_step_t step;
+    bit configured[ROUND_TILES];
+    int remaining;
+    int first_mode;
+    bit started;
+    conv_job wide;
+    conv_job twin;
+
+    // All data is drawn before the first job, because the design's timing
+    // sets the order in which the tiles take their jobs
+    wide = round_job(31, 1'b1);
+    twin = new(wide.cfg);
+    twin.copy_activations(wide);
+    twin.copy_weights(wide);
+    data[TILES - 2].push_back(wide);
+    data[TILES - 1].push_back(twin);
+    plan[TILES - 2].push_back(round_step(31, 0, 1'b1, 1'b0));
+    plan[TILES - 1].push_back(round_step(31, 1, 1'b1, 1'b0));
+    remaining = 2;
+    for (int shift = 0; shift < 32; shift++) begin
+      first_mode = (shift / ROUND_TILES) % 2;
+      data[shift % ROUND_TILES].push_back(round_job(shift, 1'b0));
+      plan[shift % ROUND_TILES].push_back(round_step(shift, first_mode, 1'b1, shift == 2 || shift == 13));
+      plan[shift % ROUND_TILES].push_back(round_step(shift, 1 - first_mode, 1'b0, 1'b0));
+      remaining += 2;
+      if (shift == 1) begin
+        plan[shift % ROUND_TILES].push_back(round_step(shift, first_mode, 1'b0, 1'b0));
+        remaining++;
+      end
+    end
+    foreach (configured[t])
+      configured[t] = 1'b0;
+
+    while (remaining > 0) begin
+      started = 1'b0;
+      for (int t = 0; t < ROUND_TILES; t++)
+        if (plan[t].size() > 0 && expected[t].size() == 0) begin
+          step = plan[t].pop_front();
+          run_round_step(t, step, step.fresh ? data[t].pop_front() : null, !configured[t]);
+          configured[t] = 1'b1;
+          remaining--;
+          started = 1'b1;
+        end
+      if (!started)
+        @(posedge core_clk);
+    end
+    wait_results(20000 * core_period_ns);
+
+    check_job_end(0);
+    check_job_end(ROUND_TILES - 1);
+    for (int t = 0; t < ROUND_TILES; t++)
+      tile_read_check(t, REG_QUANT, reg_quant(jobs[t].cfg), "QUANT after the last job");
+    for (int shift = 0; shift < 32; shift++)
+      for (int mode = 0; mode < 2; mode++)
+        if (round_runs[mode][shift] == 0)
+          $fatal(1, "no job ran at SHIFT %0d with ROUND_EVEN %0d", shift, mode);
+    $display("%0d ties with an even kept value and %0d with an odd one, each run in both modes", round_ties_even,
+             round_ties_odd);
+  endtask
+
   // BIST on all 96 SRAMs, started over the ring
   function automatic string sram_name(int bit_index);
     if (bit_index < LANES)
@@ -1811,6 +2211,12 @@ module conv_cluster_tb;
     if (pair_shared[1])
       add_shared_streams(8'b0011_0000, 1'b1, 2);
     merge_streams(8'h00, 2);
+
+    // drawn after the streams, so that a seed keeps the data it had before
+    // the mode bit existed
+    for (int t = 0; t < TILES; t++)
+      jobs[t].cfg.round_even = rng_range(0, 1);
+
     load_gap_pct = 20;
     ready_pct = 50;
     run_jobs(8'hFF, 60000 * core_period_ns);
@@ -1837,6 +2243,7 @@ module conv_cluster_tb;
       "ring_reset": return 10000.0;
       "ring_core": return 20000.0;
       "registers": return 14000.0;
+      "rounding": return 20000.0;
       "bist": return 12000.0;
       default: return 20000.0;
     endcase
@@ -1901,6 +2308,7 @@ module conv_cluster_tb;
       "ring_reset": test_ring_reset();
       "ring_core": test_ring_core();
       "registers": test_registers();
+      "rounding": test_rounding();
       "bist": test_bist();
       "random": test_random();
       default: fail($sformatf("no test named %s", test_name));
diff --git a/tb/conv_model.sv b/tb/conv_model.sv
index 1999697..e5f6183 100644
--- a/tb/conv_model.sv
+++ b/tb/conv_model.sv
@@ -31,6 +31,7 @@ package conv_model;
     int pass_len;
     int scale;
     int shift;
+    int round_even;
   } layer_t;
 
   // One load beat as the host sends it, without its tile mask
@@ -70,7 +71,7 @@ package conv_model;
   localparam logic [31:0] MASK_OUT_SIZE = 32'h03FF_03FF;
   localparam logic [31:0] MASK_LOOPS = 32'hFF0F_03FF;
   localparam logic [31:0] MASK_PASS = 32'h003F_003F;
-  localparam logic [31:0] MASK_QUANT = 32'h001F_FFFF;
+  localparam logic [31:0] MASK_QUANT = 32'h003F_FFFF;
 
   // Stimulus generator
   // A plain xorshift, so that every simulator and gate-level run draws the
@@ -136,7 +137,7 @@ package conv_model;
   endfunction
 
   function automatic logic [31:0] reg_quant(layer_t l);
-    return 32'(l.scale) | (32'(l.shift) << 16);
+    return 32'(l.scale) | (32'(l.shift) << 16) | (32'(l.round_even) << 21);
   endfunction
 
   // Sizes that follow from a layer
@@ -163,6 +164,7 @@ package conv_model;
     if (l.bricks < 1 || l.bricks > 32) return "BRICKS out of range";
     if (l.pass_len < 1 || l.pass_len > 32) return "PASS_LEN out of range";
     if (l.scale < 0 || l.scale > 65535 || l.shift < 0 || l.shift > 31) return "QUANT out of range";
+    if (l.round_even < 0 || l.round_even > 1) return "ROUND_EVEN out of range";
     if (layer_passes(l) > 1 && l.strip > 256 / (8 * ((LANES + 1) / 2))) return "strip too long for the psum banks";
     return "";
   endfunction
@@ -174,16 +176,22 @@ package conv_model;
     return int'(signed'(low));
   endfunction
 
-  function automatic int requantize(int sum, int scale, int shift);
+  function automatic int requantize(int sum, int scale, int shift, int round_even);
     longint unsigned product;
-    longint unsigned rounding;
-    longint unsigned shifted;
+    longint unsigned kept;
+    longint unsigned dropped;
+    longint unsigned half;
     if (sum <= 0)
       return 0;
     product = longint'(sum) * longint'(scale);
-    rounding = (shift > 0) ? (64'd1 << (shift - 1)) : 64'd0;
-    shifted = (product + rounding) >> shift;
-    return (shifted > 127) ? 127 : int'(shifted);
+    kept = product >> shift;
+    if (shift > 0) begin
+      dropped = product & ((64'd1 << shift) - 1);
+      half = 64'd1 << (shift - 1);
+      if (dropped > half || (dropped == half && (round_even == 0 || kept[0])))
+        kept++;
+    end
+    return (kept > 127) ? 127 : int'(kept);
   endfunction
 
   // Zero-free entries of one brick of 16 values
@@ -358,7 +366,7 @@ package conv_model;
     function logic [255:0] result_beat(int oy, int ox);
       byte values[16];
       for (int k = 0; k < 16; k++)
-        values[k] = byte'(requantize(window_sum(oy, ox, k), cfg.scale, cfg.shift));
+        values[k] = byte'(requantize(window_sum(oy, ox, k), cfg.scale, cfg.shift, cfg.round_even));
       return encode_beat(values);
     endfunction
 
