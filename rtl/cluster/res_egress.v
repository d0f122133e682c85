// Result stream exit at the south edge. Beats from merge stage 0 wait in a
// four-beat credit queue, and an output register drives the res_* pins, so
// every pin comes straight from a flop. res_valid is forced low while the
// core domain is in reset.
module res_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [259:0] in_beat,
    output wire         in_credit,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [255:0] res_data,
    output wire         res_last,
    output wire [2:0]   res_tile
);

    wire         head_valid;
    wire [259:0] head_beat;
    wire         head_take;

    credit_fifo #(
        .WIDTH(260),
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

    reg         beat_valid;
    reg [259:0] beat;

    assign head_take = head_valid & (!beat_valid | res_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= head_valid | (beat_valid & !res_ready);
        end
    end

    // output register
    wire beat_clk;

    clock_gate u_beat_cg (
        .clk(clk),
        .enable(head_take),
        .scan_en(scan_en),
        .gclk(beat_clk)
    );

    always @(posedge beat_clk) begin
        beat <= head_beat;
    end

    assign res_valid = beat_valid & rst_n;
    // The output register has no reset, so its tags are masked until the
    // first beat
    assign res_tile = beat[259:257] & {3{beat_valid}};
    assign res_last = beat[256] & beat_valid;
    assign res_data = beat[255:0];

endmodule
