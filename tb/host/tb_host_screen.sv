// Request screen testbench

`timescale 1ns/1ps

module tb_host_screen;

    logic        rx_clk = 0, clk = 0;
    logic        rx_rst = 1, reset = 1;
    logic        fifo_write = 0, fifo_commit = 0, fifo_discard = 0;
    logic [31:8] fifo_data = '0;
    logic [15:0] session = 0;
    logic        host_alive;

    always #4 rx_clk = !rx_clk;
    always #5.555 clk = !clk;

    host_screen dut (.*);

    int pulses = 0, passed = 0, failed = 0;

    always @(posedge clk) if (host_alive) pulses++;

    // Write one datagram: four sender words, then the header words given
    task automatic datagram(input logic [15:0] magic, input logic [7:0] opcode, input logic [15:0] word_session,
                            input int header_words, input bit commit);
        logic [31:0] words [8];
        words[0] = 32'h0244_5648;
        words[1] = 32'h0001_0000;
        words[2] = 32'hC0A8_0101;
        words[3] = {16'd50000, 16'd24};
        words[4] = {magic, opcode, 8'd0};
        words[5] = {word_session, 16'd1};
        words[6] = 32'h0000_0100;
        words[7] = 32'h0001_0000;
        for (int i = 0; i < 4 + header_words; i++) begin
            @(posedge rx_clk);
            fifo_write <= 1;
            fifo_data  <= words[i][31:8];
        end
        @(posedge rx_clk);
        fifo_write <= 0;
        repeat (2) @(posedge rx_clk);
        fifo_commit  <= commit;
        fifo_discard <= !commit;
        @(posedge rx_clk);
        fifo_commit  <= 0;
        fifo_discard <= 0;
        repeat (20) @(posedge rx_clk);
    endtask

    task automatic expect_pulses(input int want, input string name);
        repeat (6) @(posedge clk);
        if (pulses == want) begin
            passed++;
            $display("PASS %s: %0d pulses", name, pulses);
        end else begin
            failed++;
            $display("FAIL %s: %0d pulses, expected %0d", name, pulses, want);
        end
        pulses = 0;
    endtask

    initial begin
        repeat (4) @(posedge rx_clk);
        rx_rst <= 0;
        @(posedge clk);
        reset <= 0;
        repeat (4) @(posedge clk);
        pulses = 0;

        // Check the session that is open at arrival
        datagram(16'h4448, 8'h02, 16'd5, 4, 1);
        expect_pulses(0, "read while no session is open");
        datagram(16'h4448, 8'h01, 16'd0, 4, 1);
        expect_pulses(1, "open request while no session is open");
        session = 16'd7;
        datagram(16'h4448, 8'h02, 16'd7, 4, 1);
        expect_pulses(1, "read of the open session");
        datagram(16'h4448, 8'h03, 16'd8, 4, 1);
        expect_pulses(0, "write of another session");
        datagram(16'h4448, 8'h04, 16'd7, 4, 1);
        expect_pulses(1, "readout of the open session");

        // Refuse a bad header, a short datagram and a discarded frame
        datagram(16'h4449, 8'h02, 16'd7, 4, 1);
        expect_pulses(0, "wrong magic");
        datagram(16'h4448, 8'h05, 16'd7, 4, 1);
        expect_pulses(0, "opcode 5");
        datagram(16'h4448, 8'h02, 16'd7, 1, 1);
        expect_pulses(0, "datagram that ends before its session word");
        datagram(16'h4448, 8'h02, 16'd7, 4, 0);
        expect_pulses(0, "discarded frame");

        // Count each of several requests once
        for (int i = 0; i < 5; i++) datagram(16'h4448, 8'h02, 16'd7, 4, 1);
        expect_pulses(5, "five reads in a row");

        // Restart the count after a receive reset in mid-datagram
        @(posedge rx_clk);
        fifo_write <= 1;
        fifo_data  <= 24'h024456;
        @(posedge rx_clk);
        fifo_write <= 0;
        rx_rst     <= 1;
        repeat (3) @(posedge rx_clk);
        rx_rst <= 0;
        repeat (4) @(posedge rx_clk);
        datagram(16'h4448, 8'h02, 16'd7, 4, 1);
        expect_pulses(1, "read after a receive reset in mid-datagram");

        // Make no pulse of its own through a solve_clk reset
        @(posedge clk);
        reset <= 1;
        repeat (4) @(posedge clk);
        reset <= 0;
        expect_pulses(0, "solve_clk reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
