// Output stage. Two lanes' sums a cycle go through ReLU and the scale
// multiply in one stage, then the rounding shift with saturation in the next,
// and land as 7-bit values in one half of the staging buffer. A group's eighth
// pair seals its half, and the half is then read out one lane's brick a cycle
// into the result queue while the other half fills. A half is claimed at the
// start of a group's eighth pair and freed when its last lane has been read.
module out_stage #(
    parameter LANES = 8
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [15:0]   cfg_scale,
    input  wire [4:0]    cfg_shift,

    input  wire          sum_valid,
    input  wire [95:0]   sum_data,
    input  wire [2:0]    sum_step,
    input  wire [2:0]    sum_pair,
    input  wire          sum_seal,

    input  wire          stage_seal,
    output wire          stage_free,

    input  wire          brick_room,
    output wire          brick_valid,
    output wire [111:0]  brick_values,
    output wire          brick_last,
    output wire          busy
);

    localparam STEPS = (LANES + 1) / 2;
    localparam BRICKS_W = 112 * LANES;

    // Copied every cycle: QUANT writes are refused while a job starts or runs.
    reg  [15:0] scale;
    reg  [4:0]  shift;

    always @(posedge clk) begin
        scale <= cfg_scale;
        shift <= cfg_shift;
    end

    // ReLU and scale
    reg        x_valid;
    reg        x_seal;
    reg  [2:0] x_step;
    reg  [2:0] x_pair;
    reg  [155:0] x_products;
    wire [155:0] products;
    wire x_clk;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_multiply
            wire [23:0] sum = sum_data[24*s +: 24];
            wire [22:0] value = sum[23] ? 23'd0 : sum[22:0];
            assign products[39*s +: 39] = value * scale;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
        end else begin
            x_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        x_seal <= sum_seal;
        x_step <= sum_step;
        x_pair <= sum_pair;
    end

    clock_gate u_cg_x (
        .clk(clk),
        .enable(sum_valid),
        .scan_en(scan_en),
        .gclk(x_clk)
    );

    always @(posedge x_clk) begin
        x_products <= products;
    end

    // Rounding shift and saturation. Adding 2^(SHIFT-1) and shifting by SHIFT
    // equals shifting the doubled product by SHIFT, adding its lowest bit and
    // halving. With SHIFT = 0 that bit is zero, so no case is needed for it,
    // and only seven bits need an adder.
    wire [27:0] results;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_requantize
            wire [39:0] shifted = {x_products[39*s +: 39], 1'b0} >> shift;
            wire above = |shifted[39:8];
            wire [7:0] rounded = {1'b0, shifted[7:1]} + {7'd0, shifted[0]};
            assign results[7*s +: 7] = (above | rounded[7]) ? 7'd127 : rounded[6:0];
        end
    endgenerate

    // Results are registered once more because each bit fans out to every
    // group of the staging buffer.
    reg        r_valid;
    reg        r_seal;
    reg  [2:0] r_step;
    reg  [2:0] r_pair;
    reg  [27:0] r_results;
    wire r_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= x_valid;
        end
    end

    always @(posedge clk) begin
        r_seal <= x_seal;
        r_step <= x_step;
        r_pair <= x_pair;
    end

    clock_gate u_cg_r (
        .clk(clk),
        .enable(x_valid),
        .scan_en(scan_en),
        .gclk(r_clk)
    );

    always @(posedge r_clk) begin
        r_results <= results;
    end

    // staging buffer
    reg  fill_half;
    wire [2*BRICKS_W-1:0] staged;

    genvar h;
    genvar k;
    genvar q;
    generate
        for (h = 0; h < 2; h = h + 1) begin : gen_half
            for (k = 0; k < STEPS; k = k + 1) begin : gen_step
                for (q = 0; q < 8; q = q + 1) begin : gen_pair
                    localparam WIDTH = (2 * k + 1 < LANES) ? 28 : 14;
                    wire group_clk;
                    reg [WIDTH-1:0] group;

                    clock_gate u_cg (
                        .clk(clk),
                        .enable(r_valid & (fill_half == h) & (r_step == k) & (r_pair == q)),
                        .scan_en(scan_en),
                        .gclk(group_clk)
                    );

                    always @(posedge group_clk) begin
                        group <= r_results[WIDTH-1:0];
                    end

                    assign staged[h*BRICKS_W + 2*k*112 + 14*q +: 14] = group[13:0];
                    if (WIDTH == 28) begin : gen_odd_lane
                        assign staged[h*BRICKS_W + (2*k+1)*112 + 14*q +: 14] = group[27:14];
                    end
                end
            end
        end
    endgenerate

    // half ownership
    reg  [1:0] sealed;
    reg  [1:0] ready;
    reg        issue_half;
    reg        encode_half;
    reg  [3:0] encode_lane;
    reg        filling;
    wire encode_go = ready[encode_half] & brick_room;
    wire encode_end = encode_go & (encode_lane == LANES[3:0] - 4'd1);
    wire fill_end = r_valid & r_seal;
    wire [1:0] seal_set = stage_seal ? (issue_half ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] ready_set = fill_end ? (fill_half ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] half_clear = encode_end ? (encode_half ? 2'b10 : 2'b01) : 2'b00;

    assign stage_free = ~sealed[issue_half];

    always @(posedge clk) begin
        if (!rst_n) begin
            sealed <= 2'b00;
            ready <= 2'b00;
            issue_half <= 1'b0;
            fill_half <= 1'b0;
            encode_half <= 1'b0;
            encode_lane <= 4'd0;
            filling <= 1'b0;
        end else begin
            sealed <= (sealed | seal_set) & ~half_clear;
            ready <= (ready | ready_set) & ~half_clear;
            if (stage_seal) begin
                issue_half <= ~issue_half;
            end
            if (fill_end) begin
                fill_half <= ~fill_half;
            end
            if (r_valid) begin
                filling <= ~r_seal;
            end
            if (encode_go) begin
                encode_lane <= encode_end ? 4'd0 : encode_lane + 4'd1;
            end
            if (encode_end) begin
                encode_half <= ~encode_half;
            end
        end
    end

    // brick to the result queue
    wire [BRICKS_W-1:0] encode_bricks = encode_half ? staged[BRICKS_W +: BRICKS_W] : staged[0 +: BRICKS_W];
    wire [111:0] lane_bricks [0:15];

    genvar l;
    generate
        for (l = 0; l < 16; l = l + 1) begin : gen_lane
            if (l < LANES) begin : gen_used
                assign lane_bricks[l] = encode_bricks[112*l +: 112];
            end else begin : gen_unused
                assign lane_bricks[l] = 112'd0;
            end
        end
    endgenerate

    assign brick_valid = encode_go;
    assign brick_values = lane_bricks[encode_lane];
    assign brick_last = encode_end;

    assign busy = x_valid | r_valid | filling | (sealed != 2'b00);

endmodule
