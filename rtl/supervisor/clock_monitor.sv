// Clock activity monitor

module clock_monitor #(
    parameter int STOP_LIMIT = 16
) (
    input  logic watched_clk,
    input  logic sup_clk,
    input  logic sup_rst,
    output logic stopped
);

    // Divide the watched clock by 16 with a free-running counter, so a domain reset never looks like a stop
    logic [3:0] divider;

    initial divider = '0;

    always_ff @(posedge watched_clk) divider <= divider + 4'd1;

    // Count sup_clk cycles since the last toggle
    logic       toggle_synced;
    logic       toggle_last;
    logic [4:0] quiet;

    cdc_sync toggle_sync (
        .clk(sup_clk), .rst(sup_rst), .async_in(divider[3]), .sync_out(toggle_synced)
    );

    // Mask the count with the toggle rather than clear it, to keep the common reset net.
    // It stops at STOP_LIMIT, so the stop is a threshold.
    always_ff @(posedge sup_clk) begin
        if (sup_rst) begin
            toggle_last <= 1'b0;
            quiet       <= '0;
        end else begin
            toggle_last <= toggle_synced;
            quiet       <= (quiet + 5'(!stopped)) & {5{toggle_synced == toggle_last}};
        end
    end

    assign stopped = quiet >= 5'(STOP_LIMIT);

endmodule
