// Host watchdog

module host_watchdog #(
    parameter int CYCLES_PER_US = 90
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        host_alive,
    input  logic [31:0] timeout_us,
    output logic        host_timeout
);

    logic [6:0]  prescale;
    logic [31:0] elapsed_us;

    always_ff @(posedge clk) begin
        if (reset || timeout_us == 0 || host_alive) begin
            prescale     <= '0;
            elapsed_us   <= '0;
            host_timeout <= 1'b0;
        end else begin
            // Count whole microseconds since the last request
            if (prescale == 7'(CYCLES_PER_US - 1)) begin
                prescale <= '0;
                if (!host_timeout) elapsed_us <= elapsed_us + 1'b1;
            end else begin
                prescale <= prescale + 1'b1;
            end

            if (elapsed_us >= timeout_us) host_timeout <= 1'b1;
        end
    end

endmodule
