// Host port four-state run

`timescale 1ns/1ps

module tb_host_fourstate;

    // The resets start unknown, as the outputs of the reset synchronizers do, and assert at 1 ns
    logic solve_clk = 0, mem_clk = 0, solve_rst = 'x, mem_rst = 'x;

    initial #1 {solve_rst, mem_rst} = 2'b11;

    always #5.5555 solve_clk = ~solve_clk;
    always #5.0    mem_clk   = ~mem_clk;

    logic        rx_valid = 0, rx_first = 0, rx_last = 0;
    logic [31:0] rx_data = 0;
    logic        tx_ready = 1;
    logic        bus_ack = 0;
    logic [31:0] bus_rdata = 0;

    // The watchdog timeout comes from a register that the solve_clk reset clears, as in the image
    logic [31:0] watchdog_timeout = 'x;

    always @(posedge solve_clk) if (solve_rst) watchdog_timeout <= 0;

    wire         rx_ready, tx_valid, tx_first, tx_last, bus_req, bus_we, jtag_ack, host_alive, host_timeout;
    wire         session_open, check_valid, cmd_valid, cmd_write, wr_valid;
    wire [31:0]  tx_data;

    host_port dut (
        .solve_clk, .solve_rst, .mem_clk, .mem_rst,
        .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_bytes(2'd0),
        .rx_src_mac(48'h0200_00C0_FFEE), .rx_src_ip(32'hC0A8_0A02), .rx_src_port(16'd40000),
        .rx_length(16'd16),
        .tx_valid, .tx_ready, .tx_data, .tx_first, .tx_last, .tx_bytes(),
        .tx_dst_mac(), .tx_dst_ip(), .tx_dst_port(), .tx_length(),
        .jtag_req(1'b0), .jtag_we(1'b0), .jtag_addr(20'd0), .jtag_wdata(32'd0), .jtag_ack, .jtag_rdata(),
        .bus_req, .bus_we, .bus_addr(), .bus_wdata(), .bus_ack, .bus_rdata,
        .swap_pending(1'b0), .watchdog_timeout, .request_arrived(1'b0), .host_alive, .host_timeout,
        .session_open, .session_number(), .session_expected(),
        .check_valid, .check_record(), .check_offset(), .check_words(),
        .check_done(1'b0), .check_ok(1'b0), .check_base(25'd0),
        .cmd_valid, .cmd_ready(1'b0), .cmd_write, .cmd_addr(), .cmd_words(),
        .wr_valid, .wr_ready(1'b0), .wr_data(),
        .rd_valid(1'b0), .rd_data(32'd0), .rd_corrected(1'b0), .rd_uncorrectable(1'b0)
    );

    // Check every control output once the resets have been released
    logic checking = 0;
    int   failures = 0;

    task automatic check(input string name, input logic value);
        if ($isunknown(value)) begin
            $display("FAIL %s is %b at %t", name, value, $realtime);
            failures++;
        end
    endtask

    always @(posedge solve_clk) if (checking) begin
        check("rx_ready", rx_ready);
        check("bus_req", bus_req);
        check("jtag_ack", jtag_ack);
        check("host_alive", host_alive);
        check("host_timeout", host_timeout);
        check("session_open", session_open);
    end

    always @(posedge mem_clk) if (checking) begin
        check("tx_valid", tx_valid);
        if (tx_valid) begin
            check("tx_first", tx_first);
            check("tx_last", tx_last);
        end
        check("check_valid", check_valid);
        check("cmd_valid", cmd_valid);
        check("cmd_write", cmd_write);
        check("wr_valid", wr_valid);
    end

    // Send an open-session request and count the answer words
    logic [31:0] request [4] = '{32'h4448_0100, 32'h0000_0000, 32'h0000_1234, 32'h0000_0000};
    int answer_words = 0;
    logic [31:0] first_word;

    always @(posedge mem_clk)
        if (tx_valid && tx_ready) begin
            if (tx_first) first_word = tx_data;
            answer_words++;
        end

    initial begin
        $timeformat(-9, 1, " ns", 10);
        $display("host four-state: resets held for 20 cycles");
        repeat (20) @(posedge solve_clk);
        solve_rst <= 0;
        @(posedge mem_clk);
        mem_rst <= 0;
        checking = 1;
        repeat (100) @(posedge solve_clk);

        $display("host four-state: open-session request");
        for (int i = 0; i < 4; i++) begin
            rx_valid <= 1;
            rx_data  <= request[i];
            rx_first <= i == 0;
            rx_last  <= i == 3;
            @(posedge solve_clk);
            while (!rx_ready) @(posedge solve_clk);
        end
        rx_valid <= 0;
        repeat (200) @(posedge solve_clk);

        if (answer_words != 4 || first_word !== 32'h4448_8100) begin
            $display("FAIL open answer: %0d words, first word %h", answer_words, first_word);
            failures++;
        end
        if (session_open !== 1'b1) begin
            $display("FAIL no session open after the answer");
            failures++;
        end
        $display("RESULT %s, %0d unknown or wrong outputs", failures == 0 ? "PASS" : "FAIL", failures);
        $finish;
    end

endmodule
