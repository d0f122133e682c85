// One convolution tile: LANES lanes with their activation banks, the
// compute engine, the psum store and output stage, the ring node with the
// tile registers, and memory BIST. Every port is registered here, next to
// its pin, so a boundary path to the cluster's notch flops is one flop, a
// short wire and one flop.
module conv_tile #(
    parameter LANES = 8
) (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         ld_valid,
    input  wire [1:0]   ld_kind,
    input  wire [7:0]   ld_addr,
    input  wire [7:0]   ld_lane_mask,
    input  wire [255:0] ld_data,
    output reg          ld_credit,
    output reg          res_valid,
    output wire [255:0] res_data,
    output reg          res_last,
    input  wire         res_credit,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output reg          ring_out_valid,
    output reg  [7:0]   ring_out_data,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    localparam SRAMS = LANES + 4;

    // input port registers
    reg         ld_valid_q;
    reg [1:0]   ld_kind_q;
    reg [7:0]   ld_addr_q;
    reg [7:0]   ld_lane_mask_q;
    reg [255:0] ld_data_q;
    reg         res_credit_q;
    reg         ring_in_valid_q;
    reg [7:0]   ring_in_data_q;
    wire        ld_data_clk;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            ld_valid_q <= 1'b0;
            res_credit_q <= 1'b0;
        end else begin
            ld_valid_q <= ld_valid;
            res_credit_q <= res_credit;
        end
    end

    always @(posedge core_clk) begin
        if (ld_valid) begin
            ld_kind_q <= ld_kind;
            ld_addr_q <= ld_addr;
            ld_lane_mask_q <= ld_lane_mask;
        end
    end

    clock_gate u_ld_data_cg (
        .clk(core_clk),
        .enable(ld_valid),
        .scan_en(scan_en),
        .gclk(ld_data_clk)
    );

    always @(posedge ld_data_clk) begin
        ld_data_q <= ld_data;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_in_valid_q <= 1'b0;
            ring_in_data_q <= 8'd0;
        end else begin
            ring_in_valid_q <= ring_in_valid;
            ring_in_data_q <= ring_in_data;
        end
    end

    // configuration
    wire [2:0]  cfg_k;
    wire [1:0]  cfg_stride;
    wire [1:0]  cfg_dil;
    wire [1:0]  cfg_pt;
    wire [1:0]  cfg_pl;
    wire [9:0]  cfg_iw;
    wire [9:0]  cfg_ih;
    wire [9:0]  cfg_ow;
    wire [9:0]  cfg_row_first;
    wire [9:0]  cfg_rows;
    wire [3:0]  cfg_strip;
    wire [7:0]  cfg_groups;
    wire [5:0]  cfg_bricks;
    wire [5:0]  cfg_pass_len;
    wire [15:0] cfg_scale;
    wire [4:0]  cfg_shift;
    wire        job_start;
    wire        bist_start;

    // status
    wire             engine_busy;
    wire             out_busy;
    wire             load_queue_empty;
    wire             res_sent;
    wire             bist_sel;
    wire             bist_ce;
    wire             bist_we;
    wire [7:0]       bist_addr;
    wire             bist_wbit;
    wire             bist_busy;
    wire             bist_done;
    wire [SRAMS-1:0] bist_fail;

    // memory ports
    wire [LANES-1:0]    act_ce;
    wire [LANES-1:0]    act_we;
    wire [8*LANES-1:0]  act_addr;
    wire [32*LANES-1:0] act_wdata;
    wire [32*LANES-1:0] act_rdata;
    wire                wt_ce;
    wire                wt_we;
    wire [7:0]          wt_addr;
    wire [255:0]        wt_wdata;
    wire [255:0]        wt_rdata;
    wire [1:0]          ps_ce;
    wire [1:0]          ps_we;
    wire [15:0]         ps_addr;
    wire [127:0]        ps_wdata;
    wire [127:0]        ps_rdata;

    // pair-done events
    wire                pair_valid;
    wire [48*LANES-1:0] pair_sums;
    wire [2:0]          pair_group;
    wire [2:0]          pair_index;
    wire                pair_first;
    wire                pair_last;
    wire                pair_credit;

    // unit outputs towards the ports
    wire         ld_credit_d;
    wire         res_valid_d;
    wire [255:0] res_data_d;
    wire         res_last_d;
    wire         ring_out_valid_d;
    wire [7:0]   ring_out_data_d;

    tile_engine #(
        .LANES(LANES)
    ) u_engine (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .ld_valid(ld_valid_q),
        .ld_kind(ld_kind_q),
        .ld_addr(ld_addr_q),
        .ld_lane_mask(ld_lane_mask_q),
        .ld_data(ld_data_q),
        .ld_credit(ld_credit_d),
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
        .bist_active(bist_sel),
        .engine_busy(engine_busy),
        .load_queue_empty(load_queue_empty),
        .act_ce(act_ce),
        .act_we(act_we),
        .act_addr(act_addr),
        .act_wdata(act_wdata),
        .act_rdata(act_rdata),
        .wt_ce(wt_ce),
        .wt_we(wt_we),
        .wt_addr(wt_addr),
        .wt_wdata(wt_wdata),
        .wt_rdata(wt_rdata),
        .pair_valid(pair_valid),
        .pair_sums(pair_sums),
        .pair_group(pair_group),
        .pair_index(pair_index),
        .pair_first(pair_first),
        .pair_last(pair_last),
        .pair_credit(pair_credit)
    );

    tile_output #(
        .LANES(LANES)
    ) u_output (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cfg_scale(cfg_scale),
        .cfg_shift(cfg_shift),
        .pair_valid(pair_valid),
        .pair_sums(pair_sums),
        .pair_group(pair_group),
        .pair_index(pair_index),
        .pair_first(pair_first),
        .pair_last(pair_last),
        .pair_credit(pair_credit),
        .ps_ce(ps_ce),
        .ps_we(ps_we),
        .ps_addr(ps_addr),
        .ps_wdata(ps_wdata),
        .ps_rdata(ps_rdata),
        .res_valid(res_valid_d),
        .res_data(res_data_d),
        .res_last(res_last_d),
        .res_credit(res_credit_q),
        .res_sent(res_sent),
        .out_busy(out_busy)
    );

    // ring node and registers
    wire        acc_req;
    wire        acc_write;
    wire [7:0]  acc_addr;
    wire [31:0] acc_wdata;
    wire        acc_done;
    wire [1:0]  acc_status;
    wire [31:0] acc_rdata;
    wire        reg_req;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire [1:0]  reg_status;

    ring_node u_ring_node (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .in_valid(ring_in_valid_q),
        .in_data(ring_in_data_q),
        .out_valid(ring_out_valid_d),
        .out_data(ring_out_data_d),
        .acc_req(acc_req),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(acc_done),
        .acc_status(acc_status),
        .acc_rdata(acc_rdata)
    );

    ring_bridge u_bridge (
        .scan_en(scan_en),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .acc_req(acc_req),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(acc_done),
        .acc_status(acc_status),
        .acc_rdata(acc_rdata),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_status(reg_status)
    );

    tile_regs #(
        .LANES(LANES)
    ) u_regs (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_status(reg_status),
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
        .cfg_scale(cfg_scale),
        .cfg_shift(cfg_shift),
        .job_start(job_start),
        .bist_start(bist_start),
        .job_busy(engine_busy | out_busy),
        .load_queue_empty(load_queue_empty),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .res_sent(res_sent)
    );

    // memory BIST
    bist_ctrl #(
        .LANES(LANES)
    ) u_bist (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .start(bist_start),
        .sel(bist_sel),
        .ce(bist_ce),
        .we(bist_we),
        .addr(bist_addr),
        .wbit(bist_wbit),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_fail),
        .act_rdata(act_rdata),
        .wt_rdata(wt_rdata),
        .ps_rdata(ps_rdata)
    );

    // activation banks, one per lane
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            sram_256x32 u_act_sram (
                .clk(core_clk),
                .ce(act_ce[l]),
                .we(act_we[l]),
                .addr(act_addr[8*l +: 8]),
                .wdata(act_wdata[32*l +: 32]),
                .rdata(act_rdata[32*l +: 32]),
                .bist_sel(bist_sel),
                .bist_ce(bist_ce),
                .bist_we(bist_we),
                .bist_addr(bist_addr),
                .bist_wbit(bist_wbit)
            );
        end
    endgenerate

    // weight banks
    sram_256x128 u_wt_sram0 (
        .clk(core_clk),
        .ce(wt_ce),
        .we(wt_we),
        .addr(wt_addr),
        .wdata(wt_wdata[127:0]),
        .rdata(wt_rdata[127:0]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wbit(bist_wbit)
    );

    sram_256x128 u_wt_sram1 (
        .clk(core_clk),
        .ce(wt_ce),
        .we(wt_we),
        .addr(wt_addr),
        .wdata(wt_wdata[255:128]),
        .rdata(wt_rdata[255:128]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wbit(bist_wbit)
    );

    // psum banks, even lanes in bank 0
    sram_256x64 u_ps_sram0 (
        .clk(core_clk),
        .ce(ps_ce[0]),
        .we(ps_we[0]),
        .addr(ps_addr[7:0]),
        .wdata(ps_wdata[63:0]),
        .rdata(ps_rdata[63:0]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wbit(bist_wbit)
    );

    sram_256x64 u_ps_sram1 (
        .clk(core_clk),
        .ce(ps_ce[1]),
        .we(ps_we[1]),
        .addr(ps_addr[15:8]),
        .wdata(ps_wdata[127:64]),
        .rdata(ps_rdata[127:64]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wbit(bist_wbit)
    );

    // output port registers
    reg [255:0] res_data_q;
    wire        res_data_clk;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            ld_credit <= 1'b0;
            res_valid <= 1'b0;
            res_last <= 1'b0;
        end else begin
            ld_credit <= ld_credit_d;
            res_valid <= res_valid_d;
            res_last <= res_last_d;
        end
    end

    clock_gate u_res_data_cg (
        .clk(core_clk),
        .enable(res_valid_d),
        .scan_en(scan_en),
        .gclk(res_data_clk)
    );

    always @(posedge res_data_clk) begin
        res_data_q <= res_data_d;
    end

    assign res_data = res_data_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= ring_out_valid_d;
            ring_out_data <= ring_out_data_d;
        end
    end

    // scan chains are stitched in the layout
    assign scan_out = 4'b0000;

endmodule
