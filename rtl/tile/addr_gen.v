// Address generator: nested loop counters in the job's work order (row,
// strip, pass, group, pair, item) feeding a short item chain. The counters
// form stage S3, S2 reads the weight banks, S1 holds the next item and S0
// the item in the issue stage; the whole chain moves on each advance, or
// while S0 is empty. Padding comes from running sums of oy*S, ox*S and the
// tap offsets, so no multiplier is needed. A second walker, one group
// ahead, counts each lane's unpadded items for the fetch sides.
module addr_gen #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // configuration
    input  wire [2:0]           cfg_k,
    input  wire [1:0]           cfg_stride,
    input  wire [1:0]           cfg_dil,
    input  wire [1:0]           cfg_pt,
    input  wire [1:0]           cfg_pl,
    input  wire [9:0]           cfg_iw,
    input  wire [9:0]           cfg_ih,
    input  wire [9:0]           cfg_ow,
    input  wire [9:0]           cfg_row_first,
    input  wire [9:0]           cfg_rows,
    input  wire [3:0]           cfg_strip,
    input  wire [7:0]           cfg_groups,
    input  wire [5:0]           cfg_bricks,
    input  wire [5:0]           cfg_pass_len,

    input  wire                 job_start,
    input  wire                 advance,
    input  wire                 advance_ok,

    // generator control
    output wire                 gen_wait,
    output wire                 gen_done,
    output wire [5:0]           gen_items,
    input  wire                 gen_release,

    // item chain
    output wire                 item_valid,
    output wire                 next_valid,
    output wire                 read_valid,
    output wire [LANES-1:0]     pad_current,
    output wire [LANES-1:0]     pad_next,
    output wire [LANES-1:0]     pad_stay,
    output wire                 item_pair_last,
    output wire                 next_pair_last,
    output wire [2:0]           item_group,
    output wire [2:0]           item_pair,
    output wire                 item_pass_first,
    output wire                 item_pass_last,

    // weight bank read
    output wire                 weight_read,
    output wire [7:0]           weight_addr,

    // item counts for the fetch sides
    output wire [6*LANES-1:0]   lane_count,
    output reg  [LANES-1:0]     lane_count_valid,
    input  wire [LANES-1:0]     lane_count_take
);

    localparam [11:0] LANE_COUNT = LANES[11:0];

    // Loop limits. Fields out of range are clamped so that a stream never
    // outgrows its bank and a strip never outgrows the group counter.
    wire [2:0] k_size = (cfg_k == 3'd0) ? 3'd1 : cfg_k;
    wire [2:0] stride = {1'b0, cfg_stride} + 3'd1;
    wire [4:0] dilation = {3'b000, cfg_dil} + 5'd1;
    wire [5:0] pass_len = (cfg_pass_len == 6'd0) ? 6'd1 : ((cfg_pass_len > 6'd32) ? 6'd32 : cfg_pass_len);
    wire [5:0] bricks = (cfg_bricks == 6'd0) ? 6'd1 : cfg_bricks;
    wire [3:0] strip_size = (cfg_strip == 4'd0) ? 4'd1 : (cfg_strip[3] ? 4'd8 : cfg_strip);
    wire [7:0] groups = (cfg_groups == 8'd0) ? 8'd1 : cfg_groups;
    wire [9:0] rows_last = (cfg_rows == 10'd0) ? 10'd0 : cfg_rows - 1'b1;
    wire [15:0] group_step = {4'd0, LANE_COUNT} * {13'd0, stride};
    wire [15:0] first_y = cfg_row_first * stride - {14'd0, cfg_pt};
    wire [15:0] first_x = 16'd0 - {14'd0, cfg_pl};
    wire [3:0] first_strip_len = (groups < {4'd0, strip_size}) ? groups[3:0] : strip_size;

    // kernel size in items, set at job start
    reg [11:0] kernel_items;
    reg        multi_pass;
    reg        starting;
    wire [5:0] kernel_taps = k_size * k_size;
    wire [11:0] product_items = kernel_taps * bricks;
    wire [5:0] first_pass_n = (product_items < {6'd0, pass_len}) ? product_items[5:0] : pass_len;

    always @(posedge clk) begin
        if (!rst_n) begin
            starting <= 1'b0;
        end else begin
            starting <= job_start;
        end
        if (job_start) begin
            kernel_items <= product_items;
            multi_pass <= (product_items > {6'd0, pass_len});
        end
    end

    // pad mask of the lanes for one item
    function [LANES-1:0] pad_mask;
        input        row_ok;
        input [15:0] x;
        input [11:0] ox;
        input [2:0]  step;
        input [9:0]  width;
        input [9:0]  out_width;
        integer l;
        reg [15:0] lane_x;
        reg [11:0] lane_ox;
        begin
            for (l = 0; l < LANES; l = l + 1) begin
                lane_x = x + l[12:0] * step;
                lane_ox = ox + l[11:0];
                pad_mask[l] = ~row_ok | lane_x[15] | (lane_x >= {6'd0, width}) | (lane_ox >= {2'd0, out_width});
            end
        end
    endfunction

    // one step of the kernel position {ky, kx, b, ky offset, kx offset}
    function [21:0] kernel_step;
        input [21:0] position;
        input [2:0]  size;
        input [5:0]  brick_count;
        input [4:0]  dil;
        reg [2:0] ky;
        reg [2:0] kx;
        reg [5:0] b;
        reg [4:0] ky_off;
        reg [4:0] kx_off;
        begin
            {ky, kx, b, ky_off, kx_off} = position;
            if (b != brick_count - 1'b1) begin
                b = b + 1'b1;
            end else if (kx != size - 1'b1) begin
                b = 6'd0;
                kx = kx + 1'b1;
                kx_off = kx_off + dil;
            end else begin
                b = 6'd0;
                kx = 3'd0;
                kx_off = 5'd0;
                ky = ky + 1'b1;
                ky_off = ky_off + dil;
            end
            kernel_step = {ky, kx, b, ky_off, kx_off};
        end
    endfunction

    // main generator, stage S3

    localparam IDLE = 2'd0;
    localparam START = 2'd1;
    localparam WAIT = 2'd2;
    localparam RUN = 2'd3;

    reg [1:0]  state;
    reg [9:0]  row_left;
    reg [15:0] y_base;
    reg [7:0]  strip_first;
    reg [3:0]  strip_len;
    reg [15:0] strip_x;
    reg [11:0] strip_ox;
    reg        pass_first;
    reg [11:0] pass_rem;
    reg [5:0]  pass_n;
    reg [21:0] pass_position;
    reg [2:0]  group;
    reg [15:0] group_x;
    reg [11:0] group_ox;
    reg [2:0]  pair;
    reg [7:0]  pair_base;
    reg [5:0]  item;
    reg [21:0] position;

    wire [4:0] ky_off = position[9:5];
    wire [4:0] kx_off = position[4:0];
    wire [15:0] iy = y_base + {11'd0, ky_off};
    wire row_ok = ~iy[15] & (iy < {6'd0, cfg_ih});
    wire [15:0] ix = group_x + {11'd0, kx_off};
    wire item_last = (item == pass_n - 1'b1);
    wire pass_last = (pass_rem <= {6'd0, pass_len});
    wire [21:0] position_step = kernel_step(position, k_size, bricks, dilation);

    wire [11:0] rem_next = pass_rem - {6'd0, pass_len};
    wire [5:0] n_next = (rem_next < {6'd0, pass_len}) ? rem_next[5:0] : pass_len;
    wire [7:0] strip_next = strip_first + {4'd0, strip_len};
    wire [7:0] groups_after = groups - strip_next;
    wire [3:0] strip_len_next = (groups_after < {4'd0, strip_size}) ? groups_after[3:0] : strip_size;

    wire shift = advance | ~item_valid;
    wire gen_step = shift & (state == RUN);

    assign gen_wait = (state == WAIT);
    assign gen_done = (state == IDLE);
    assign gen_items = pass_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (job_start) begin
            state <= START;
        end else if (starting) begin
            state <= WAIT;
        end else if (state == WAIT && gen_release) begin
            state <= RUN;
        end else if (gen_step && item_last && pair == 3'd7 && {1'b0, group} == strip_len - 1'b1) begin
            if (!pass_last) begin
                state <= WAIT;
            end else if (strip_next >= groups && row_left == 10'd0) begin
                state <= IDLE;
            end else if (multi_pass) begin
                state <= WAIT;
            end
        end
    end

    wire counters_clk;
    clock_gate u_counters_gate (
        .clk(clk),
        .enable(starting | gen_step),
        .scan_en(scan_en),
        .gclk(counters_clk)
    );

    always @(posedge counters_clk) begin
        if (starting) begin
            row_left <= rows_last;
            y_base <= first_y;
            strip_first <= 8'd0;
            strip_len <= first_strip_len;
            strip_x <= first_x;
            strip_ox <= 12'd0;
            pass_first <= 1'b1;
            pass_rem <= kernel_items;
            pass_n <= first_pass_n;
            pass_position <= 22'd0;
            group <= 3'd0;
            group_x <= first_x;
            group_ox <= 12'd0;
            pair <= 3'd0;
            pair_base <= 8'd0;
            item <= 6'd0;
            position <= 22'd0;
        end else if (!item_last) begin
            item <= item + 1'b1;
            position <= position_step;
        end else if (pair != 3'd7) begin
            item <= 6'd0;
            pair <= pair + 1'b1;
            pair_base <= pair_base + {2'd0, pass_len};
            position <= pass_position;
        end else if ({1'b0, group} != strip_len - 1'b1) begin
            item <= 6'd0;
            pair <= 3'd0;
            pair_base <= 8'd0;
            group <= group + 1'b1;
            group_x <= group_x + group_step;
            group_ox <= group_ox + LANE_COUNT;
            position <= pass_position;
        end else if (!pass_last) begin
            item <= 6'd0;
            pair <= 3'd0;
            pair_base <= 8'd0;
            group <= 3'd0;
            group_x <= strip_x;
            group_ox <= strip_ox;
            pass_first <= 1'b0;
            pass_rem <= rem_next;
            pass_n <= n_next;
            pass_position <= position_step;
            position <= position_step;
        end else begin
            item <= 6'd0;
            pair <= 3'd0;
            pair_base <= 8'd0;
            group <= 3'd0;
            pass_first <= 1'b1;
            pass_rem <= kernel_items;
            pass_n <= first_pass_n;
            pass_position <= 22'd0;
            position <= 22'd0;
            if (strip_next < groups) begin
                strip_first <= strip_next;
                strip_len <= strip_len_next;
                strip_x <= group_x + group_step;
                strip_ox <= group_ox + LANE_COUNT;
                group_x <= group_x + group_step;
                group_ox <= group_ox + LANE_COUNT;
            end else begin
                row_left <= row_left - 1'b1;
                y_base <= y_base + {13'd0, stride};
                strip_first <= 8'd0;
                strip_len <= first_strip_len;
                strip_x <= first_x;
                strip_ox <= 12'd0;
                group_x <= first_x;
                group_ox <= 12'd0;
            end
        end
    end

    // item chain S2, S1, S0

    localparam TAGS = 9;

    wire [TAGS-1:0] tags = {pass_last, pass_first, pair, group, item_last};

    reg                 valid2;
    reg                 row_ok2;
    reg [15:0]          ix2;
    reg [11:0]          ox2;
    reg [7:0]           addr2;
    reg [TAGS-1:0]      tags2;
    reg                 valid1;
    reg [LANES-1:0]     pad1;
    reg [TAGS-1:0]      tags1;
    reg                 valid0;
    reg [LANES-1:0]     pad0;
    reg [TAGS-1:0]      tags0;

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            valid2 <= 1'b0;
            valid1 <= 1'b0;
            valid0 <= 1'b0;
        end else if (shift) begin
            valid2 <= (state == RUN);
            valid1 <= valid2;
            valid0 <= valid1;
        end
    end

    // the weight address leaves the unit, so it is known from reset on
    wire stage2_clk;
    clock_gate u_stage2_gate (
        .clk(clk),
        .enable(gen_step | ~rst_n),
        .scan_en(scan_en),
        .gclk(stage2_clk)
    );

    always @(posedge stage2_clk) begin
        row_ok2 <= row_ok;
        ix2 <= ix;
        ox2 <= group_ox;
        tags2 <= tags;
    end

    always @(posedge stage2_clk) begin
        if (!rst_n) begin
            addr2 <= 8'd0;
        end else begin
            addr2 <= pair_base + {2'd0, item};
        end
    end

    wire stage1_clk;
    clock_gate u_stage1_gate (
        .clk(clk),
        .enable(shift & valid2),
        .scan_en(scan_en),
        .gclk(stage1_clk)
    );

    always @(posedge stage1_clk) begin
        pad1 <= pad_mask(row_ok2, ix2, ox2, stride, cfg_iw, cfg_ow);
        tags1 <= tags2;
    end

    wire stage0_clk;
    clock_gate u_stage0_gate (
        .clk(clk),
        .enable(shift & valid1),
        .scan_en(scan_en),
        .gclk(stage0_clk)
    );

    always @(posedge stage0_clk) begin
        pad0 <= pad1;
        tags0 <= tags1;
    end

    assign item_valid = valid0;
    assign next_valid = valid1;
    assign read_valid = valid2;
    assign pad_current = pad0;
    assign pad_next = pad1;
    assign pad_stay = valid0 ? pad0 : pad1;
    assign item_pair_last = tags0[0];
    assign next_pair_last = tags1[0];
    assign item_group = tags0[3:1];
    assign item_pair = tags0[6:4];
    assign item_pass_first = tags0[7];
    assign item_pass_last = tags0[8];

    // the read that a shift carries into S1 must happen in the shift cycle
    assign weight_read = valid2 & (advance_ok | ~valid0);
    assign weight_addr = addr2;

    // look-ahead walker

    localparam WALK_IDLE = 2'd0;
    localparam WALK = 2'd1;
    localparam WALK_FLUSH = 2'd2;
    localparam WALK_PRESENT = 2'd3;

    reg [1:0]  walk_state;
    reg [9:0]  walk_row_left;
    reg [15:0] walk_y_base;
    reg [7:0]  walk_strip_first;
    reg [3:0]  walk_strip_len;
    reg [15:0] walk_strip_x;
    reg [11:0] walk_strip_ox;
    reg [11:0] walk_pass_rem;
    reg [5:0]  walk_pass_n;
    reg [21:0] walk_pass_position;
    reg [2:0]  walk_group;
    reg [15:0] walk_group_x;
    reg [11:0] walk_group_ox;
    reg [5:0]  walk_item;
    reg [21:0] walk_position;

    wire [15:0] walk_iy = walk_y_base + {11'd0, walk_position[9:5]};
    wire walk_row_ok = ~walk_iy[15] & (walk_iy < {6'd0, cfg_ih});
    wire [15:0] walk_ix = walk_group_x + {11'd0, walk_position[4:0]};
    wire walk_item_last = (walk_item == walk_pass_n - 1'b1);
    wire walk_pass_last = (walk_pass_rem <= {6'd0, pass_len});
    wire [21:0] walk_position_step = kernel_step(walk_position, k_size, bricks, dilation);

    wire [11:0] walk_rem_next = walk_pass_rem - {6'd0, pass_len};
    wire [5:0] walk_n_next = (walk_rem_next < {6'd0, pass_len}) ? walk_rem_next[5:0] : pass_len;
    wire [7:0] walk_strip_next = walk_strip_first + {4'd0, walk_strip_len};
    wire [7:0] walk_groups_after = groups - walk_strip_next;
    wire [3:0] walk_strip_len_next = (walk_groups_after < {4'd0, strip_size}) ? walk_groups_after[3:0] : strip_size;
    wire walk_job_last = ({1'b0, walk_group} == walk_strip_len - 1'b1) & walk_pass_last & (walk_strip_next >= groups) & (walk_row_left == 10'd0);

    wire walk_taken = (walk_state == WALK_PRESENT) & (lane_count_valid == {LANES{1'b0}});
    wire walk_step = (walk_state == WALK);

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            walk_state <= WALK_IDLE;
        end else if (starting) begin
            walk_state <= WALK;
        end else if (walk_step && walk_item_last) begin
            walk_state <= WALK_FLUSH;
        end else if (walk_state == WALK_FLUSH) begin
            walk_state <= WALK_PRESENT;
        end else if (walk_taken) begin
            walk_state <= walk_job_last ? WALK_IDLE : WALK;
        end
    end

    wire walk_clk;
    clock_gate u_walk_gate (
        .clk(clk),
        .enable(starting | walk_step | walk_taken),
        .scan_en(scan_en),
        .gclk(walk_clk)
    );

    always @(posedge walk_clk) begin
        if (starting) begin
            walk_row_left <= rows_last;
            walk_y_base <= first_y;
            walk_strip_first <= 8'd0;
            walk_strip_len <= first_strip_len;
            walk_strip_x <= first_x;
            walk_strip_ox <= 12'd0;
            walk_pass_rem <= kernel_items;
            walk_pass_n <= first_pass_n;
            walk_pass_position <= 22'd0;
            walk_group <= 3'd0;
            walk_group_x <= first_x;
            walk_group_ox <= 12'd0;
            walk_item <= 6'd0;
            walk_position <= 22'd0;
        end else if (walk_step) begin
            walk_item <= walk_item + 1'b1;
            walk_position <= walk_position_step;
        end else begin
            walk_item <= 6'd0;
            if ({1'b0, walk_group} != walk_strip_len - 1'b1) begin
                walk_group <= walk_group + 1'b1;
                walk_group_x <= walk_group_x + group_step;
                walk_group_ox <= walk_group_ox + LANE_COUNT;
                walk_position <= walk_pass_position;
            end else if (!walk_pass_last) begin
                walk_group <= 3'd0;
                walk_group_x <= walk_strip_x;
                walk_group_ox <= walk_strip_ox;
                walk_pass_rem <= walk_rem_next;
                walk_pass_n <= walk_n_next;
                walk_pass_position <= walk_position;
            end else begin
                walk_group <= 3'd0;
                walk_pass_rem <= kernel_items;
                walk_pass_n <= first_pass_n;
                walk_pass_position <= 22'd0;
                walk_position <= 22'd0;
                if (walk_strip_next < groups) begin
                    walk_strip_first <= walk_strip_next;
                    walk_strip_len <= walk_strip_len_next;
                    walk_strip_x <= walk_group_x + group_step;
                    walk_strip_ox <= walk_group_ox + LANE_COUNT;
                    walk_group_x <= walk_group_x + group_step;
                    walk_group_ox <= walk_group_ox + LANE_COUNT;
                end else begin
                    walk_row_left <= walk_row_left - 1'b1;
                    walk_y_base <= walk_y_base + {13'd0, stride};
                    walk_strip_first <= 8'd0;
                    walk_strip_len <= first_strip_len;
                    walk_strip_x <= first_x;
                    walk_strip_ox <= 12'd0;
                    walk_group_x <= first_x;
                    walk_group_ox <= 12'd0;
                end
            end
        end
    end

    // walker pad stage and per-lane counts
    reg         walk_valid1;
    reg         walk_row_ok1;
    reg [15:0]  walk_ix1;
    reg [11:0]  walk_ox1;
    reg [5:0]   counts [0:LANES-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_valid1 <= 1'b0;
        end else begin
            walk_valid1 <= walk_step;
        end
    end

    wire walk_pad_clk;
    clock_gate u_walk_pad_gate (
        .clk(clk),
        .enable(walk_step),
        .scan_en(scan_en),
        .gclk(walk_pad_clk)
    );

    always @(posedge walk_pad_clk) begin
        walk_row_ok1 <= walk_row_ok;
        walk_ix1 <= walk_ix;
        walk_ox1 <= walk_group_ox;
    end

    wire [LANES-1:0] walk_pad = pad_mask(walk_row_ok1, walk_ix1, walk_ox1, stride, cfg_iw, cfg_ow);
    wire walk_clear = starting | walk_taken;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_count
            always @(posedge clk) begin
                if (walk_clear) begin
                    counts[l] <= 6'd0;
                end else if (walk_valid1 && !walk_pad[l]) begin
                    counts[l] <= counts[l] + 1'b1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || job_start) begin
                    lane_count_valid[l] <= 1'b0;
                end else if (walk_state == WALK_FLUSH) begin
                    lane_count_valid[l] <= 1'b1;
                end else if (lane_count_take[l]) begin
                    lane_count_valid[l] <= 1'b0;
                end
            end

            assign lane_count[6*l +: 6] = counts[l];
        end
    endgenerate

endmodule
