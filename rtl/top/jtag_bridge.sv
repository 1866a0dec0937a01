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

    // Shift register: {we, addr, data, busy} in, {data, done} captured out. Capture loads
    // the low 33 bits only, so the address bits shift without a select.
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
            shift[32:0] <= {result_sync, done_sync};
        end
    end

    assign jtdo1 = shift[0];

    // Launch a request on Update-DR. The toggles, their synchronizers and the last toggle
    // each side served are never reset, only set at configuration, so a reset of either
    // side can neither repeat the last command nor announce a stale result.
    initial command_toggle = 1'b0;

    always_ff @(posedge jtck or negedge jrstn) begin
        if (!jrstn)
            command <= '0;
        else if (jupdate && shift[0])
            command <= shift;
    end

    always_ff @(posedge jtck)
        if (jrstn && jupdate && shift[0])
            command_toggle <= ~command_toggle;

    // Cross the request into solve_clk
    logic [2:0]  toggle_meta;
    logic        served_toggle;
    logic        pending;
    logic        accept;
    logic [31:0] result;
    logic        result_toggle;

    initial begin
        toggle_meta   = '0;
        served_toggle = 1'b0;
        result_toggle = 1'b0;
    end

    always_ff @(posedge clk)
        toggle_meta <= {toggle_meta[1:0], command_toggle};

    assign accept = toggle_meta[2] != served_toggle && !pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            req     <= 1'b0;
            pending <= 1'b0;
            result  <= '0;
            we      <= 1'b0;
            addr    <= '0;
            wdata   <= '0;
        end else begin
            req <= 1'b0;
            if (accept) begin
                // The command word is stable for many solve_clk cycles before its toggle arrives
                we    <= command[WIDTH-1];
                addr  <= command[WIDTH-2 -: 20];
                wdata <= command[WIDTH-22 -: 32];
                req   <= 1'b1;
            end
            if (pending && ack) result <= rdata;

            // Accept only while idle, so the term needs no clear of its own
            pending <= accept || (pending && !ack);
        end
    end

    // Mark the command served and flip the result toggle a cycle after the result is stored
    logic result_flip;

    always_ff @(posedge clk) begin
        result_flip <= !reset && pending && ack;
        if (!reset && accept)
            served_toggle <= toggle_meta[2];
        if (!reset && result_flip)
            result_toggle <= ~result_toggle;
    end

    // Return the result to the JTAG clock
    logic result_seen;

    initial begin
        done_meta   = '0;
        result_seen = 1'b0;
    end

    always_ff @(posedge jtck)
        done_meta <= {done_meta[0], result_toggle};

    always_ff @(posedge jtck or negedge jrstn) begin
        if (!jrstn) begin
            result_sync <= '0;
            done_sync   <= 1'b0;
        end else if (done_meta[1] != result_seen) begin
            result_sync <= result;
            done_sync   <= 1'b1;
        end else if (jupdate) begin
            done_sync <= 1'b0;
        end
    end

    always_ff @(posedge jtck)
        if (jrstn && done_meta[1] != result_seen)
            result_seen <= done_meta[1];

endmodule
