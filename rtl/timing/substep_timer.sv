// Solve-side sub-step counter

module substep_timer (
    input  logic       solve_clk,
    input  logic       solve_rst,
    output logic [4:0] substep_phase,
    output logic       substep_tick,
    output logic [3:0] engine_tick,
    output logic       substep_last,
    output logic       beacon
);

    // Start at phase 1 so that the first tick comes a full sub-step after reset
    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            substep_phase <= 5'd1;
            beacon        <= 1'b0;
        end else begin
            substep_phase <= (substep_phase == 5'd17) ? 5'd0 : substep_phase + 5'd1;
            if (substep_phase == 5'd17) beacon <= !beacon;
        end
    end

    // Register the tick from the phase before it, with one copy per engine. Each engine
    // takes it as an enable of about 300 flip-flops, so a shared or decoded tick crosses
    // the device with the whole fan-out.
    (* keep *) logic       tick;
    (* keep *) logic [3:0] tick_copy;

    always_ff @(posedge solve_clk) begin
        tick      <= !solve_rst && substep_last;
        tick_copy <= {4{!solve_rst && substep_last}};
    end

    assign substep_tick = tick;
    assign engine_tick  = tick_copy;
    assign substep_last = (substep_phase == 5'd17);

endmodule
