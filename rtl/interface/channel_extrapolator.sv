// Time-shared external channel extrapolator

module channel_extrapolator (
    input  logic               solve_clk,
    input  logic               solve_rst,
    input  logic [4:0]         substep_phase,

    input  logic               next_valid,
    input  logic [5:0]         next_offset,
    input  logic               next_restart,

    input  logic               source_write,
    input  logic [3:0]         source_channel,
    input  logic [31:0]        source_data,
    output logic [15:0][31:0]  source_value,

    // Port voltages from the slow solver
    input  logic               solver_ready,
    output logic [3:0]         port_channel,
    input  logic [15:0]        port_enable,
    input  logic [15:0]        port_ready,
    input  logic [31:0]        port_value,

    output logic [15:0][31:0]  ext_value,
    output logic [15:0][17:0]  ext_operand,
    output logic [15:0][17:0]  ext_operand_next,
    output logic               ext_next_ready,

    // Every E_p(n) as it is formed, for the port sums
    output logic               e_valid,
    output logic [3:0]         e_channel,
    output logic [31:0]        e_value,
    output logic               e_first,
    output logic               e_parity,

    output logic               handover_late
);

    localparam logic [4:0] SNAPSHOT_PHASE = 5'd12;

    function automatic logic [31:0] sat32(input logic [33:0] value);
        if (value[33:31] == 3'b000 || value[33:31] == 3'b111) return value[31:0];
        return {value[33], {31{!value[33]}}};
    endfunction

    // Source registers
    logic [31:0] source_store [16];

    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            for (int p = 0; p < 16; p++) source_store[p] <= '0;
        end else if (source_write) begin
            source_store[source_channel] <= source_data;
        end
    end

    for (genvar p = 0; p < 16; p++) begin : g_source
        assign source_value[p] = source_store[p];
    end

    // ------------------------------------------------------------------ plan of the step

    typedef enum logic [1:0] {IDLE, ADVANCE, HANDOVER, RESTART} mode_t;

    mode_t mode_plan, mode_held, mode_now;
    logic  parity, parity_step, first_step;
    logic  parity_plan, first_plan;
    logic  handover_wait;

    always_comb begin
        mode_plan   = IDLE;
        parity_plan = parity;
        if (next_valid && next_restart) begin
            mode_plan   = RESTART;
            parity_plan = 1'b0;
        end else if (next_valid) begin
            mode_plan   = mode_t'((next_offset == 6'd2) ? HANDOVER : ADVANCE);
            parity_plan = (next_offset == 6'd0) ? !parity : parity;
        end
        first_plan = next_valid && (next_restart || next_offset == 6'd0);
    end

    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            mode_held <= IDLE;
            parity    <= 1'b0;
        end else if (substep_phase == 5'd0) begin
            mode_held  <= mode_plan;
            parity     <= parity_plan;
            first_step <= first_plan;
        end
    end

    // Wait for the hand-over from the plan of step 50m + 1 until the next plan. The solver is
    // not ready for some 200 cycles after a reset or a restart, which ends the wait, so no
    // staging reaches the pass of a restart step and the flag needs no reset of its own.
    always_ff @(posedge solve_clk)
        if (substep_phase == 5'd0) handover_wait <= next_valid ? next_offset == 6'd1 : handover_wait && solver_ready;

    // The pass starts in phase 0, so channel 15 is written by phase 16
    assign mode_now    = mode_t'((substep_phase == 5'd0) ? mode_plan : mode_held);
    assign parity_step = (substep_phase == 5'd0) ? parity_plan : parity;

    // ------------------------------------------------------------------ channel state

    logic [31:0] estimate_copy [16];
    logic [27:0] increment [16];
    logic [31:0] value_now [16];
    logic [31:0] estimate_next [16];
    logic [31:0] estimate_now [16];

    logic        store;
    logic [3:0]  store_channel;
    logic [31:0] store_estimate;
    logic [27:0] store_increment;
    logic [31:0] store_value;
    logic        store_value_too;
    logic        store_first;
    logic        store_parity;
    logic        store_counted;

    always_ff @(posedge solve_clk) begin
        if (store) begin
            estimate_copy[store_channel] <= store_estimate;
            increment[store_channel]     <= store_increment;
            if (store_value_too) value_now[store_channel] <= store_value;
        end
    end

    for (genvar p = 0; p < 16; p++) begin : g_channel
        always_ff @(posedge solve_clk) begin
            if (solve_rst) begin
                estimate_next[p] <= '0;
                estimate_now[p]  <= '0;
            end else begin
                if (store && store_channel == 4'(p)) estimate_next[p] <= store_estimate;
                // Keep E of the last step while none is planned, as a stop may follow the staging
                if (substep_phase == 5'd17 && next_valid) estimate_now[p] <= estimate_next[p];
            end
        end

        assign ext_value[p]        = estimate_now[p];
        assign ext_operand[p]      = estimate_now[p][31:14];
        assign ext_operand_next[p] = estimate_next[p][31:14];
    end

    assign ext_next_ready = substep_phase == 5'd17;

    // Hand every value to the port sums one cycle later
    always_ff @(posedge solve_clk) begin
        e_valid   <= store && store_counted && !solve_rst;
        e_channel <= store_channel;
        e_value   <= store_estimate;
        e_first   <= store_first;
        e_parity  <= store_parity;
    end

    // ------------------------------------------------------------------ sources at the hand-over

    // Take the sources at phase 12 of the sub-step that plans step 50m + 1, and again in every
    // sub-step that the plant then stands still, and keep them through a restart pass, which
    // reads them in phases 0 to 15. A new round of the stager drops the old one, so its copy
    // may be replaced while a port channel still waits.
    logic        staging;
    logic        stage_start;
    logic        snapshot_now;

    assign stage_start  = substep_phase == SNAPSHOT_PHASE && handover_wait && solver_ready;
    assign snapshot_now = stage_start || (substep_phase == SNAPSHOT_PHASE && mode_held != RESTART && !staging);

    // Keep two words per channel in a distributed RAM instead of copying sixteen registers: a
    // write goes to the word that is not the snapshot, and a snapshot only flips the pointer of
    // each channel written since the last one. The reset value of zero is held in flags, because
    // a reset cannot clear the RAM.
    logic [31:0] mirror [32];
    logic [15:0] snapshot_entry, snapshot_zero, newer, live_zero;
    logic        write_entry;

    always_ff @(posedge solve_clk) begin
        for (int p = 0; p < 16; p++) begin
            if (snapshot_now && newer[p]) begin
                snapshot_entry[p] <= !snapshot_entry[p];
                snapshot_zero[p]  <= live_zero[p];
            end
            if (solve_rst) begin
                newer[p]     <= 1'b1;
                live_zero[p] <= 1'b1;
            end else if (source_write && source_channel == 4'(p)) begin
                newer[p]     <= 1'b1;
                live_zero[p] <= 1'b0;
            end else if (snapshot_now) begin
                newer[p] <= 1'b0;
            end
        end
    end

    // Write the word that stays live after a snapshot in the same cycle
    assign write_entry = (snapshot_now && newer[source_channel]) ? snapshot_entry[source_channel]
                                                                 : !snapshot_entry[source_channel];

    always_ff @(posedge solve_clk)
        if (source_write && !solve_rst) mirror[{write_entry, source_channel}] <= source_data;

    // ------------------------------------------------------------------ advance and restart pass

    logic        pass_read;
    logic [3:0]  pass_channel;
    logic        pass_valid;
    logic        pass_restart;
    logic [3:0]  pass_slot;
    logic [31:0] pass_estimate;
    logic [27:0] pass_increment;
    logic [31:0] pass_source;
    logic [3:0]  stage_channel;
    logic        stage_issue;
    logic [3:0]  read_channel;
    logic [31:0] source_read;

    assign pass_channel = substep_phase[3:0];
    assign pass_read    = substep_phase <= 5'd15 && (mode_now == ADVANCE || mode_now == RESTART);
    // Select from flip-flops only: the stager's pick and the enable of the channel are registered
    logic stage_enable, pass_enable;
    logic [3:0] pass_next;

    assign pass_next    = (substep_phase == 5'd17) ? 4'd0 : 4'(substep_phase + 5'd1);
    assign read_channel = stage_issue ? stage_channel : pass_channel;
    assign port_channel = read_channel;
    assign source_read  = (stage_issue ? stage_enable : pass_enable) ? port_value
                        : snapshot_zero[read_channel] ? '0 : mirror[{snapshot_entry[read_channel], read_channel}];

    always_ff @(posedge solve_clk) pass_enable <= port_enable[pass_next];

    always_ff @(posedge solve_clk) begin
        pass_valid     <= pass_read && !solve_rst;
        pass_restart   <= mode_now == RESTART;
        pass_slot      <= pass_channel;
        pass_estimate  <= estimate_copy[pass_channel];
        pass_increment <= increment[pass_channel];
        pass_source    <= source_read;
    end

    // ------------------------------------------------------------------ hand-over staging

    // One channel per cycle: difference, times 1311 = 1024 + 256 + 32 - 1, then V(m) + 2 inc.
    // Sources go first, and a port channel as soon as the solver has its row.
    logic [4:1]         stage_valid;
    logic [3:0]         stage_slot [1:4];
    logic [31:0]        stage_value [1:4];
    logic [31:0]        stage_before;
    logic signed [32:0] difference;
    logic signed [43:0] partial_high, partial_low;
    logic [27:0]        product_high;
    logic [27:0]        stage_increment;
    logic [15:0]        stage_pending;
    logic [15:0]        stage_candidates;
    logic               stage_pick;
    logic [3:0]         pick_channel;

    assign stage_candidates = stage_pending & port_ready;
    assign stage_pick       = stage_candidates != '0;
    assign staging          = stage_pending != '0 || stage_issue;

    // Pick the lowest ready channel, and read it in the next cycle
    always_comb begin
        pick_channel = '0;
        for (int p = 15; p >= 0; p--)
            if (stage_candidates[p]) pick_channel = 4'(p);
    end

    // A pick in phase 12 of the sub-step that plans the hand-over would write after E moves on
    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            stage_pending <= '0;
            stage_issue   <= 1'b0;
            handover_late <= 1'b0;
        end else begin
            if (stage_start)     stage_pending <= '1;
            else if (stage_pick) stage_pending[pick_channel] <= 1'b0;
            stage_issue <= stage_pick && !stage_start;
            if (substep_phase == 5'd12 && mode_held == HANDOVER && stage_pending != '0) handover_late <= 1'b1;
        end
        stage_channel <= pick_channel;
        stage_enable  <= port_enable[pick_channel];
    end

    always_ff @(posedge solve_clk) begin
        stage_valid    <= solve_rst ? 4'd0 : {stage_valid[3:1], stage_issue};
        stage_slot[1]  <= stage_channel;
        stage_value[1] <= source_read;
        stage_before   <= value_now[stage_channel];
        for (int d = 2; d <= 4; d++) begin
            stage_slot[d]  <= stage_slot[d-1];
            stage_value[d] <= stage_value[d-1];
        end

        difference   <= 33'(signed'(stage_value[1])) - 33'(signed'(stage_before));
        partial_high <= (44'(difference) <<< 10) + (44'(difference) <<< 8);
        partial_low  <= (44'(difference) <<< 5) - 44'(difference);
        product_high <= 28'((partial_high + partial_low) >>> 16);
    end

    assign stage_increment = product_high;

    // ------------------------------------------------------------------ stores

    logic [33:0] advanced, handed;

    assign advanced = 34'(signed'(pass_estimate)) + 34'(signed'(pass_increment));
    assign handed   = 34'(signed'(stage_value[4])) + 34'({{6{stage_increment[27]}}, stage_increment} <<< 1);

    always_comb begin
        store           = pass_valid || stage_valid[4];
        store_channel   = pass_slot;
        store_estimate  = pass_restart ? pass_source : sat32(advanced);
        store_increment = pass_restart ? 28'd0 : pass_increment;
        store_value     = pass_source;
        store_value_too = pass_restart;
        store_first     = first_step;
        store_parity    = parity_step;
        store_counted   = 1'b1;
        // A staged value only counts in the sub-step that plans the hand-over. Until then it is
        // formed again in each sub-step, so V(m - 1) must stay in place.
        if (stage_valid[4]) begin
            store_channel   = stage_slot[4];
            store_estimate  = sat32(handed);
            store_increment = stage_increment;
            store_value     = stage_value[4];
            store_value_too = mode_now == HANDOVER;
            store_first     = 1'b0;
            store_counted   = mode_now == HANDOVER;
        end
    end

endmodule
