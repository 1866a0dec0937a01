// Sequencer and extrapolator testbench

`timescale 1ps/1ps

module tb_sequencer;

    localparam int CHANNELS = 16;

    logic        solve_clk = 1'b0;
    logic        solve_rst = 1'b1;
    logic [4:0]  substep_phase;
    logic        substep_tick;
    logic [3:0]  engine_tick;
    logic        substep_last;
    logic        beacon;

    logic        run = 1'b0;
    logic        restart_cmd = 1'b0;
    logic        swap_cmd = 1'b0;
    logic        halt = 1'b1;
    logic        step_valid;
    logic [31:0] step_index;
    logic [5:0]  slow_offset;
    logic        step_restart;
    logic        bank;
    logic        next_valid;
    logic [31:0] next_index;
    logic [5:0]  next_offset;
    logic        next_restart;
    logic        bank_next;
    logic        swap_at_tick;
    logic        swap_pending;
    logic [31:0] swap_commit_index;
    logic [31:0] last_swap_index;
    logic        bank_write_hold;
    logic        running;
    logic        engine_restart;
    logic [3:0]  engine_start;

    logic                      source_write = 1'b0;
    logic [3:0]                source_channel = '0;
    logic [31:0]               source_data = '0;
    logic [CHANNELS-1:0][31:0] source_value;
    logic [CHANNELS-1:0][31:0] ext_value;
    logic [CHANNELS-1:0][17:0] ext_operand;
    logic [CHANNELS-1:0][17:0] ext_operand_next;
    logic                      ext_next_ready;
    logic                      handover_late;
    logic                      solver_ready = 1'b1;

    // No port channels, so every channel follows its source register
    logic [3:0]                port_channel;
    logic [CHANNELS-1:0]       port_enable = '0;
    logic [CHANNELS-1:0]       port_ready = '1;
    logic [31:0]               port_value = '0;
    logic                      e_valid;
    logic [3:0]                e_channel;
    logic [31:0]               e_value;
    logic                      e_first;
    logic                      e_parity;

    substep_timer timer (.*);
    plant_sequencer sequencer (.*);
    channel_extrapolator extrapolate (.*);

    initial forever #5555 solve_clk = !solve_clk;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    task automatic expect_that(input bit condition, input string what);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL %0t %s", $time, what);
        end
    endtask

    // Reference extrapolation
    longint value_now [CHANNELS];
    longint value_before [CHANNELS];
    longint increment [CHANNELS];
    longint estimate [CHANNELS];
    longint sampled [CHANNELS];
    longint staged [CHANNELS];

    function automatic longint saturate(longint value);
        if (value > 64'sd2147483647) return 64'sd2147483647;
        if (value < -64'sd2147483648) return -64'sd2147483648;
        return value;
    endfunction

    function automatic longint floor_shift(longint value, int amount);
        return value >>> amount;
    endfunction

    function automatic void plan_step(bit restart, int offset);
        for (int p = 0; p < CHANNELS; p++) begin
            if (restart) begin
                value_now[p] = sampled[p];
                value_before[p] = sampled[p];
                increment[p] = 0;
                estimate[p] = sampled[p];
            end else if (offset == 2) begin
                value_before[p] = value_now[p];
                value_now[p] = staged[p];
                increment[p] = floor_shift((value_now[p] - value_before[p]) * 1311, 16);
                estimate[p] = saturate(value_now[p] + 2 * increment[p]);
            end else begin
                estimate[p] = saturate(estimate[p] + increment[p]);
            end
        end
    endfunction

    // Sequencer reference
    bit     request_since_edge = 1'b0;
    bit     waiting_before = 1'b0;
    bit     bank_next_before = 1'b0;
    longint expected_commit = -1;
    longint expected_last_swap = 0;
    longint steps_run = 0;
    longint last_step = -1;
    int     swaps_committed = 0;
    int     saturations = 0;
    int     early_requests = 0;
    int     late_requests = 0;
    int     restart_commits = 0;
    int     write_phase = -1;
    longint write_substep = -1;
    longint substeps = 0;
    int     edge_writes_taken = 0;
    int     edge_writes_left = 0;

    function automatic longint commit_for(longint index);
        longint offset = index % 50;
        return index - offset + ((offset < 20) ? 50 : 100);
    endfunction

    // Note the plan taken at each plan edge, and whether a restart has dropped it since
    bit     planned = 1'b0;
    bit     restart_gap = 1'b1;
    bit     restarted = 1'b1;
    longint planned_index = 0;
    int     halt_cases = 0;

    always @(posedge solve_clk) begin
        if (solve_rst) begin
            planned   = 1'b0;
            restarted = 1'b1;
        end else begin
            if (restart_cmd) restarted = 1'b1;
            if (substep_last) begin
                planned       = next_valid && !restart_cmd && !sequencer.reload;
                planned_index = longint'(next_index);
                restart_gap   = restarted && !planned;
                if (planned) restarted = 1'b0;
            end
        end
    end

    // Check every sub-step
    always @(negedge solve_clk) begin
        if (!solve_rst && substep_phase == 5'd0) begin
            // Run exactly the planned step, whatever run and halt did since the plan
            if (step_valid != planned || (planned && longint'(step_index) != planned_index)) begin
                errors++;
                $display("step %b index %0d at the tick, planned %b index %0d, time %0t",
                         step_valid, step_index, planned, planned_index, $time);
            end
            if (restart_gap && step_index != 0) begin errors++; $display("step index %0d after a restart, time %0t", step_index, $time); end

            // Tick: the planned step is now current
            if (step_valid) begin
                steps_run++;
                if (!step_restart) begin
                    if (step_index != 32'(last_step + 1)) begin errors++; $display("step index does not follow, time %0t", $time); end
                end else if (step_index != 0) begin errors++; $display("restart step not at index 0, time %0t", $time); end
                if (slow_offset != 6'(step_index % 50)) begin errors++; $display("slow offset, time %0t", $time); end
                last_step = step_index;
                for (int p = 0; p < CHANNELS; p++)
                    if (ext_value[p] != 32'(estimate[p])) begin
                        errors++;
                        if (errors < 5) $display("ext_value %0d: %0d expected %0d", p, $signed(ext_value[p]), estimate[p]);
                    end
                if (bank != bank_next_before) begin errors++; $display("bank at the tick, time %0t", $time); end
            end
            if (handover_late) begin errors++; $display("handover_late at %0t", $time); end
        end

        // Take the sources as written by phase 11, and keep them for a hand-over planned next
        if (!solve_rst && substep_phase == 5'd12) begin
            for (int p = 0; p < CHANNELS; p++) sampled[p] = longint'($signed(source_value[p]));
            if (next_valid && !next_restart && next_offset == 6'd1) begin
                for (int p = 0; p < CHANNELS; p++) staged[p] = sampled[p];
                if (write_substep == substeps && write_phase == 11) edge_writes_taken++;
                if (write_substep == substeps && write_phase == 12) edge_writes_left++;
            end
        end

        if (!solve_rst && substep_phase == 5'd17) substeps++;

        if (!solve_rst && ext_next_ready != (substep_phase == 5'd17)) begin
            errors++;
            $display("ext_next_ready %b in phase %0d", ext_next_ready, substep_phase);
        end

        if (!solve_rst && substep_phase == 5'd1) begin
            // A request since the last plan edge is registered against the step planned there
            if (sequencer.swap_waiting && !waiting_before) begin
                expected_commit = commit_for(next_valid ? longint'(next_index) : longint'(sequencer.count_index));
                if (expected_commit % 50 == 0 && (expected_commit - (next_valid ? longint'(next_index) : longint'(sequencer.count_index))) > 50)
                    late_requests++;
                else
                    early_requests++;
                if (!request_since_edge) begin errors++; $display("swap waiting without a request, time %0t", $time); end
                if (longint'(swap_commit_index) != expected_commit) begin
                    errors++;
                    $display("commit index %0d expected %0d", swap_commit_index, expected_commit);
                end
            end
            if (bank_next != bank_next_before) begin
                swaps_committed++;
                if (next_restart) begin
                    if (!(waiting_before || request_since_edge)) begin errors++; $display("restart committed a swap that was not requested, time %0t", $time); end
                    expected_last_swap = 0;
                    restart_commits++;
                end else begin
                    if (!waiting_before || longint'(next_index) != expected_commit) begin
                        errors++;
                        $display("swap committed at %0d, expected %0d", next_index, expected_commit);
                    end
                    expected_last_swap = expected_commit;
                end
            end else if (waiting_before && next_valid && longint'(next_index) == expected_commit) begin
                errors++;
                $display("swap missed at %0d", next_index);
            end
            if (next_valid) plan_step(next_restart, int'(next_offset));
            waiting_before = sequencer.swap_waiting;
            bank_next_before = bank_next;
            request_since_edge = 1'b0;
        end

        // The operands of the planned step are complete in phase 17 only
        if (!solve_rst && substep_phase == 5'd17 && next_valid) begin
            for (int p = 0; p < CHANNELS; p++) begin
                if (estimate[p] == 64'sd2147483647 || estimate[p] == -64'sd2147483648) saturations++;
                if (ext_operand_next[p] != 18'(estimate[p] >>> 14)) begin
                    errors++;
                    if (errors < 5) $display("operand %0d: %h expected %h", p, ext_operand_next[p], 18'(estimate[p] >>> 14));
                end
            end
        end

        if (!solve_rst && substep_phase == 5'd11 && next_valid) begin
            if (longint'(last_swap_index) != expected_last_swap) begin
                errors++;
                $display("last swap %0d expected %0d", last_swap_index, expected_last_swap);
            end
            if (sequencer.swap_waiting && !bank_write_hold) begin errors++; $display("bank writes open while a swap waits, time %0t", $time); end
        end
    end

    // Issue a swap request away from the plan edge
    task automatic request_swap();
        @(negedge solve_clk);
        while (substep_phase == 5'd17 || substep_phase <= 5'd1) @(negedge solve_clk);
        swap_cmd = 1'b1;
        request_since_edge = 1'b1;
        @(negedge solve_clk);
        swap_cmd = 1'b0;
    endtask

    // A restart drops the planned step at once, lets the step in flight finish and commits a waiting swap after the drain
    task automatic issue_restart();
        @(negedge solve_clk);
        while (substep_phase == 5'd17 || substep_phase <= 5'd1) @(negedge solve_clk);
        restart_cmd = 1'b1;
        @(negedge solve_clk);
        restart_cmd = 1'b0;
        expect_that(!next_valid, "restart drops the planned step");
        while (!sequencer.engine_restart) @(negedge solve_clk);
        expect_that(!swap_pending && !step_valid, "drain ends with the swap committed and no step");
        expect_that(step_index == 0, "a restart clears the step index");
    endtask

    // Raise the halt in a given phase after a plan edge. The step planned at that edge still
    // runs at the next tick, and no step is planned after it.
    task automatic halt_after_plan(logic [4:0] phase);
        longint index;
        int     waited;
        waited = 0;
        @(negedge solve_clk);
        while (!(substep_phase == phase && next_valid && !sequencer.draining) && waited < 18 * 60) begin
            @(negedge solve_clk);
            waited++;
        end
        index = longint'(next_index);
        halt = 1'b1;
        halt_cases++;
        @(negedge solve_clk);
        while (substep_phase != 5'd0) @(negedge solve_clk);
        expect_that(step_valid && longint'(step_index) == index && !next_valid,
                    $sformatf("halt in phase %0d: the planned step %0d runs and none follows", phase, index));
        repeat (18) @(negedge solve_clk);
        expect_that(!step_valid && longint'(step_index) == index,
                    $sformatf("halt in phase %0d: the plant stops after step %0d", phase, index));
        halt = 1'b0;
    endtask

    // Follow a swap committed at the end of a restart drain
    bit bank_next_last = 1'b0;
    bit draining_last = 1'b0;

    always @(negedge solve_clk) begin
        if (solve_rst) begin
            bank_next_last = 1'b0;
            draining_last = 1'b0;
        end else begin
            if (bank_next != bank_next_last && draining_last) begin
                swaps_committed++;
                restart_commits++;
                expected_last_swap = 0;
                bank_next_before = bank_next;
                waiting_before = 1'b0;
                request_since_edge = 1'b0;
            end
            bank_next_last = bank_next;
            draining_last = sequencer.draining;
        end
    end

    task automatic write_source(int channel, logic [31:0] value);
        @(negedge solve_clk);
        while (substep_phase <= 5'd5) @(negedge solve_clk);
        strobe_source(channel, value);
    endtask

    // Write in phase 11 or 12 of the sub-step that plans step 50m + 1, either side of the source sampling
    task automatic write_before_handover(int channel, logic [31:0] value);
        logic [4:0] phase;
        int waited;
        phase = $urandom_range(1) ? 5'd11 : 5'd12;
        waited = 0;
        @(negedge solve_clk);
        while (!(substep_phase == phase && next_valid && !next_restart && next_offset == 6'd1) && waited < 18 * 60) begin
            @(negedge solve_clk);
            waited++;
        end
        strobe_source(channel, value);
    endtask

    task automatic strobe_source(int channel, logic [31:0] value);
        write_phase = int'(substep_phase);
        write_substep = substeps;
        source_write = 1'b1;
        source_channel = 4'(channel);
        source_data = value;
        @(negedge solve_clk);
        source_write = 1'b0;
    endtask

    function automatic logic [31:0] random_value();
        case ($urandom_range(3))
            0: return $urandom_range(2000, 0) - 1000;
            1: return 32'h7FFF_0000 + $urandom_range(65535);
            2: return 32'h8000_0000 + $urandom_range(65535);
            default: return $urandom;
        endcase
    endfunction

    initial begin
        repeat (5) @(posedge solve_clk);
        solve_rst = 1'b0;
        repeat (18 * 3) @(posedge solve_clk);
        expect_that(!next_valid && !step_valid, "no step while halted");

        // Release the halt and run from the pending restart
        run = 1'b1;
        halt = 1'b0;
        repeat (18 * 3) @(posedge solve_clk);
        expect_that(step_valid && step_index <= 1, "first step is the restart step");

        for (int round = 0; round < 60; round++) begin
            int action;
            action = $urandom_range(9);
            if (action < 2) write_source($urandom_range(CHANNELS - 1), random_value());
            else if (action < 4) write_before_handover($urandom_range(CHANNELS - 1), random_value());
            else if (action < 6) request_swap();
            else if (action == 6 && $urandom_range(3) == 0) begin
                @(negedge solve_clk);
                restart_cmd = 1'b1;
                @(negedge solve_clk);
                restart_cmd = 1'b0;
            end else if (action == 7 && $urandom_range(2) == 0) begin
                @(negedge solve_clk);
                halt = 1'b1;
                repeat (18 * $urandom_range(3, 1)) @(negedge solve_clk);
                halt = 1'b0;
            end else if (action == 7) begin
                halt_after_plan(5'($urandom_range(17, 1)));
            end
            repeat (18 * $urandom_range(40, 1)) @(posedge solve_clk);
        end

        // Restart with a swap pending
        repeat (18 * 5) @(posedge solve_clk);
        request_swap();
        repeat (18 * 2) @(posedge solve_clk);
        issue_restart();
        repeat (18 * 3) @(posedge solve_clk);
        expect_that(last_swap_index == 0 && !swap_pending, "restart commits a pending swap");

        // Reset solve_clk alone in mid-run, with a source write in the first cycle after it
        repeat (18 * 7) @(posedge solve_clk);
        @(negedge solve_clk);
        solve_rst = 1'b1;
        repeat (5) @(negedge solve_clk);
        solve_rst = 1'b0;
        waiting_before = 1'b0;
        bank_next_before = 1'b0;
        expected_last_swap = 0;
        source_write = 1'b1;
        source_channel = 4'd3;
        source_data = 32'h1234_5678;
        @(negedge solve_clk);
        source_write = 1'b0;
        repeat (18 * 3) @(posedge solve_clk);
        expect_that(step_valid && step_index < 2 && source_value[3] == 32'h1234_5678, "runs again after a solve reset");
        expect_that(ext_value[3] == 32'h1234_5678, "restart takes the source value written after the reset");
        repeat (18 * 60) @(posedge solve_clk);

        // Halt once more in every phase after the plan edge
        for (int phase = 1; phase <= 17; phase++) begin
            halt_after_plan(5'(phase));
            repeat (18 * 3) @(posedge solve_clk);
        end

        $display("%0d steps, %0d swaps committed, %0d saturated estimates, %0d halts after a plan", steps_run,
                 swaps_committed, saturations, halt_cases);
        expect_that(errors == 0, $sformatf("%0d mismatches against the reference", errors));
        expect_that(swaps_committed >= 5, "swaps committed");
        expect_that(saturations > 0, "saturation exercised");
        $display("%0d requests before the cutoff, %0d after, %0d swaps committed by a restart", early_requests, late_requests, restart_commits);
        expect_that(early_requests > 0 && late_requests > 0, "requests on both sides of the cutoff");
        $display("%0d source writes in phase 11 before a hand-over, %0d in phase 12", edge_writes_taken, edge_writes_left);
        expect_that(edge_writes_taken > 0 && edge_writes_left > 0, "source writes on both sides of the sampling phase");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
