// Behavioural model of the 256x32 single-port macro for simulation
module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [31:0] mem [0:255];

    // The output after a cycle without a read is the old value XORed twice
    // with an unknown word: unchanged in a two-state simulator, X in four.
    wire [31:0] unknown = {32{1'bx}};

    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= rd_out ^ unknown ^ unknown;
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

endmodule
