// DP16KD model against the memories it was mapped from

module dp16kd_tb;
    logic clk = 0;
    logic we9, we18, we36;
    logic [10:0] a9, b9;
    logic [8:0] d9;
    logic [9:0] a18;
    logic [17:0] d18;
    logic [8:0] wa36, ra36;
    logic [35:0] d36;
    wire [8:0] q9_r, r9_r, q9_n, r9_n;
    wire [17:0] q18_r, q18_n;
    wire [35:0] q36_r, q36_n;
    dp16kd_memories rtl (.clk, .we9, .a9, .b9, .d9, .q9(q9_r), .r9(r9_r), .we18, .a18, .d18, .q18(q18_r), .we36, .wa36, .ra36, .d36, .q36(q36_r));
    dp16kd_mapped   net (.clk, .we9, .a9, .b9, .d9, .q9(q9_n), .r9(r9_n), .we18, .a18, .d18, .q18(q18_n), .we36, .wa36, .ra36, .d36, .q36(q36_n));
    int errors = 0, cycles = 0;

    // Read every word before the first write, then mix writes and reads at random
    initial begin
        for (int n = 0; n < 40000; n++) begin
            we9 = n > 3000 && ($urandom % 3 == 0); a9 = n < 2048 ? n : $urandom; b9 = n < 2048 ? 2047 - n : $urandom; d9 = $urandom;
            we18 = n > 1500 && ($urandom % 3 == 0); a18 = n < 1024 ? n : $urandom; d18 = $urandom;
            we36 = n > 1000 && ($urandom % 3 == 0); wa36 = $urandom; ra36 = n < 512 ? n : ($urandom % 4 == 0 ? wa36 : $urandom); d36 = {$urandom, $urandom};

            #5 clk = 1;
            #1;
            cycles++;
            if (q9_r !== q9_n || r9_r !== r9_n || q18_r !== q18_n || q36_r !== q36_n) begin
                errors++;
                if (errors <= 5)
                    $display("FAIL cycle %0d: q9 %h/%h r9 %h/%h q18 %h/%h q36 %h/%h", n, q9_r, q9_n, r9_r, r9_n, q18_r, q18_n, q36_r, q36_n);
            end
            #4 clk = 0;
        end

        $display("netlist-dp16kd: %0d cycles compared, %0d mismatched", cycles, errors);
        $display("%0d passed, %0d failed", errors == 0, errors != 0);
        $finish;
    end
endmodule
