// Reference model of the convolution cluster and of its load stream
`timescale 1ns/1ps

package conv_model;

  localparam int LANES = 8;
  localparam int TILES = 8;
  localparam int PAIRS = 8;
  localparam int BANK_WORDS = 256;

  localparam logic [1:0] KIND_ACT = 2'd0;
  localparam logic [1:0] KIND_WEIGHT = 2'd1;

  localparam logic [15:0] EMPTY_ENTRY = 16'h3000;

  // Layer registers, in the interface's symbols
  typedef struct {
    int k;
    int s;
    int d;
    int pt;
    int pl;
    int iw;
    int ih;
    int ow;
    int row_first;
    int rows;
    int strip;
    int groups;
    int bricks;
    int pass_len;
    int scale;
    int shift;
  } layer_t;

  // One load beat as the host sends it, without its tile mask
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] addr;
    logic [7:0] lanes;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic last;
    logic [255:0] data;
  } result_t;

  // Register addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BIST_FAIL = 8'h02;
  localparam logic [7:0] REG_RESULTS = 8'h03;
  localparam logic [7:0] REG_KERNEL = 8'h04;
  localparam logic [7:0] REG_IN_SIZE = 8'h05;
  localparam logic [7:0] REG_OUT_SIZE = 8'h06;
  localparam logic [7:0] REG_LOOPS = 8'h07;
  localparam logic [7:0] REG_PASS = 8'h08;
  localparam logic [7:0] REG_QUANT = 8'h09;
  localparam logic [7:0] REG_TILE_ID = 8'h0A;
  localparam logic [7:0] REG_CLUSTER_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;

  localparam logic [31:0] CLUSTER_ID = 32'h5243_0000 + 16 * LANES + 8;
  localparam logic [31:0] TILE_ID = 32'h5449_0000 + LANES;

  // Writable bits of the layer registers
  localparam logic [31:0] MASK_KERNEL = 32'h0003_3337;
  localparam logic [31:0] MASK_IN_SIZE = 32'h03FF_03FF;
  localparam logic [31:0] MASK_OUT_SIZE = 32'h03FF_03FF;
  localparam logic [31:0] MASK_LOOPS = 32'hFF0F_03FF;
  localparam logic [31:0] MASK_PASS = 32'h003F_003F;
  localparam logic [31:0] MASK_QUANT = 32'h001F_FFFF;

  // Stimulus generator
  // A plain xorshift, so that every simulator and gate-level run draws the
  // same data whatever it does with $urandom.
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    if (rng_state == 0)
      rng_state = 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned rng32();
    longint unsigned x;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int rng_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(rng32() % span);
  endfunction

  function automatic logic [255:0] rng256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rng32();
    return value;
  endfunction

  // A random nonzero INT8
  function automatic byte rng_nonzero();
    byte value;
    do value = byte'(rng32()); while (value == 0);
    return value;
  endfunction

  // Register images
  function automatic logic [31:0] reg_kernel(layer_t l);
    return 32'(l.k) | (32'(l.s - 1) << 4) | (32'(l.d - 1) << 8) | (32'(l.pt) << 12) | (32'(l.pl) << 16);
  endfunction

  function automatic logic [31:0] reg_in_size(layer_t l);
    return 32'(l.iw) | (32'(l.ih) << 16);
  endfunction

  function automatic logic [31:0] reg_out_size(layer_t l);
    return 32'(l.ow) | (32'(l.row_first) << 16);
  endfunction

  function automatic logic [31:0] reg_loops(layer_t l);
    return 32'(l.rows) | (32'(l.strip) << 16) | (32'(l.groups) << 24);
  endfunction

  function automatic logic [31:0] reg_pass(layer_t l);
    return 32'(l.bricks) | (32'(l.pass_len) << 16);
  endfunction

  function automatic logic [31:0] reg_quant(layer_t l);
    return 32'(l.scale) | (32'(l.shift) << 16);
  endfunction

  // Sizes that follow from a layer
  function automatic int layer_items(layer_t l);
    return l.k * l.k * l.bricks;
  endfunction

  function automatic int layer_passes(layer_t l);
    return (layer_items(l) + l.pass_len - 1) / l.pass_len;
  endfunction

  // Empty string for a legal layer, else the rule it breaks
  function automatic string layer_error(layer_t l);
    if (l.k < 1 || l.k > 7) return "K out of range";
    if (l.s < 1 || l.s > 4) return "stride out of range";
    if (l.d < 1 || l.d > 4) return "dilation out of range";
    if (l.pt < 0 || l.pt > 3 || l.pl < 0 || l.pl > 3) return "padding out of range";
    if (l.iw < 1 || l.iw > 1023 || l.ih < 1 || l.ih > 1023) return "input size out of range";
    if (l.ow < 1 || l.ow > 1023) return "output width out of range";
    if (l.rows < 1 || l.rows > 1023) return "ROWS out of range";
    if (l.strip < 1 || l.strip > 8) return "STRIP out of range";
    if (l.groups != (l.ow + LANES - 1) / LANES) return "GROUPS is not ceil(OW / LANES)";
    if (l.groups > 255) return "GROUPS out of range";
    if (l.bricks < 1 || l.bricks > 32) return "BRICKS out of range";
    if (l.pass_len < 1 || l.pass_len > 32) return "PASS_LEN out of range";
    if (l.scale < 0 || l.scale > 65535 || l.shift < 0 || l.shift > 31) return "QUANT out of range";
    if (layer_passes(l) > 1 && l.strip > 256 / (8 * ((LANES + 1) / 2))) return "strip too long for the psum banks";
    return "";
  endfunction

  // Arithmetic of one result
  function automatic int wrap24(longint value);
    logic [23:0] low;
    low = value[23:0];
    return int'(signed'(low));
  endfunction

  function automatic int requantize(int sum, int scale, int shift);
    longint unsigned product;
    longint unsigned rounding;
    longint unsigned shifted;
    if (sum <= 0)
      return 0;
    product = longint'(sum) * longint'(scale);
    rounding = (shift > 0) ? (64'd1 << (shift - 1)) : 64'd0;
    shifted = (product + rounding) >> shift;
    return (shifted > 127) ? 127 : int'(shifted);
  endfunction

  // Zero-free entries of one brick of 16 values
  function automatic void encode_entries(byte values[16], ref logic [15:0] entries[$]);
    int count;
    int seen;
    count = 0;
    foreach (values[c])
      if (values[c] != 0)
        count++;
    if (count == 0) begin
      entries.push_back(EMPTY_ENTRY);
      return;
    end
    seen = 0;
    for (int c = 0; c < 16; c++) begin
      if (values[c] != 0) begin
        seen++;
        entries.push_back({2'b00, 1'b0, (seen == count), 4'(c), values[c]});
      end
    end
  endfunction

  // One result beat: the entries from bit 0 upwards, the rest zero
  function automatic logic [255:0] encode_beat(byte values[16]);
    logic [15:0] entries[$];
    logic [255:0] beat;
    encode_entries(values, entries);
    beat = '0;
    foreach (entries[i])
      beat[16*i +: 16] = entries[i];
    return beat;
  endfunction

  // One layer job of one tile: its registers, tensors and derived streams
  class conv_job;
    layer_t cfg;
    byte act[];
    byte wgt[];

    function new(layer_t layer);
      cfg = layer;
      act = new[layer.ih * layer.iw * 16 * layer.bricks];
      wgt = new[16 * layer.k * layer.k * 16 * layer.bricks];
      foreach (act[i])
        act[i] = 0;
      foreach (wgt[i])
        wgt[i] = 0;
    endfunction

    function int channels();
      return 16 * cfg.bricks;
    endfunction

    function int items();
      return layer_items(cfg);
    endfunction

    function int passes();
      return layer_passes(cfg);
    endfunction

    function int pass_items(int p);
      int rest;
      rest = items() - p * cfg.pass_len;
      return (rest < cfg.pass_len) ? rest : cfg.pass_len;
    endfunction

    function int act_index(int iy, int ix, int ch);
      return (iy * cfg.iw + ix) * channels() + ch;
    endfunction

    function int wgt_index(int k, int ky, int kx, int ch);
      return ((k * cfg.k + ky) * cfg.k + kx) * channels() + ch;
    endfunction

    // Item order: kernel row, kernel column, brick innermost
    function void item_tap(int item, output int ky, output int kx, output int b);
      b = item % cfg.bricks;
      kx = (item / cfg.bricks) % cfg.k;
      ky = item / (cfg.bricks * cfg.k);
    endfunction

    function int input_row(int oy, int ky);
      return oy * cfg.s + ky * cfg.d - cfg.pt;
    endfunction

    function int input_col(int ox, int kx);
      return ox * cfg.s + kx * cfg.d - cfg.pl;
    endfunction

    // Off lanes and taps outside the input add nothing
    function bit padded(int oy, int ox, int ky, int kx);
      int iy;
      int ix;
      if (ox >= cfg.ow)
        return 1;
      iy = input_row(oy, ky);
      ix = input_col(ox, kx);
      return (iy < 0 || iy >= cfg.ih || ix < 0 || ix >= cfg.iw);
    endfunction

    // Data fill
    function void set_brick(int iy, int ix, int b, int nonzeros);
      bit chosen[16];
      int count;
      int c;
      foreach (chosen[i])
        chosen[i] = 1'b0;
      count = 0;
      while (count < nonzeros) begin
        c = rng_range(0, 15);
        if (!chosen[c]) begin
          chosen[c] = 1'b1;
          count++;
        end
      end
      for (int i = 0; i < 16; i++)
        act[act_index(iy, ix, 16 * b + i)] = chosen[i] ? rng_nonzero() : 8'sd0;
    endfunction

    function int brick_nonzeros(int iy, int ix, int b);
      int count;
      count = 0;
      for (int c = 0; c < 16; c++)
        if (act[act_index(iy, ix, 16 * b + c)] != 0)
          count++;
      return count;
    endfunction

    // Every brick of the input with between low and high nonzeros
    function void fill_random(int low, int high);
      for (int iy = 0; iy < cfg.ih; iy++)
        for (int ix = 0; ix < cfg.iw; ix++)
          for (int b = 0; b < cfg.bricks; b++)
            set_brick(iy, ix, b, rng_range(low, high));
    endfunction

    function void random_weights();
      foreach (wgt[i])
        wgt[i] = byte'(rng32());
    endfunction

    function void copy_weights(conv_job other);
      foreach (wgt[i])
        wgt[i] = other.wgt[i];
    endfunction

    // Same input tensor as another job of the same input size
    function void copy_activations(conv_job other);
      foreach (act[i])
        act[i] = other.act[i];
    endfunction

    // Convolution
    function int window_sum(int oy, int ox, int k);
      longint sum;
      int ky;
      int kx;
      int b;
      sum = 0;
      for (int item = 0; item < items(); item++) begin
        item_tap(item, ky, kx, b);
        if (!padded(oy, ox, ky, kx))
          for (int c = 0; c < 16; c++)
            sum += longint'(wgt[wgt_index(k, ky, kx, 16 * b + c)]) *
                   longint'(act[act_index(input_row(oy, ky), input_col(ox, kx), 16 * b + c)]);
      end
      return wrap24(sum);
    endfunction

    function logic [255:0] result_beat(int oy, int ox);
      byte values[16];
      for (int k = 0; k < 16; k++)
        values[k] = byte'(requantize(window_sum(oy, ox, k), cfg.scale, cfg.shift));
      return encode_beat(values);
    endfunction

    // Results in loop order: row, window group, lane
    function void results(ref result_t expected[$]);
      for (int row = 0; row < cfg.rows; row++)
        for (int g = 0; g < cfg.groups; g++)
          for (int l = 0; l < LANES; l++)
            expected.push_back({(l == LANES - 1), result_beat(cfg.row_first + row, LANES * g + l)});
    endfunction

    // Load stream
    function void brick_entries(int iy, int ix, int b, ref logic [15:0] entries[$]);
      byte values[16];
      for (int c = 0; c < 16; c++)
        values[c] = act[act_index(iy, ix, 16 * b + c)];
      encode_entries(values, entries);
    endfunction

    // Lane l's words for window group g and pass p, starting on a word
    // boundary, with an odd count's last upper half zero
    function void lane_words(int oy, int g, int p, int l, ref logic [31:0] words[$]);
      logic [15:0] entries[$];
      int ox;
      int ky;
      int kx;
      int b;
      int item;
      ox = LANES * g + l;
      for (int i = 0; i < pass_items(p); i++) begin
        item = p * cfg.pass_len + i;
        item_tap(item, ky, kx, b);
        if (!padded(oy, ox, ky, kx))
          brick_entries(input_row(oy, ky), input_col(ox, kx), b, entries);
      end
      for (int i = 0; i < entries.size(); i += 2)
        words.push_back({(i + 1 < entries.size()) ? entries[i + 1] : 16'h0000, entries[i]});
    endfunction

    // Beat j carries word j of every lane that has one. Lanes without a word
    // get random data, which the mask tells the tile to ignore.
    function void group_beats(int oy, int g, int p, bit scramble, ref beat_t beats[$]);
      logic [31:0] words[LANES][$];
      logic [31:0] lane[$];
      int length;
      beat_t beat;
      length = 0;
      for (int l = 0; l < LANES; l++) begin
        lane.delete();
        lane_words(oy, g, p, l, lane);
        words[l] = lane;
        if (words[l].size() > length)
          length = words[l].size();
      end
      for (int j = 0; j < length; j++) begin
        beat.kind = KIND_ACT;
        beat.addr = scramble ? (8'(rng32()) & 8'hFE) : 8'h00;
        beat.lanes = '0;
        beat.data = scramble ? rng256() : '0;
        for (int l = 0; l < LANES; l++) begin
          if (j < words[l].size()) begin
            beat.lanes[l] = 1'b1;
            beat.data[32*l +: 32] = words[l][j];
          end
        end
        beats.push_back(beat);
      end
    endfunction

    // A pass's weights: word q*PASS_LEN+i of both banks, channel 2q in bank 0
    // and 2q+1 in bank 1
    function void weight_beats(int p, bit scramble, ref beat_t beats[$]);
      beat_t beat;
      int ky;
      int kx;
      int b;
      int item;
      for (int q = 0; q < PAIRS; q++) begin
        for (int i = 0; i < pass_items(p); i++) begin
          item = p * cfg.pass_len + i;
          item_tap(item, ky, kx, b);
          beat.kind = KIND_WEIGHT;
          beat.addr = 8'(q * cfg.pass_len + i);
          beat.lanes = scramble ? 8'(rng32()) : 8'h00;
          for (int c = 0; c < 16; c++) begin
            beat.data[8*c +: 8] = wgt[wgt_index(2 * q, ky, kx, 16 * b + c)];
            beat.data[128 + 8*c +: 8] = wgt[wgt_index(2 * q + 1, ky, kx, 16 * b + c)];
          end
          beats.push_back(beat);
        end
      end
    endfunction

    // The job's whole stream in the host's order. window[i] numbers the
    // weight window of beat i from 1, and is 0 for activation beats. With
    // scramble set, each window's beats come in random order and the bits
    // that the tile ignores are random.
    function void stream(bit scramble, ref beat_t beats[$], ref int window[$]);
      beat_t part[$];
      int windows;
      int first;
      int last;
      int pick;
      beat_t swap;
      windows = 0;
      for (int row = 0; row < cfg.rows; row++) begin
        for (int first_group = 0; first_group < cfg.groups; first_group += cfg.strip) begin
          last = (first_group + cfg.strip < cfg.groups) ? first_group + cfg.strip : cfg.groups;
          for (int p = 0; p < passes(); p++) begin
            if (passes() > 1 || windows == 0) begin
              part.delete();
              weight_beats(p, scramble, part);
              if (scramble)
                for (int i = part.size() - 1; i > 0; i--) begin
                  pick = rng_range(0, i);
                  swap = part[i];
                  part[i] = part[pick];
                  part[pick] = swap;
                end
              windows++;
              foreach (part[i]) begin
                beats.push_back(part[i]);
                window.push_back(windows);
              end
            end
            for (int g = first_group; g < last; g++) begin
              part.delete();
              group_beats(cfg.row_first + row, g, p, scramble, part);
              foreach (part[i]) begin
                beats.push_back(part[i]);
                window.push_back(0);
              end
            end
          end
        end
      end
    endfunction

    // Work of one window group, for throughput figures
    function longint group_macs(int oy, int g);
      longint macs;
      int ky;
      int kx;
      int b;
      int ox;
      macs = 0;
      for (int l = 0; l < LANES; l++) begin
        ox = LANES * g + l;
        for (int item = 0; item < items(); item++) begin
          item_tap(item, ky, kx, b);
          if (!padded(oy, ox, ky, kx))
            macs += 2 * PAIRS * brick_nonzeros(input_row(oy, ky), input_col(ox, kx), b);
        end
      end
      return macs;
    endfunction

    // Cycles of issue: every item takes as long as its busiest lane, at least
    // one cycle, for each of the eight filter pairs
    function longint group_cycles(int oy, int g);
      longint cycles;
      int ky;
      int kx;
      int b;
      int ox;
      int busiest;
      int cost;
      cycles = 0;
      for (int item = 0; item < items(); item++) begin
        item_tap(item, ky, kx, b);
        busiest = 1;
        for (int l = 0; l < LANES; l++) begin
          ox = LANES * g + l;
          cost = padded(oy, ox, ky, kx) ? 1 : brick_nonzeros(input_row(oy, ky), input_col(ox, kx), b);
          if (cost > busiest)
            busiest = cost;
        end
        cycles += longint'(busiest);
      end
      return PAIRS * cycles;
    endfunction
  endclass

endpackage
