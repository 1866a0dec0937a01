// MDIO management master

module eth_mdio #(
    parameter int HALF_PERIOD = 20
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        line_rst,

    input  logic        start,
    input  logic        write,
    input  logic [4:0]  phy,
    input  logic [4:0]  register,
    input  logic [15:0] wdata,
    output logic        busy,
    output logic [15:0] rdata,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);

    logic [$clog2(HALF_PERIOD)-1:0] divider;
    logic [6:0]  bit_index;
    logic [31:0] frame;
    logic        active, queued, launch, step, finish, reading, mdio_synced;

    cdc_sync sample_sync (.clk(clk), .rst(1'b0), .async_in(mdio_in), .sync_out(mdio_synced));

    assign step   = 32'(divider) == HALF_PERIOD - 1;
    assign finish = active && step && mdc && bit_index == 7'd63;
    assign launch = queued && !active && !line_rst;

    // Queue the command until the line is free. A frame that was on the line at a solve_clk reset belongs to
    // no command, so its end does not clear busy.
    always_ff @(posedge clk) begin
        if (rst) begin
            busy   <= 1'b0;
            queued <= 1'b0;
        end else begin
            busy   <= start || (busy && !((finish || line_rst) && !queued));
            queued <= start || (queued && !launch);
        end
    end

    // Send 32 preamble bits and 32 command bits, each bit launched after a falling MDC edge. Only line_rst
    // cuts a frame, because the PHY reset comes with it. MDC and the divider are plain terms, so that they
    // need no clear of their own.
    always_ff @(posedge clk) begin
        mdc     <= active && !line_rst && (mdc ^ step);
        divider <= {$bits(divider){active && !line_rst && !step}} & (divider + 1'b1);
        if (line_rst) begin
            active  <= 1'b0;
            mdio_oe <= 1'b0;
        end else if (!active) begin
            mdio_oe <= 1'b0;
            if (launch) begin
                active    <= 1'b1;
                reading   <= !write;
                frame     <= {2'b01, write ? 2'b01 : 2'b10, phy, register, 2'b10, write ? wdata : 16'd0};
                bit_index <= '0;
                mdio_out  <= 1'b1;
                mdio_oe   <= 1'b1;
            end
        end else begin
            if (step) begin
                if (mdc) begin
                    bit_index <= bit_index + 7'd1;
                    if (bit_index == 7'd63) begin
                        active  <= 1'b0;
                        mdio_oe <= 1'b0;
                    end else if (bit_index >= 7'd31) begin
                        mdio_out <= frame[31];
                        frame    <= {frame[30:0], 1'b0};
                        if (reading && bit_index >= 7'd45) mdio_oe <= 1'b0;
                    end
                end else if (reading && bit_index >= 7'd48) begin
                    rdata <= {rdata[14:0], mdio_synced};
                end
            end
        end
    end

endmodule
