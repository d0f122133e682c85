// Result queue of eight bricks and the credit sender toward the merge stage.
// The queue keeps each lane's brick as sixteen 7-bit results, and the brick
// at its head is encoded on the way into the output register, which holds
// far fewer bits than eight encoded beats would. A beat is sent when the
// sender holds a credit or one arrives in the same cycle.
module result_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [111:0] in_values,
    input  wire         in_last,
    output wire         in_room,

    output wire [111:0] head_values,
    input  wire [255:0] head_beat,

    output reg          res_valid,
    output wire [255:0] res_data,
    output reg          res_last,
    input  wire         res_credit,
    output wire         res_sent,
    output wire         busy
);

    localparam DEPTH = 8;
    localparam STORE_W = 16 * 13;

    // queue
    reg  [2:0] write_ptr;
    reg  [2:0] read_ptr;
    reg  [3:0] count;
    reg  [2:0] credits;
    reg  [DEPTH-1:0] entry_last;
    wire [111:0] entry_values [0:DEPTH-1];
    wire send = (count != 4'd0) & ((credits != 3'd0) | res_credit);

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
            wire entry_clk;
            reg [111:0] entry;

            clock_gate u_cg (
                .clk(clk),
                .enable(in_valid & (write_ptr == e)),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= in_values;
            end

            assign entry_values[e] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (in_valid) begin
            entry_last[write_ptr] <= in_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            count <= 4'd0;
            credits <= 3'd0;
        end else begin
            if (in_valid) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (send) begin
                read_ptr <= read_ptr + 3'd1;
            end
            count <= count + {3'd0, in_valid} - {3'd0, send};
            credits <= credits + {2'd0, res_credit} - {2'd0, send};
        end
    end

    assign in_room = (count != DEPTH);
    assign head_values = entry_values[read_ptr];

    // Bits 15:14 and 7 of every entry are always zero and are not stored.
    wire [STORE_W-1:0] head_store;
    wire [47:0] head_zero;

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : gen_pack
            assign head_store[13*j +: 13] = {head_beat[16*j+8 +: 6], head_beat[16*j +: 7]};
            assign head_zero[3*j +: 3] = {head_beat[16*j+14 +: 2], head_beat[16*j+7]};
        end
    endgenerate

    wire unused_zero = ^head_zero;

    // output register
    reg  [STORE_W-1:0] out_store;
    wire out_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_last <= 1'b0;
        end else begin
            res_valid <= send;
            if (send) begin
                res_last <= entry_last[read_ptr];
            end
        end
    end

    clock_gate u_cg_out (
        .clk(clk),
        .enable(send),
        .scan_en(scan_en),
        .gclk(out_clk)
    );

    always @(posedge out_clk) begin
        out_store <= head_store;
    end

    generate
        for (j = 0; j < 16; j = j + 1) begin : gen_unpack
            assign res_data[16*j +: 16] = {2'b00, out_store[13*j+7 +: 6], 1'b0, out_store[13*j +: 7]};
        end
    endgenerate

    assign res_sent = res_valid;
    assign busy = (count != 4'd0) | res_valid;

endmodule
