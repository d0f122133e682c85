// Weight store: the shared port of both weight banks and the next-brick and
// current-brick registers. Weight beats own the port inside a window;
// otherwise the banks are read at the item chain's S2 address, and the data
// is taken into the next brick only in the cycle right after a read.
module weight_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // requests
    input  wire         read_enable,
    input  wire [7:0]   read_addr,
    input  wire         write_window,
    input  wire         write_enable,
    input  wire [7:0]   write_addr,
    input  wire [255:0] write_data,

    // weight banks
    output wire         wt_ce,
    output wire         wt_we,
    output wire [7:0]   wt_addr,
    output wire [255:0] wt_wdata,
    input  wire [255:0] wt_rdata,

    // brick registers
    input  wire         current_load,
    input  wire         next_load,
    output reg  [255:0] brick
);

    reg         read_done;
    reg [255:0] next_brick;

    // Bank port. Reads never fall inside a weight window, so the window flop
    // steers the address and the late beat decode only reaches ce and we.
    assign wt_ce = write_enable | read_enable;
    assign wt_we = write_enable;
    assign wt_addr = write_window ? write_addr : read_addr;
    assign wt_wdata = write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_enable & ~write_enable;
        end
    end

    // next brick
    wire next_clk;
    clock_gate u_next_gate (
        .clk(clk),
        .enable(next_load & read_done),
        .scan_en(scan_en),
        .gclk(next_clk)
    );

    always @(posedge next_clk) begin
        next_brick <= wt_rdata;
    end

    // current brick
    wire current_clk;
    clock_gate u_current_gate (
        .clk(clk),
        .enable(current_load),
        .scan_en(scan_en),
        .gclk(current_clk)
    );

    always @(posedge current_clk) begin
        brick <= next_brick;
    end

endmodule
