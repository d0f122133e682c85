// 256x32 macro model with bit 13 of word 0x5a stuck at 0, for the BIST
// fault test
module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    localparam [7:0] FAULT_ADDR = 8'h5a;
    localparam [31:0] FAULT_MASK = 32'h0000_2000;

    reg [31:0] mem [0:255];

    // The output after a cycle without a read is the old value XORed twice
    // with an unknown word: unchanged in a two-state simulator, X in four.
    wire [31:0] unknown = {32{1'bx}};

    wire [31:0] stuck_mask = (addr_in == FAULT_ADDR) ? FAULT_MASK : 32'h0;

    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in] & ~stuck_mask;
        end else begin
            rd_out <= rd_out ^ unknown ^ unknown;
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in & ~stuck_mask;
        end
    end

endmodule
