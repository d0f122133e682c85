// Receiver queue of a credit link. The sender holds one credit per free
// entry, so a beat always finds room and the queue needs no ready signal.
// Credits are granted GRANT_WAIT cycles after this side's reset ends, so
// that every sender is out of reset by then whatever order resets arrive in.
// With SLICES above 1, the queue reads through a one-hot select held in a
// register of its own for each slice of the word, so that no select net
// spans a wide queue.
module credit_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 4,
    parameter GRANT_WAIT = 16,
    parameter SLICES = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              credit,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_take
);

    localparam PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam CNT_W = $clog2(DEPTH + 1);
    localparam WAIT_W = $clog2(GRANT_WAIT + 1);

    wire [WIDTH*DEPTH-1:0] entries;
    reg [PTR_W-1:0] write_ptr;
    reg [PTR_W-1:0] read_ptr;
    reg [CNT_W-1:0] count;
    reg [WAIT_W-1:0] wait_count;
    reg             granted;
    reg [CNT_W-1:0] owed;

    wire take = out_take & out_valid;

    // next values ahead of the late take, which then only selects
    wire [CNT_W-1:0] count_kept = count + in_valid;
    wire [CNT_W-1:0] count_less = count + in_valid - 1'b1;
    wire             grant_now = !granted && (wait_count == GRANT_WAIT - 1);
    wire [CNT_W-1:0] owed_kept = owed + (grant_now ? DEPTH : 0) - (owed != 0);
    wire [CNT_W-1:0] owed_more = owed_kept + 1'b1;

    assign out_valid = (count != 0);

    // pointers and fill level
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {PTR_W{1'b0}};
            read_ptr <= {PTR_W{1'b0}};
            count <= {CNT_W{1'b0}};
        end else begin
            if (in_valid) begin
                write_ptr <= (write_ptr == DEPTH - 1) ? {PTR_W{1'b0}} : write_ptr + 1'b1;
            end
            if (take) begin
                read_ptr <= (read_ptr == DEPTH - 1) ? {PTR_W{1'b0}} : read_ptr + 1'b1;
            end
            count <= take ? count_less : count_kept;
        end
    end

    // storage, one gated clock per entry
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
            wire entry_load = in_valid & (write_ptr == i);
            reg [WIDTH-1:0] entry;
            assign entries[i*WIDTH +: WIDTH] = entry;
            if (WIDTH > 8) begin : gen_gated
                wire entry_clk;
                clock_gate u_cg (
                    .clk(clk),
                    .enable(entry_load),
                    .scan_en(scan_en),
                    .gclk(entry_clk)
                );
                always @(posedge entry_clk) begin
                    entry <= in_data;
                end
            end else begin : gen_plain
                always @(posedge clk) begin
                    if (entry_load) begin
                        entry <= in_data;
                    end
                end
            end
        end
    endgenerate

    // read multiplexer
    generate
        if (SLICES == 1 || DEPTH == 1) begin : gen_read
            assign out_data = entries[read_ptr*WIDTH +: WIDTH];
        end else begin : gen_sliced
            localparam SLICE_W = (WIDTH + SLICES - 1) / SLICES;
            wire unused_read = |read_ptr;
            genvar s;
            genvar b;
            for (s = 0; s < SLICES; s = s + 1) begin : gen_slice
                reg [DEPTH-1:0] select;
                always @(posedge clk) begin
                    if (!rst_n) begin
                        select <= {{(DEPTH-1){1'b0}}, 1'b1};
                    end else if (take) begin
                        select <= {select[DEPTH-2:0], select[DEPTH-1]};
                    end
                end
                for (b = s * SLICE_W; b < WIDTH && b < (s + 1) * SLICE_W; b = b + 1) begin : gen_bit
                    wire [DEPTH-1:0] column;
                    for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry_bit
                        assign column[i] = entries[i*WIDTH + b];
                    end
                    assign out_data[b] = |(column & select);
                end
            end
        end
    endgenerate

    // credit return: DEPTH after the wait, then one per beat taken
    always @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= {WAIT_W{1'b0}};
            granted <= 1'b0;
            owed <= {CNT_W{1'b0}};
            credit <= 1'b0;
        end else begin
            if (!granted) begin
                wait_count <= wait_count + 1'b1;
            end
            if (grant_now) begin
                granted <= 1'b1;
            end
            owed <= take ? owed_more : owed_kept;
            credit <= (owed != 0);
        end
    end

endmodule
