// Scope registers, trigger and record control

module scope_control (
    input  logic              clk,
    input  logic              rst,
    input  logic              mem_lost,

    input  logic              bus_req,
    input  logic              bus_we,
    input  logic [19:0]       bus_addr,
    input  logic [31:0]       bus_wdata,
    output logic              bus_ack,
    output logic [31:0]       bus_rdata,

    input  logic [4:0]        probe_number,
    input  logic              probe_read,
    output logic [7:0]        probe_source,
    output logic [4:0]        probe_shift,
    output logic [5:0]        trigger_pin,
    output logic [17:0]       fault_mask,

    input  logic [31:0]       set_step,
    input  logic              set_gate_level,
    input  logic              set_gate_rise,
    input  logic              set_gate_fall,
    input  logic              set_fault,
    input  logic              word_valid,
    input  logic [3:0]        word_index,
    input  logic [31:0]       word_data,
    input  logic              node_late,

    output logic              fifo_write,
    output logic [35:0]       fifo_data,
    input  logic [11:0]       fifo_used,
    input  logic [11:0]       fifo_pointer,

    output logic              end_valid,
    output logic [27:0]       end_data,
    input  logic              end_sent,
    output logic              release_valid,
    output logic [15:0]       release_data,
    input  logic              release_sent,

    input  logic [91:0]       mirror
);

    localparam int SETS_BITS = 21;

    localparam logic [19:0] COMMAND   = 20'h00020;
    localparam logic [19:0] STATUS    = 20'h00021;
    localparam logic [19:0] NUMBER    = 20'h00022;
    localparam logic [19:0] DEPTH     = 20'h00023;
    localparam logic [19:0] LENGTH    = 20'h00024;
    localparam logic [19:0] SELECT    = 20'h00025;
    localparam logic [19:0] THRESHOLD = 20'h00026;
    localparam logic [19:0] MASK      = 20'h00027;
    localparam logic [19:0] POSITION  = 20'h00028;
    localparam logic [19:0] START     = 20'h00029;
    localparam logic [19:0] WRITTEN   = 20'h0002A;
    localparam logic [19:0] STEP      = 20'h0002B;
    localparam logic [19:0] DROPPED   = 20'h0002C;
    localparam logic [19:0] SETS      = 20'h0002D;

    localparam logic [SETS_BITS:0] MAX_SETS = (SETS_BITS + 1)'(1) << SETS_BITS;
    localparam int FIFO_WORDS = 2048;

    typedef enum logic [1:0] {IDLE, ARMED, TRIGGERED, HELD} record_t;

    // Configuration
    logic [17:0] table_bus;
    logic [17:0] table_pass;
    logic [SETS_BITS-1:0] depth;
    logic [SETS_BITS:0]   length;
    logic [1:0]  trigger_source;
    logic [2:0]  trigger_mode;
    logic [4:0]  trigger_probe;
    logic signed [15:0] threshold;

    // Record state
    record_t     state;
    logic        record_done;
    logic [15:0] record_number;
    logic [SETS_BITS-1:0] record_depth;
    logic [SETS_BITS-1:0] record_post_less;
    logic [SETS_BITS:0]   post_left;
    logic [SETS_BITS-1:0] pre_count;
    logic [SETS_BITS-1:0] trigger_position;
    logic [31:0] trigger_step;
    logic [15:0] dropped;
    logic        start_pending;
    logic        trigger_pending;
    logic        arm_refused;
    logic        node_stale;
    logic        record_lost;

    // Mirror of the writer's record table
    logic [1:0]  mirror_state;
    logic [15:0] mirror_record;
    logic [24:0] mirror_start;
    logic [25:0] mirror_written;
    logic        mirror_wrap;
    logic [21:0] mirror_length;

    assign {mirror_length, mirror_wrap, mirror_written, mirror_start, mirror_record, mirror_state} = mirror;

    // Decode the bus
    logic in_range;
    logic probe_range;
    logic write;
    logic arm_command;
    logic trigger_command;
    logic release_command;
    logic clear_command;

    logic control_range;
    logic [4:0] register;
    logic command_write;
    logic length_write;

    // Decode the register from the low five address bits once the block is known
    assign probe_range     = bus_addr[19:6] == 14'h000C;
    assign control_range   = bus_addr[19:5] == 15'h0001;
    assign in_range        = control_range || probe_range;
    assign register        = bus_addr[4:0];
    assign write           = bus_req && bus_we;
    assign command_write   = write && control_range && register == COMMAND[4:0];
    assign length_write    = write && control_range && (register == DEPTH[4:0] || register == LENGTH[4:0]);
    assign arm_command     = command_write && bus_wdata[0];
    assign trigger_command = command_write && bus_wdata[1];
    assign release_command = command_write && bus_wdata[2];
    assign clear_command   = command_write && bus_wdata[3];

    // Keep the probe table in a block RAM, the source in byte 0 and the shift in byte 1 of each word.
    // One port serves the bus, the other reads a probe per cycle for the pass.
    (* ram_style = "block", no_rw_check *) logic [17:0] probe_table [32];
    logic [9:0] unused_table_bits;

    assign unused_table_bits = {table_bus[17:14], table_bus[8], table_pass[17:14], table_pass[8]};

    // Hold a probe write for a cycle when the pass reads the same probe in its cycle, because
    // the block RAM returns an undefined word for a read that meets a write of the other port
    logic       table_write;
    logic       table_held;
    logic [4:0] table_address;
    logic [4:0] held_address;
    logic       held_high;
    logic [7:0] held_data;
    logic       table_high_write;
    logic [7:0] table_data;
    logic       table_meets_pass;

    assign table_address    = table_held ? held_address : bus_addr[5:1];
    assign table_high_write = table_held ? held_high : bus_addr[0];
    assign table_data       = table_held ? held_data : bus_wdata[7:0];
    assign table_meets_pass = write && probe_range && probe_read && probe_number == bus_addr[5:1];
    assign table_write      = table_held || (write && probe_range && !table_meets_pass);

    always_ff @(posedge clk) begin
        table_held   <= !rst && table_meets_pass;
        held_address <= bus_addr[5:1];
        held_high    <= bus_addr[0];
        held_data    <= bus_wdata[7:0];
    end

`ifndef SYNTHESIS
`ifndef FOURSTATE
    always_ff @(posedge clk) begin
        if (!rst && table_write && probe_read && probe_number == table_address)
            $fatal(1, "scope_control: probe %0d written while the pass reads it", probe_number);
    end
`endif
`endif

    always_ff @(posedge clk) begin
        if (table_write && !table_high_write) probe_table[table_address][8:0]  <= {1'b0, table_data};
        if (table_write && table_high_write)  probe_table[table_address][17:9] <= {4'd0, table_data[4:0]};
        table_bus <= probe_table[table_address];
    end

    always_ff @(posedge clk) begin
        table_pass <= probe_table[probe_number];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            depth          <= '0;
            trigger_source <= 2'd3;
            trigger_mode   <= 3'd0;
            trigger_probe  <= '0;
            trigger_pin    <= '0;
            threshold      <= '0;
            fault_mask     <= '0;
        end else if (write && control_range) begin
            case (register)
                DEPTH[4:0]:     depth <= bus_wdata[SETS_BITS-1:0];
                SELECT[4:0]: begin
                    trigger_source <= bus_wdata[1:0];
                    trigger_mode   <= bus_wdata[6:4];
                    trigger_probe  <= bus_wdata[12:8];
                    trigger_pin    <= bus_wdata[21:16];
                end
                THRESHOLD[4:0]: threshold <= bus_wdata[15:0];
                MASK[4:0]:      fault_mask <= bus_wdata[17:0];
                default: ;
            endcase
        end
    end

    // Load a length above the maximum as the maximum through the register's reset input, which
    // also gives the reset value
    logic length_over;

    assign length_over = bus_wdata[31:SETS_BITS+1] != '0 || (bus_wdata[SETS_BITS] && bus_wdata[SETS_BITS-1:0] != '0);

    always_ff @(posedge clk) begin
        if (rst || (write && control_range && register == LENGTH[4:0] && length_over))
            length <= MAX_SETS;
        else if (write && control_range && register == LENGTH[4:0])
            length <= bus_wdata[SETS_BITS:0];
    end

    assign probe_source = table_pass[7:0];
    assign probe_shift  = table_pass[13:9];

    // Clamp the lengths taken at arming: at least one set, the depth below the length
    // Work them out in registers, a few cycles after each write and long before an arm can use them
    logic [SETS_BITS-1:0] length_less;
    logic [SETS_BITS-1:0] depth_used;
    logic [SETS_BITS-1:0] post_less;

    always_ff @(posedge clk) begin
        length_less <= (length == '0) ? '0 : SETS_BITS'(length - 1'b1);
        depth_used  <= (depth > length_less) ? length_less : depth;
        post_less   <= length_less - depth_used;
    end

    logic        armed_at_start;
    logic [31:0] pass_step;
    logic        pass_level;
    logic        pass_rise;
    logic        pass_fall;
    logic        pass_fault;

    // Decide for each set with its first word, and keep the set's own values, because the next
    // snapshot comes before its last word and the next pass starts before its last word is held
    logic set_begin;
    assign set_begin = word_valid && word_index == 4'd0;

    always_ff @(posedge clk) begin
        if (set_begin) begin
            pass_step  <= set_step;
            pass_level <= set_gate_level;
            pass_rise  <= set_gate_rise;
            pass_fall  <= set_gate_fall;
            pass_fault <= set_fault;
        end
    end

    // Evaluate the trigger probe as its word passes
    logic        probe_word;
    logic        probe_level;
    logic        probe_level_held;
    logic        probe_before;
    logic        fault_before;
    logic        last_word;

    assign probe_word  = word_valid && word_index == trigger_probe[4:1];
    assign probe_level = $signed(trigger_probe[0] ? word_data[31:16] : word_data[15:0]) >= threshold;

    always_ff @(posedge clk) begin
        if (probe_word) probe_level_held <= probe_level;
    end

    // Hold each word one cycle, so that the set's decision uses only registered conditions
    logic        word_valid_held;
    logic [3:0]  word_index_held;
    logic [31:0] word_data_held;

    always_ff @(posedge clk) begin
        word_valid_held <= !rst && word_valid;
        word_index_held <= word_index;
        word_data_held  <= word_data;
    end

    assign last_word = word_valid_held && word_index_held == 4'd15;

    logic condition_now;
    logic condition_before;
    logic rise;
    logic fall;
    logic fire;

    always_comb begin
        case (trigger_source)
            2'd0:    begin
                condition_now    = probe_level_held;
                condition_before = probe_before;
            end
            2'd1:    begin
                condition_now    = pass_level;
                condition_before = pass_level;
            end
            2'd2:    begin
                condition_now    = pass_fault;
                condition_before = fault_before;
            end
            default: begin
                condition_now    = 1'b0;
                condition_before = 1'b0;
            end
        endcase
        rise = (trigger_source == 2'd1) ? pass_rise : condition_now && !condition_before;
        fall = (trigger_source == 2'd1) ? pass_fall : !condition_now && condition_before;
        case (trigger_mode)
            3'd0:    fire = condition_now;
            3'd1:    fire = !condition_now;
            3'd2:    fire = rise;
            3'd3:    fire = fall;
            3'd4:    fire = rise || fall;
            default: fire = 1'b0;
        endcase
        if (trigger_source == 2'd3) fire = 1'b0;
    end

    // Choose at the start of each set whether it goes to the writer
    logic pushing;
    logic active;
    logic room;

    assign active = state == ARMED || (state == TRIGGERED && !record_done);
    assign room   = fifo_used <= 12'(FIFO_WORDS - 16);

    always_ff @(posedge clk) begin
        if (rst || mem_lost) begin
            pushing        <= 1'b0;
            armed_at_start <= 1'b0;
        end else if (set_begin) begin
            pushing        <= active && room;
            armed_at_start <= state == ARMED;
        end
    end

    // Tag each set with the record number, depth and post-trigger length; the flags go last
    logic [59:0] tag_fields;
    logic        trigger_here;
    logic        final_set;

    assign tag_fields   = {record_depth, record_post_less, record_number, 2'b00};
    assign trigger_here = state == ARMED && armed_at_start && (fire || trigger_pending);
    assign final_set    = (state == ARMED && trigger_here && record_post_less == '0)
                       || (state == TRIGGERED && !record_done && post_left == (SETS_BITS + 1)'(1));

    logic final_push;

    always_ff @(posedge clk) begin
        if (rst || mem_lost) begin
            fifo_write <= 1'b0;
            final_push <= 1'b0;
        end else begin
            fifo_write <= word_valid_held && pushing;
            final_push <= last_word && pushing && final_set;
        end
        if (last_word)
            fifo_data <= {2'b00, trigger_here, start_pending, word_data_held};
        else
            fifo_data <= {tag_fields[4 * word_index_held +: 4], word_data_held};
    end

    // Number records from configuration on, never from a reset, so that a readout queued before a
    // reset of either domain cannot match a later record
    initial record_number = 16'd0;

    // Follow the record
    logic [15:0] next_number;
    assign next_number = (record_number == 16'hFFFF) ? 16'd1 : record_number + 16'd1;

    always_ff @(posedge clk) begin
        if (arm_command && state == IDLE && !release_valid)
            record_number <= next_number;
    end

    // Release the record once at the start of a writer reset, or as this side leaves its own
    // reset during one. An end already in the mailbox then reaches the writer after the reset
    // and must be refused there.
    logic mem_lost_before;
    logic mem_lost_start;

    always_ff @(posedge clk) begin
        mem_lost_before <= !rst && mem_lost;
    end

    assign mem_lost_start = mem_lost && !mem_lost_before;

    always_ff @(posedge clk) begin
        if (rst) begin
            state            <= IDLE;
            record_done      <= 1'b0;
            record_depth     <= '0;
            record_post_less <= '0;
            post_left        <= '0;
            pre_count        <= '0;
            start_pending    <= 1'b0;
            trigger_pending  <= 1'b0;
            arm_refused      <= 1'b0;
            node_stale       <= 1'b0;
            record_lost      <= 1'b0;
            probe_before     <= 1'b0;
            fault_before     <= 1'b0;
            end_valid        <= 1'b0;
            end_data         <= '0;
            release_valid    <= 1'b0;
            release_data     <= '0;
            trigger_position <= '0;
            trigger_step     <= '0;
        end else begin
            if (clear_command) begin
                arm_refused <= 1'b0;
                node_stale  <= 1'b0;
                record_lost <= 1'b0;
            end
            if (node_late) node_stale <= 1'b1;
            if (end_sent) end_valid <= 1'b0;
            if (release_sent) release_valid <= 1'b0;

            // Take the set's trigger decision with its last word
            if (last_word) begin
                probe_before <= condition_now && trigger_source == 2'd0;
                fault_before <= pass_fault;
                if (pushing) begin
                    start_pending <= 1'b0;
                    if (state == ARMED) begin
                        if (trigger_here) begin
                            state            <= TRIGGERED;
                            trigger_pending  <= 1'b0;
                            trigger_position <= pre_count;
                            trigger_step     <= pass_step;
                            post_left        <= (SETS_BITS + 1)'(record_post_less);
                            record_done      <= final_set;
                        end else if (pre_count != record_depth) begin
                            pre_count <= pre_count + 1'b1;
                        end
                    end else if (state == TRIGGERED && !record_done) begin
                        post_left   <= post_left - 1'b1;
                        record_done <= final_set;
                    end
                end else if (trigger_here) begin
                    trigger_pending <= 1'b1;
                end
            end

            // Tell the writer where the record ends
            if (final_push) begin
                end_valid <= 1'b1;
                end_data  <= {record_number, fifo_pointer + 12'd1};
            end

            // Wait for the writer to finish before holding
            if (state == TRIGGERED && record_done && !end_valid && !final_push
                && mirror_state == 2'd3 && mirror_record == record_number)
                state <= HELD;

            // Commands
            if (trigger_command && state == ARMED) trigger_pending <= 1'b1;
            if (arm_command) begin
                if (state == IDLE && !release_valid) begin
                    state           <= ARMED;
                    record_done     <= 1'b0;
                    record_depth    <= depth_used;
                    record_post_less <= post_less;
                    pre_count       <= '0;
                    trigger_position <= '0;
                    trigger_step    <= '0;
                    start_pending   <= 1'b1;
                    trigger_pending <= 1'b0;
                end else begin
                    arm_refused <= 1'b1;
                end
            end
            if (release_command && state != IDLE) begin
                state           <= IDLE;
                record_done     <= 1'b0;
                start_pending   <= 1'b0;
                trigger_pending <= 1'b0;
                release_valid   <= 1'b1;
                release_data    <= record_number;
            end

            // Drop the record when the writer's domain is reset
            if (mem_lost) begin
                if (state != IDLE) record_lost <= 1'b1;
                state           <= IDLE;
                record_done     <= 1'b0;
                start_pending   <= 1'b0;
                trigger_pending <= 1'b0;
                end_valid       <= 1'b0;
            end
            if (mem_lost_start) begin
                release_valid <= 1'b1;
                release_data  <= record_number;
            end
        end
    end

    // Clear the dropped count at an accepted arm through the reset input, so that its load needs
    // no LUT. The trigger figures stay in the record's block, because a clock enable from the
    // trigger decision was the slowest solve_clk path.
    logic arm_accepted;

    assign arm_accepted = arm_command && state == IDLE && !release_valid;

    always_ff @(posedge clk) begin
        if (rst || arm_accepted)
            dropped <= '0;
        else if (set_begin && active && !room && dropped != '1)
            dropped <= dropped + 16'd1;
    end

    // Answer a write one cycle after the request and a read two cycles after it. A write of the
    // depth or the length is answered three cycles after the request, when the clamped lengths
    // that an arm takes have settled.
    logic       settling;
    logic [1:0] settle_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            settling     <= 1'b0;
            settle_count <= '0;
        end else if (length_write) begin
            settling     <= 1'b1;
            settle_count <= 2'd1;
        end else if (settling) begin
            settle_count <= settle_count - 2'd1;
            if (settle_count == 2'd0) settling <= 1'b0;
        end
    end

    // List the readable registers by their low address bits
    logic [15:0][31:0] read_value;

    always_comb begin
        read_value = '0;
        read_value[STATUS[3:0]]    = {23'd0, record_lost, node_stale, mirror_wrap && state != IDLE,
                                      dropped != '0, arm_refused, 2'd0, state};
        read_value[NUMBER[3:0]]    = {16'd0, record_number};
        read_value[DEPTH[3:0]]     = 32'(depth);
        read_value[LENGTH[3:0]]    = 32'(length);
        read_value[SELECT[3:0]]    = {10'd0, trigger_pin, 3'd0, trigger_probe, 1'b0, trigger_mode, 2'd0, trigger_source};
        read_value[THRESHOLD[3:0]] = {16'd0, threshold};
        read_value[MASK[3:0]]      = {14'd0, fault_mask};
        read_value[POSITION[3:0]]  = 32'(trigger_position);
        read_value[START[3:0]]     = {7'd0, mirror_start};
        read_value[WRITTEN[3:0]]   = {6'd0, mirror_written};
        read_value[STEP[3:0]]      = trigger_step;
        read_value[DROPPED[3:0]]   = {16'd0, dropped};
        read_value[SETS[3:0]]      = (state == TRIGGERED || state == HELD) ? {10'd0, mirror_length} : 32'd0;
    end

    // Take the addressed register into its own copy, clearing every other copy in its register,
    // which costs no LUT, and OR the copies in the next cycle
    logic              control_read;
    logic              table_read;
    logic              table_high;
    logic [15:0][31:0] read_copy;
    logic [31:0]       read_any;

    always_ff @(posedge clk) begin
        control_read <= !rst && bus_req && !bus_we && control_range;
        table_read   <= !rst && bus_req && !bus_we && probe_range;
        table_high   <= bus_addr[0];
        for (int r = 0; r < 16; r++)
            read_copy[r] <= (bus_req && !bus_we && control_range && register == 5'(r)) ? read_value[r] : 32'd0;
    end

    always_comb begin
        read_any = '0;
        for (int r = 0; r < 16; r++) read_any = read_any | read_copy[r];
        if (table_read) read_any[7:0] = read_any[7:0] | (table_high ? {3'd0, table_bus[13:9]} : table_bus[7:0]);
    end

    always_ff @(posedge clk) begin
        bus_ack   <= !rst && ((write && in_range && !length_write && !table_meets_pass)
                           || (settling && settle_count == 2'd0) || table_read || table_held || control_read);
        bus_rdata <= read_any;
    end

endmodule
