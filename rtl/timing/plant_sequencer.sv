// Plant step sequencer

module plant_sequencer (
    input  logic        solve_clk,
    input  logic        solve_rst,
    input  logic        substep_last,

    input  logic        run,
    input  logic        restart_cmd,
    input  logic        swap_cmd,
    input  logic        halt,

    output logic        step_valid,
    output logic [31:0] step_index,
    output logic [5:0]  slow_offset,
    output logic        step_restart,
    output logic        bank,

    output logic        next_valid,
    output logic [31:0] next_index,
    output logic [5:0]  next_offset,
    output logic        next_restart,
    output logic        bank_next,

    output logic        swap_at_tick,
    output logic        swap_pending,
    output logic [31:0] swap_commit_index,
    output logic [31:0] last_swap_index,
    output logic        bank_write_hold,
    output logic        running,
    output logic        engine_restart,
    output logic [3:0]  engine_start
);

    localparam logic [5:0] SWAP_CUTOFF = 6'd20;

    logic        restart_pending;
    logic        swap_request;
    logic        swap_waiting;
    logic [31:0] count_index;
    logic [5:0]  count_offset;

    // Plan the step that follows the next tick
    logic        go;
    logic        restart_now;
    logic        swap_now;
    logic        plan_valid;
    logic        plan_restart;
    logic [31:0] plan_index;
    logic [5:0]  plan_offset;
    logic [31:0] base_index;
    logic [5:0]  base_offset;
    logic        commit;

    logic        draining;
    logic [5:0]  drain_count;
    logic        drain_commit;
    logic        fresh;
    logic        reload;

    // A swap requested after the engines loaded a restart's initial state, and before its
    // restart step, restarts them again from the new bank.
    assign reload      = fresh && !draining && !restart_cmd && (swap_cmd || swap_request);

    // Sample run and halt here only. The engines, the slow unit, the scope and the scaler all
    // follow this plan, so a halt that rises before the tick must not cancel the planned step.
    assign go          = run && !halt && !draining && !reload;
    assign restart_now = restart_pending || restart_cmd;
    assign swap_now    = swap_request || swap_cmd;

    always_comb begin
        // A request counts at the offset of the step planned with it
        base_index  = restart_now ? 32'd0 : count_index;
        base_offset = restart_now ? 6'd0 : count_offset;

        // The plan is read only while go is set, when it starts from the same base
        plan_valid   = go;
        plan_restart = go && restart_now;
        plan_index   = base_index;
        plan_offset  = base_offset;

        // A restart commits a pending swap first
        commit = 1'b0;
        if (plan_restart)                                  commit = swap_waiting || swap_now;
        else if (plan_valid && swap_waiting)               commit = (plan_index == swap_commit_index);
    end

    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            step_valid        <= 1'b0;
            step_index        <= '0;
            slow_offset       <= '0;
            step_restart      <= 1'b0;
            bank              <= 1'b0;
            next_valid        <= 1'b0;
            next_index        <= '0;
            next_offset       <= '0;
            next_restart      <= 1'b0;
            bank_next         <= 1'b0;
            restart_pending   <= 1'b1;
            fresh             <= 1'b1;
            swap_commit_index <= '0;
            last_swap_index   <= '0;
            count_index       <= '0;
            count_offset      <= '0;
        end else if (substep_last) begin
            step_valid   <= next_valid && !restart_cmd && !reload;
            if (next_valid && next_restart && !restart_cmd && !reload) fresh <= 1'b0;
            step_restart <= next_restart;
            bank         <= bank_next;

            if (next_valid) slow_offset <= next_offset;

            // Keep the index of the last step that ran, and 0 once a restart has dropped the plan
            if (next_valid && !restart_cmd && !reload)
                step_index <= next_index;
            else if (restart_cmd || restart_pending)
                step_index <= '0;

            next_valid   <= plan_valid;
            next_restart <= plan_restart;
            if (plan_valid) begin
                next_index   <= plan_index;
                next_offset  <= plan_offset;
                count_index  <= plan_index + 32'd1;
                count_offset <= (plan_offset == 6'd49) ? 6'd0 : plan_offset + 6'd1;
            end
            if (plan_restart) restart_pending <= 1'b0;
            if (restart_cmd || reload) begin
                next_valid      <= 1'b0;
                next_restart    <= 1'b0;
                restart_pending <= 1'b1;
            end
            if (restart_cmd) fresh <= 1'b1;

            if (commit) begin
                bank_next       <= !bank_next;
                last_swap_index <= plan_index;
            end else if (swap_now && !swap_waiting) begin
                swap_commit_index <= base_index - 32'(base_offset)
                                   + ((base_offset < SWAP_CUTOFF) ? 32'd50 : 32'd100);
            end
        end else begin
            if (restart_cmd || reload) begin
                next_valid      <= 1'b0;
                next_restart    <= 1'b0;
                restart_pending <= 1'b1;
            end
            if (restart_cmd) fresh <= 1'b1;
        end

        // Commit a waiting swap at the end of the drain, so the engines load the new bank
        if (!solve_rst && drain_commit) begin
            bank            <= !bank_next;
            bank_next       <= !bank_next;
            last_swap_index <= '0;
        end
    end

    // Keep the swap request and the waiting swap as plain terms under the reset, so that
    // neither takes a reset net of its own. A tick takes the request, and a commit, at the
    // tick or at the end of a drain, ends the wait.
    assign drain_commit = draining && drain_count == 6'd1 && (swap_waiting || swap_request || swap_cmd);

    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            swap_request <= 1'b0;
            swap_waiting <= 1'b0;
        end else begin
            swap_request <= !drain_commit && !substep_last && (swap_request || swap_cmd);
            swap_waiting <= !drain_commit && (substep_last ? !commit && (swap_waiting || swap_now) : swap_waiting);
        end
    end

    // Give each engine its own restart register, set by the restart pulse and through a
    // solve_clk reset. One shared decode reached the resets of four engines across the device.
    logic restart_next;

    assign restart_next = !restart_cmd && !reload && draining && drain_count == 6'd1;

    (* keep *) always_ff @(posedge solve_clk)
        engine_start <= {4{solve_rst || restart_next}};

    // Let the steps in flight deliver their states before the engines restart
    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            draining       <= 1'b0;
            drain_count    <= '0;
            engine_restart <= 1'b0;
        end else begin
            engine_restart <= restart_next;
            if (restart_cmd) begin
                draining    <= 1'b1;
                drain_count <= 6'd36;
            end else if (reload) begin
                // Nothing is in flight before a restart step, so a short drain will do
                draining    <= 1'b1;
                drain_count <= 6'd4;
            end else if (draining) begin
                drain_count <= drain_count - 6'd1;
                if (drain_count == 6'd0)
                    draining <= 1'b0;
            end
        end
    end

    assign swap_at_tick    = (bank_next != bank);
    assign swap_pending    = swap_waiting || swap_at_tick;
    assign bank_write_hold = swap_pending || swap_request;
    assign running         = step_valid;

endmodule
