// Gate capture core

module gate_capture #(
    parameter int PINS = 52,
    parameter int ALIGN_PHASE = 22
) (
    input  logic                  gate_clk,
    input  logic                  gate_rst,
    input  logic [PINS-1:0]       gate_q0,
    input  logic [PINS-1:0]       gate_q1,
    input  logic [3:0]            deglitch,
    input  logic                  beacon,
    output logic                  record_valid,
    output logic [PINS-1:0][13:0] record_pins,
    output logic [PINS/2-1:0]     record_shoot,
    output logic [4:0]            gate_phase,
    output logic                  aligned
);

    localparam int PAIRS = PINS / 2;
    localparam int GROUPS = 13;
    localparam int GROUP_PINS = (PINS + GROUPS - 1) / GROUPS;
    localparam logic [5:0] NO_EDGE = 6'd60;
    localparam logic [4:0] DETECT_PHASE = 5'(ALIGN_PHASE - 1);

    typedef struct packed {
        logic [1:0] count;
        logic       overflow;
        logic       level;
        logic [5:0] first;
        logic [5:0] second;
    } pin_record_t;

    // Synchronize the IDDR samples
    logic [PINS-1:0] q0_first;
    logic [PINS-1:0] q1_first;
    logic [PINS-1:0] q1_held;
    logic [PINS-1:0] sample0;
    logic [PINS-1:0] sample1;
    logic            shift_next;

    // For an even D the stream is paired one sample later, so every window starts with a Q0 sample
    always_ff @(posedge gate_clk) begin
        q0_first <= gate_q0;
        q1_first <= gate_q1;
        q1_held  <= q1_first;
        sample0  <= shift_next ? q1_held : q0_first;
        sample1  <= shift_next ? q0_first : q1_first;
    end

    // Detect beacon edges
    logic       beacon_synced;
    logic       beacon_last;
    logic [1:0] beacon_guard;
    logic       beacon_edge;

    cdc_sync beacon_sync (
        .clk(gate_clk), .rst(gate_rst), .async_in(beacon), .sync_out(beacon_synced)
    );

    // Ignore the first beacon level after reset, because it is not an edge
    always_ff @(posedge gate_clk) begin
        if (gate_rst) begin
            beacon_guard <= '0;
            beacon_last  <= 1'b0;
        end else begin
            if (beacon_guard != 2'd3) beacon_guard <= beacon_guard + 2'd1;
            beacon_last <= beacon_synced;
        end
    end

    assign beacon_edge = (beacon_guard == 2'd3) && (beacon_synced != beacon_last);

    // Count gate sub-step phase
    logic [4:0] phase;
    logic [4:0] phase_next;
    logic [4:0] phase_step;
    logic       near_expected;
    logic       realign;
    logic       window_clean;

    assign near_expected = (phase == DETECT_PHASE) || (phase == DETECT_PHASE - 5'd1)
                        || (phase == DETECT_PHASE + 5'd1);
    assign realign       = beacon_edge && (!aligned || !near_expected);
    assign phase_step    = (phase == 5'd29) ? 5'd0 : phase + 5'd1;
    assign phase_next    = realign ? 5'(ALIGN_PHASE) : phase_step;

    always_ff @(posedge gate_clk) begin
        if (gate_rst) begin
            phase   <= '0;
            aligned <= 1'b0;
        end else begin
            phase   <= phase_next;
            aligned <= aligned || realign;
        end
    end

    assign gate_phase = phase;

    // Apply a new deglitch length at the start of a sub-step
    logic [3:0] length;
    logic [3:0] length_pending;
    logic [3:0] length_request;
    logic [3:0] length_following;
    logic [4:0] boundary_before;
    logic       pending_single;
    logic       length_one;
    logic       length_two;
    logic       length_three;
    logic [3:0] length_less;
    logic       at_boundary;
    logic [4:0] window_count;
    logic       drop_last;
    logic       restart;
    logic       restart_soon;
    logic [3:0] restart_length;
    logic       restart_one;
    logic [3:0] reload_length;
    logic       reload_one;

    assign length_request   = (deglitch == 4'd0) ? 4'd1 : deglitch;
    assign length_following = (phase == 5'd29) ? length_pending : length;
    assign restart_length   = length_pending + {3'b000, !length_pending[0]};
    assign restart_one      = length_pending == 4'd1;

    // Take the request at the end of phase 27, so that phases 28 and 29 prepare the change.
    // At a change the last sample of the sub-step is not examined (an odd D would take it as
    // the second sample of phase 29, so its remain_two and length_one are cleared), and every
    // pin counts its level run again from sample 0 with the new D. For an even D the first
    // sample of phase 0 is that last sample, so the restart allows one more. The restart only
    // blocks the count per pin and loads the restart values into the shared reload registers.
    always_ff @(posedge gate_clk) begin
        if (gate_rst) begin
            length_pending <= 4'd4;
            drop_last      <= 1'b0;
            restart_soon   <= 1'b0;
            restart        <= 1'b0;
            pending_single <= 1'b0;
            shift_next     <= 1'b1;
        end else begin
            if (phase_next == 5'd28)
                length_pending <= length_request;
            drop_last      <= phase_next == 5'd28 && length_request != length && length[0];
            restart_soon   <= phase_next == 5'd28 && length_request != length;
            restart        <= restart_soon && phase_next == 5'd29;
            pending_single <= length_pending == 4'd1;
            shift_next     <= (phase_step == 5'd29) ? !length_pending[0] : !length_following[0];
        end
    end

    // Register the window position, because it fans out to every pin.
    // Sample 0 of the window is the first of the D samples.
    logic       boundary_next;
    logic       realign_late;

    // The window never starts at ALIGN_PHASE, which lies beyond the last possible boundary (phase 7)
    assign boundary_next = !realign && ((phase == 5'd29) ? pending_single : (phase == boundary_before));

    always_ff @(posedge gate_clk) begin
        if (gate_rst) begin
            length          <= 4'd4;
            length_one      <= 1'b0;
            length_two      <= 1'b0;
            length_three    <= 1'b0;
            length_less     <= 4'd3;
            reload_length   <= 4'd4;
            reload_one      <= 1'b0;
            boundary_before <= 5'd1;
            at_boundary     <= 1'b0;
            window_count    <= '0;
        end else begin
            length          <= length_following;
            length_one      <= (length_following == 4'd1) && !drop_last;
            length_two      <= restart_soon ? restart_one    : (length_following <= 4'd2);
            length_three    <= restart_soon ? restart_one    : (length_following <= 4'd3);
            length_less     <= restart_soon ? restart_length : length_following - 4'd1;
            reload_length   <= restart_soon ? restart_length : length_following;
            reload_one      <= restart_soon ? restart_one    : (length_following == 4'd1);
            boundary_before <= {2'b00, length_following[3:1]} - 5'd1;
            at_boundary     <= boundary_next;
            window_count    <= at_boundary ? 5'd1 : (window_count == 5'd29) ? 5'd0 : window_count + 5'd1;
        end
    end

    // Delay the window position to the record stage, one copy per group of pins.
    // The copies carry keep so that synthesis does not merge them back into one net.
    logic [GROUPS-1:0]      boundary_late;
    logic [GROUPS-1:0][4:0] window_late;

    for (genvar c = 0; c < GROUPS; c++) begin : g_group
        (* keep *) always_ff @(posedge gate_clk) begin
            if (gate_rst) begin
                boundary_late[c] <= 1'b0;
                window_late[c]   <= '0;
            end else begin
                boundary_late[c] <= at_boundary;
                window_late[c]   <= at_boundary ? 5'd0 : window_count;
            end
        end
    end

    always_ff @(posedge gate_clk) begin
        if (gate_rst) realign_late <= 1'b0;
        else          realign_late <= realign;
    end

    // Deglitch and record every pin
    logic [PINS-1:0]         level_mid;
    logic [PINS-1:0]         level_end;
    logic [PINS-1:0]         level_mid_late;
    logic [PINS-1:0]         level_end_late;
    pin_record_t [PINS-1:0]  building;

    for (genvar g = 0; g < PINS; g++) begin : g_pin
        logic        level;
        logic [3:0]  remain;
        logic        remain_one;
        logic        remain_two;
        logic        differ0;
        logic        differ1;
        logic        edge0;
        logic        edge1;
        logic        count_two;
        logic        count_one;
        pin_record_t current;
        logic        boundary_pin;
        logic [4:0]  window_pin;

        assign boundary_pin = boundary_late[g / GROUP_PINS];
        assign window_pin   = window_late[g / GROUP_PINS];

        // Count samples of the opposite level until D are seen in a row.
        // The loop is written out for two samples, with the limit tests kept in
        // registers, so that it fits the gate_clk period.
        assign differ0      = sample0[g] ^ level;
        assign differ1      = sample1[g] ^ level;
        assign edge0        = differ0 && remain_one;
        assign edge1        = edge0 ? (!differ1 && length_one)
                            : differ0 ? (differ1 && remain_two)
                            : (differ1 && length_one);
        assign level_mid[g] = level ^ edge0;
        assign level_end[g] = level_mid[g] ^ edge1;
        assign count_two    = differ0 && !remain_one && differ1 && !remain_two && !restart;
        assign count_one    = !length_one && ((edge0 && !differ1) || (!differ0 && differ1));

        always_ff @(posedge gate_clk) begin
            if (gate_rst) begin
                level      <= 1'b0;
                remain     <= 4'd4;
                remain_one <= 1'b0;
            end else begin
                level <= level_end[g];
                if (count_two) begin
                    remain     <= remain - 4'd2;
                    remain_one <= (remain <= 4'd3);
                end else if (count_one) begin
                    remain     <= length_less;
                    remain_one <= length_two;
                end else begin
                    remain     <= reload_length;
                    remain_one <= reload_one;
                end
            end
        end

        // Clear remain_two through the reset, so the last-sample hold costs no logic per pin
        always_ff @(posedge gate_clk) begin
            if (gate_rst || drop_last) remain_two <= 1'b0;
            else if (count_two)        remain_two <= (remain <= 4'd4);
            else if (count_one)        remain_two <= length_three;
            else                       remain_two <= length_two;
        end

        // Register the edges, which splits the path from the deglitch loop to the record
        logic edge0_late;
        logic edge1_late;

        always_ff @(posedge gate_clk) begin
            edge0_late        <= edge0;
            edge1_late        <= edge1;
            level_mid_late[g] <= level_mid[g];
            level_end_late[g] <= level_end[g];
        end

        // Add this cycle's edges to the record, or to a fresh one at the boundary
        logic [1:0] base_count;
        logic [1:0] edges;
        logic [2:0] total;
        logic [5:0] base_first;
        logic [5:0] base_second;
        logic [5:0] index_first;

        assign base_count  = boundary_pin ? 2'd0 : current.count;
        assign base_first  = boundary_pin ? NO_EDGE : current.first;
        assign base_second = boundary_pin ? NO_EDGE : current.second;
        assign edges       = {1'b0, edge0_late} + {1'b0, edge1_late};
        assign total       = {1'b0, base_count} + {1'b0, edges};
        assign index_first = {window_pin, !edge0_late};
        assign building[g] = current;

        always_ff @(posedge gate_clk) begin
            if (gate_rst) begin
                current.count    <= 2'd0;
                current.overflow <= 1'b0;
                current.level    <= 1'b0;
                current.first    <= NO_EDGE;
                current.second   <= NO_EDGE;
            end else begin
                current.count    <= (total > 3'd3) ? 2'd3 : total[1:0];
                current.overflow <= (boundary_pin ? 1'b0 : current.overflow) || (total >= 3'd3);
                current.level    <= boundary_pin ? level_mid_late[g] : current.level;
                current.first    <= (base_count == 2'd0 && edges != 2'd0) ? index_first : base_first;
                if (base_count == 2'd0 && edges == 2'd2) current.second <= {window_pin, 1'b1};
                else if (base_count == 2'd1 && edges != 2'd0) current.second <= index_first;
                else current.second <= base_second;
            end
        end
    end

    // Flag shoot-through per leg pair
    logic [PAIRS-1:0] shoot_mid;
    logic [PAIRS-1:0] shoot_end;
    logic [PAIRS-1:0] shoot_current;

    for (genvar k = 0; k < PAIRS; k++) begin : g_pair
        assign shoot_mid[k] = level_mid_late[2*k] & level_mid_late[2*k+1];
        assign shoot_end[k] = level_end_late[2*k] & level_end_late[2*k+1];
    end

    always_ff @(posedge gate_clk) begin
        if (gate_rst)           shoot_current <= '0;
        else if (boundary_late[0]) shoot_current <= shoot_mid | shoot_end;
        else                  shoot_current <= shoot_current | shoot_mid | shoot_end;
    end

    // Close the record, unless an alignment cut its window
    always_ff @(posedge gate_clk) begin
        if (gate_rst) begin
            window_clean <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            record_valid <= boundary_late[0] && window_clean;
            if (realign || realign_late) window_clean <= 1'b0;
            else if (boundary_late[0])   window_clean <= aligned;
        end
    end

    always_ff @(posedge gate_clk) begin
        if (boundary_late[0] && window_clean) record_shoot <= shoot_current;
    end

    for (genvar g = 0; g < PINS; g++) begin : g_record
        always_ff @(posedge gate_clk) begin
            if (boundary_late[g / GROUP_PINS] && window_clean) record_pins[g] <= building[g][13:0];
        end
    end

endmodule
