// Zero-free encoder for one brick of sixteen 7-bit results. Each nonzero
// value moves to the entry slot given by the number of nonzeros below it,
// which is summed from aligned blocks of 8, 4, 2 and 1 channels so that every
// count is at most two adders deep. A brick with no nonzero gives the single
// empty entry.
module zf_encode (
    input  wire [111:0] in_values,
    output wire [255:0] out_data
);

    // nonzero flags
    wire [15:0] nonzero;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_flag
            assign nonzero[i] = |in_values[7*i +: 7];
        end
    endgenerate

    // block counts
    wire [13:0] count2;
    wire [8:0]  count4;
    wire [3:0]  count8;

    generate
        for (i = 0; i < 7; i = i + 1) begin : gen_count2
            assign count2[2*i +: 2] = {1'b0, nonzero[2*i]} + {1'b0, nonzero[2*i+1]};
        end
        for (i = 0; i < 3; i = i + 1) begin : gen_count4
            assign count4[3*i +: 3] = {1'b0, count2[4*i +: 2]} + {1'b0, count2[4*i+2 +: 2]};
        end
    endgenerate

    assign count8 = {1'b0, count4[2:0]} + {1'b0, count4[5:3]};

    // nonzeros below each channel, and the highest nonzero
    wire [63:0] below;
    wire [15:0] highest;

    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_below
            wire [3:0] part8 = (i >= 8) ? count8 : 4'd0;
            wire [3:0] part4 = ((i / 4) % 2 == 1) ? {1'b0, count4[3*(i/8)*2 +: 3]} : 4'd0;
            wire [3:0] part2 = ((i / 2) % 2 == 1) ? {2'b00, count2[2*(i/4)*2 +: 2]} : 4'd0;
            wire [3:0] part1 = (i % 2 == 1) ? {3'b000, nonzero[i/2*2]} : 4'd0;
            assign below[4*i +: 4] = (part8 + part4) + (part2 + part1);
            if (i == 15) begin : gen_top
                assign highest[i] = nonzero[i];
            end else begin : gen_lower
                assign highest[i] = nonzero[i] & ~|nonzero[15:i+1];
            end
        end
    endgenerate

    // compaction
    reg [255:0] entries;
    reg [15:0]  slot;
    integer     j;
    integer     c;

    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            slot = 16'd0;
            for (c = j; c < 16; c = c + 1) begin
                if (nonzero[c] && below[4*c +: 4] == j[3:0]) begin
                    slot = slot | {3'b000, highest[c], c[3:0], 1'b0, in_values[7*c +: 7]};
                end
            end
            entries[16*j +: 16] = slot;
        end
        if (nonzero == 16'd0) begin
            entries[15:0] = 16'h3000;
        end
    end

    assign out_data = entries;

endmodule
