// March C- memory test of every tile SRAM at once, through the BIST
// multiplexers of the SRAM wrappers. The six march elements step one
// operation per cycle, a read and then a write at each address, and every
// read is compared one cycle later against an all-zero or all-one word, with
// a sticky fail bit per SRAM. Done stays set until the next start.
module bist_ctrl #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                start,
    output wire                sel,
    output reg                 ce,
    output reg                 we,
    output reg  [7:0]          addr,
    output reg                 wbit,
    output reg                 busy,
    output reg                 done,
    output reg  [LANES+3:0]    fail,
    input  wire [32*LANES-1:0] act_rdata,
    input  wire [255:0]        wt_rdata,
    input  wire [127:0]        ps_rdata
);

    // element 0 writes 0 upwards; 1 and 2 read then write upwards; 3 and 4
    // read then write downwards; 5 reads upwards
    reg [2:0] element;
    reg       expect_bit;
    reg       check_valid;
    reg       check_bit;

    wire begin_test = start && !busy;
    wire finish = check_valid && !ce;

    // next operation
    wire       descending = (element == 3'd3) || (element == 3'd4);
    wire       read_first = (element != 3'd0) && (element != 3'd5);
    wire       at_read = ce && !we;
    wire       at_end = descending ? (addr == 8'd0) : (addr == 8'd255);
    wire       step_address = !(read_first && at_read);
    wire       element_end = step_address && at_end;
    wire [2:0] next_element = element + 3'd1;
    wire       next_descending = (next_element == 3'd3) || (next_element == 3'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            ce <= 1'b0;
            we <= 1'b0;
            addr <= 8'd0;
            wbit <= 1'b0;
            element <= 3'd0;
            expect_bit <= 1'b0;
        end else if (begin_test) begin
            busy <= 1'b1;
            ce <= 1'b1;
            we <= 1'b1;
            addr <= 8'd0;
            wbit <= 1'b0;
            element <= 3'd0;
            expect_bit <= 1'b0;
        end else if (ce) begin
            if (!step_address) begin
                we <= 1'b1;
            end else if (element_end && element == 3'd5) begin
                ce <= 1'b0;
                we <= 1'b0;
                addr <= 8'd0;
            end else if (element_end) begin
                element <= next_element;
                we <= 1'b0;
                addr <= next_descending ? 8'd255 : 8'd0;
                wbit <= (next_element == 3'd1) || (next_element == 3'd3);
                expect_bit <= (next_element == 3'd2) || (next_element == 3'd4);
            end else begin
                we <= (element == 3'd0);
                addr <= descending ? addr - 8'd1 : addr + 8'd1;
            end
        end else if (finish) begin
            busy <= 1'b0;
        end
    end

    assign sel = busy;

    // read compare, one cycle after the read address
    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_bit <= 1'b0;
        end else begin
            check_valid <= at_read;
            check_bit <= expect_bit;
        end
    end

    wire [LANES+3:0] mismatch;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_act
            assign mismatch[l] = act_rdata[32*l +: 32] != {32{check_bit}};
        end
    endgenerate

    assign mismatch[LANES] = wt_rdata[127:0] != {128{check_bit}};
    assign mismatch[LANES+1] = wt_rdata[255:128] != {128{check_bit}};
    assign mismatch[LANES+2] = ps_rdata[63:0] != {64{check_bit}};
    assign mismatch[LANES+3] = ps_rdata[127:64] != {64{check_bit}};

    // result
    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= {(LANES+4){1'b0}};
        end else if (begin_test) begin
            done <= 1'b0;
            fail <= {(LANES+4){1'b0}};
        end else begin
            if (finish) begin
                done <= 1'b1;
            end
            if (check_valid) begin
                fail <= fail | mismatch;
            end
        end
    end

endmodule
