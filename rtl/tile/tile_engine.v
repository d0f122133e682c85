// Compute engine of the tile: load port, lanes, brick sequencer, address
// generator, weight store, crossbar and multiply-accumulate units, from the
// load beat to the pair-done event.
module tile_engine #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // load beat
    input  wire                ld_valid,
    input  wire [1:0]          ld_kind,
    input  wire [7:0]          ld_addr,
    input  wire [7:0]          ld_lane_mask,
    input  wire [255:0]        ld_data,
    output wire                ld_credit,

    // configuration
    input  wire [2:0]          cfg_k,
    input  wire [1:0]          cfg_stride,
    input  wire [1:0]          cfg_dil,
    input  wire [1:0]          cfg_pt,
    input  wire [1:0]          cfg_pl,
    input  wire [9:0]          cfg_iw,
    input  wire [9:0]          cfg_ih,
    input  wire [9:0]          cfg_ow,
    input  wire [9:0]          cfg_row_first,
    input  wire [9:0]          cfg_rows,
    input  wire [3:0]          cfg_strip,
    input  wire [7:0]          cfg_groups,
    input  wire [5:0]          cfg_bricks,
    input  wire [5:0]          cfg_pass_len,

    // control
    input  wire                job_start,
    input  wire                bist_active,
    output wire                engine_busy,
    output wire                load_queue_empty,

    // activation banks
    output wire [LANES-1:0]    act_ce,
    output wire [LANES-1:0]    act_we,
    output wire [8*LANES-1:0]  act_addr,
    output wire [32*LANES-1:0] act_wdata,
    input  wire [32*LANES-1:0] act_rdata,

    // weight banks
    output wire                wt_ce,
    output wire                wt_we,
    output wire [7:0]          wt_addr,
    output wire [255:0]        wt_wdata,
    input  wire [255:0]        wt_rdata,

    // pair-done events
    output wire                pair_valid,
    output wire [48*LANES-1:0] pair_sums,
    output wire [2:0]          pair_group,
    output wire [2:0]          pair_index,
    output wire                pair_first,
    output wire                pair_last,
    input  wire                pair_credit
);

    // load port
    wire [LANES-1:0]    lane_ready;
    wire [LANES-1:0]    lane_write;
    wire [32*LANES-1:0] lane_words;
    wire                window_open;
    wire                weight_take;
    wire [7:0]          weight_write_addr;
    wire [255:0]        weight_write_data;

    // sequencer and chain
    wire                advance;
    wire                advance_ok;
    wire [LANES-1:0]    lane_term;
    wire                item_valid;
    wire                next_valid;
    wire                read_valid;
    wire [LANES-1:0]    pad_current;
    wire [LANES-1:0]    pad_next;
    wire [LANES-1:0]    pad_stay;
    wire                item_pair_last;
    wire                next_pair_last;
    wire [2:0]          item_group;
    wire [2:0]          item_pair;
    wire                item_pass_first;
    wire                item_pass_last;
    wire                gen_wait;
    wire                gen_done;
    wire [5:0]          gen_items;
    wire                gen_release;
    wire                weight_read;
    wire [7:0]          weight_read_addr;
    wire                current_load;
    wire                next_load;
    wire                pair_end;

    // walker counts
    wire [6*LANES-1:0]  lane_count;
    wire [LANES-1:0]    lane_count_valid;
    wire [LANES-1:0]    lane_count_take;

    // X stage
    wire [255:0]        brick;
    wire [LANES-1:0]    entry_valid;
    wire [8*LANES-1:0]  entry_value;
    wire [4*LANES-1:0]  entry_offset;
    wire [16*LANES-1:0] weights;

    tile_load_port #(
        .LANES(LANES)
    ) u_load (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bist_active(bist_active),
        .ld_valid(ld_valid),
        .ld_kind(ld_kind),
        .ld_addr(ld_addr),
        .ld_lane_mask(ld_lane_mask),
        .ld_data(ld_data),
        .ld_credit(ld_credit),
        .load_queue_empty(load_queue_empty),
        .lane_ready(lane_ready),
        .lane_write(lane_write),
        .lane_words(lane_words),
        .window_open(window_open),
        .weight_take(weight_take),
        .weight_addr(weight_write_addr),
        .weight_data(weight_write_data)
    );

    brick_seq #(
        .LANES(LANES)
    ) u_seq (
        .clk(clk),
        .rst_n(rst_n),
        .job_start(job_start),
        .busy(engine_busy),
        .lane_term(lane_term),
        .advance(advance),
        .advance_ok(advance_ok),
        .item_valid(item_valid),
        .next_valid(next_valid),
        .read_valid(read_valid),
        .item_pair_last(item_pair_last),
        .next_pair_last(next_pair_last),
        .item_group(item_group),
        .item_pair(item_pair),
        .item_pass_first(item_pass_first),
        .item_pass_last(item_pass_last),
        .gen_wait(gen_wait),
        .gen_done(gen_done),
        .gen_items(gen_items),
        .gen_release(gen_release),
        .window_open(window_open),
        .weight_take(weight_take),
        .current_load(current_load),
        .next_load(next_load),
        .pair_end(pair_end),
        .pair_credit(pair_credit),
        .pair_valid(pair_valid),
        .pair_group(pair_group),
        .pair_index(pair_index),
        .pair_first(pair_first),
        .pair_last(pair_last)
    );

    addr_gen #(
        .LANES(LANES)
    ) u_addr (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_k(cfg_k),
        .cfg_stride(cfg_stride),
        .cfg_dil(cfg_dil),
        .cfg_pt(cfg_pt),
        .cfg_pl(cfg_pl),
        .cfg_iw(cfg_iw),
        .cfg_ih(cfg_ih),
        .cfg_ow(cfg_ow),
        .cfg_row_first(cfg_row_first),
        .cfg_rows(cfg_rows),
        .cfg_strip(cfg_strip),
        .cfg_groups(cfg_groups),
        .cfg_bricks(cfg_bricks),
        .cfg_pass_len(cfg_pass_len),
        .job_start(job_start),
        .advance(advance),
        .advance_ok(advance_ok),
        .gen_wait(gen_wait),
        .gen_done(gen_done),
        .gen_items(gen_items),
        .gen_release(gen_release),
        .item_valid(item_valid),
        .next_valid(next_valid),
        .read_valid(read_valid),
        .pad_current(pad_current),
        .pad_next(pad_next),
        .pad_stay(pad_stay),
        .item_pair_last(item_pair_last),
        .next_pair_last(next_pair_last),
        .item_group(item_group),
        .item_pair(item_pair),
        .item_pass_first(item_pass_first),
        .item_pass_last(item_pass_last),
        .weight_read(weight_read),
        .weight_addr(weight_read_addr),
        .lane_count(lane_count),
        .lane_count_valid(lane_count_valid),
        .lane_count_take(lane_count_take)
    );

    weight_store u_weights (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .read_enable(weight_read),
        .read_addr(weight_read_addr),
        .write_window(window_open),
        .write_enable(weight_take),
        .write_addr(weight_write_addr),
        .write_data(weight_write_data),
        .wt_ce(wt_ce),
        .wt_we(wt_we),
        .wt_addr(wt_addr),
        .wt_wdata(wt_wdata),
        .wt_rdata(wt_rdata),
        .current_load(current_load),
        .next_load(next_load),
        .brick(brick)
    );

    crossbar #(
        .LANES(LANES)
    ) u_xbar (
        .brick(brick),
        .offset(entry_offset),
        .weights(weights)
    );

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            lane u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .bist_active(bist_active),
                .act_ce(act_ce[l]),
                .act_we(act_we[l]),
                .act_addr(act_addr[8*l +: 8]),
                .act_wdata(act_wdata[32*l +: 32]),
                .act_rdata(act_rdata[32*l +: 32]),
                .load_write(lane_write[l]),
                .load_word(lane_words[32*l +: 32]),
                .load_ready(lane_ready[l]),
                .count(lane_count[6*l +: 6]),
                .count_valid(lane_count_valid[l]),
                .count_take(lane_count_take[l]),
                .item_valid(item_valid),
                .advance(advance),
                .pad_current(pad_current[l]),
                .pad_next(pad_next[l]),
                .pad_stay(pad_stay[l]),
                .term(lane_term[l]),
                .entry_valid(entry_valid[l]),
                .entry_value(entry_value[8*l +: 8]),
                .entry_offset(entry_offset[4*l +: 4])
            );

            mac_lane u_mac (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .entry_valid(entry_valid[l]),
                .entry_value(entry_value[8*l +: 8]),
                .weights(weights[16*l +: 16]),
                .pair_end(pair_end),
                .pair_sum(pair_sums[48*l +: 48])
            );
        end
    endgenerate

endmodule
