// Event counter testbench

`timescale 1ns/1ps

module tb_eth_regs;

    localparam int COUNTERS = 12;

    logic        solve_clk = 1'b0, mem_clk = 1'b0, eth_clk = 1'b0;
    logic        rst = 1'b1;
    logic        bus_req = 1'b0, bus_we = 1'b0;
    logic [19:0] bus_addr = '0;
    logic [31:0] bus_wdata = '0;
    logic        bus_ack;
    logic [31:0] bus_rdata;
    logic [7:0]  rx_toggle = '0;
    logic [2:0]  tx_toggle = '0;
    logic        mem_toggle = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] our_mac;
    logic [31:0] our_ip;
    logic        phy_reset_toggle, mdio_start;
    logic [26:0] mdio_command;
    /* verilator lint_on UNUSEDSIGNAL */

    int expected [COUNTERS];
    int passed = 0, failed = 0;
    bit traffic = 1'b0, reading = 1'b0;
    int refusals_left = 0;

    always #5.555 solve_clk = !solve_clk;
    always #5.0   mem_clk = !mem_clk;
    always #4.0   eth_clk = !eth_clk;

    eth_regs dut (
        .clk(solve_clk), .rst, .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
        .our_mac, .our_ip, .phy_reset_toggle, .phy_in_reset(1'b0), .session_state(32'h0),
        .mdio_start, .mdio_command, .mdio_busy(1'b0), .mdio_rdata(16'h0),
        .rx_toggle, .rx_rst(1'b0), .tx_toggle, .tx_rst(1'b0), .mem_toggle, .mem_rst(1'b0)
    );

    task automatic check(input string label, input bit ok);
        if (ok) passed++;
        else    failed++;
        $display("tb_eth_regs: %s %s", ok ? "PASS" : "FAIL", label);
    endtask

    // Issue one bus access and wait for its ack, at most one request every other cycle
    task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                          output logic [31:0] answer);
        @(posedge solve_clk);
        bus_req   <= 1'b1;
        bus_we    <= write;
        bus_addr  <= address;
        bus_wdata <= data;
        @(posedge solve_clk);
        bus_req <= 1'b0;
        while (!bus_ack) @(posedge solve_clk);
        answer = bus_rdata;
    endtask

    task automatic read_counters(input string phase);
        logic [31:0] value;
        int wrong = 0;
        for (int i = 0; i < COUNTERS; i++) begin
            access(1'b0, 20'h00068 + 20'(i), 32'h0, value);
            if (value != 32'(expected[i])) begin
                wrong++;
                $display("tb_eth_regs: counter 0x%05x reads %0d, %0d events were sent", 20'h00068 + 20'(i),
                         value, expected[i]);
            end
        end
        check($sformatf("%s, every counter equals its events", phase), wrong == 0);
    endtask

    // Refusals four mem_clk cycles apart, as close as the transmit writer allows
    always @(posedge mem_clk) begin
        if (refusals_left > 0) begin
            repeat (3) @(posedge mem_clk);
            mem_toggle <= !mem_toggle;
            expected[11]++;
            refusals_left--;
        end
    end

    // Every Ethernet counter at once, 84 byte times apart
    always @(posedge eth_clk) begin
        if (traffic) begin
            rx_toggle <= ~rx_toggle;
            tx_toggle <= ~tx_toggle;
            for (int i = 0; i < 11; i++) expected[i]++;
            repeat (83) @(posedge eth_clk);
        end
    end

    // Counter reads back to back, which take the block RAM port from the updates
    always @(posedge solve_clk) begin
        logic [31:0] value;
        if (reading) access(1'b0, 20'h00068 + 20'($urandom_range(0, COUNTERS - 1)), 32'h0, value);
    end

    initial begin
        logic [31:0] value;
        for (int i = 0; i < COUNTERS; i++) expected[i] = 0;
        repeat (8) @(posedge solve_clk);
        rst <= 1'b0;
        repeat (40) @(posedge solve_clk);

        $display("tb_eth_regs: refusals four mem_clk cycles apart alone");
        refusals_left = 50;
        wait (refusals_left == 0);
        repeat (40) @(posedge solve_clk);
        read_counters("refusals alone");

        $display("tb_eth_regs: refusals with every Ethernet counter and counter reads between them");
        reading = 1'b1;
        traffic = 1'b1;
        refusals_left = 2000;
        wait (refusals_left == 0);
        traffic = 1'b0;
        reading = 1'b0;
        repeat (200) @(posedge solve_clk);
        read_counters("refusals under load");

        $display("tb_eth_regs: refusals through a counter clear");
        access(1'b1, 20'h00066, 32'h1, value);
        for (int i = 0; i < COUNTERS; i++) expected[i] = 0;
        refusals_left = 12;
        access(1'b0, 20'h00073, 32'h0, value);
        check("a counter read in the sweep returns 0", value == 32'h0);
        wait (refusals_left == 0);
        repeat (40) @(posedge solve_clk);
        read_counters("after a clear");

        $display("tb_eth_regs: toggles left high through a solve_clk reset, then three events each");
        rx_toggle  <= '1;
        tx_toggle  <= '1;
        mem_toggle <= 1'b1;
        repeat (20) @(posedge solve_clk);
        rst <= 1'b1;
        repeat (8) @(posedge solve_clk);
        rst <= 1'b0;
        for (int i = 0; i < COUNTERS; i++) expected[i] = 0;
        repeat (40) @(posedge solve_clk);
        for (int n = 0; n < 3; n++) begin
            @(posedge eth_clk);
            rx_toggle  <= ~rx_toggle;
            tx_toggle  <= ~tx_toggle;
            mem_toggle <= !mem_toggle;
            for (int i = 0; i < COUNTERS; i++) expected[i]++;
            repeat (83) @(posedge eth_clk);
        end
        repeat (40) @(posedge solve_clk);
        read_counters("after a solve_clk reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_eth_regs: %0d checks failed", failed);
        $finish;
    end

endmodule
