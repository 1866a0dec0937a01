// Scope probe selection

module scope_select (
    input  logic                  clk,
    input  logic                  rst,
    input  logic [4:0]            substep_phase,

    input  logic                  step_valid,
    input  logic [31:0]           step_index,
    input  logic                  step_restart,
    input  logic [5:0]            slow_offset,

    input  logic [3:0]            export_valid,
    input  logic [3:0][1:0]       export_beat,
    input  logic [3:0][3:0][31:0] export_word,

    input  logic                  node_valid,
    input  logic [5:0]            node_index,
    input  logic [31:0]           node_value,
    input  logic [31:0]           node_step,

    input  logic [15:0][31:0]     ext_value,
    input  logic [51:0][13:0]     gate_record,
    input  logic [17:0]           fault_status,

    output logic [3:0]            probe_pair,
    input  logic [1:0][7:0]       probe_source,
    input  logic [1:0][4:0]       probe_shift,
    input  logic [5:0]            trigger_pin,
    input  logic [17:0]           fault_mask,

    output logic                  set_start,
    output logic [31:0]           set_step,
    output logic                  set_gate_level,
    output logic                  set_gate_rise,
    output logic                  set_gate_fall,
    output logic                  set_fault,
    output logic                  word_valid,
    output logic [3:0]            word_index,
    output logic [31:0]           word_data,
    output logic                  node_late
);

    localparam logic [4:0] SNAPSHOT_PHASE = 5'd17;
    localparam logic [4:0] PASS_PHASE     = 5'd2;

    typedef enum logic [2:0] {
        KIND_ZERO, KIND_ENGINE, KIND_EXTERNAL, KIND_DUTY, KIND_NODE, KIND_GATE
    } kind_t;

    // Decide at the end of each sub-step whether it forms a sample set. A sub-step with a step
    // forms one when its step index is even, an idle one when the previous sub-step formed none.
    logic snapshot;
    logic set_before;
    logic take_stream;
    logic [1:0] pass_due;
    logic [31:0] slow_count;
    logic [31:0] node_wanted;

    assign snapshot = (substep_phase == SNAPSHOT_PHASE) && !set_before && (!step_valid || !step_index[0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            set_before  <= 1'b0;
            take_stream <= 1'b0;
            pass_due    <= '0;
            slow_count  <= '0;
        end else if (substep_phase == SNAPSHOT_PHASE) begin
            set_before  <= snapshot;
            take_stream <= snapshot && step_valid;
            pass_due    <= {pass_due[0], snapshot};
            if (step_valid)
                slow_count <= step_restart ? 32'd0 : (slow_offset == 6'd0) ? slow_count + 32'd1 : slow_count;
        end
    end

    // Count the slow step of this step, the node values shown are those of the one before
    logic [31:0] slow_now;
    assign slow_now = !step_valid ? slow_count : step_restart ? 32'd0
                    : (slow_offset == 6'd0) ? slow_count + 32'd1 : slow_count;

    // Capture engine streams of the steps that form a set
    logic [3:0][15:0][31:0] engine_state;
    logic [3:0]             stream_open;

    always_ff @(posedge clk) begin
        if (rst) stream_open <= '0;
        else
            for (int e = 0; e < 4; e++)
                if (export_valid[e] && export_beat[e] == 2'd0) stream_open[e] <= take_stream;
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++)
            for (int b = 0; b < 4; b++)
                if (export_valid[e] && export_beat[e] == 2'(b) && (b == 0 ? take_stream : stream_open[e]))
                    for (int j = 0; j < 4; j++)
                        engine_state[e][4 * b + j] <= export_word[e][j];
    end

    // Keep two node images, one per slow-step parity, each with the step it holds. Each lane
    // reads its own copy, so both copies take the same writes.
    (* ram_style = "block" *) logic [31:0] node_image_0 [128];
    (* ram_style = "block" *) logic [31:0] node_image_1 [128];
    logic [1:0]       node_complete;
    logic [1:0][31:0] node_tag;

    always_ff @(posedge clk) begin
        if (node_valid) begin
            node_image_0[{node_step[0], node_index}] <= node_value;
            node_image_1[{node_step[0], node_index}] <= node_value;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            node_complete <= '0;
            node_tag      <= '0;
        end else if (node_valid) begin
            if (node_index == 6'd0)  node_complete[node_step[0]] <= 1'b0;
            if (node_index == 6'd63) begin
                node_complete[node_step[0]] <= 1'b1;
                node_tag[node_step[0]]      <= node_step;
            end
        end
    end

    // Follow edges of the trigger pin in every record
    logic        pin_level;
    logic [5:0]  pin_first;
    logic [5:0]  pin_second;
    logic        pin_overflow;
    logic        pin_end_before;
    logic        rise_seen;
    logic        fall_seen;
    logic        rise_now;
    logic        fall_now;
    logic        edge_early;
    logic        edge_late;

    always_comb begin
        logic [13:0] record;
        record       = gate_record[trigger_pin < 6'd52 ? trigger_pin : 6'd0];
        pin_overflow = record[13];
        pin_level    = record[12];
        pin_first    = record[11:6];
        pin_second   = record[5:0];
        edge_early   = pin_first != 6'd0 && pin_first < 6'd60;
        edge_late    = pin_second != 6'd0 && pin_second < 6'd60;
        rise_now     = pin_overflow || (pin_level && !pin_end_before)
                    || (edge_early && edge_late) || ((edge_early || edge_late) && !pin_level);
        fall_now     = pin_overflow || (!pin_level && pin_end_before)
                    || (edge_early && edge_late) || ((edge_early || edge_late) && pin_level);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pin_end_before <= 1'b0;
            rise_seen      <= 1'b0;
            fall_seen      <= 1'b0;
        end else if (substep_phase == SNAPSHOT_PHASE) begin
            pin_end_before <= pin_level ^ edge_early ^ edge_late;
            rise_seen      <= !snapshot && (rise_seen || rise_now);
            fall_seen      <= !snapshot && (fall_seen || fall_now);
        end
    end

    // Take the other sources of the set
    logic [15:0][31:0] ext_held;
    logic [51:0]       level_held;
    logic [25:0][11:0] edges_held;

    always_ff @(posedge clk) begin
        if (snapshot) begin
            ext_held <= ext_value;
            for (int g = 0; g < 52; g++) level_held[g] <= gate_record[g][12];
            for (int j = 0; j < 26; j++) edges_held[j] <= gate_record[2 * j][11:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            set_step       <= '0;
            set_gate_level <= 1'b0;
            set_gate_rise  <= 1'b0;
            set_gate_fall  <= 1'b0;
            set_fault      <= 1'b0;
            node_wanted    <= '0;
        end else if (snapshot) begin
            set_step       <= step_index;
            set_gate_level <= pin_level;
            set_gate_rise  <= rise_seen || rise_now;
            set_gate_fall  <= fall_seen || fall_now;
            set_fault      <= |(fault_status & fault_mask);
            node_wanted    <= (slow_now == 32'd0) ? 32'd0 : slow_now - 32'd1;
        end
    end

    // Run the pass two sub-steps after the snapshot, when the last stream beat has arrived
    logic       passing;
    logic [3:0] pass_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            passing    <= 1'b0;
            pass_count <= '0;
        end else if (set_start) begin
            passing    <= 1'b1;
            pass_count <= 4'd1;
        end else if (passing) begin
            pass_count <= pass_count + 4'd1;
            if (pass_count == 4'd15) passing <= 1'b0;
        end
    end

    assign set_start  = substep_phase == PASS_PHASE && pass_due[1];
    assign probe_pair = set_start ? 4'd0 : pass_count;

    // Map a duty source to the upper pin of its leg, 0x3F when the leg has no pins
    function automatic logic [5:0] duty_pin(input logic [7:0] source);
        logic [4:0] index;
        index = 5'(source - 8'd80);
        case (index)
            5'd6:    return 6'd48;
            5'd13:   return 6'd50;
            5'd20,
            5'd27:   return 6'h3F;
            default: return (index < 5'd7)  ? 6'(2 * index)
                          : (index < 5'd14) ? 6'(2 * index - 2)
                          : (index < 5'd21) ? 6'(2 * index - 4)
                          :                   6'(2 * index - 6);
        endcase
    endfunction

    // Count samples with the gate on, the level toggling at both listed edges
    function automatic logic [5:0] on_count(input logic level, input logic [11:0] edges);
        logic [6:0] first, second, low, high;
        first  = (edges[11:6] == 6'd0 || edges[11:6] >= 6'd60) ? 7'd60 : 7'(edges[11:6]);
        second = (edges[5:0] == 6'd0 || edges[5:0] >= 6'd60) ? 7'd60 : 7'(edges[5:0]);
        low    = (first < second) ? first : second;
        high   = (first < second) ? second : first;
        return level ? 6'(7'd60 + low - high) : 6'(high - low);
    endfunction

    // Stage A: decode the source and read the held values
    logic              lane_active_a;
    logic [1:0][2:0]   kind_a;
    logic [1:0][5:0]   engine_pick_a;
    logic [1:0][31:0]  value_a;
    logic [1:0][4:0]   shift_a;
    logic [1:0]        node_ok_a;
    logic [1:0][31:0]  node_read_b;
    logic [3:0]        pair_a;
    logic              reading;

    assign reading = set_start || passing;

    always_ff @(posedge clk) begin
        lane_active_a <= !rst && reading;
        pair_a        <= probe_pair;
        for (int lane = 0; lane < 2; lane++) begin
            logic [7:0] source;
            logic [5:0] pin;
            source = probe_source[lane];
            pin    = duty_pin(source);
            shift_a[lane]       <= probe_shift[lane];
            engine_pick_a[lane] <= source[5:0];
            node_ok_a[lane]     <= node_complete[node_wanted[0]] && node_tag[node_wanted[0]] == node_wanted;
            value_a[lane]       <= '0;
            if (source < 8'd64) begin
                kind_a[lane] <= KIND_ENGINE;
            end else if (source < 8'd80) begin
                kind_a[lane]  <= KIND_EXTERNAL;
                value_a[lane] <= ext_held[source[3:0]];
            end else if (source < 8'd108) begin
                kind_a[lane] <= KIND_DUTY;
                if (pin != 6'h3F)
                    value_a[lane] <= {10'd0, on_count(level_held[pin], edges_held[pin[5:1]]), 16'd0};
            end else if (source >= 8'd128 && source < 8'd192) begin
                kind_a[lane] <= KIND_NODE;
            end else if (source >= 8'd192 && source < 8'd244) begin
                kind_a[lane]  <= KIND_GATE;
                value_a[lane] <= {15'd0, level_held[6'(source - 8'd192)], 16'd0};
            end else begin
                kind_a[lane] <= KIND_ZERO;
            end
        end
    end

    // Read the node image of the wanted slow step, registered like a block RAM
    always_ff @(posedge clk) begin
        node_read_b[0] <= node_image_0[{node_wanted[0], probe_source[0][5:0]}];
        node_read_b[1] <= node_image_1[{node_wanted[0], probe_source[1][5:0]}];
    end

    // Stage B: engine states, one cycle after the held values
    logic              lane_active_b;
    logic [3:0]        pair_b;
    logic [1:0][31:0]  value_b;
    logic [1:0][4:0]   shift_b;
    logic              late_b;

    always_ff @(posedge clk) begin
        lane_active_b <= !rst && lane_active_a;
        pair_b        <= pair_a;
        shift_b       <= shift_a;
        late_b        <= 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
            case (kind_a[lane])
                KIND_ENGINE: value_b[lane] <= engine_state[engine_pick_a[lane][5:4]][engine_pick_a[lane][3:0]];
                KIND_NODE:   value_b[lane] <= node_ok_a[lane] ? node_read_b[lane] : 32'd0;
                default:     value_b[lane] <= value_a[lane];
            endcase
            if (lane_active_a && kind_a[lane] == KIND_NODE && !node_ok_a[lane]) late_b <= 1'b1;
        end
    end

    // Stage C: take bits 31-s .. 16-s, saturating when the dropped bits are not a sign extension
    function automatic logic [15:0] scale(input logic [31:0] value, input logic [4:0] shift);
        logic signed [31:0] moved;
        logic [4:0]         amount;
        amount = (shift > 5'd16) ? 5'd0 : 5'd16 - shift;
        moved  = $signed(value) >>> amount;
        if (moved > 32'sd32767)       return 16'h7FFF;
        else if (moved < -32'sd32768) return 16'h8000;
        else                          return moved[15:0];
    endfunction

    always_ff @(posedge clk) begin
        word_valid <= !rst && lane_active_b;
        word_index <= pair_b;
        word_data  <= {scale(value_b[1], shift_b[1]), scale(value_b[0], shift_b[0])};
        node_late  <= !rst && late_b;
    end

endmodule
