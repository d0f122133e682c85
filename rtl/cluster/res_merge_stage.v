// Result merge stage of tile row ROW, in that row's pocket. It merges tile
// ROW, tile 7-ROW (a one-beat credit queue each) and the stage above (a
// four-beat queue) into one beat a cycle towards the stage below. Grants go
// in rounds in which each tile, known by the tile number of the head beat,
// gets at most one beat. Once the queued beats have left, every tile with
// results gets an equal share under back-pressure.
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

    // tiles of this row and the rows above, and of the rows above alone
    localparam [7:0] SERVES = (8'hff << ROW) & (8'hff >> ROW);
    localparam [7:0] ABOVE = (8'hff << (ROW + 1)) & (8'hff >> (ROW + 1));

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
    wire [7:0]   above_head_is;
    wire         above_take;

    generate
        if (ROW < 3) begin : gen_above
            credit_fifo #(
                .WIDTH(260),
                .DEPTH(4),
                .SLICES(8)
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

            // Which tile each queued beat comes from is kept a second time, one
            // bit per tile above, with the head's bits in a register of their
            // own, because the round logic needs them early and the queue's
            // wide read multiplexer is slow.
            reg  [1:0] tile_write;
            reg  [1:0] tile_read;
            wire [1:0] tile_read_next = tile_read + {1'b0, above_take};

            always @(posedge clk) begin
                if (!rst_n) begin
                    tile_write <= 2'd0;
                    tile_read <= 2'd0;
                end else begin
                    tile_write <= tile_write + {1'b0, above_valid};
                    tile_read <= tile_read_next;
                end
            end

            genvar t;
            genvar e;
            for (t = 0; t < 8; t = t + 1) begin : gen_tile
                if (ABOVE[t]) begin : gen_queued
                    reg  [3:0] queued;
                    wire [3:0] queued_next;
                    reg        head_is;

                    for (e = 0; e < 4; e = e + 1) begin : gen_entry
                        wire written = above_valid && (tile_write == e);
                        assign queued_next[e] = written ? (above_beat[259:257] == t) : queued[e];
                    end

                    always @(posedge clk) begin
                        queued <= queued_next;
                        head_is <= queued_next[tile_read_next];
                    end

                    assign above_head_is[t] = head_is;
                end else begin : gen_never
                    assign above_head_is[t] = 1'b0;
                end
            end
        end else begin : gen_top_row
            wire unused_above = above_valid | (|above_beat) | above_take;
            assign above_credit = 1'b0;
            assign above_head_valid = 1'b0;
            assign above_head = 260'd0;
            assign above_head_is = 8'd0;
        end
    endgenerate

    // round state, one bit per tile
    wire [7:0]   served;
    reg  [2:0]   credits;
    reg          sending;
    reg  [259:0] beat;

    wire left_owed = left_head_valid & !served[LEFT_TILE];
    wire right_owed = right_head_valid & !served[RIGHT_TILE];
    wire above_owed = above_head_valid & !(|(above_head_is & served));
    wire round_over = !(left_owed | right_owed | above_owed);

    // Grant, left then right then above within a round. A credit pulse
    // counts in its own cycle to keep the four-cycle credit loop at full rate.
    wire left_ready = left_head_valid & (left_owed | round_over);
    wire right_ready = right_head_valid & (right_owed | round_over);
    wire above_ready = above_head_valid & (above_owed | round_over);
    wire pick_left = left_ready;
    wire pick_right = !left_ready & right_ready;
    wire pick_above = !left_ready & !right_ready & above_ready;
    wire can_send = (credits != 3'd0) | out_credit;

    assign left_take = can_send & pick_left;
    assign right_take = can_send & pick_right;
    assign above_take = can_send & pick_above;
    wire grant = left_take | right_take | above_take;

    // the credit pulse is early and the grant late
    wire [2:0] credits_kept = out_credit ? credits + 3'd1 : credits;
    wire [2:0] credits_used = out_credit ? credits : credits - 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'd0;
            sending <= 1'b0;
        end else begin
            credits <= grant ? credits_used : credits_kept;
            sending <= grant;
        end
    end

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : gen_served
            if (SERVES[t]) begin : gen_flag
                reg  served_q;
                wire granted = (t == ROW) ? pick_left : ((t == 7 - ROW) ? pick_right : pick_above & above_head_is[t]);

                always @(posedge clk) begin
                    if (!rst_n) begin
                        served_q <= 1'b0;
                    end else if (grant) begin
                        served_q <= (served_q & !round_over) | granted;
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
        if (pick_left) begin
            beat <= {LEFT_TILE, left_head};
        end else if (pick_right) begin
            beat <= {RIGHT_TILE, right_head};
        end else begin
            beat <= above_head;
        end
    end

    assign out_valid = sending;
    assign out_beat = beat;

endmodule
