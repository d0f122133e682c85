// Weight crossbar: each lane picks the two weights at its entry's offset
// from the current brick, bank 0's filter at [127:0] and bank 1's above.
module crossbar #(
    parameter LANES = 8
) (
    input  wire [255:0]         brick,
    input  wire [4*LANES-1:0]   offset,
    output wire [16*LANES-1:0]  weights
);

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            wire [3:0] select = offset[4*l +: 4];
            assign weights[16*l +: 8] = brick[8*select +: 8];
            assign weights[16*l + 8 +: 8] = brick[128 + 8*select +: 8];
        end
    endgenerate

endmodule
