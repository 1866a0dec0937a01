// Supervisor testbench

`timescale 1ps/1ps

module tb_supervisor;

    logic        sup_clk = 1'b0;
    logic        sup_reset = 1'b0;
    logic        gate_clk = 1'b0;
    logic        solve_clk = 1'b0;
    logic        mem_clk = 1'b0;
    logic        solve_rst = 1'b1;
    logic        pll_a_locked = 1'b1;
    logic        pll_b_locked = 1'b1;
    logic        host_timeout = 1'b0;
    logic [3:0]  plant_fault = '0;
    logic [3:0]  shoot_engine = '0;
    logic        gate_overflow = 1'b0;
    logic        fault_clear = 1'b0;
    logic        restart_cmd = 1'b0;
    logic        gate_reset = 1'b0;
    logic [2:0]  domain_in_reset;
    logic        trip;
    logic        safe_request;
    logic        link_disable;
    logic        solve_halt;
    logic [17:0] fault_status;
    logic        status_pll_a;
    logic        status_pll_b;
    logic        status_safe;

    assign domain_in_reset = {1'b0, solve_rst, gate_reset};

    supervisor dut (.*);

    // Clocks, each of the PLL clocks can be stopped
    int  sup_half = 12903;
    bit  gate_run = 1'b1;
    bit  solve_run = 1'b1;
    bit  mem_run = 1'b1;

    initial begin
        void'($value$plusargs("sup_half=%d", sup_half));
        forever #(sup_half) sup_clk = !sup_clk;
    end

    // Sleep while stopped, which keeps the 27 ms lock time run short
    initial forever begin
        #3333 if (gate_run) gate_clk = !gate_clk;
        wait (gate_run);
    end
    initial forever begin
        #5555 if (solve_run) solve_clk = !solve_clk;
        wait (solve_run);
    end
    initial forever begin
        #5000 if (mem_run) mem_clk = !mem_clk;
        wait (mem_run);
    end

    localparam longint BOUND = 1_000_000;

    int passed = 0;
    int failed = 0;

    task automatic expect_that(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    task automatic host_command(input bit clear, input bit restart);
        @(posedge solve_clk);
        fault_clear <= clear;
        restart_cmd <= restart;
        @(posedge solve_clk);
        fault_clear <= 1'b0;
        restart_cmd <= 1'b0;
        #(2_000_000);
    endtask

    // Time from now until a signal rises, or -1 after the limit
    task automatic time_to_rise(ref logic signal, input longint limit, output longint elapsed);
        longint start = $time;
        elapsed = -1;
        while ($time - start <= limit) begin
            if (signal === 1'b1) begin
                elapsed = $time - start;
                return;
            end
            #100;
        end
    endtask

    task automatic check_fault(input string name, input int bit_index, input bit link_expected);
        longint trip_time;
        longint safe_time;
        longint halt_time;
        longint link_time;
        longint start;

        expect_that(trip === 1'b0 && safe_request === 1'b0 && solve_halt === 1'b0 && link_disable === 1'b0,
                    {name, ": healthy before injection"});
        start = $time;
        fork
            time_to_rise(trip, 5 * BOUND, trip_time);
            time_to_rise(safe_request, 5 * BOUND, safe_time);
            time_to_rise(solve_halt, 5 * BOUND, halt_time);
            time_to_rise(link_disable, 5 * BOUND, link_time);
        join_none
        case (name)
            "pll_a":    pll_a_locked = 1'b0;
            "pll_b":    pll_b_locked = 1'b0;
            "gate":     gate_run = 1'b0;
            "solve":    solve_run = 1'b0;
            "mem":      mem_run = 1'b0;
            "watchdog": host_timeout = 1'b1;
            "pulse":    begin @(posedge solve_clk); host_timeout <= 1'b1; @(posedge solve_clk); host_timeout <= 1'b0; end
            "plant":    begin @(posedge solve_clk); plant_fault[2] <= 1'b1; @(posedge solve_clk); plant_fault[2] <= 1'b0; end
            "shoot":    begin @(posedge solve_clk); shoot_engine[1] <= 1'b1; repeat (18) @(posedge solve_clk); shoot_engine[1] <= 1'b0; end
            "overflow": begin @(posedge solve_clk); gate_overflow <= 1'b1; repeat (18) @(posedge solve_clk); gate_overflow <= 1'b0; end
            "reset":    begin gate_reset = 1'b1; #(300_000); gate_reset = 1'b0; end
            default: ;
        endcase
        wait fork;

        $display("%-9s trip %0d ns, safe %0d ns, halt %0d ns, link off %0d ns", name,
                 trip_time / 1000, safe_time / 1000, halt_time / 1000, link_time / 1000);
        expect_that(trip_time >= 0 && trip_time <= BOUND, {name, ": trip within bound"});
        expect_that(safe_time >= 0 && safe_time <= BOUND, {name, ": safe request within bound"});
        if (name != "solve") expect_that(halt_time >= 0 && halt_time <= BOUND, {name, ": halt within bound"});
        if (link_expected) expect_that(link_time >= 0 && link_time <= BOUND, {name, ": link disabled within bound"});
        else               expect_that(link_time < 0, {name, ": link stays enabled"});

        // Heal, then check that a restart alone keeps the trip while the fault is latched
        pll_a_locked = 1'b1;
        pll_b_locked = 1'b1;
        gate_run = 1'b1;
        solve_run = 1'b1;
        mem_run = 1'b1;
        host_timeout = 1'b0;
        #(2_000_000);
        expect_that(fault_status[bit_index] === 1'b1, {name, ": latched fault bit"});
        host_command(1'b0, 1'b1);
        expect_that(trip === 1'b1, {name, ": restart without clear keeps the trip"});
        host_command(1'b1, 1'b0);
        expect_that(trip === 1'b1 && fault_status[bit_index] === 1'b0, {name, ": clear alone keeps the trip"});
        host_command(1'b0, 1'b1);
        expect_that(trip === 1'b0 && solve_halt === 1'b0 && status_safe === 1'b0, {name, ": restart releases the trip"});
    endtask

    // Send a restart as an engine sees it. Engine 1 drops its plant fault when it restarts
    // after the 36-cycle drain, and raises it again at once when its bank is refused again.
    task automatic engine_restart(input bit clear, input bit refault);
        @(posedge solve_clk);
        fault_clear <= clear;
        restart_cmd <= 1'b1;
        @(posedge solve_clk);
        fault_clear <= 1'b0;
        restart_cmd <= 1'b0;
        repeat (36) @(posedge solve_clk);
        plant_fault[1] <= 1'b0;
        if (refault) begin
            @(posedge solve_clk);
            plant_fault[1] <= 1'b1;
        end
        #(2_000_000);
    endtask

    // Plant fault that stays set until the engine's own restart
    task automatic sticky_plant_fault;
        expect_that(trip === 1'b0, "sticky plant fault: healthy before");
        @(posedge solve_clk);
        plant_fault[1] <= 1'b1;
        #(2_000_000);
        expect_that(trip === 1'b1 && fault_status[9] === 1'b1, "sticky plant fault: tripped and latched");

        engine_restart(1'b1, 1'b1);
        expect_that(trip === 1'b1 && fault_status[9] === 1'b1, "sticky plant fault: trips again when the restart faults");

        engine_restart(1'b0, 1'b0);
        expect_that(trip === 1'b1 && fault_status[9] === 1'b1, "sticky plant fault: a restart alone keeps the trip");

        @(posedge solve_clk);
        plant_fault[1] <= 1'b1;
        #(2_000_000);
        engine_restart(1'b1, 1'b0);
        expect_that(trip === 1'b0 && fault_status === '0,
                    $sformatf("sticky plant fault: clear and restart in one write (%05h)", fault_status));
    endtask

    // Pulse the board reset with the solve side in reset, as the top level holds it
    task automatic board_reset;
        sup_reset = 1'b1;
        solve_rst = 1'b1;
        #(200_000);
        sup_reset = 1'b0;
        if (pll_a_locked) begin
            #(40_000);
            solve_rst = 1'b0;
        end
    endtask

    // Board reset with both PLLs locked: nothing latched, safe state until a restart
    task automatic reset_while_locked;
        expect_that(trip === 1'b0, "running before the board reset");
        board_reset;
        #(3_000_000);
        expect_that(trip === 1'b1 && status_safe === 1'b1 && solve_halt === 1'b1, "locked reset: tripped");
        expect_that(fault_status === '0, $sformatf("locked reset: no fault latched (%05h)", fault_status));
        expect_that(link_disable === 1'b0, "locked reset: link driven");
        expect_that(status_pll_a === 1'b1 && status_pll_b === 1'b1, "locked reset: lock status");
        host_command(1'b0, 1'b1);
        expect_that(trip === 1'b0 && solve_halt === 1'b0, "locked reset: a restart alone releases the trip");
    endtask

    // Board reset with both PLLs locking 5 and 8 us later, their clocks stopped and domains in reset until then
    task automatic reset_while_locking;
        pll_a_locked = 1'b0;
        pll_b_locked = 1'b0;
        gate_run = 1'b0;
        solve_run = 1'b0;
        mem_run = 1'b0;
        gate_reset = 1'b1;
        board_reset;
        #(5_000_000);
        pll_a_locked = 1'b1;
        gate_run = 1'b1;
        solve_run = 1'b1;
        #(40_000);
        gate_reset = 1'b0;
        solve_rst = 1'b0;
        #(2_000_000);
        expect_that(fault_status === '0, $sformatf("locking reset: nothing latched with PLL B locking (%05h)", fault_status));
        expect_that(trip === 1'b1 && link_disable === 1'b1, "locking reset: tripped and link released while PLL B locks");
        expect_that(status_pll_a === 1'b1 && status_pll_b === 1'b0, "locking reset: lock status with PLL B locking");
        host_command(1'b1, 1'b1);
        expect_that(trip === 1'b1, "locking reset: restart ignored while PLL B locks");
        pll_b_locked = 1'b1;
        mem_run = 1'b1;
        #(3_000_000);
        expect_that(fault_status === '0, $sformatf("locking reset: nothing latched after both locked (%05h)", fault_status));
        expect_that(trip === 1'b1 && link_disable === 1'b0, "locking reset: tripped with the link driven");
        host_command(1'b0, 1'b1);
        expect_that(trip === 1'b0, "locking reset: a restart alone releases the trip");
    endtask

    // Board reset after which neither PLL locks: both loss bits at the lock time limit, counted in sup_clk
    // cycles from the release. solve_clk runs only for the last 40 cycles, so the status can cross.
    localparam longint LOCK_CYCLES = 15 + (1 << 20);

    task automatic reset_never_locked;
        longint cycles = 0;
        longint rise_a = -1;
        longint rise_b = -1;
        bit     held = 1'b1;

        pll_a_locked = 1'b0;
        pll_b_locked = 1'b0;
        gate_run = 1'b0;
        solve_run = 1'b0;
        mem_run = 1'b0;
        board_reset;
        while (cycles < LOCK_CYCLES + 100) begin
            @(posedge sup_clk);
            cycles++;
            if (cycles == LOCK_CYCLES - 40) begin
                solve_run = 1'b1;
                #(40_000);
                solve_rst = 1'b0;
            end
            if (rise_a < 0 && fault_status[0] === 1'b1) rise_a = cycles;
            if (rise_b < 0 && fault_status[1] === 1'b1) rise_b = cycles;
            if (cycles > 20 && (trip !== 1'b1 || link_disable !== 1'b1)) held = 1'b0;
        end
        $display("never locked: PLL A lost after %0d, PLL B lost after %0d sup_clk cycles, limit %0d",
                 rise_a, rise_b, LOCK_CYCLES);
        expect_that(rise_a >= LOCK_CYCLES && rise_a <= LOCK_CYCLES + 8, "never locked: PLL A lost at the lock time limit");
        expect_that(rise_b >= LOCK_CYCLES && rise_b <= LOCK_CYCLES + 8, "never locked: PLL B lost at the lock time limit");
        expect_that(held, "never locked: tripped and link released throughout");
        expect_that(solve_halt === 1'b1, "never locked: plant halted");
        expect_that(fault_status === 18'h00017,
                    $sformatf("never locked: PLL losses and stopped gate_clk and mem_clk latched (%05h)", fault_status));

        pll_a_locked = 1'b1;
        pll_b_locked = 1'b1;
        gate_run = 1'b1;
        mem_run = 1'b1;
        #(2_000_000);
        host_command(1'b0, 1'b1);
        expect_that(trip === 1'b1 && fault_status[1:0] === 2'b11, "never locked: losses stay latched after the lock");
        host_command(1'b1, 1'b1);
        expect_that(trip === 1'b0 && fault_status === '0 && link_disable === 1'b0, "never locked: clear and restart");
    endtask

    initial begin
        #(200_000);
        solve_rst = 1'b0;
        #(3_000_000);
        expect_that(trip === 1'b1 && status_safe === 1'b1, "starts tripped");
        expect_that(status_pll_a === 1'b1 && status_pll_b === 1'b1, "lock status");
        expect_that(fault_status === '0, $sformatf("no fault after power-up with both PLLs locked (%05h)", fault_status));
        expect_that(link_disable === 1'b0, "link driven after power-up with PLL B locked");
        host_command(1'b1, 1'b1);
        expect_that(trip === 1'b0 && fault_status === '0, "clear and restart in one write");

        // Stay healthy with every clock running
        #(20_000_000);
        expect_that(trip === 1'b0, "no false trip in 20 us");

        check_fault("pll_a", 0, 1'b0);
        check_fault("pll_b", 1, 1'b1);
        check_fault("gate", 2, 1'b0);
        check_fault("solve", 3, 1'b0);
        check_fault("mem", 4, 1'b1);
        check_fault("watchdog", 5, 1'b0);
        check_fault("pulse", 5, 1'b0);
        check_fault("plant", 10, 1'b0);
        check_fault("shoot", 13, 1'b0);
        check_fault("overflow", 16, 1'b0);
        check_fault("reset", 17, 1'b0);

        // Reset the solve side alone, then clear and restart in the first cycle after it
        solve_rst = 1'b1;
        #(300_000);
        expect_that(solve_halt === 1'b1 && trip === 1'b1, "halt and trip during a solve reset");
        @(posedge solve_clk);
        solve_rst <= 1'b0;
        fault_clear <= 1'b1;
        restart_cmd <= 1'b1;
        @(posedge solve_clk);
        fault_clear <= 1'b0;
        restart_cmd <= 1'b0;
        #(2_000_000);
        expect_that(trip === 1'b0 && solve_halt === 1'b0, "clear and restart in the first cycle after a solve reset");

        sticky_plant_fault;
        reset_while_locked;
        reset_while_locking;
        if ($test$plusargs("never_locked")) reset_never_locked;

        $display("sup_clk half period %0d ps", sup_half);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
