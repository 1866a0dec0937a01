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
    input  logic [3:0][6:0][5:0]  export_duty,

    input  logic                  node_valid,
    input  logic [5:0]            node_index,
    input  logic [31:0]           node_value,
    input  logic [31:0]           node_step,

    input  logic [15:0][31:0]     ext_value,
    input  logic [51:0][13:0]     gate_record,
    input  logic [17:0]           fault_status,

    output logic [4:0]            probe_number,
    output logic                  probe_read,
    input  logic [7:0]            probe_source,
    input  logic [4:0]            probe_shift,
    input  logic [5:0]            trigger_pin,
    input  logic [17:0]           fault_mask,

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
    localparam logic [4:0] PASS_PHASE     = 5'd0;
    localparam logic [5:0] NODE_OFFSET    = 6'd24;

    typedef enum logic [2:0] {
        KIND_ZERO, KIND_ENGINE, KIND_EXTERNAL, KIND_DUTY, KIND_NODE, KIND_GATE
    } kind_t;

    // Decide at the end of each sub-step whether it forms a sample set. A sub-step with a step
    // forms one when its step index is even, an idle one when the previous sub-step formed none.
    logic snapshot;
    logic set_before;
    logic take_stream;
    logic [2:0] pass_due;
    logic       pass_parity;
    logic       pass_state_parity;
    logic [15:0] slow_count;
    logic [15:0] slow_before;
    logic        slow_wrap;
    logic [15:0] node_wanted;

    assign snapshot = (substep_phase == SNAPSHOT_PHASE) && !set_before && (!step_valid || !step_index[0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            set_before  <= 1'b0;
            take_stream <= 1'b0;
            pass_due    <= '0;
        end else if (substep_phase == SNAPSHOT_PHASE) begin
            set_before  <= snapshot;
            take_stream <= snapshot && step_valid;
            pass_due    <= {pass_due[1:0], snapshot};
        end
    end

    // Clear the counts through the reset input, so that their loads need no LUT
    logic slow_restart;
    logic slow_next;

    assign slow_restart = substep_phase == SNAPSHOT_PHASE && step_valid && step_restart;
    assign slow_next    = substep_phase == SNAPSHOT_PHASE && step_valid && slow_offset == 6'd0;

    always_ff @(posedge clk) begin
        if (rst || slow_restart)
            slow_count <= '0;
        else if (slow_next)
            slow_count <= slow_count + 16'd1;
        if (rst || slow_restart || (slow_next && slow_wrap))
            slow_before <= '0;
        else if (slow_next)
            slow_before <= slow_count;
    end

    // Count the slow step of this step. From offset 24 on a set shows its node values, before
    // that those of the slow step before. slow_before follows slow_count less one, stopping at 0,
    // so that the choice needs no subtraction.
    logic [15:0] slow_wanted;

    assign slow_wrap   = slow_count == 16'hFFFF;
    assign slow_wanted = (step_valid && step_restart) ? 16'd0
                       : (step_valid && slow_offset == 6'd0) ? (slow_wrap ? 16'd0 : slow_count)
                       : (slow_offset >= NODE_OFFSET) ? slow_count : slow_before;

    // Count the RAM halves, so that a pass reads one set while the next one is written. The
    // channel RAM turns to the other half with every set, the engine RAMs only with a set that
    // has a step, so a set without a step reads the states of the last set with one.
    logic       set_parity;
    logic       stream_parity;
    logic       state_parity;
    logic [3:0] stream_open;

    always_ff @(posedge clk) begin
        if (rst) begin
            set_parity    <= 1'b0;
            stream_parity <= 1'b0;
            state_parity  <= 1'b0;
        end else if (snapshot) begin
            set_parity    <= !set_parity;
            stream_parity <= set_parity;
            if (step_valid) state_parity <= !state_parity;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) stream_open <= '0;
        else
            for (int e = 0; e < 4; e++)
                if (export_valid[e] && export_beat[e] == 2'd0) stream_open[e] <= take_stream;
    end

    // Keep each engine's leg duties of the step with its stream
    logic [3:0][6:0][5:0] duty_held;

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++)
            if (export_valid[e] && export_beat[e] == 2'd0 && take_stream)
                duty_held[e] <= export_duty[e];
    end

    // Pass stage D, as the RAM reads use it
    logic              active_d;
    logic              engine_kind_d;
    logic              held_kind_d;
    logic [5:0]        index_d;
    logic [4:0]        bank_address;

    assign bank_address = {pass_state_parity, index_d[3:0]};

    // Delay lane j of each engine by 4j cycles, so the four lanes of a stream reach the engine's
    // block RAM one word per cycle, in 16 cycles from beat 0
    logic [3:0]        stream_take;
    logic [3:0][31:0]  engine_read;

    for (genvar e = 0; e < 4; e++) begin : g_engine
        logic [12:0]      line_valid;
        logic [11:0]      line_idle;
        logic [12:0][2:0] line_slot;
        logic [3:0][31:0] tap;
        logic             write_enable;
        logic [4:0]       write_address;

        assign stream_take[e] = export_valid[e] && (export_beat[e] == 2'd0 ? take_stream : stream_open[e]);

        always_ff @(posedge clk) begin
            line_valid <= {line_valid[11:0], !rst && stream_take[e]};
            line_idle  <= {line_idle[10:0], rst || !stream_take[e]};
            line_slot  <= {line_slot[11:0], state_parity, export_beat[e]};
        end

        always_ff @(posedge clk) begin
            tap[0] <= stream_take[e] ? export_word[e][0] : 32'd0;
        end

        for (genvar j = 1; j < 4; j++) begin : g_lane
            logic [4*j-1:0][31:0] line;

            always_ff @(posedge clk) begin
                line[0] <= export_word[e][j];
                for (int k = 1; k < 4 * j; k++) line[k] <= line[k-1];
                tap[j] <= line_idle[4*j-1] ? 32'd0 : line[4*j-1];
            end
        end

        // Address each word by slot {parity, beat} and lane, which is {parity, state index}
        always_comb begin
            write_enable  = 1'b1;
            if (line_valid[0])       write_address = {line_slot[0], 2'd0};
            else if (line_valid[4])  write_address = {line_slot[4], 2'd1};
            else if (line_valid[8])  write_address = {line_slot[8], 2'd2};
            else begin
                write_address = {line_slot[12], 2'd3};
                write_enable  = line_valid[12];
            end
        end

        // Reads and writes of a bank never meet, because the stream that reuses a parity half
        // starts after the pass on it has ended
        (* ram_style = "block", no_rw_check *) logic [31:0] bank [32];

        always_ff @(posedge clk) begin
            if (write_enable) bank[write_address] <= tap[0] | tap[1] | tap[2] | tap[3];
        end

        always_ff @(posedge clk) begin
            engine_read[e] <= (engine_kind_d && index_d[5:4] == 2'(e)) ? bank[bank_address] : 32'd0;
        end

`ifndef SYNTHESIS
`ifndef FOURSTATE
        // Stop the simulation when a pass reads a half that is being written
        always_ff @(posedge clk) begin
            if (!rst && active_d && engine_kind_d && index_d[5:4] == 2'(e) && write_enable
                && write_address[4] == bank_address[4])
                $fatal(1, "scope_select: engine %0d RAM half read while written", e);
        end
`endif
`endif
    end

    // Keep two node images, one per slow-step parity, each with the step it holds
    (* ram_style = "block" *) logic [31:0] node_image [128];
    logic [1:0]       node_complete;
    logic [1:0][15:0] node_tag;
    logic [15:0]      unused_node_step_high;

    assign unused_node_step_high = node_step[31:16];

    always_ff @(posedge clk) begin
        if (node_valid) node_image[{node_step[0], node_index}] <= node_value;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            node_complete <= '0;
            node_tag      <= '0;
        end else if (node_valid) begin
            if (node_index == 6'd0)  node_complete[node_step[0]] <= 1'b0;
            if (node_index == 6'd63) begin
                node_complete[node_step[0]] <= 1'b1;
                node_tag[node_step[0]]      <= node_step[15:0];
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

    // Select the pin by clearing the other pins' records in their registers. The clear is held
    // active high (pin_other), because synthesis puts an inverter LUT on an active-low reset.
    // The record holds from phase 0, so the OR read at phase 17 is still the sub-step's own.
    logic [51:0]       pin_other;
    logic [51:0][13:0] pin_record;
    logic [13:0]       record;
    logic [7:0]        group_other;
    logic [7:0]        member_other;

    // Decode the pin as group and member of eight, and let the member term set the register, so
    // that each pin's flag takes no LUT of its own
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            group_other[i]  = trigger_pin[5:3] != 3'(i);
            member_other[i] = trigger_pin[2:0] != 3'(i);
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 52; g++) begin
            pin_other[g]  <= member_other[g % 8] ? 1'b1 : group_other[g / 8];
            pin_record[g] <= pin_other[g] ? 14'd0 : gate_record[g];
        end
    end

    always_ff @(posedge clk) begin
        logic [13:0] chosen;
        chosen = '0;
        for (int g = 0; g < 52; g++) chosen = chosen | pin_record[g];
        record <= chosen;
    end

    always_comb begin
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

    // Take the other sources of the set, and copy them once more for the pass, which starts
    // after the next snapshot has been taken
    logic [15:0][31:0] ext_held;
    logic [51:0]       level_held;
    logic [51:0]       level_pass;
    logic              copy;
    logic [15:0]       node_pass;
    logic [31:0]       step_held;
    logic              gate_level_held;
    logic              gate_rise_held;
    logic              gate_fall_held;
    logic              fault_held;

    // Copy in the cycle of the next snapshot, which still sees the held values of this set
    assign copy = substep_phase == SNAPSHOT_PHASE && pass_due[1];

    logic [51:0]       level_now;

    for (genvar g = 0; g < 52; g++) begin : g_level
        assign level_now[g] = gate_record[g][12];
    end

    always_ff @(posedge clk) begin
        if (snapshot) begin
            ext_held   <= ext_value;
            level_held <= level_now;
        end
        if (copy) begin
            level_pass        <= level_held;
            pass_parity       <= !set_parity;
            pass_state_parity <= state_parity;
            node_pass         <= node_wanted;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            step_held       <= '0;
            gate_level_held <= 1'b0;
            gate_rise_held  <= 1'b0;
            gate_fall_held  <= 1'b0;
            fault_held      <= 1'b0;
            node_wanted     <= '0;
        end else if (snapshot) begin
            step_held       <= step_index;
            gate_level_held <= pin_level;
            gate_rise_held  <= rise_seen || rise_now;
            gate_fall_held  <= fall_seen || fall_now;
            fault_held      <= |(fault_status & fault_mask);
            node_wanted     <= slow_wanted;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            set_step       <= '0;
            set_gate_level <= 1'b0;
            set_gate_rise  <= 1'b0;
            set_gate_fall  <= 1'b0;
            set_fault      <= 1'b0;
        end else if (copy) begin
            set_step       <= step_held;
            set_gate_level <= gate_level_held;
            set_gate_rise  <= gate_rise_held;
            set_gate_fall  <= gate_fall_held;
            set_fault      <= fault_held;
        end
    end

    // Write the external channels and the leg duties of the last set with a step into the half of
    // the channel RAM. The channels go in cycles 1 to 16 after the snapshot, the duties, two legs
    // a word, in cycles 19 to 32, after beat 0 has been taken in phase 17 at the latest.
    logic [31:0]       fill_gap;
    logic [5:0]        fill_count;
    logic [15:0][31:0] ext_word;
    logic [13:0][11:0] duty_word;
    logic [27:0][5:0]  duty_leg;
    logic              held_write;
    logic [4:0]        held_index;
    logic [31:0]       held_data;

    assign duty_leg = duty_held;

    always_ff @(posedge clk) begin
        fill_gap <= {fill_gap[30:0], !snapshot};
        if (rst)
            fill_count <= 6'd33;
        else if (snapshot)
            fill_count <= '0;
        else if (fill_count != 6'd33)
            fill_count <= fill_count + 6'd1;
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 16; p++)
            ext_word[p] <= fill_gap[p] ? 32'd0 : ext_held[p];
        for (int w = 0; w < 14; w++)
            duty_word[w] <= fill_gap[18 + w] ? 12'd0 : {duty_leg[2*w+1], duty_leg[2*w]};
    end

    always_comb begin
        held_data = '0;
        for (int p = 0; p < 16; p++) held_data = held_data | ext_word[p];
        for (int w = 0; w < 14; w++) held_data[27:16] = held_data[27:16] | duty_word[w];
    end

    always_ff @(posedge clk) begin
        if (snapshot) held_index <= '0;
        else if (held_write) held_index <= held_index + 5'd1;
    end

    assign held_write = (fill_count >= 6'd1 && fill_count <= 6'd16)
                     || (fill_count >= 6'd19 && fill_count <= 6'd32);

    // Reads and writes never meet, for the same reason as in the engine RAMs
    (* ram_style = "block", no_rw_check *) logic [31:0] held_ram [64];

    logic [5:0] held_address;

    assign held_address = {stream_parity, held_index};

    always_ff @(posedge clk) begin
        if (held_write) held_ram[held_address] <= held_data;
    end

`ifndef SYNTHESIS
`ifndef FOURSTATE
    always_ff @(posedge clk) begin
        if (!rst && active_d && held_kind_d && held_write && held_address[5] == pass_parity)
            $fatal(1, "scope_select: channel RAM half read while written");
    end
`endif
`endif

    // Run the pass three sub-steps after the snapshot, when the delayed lanes are in the RAMs
    logic       set_start;
    logic       passing;
    logic [4:0] pass_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            passing    <= 1'b0;
            pass_count <= '0;
        end else if (set_start) begin
            passing    <= 1'b1;
            pass_count <= 5'd1;
        end else if (passing) begin
            pass_count <= pass_count + 5'd1;
            if (pass_count == 5'd31) passing <= 1'b0;
        end
    end

    assign set_start    = substep_phase == PASS_PHASE && pass_due[2];
    assign probe_number = set_start ? 5'd0 : pass_count;

    // Stage P: read the probe's configuration, registered in the table's block RAM
    logic       active_p;
    logic [4:0] number_p;
    logic       reading;

    assign reading    = set_start || passing;
    assign probe_read = reading;

    always_ff @(posedge clk) begin
        active_p <= !rst && reading;
        number_p <= probe_number;
    end

    // Stage Q: take the table word into the fabric before it is decoded, because the block
    // RAM's clock-to-output time leaves too little of the cycle for the decode
    logic       active_q;
    logic [4:0] number_q;
    logic [7:0] source_q;
    logic [4:0] shift_q;

    always_ff @(posedge clk) begin
        active_q <= !rst && active_p;
        number_q <= number_p;
        source_q <= probe_source;
        shift_q  <= probe_shift;
    end

    // Stage D: decode the source
    logic [4:0] number_d;
    logic [4:0] shift_d;
    kind_t      kind_d;
    logic [5:0] pin_d;
    logic [4:0] slot_d;

    always_ff @(posedge clk) begin
        active_d      <= !rst && active_q;
        number_d      <= number_q;
        shift_d       <= (shift_q > 5'd16) ? 5'd16 : shift_q;
        index_d       <= source_q[5:0];
        engine_kind_d <= source_q < 8'd64;
        held_kind_d   <= source_q >= 8'd64 && source_q < 8'd108;
        pin_d         <= 6'(source_q - 8'd192);
        slot_d        <= 5'(source_q - 8'd80);
        if (source_q < 8'd64)                              kind_d <= KIND_ENGINE;
        else if (source_q < 8'd80)                         kind_d <= KIND_EXTERNAL;
        else if (source_q < 8'd108)                        kind_d <= KIND_DUTY;
        else if (source_q >= 8'd128 && source_q < 8'd192) kind_d <= KIND_NODE;
        else if (source_q >= 8'd192 && source_q < 8'd244) kind_d <= KIND_GATE;
        else                                               kind_d <= KIND_ZERO;
    end

    // Stage A: read the held values
    logic        active_a;
    kind_t       kind_a;
    logic [31:0] value_a;
    logic [4:0]  shift_a;
    logic        node_ok_a;
    logic [31:0] node_read;
    logic [4:0]  number_a;
    logic        pin_level_read;
    logic        duty_a;
    logic        second_a;
    logic [31:0] held_read;
    logic [31:0] held_value;

    assign pin_level_read = level_pass[pin_d < 6'd52 ? pin_d : 6'd0];

    always_ff @(posedge clk) begin
        active_a  <= !rst && active_d;
        number_a  <= number_d;
        shift_a   <= shift_d;
        kind_a    <= kind_d;
        node_ok_a <= node_complete[node_pass[0]] && node_tag[node_pass[0]] == node_pass;
        duty_a    <= kind_d == KIND_DUTY;
        second_a  <= slot_d[0];
        value_a   <= {15'd0, kind_d == KIND_GATE && pin_level_read, 16'd0};
    end

    // Read a channel, or the word with the wanted leg
    logic [5:0] held_read_address;

    assign held_read_address = (kind_d == KIND_DUTY) ? {pass_parity, 1'b1, slot_d[4:1]}
                                                     : {pass_parity, 1'b0, index_d[3:0]};

    always_ff @(posedge clk) begin
        held_read <= held_kind_d ? held_ram[held_read_address] : 32'd0;
    end

    // Read the node image of the wanted slow step
    always_ff @(posedge clk) begin
        node_read <= node_image[{node_pass[0], index_d}];
    end

    // Move the second leg of a duty word into place
    always_comb begin
        held_value = held_read;
        if (duty_a) begin
            held_value[27:22] = 6'd0;
            if (second_a) held_value[21:16] = held_read[27:22];
        end
    end

    // Stage B: take the block RAM outputs into the fabric before they are combined
    logic             active_b;
    logic [4:0]       number_b;
    logic [4:0]       shift_b;
    logic [3:0][31:0] engine_b;
    logic [31:0]      held_b;
    logic [31:0]      other_b;

    always_ff @(posedge clk) begin
        active_b  <= !rst && active_a;
        number_b  <= number_a;
        shift_b   <= shift_a;
        node_late <= !rst && active_a && kind_a == KIND_NODE && !node_ok_a;
        engine_b  <= engine_read;
        held_b    <= held_value;
        other_b   <= (kind_a == KIND_NODE && node_ok_a) ? node_read : value_a;
    end

    // Stage E: choose the value, and shift it by whole nibbles for stage C
    logic        active_e;
    logic [4:0]  number_e;
    logic        whole_e;
    logic [1:0]  shift_e;
    logic [31:0] value_chosen;
    logic [31:0] value_e;
    logic [31:0] nibbles_e;
    logic [14:0] reach_e;

    assign value_chosen = engine_b[0] | engine_b[1] | engine_b[2] | engine_b[3] | held_b | other_b;

    always_ff @(posedge clk) begin
        active_e  <= !rst && active_b;
        number_e  <= number_b;
        whole_e   <= shift_b[4];
        shift_e   <= shift_b[1:0];
        value_e   <= value_chosen;
        nibbles_e <= value_chosen << {shift_b[3:2], 2'b00};
        reach_e   <= ~(15'h7FFF << shift_b[3:0]);
    end

    // Stage C: take bits 31-s .. 16-s, saturating when the dropped bits are not a sign extension.
    // The shift was limited to 16 in stage D, whole_e marks a shift of 16, and reach_e[k-1]
    // marks k <= s for k up to 15.
    logic [15:0] moved;
    logic [15:0] unused_moved_low;
    logic [15:0] window;
    logic        fits;

    assign {moved, unused_moved_low} = nibbles_e << shift_e;
    assign window = whole_e ? value_e[15:0] : moved;

    always_comb begin
        fits = !(whole_e && value_e[15] != value_e[31]);
        for (int k = 1; k < 16; k++)
            if ((whole_e || reach_e[k - 1]) && value_e[31 - k] != value_e[31]) fits = 1'b0;
    end

    logic [15:0] probe_value;
    logic [15:0] even_value;

    assign probe_value = fits ? window : (value_e[31] ? 16'h8000 : 16'h7FFF);

    always_ff @(posedge clk) begin
        if (active_e && !number_e[0]) even_value <= probe_value;
        word_valid <= !rst && active_e && number_e[0];
        word_index <= number_e[4:1];
        word_data  <= {probe_value, even_value};
    end

endmodule
