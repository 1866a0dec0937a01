// Domain reset pulses

module domain_reset #(
    parameter int DOMAINS = 4,
    parameter int LENGTH = 8
) (
    input  logic               sup_clk,
    input  logic [DOMAINS-1:0] request_toggle,
    output logic [DOMAINS-1:0] reset_pulse
);

    (* keep *) logic [DOMAINS-1:0] meta, synced;
    logic [DOMAINS-1:0] seen;
    logic [DOMAINS-1:0][3:0] count;

    initial begin
        meta   = '0;
        synced = '0;
        seen   = '0;
        count  = '0;
    end

    // Stretch each request toggle into a pulse of LENGTH sup_clk cycles. The load is an OR
    // of masked terms, because a load against constants gives each count a reset net of its own.
    always_ff @(posedge sup_clk) begin
        meta   <= request_toggle;
        synced <= meta;
        seen   <= synced;
        for (int d = 0; d < DOMAINS; d++) begin
            count[d] <= ((count[d] - 4'(count[d] != 0)) & {4{synced[d] == seen[d]}})
                        | (4'(LENGTH) & {4{synced[d] != seen[d]}});
            reset_pulse[d] <= count[d] != 0;
        end
    end

endmodule
