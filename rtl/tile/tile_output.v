// Output side of the tile: psum store, output stage, zero-free encoder and
// result port.
module tile_output #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [15:0]         cfg_scale,
    input  wire [4:0]          cfg_shift,

    input  wire                pair_valid,
    input  wire [48*LANES-1:0] pair_sums,
    input  wire [2:0]          pair_group,
    input  wire [2:0]          pair_index,
    input  wire                pair_first,
    input  wire                pair_last,
    output wire                pair_credit,

    output wire [1:0]          ps_ce,
    output wire [1:0]          ps_we,
    output wire [15:0]         ps_addr,
    output wire [127:0]        ps_wdata,
    input  wire [127:0]        ps_rdata,

    output wire                res_valid,
    output wire [255:0]        res_data,
    output wire                res_last,
    input  wire                res_credit,
    output wire                res_sent,
    output wire                out_busy
);

    wire        stage_free;
    wire        stage_seal;
    wire        sum_valid;
    wire [95:0] sum_data;
    wire [2:0]  sum_step;
    wire [2:0]  sum_pair;
    wire        sum_seal;
    wire        brick_room;
    wire        brick_valid;
    wire [111:0] brick_values;
    wire        brick_last;
    wire [111:0] head_values;
    wire [255:0] head_beat;
    wire        psum_busy;
    wire        stage_busy;
    wire        result_busy;

    psum_store #(
        .LANES(LANES)
    ) u_psum (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .pair_valid(pair_valid),
        .pair_sums(pair_sums),
        .pair_group(pair_group),
        .pair_index(pair_index),
        .pair_first(pair_first),
        .pair_last(pair_last),
        .pair_credit(pair_credit),
        .stage_free(stage_free),
        .stage_seal(stage_seal),
        .ps_ce(ps_ce),
        .ps_we(ps_we),
        .ps_addr(ps_addr),
        .ps_wdata(ps_wdata),
        .ps_rdata(ps_rdata),
        .sum_valid(sum_valid),
        .sum_data(sum_data),
        .sum_step(sum_step),
        .sum_pair(sum_pair),
        .sum_seal(sum_seal),
        .busy(psum_busy)
    );

    out_stage #(
        .LANES(LANES)
    ) u_out (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_scale(cfg_scale),
        .cfg_shift(cfg_shift),
        .sum_valid(sum_valid),
        .sum_data(sum_data),
        .sum_step(sum_step),
        .sum_pair(sum_pair),
        .sum_seal(sum_seal),
        .stage_seal(stage_seal),
        .stage_free(stage_free),
        .brick_room(brick_room),
        .brick_valid(brick_valid),
        .brick_values(brick_values),
        .brick_last(brick_last),
        .busy(stage_busy)
    );

    zf_encode u_encode (
        .in_values(head_values),
        .out_data(head_beat)
    );

    result_port u_result (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(brick_valid),
        .in_values(brick_values),
        .in_last(brick_last),
        .in_room(brick_room),
        .head_values(head_values),
        .head_beat(head_beat),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_last(res_last),
        .res_credit(res_credit),
        .res_sent(res_sent),
        .busy(result_busy)
    );

    assign out_busy = psum_busy | stage_busy | result_busy;

endmodule
