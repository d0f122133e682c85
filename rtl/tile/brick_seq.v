// Brick sequencer: the advance AND over the lanes, the issue hold from the
// pair-slot credits, the job's busy flag and the weight windows.
// Every term of the advance AND is a flop. The hold is folded into one of
// them (advance_ok) a cycle ahead: it stops the advance that would finish a
// pair while no credit is left, so a returning credit lets the pair's last
// item through in the next cycle. Pair-done tags travel with the advance
// down the X, M and A stages to the pair-done event.
module brick_seq #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    // job control
    input  wire             job_start,
    output reg              busy,

    // advance
    input  wire [LANES-1:0] lane_term,
    output wire             advance,
    output reg              advance_ok,

    // item chain of the address generator
    input  wire             item_valid,
    input  wire             next_valid,
    input  wire             read_valid,
    input  wire             item_pair_last,
    input  wire             next_pair_last,
    input  wire [2:0]       item_group,
    input  wire [2:0]       item_pair,
    input  wire             item_pass_first,
    input  wire             item_pass_last,
    input  wire             gen_wait,
    input  wire             gen_done,
    input  wire [5:0]       gen_items,
    output wire             gen_release,

    // weight windows
    output reg              window_open,
    input  wire             weight_take,

    // brick registers, one cycle behind the chain
    output reg              current_load,
    output reg              next_load,

    // X stage
    output reg              pair_end,

    // pair-done event
    input  wire             pair_credit,
    output reg              pair_valid,
    output reg  [2:0]       pair_group,
    output reg  [2:0]       pair_index,
    output reg              pair_first,
    output reg              pair_last
);

    reg [1:0] credits;
    reg [8:0] window_left;

    // X, M and A stage tags
    reg [7:0] tags_x;
    reg [7:0] tags_m;
    reg [7:0] tags_a;
    reg       pair_end_m;
    reg       pair_end_a;

    assign advance = advance_ok & (&lane_term);

    wire shift = advance | ~item_valid;
    wire pair_done = advance & item_pair_last;

    // pair-slot credits and the precomputed hold
    wire [1:0] credits_stay = credits + pair_credit;
    wire [1:0] credits_advance = credits_stay - item_pair_last;
    wire current_ok = (credits_stay != 2'd0) | ~item_pair_last;
    wire next_ok = (credits_stay != 2'd0) | ~next_pair_last;
    wire next_ok_advance = (credits_advance != 2'd0) | ~next_pair_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 2'd2;
            advance_ok <= 1'b0;
        end else begin
            credits <= credits_stay - pair_done;
            if (advance) begin
                advance_ok <= next_valid & next_ok_advance;
            end else if (item_valid) begin
                advance_ok <= current_ok;
            end else begin
                advance_ok <= next_valid & next_ok;
            end
        end
    end

    // brick register loads follow the chain's shifts one cycle later
    always @(posedge clk) begin
        if (!rst_n) begin
            current_load <= 1'b0;
            next_load <= 1'b0;
        end else begin
            current_load <= shift & next_valid;
            next_load <= shift & read_valid;
        end
    end

    // weight windows: opened once the chain holds no item that still reads
    wire window_start = busy & gen_wait & ~window_open & ~read_valid;
    wire window_close = window_open & weight_take & (window_left == 9'd1);
    assign gen_release = window_close;

    always @(posedge clk) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            window_left <= 9'd0;
        end else begin
            window_open <= window_start | (window_open & ~window_close);
            window_left <= window_start ? {gen_items, 3'b000} : window_left - {8'd0, window_open & weight_take};
        end
    end

    // job busy until the last pair-done event
    wire drained = gen_done & ~item_valid & ~next_valid & ~read_valid & ~pair_end & ~pair_end_m & ~pair_end_a;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (job_start) begin
            busy <= 1'b1;
        end else if (drained) begin
            busy <= 1'b0;
        end
    end

    // pair-done tags through X, M and A
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_end <= 1'b0;
            pair_end_m <= 1'b0;
            pair_end_a <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            pair_end <= pair_done;
            pair_end_m <= pair_end;
            pair_end_a <= pair_end_m;
            pair_valid <= pair_end_a;
        end
    end

    always @(posedge clk) begin
        if (pair_done) begin
            tags_x <= {item_pass_last, item_pass_first, item_pair, item_group};
        end
        if (pair_end) begin
            tags_m <= tags_x;
        end
        if (pair_end_m) begin
            tags_a <= tags_m;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_group <= 3'd0;
            pair_index <= 3'd0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
        end else if (pair_end_a) begin
            pair_group <= tags_a[2:0];
            pair_index <= tags_a[5:3];
            pair_first <= tags_a[6];
            pair_last <= tags_a[7];
        end
    end

endmodule
