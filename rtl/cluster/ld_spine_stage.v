// Spine load stage of tile row ROW, in that row's pocket. Beats from below
// wait in a four-beat credit queue, and the head beat moves into the output
// registers, which send it to tile ROW, tile 7-ROW and the stage above as
// each of them has a credit. A pending bit per destination keeps a stalled
// tile from holding up the others, and a beat that names no tile of this
// row or above is dropped. Each destination has its own copy of the output
// register, placed at that destination's side of the pocket, so that no
// beat bit fans out across the pocket.
module ld_spine_stage #(
    parameter ROW = 0,
    parameter WIDTH = 282
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_beat,
    output wire             in_credit,
    output wire             left_valid,
    output wire             right_valid,
    output wire             up_valid,
    output wire [WIDTH-1:0] out_beat,
    output wire [WIDTH-9:0] left_beat,
    output wire [WIDTH-9:0] right_beat,
    input  wire             left_credit,
    input  wire             right_credit,
    input  wire             up_credit
);

    localparam LEFT = 0;
    localparam RIGHT = 1;
    localparam UP = 2;

    // tiles of the rows above, by tile number
    localparam [7:0] ABOVE = (8'hff << (ROW + 1)) & (8'hff >> (ROW + 1));

    wire             head_valid;
    wire [WIDTH-1:0] head_beat;
    wire             head_take;

    credit_fifo #(
        .WIDTH(WIDTH),
        .DEPTH(4),
        .SLICES(8)
    ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_data(in_beat),
        .credit(in_credit),
        .out_valid(head_valid),
        .out_data(head_beat),
        .out_take(head_take)
    );

    // Destinations of each queued beat, decoded on the way in and kept in a
    // small queue beside the main one, because the fork needs them early and
    // the main queue's wide read multiplexer is slow.
    wire [7:0] in_tiles = in_beat[WIDTH-1 -: 8];
    wire [2:0] in_needs;
    reg  [2:0] needs_queue [0:3];
    reg  [1:0] needs_write;
    reg  [1:0] needs_read;

    assign in_needs[LEFT] = in_tiles[ROW];
    assign in_needs[RIGHT] = in_tiles[7-ROW];
    assign in_needs[UP] = |(in_tiles & ABOVE);

    always @(posedge clk) begin
        if (!rst_n) begin
            needs_write <= 2'd0;
            needs_read <= 2'd0;
        end else begin
            needs_write <= needs_write + {1'b0, in_valid};
            needs_read <= needs_read + {1'b0, head_take};
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            needs_queue[needs_write] <= in_needs;
        end
    end

    wire [2:0] head_needs = needs_queue[needs_read];

    wire [2:0]       pending;
    wire [2:0]       sending;
    wire [2:0]       has_credit;
    wire [2:0]       credit_in = {up_credit, right_credit, left_credit};

    // fork the output register
    wire       beat_done = (pending == 3'b000);
    assign     head_take = beat_done & head_valid;
    wire       beat_load = head_take & (head_needs != 3'b000);
    wire [2:0] wanted = beat_done ? (head_valid ? head_needs : 3'b000) : pending;
    wire [2:0] send_next = wanted & has_credit;

    // Pending bit, valid pulse and credit count per destination. A credit
    // pulse counts in its own cycle to keep the four-cycle credit loop at
    // full rate.
    genvar d;
    generate
        for (d = 0; d < 3; d = d + 1) begin : gen_dest
            if (d != UP || ROW < 3) begin : gen_link
                reg        pending_q;
                reg        sending_q;
                reg  [2:0] credits;
                wire [2:0] credits_kept = credit_in[d] ? credits + 3'd1 : credits;
                wire [2:0] credits_used = credit_in[d] ? credits : credits - 3'd1;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pending_q <= 1'b0;
                        sending_q <= 1'b0;
                        credits <= 3'd0;
                    end else begin
                        pending_q <= wanted[d] & !has_credit[d];
                        sending_q <= send_next[d];
                        credits <= send_next[d] ? credits_used : credits_kept;
                    end
                end

                assign pending[d] = pending_q;
                assign sending[d] = sending_q;
                assign has_credit[d] = (credits != 3'd0) | credit_in[d];
            end else begin : gen_none
                wire unused_credit = credit_in[d] | send_next[d];
                assign pending[d] = 1'b0;
                assign sending[d] = 1'b0;
                assign has_credit[d] = 1'b0;
            end
        end
    endgenerate

    // output registers, one per destination, on one gated clock; the
    // tiles take the beat without its tile mask
    wire beat_clk;

    clock_gate u_beat_cg (
        .clk(clk),
        .enable(beat_load),
        .scan_en(scan_en),
        .gclk(beat_clk)
    );

    reg [WIDTH-9:0] left_copy;
    reg [WIDTH-9:0] right_copy;

    always @(posedge beat_clk) begin
        left_copy <= head_beat[WIDTH-9:0];
        right_copy <= head_beat[WIDTH-9:0];
    end

    generate
        if (ROW < 3) begin : gen_up_copy
            reg [WIDTH-1:0] up_copy;

            always @(posedge beat_clk) begin
                up_copy <= head_beat;
            end

            assign out_beat = up_copy;
        end else begin : gen_no_up
            wire unused_mask = |head_beat[WIDTH-1:WIDTH-8];
            assign out_beat = {WIDTH{1'b0}};
        end
    endgenerate

    assign left_valid = sending[LEFT];
    assign right_valid = sending[RIGHT];
    assign up_valid = sending[UP];
    assign left_beat = left_copy;
    assign right_beat = right_copy;

endmodule
