// Load port: the tile's four-beat load queue and the rule that takes its
// head beat. An activation beat waits for every lane it names to have an
// empty write buffer and a free bank word, a weight beat for an open weight
// window; other kinds and beats that name no lane are taken and dropped.
module tile_load_port #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                bist_active,

    // load beat from the port registers
    input  wire                ld_valid,
    input  wire [1:0]          ld_kind,
    input  wire [7:0]          ld_addr,
    input  wire [7:0]          ld_lane_mask,
    input  wire [255:0]        ld_data,
    output wire                ld_credit,
    output wire                load_queue_empty,

    // lanes
    input  wire [LANES-1:0]    lane_ready,
    output wire [LANES-1:0]    lane_write,
    output wire [32*LANES-1:0] lane_words,

    // weight banks
    input  wire                window_open,
    output wire                weight_take,
    output wire [7:0]          weight_addr,
    output wire [255:0]        weight_data
);

    localparam WIDTH = 2 + 8 + 8 + 256;

    wire             head_valid;
    wire [WIDTH-1:0] head;
    wire             take;

    credit_fifo #(
        .WIDTH(WIDTH),
        .DEPTH(4)
    ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(ld_valid),
        .in_data({ld_kind, ld_addr, ld_lane_mask, ld_data}),
        .credit(ld_credit),
        .out_valid(head_valid),
        .out_data(head),
        .out_take(take)
    );

    wire [1:0]   kind = head[WIDTH-1 -: 2];
    wire [7:0]   addr = head[271:264];
    wire [7:0]   mask = head[263:256];
    wire [255:0] data = head[255:0];

    // lanes named by the head beat
    wire [LANES-1:0] named;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            assign named[l] = mask[l % 8] & (addr[0] == ((l / 8) != 0));
            assign lane_words[32*l +: 32] = data[32*(l % 8) +: 32];
        end
    endgenerate

    wire activation = (kind == 2'd0);
    wire weight = (kind == 2'd1);
    wire lanes_ready = &(~named | lane_ready);

    assign take = head_valid & ~bist_active & (kind[1] | (activation & lanes_ready) | (weight & window_open));
    assign lane_write = {LANES{take & activation}} & named;
    assign weight_take = take & weight;
    // the queue's entries start unknown, and the address reaches a port
    assign weight_addr = addr & {8{head_valid}};
    assign weight_data = data;
    assign load_queue_empty = ~head_valid;

endmodule
