// JTAG register bridge

module jtag_bridge (
    input  logic        clk,
    input  logic        reset,
    output logic        req,
    output logic        we,
    output logic [19:0] addr,
    output logic [31:0] wdata,
    input  logic        ack,
    input  logic [31:0] rdata
);

    localparam int WIDTH = 54;

    logic jtck, jtdi, jshift, jupdate, jrstn, jce1, jtdo1;

    JTAGG #(.ER1("ENABLED"), .ER2("DISABLED")) tap (
        .TCK(), .TMS(), .TDI(), .TDO(),
        .JTDO1(jtdo1),
        .JTDO2(1'b0),
        .JTDI(jtdi),
        .JTCK(jtck),
        .JRTI1(),
        .JRTI2(),
        .JSHIFT(jshift),
        .JUPDATE(jupdate),
        .JRSTN(jrstn),
        .JCE1(jce1),
        .JCE2()
    );

    // Shift register: {we, addr, data, busy} in, {data, done} captured out
    logic [WIDTH-1:0] shift;
    logic [WIDTH-1:0] command;
    logic             command_toggle;
    logic [31:0]      result_sync;
    logic             done_sync;
    logic [1:0]       done_meta;

    always_ff @(posedge jtck or negedge jrstn) begin
        if (!jrstn) begin
            shift <= '0;
        end else if (jce1 && jshift) begin
            shift <= {jtdi, shift[WIDTH-1:1]};
        end else if (jce1) begin
            shift <= {21'b0, result_sync, done_sync};
        end
    end

    assign jtdo1 = shift[0];

    // Launch a request on Update-DR
    always_ff @(posedge jtck or negedge jrstn) begin
        if (!jrstn) begin
            command        <= '0;
            command_toggle <= 1'b0;
        end else if (jupdate && shift[0]) begin
            command        <= shift;
            command_toggle <= ~command_toggle;
        end
    end

    // Cross the request into solve_clk. The JTAG side keeps its toggles through a solve_clk
    // reset, so the receiver waits until its synchronizer holds the present level before it
    // looks for a toggle, and the result toggle is never reset here. Otherwise the first
    // cycles after a reset would repeat the last command or return a stale result.
    logic [2:0]  toggle_meta;
    logic [1:0]  arm_count;
    logic        pending;
    logic [31:0] result;
    logic        result_toggle;
    logic        result_flip;

    always_ff @(posedge clk) begin
        if (reset) begin
            toggle_meta   <= '0;
            arm_count     <= '0;
            req           <= 1'b0;
            pending       <= 1'b0;
            result        <= '0;
            result_flip   <= 1'b0;
            we            <= 1'b0;
            addr          <= '0;
            wdata         <= '0;
        end else begin
            toggle_meta <= {toggle_meta[1:0], command_toggle};
            if (arm_count != 2'd3)
                arm_count <= arm_count + 2'd1;
            req         <= 1'b0;
            result_flip <= 1'b0;
            if (arm_count == 2'd3 && toggle_meta[2] != toggle_meta[1] && !pending) begin
                // The command word is stable for many solve_clk cycles before its toggle arrives
                we      <= command[WIDTH-1];
                addr    <= command[WIDTH-2 -: 20];
                wdata   <= command[WIDTH-22 -: 32];
                req     <= 1'b1;
                pending <= 1'b1;
            end
            if (pending && ack) begin
                result      <= rdata;
                result_flip <= 1'b1;
                pending     <= 1'b0;
            end
        end
    end

    // Flip the result toggle a cycle after the result is stored, from its configuration value
    initial result_toggle = 1'b0;

    always_ff @(posedge clk)
        if (result_flip)
            result_toggle <= ~result_toggle;

    // Return the result to the JTAG clock
    logic result_seen;

    always_ff @(posedge jtck or negedge jrstn) begin
        if (!jrstn) begin
            done_meta   <= '0;
            result_seen <= 1'b0;
            result_sync <= '0;
            done_sync   <= 1'b0;
        end else begin
            done_meta <= {done_meta[0], result_toggle};
            if (done_meta[1] != result_seen) begin
                result_seen <= done_meta[1];
                result_sync <= result;
                done_sync   <= 1'b1;
            end else if (jupdate) begin
                done_sync <= 1'b0;
            end
        end
    end

endmodule
