// Weight bank macro with the memory BIST multiplexer on its inputs
module sram_256x128 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_sel,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_wbit
);

    wire         macro_ce = bist_sel ? bist_ce : ce;
    wire         macro_we = bist_sel ? bist_we : we;
    wire [7:0]   macro_addr = bist_sel ? bist_addr : addr;
    wire [127:0] macro_wdata = bist_sel ? {128{bist_wbit}} : wdata;

    fakeram_256x128 u_macro (
        .rd_out(rdata),
        .addr_in(macro_addr),
        .we_in(macro_we),
        .wd_in(macro_wdata),
        .clk(clk),
        .ce_in(macro_ce)
    );

endmodule
