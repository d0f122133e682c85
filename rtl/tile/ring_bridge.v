// Toggle handshake between the ring node on ring_clk and the tile registers
// on core_clk. The node holds address, write flag and data while the ring
// side toggles its request flop; the core side sees the toggle through two
// flops, makes the access, holds read data and status, and answers with its
// own toggle, which comes back through two ring_clk flops as acc_done.
// Whether the core was in reset is decided here, at the access cycle, and
// the core half is cleared only by the ring reset.
module ring_bridge (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        acc_req,
    input  wire        acc_write,
    input  wire [7:0]  acc_addr,
    input  wire [31:0] acc_wdata,
    output wire        acc_done,
    output wire [1:0]  acc_status,
    output wire [31:0] acc_rdata,
    output wire        reg_req,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire [1:0]  reg_status
);

    // ring side
    reg  request_toggle;
    reg  ack_seen;
    wire ack_toggle;
    wire ack_synced;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request_toggle <= 1'b0;
            ack_seen <= 1'b0;
        end else begin
            if (acc_req) begin
                request_toggle <= ~request_toggle;
            end
            ack_seen <= ack_synced;
        end
    end

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_ack_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(ack_toggle),
        .q(ack_synced)
    );

    assign acc_done = ack_synced ^ ack_seen;

    // ring reset into the core domain
    wire core_ring_rst_n;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_ring_rst_sync (
        .clk(core_clk),
        .rst_n(1'b1),
        .d(ring_rst_n),
        .q(core_ring_rst_n)
    );

    // core side request detection
    wire request_synced;
    reg  request_seen;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_req_sync (
        .clk(core_clk),
        .rst_n(core_ring_rst_n),
        .d(request_toggle),
        .q(request_synced)
    );

    wire request_new = request_synced ^ request_seen;

    always @(posedge core_clk) begin
        if (!core_ring_rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_synced;
        end
    end

    // The acknowledge flop is request_seen itself: it takes the request's
    // value at the access edge, together with the held answer.
    assign ack_toggle = request_seen;

    // access, or status 1 while the core is in reset
    assign reg_req = request_new && core_rst_n;
    assign reg_write = acc_write;
    assign reg_addr = acc_addr;
    assign reg_wdata = acc_wdata;

    // held answer
    reg  [31:0] rdata_held;
    reg  [1:0]  status_held;
    wire        held_clk;

    clock_gate u_held_cg (
        .clk(core_clk),
        .enable(request_new || !core_ring_rst_n),
        .scan_en(scan_en),
        .gclk(held_clk)
    );

    always @(posedge held_clk) begin
        if (!core_ring_rst_n) begin
            rdata_held <= 32'd0;
            status_held <= 2'd0;
        end else if (core_rst_n) begin
            rdata_held <= reg_rdata;
            status_held <= reg_status;
        end else begin
            rdata_held <= 32'd0;
            status_held <= 2'd1;
        end
    end

    assign acc_status = status_held;
    assign acc_rdata = rdata_held;

endmodule
