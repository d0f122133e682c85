// Top level of the convolution cluster. Eight tiles stand in two columns of
// four, and each tile row has a pocket on the central spine with one load
// stage and one merge stage. Load beats climb the spine from the south-edge
// ingress and fork to the tiles of each row; results merge down the spine
// to the south-edge egress. The ring runs from the cluster's own node up the
// left column and down the right one.
module conv_cluster (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         ld_valid,
    output wire         ld_ready,
    input  wire [1:0]   ld_kind,
    input  wire [7:0]   ld_tile_mask,
    input  wire [7:0]   ld_addr,
    input  wire [7:0]   ld_lane_mask,
    input  wire [255:0] ld_data,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [255:0] res_data,
    output wire         res_last,
    output wire [2:0]   res_tile,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         scan_en,
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out
);

    localparam LANES = 8;
    localparam LOAD_W = 282;

    // internal resets
    wire core_reset_n;
    wire ring_reset_n;

    reset_sync u_core_rst_sync (
        .clk(core_clk),
        .pin_n(core_rst_n),
        .rst_n(core_reset_n)
    );

    reset_sync u_ring_rst_sync (
        .clk(ring_clk),
        .pin_n(ring_rst_n),
        .rst_n(ring_reset_n)
    );

    // Each pocket passes the core reset on through one flop, and the ring
    // reset takes one flop per tile in ring order, so no reset wire spans
    // more than one hop. Row 3 then leaves reset four cycles after the
    // ingress and tile 7 eight ring cycles after the ring head. Both lags
    // must stay below the 16-cycle stretch and the receivers' 16-cycle
    // credit grant wait, which make the order of release harmless.
    reg [3:0] row_reset_n;
    reg [7:0] tile_ring_reset_n;

    always @(posedge core_clk) begin
        row_reset_n <= {row_reset_n[2:0], core_reset_n};
    end

    always @(posedge ring_clk) begin
        tile_ring_reset_n <= {tile_ring_reset_n[6:0], ring_reset_n};
    end

    // tile port nets, by tile number
    wire [7:0]        tile_ld_valid;
    wire [7:0]        tile_ld_credit;
    wire [7:0]        tile_res_valid;
    wire [255:0]      tile_res_data [0:7];
    wire [7:0]        tile_res_last;
    wire [7:0]        tile_res_credit;
    wire [7:0]        tile_ring_in_valid;
    wire [7:0]        tile_ring_in_data [0:7];
    wire [7:0]        tile_ring_out_valid;
    wire [7:0]        tile_ring_out_data [0:7];
    wire [3:0]        tile_scan_in [0:7];
    wire [3:0]        tile_scan_out [0:7];

    // Spine links, indexed by the stage that receives a load beat or sends
    // a result beat. Nothing goes above row 3.
    wire [LOAD_W-1:0] load_in_beat [0:3];
    wire [LOAD_W-1:0] load_out_beat [0:3];
    wire [LOAD_W-9:0] tile_ld_beat [0:7];
    wire [4:0]        load_valid;
    wire [4:0]        load_credit;
    wire [259:0]      merge_beat [0:4];
    wire [4:0]        merge_valid;
    wire [4:0]        merge_credit;

    assign load_credit[4] = 1'b0;
    assign merge_valid[4] = 1'b0;
    assign merge_beat[4] = 260'd0;

    wire unused_top_row = load_valid[4] | merge_credit[4];

    // load ingress
    ld_ingress #(
        .WIDTH(LOAD_W)
    ) u_ingress (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .ld_valid(ld_valid),
        .ld_ready(ld_ready),
        .ld_beat({ld_tile_mask, ld_kind, ld_addr, ld_lane_mask, ld_data}),
        .out_valid(load_valid[0]),
        .out_beat(load_in_beat[0]),
        .out_credit(load_credit[0])
    );

    // spine stages, one pair per tile row
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : gen_row
            ld_spine_stage #(
                .ROW(r),
                .WIDTH(LOAD_W)
            ) u_load (
                .clk(core_clk),
                .rst_n(row_reset_n[r]),
                .scan_en(scan_en),
                .in_valid(load_valid[r]),
                .in_beat(load_in_beat[r]),
                .in_credit(load_credit[r]),
                .left_valid(tile_ld_valid[r]),
                .right_valid(tile_ld_valid[7-r]),
                .up_valid(load_valid[r+1]),
                .out_beat(load_out_beat[r]),
                .left_beat(tile_ld_beat[r]),
                .right_beat(tile_ld_beat[7-r]),
                .left_credit(tile_ld_credit[r]),
                .right_credit(tile_ld_credit[7-r]),
                .up_credit(load_credit[r+1])
            );

            res_merge_stage #(
                .ROW(r)
            ) u_merge (
                .clk(core_clk),
                .rst_n(row_reset_n[r]),
                .scan_en(scan_en),
                .left_valid(tile_res_valid[r]),
                .left_data(tile_res_data[r]),
                .left_last(tile_res_last[r]),
                .left_credit(tile_res_credit[r]),
                .right_valid(tile_res_valid[7-r]),
                .right_data(tile_res_data[7-r]),
                .right_last(tile_res_last[7-r]),
                .right_credit(tile_res_credit[7-r]),
                .above_valid(merge_valid[r+1]),
                .above_beat(merge_beat[r+1]),
                .above_credit(merge_credit[r+1]),
                .out_valid(merge_valid[r]),
                .out_beat(merge_beat[r]),
                .out_credit(merge_credit[r])
            );

            if (r < 3) begin : gen_up
                assign load_in_beat[r+1] = load_out_beat[r];
            end
        end
    endgenerate

    // result egress
    res_egress u_egress (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_valid(merge_valid[0]),
        .in_beat(merge_beat[0]),
        .in_credit(merge_credit[0]),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .res_last(res_last),
        .res_tile(res_tile)
    );

    // cluster ring node, hop 0
    wire        head_out_valid;
    wire [7:0]  head_out_data;
    wire        acc_req;
    wire        acc_write;
    wire [7:0]  acc_addr;
    wire [31:0] acc_wdata;
    wire        acc_done;
    wire [1:0]  acc_status;
    wire [31:0] acc_rdata;

    ring_node u_ring_head (
        .clk(ring_clk),
        .rst_n(ring_reset_n),
        .in_valid(ring_in_valid),
        .in_data(ring_in_data),
        .out_valid(head_out_valid),
        .out_data(head_out_data),
        .acc_req(acc_req),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(acc_done),
        .acc_status(acc_status),
        .acc_rdata(acc_rdata)
    );

    cluster_regs #(
        .LANES(LANES)
    ) u_cluster_regs (
        .clk(ring_clk),
        .rst_n(ring_reset_n),
        .scan_en(scan_en),
        .acc_req(acc_req),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(acc_done),
        .acc_status(acc_status),
        .acc_rdata(acc_rdata)
    );

    // ring through tiles 0 to 7, then out
    assign tile_ring_in_valid[0] = head_out_valid;
    assign tile_ring_in_data[0] = head_out_data;

    genvar t;
    generate
        for (t = 1; t < 8; t = t + 1) begin : gen_ring_hop
            assign tile_ring_in_valid[t] = tile_ring_out_valid[t-1];
            assign tile_ring_in_data[t] = tile_ring_out_data[t-1];
        end
    endgenerate

    assign ring_out_valid = tile_ring_out_valid[7] & ring_reset_n;
    assign ring_out_data = tile_ring_out_data[7];

    // Scan chains. Chain 3t+c is core_clk chain c of tile t, straight from
    // the ports. The top's own core_clk flops form chains 24 to 30, and
    // chain 31 threads the tiles' ring_clk chains in ring order and then
    // the top's ring_clk flops. The top's flops are stitched in the layout,
    // so the outputs of chains 24 to 31 are held at 0 until then.
    localparam TOP_CHAIN = 24;
    localparam RING_CHAIN = 31;

    generate
        for (t = 0; t < 8; t = t + 1) begin : gen_scan
            assign tile_scan_in[t][2:0] = scan_in[3*t +: 3];
            assign scan_out[3*t +: 3] = tile_scan_out[t][2:0];

            if (t == 0) begin : gen_ring_head
                assign tile_scan_in[t][3] = scan_in[RING_CHAIN];
            end else begin : gen_ring_hop
                assign tile_scan_in[t][3] = tile_scan_out[t-1][3];
            end
        end
    endgenerate

    wire unused_scan = tile_scan_out[7][3] | (|scan_in[RING_CHAIN-1:TOP_CHAIN]);
    assign scan_out[RING_CHAIN:TOP_CHAIN] = 8'h00;

    // tiles
    conv_tile u_tile0 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[0]),
        .ring_rst_n(tile_ring_reset_n[0]),
        .ld_valid(tile_ld_valid[0]),
        .ld_kind(tile_ld_beat[0][273:272]),
        .ld_addr(tile_ld_beat[0][271:264]),
        .ld_lane_mask(tile_ld_beat[0][263:256]),
        .ld_data(tile_ld_beat[0][255:0]),
        .ld_credit(tile_ld_credit[0]),
        .res_valid(tile_res_valid[0]),
        .res_data(tile_res_data[0]),
        .res_last(tile_res_last[0]),
        .res_credit(tile_res_credit[0]),
        .ring_in_valid(tile_ring_in_valid[0]),
        .ring_in_data(tile_ring_in_data[0]),
        .ring_out_valid(tile_ring_out_valid[0]),
        .ring_out_data(tile_ring_out_data[0]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[0]),
        .scan_out(tile_scan_out[0])
    );

    conv_tile u_tile1 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[1]),
        .ring_rst_n(tile_ring_reset_n[1]),
        .ld_valid(tile_ld_valid[1]),
        .ld_kind(tile_ld_beat[1][273:272]),
        .ld_addr(tile_ld_beat[1][271:264]),
        .ld_lane_mask(tile_ld_beat[1][263:256]),
        .ld_data(tile_ld_beat[1][255:0]),
        .ld_credit(tile_ld_credit[1]),
        .res_valid(tile_res_valid[1]),
        .res_data(tile_res_data[1]),
        .res_last(tile_res_last[1]),
        .res_credit(tile_res_credit[1]),
        .ring_in_valid(tile_ring_in_valid[1]),
        .ring_in_data(tile_ring_in_data[1]),
        .ring_out_valid(tile_ring_out_valid[1]),
        .ring_out_data(tile_ring_out_data[1]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[1]),
        .scan_out(tile_scan_out[1])
    );

    conv_tile u_tile2 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[2]),
        .ring_rst_n(tile_ring_reset_n[2]),
        .ld_valid(tile_ld_valid[2]),
        .ld_kind(tile_ld_beat[2][273:272]),
        .ld_addr(tile_ld_beat[2][271:264]),
        .ld_lane_mask(tile_ld_beat[2][263:256]),
        .ld_data(tile_ld_beat[2][255:0]),
        .ld_credit(tile_ld_credit[2]),
        .res_valid(tile_res_valid[2]),
        .res_data(tile_res_data[2]),
        .res_last(tile_res_last[2]),
        .res_credit(tile_res_credit[2]),
        .ring_in_valid(tile_ring_in_valid[2]),
        .ring_in_data(tile_ring_in_data[2]),
        .ring_out_valid(tile_ring_out_valid[2]),
        .ring_out_data(tile_ring_out_data[2]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[2]),
        .scan_out(tile_scan_out[2])
    );

    conv_tile u_tile3 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[3]),
        .ring_rst_n(tile_ring_reset_n[3]),
        .ld_valid(tile_ld_valid[3]),
        .ld_kind(tile_ld_beat[3][273:272]),
        .ld_addr(tile_ld_beat[3][271:264]),
        .ld_lane_mask(tile_ld_beat[3][263:256]),
        .ld_data(tile_ld_beat[3][255:0]),
        .ld_credit(tile_ld_credit[3]),
        .res_valid(tile_res_valid[3]),
        .res_data(tile_res_data[3]),
        .res_last(tile_res_last[3]),
        .res_credit(tile_res_credit[3]),
        .ring_in_valid(tile_ring_in_valid[3]),
        .ring_in_data(tile_ring_in_data[3]),
        .ring_out_valid(tile_ring_out_valid[3]),
        .ring_out_data(tile_ring_out_data[3]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[3]),
        .scan_out(tile_scan_out[3])
    );

    conv_tile u_tile4 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[3]),
        .ring_rst_n(tile_ring_reset_n[4]),
        .ld_valid(tile_ld_valid[4]),
        .ld_kind(tile_ld_beat[4][273:272]),
        .ld_addr(tile_ld_beat[4][271:264]),
        .ld_lane_mask(tile_ld_beat[4][263:256]),
        .ld_data(tile_ld_beat[4][255:0]),
        .ld_credit(tile_ld_credit[4]),
        .res_valid(tile_res_valid[4]),
        .res_data(tile_res_data[4]),
        .res_last(tile_res_last[4]),
        .res_credit(tile_res_credit[4]),
        .ring_in_valid(tile_ring_in_valid[4]),
        .ring_in_data(tile_ring_in_data[4]),
        .ring_out_valid(tile_ring_out_valid[4]),
        .ring_out_data(tile_ring_out_data[4]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[4]),
        .scan_out(tile_scan_out[4])
    );

    conv_tile u_tile5 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[2]),
        .ring_rst_n(tile_ring_reset_n[5]),
        .ld_valid(tile_ld_valid[5]),
        .ld_kind(tile_ld_beat[5][273:272]),
        .ld_addr(tile_ld_beat[5][271:264]),
        .ld_lane_mask(tile_ld_beat[5][263:256]),
        .ld_data(tile_ld_beat[5][255:0]),
        .ld_credit(tile_ld_credit[5]),
        .res_valid(tile_res_valid[5]),
        .res_data(tile_res_data[5]),
        .res_last(tile_res_last[5]),
        .res_credit(tile_res_credit[5]),
        .ring_in_valid(tile_ring_in_valid[5]),
        .ring_in_data(tile_ring_in_data[5]),
        .ring_out_valid(tile_ring_out_valid[5]),
        .ring_out_data(tile_ring_out_data[5]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[5]),
        .scan_out(tile_scan_out[5])
    );

    conv_tile u_tile6 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[1]),
        .ring_rst_n(tile_ring_reset_n[6]),
        .ld_valid(tile_ld_valid[6]),
        .ld_kind(tile_ld_beat[6][273:272]),
        .ld_addr(tile_ld_beat[6][271:264]),
        .ld_lane_mask(tile_ld_beat[6][263:256]),
        .ld_data(tile_ld_beat[6][255:0]),
        .ld_credit(tile_ld_credit[6]),
        .res_valid(tile_res_valid[6]),
        .res_data(tile_res_data[6]),
        .res_last(tile_res_last[6]),
        .res_credit(tile_res_credit[6]),
        .ring_in_valid(tile_ring_in_valid[6]),
        .ring_in_data(tile_ring_in_data[6]),
        .ring_out_valid(tile_ring_out_valid[6]),
        .ring_out_data(tile_ring_out_data[6]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[6]),
        .scan_out(tile_scan_out[6])
    );

    conv_tile u_tile7 (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(row_reset_n[0]),
        .ring_rst_n(tile_ring_reset_n[7]),
        .ld_valid(tile_ld_valid[7]),
        .ld_kind(tile_ld_beat[7][273:272]),
        .ld_addr(tile_ld_beat[7][271:264]),
        .ld_lane_mask(tile_ld_beat[7][263:256]),
        .ld_data(tile_ld_beat[7][255:0]),
        .ld_credit(tile_ld_credit[7]),
        .res_valid(tile_res_valid[7]),
        .res_data(tile_res_data[7]),
        .res_last(tile_res_last[7]),
        .res_credit(tile_res_credit[7]),
        .ring_in_valid(tile_ring_in_valid[7]),
        .ring_in_data(tile_ring_in_data[7]),
        .ring_out_valid(tile_ring_out_valid[7]),
        .ring_out_data(tile_ring_out_data[7]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[7]),
        .scan_out(tile_scan_out[7])
    );

endmodule
