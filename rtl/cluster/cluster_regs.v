// Registers of the cluster's own ring node, answered in the cycle of the request.
module cluster_regs #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        acc_req,
    input  wire        acc_write,
    input  wire [7:0]  acc_addr,
    input  wire [31:0] acc_wdata,
    output wire        acc_done,
    output reg  [1:0]  acc_status,
    output reg  [31:0] acc_rdata
);

    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_SCRATCH = 8'h01;
    localparam [31:0] ID_VALUE = 32'h5243_0000 + 16 * LANES + 8;

    localparam [1:0] STATUS_DONE = 2'd0;
    localparam [1:0] STATUS_NO_REGISTER = 2'd2;

    reg [31:0] scratch;

    // decode
    wire scratch_write = acc_req & acc_write & (acc_addr == ADDR_SCRATCH);

    always @(*) begin
        acc_status = STATUS_NO_REGISTER;
        acc_rdata = 32'd0;
        case (acc_addr)
            ADDR_ID: begin
                acc_status = acc_write ? STATUS_NO_REGISTER : STATUS_DONE;
                acc_rdata = ID_VALUE;
            end
            ADDR_SCRATCH: begin
                acc_status = STATUS_DONE;
                acc_rdata = scratch;
            end
            default: begin
            end
        endcase
    end

    assign acc_done = acc_req;

    // SCRATCH, clock enabled in reset so that it clears
    wire scratch_clk;

    clock_gate u_scratch_cg (
        .clk(clk),
        .enable(scratch_write | !rst_n),
        .scan_en(scan_en),
        .gclk(scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= acc_wdata;
        end
    end

endmodule
