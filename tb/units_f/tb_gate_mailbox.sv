// Gate record crossing testbench

`timescale 1ps/1ps

module tb_gate_mailbox;

    localparam int PINS = 52;
    localparam int PAIRS = PINS / 2;
    localparam int WIDTH = PINS * 14 + PAIRS;
    localparam longint LATENCY_LIMIT = 345000;

    logic                  gate_clk = 1'b0;
    logic                  solve_clk = 1'b0;
    logic                  gate_rst = 1'b1;
    logic                  solve_rst = 1'b1;
    logic [PINS-1:0]       gate_q0 = '0;
    logic [PINS-1:0]       gate_q1 = '0;
    logic [3:0]            deglitch = 4'd4;
    logic                  beacon;
    logic                  substep_last;
    logic                  substep_tick;
    logic [4:0]            substep_phase;
    logic [PINS-1:0][13:0] gate_record;
    logic [PAIRS-1:0]      shoot_through;
    logic                  gate_overflow;
    logic [3:0]            shoot_engine;
    logic                  record_fresh;
    logic [4:0]            record_margin;
    logic [4:0]            gate_phase;
    logic                  gate_aligned;

    substep_timer timer (.solve_clk, .solve_rst, .substep_phase, .substep_tick, .engine_tick(), .substep_last, .beacon);
    gate_capture_unit #(.PINS(PINS)) dut (.*);

    // Clocks from one 450 MHz VCO (2222 ps), solve_clk optionally drifting
    int solve_offset = 0;
    int solve_half = 5555;
    int scenario = 0;

    initial forever #3333 gate_clk = !gate_clk;
    initial begin
        void'($value$plusargs("offset=%d", solve_offset));
        void'($value$plusargs("half=%d", solve_half));
        void'($value$plusargs("scenario=%d", scenario));
        #(solve_offset + 1);
        forever #(solve_half) solve_clk = !solve_clk;
    end

    // Random gate stimulus, runs of 6 to 90 samples
    logic [PINS-1:0] level_now = '0;
    int              run_left [PINS];
    longint          driven_time [$];

    function automatic logic [PINS-1:0] next_sample();
        for (int g = 0; g < PINS; g++) begin
            if (run_left[g] <= 0) begin
                level_now[g] = !level_now[g];
                run_left[g]  = $urandom_range(90, 6);
            end
            run_left[g]--;
        end
        return level_now;
    endfunction

    always @(negedge gate_clk) begin
        gate_q0 = next_sample();
        gate_q1 = next_sample();
        driven_time.push_back($time);
    end

    // Gate-side records as they close
    logic [WIDTH-1:0] closed_data [$];
    longint           closed_time [$];
    longint           closed_start [$];

    always @(posedge gate_clk) begin
        if (!gate_rst && dut.capture.record_valid) begin
            closed_data.push_back({dut.capture.record_shoot, dut.capture.record_pins});
            closed_time.push_back($time);
            // Sample 0 was driven half a cycle before it entered the two synchronizer flops
            closed_start.push_back($time - longint'(6666) * (34 + int'(dut.capture.length[3:1])) - 3333);
        end
    end

    // Solve-side reads
    int     ticks = 0;
    int     fresh_ticks = 0;
    int     stale_ticks = 0;
    int     bad_margin = 0;
    int     torn = 0;
    int     old_records = 0;
    int     skipped = 0;
    int     last_index = -1;
    int     min_margin = 99;
    longint worst_latency = 0;
    bit     checking = 1'b0;

    always @(posedge solve_clk) begin
        longint read_time;
        if (!solve_rst && substep_last) begin
            read_time = $time;
            @(negedge solve_clk);
            if (checking) begin
                ticks++;
                if (!record_fresh) begin
                    stale_ticks++;
                end else begin
                    int found;
                    int newest;
                    found = -1;
                    newest = -1;
                    fresh_ticks++;
                    for (int i = closed_data.size() - 1; i >= 0; i--) begin
                        if (closed_time[i] < read_time - 60000 && newest < 0) newest = i;
                        if (found < 0 && closed_data[i] == {shoot_through, gate_record}) found = i;
                    end
                    begin
                        logic any_overflow;
                        any_overflow = 1'b0;
                        for (int g = 0; g < PINS; g++) any_overflow |= gate_record[g][13];
                        if (any_overflow !== gate_overflow) torn++;
                    end
                    if (found < 0) begin
                        torn++;
                        $display("FAIL %0t: record matches no closed record", $time);
                    end else begin
                        if (found < newest) old_records++;
                        if (last_index >= 0 && found != last_index + 1 && scenario == 0) skipped++;
                        if (read_time - closed_start[found] > worst_latency)
                            worst_latency = read_time - closed_start[found];
                        last_index = found;
                    end
                    if (int'(record_margin) < min_margin) min_margin = int'(record_margin);
                    if (record_margin < 5'd2) bad_margin++;
                end
            end
        end
    end

    // The record slices load at the first gate_clk edge after the request toggle and at
    // no other time, so the holding register is stable while the solve side may capture it
    logic [WIDTH-1:0] holding_seen;
    logic             request_seen = 1'b0;
    logic             request_before = 1'b0;
    int               holding_loads = 0;
    int               unsafe_loads = 0;

    always @(negedge gate_clk) begin
        if (dut.record_mailbox.holding !== holding_seen) begin
            holding_loads++;
            if (request_seen === request_before) begin
                unsafe_loads++;
                if (unsafe_loads <= 5) $display("FAIL %0t: holding register loaded without a request toggle", $time);
            end
        end
        request_before = request_seen;
        request_seen   = dut.record_mailbox.request;
        holding_seen   = dut.record_mailbox.holding;
    end

    // Check the deglitch length reaches gate_clk
    task automatic check_deglitch(input logic [3:0] value, inout int failures);
        repeat (40) @(posedge gate_clk);
        if (dut.deglitch_gate !== value) begin
            $display("FAIL deglitch in gate_clk is %0d, expected %0d", dut.deglitch_gate, value);
            failures++;
        end
    endtask

    initial begin
        int failures;
        int substeps;
        int stale_limit;
        failures = 0;
        if ($value$plusargs("deglitch=%d", deglitch)) $display("deglitch %0d", deglitch);
        substeps = (scenario == 4) ? 400 : 60;
        stale_limit = 0;

        repeat (6) @(posedge solve_clk);
        gate_rst = 1'b0;
        solve_rst = 1'b0;
        repeat (18 * 4) @(posedge solve_clk);
        checking = 1'b1;

        case (scenario)
            1: begin
                // Reset gate_clk alone in mid-traffic
                repeat (18 * 20) @(posedge solve_clk);
                @(posedge gate_clk);
                gate_rst = 1'b1;
                repeat (23) @(posedge gate_clk);
                gate_rst = 1'b0;
                stale_limit = 3;
                check_deglitch(deglitch, failures);
            end
            2: begin
                // Reset solve_clk alone, and change D in the first cycle after it
                repeat (18 * 20) @(posedge solve_clk);
                solve_rst = 1'b1;
                repeat (13) @(posedge solve_clk);
                solve_rst = 1'b0;
                deglitch = 4'd9;
                last_index = -1;
                stale_limit = 2;
                check_deglitch(4'd9, failures);
            end
            3: begin
                // Reset both at different times, and change D in the first cycle after the gate reset
                repeat (18 * 20) @(posedge solve_clk);
                solve_rst = 1'b1;
                repeat (7) @(posedge gate_clk);
                gate_rst = 1'b1;
                repeat (5) @(posedge solve_clk);
                solve_rst = 1'b0;
                repeat (40) @(posedge gate_clk);
                gate_rst = 1'b0;
                @(posedge solve_clk);
                deglitch = 4'd6;
                last_index = -1;
                stale_limit = 4;
                check_deglitch(4'd6, failures);
            end
            4: stale_limit = 8;
            default: ;
        endcase

        repeat (18 * substeps) @(posedge solve_clk);

        $display("scenario %0d offset %0d half %0d: %0d ticks, %0d fresh, %0d stale, min margin %0d, worst latency %0d ps",
                 scenario, solve_offset, solve_half, ticks, fresh_ticks, stale_ticks, min_margin, worst_latency);
        $display("%0d holding loads, %0d without a request toggle at the edge before", holding_loads, unsafe_loads);
        if (torn != 0)                 begin failures++; $display("FAIL %0d torn records", torn); end
        if (unsafe_loads != 0)         begin failures++; $display("FAIL %0d unsafe holding loads", unsafe_loads); end
        if (old_records != 0)          begin failures++; $display("FAIL %0d records older than the newest", old_records); end
        if (skipped != 0)              begin failures++; $display("FAIL %0d records skipped", skipped); end
        if (bad_margin != 0)           begin failures++; $display("FAIL %0d reads with margin below 2", bad_margin); end
        if (scenario != 2 && scenario != 4 && worst_latency > LATENCY_LIMIT) begin
            failures++;
            $display("FAIL latency %0d ps above %0d ps", worst_latency, LATENCY_LIMIT);
        end
        if (stale_ticks > stale_limit) begin failures++; $display("FAIL %0d stale ticks, limit %0d", stale_ticks, stale_limit); end
        if (ticks < substeps)          begin failures++; $display("FAIL only %0d ticks", ticks); end
        $display("%s", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
