// Register block testbench

module tb_register_block;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        req = 1'b0;
    logic        we = 1'b0;
    logic [19:0] addr = '0;
    logic [31:0] wdata = '0;
    logic        ack;
    logic [31:0] rdata;

    logic              slave_req;
    logic [4:0]        slave_select;
    logic              slave_we;
    logic [19:0]       slave_addr;
    logic [31:0]       slave_wdata;
    logic [4:0]        slave_ack = '0;
    logic [4:0][31:0]  slave_rdata = '0;

    logic              run, restart_cmd, swap_cmd, fault_clear;
    logic [3:0]        deglitch;
    logic [31:0]       watchdog_timeout;
    logic [3:0]        domain_reset_toggle;
    logic              source_write;
    logic [3:0]        source_channel;
    logic [31:0]       source_data;
    logic [3:0]        coef_write, map_write, desc_write;
    logic              slow_write;
    logic [15:0]       shadow_offset;
    logic [31:0]       engine_data;

    register_block dut (
        .clk, .reset, .req, .we, .addr, .wdata, .ack, .rdata,
        .slave_req, .slave_select, .slave_we, .slave_addr, .slave_wdata, .slave_ack, .slave_rdata,
        .run, .restart_cmd, .swap_cmd, .fault_clear, .deglitch, .watchdog_timeout, .domain_reset_toggle,
        .status('0), .fault_status('0), .step_index('0), .last_swap_index('0),
        .source_write, .source_channel, .source_data, .source_value('0),
        .bank_write_hold(1'b0), .engine_write_ready('1), .slow_write_ready(1'b1),
        .coef_write, .map_write, .desc_write, .slow_write, .shadow_offset, .engine_data
    );

    always #5.555 clk = !clk;

    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Stand in for the five units. Each answers every request it gets, in order, after its
    // own latency in cycles, with a word made from the unit number and the address.
    int          latency [5] = '{default: 2};
    int          due [5][4];
    logic [31:0] owed [5][4];
    int          taken [5] = '{default: 0};
    int          given [5] = '{default: 0};

    always @(posedge clk) begin
        for (int unit = 0; unit < 5; unit++) begin
            if (slave_req && slave_select[unit]) begin
                due[unit][taken[unit] % 4]  = cycle + latency[unit];
                owed[unit][taken[unit] % 4] = {4'hA, 4'(unit), 4'h0, slave_addr};
                taken[unit]++;
            end
            if (given[unit] != taken[unit] && due[unit][given[unit] % 4] == cycle + 1) begin
                slave_ack[unit]   <= 1'b1;
                slave_rdata[unit] <= owed[unit][given[unit] % 4];
                given[unit]++;
            end else begin
                slave_ack[unit]   <= 1'b0;
                slave_rdata[unit] <= '0;
            end
        end
    end

    int passed = 0;
    int failed = 0;

    task automatic expect_that(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Read one word and return the data and the cycles from the request to the ack. The
    // bench drives and samples on the falling edge, clear of the register updates.
    task automatic read(input logic [19:0] address, output logic [31:0] data, output int cycles);
        int start;
        @(negedge clk);
        req   = 1'b1;
        we    = 1'b0;
        addr  = address;
        start = cycle;
        @(negedge clk);
        req = 1'b0;
        while (ack !== 1'b1) @(negedge clk);
        data   = rdata;
        cycles = cycle - start;
    endtask

    task automatic read_expect(input string what, input logic [19:0] address, input logic [31:0] data_expected,
                               input int cycles_expected);
        logic [31:0] data;
        int          cycles;
        read(address, data, cycles);
        expect_that(data === data_expected && cycles == cycles_expected,
                    $sformatf("%s: %08h after %0d cycles, expected %08h after %0d", what, data, cycles,
                              data_expected, cycles_expected));
    endtask

    initial begin
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (2) @(negedge clk);

        // Own registers and every unit at its usual latency
        read_expect("identity", 20'h00000, 32'h44564831, 2);
        read_expect("snapshot", 20'h00400, 32'hA1000400, 5);
        read_expect("scope", 20'h00021, 32'hA2000021, 5);
        read_expect("SDRAM controller", 20'h00040, 32'hA3000040, 5);
        read_expect("Ethernet MAC", 20'h00060, 32'hA4000060, 5);

        // Slowest scaler read, and the longest answer time that is still taken
        latency[0] = 19;
        read_expect("scaler read after 19 cycles", 20'h00101, 32'hA0000101, 22);
        latency[0] = 31;
        read_expect("unit answer after 31 cycles", 20'h00102, 32'hA0000102, 34);

        // A unit that answers too late is answered 0, and its late answer reaches no later request
        latency[0] = 40;
        read_expect("unit answer after 40 cycles", 20'h00105, 32'h00000000, 34);
        latency[0] = 5;
        read_expect("next request to the late unit", 20'h00109, 32'hA0000109, 14);
        read_expect("request after that", 20'h0010D, 32'hA000010D, 8);

        // A late unit does not hold requests to the other units
        latency[2] = 45;
        read_expect("scope answer after 45 cycles", 20'h00022, 32'h00000000, 34);
        read_expect("SDRAM controller while the scope owes an answer", 20'h00041, 32'hA3000041, 5);
        latency[2] = 2;
        read_expect("scope after its late answer", 20'h00023, 32'hA2000023, 10);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
