// Multiply-accumulate unit of one lane: two signed 8 x 8 products, registered,
// into two 24-bit accumulators. The accumulators restart after the pair's
// last product, and that product's sums go to the pair-done register.
module mac_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // X stage
    input  wire        entry_valid,
    input  wire [7:0]  entry_value,
    input  wire [15:0] weights,
    input  wire        pair_end,

    // pair-done sums, filter 1 above filter 0
    output reg  [47:0] pair_sum
);

    reg [7:0]  value_m;
    reg [7:0]  weight0_m;
    reg [7:0]  weight1_m;
    reg        valid_m;
    reg        pair_end_m;

    reg [15:0] product0;
    reg [15:0] product1;
    reg        valid_a;
    reg        pair_end_a;

    reg [23:0] sum0;
    reg [23:0] sum1;

    // operands at the multiplier
    wire operand_clk;
    clock_gate u_operand_gate (
        .clk(clk),
        .enable(entry_valid),
        .scan_en(scan_en),
        .gclk(operand_clk)
    );

    always @(posedge operand_clk) begin
        value_m <= entry_value;
        weight0_m <= weights[7:0];
        weight1_m <= weights[15:8];
    end

    // products
    wire signed [15:0] multiply0 = $signed(value_m) * $signed(weight0_m);
    wire signed [15:0] multiply1 = $signed(value_m) * $signed(weight1_m);

    // A product register drops to zero the cycle after its last entry, so
    // the accumulate loop adds it without a select.
    wire product_clk;
    clock_gate u_product_gate (
        .clk(clk),
        .enable(valid_m | valid_a | ~rst_n),
        .scan_en(scan_en),
        .gclk(product_clk)
    );

    always @(posedge product_clk) begin
        if (!rst_n || !valid_m) begin
            product0 <= 16'd0;
            product1 <= 16'd0;
        end else begin
            product0 <= multiply0;
            product1 <= multiply1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_m <= 1'b0;
            pair_end_m <= 1'b0;
            valid_a <= 1'b0;
            pair_end_a <= 1'b0;
        end else begin
            valid_m <= entry_valid;
            pair_end_m <= pair_end;
            valid_a <= valid_m;
            pair_end_a <= pair_end_m;
        end
    end

    // accumulate loop
    wire [23:0] total0 = sum0 + {{8{product0[15]}}, product0};
    wire [23:0] total1 = sum1 + {{8{product1[15]}}, product1};

    wire sum_clk;
    clock_gate u_sum_gate (
        .clk(clk),
        .enable(valid_a | pair_end_a | ~rst_n),
        .scan_en(scan_en),
        .gclk(sum_clk)
    );

    always @(posedge sum_clk) begin
        if (!rst_n || pair_end_a) begin
            sum0 <= 24'd0;
            sum1 <= 24'd0;
        end else begin
            sum0 <= total0;
            sum1 <= total1;
        end
    end

    // pair-done register
    wire pair_clk;
    clock_gate u_pair_gate (
        .clk(clk),
        .enable(pair_end_a | ~rst_n),
        .scan_en(scan_en),
        .gclk(pair_clk)
    );

    always @(posedge pair_clk) begin
        if (!rst_n) begin
            pair_sum <= 48'd0;
        end else begin
            pair_sum <= {total1, total0};
        end
    end

endmodule
