// Output stage. Two lanes' sums a cycle go through ReLU, the scale multiply
// (two 23x8 halves, then their sum) and the rounding shift with saturation,
// and land as 7-bit values in one half of the staging buffer. A group's eighth
// pair seals its half, and the half is then read out one lane's brick a cycle
// for encoding while the other half fills. A half is claimed at the start of
// a group's eighth pair and freed when its last lane has been read.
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

    input  wire          beat_room,
    output wire          beat_reserve,
    output reg           brick_valid,
    output reg  [111:0]  brick_values,
    output reg           brick_last,
    output wire          busy
);

    localparam STEPS = (LANES + 1) / 2;
    localparam BRICKS_W = 112 * LANES;

    // ReLU and partial products
    reg        m_valid;
    reg        m_seal;
    reg  [2:0] m_step;
    reg  [2:0] m_pair;
    reg  [247:0] m_products;
    wire [247:0] products;
    wire m_clk;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_multiply
            wire [23:0] sum = sum_data[24*s +: 24];
            wire [22:0] value = sum[23] ? 23'd0 : sum[22:0];
            assign products[62*s +: 31] = value * cfg_scale[7:0];
            assign products[62*s+31 +: 31] = value * cfg_scale[15:8];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        m_seal <= sum_seal;
        m_step <= sum_step;
        m_pair <= sum_pair;
    end

    clock_gate u_cg_m (
        .clk(clk),
        .enable(sum_valid),
        .scan_en(scan_en),
        .gclk(m_clk)
    );

    always @(posedge m_clk) begin
        m_products <= products;
    end

    // full products
    reg        x_valid;
    reg        x_seal;
    reg  [2:0] x_step;
    reg  [2:0] x_pair;
    reg  [155:0] x_products;
    wire [155:0] full_products;
    wire x_clk;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_combine
            wire [30:0] low = m_products[62*s +: 31];
            wire [30:0] high = m_products[62*s+31 +: 31];
            assign full_products[39*s +: 39] = {8'd0, low} + {high, 8'd0};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
        end else begin
            x_valid <= m_valid;
        end
    end

    always @(posedge clk) begin
        x_seal <= m_seal;
        x_step <= m_step;
        x_pair <= m_pair;
    end

    clock_gate u_cg_x (
        .clk(clk),
        .enable(m_valid),
        .scan_en(scan_en),
        .gclk(x_clk)
    );

    always @(posedge x_clk) begin
        x_products <= full_products;
    end

    // Rounding shift and saturation. Adding 2^(SHIFT-1) and shifting by SHIFT
    // equals shifting the doubled product by SHIFT, adding its lowest bit
    // (when SHIFT > 0) and halving, so only seven bits need an adder.
    wire round_up = (cfg_shift != 5'd0);
    wire [27:0] results;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_requantize
            wire [39:0] shifted = {x_products[39*s +: 39], 1'b0} >> cfg_shift;
            wire above = |shifted[39:8];
            wire [7:0] rounded = {1'b0, shifted[7:1]} + {7'd0, shifted[0] & round_up};
            assign results[7*s +: 7] = (above | rounded[7]) ? 7'd127 : rounded[6:0];
        end
    endgenerate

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
                        .enable(x_valid & (fill_half == h) & (x_step == k) & (x_pair == q)),
                        .scan_en(scan_en),
                        .gclk(group_clk)
                    );

                    always @(posedge group_clk) begin
                        group <= results[WIDTH-1:0];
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
    wire encode_go = ready[encode_half] & beat_room;
    wire encode_end = encode_go & (encode_lane == LANES[3:0] - 4'd1);
    wire fill_end = x_valid & x_seal;
    wire [1:0] seal_set = stage_seal ? (issue_half ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] ready_set = fill_end ? (fill_half ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] half_clear = encode_end ? (encode_half ? 2'b10 : 2'b01) : 2'b00;

    assign stage_free = ~sealed[issue_half];
    assign beat_reserve = encode_go;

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
            if (x_valid) begin
                filling <= ~x_seal;
            end
            if (encode_go) begin
                encode_lane <= encode_end ? 4'd0 : encode_lane + 4'd1;
            end
            if (encode_end) begin
                encode_half <= ~encode_half;
            end
        end
    end

    // brick to the encoder
    wire [BRICKS_W-1:0] encode_bricks = staged[encode_half*BRICKS_W +: BRICKS_W];
    wire brick_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            brick_valid <= 1'b0;
            brick_last <= 1'b0;
        end else begin
            brick_valid <= encode_go;
            brick_last <= encode_end;
        end
    end

    clock_gate u_cg_brick (
        .clk(clk),
        .enable(encode_go),
        .scan_en(scan_en),
        .gclk(brick_clk)
    );

    always @(posedge brick_clk) begin
        brick_values <= encode_bricks[encode_lane*112 +: 112];
    end

    assign busy = m_valid | x_valid | filling | (sealed != 2'b00) | brick_valid;

endmodule
