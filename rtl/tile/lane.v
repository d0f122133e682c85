// One lane: its circular activation bank, the fetch side that reads it into
// a two-word entry queue, the one-word write buffer of the load path, and the
// issue side that hands one entry a cycle to the crossbar.
// The fetch side reads ahead by one word and counts the last flags that come
// back against the lane's unpadded item count for the group; when a pair's
// stream ends it drops the word already in flight and jumps back to the
// group's first word, or after the eighth pair runs on into the next group.
// The issue side keeps a registered advance term that is computed a cycle
// ahead for both outcomes of the tile's advance, so the advance AND sees
// only flops.
module lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_active,

    // activation bank
    output wire        act_ce,
    output wire        act_we,
    output wire [7:0]  act_addr,
    output wire [31:0] act_wdata,
    input  wire [31:0] act_rdata,

    // load path
    input  wire        load_write,
    input  wire [31:0] load_word,
    output wire        load_ready,

    // unpadded item count of the next group
    input  wire [5:0]  count,
    input  wire        count_valid,
    output wire        count_take,

    // issue control
    input  wire        item_valid,
    input  wire        advance,
    input  wire        pad_current,
    input  wire        pad_next,
    input  wire        pad_stay,
    output reg         term,

    // entry to the crossbar and the multiply-accumulate unit
    output reg         entry_valid,
    output wire [7:0]  entry_value,
    output wire [3:0]  entry_offset
);

    // entry fields
    localparam LAST = 12;
    localparam EMPTY = 13;

    // write buffer
    reg        buffer_valid;
    reg [31:0] buffer_word;

    // bank pointers, nine bits so that a full bank differs from an empty one
    reg [8:0] write_ptr;
    reg [8:0] read_ptr;
    reg [8:0] start_ptr;
    reg [8:0] free_count;

    // fetch state
    reg       fetch_ready;
    reg [5:0] fetch_count;
    reg [5:0] items_left;
    reg [2:0] fetch_pair;
    reg       in_flight;

    // entry queue
    reg        head_valid;
    reg [31:0] head_word;
    reg        head_single;
    reg        tail_valid;
    reg [31:0] tail_word;
    reg        tail_single;
    reg        head_half;

    // issue state
    reg        done;
    reg [11:0] entry;

    // issue side
    wire [15:0] head_entry = head_half ? head_word[31:16] : head_word[15:0];
    wire issue = item_valid & ~done & (pad_current | head_valid);
    wire from_queue = issue & ~pad_current;
    wire issued_last = issue & (pad_current | head_entry[LAST]);
    wire pop = from_queue & (head_half | head_single);
    wire product = from_queue & ~head_entry[EMPTY];

    // fetch side
    wire available = (read_ptr != write_ptr);
    wire [1:0] occupancy = head_valid + tail_valid + in_flight - pop;
    wire read = fetch_ready & available & (occupancy < 2'd2) & ~bist_active;
    wire write = buffer_valid & ~read & ~bist_active;

    // returning word
    wire arrive = in_flight;
    // The bank's output is unknown after a cycle without a read. The four
    // step choices agree then, but a gate netlist would still pass the X on,
    // so the flags are masked with arrive.
    wire low_last = arrive & act_rdata[LAST];
    wire high_last = arrive & act_rdata[16 + LAST];
    wire last_pair = (fetch_pair == 3'd7);
    wire free_word = arrive & last_pair;
    wire next_group = count_valid & (count != 6'd0);
    wire [8:0] start_next = start_ptr + free_word;

    // Next fetch state for each value of the two last flags, picked by the
    // flags at the end, because the bank's data arrives late in the cycle.
    function [18:0] fetch_step;
        input       low;
        input       high;
        input       ready;
        input       valid;
        input [5:0] left;
        input [5:0] total;
        input [2:0] pair;
        input       more;
        input [5:0] next_total;
        reg         end_low;
        reg         stream_end;
        reg         continue_on;
        reg         ready_next;
        reg [5:0]   total_next;
        reg [5:0]   left_next;
        reg [2:0]   pair_next;
        begin
            end_low = valid & (left == 6'd1) & low;
            stream_end = end_low | (valid & (((left == 6'd1) & high) | ((left == 6'd2) & low & high)));
            continue_on = stream_end & (pair == 3'd7) & more;
            ready_next = ready;
            total_next = total;
            left_next = left;
            pair_next = pair;
            if (!ready) begin
                if (more) begin
                    ready_next = 1'b1;
                    total_next = next_total;
                    left_next = next_total;
                    pair_next = 3'd0;
                end
            end else if (stream_end) begin
                if (pair != 3'd7) begin
                    left_next = total;
                    pair_next = pair + 1'b1;
                end else if (more) begin
                    total_next = next_total;
                    left_next = next_total;
                    pair_next = 3'd0;
                end else begin
                    ready_next = 1'b0;
                end
            end else if (valid) begin
                left_next = left - {5'd0, low} - {5'd0, high};
            end
            fetch_step = {end_low, stream_end & ~continue_on, continue_on, ready_next, total_next, left_next, pair_next};
        end
    endfunction

    wire [18:0] step_none = fetch_step(1'b0, 1'b0, fetch_ready, arrive, items_left, fetch_count, fetch_pair, next_group, count);
    wire [18:0] step_low = fetch_step(1'b1, 1'b0, fetch_ready, arrive, items_left, fetch_count, fetch_pair, next_group, count);
    wire [18:0] step_high = fetch_step(1'b0, 1'b1, fetch_ready, arrive, items_left, fetch_count, fetch_pair, next_group, count);
    wire [18:0] step_both = fetch_step(1'b1, 1'b1, fetch_ready, arrive, items_left, fetch_count, fetch_pair, next_group, count);
    wire [18:0] step = low_last ? (high_last ? step_both : step_low) : (high_last ? step_high : step_none);

    wire end_low = step[18];
    wire squash = step[17];
    wire continue_on = step[16];

    assign count_take = (~fetch_ready & count_valid) | continue_on;

    // bank port: reads first, the buffered write in a cycle without one
    assign act_ce = read | write;
    assign act_we = write;
    assign act_addr = read ? read_ptr[7:0] : write_ptr[7:0];
    assign act_wdata = buffer_word;

    assign load_ready = ~buffer_valid & (free_count != 9'd0);

    // write buffer
    wire buffer_clk;
    clock_gate u_buffer_gate (
        .clk(clk),
        .enable(load_write),
        .scan_en(scan_en),
        .gclk(buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_word <= load_word;
    end

    always @(posedge clk) begin
        if (!rst_n || bist_active) begin
            buffer_valid <= 1'b0;
        end else if (load_write) begin
            buffer_valid <= 1'b1;
        end else if (write) begin
            buffer_valid <= 1'b0;
        end
    end

    // pointers and free count
    always @(posedge clk) begin
        if (!rst_n || bist_active) begin
            write_ptr <= 9'd0;
            read_ptr <= 9'd0;
            start_ptr <= 9'd0;
            free_count <= 9'd256;
            in_flight <= 1'b0;
        end else begin
            write_ptr <= write_ptr + write;
            start_ptr <= start_next;
            free_count <= free_count - load_write + free_word;
            read_ptr <= squash ? start_next : read_ptr + read;
            in_flight <= read & ~squash;
        end
    end

    // stream position
    always @(posedge clk) begin
        if (!rst_n || bist_active) begin
            fetch_ready <= 1'b0;
            fetch_count <= 6'd0;
            items_left <= 6'd0;
            fetch_pair <= 3'd0;
        end else begin
            fetch_ready <= step[15];
            fetch_count <= step[14:9];
            items_left <= step[8:3];
            fetch_pair <= step[2:0];
        end
    end

    // entry queue
    wire head_from_tail = pop & tail_valid;
    wire head_load = head_from_tail | (arrive & (pop | ~head_valid));
    wire tail_load = arrive & ((pop & tail_valid) | (~pop & head_valid & ~tail_valid));
    wire [31:0] head_source = head_from_tail ? tail_word : act_rdata;
    wire head_source_single = head_from_tail ? tail_single : end_low;
    wire head_valid_next = pop ? (tail_valid | arrive) : (head_valid | arrive);
    wire tail_valid_next = pop ? (tail_valid & arrive) : (tail_valid | (head_valid & arrive));
    wire head_half_next = from_queue ? ~pop : head_half;

    wire head_clk;
    clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gclk(head_clk)
    );

    always @(posedge head_clk) begin
        head_word <= head_source;
        head_single <= head_source_single;
    end

    wire tail_clk;
    clock_gate u_tail_gate (
        .clk(clk),
        .enable(tail_load),
        .scan_en(scan_en),
        .gclk(tail_clk)
    );

    always @(posedge tail_clk) begin
        tail_word <= act_rdata;
        tail_single <= end_low;
    end

    always @(posedge clk) begin
        if (!rst_n || bist_active) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            head_half <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
            head_half <= head_half_next;
        end
    end

    // last flag of the head entry after this cycle, kept off the queue's data muxes
    wire head_low_last = head_word[LAST];
    wire head_high_last = head_word[16 + LAST];
    wire incoming_last = arrive & act_rdata[LAST];
    wire stay_last = head_valid ? (head_half ? head_high_last : head_low_last) : incoming_last;
    wire pop_last = tail_valid ? tail_word[LAST] : incoming_last;
    wire head_last_next = pop ? pop_last : (from_queue ? head_high_last : stay_last);
    wire done_stay = done | issued_last;

    // advance term for both outcomes of this cycle's advance
    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            term <= 1'b0;
        end else if (advance) begin
            done <= 1'b0;
            term <= pad_next | head_last_next;
        end else begin
            done <= done_stay;
            term <= done_stay | pad_stay | head_last_next;
        end
    end

    // issue register
    wire entry_clk;
    clock_gate u_entry_gate (
        .clk(clk),
        .enable(product),
        .scan_en(scan_en),
        .gclk(entry_clk)
    );

    always @(posedge entry_clk) begin
        entry <= head_entry[11:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= product;
        end
    end

    assign entry_value = entry[7:0];
    assign entry_offset = entry[11:8];

endmodule
