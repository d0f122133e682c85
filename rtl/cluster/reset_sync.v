// Reset synchronizer that stretches the internal reset to HOLD cycles or more.
// The pin passes two flops of the local clock on assertion and release alike.
// While the internal reset is low, ones shift into a hold register, and the
// reset is released only once the pin is high past the synchronizer and the
// hold register is full.
module reset_sync #(
    parameter HOLD = 16
) (
    input  wire clk,
    input  wire pin_n,
    output reg  rst_n
);

    wire        pin_synced_n;
    reg  [HOLD-2:0] hold;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(pin_n),
        .q(pin_synced_n)
    );

    // A shift register, not a counter, so that it leaves X after power-up
    // once the reset has been held low long enough.
    always @(posedge clk) begin
        if (rst_n) begin
            hold <= {(HOLD-1){1'b0}};
        end else begin
            hold <= {hold[HOLD-3:0], 1'b1};
        end
    end

    // internal reset
    always @(posedge clk) begin
        if (!pin_synced_n) begin
            rst_n <= 1'b0;
        end else if (hold[HOLD-2]) begin
            rst_n <= 1'b1;
        end
    end

endmodule
