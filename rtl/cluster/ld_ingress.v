// Load stream entry at the south edge. A two-beat skid buffer takes the
// network-on-chip's valid/ready stream with ld_ready straight from a flop,
// and its head register sends each beat to spine load stage 0 on credits.
// After reset ld_ready stays low until stage 0 has granted its first credit,
// so the stream is held off for as long as the spine is still in reset.
module ld_ingress #(
    parameter WIDTH = 282
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             ld_valid,
    output wire             ld_ready,
    input  wire [WIDTH-1:0] ld_beat,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_beat,
    input  wire             out_credit
);

    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;
    reg             head_full;
    reg             spare_full;
    reg             sending;
    reg [2:0]       credits;
    reg             granted;
    reg             ready_q;

    // skid buffer moves
    wire push = ld_valid & ld_ready;
    wire head_free = !head_full | sending;
    wire head_load = head_free & (spare_full | push);
    wire spare_load = push & !(head_free & !spare_full);
    wire head_full_next = head_free ? (spare_full | push) : 1'b1;
    wire spare_full_next = head_free ? (spare_full & push) : (spare_full | push);

    // A credit pulse is used in the cycle it arrives, which makes the credit
    // loop four cycles long, so four credits keep the link at full rate.
    wire send_next = head_full_next & ((credits != 3'd0) | out_credit);
    wire granted_next = granted | out_credit;
    wire [2:0] credits_kept = out_credit ? credits + 3'd1 : credits;
    wire [2:0] credits_used = out_credit ? credits : credits - 3'd1;

    assign ld_ready = ready_q & rst_n;
    assign out_valid = sending;
    assign out_beat = head;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            spare_full <= 1'b0;
            sending <= 1'b0;
            credits <= 3'd0;
            granted <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            head_full <= head_full_next;
            spare_full <= spare_full_next;
            sending <= send_next;
            credits <= send_next ? credits_used : credits_kept;
            granted <= granted_next;
            ready_q <= granted_next & !spare_full_next;
        end
    end

    // beat registers
    wire head_clk;
    wire spare_clk;

    clock_gate u_head_cg (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gclk(head_clk)
    );

    clock_gate u_spare_cg (
        .clk(clk),
        .enable(spare_load),
        .scan_en(scan_en),
        .gclk(spare_clk)
    );

    always @(posedge head_clk) begin
        head <= spare_full ? spare : ld_beat;
    end

    always @(posedge spare_clk) begin
        spare <= ld_beat;
    end

endmodule
