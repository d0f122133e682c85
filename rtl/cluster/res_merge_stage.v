// Result merge stage of tile row ROW, in that row's pocket. It merges tile
// ROW, tile 7-ROW (a one-beat credit queue each) and the stage above (a
// four-beat queue) into one beat a cycle towards the stage below. Grants go
// in rounds in which each tile, known by the tile number of the head beat,
// gets at most one beat, so every tile with results gets an equal share
// under back-pressure.
module res_merge_stage #(
    parameter ROW = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         left_valid,
    input  wire [255:0] left_data,
    input  wire         left_last,
    output wire         left_credit,
    input  wire         right_valid,
    input  wire [255:0] right_data,
    input  wire         right_last,
    output wire         right_credit,
    input  wire         above_valid,
    input  wire [259:0] above_beat,
    output wire         above_credit,
    output wire         out_valid,
    output wire [259:0] out_beat,
    input  wire         out_credit
);

    localparam [2:0] LEFT_TILE = ROW[2:0];
    localparam [2:0] RIGHT_TILE = ~ROW[2:0];

    // tiles of this row and the rows above
    localparam [7:0] SERVES = (8'hff << ROW) & (8'hff >> ROW);

    // tile queues
    wire         left_head_valid;
    wire [256:0] left_head;
    wire         left_take;
    wire         right_head_valid;
    wire [256:0] right_head;
    wire         right_take;

    credit_fifo #(
        .WIDTH(257),
        .DEPTH(1)
    ) u_left_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(left_valid),
        .in_data({left_last, left_data}),
        .credit(left_credit),
        .out_valid(left_head_valid),
        .out_data(left_head),
        .out_take(left_take)
    );

    credit_fifo #(
        .WIDTH(257),
        .DEPTH(1)
    ) u_right_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(right_valid),
        .in_data({right_last, right_data}),
        .credit(right_credit),
        .out_valid(right_head_valid),
        .out_data(right_head),
        .out_take(right_take)
    );

    // queue from the stage above
    wire         above_head_valid;
    wire [259:0] above_head;
    wire         above_take;

    generate
        if (ROW < 3) begin : gen_above
            credit_fifo #(
                .WIDTH(260),
                .DEPTH(4)
            ) u_above_queue (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .in_valid(above_valid),
                .in_data(above_beat),
                .credit(above_credit),
                .out_valid(above_head_valid),
                .out_data(above_head),
                .out_take(above_take)
            );
        end else begin : gen_top_row
            wire unused_above = above_valid | (|above_beat) | above_take;
            assign above_credit = 1'b0;
            assign above_head_valid = 1'b0;
            assign above_head = 260'd0;
        end
    endgenerate

    // round state, one bit per tile
    wire [7:0] served;
    reg  [2:0] credits;
    reg        sending;
    reg  [259:0] beat;

    wire [2:0] above_tile = above_head[259:257];
    wire left_owed = left_head_valid & !served[LEFT_TILE];
    wire right_owed = right_head_valid & !served[RIGHT_TILE];
    wire above_owed = above_head_valid & !served[above_tile];
    wire round_over = !(left_owed | right_owed | above_owed);

    // Grant, left then right then above within a round. A credit pulse
    // counts in its own cycle to keep the four-cycle credit loop at full rate.
    wire left_ready = round_over ? left_head_valid : left_owed;
    wire right_ready = round_over ? right_head_valid : right_owed;
    wire above_ready = round_over ? above_head_valid : above_owed;
    wire can_send = (credits != 3'd0) | out_credit;

    assign left_take = can_send & left_ready;
    assign right_take = can_send & !left_ready & right_ready;
    assign above_take = can_send & !left_ready & !right_ready & above_ready;
    wire grant = left_take | right_take | above_take;

    wire [2:0] grant_tile = left_take ? LEFT_TILE : (right_take ? RIGHT_TILE : above_tile);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'd0;
            sending <= 1'b0;
        end else begin
            credits <= credits + {2'b00, out_credit} - {2'b00, grant};
            sending <= grant;
        end
    end

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : gen_served
            if (SERVES[t]) begin : gen_flag
                reg served_q;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        served_q <= 1'b0;
                    end else if (grant) begin
                        served_q <= (served_q & !round_over) | (grant_tile == t);
                    end
                end

                assign served[t] = served_q;
            end else begin : gen_never
                assign served[t] = 1'b0;
            end
        end
    endgenerate

    // output register
    wire beat_clk;

    clock_gate u_beat_cg (
        .clk(clk),
        .enable(grant),
        .scan_en(scan_en),
        .gclk(beat_clk)
    );

    always @(posedge beat_clk) begin
        if (left_take) begin
            beat <= {LEFT_TILE, left_head};
        end else if (right_take) begin
            beat <= {RIGHT_TILE, right_head};
        end else begin
            beat <= above_head;
        end
    end

    assign out_valid = sending;
    assign out_beat = beat;

endmodule
