// Tile register map in the core domain. An access arrives from the ring
// bridge as a one-cycle reg_req with address, write flag and data held; read
// data and status are answered in the same cycle, and a write that is
// refused or not allowed changes nothing.
module tile_regs #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             reg_req,
    input  wire             reg_write,
    input  wire [7:0]       reg_addr,
    input  wire [31:0]      reg_wdata,
    output reg  [31:0]      reg_rdata,
    output reg  [1:0]       reg_status,
    output wire [2:0]       cfg_k,
    output wire [1:0]       cfg_stride,
    output wire [1:0]       cfg_dil,
    output wire [1:0]       cfg_pt,
    output wire [1:0]       cfg_pl,
    output wire [9:0]       cfg_iw,
    output wire [9:0]       cfg_ih,
    output wire [9:0]       cfg_ow,
    output wire [9:0]       cfg_row_first,
    output wire [9:0]       cfg_rows,
    output wire [3:0]       cfg_strip,
    output wire [7:0]       cfg_groups,
    output wire [5:0]       cfg_bricks,
    output wire [5:0]       cfg_pass_len,
    output wire [15:0]      cfg_scale,
    output wire [4:0]       cfg_shift,
    output reg              job_start,
    output reg              bist_start,
    input  wire             job_busy,
    input  wire             load_queue_empty,
    input  wire             bist_busy,
    input  wire             bist_done,
    input  wire [LANES+3:0] bist_fail,
    input  wire             res_sent
);

    localparam [7:0] ADDR_CTRL = 8'h00;
    localparam [7:0] ADDR_STATUS = 8'h01;
    localparam [7:0] ADDR_BIST_FAIL = 8'h02;
    localparam [7:0] ADDR_RESULTS = 8'h03;
    localparam [7:0] ADDR_KERNEL = 8'h04;
    localparam [7:0] ADDR_IN_SIZE = 8'h05;
    localparam [7:0] ADDR_OUT_SIZE = 8'h06;
    localparam [7:0] ADDR_LOOPS = 8'h07;
    localparam [7:0] ADDR_PASS = 8'h08;
    localparam [7:0] ADDR_QUANT = 8'h09;
    localparam [7:0] ADDR_ID = 8'h0a;
    localparam [31:0] ID_VALUE = 32'h5449_0000 + LANES;

    localparam [1:0] STATUS_DONE = 2'd0;
    localparam [1:0] STATUS_NO_REGISTER = 2'd2;
    localparam [1:0] STATUS_BUSY = 2'd3;

    reg [10:0] kernel;
    reg [19:0] in_size;
    reg [19:0] out_size;
    reg [21:0] loops;
    reg [11:0] pass;
    reg [20:0] quant;
    reg [15:0] results;

    // A start pulse still on its way to the job or BIST logic counts as
    // busy, so that no second start can slip in before busy rises.
    wire job_active = job_busy || job_start;
    wire bist_active = bist_busy || bist_start;
    wire start_refused = reg_wdata[0] && (job_active || bist_active);
    wire bist_refused = reg_wdata[1] && (job_active || bist_active || !load_queue_empty || reg_wdata[0]);

    // read data and status
    always @(*) begin
        reg_rdata = 32'd0;
        reg_status = STATUS_DONE;
        case (reg_addr)
            ADDR_CTRL: begin
                if (reg_write && (start_refused || bist_refused)) begin
                    reg_status = STATUS_BUSY;
                end
            end
            ADDR_STATUS: begin
                reg_rdata[4:0] = {load_queue_empty, |bist_fail, bist_done, bist_busy, job_busy};
                if (reg_write) begin
                    reg_status = STATUS_NO_REGISTER;
                end
            end
            ADDR_BIST_FAIL: begin
                reg_rdata[LANES+3:0] = bist_fail;
                if (reg_write) begin
                    reg_status = STATUS_NO_REGISTER;
                end
            end
            ADDR_RESULTS: begin
                reg_rdata[15:0] = results;
                if (reg_write) begin
                    reg_status = STATUS_NO_REGISTER;
                end
            end
            ADDR_KERNEL: begin
                reg_rdata[2:0] = kernel[2:0];
                reg_rdata[5:4] = kernel[4:3];
                reg_rdata[9:8] = kernel[6:5];
                reg_rdata[13:12] = kernel[8:7];
                reg_rdata[17:16] = kernel[10:9];
                if (reg_write && job_active) begin
                    reg_status = STATUS_BUSY;
                end
            end
            ADDR_IN_SIZE: begin
                reg_rdata[9:0] = in_size[9:0];
                reg_rdata[25:16] = in_size[19:10];
                if (reg_write && job_active) begin
                    reg_status = STATUS_BUSY;
                end
            end
            ADDR_OUT_SIZE: begin
                reg_rdata[9:0] = out_size[9:0];
                reg_rdata[25:16] = out_size[19:10];
                if (reg_write && job_active) begin
                    reg_status = STATUS_BUSY;
                end
            end
            ADDR_LOOPS: begin
                reg_rdata[9:0] = loops[9:0];
                reg_rdata[19:16] = loops[13:10];
                reg_rdata[31:24] = loops[21:14];
                if (reg_write && job_active) begin
                    reg_status = STATUS_BUSY;
                end
            end
            ADDR_PASS: begin
                reg_rdata[5:0] = pass[5:0];
                reg_rdata[21:16] = pass[11:6];
                if (reg_write && job_active) begin
                    reg_status = STATUS_BUSY;
                end
            end
            ADDR_QUANT: begin
                reg_rdata[15:0] = quant[15:0];
                reg_rdata[20:16] = quant[20:16];
                if (reg_write && job_active) begin
                    reg_status = STATUS_BUSY;
                end
            end
            ADDR_ID: begin
                reg_rdata = ID_VALUE;
                if (reg_write) begin
                    reg_status = STATUS_NO_REGISTER;
                end
            end
            default: begin
                reg_status = STATUS_NO_REGISTER;
            end
        endcase
    end

    // accepted writes
    wire write_ok = reg_req && reg_write && (reg_status == STATUS_DONE);
    wire write_ctrl = write_ok && (reg_addr == ADDR_CTRL);
    wire write_kernel = write_ok && (reg_addr == ADDR_KERNEL);
    wire write_in_size = write_ok && (reg_addr == ADDR_IN_SIZE);
    wire write_out_size = write_ok && (reg_addr == ADDR_OUT_SIZE);
    wire write_loops = write_ok && (reg_addr == ADDR_LOOPS);
    wire write_pass = write_ok && (reg_addr == ADDR_PASS);
    wire write_quant = write_ok && (reg_addr == ADDR_QUANT);

    // start pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            job_start <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            job_start <= write_ctrl && reg_wdata[0];
            bist_start <= write_ctrl && reg_wdata[1];
        end
    end

    // Every gated group keeps its clock during reset, which is synchronous.
    wire kernel_clk;
    wire in_size_clk;
    wire out_size_clk;
    wire loops_clk;
    wire pass_clk;
    wire quant_clk;
    wire results_clk;

    clock_gate u_kernel_cg (
        .clk(clk),
        .enable(write_kernel || !rst_n),
        .scan_en(scan_en),
        .gclk(kernel_clk)
    );

    clock_gate u_in_size_cg (
        .clk(clk),
        .enable(write_in_size || !rst_n),
        .scan_en(scan_en),
        .gclk(in_size_clk)
    );

    clock_gate u_out_size_cg (
        .clk(clk),
        .enable(write_out_size || !rst_n),
        .scan_en(scan_en),
        .gclk(out_size_clk)
    );

    clock_gate u_loops_cg (
        .clk(clk),
        .enable(write_loops || !rst_n),
        .scan_en(scan_en),
        .gclk(loops_clk)
    );

    clock_gate u_pass_cg (
        .clk(clk),
        .enable(write_pass || !rst_n),
        .scan_en(scan_en),
        .gclk(pass_clk)
    );

    clock_gate u_quant_cg (
        .clk(clk),
        .enable(write_quant || !rst_n),
        .scan_en(scan_en),
        .gclk(quant_clk)
    );

    clock_gate u_results_cg (
        .clk(clk),
        .enable(res_sent || job_start || !rst_n),
        .scan_en(scan_en),
        .gclk(results_clk)
    );

    // layer registers
    always @(posedge kernel_clk) begin
        if (!rst_n) begin
            kernel <= 11'd1;
        end else begin
            kernel <= {reg_wdata[17:16], reg_wdata[13:12], reg_wdata[9:8], reg_wdata[5:4], reg_wdata[2:0]};
        end
    end

    always @(posedge in_size_clk) begin
        if (!rst_n) begin
            in_size <= 20'd0;
        end else begin
            in_size <= {reg_wdata[25:16], reg_wdata[9:0]};
        end
    end

    always @(posedge out_size_clk) begin
        if (!rst_n) begin
            out_size <= 20'd0;
        end else begin
            out_size <= {reg_wdata[25:16], reg_wdata[9:0]};
        end
    end

    always @(posedge loops_clk) begin
        if (!rst_n) begin
            loops <= 22'd0;
        end else begin
            loops <= {reg_wdata[31:24], reg_wdata[19:16], reg_wdata[9:0]};
        end
    end

    always @(posedge pass_clk) begin
        if (!rst_n) begin
            pass <= 12'd0;
        end else begin
            pass <= {reg_wdata[21:16], reg_wdata[5:0]};
        end
    end

    always @(posedge quant_clk) begin
        if (!rst_n) begin
            quant <= 21'd0;
        end else begin
            quant <= {reg_wdata[20:16], reg_wdata[15:0]};
        end
    end

    // result beats since the last job start
    always @(posedge results_clk) begin
        if (!rst_n || job_start) begin
            results <= 16'd0;
        end else begin
            results <= results + 16'd1;
        end
    end

    assign cfg_k = kernel[2:0];
    assign cfg_stride = kernel[4:3];
    assign cfg_dil = kernel[6:5];
    assign cfg_pt = kernel[8:7];
    assign cfg_pl = kernel[10:9];
    assign cfg_iw = in_size[9:0];
    assign cfg_ih = in_size[19:10];
    assign cfg_ow = out_size[9:0];
    assign cfg_row_first = out_size[19:10];
    assign cfg_rows = loops[9:0];
    assign cfg_strip = loops[13:10];
    assign cfg_groups = loops[21:14];
    assign cfg_bricks = pass[5:0];
    assign cfg_pass_len = pass[11:6];
    assign cfg_scale = quant[15:0];
    assign cfg_shift = quant[20:16];

endmodule
