// One hop of the configuration ring. Packets pass through one register
// stage, with the hop count of a request decreased by one. A request that
// arrives with hop count zero is taken off the ring: once its six bytes are
// in, the local port carries out the access, and after acc_done the node
// sends the response in the first cycle in which no packet is arriving.
module ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [7:0]  in_data,
    output reg         out_valid,
    output reg  [7:0]  out_data,
    output reg         acc_req,
    output reg         acc_write,
    output reg  [7:0]  acc_addr,
    output wire [31:0] acc_wdata,
    input  wire        acc_done,
    input  wire [1:0]  acc_status,
    input  wire [31:0] acc_rdata
);

    reg [2:0] in_count;
    reg       absorbing;
    reg       loading;
    reg       waiting;
    reg       ready;
    reg       sending;
    reg [2:0] send_count;
    reg [1:0] status;
    reg [7:0] data_byte [0:3];

    // incoming header
    wire header = in_valid && (in_count == 3'd0);
    wire header_done = in_data[7];
    wire [3:0] header_hop = in_data[3:0];
    wire for_this_node = header && !header_done && (header_hop == 4'd0);
    wire busy = loading || waiting || ready || sending;
    wire take = for_this_node && !busy;
    wire absorb_now = header ? (for_this_node || sending) : absorbing;
    wire last_byte = in_valid && (in_count == 3'd5);

    // access and response
    wire finished = waiting && acc_done;
    wire send_start = (finished || ready) && !in_valid;
    wire [1:0] send_status = finished ? acc_status : status;

    assign acc_wdata = {data_byte[3], data_byte[2], data_byte[1], data_byte[0]};

    // packet framing
    always @(posedge clk) begin
        if (!rst_n) begin
            in_count <= 3'd0;
            absorbing <= 1'b0;
        end else begin
            if (!in_valid || last_byte) begin
                in_count <= 3'd0;
            end else begin
                in_count <= in_count + 3'd1;
            end
            absorbing <= absorb_now && in_valid && !last_byte;
        end
    end

    // request capture
    always @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            acc_req <= 1'b0;
            acc_write <= 1'b0;
            acc_addr <= 8'd0;
        end else begin
            if (take) begin
                loading <= 1'b1;
            end else if (!in_valid || last_byte) begin
                loading <= 1'b0;
            end
            acc_req <= loading && last_byte;
            if (take) begin
                acc_write <= in_data[6];
            end
            if (loading && in_valid && in_count == 3'd1) begin
                acc_addr <= in_data;
            end
        end
    end

    // Each data byte is its own 8-bit group: loaded from the ring during a
    // request, and from acc_rdata when a read finishes.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_data
            localparam [2:0] POSITION = i + 2;
            wire load_ring = loading && in_valid && (in_count == POSITION);
            wire load_read = finished && !acc_write;
            always @(posedge clk) begin
                if (!rst_n) begin
                    data_byte[i] <= 8'd0;
                end else if (load_ring) begin
                    data_byte[i] <= in_data;
                end else if (load_read) begin
                    data_byte[i] <= acc_rdata[8*i+7:8*i];
                end
            end
        end
    endgenerate

    // access state
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            ready <= 1'b0;
            status <= 2'd0;
        end else begin
            if (loading && last_byte) begin
                waiting <= 1'b1;
            end else if (finished) begin
                waiting <= 1'b0;
            end
            ready <= (finished || ready) && !send_start;
            if (finished) begin
                status <= acc_status;
            end
        end
    end

    // response counter
    always @(posedge clk) begin
        if (!rst_n) begin
            sending <= 1'b0;
            send_count <= 3'd0;
        end else begin
            if (send_start) begin
                sending <= 1'b1;
                send_count <= 3'd1;
            end else if (sending) begin
                sending <= (send_count != 3'd5);
                send_count <= send_count + 3'd1;
            end
        end
    end

    // output stage
    reg [7:0] response_byte;
    always @(*) begin
        case (send_count)
            3'd1: response_byte = acc_addr;
            3'd2: response_byte = data_byte[0];
            3'd3: response_byte = data_byte[1];
            3'd4: response_byte = data_byte[2];
            default: response_byte = data_byte[3];
        endcase
    end

    // A response that has started goes out whole. A packet whose header
    // arrives meanwhile is dropped whole, so no fragment goes round the ring.
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 8'd0;
        end else if (send_start) begin
            out_valid <= 1'b1;
            out_data <= {1'b1, acc_write, send_status, 4'd0};
        end else if (sending) begin
            out_valid <= 1'b1;
            out_data <= response_byte;
        end else if (in_valid && !absorb_now) begin
            out_valid <= 1'b1;
            if (header && !header_done) begin
                out_data <= {in_data[7:4], header_hop - 4'd1};
            end else begin
                out_data <= in_data;
            end
        end else begin
            out_valid <= 1'b0;
            out_data <= 8'd0;
        end
    end

endmodule
