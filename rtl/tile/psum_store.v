// Psum store. Pair-done events wait in a buffer of three entries, and each
// event returns its credit to the engine when its first lane pair issues, so
// the engine sees two free slots while a third event is being worked on.
// An event then issues one lane pair a cycle: a first pass writes the two
// banks, a middle pass reads, adds and writes back, and a last or only pass
// hands the sums to the output stage. Bank data is registered before the
// add, and a middle pass takes the bank port again four cycles after its
// read to write back, ahead of any new lane pair.
module psum_store #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                pair_valid,
    input  wire [48*LANES-1:0] pair_sums,
    input  wire [2:0]          pair_group,
    input  wire [2:0]          pair_index,
    input  wire                pair_first,
    input  wire                pair_last,
    output reg                 pair_credit,

    input  wire                stage_free,
    output wire                stage_seal,

    output reg  [1:0]          ps_ce,
    output reg  [1:0]          ps_we,
    output wire [15:0]         ps_addr,
    output wire [127:0]        ps_wdata,
    input  wire [127:0]        ps_rdata,

    output wire                sum_valid,
    output wire [95:0]         sum_data,
    output wire [2:0]          sum_step,
    output wire [2:0]          sum_pair,
    output wire                sum_seal,
    output wire                busy
);

    localparam STEPS = (LANES + 1) / 2;
    localparam SUMS_W = 48 * LANES;
    localparam ENTRY_W = SUMS_W + 8;
    localparam ENTRIES = 3;

    // event buffer
    reg [1:0] write_ptr;
    reg [1:0] read_ptr;
    reg [1:0] count;
    wire [ENTRY_W-1:0] entry_data [0:ENTRIES-1];

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
            wire entry_clk;
            reg [ENTRY_W-1:0] entry;

            clock_gate u_cg (
                .clk(clk),
                .enable(pair_valid & (write_ptr == e)),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {pair_last, pair_first, pair_index, pair_group, pair_sums};
            end

            assign entry_data[e] = entry;
        end
    endgenerate

    // Head event. With the buffer empty, an arriving event issues its first
    // lane pair straight from the inputs, which takes a cycle off the credit
    // loop through the engine.
    reg  [ENTRY_W-1:0] head_entry;
    always @(*) begin
        case (read_ptr)
            2'd1: head_entry = entry_data[1];
            2'd2: head_entry = entry_data[2];
            default: head_entry = entry_data[0];
        endcase
    end

    wire bypass = (count == 2'd0);
    wire [SUMS_W-1:0] head_sums = head_entry[SUMS_W-1:0];
    wire [7:0] head_tags = bypass ? {pair_last, pair_first, pair_index, pair_group} : head_entry[SUMS_W +: 8];
    wire [2:0] head_group = head_tags[2:0];
    wire [2:0] head_index = head_tags[5:3];
    wire head_first = head_tags[6];
    wire head_last = head_tags[7];

    wire head_writes = head_first & ~head_last;
    wire head_reads = ~head_first;
    wire head_port = ~(head_first & head_last);
    wire head_seals = head_last & (head_index == 3'd7);

    wire [95:0] head_pairs [0:7];

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_pair
            if (2 * p + 1 < LANES) begin : gen_both
                assign head_pairs[p] = head_sums[96*p +: 96];
            end else if (2 * p < LANES) begin : gen_even
                assign head_pairs[p] = {48'd0, head_sums[96*p +: 48]};
            end else begin : gen_none
                assign head_pairs[p] = 96'd0;
            end
        end
    endgenerate

    // lane pair issue
    reg  [2:0] step;
    wire last_step = (step == STEPS[2:0] - 3'd1);
    wire [95:0] step_sums = bypass ? pair_sums[95:0] : head_pairs[step];
    wire [7:0] head_base = {2'b00, head_group, head_index} * STEPS[7:0];
    wire [7:0] step_addr = head_base + {5'd0, step};
    wire [1:0] step_banks = {(2 * step + 1 < LANES), 1'b1};

    reg        w_valid;
    reg        w_middle;
    wire       write_back = w_valid & w_middle;

    // A write-back is in its bank five cycles after its read issued. The same
    // address is read next by the same pair of the next pass, at least eight
    // events and so 24 issues later, so no address compare is needed.
    wire can_start = (step != 3'd0) | ~head_last | stage_free;
    wire issue = (~bypass | pair_valid) & can_start & ~(head_port & write_back);
    wire retire = issue & last_step;

    assign stage_seal = issue & (step == 3'd0) & head_seals;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            count <= 2'd0;
            step <= 3'd0;
            pair_credit <= 1'b0;
        end else begin
            if (pair_valid) begin
                write_ptr <= (write_ptr == ENTRIES - 1) ? 2'd0 : write_ptr + 2'd1;
            end
            if (retire) begin
                read_ptr <= (read_ptr == ENTRIES - 1) ? 2'd0 : read_ptr + 2'd1;
            end
            count <= count + {1'b0, pair_valid} - {1'b0, retire};
            if (issue) begin
                step <= last_step ? 3'd0 : step + 3'd1;
            end
            pair_credit <= issue & (step == 3'd0);
        end
    end

    // bank port, write-back first
    reg  [1:0]  w_banks;
    reg  [7:0]  w_addr;
    wire [95:0] w_sums;
    reg  [7:0]  bank_addr;
    reg  [95:0] bank_wdata;
    wire wdata_load = write_back | (issue & head_writes);
    wire wdata_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            ps_ce <= 2'b00;
            ps_we <= 2'b00;
        end else if (write_back) begin
            ps_ce <= w_banks;
            ps_we <= w_banks;
        end else if (issue & head_port) begin
            ps_ce <= step_banks;
            ps_we <= head_writes ? step_banks : 2'b00;
        end else begin
            ps_ce <= 2'b00;
            ps_we <= 2'b00;
        end
    end

    always @(posedge clk) begin
        bank_addr <= write_back ? w_addr : step_addr;
    end

    clock_gate u_cg_wdata (
        .clk(clk),
        .enable(wdata_load),
        .scan_en(scan_en),
        .gclk(wdata_clk)
    );

    always @(posedge wdata_clk) begin
        bank_wdata <= write_back ? w_sums : step_sums;
    end

    assign ps_addr = {bank_addr, bank_addr};
    assign ps_wdata = {16'd0, bank_wdata[95:48], 16'd0, bank_wdata[47:0]};

    // stage R: bank access
    reg        r_valid;
    reg        r_reads;
    reg        r_middle;
    reg        r_out;
    reg        r_seal;
    reg  [2:0] r_step;
    reg  [2:0] r_pair;
    reg  [1:0] r_banks;
    reg  [7:0] r_addr;
    reg  [95:0] r_sums;
    wire r_load = issue & ~head_writes;
    wire r_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= r_load;
        end
    end

    always @(posedge clk) begin
        r_reads <= head_reads;
        r_middle <= ~head_first & ~head_last;
        r_out <= head_last;
        r_seal <= head_seals & last_step;
        r_step <= step;
        r_pair <= head_index;
        r_banks <= step_banks;
        r_addr <= step_addr;
    end

    clock_gate u_cg_r (
        .clk(clk),
        .enable(r_load),
        .scan_en(scan_en),
        .gclk(r_clk)
    );

    always @(posedge r_clk) begin
        r_sums <= step_sums;
    end

    // stage D: read data back
    reg        d_valid;
    reg        d_reads;
    reg        d_middle;
    reg        d_out;
    reg        d_seal;
    reg  [2:0] d_step;
    reg  [2:0] d_pair;
    reg  [1:0] d_banks;
    reg  [7:0] d_addr;
    reg  [95:0] d_sums;
    wire d_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= r_valid;
        end
    end

    always @(posedge clk) begin
        d_reads <= r_reads;
        d_middle <= r_middle;
        d_out <= r_out;
        d_seal <= r_seal;
        d_step <= r_step;
        d_pair <= r_pair;
        d_banks <= r_banks;
        d_addr <= r_addr;
    end

    clock_gate u_cg_d (
        .clk(clk),
        .enable(r_valid),
        .scan_en(scan_en),
        .gclk(d_clk)
    );

    always @(posedge d_clk) begin
        d_sums <= r_sums;
    end

    // Bank data is only defined in the cycle after a read, so each bank's
    // word is masked unless this lane pair read it. The word is registered
    // before the add because the macro's output delay leaves too little of
    // the cycle for a 24-bit carry.
    wire [47:0] old_even = (d_reads & d_banks[0]) ? ps_rdata[47:0] : 48'd0;
    wire [47:0] old_odd = (d_reads & d_banks[1]) ? ps_rdata[111:64] : 48'd0;
    wire unused_rdata = ^{ps_rdata[127:112], ps_rdata[63:48]};

    // stage A: add
    reg        a_valid;
    reg        a_middle;
    reg        a_out;
    reg        a_seal;
    reg  [2:0] a_step;
    reg  [2:0] a_pair;
    reg  [1:0] a_banks;
    reg  [7:0] a_addr;
    reg  [95:0] a_sums;
    reg  [95:0] a_old;
    wire a_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= d_valid;
        end
    end

    always @(posedge clk) begin
        a_middle <= d_middle;
        a_out <= d_out;
        a_seal <= d_seal;
        a_step <= d_step;
        a_pair <= d_pair;
        a_banks <= d_banks;
        a_addr <= d_addr;
    end

    clock_gate u_cg_a (
        .clk(clk),
        .enable(d_valid),
        .scan_en(scan_en),
        .gclk(a_clk)
    );

    always @(posedge a_clk) begin
        a_sums <= d_sums;
        a_old <= {old_odd, old_even};
    end

    wire [95:0] new_sums;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_add
            assign new_sums[24*s +: 24] = a_sums[24*s +: 24] + a_old[24*s +: 24];
        end
    endgenerate

    // stage W: write back or on to the output stage
    reg        w_out;
    reg        w_seal;
    reg  [2:0] w_step;
    reg  [2:0] w_pair;
    reg  [95:0] w_sums_q;
    wire w_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else begin
            w_valid <= a_valid;
        end
    end

    always @(posedge clk) begin
        w_middle <= a_middle;
        w_out <= a_out;
        w_seal <= a_seal;
        w_step <= a_step;
        w_pair <= a_pair;
        w_banks <= a_banks;
        w_addr <= a_addr;
    end

    clock_gate u_cg_w (
        .clk(clk),
        .enable(a_valid),
        .scan_en(scan_en),
        .gclk(w_clk)
    );

    always @(posedge w_clk) begin
        w_sums_q <= new_sums;
    end

    assign w_sums = w_sums_q;
    assign sum_valid = w_valid & w_out;
    assign sum_data = w_sums_q;
    assign sum_step = w_step;
    assign sum_pair = w_pair;
    assign sum_seal = w_seal;

    assign busy = (count != 2'd0) | r_valid | d_valid | a_valid | w_valid | (ps_we != 2'b00);

endmodule
