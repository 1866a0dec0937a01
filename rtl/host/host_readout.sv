// Bulk readout reader

module host_readout #(
    parameter int FRAME_WORDS  = 364,
    parameter int BUFFER_WORDS = 1536
) (
    input  logic        clk,
    input  logic        reset,

    // Range from the accepted readout request
    input  logic        start,
    input  logic [31:0] start_record,
    input  logic [24:0] start_offset,
    input  logic [25:0] start_length,
    output logic        busy,

    // Record manager
    output logic        check_valid,
    output logic [31:0] check_record,
    output logic [24:0] check_offset,
    output logic [10:0] check_words,
    input  logic        check_done,
    input  logic        check_ok,
    input  logic [24:0] check_base,

    // SDRAM arbiter port 1
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [24:0] cmd_addr,
    output logic [10:0] cmd_words,
    output logic        wr_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        wr_ready,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] wr_data,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        rd_corrected,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        rd_uncorrectable,

    // Frames to the transmitter, in offset order
    output logic        frame_valid,
    output logic [2:0]  frame_status,
    output logic [24:0] frame_offset,
    output logic [8:0]  frame_count,
    input  logic        frame_done,
    input  logic        word_read,
    output logic [31:0] word_data
);

    localparam int ROW_WORDS = 1024;
    localparam int FRAMES    = 8;
    localparam int PIECES    = 4;

    localparam logic [2:0] STATUS_OK            = 3'd0;
    localparam logic [2:0] STATUS_ERROR         = 3'd3;
    localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd4;

    assign cmd_write = 1'b0;
    assign wr_valid  = 1'b0;
    assign wr_data   = '0;

    typedef enum logic [4:0] {
        IDLE, PROBE, PROBE_ISSUE, PROBE_WAIT, ADDRESS, PLAN, ROOM, MEASURE, SPLIT, BEFORE, BEFORE_WAIT, ISSUE,
        AFTER, AFTER_WAIT, RECEIVE, COMMIT, DRAINING
    } state_t;
    state_t state;

    // Range being planned
    logic [31:0] record;
    logic [24:0] next_offset, base, check_position;
    logic [25:0] plan_left;
    logic [8:0]  frame_left;
    logic [10:0] command_words, command_left;

    // Pieces of one command, each inside one frame
    logic [PIECES-1:0][8:0] piece_words, piece_length;
    logic [PIECES-1:0]      piece_ok, piece_uncorrectable;
    logic [2:0]             piece_count;

    logic [1:0]             piece_index;
    logic                   command_read, checks_done;

    // Every piece but the last ends its frame, so the next one starts the following frame
    logic [2:0]             command_frame, piece_frame;
    logic                   command_first, command_last, piece_first, piece_last;

    assign piece_frame = command_frame + {1'b0, piece_index};
    assign piece_first = piece_index != 2'd0 || command_first;
    assign piece_last  = {1'b0, piece_index} + 3'd1 != piece_count || command_last;

    // Frame table, a ring between planner and transmitter. The fields in distributed RAM
    // are written only when a piece is committed, the complete flags are registers. A piece
    // that does not start its frame continues the frame of the piece committed before it, so
    // the merge reads that entry from a register copy instead of a second RAM read port.
    logic [19:0]       frame_table [FRAMES];
    logic [19:0]       commit_entry, open_entry;
    logic [FRAMES-1:0] frame_complete;
    logic [2:0]        plan_frame, head_frame;
    logic [3:0]        frames_open;

    logic        commit_ok, commit_uncorrectable, head_ok, head_uncorrectable;
    logic [8:0]  commit_words, commit_length, head_words, head_length;

    assign {commit_ok, commit_uncorrectable, commit_words, commit_length} = open_entry;
    assign {head_ok, head_uncorrectable, head_words, head_length}         = frame_table[head_frame];

    // Buffer between the SDRAM and the transmitter, addressed as block and word in block
    localparam int BLOCKS = BUFFER_WORDS / 512;

    logic [BLOCKS-1:0][31:0] block_data, block_held;
    logic [1:0]              read_block;
    logic [10:0] write_pointer, read_pointer;
    logic [10:0] buffer_free;
    logic [8:0]  skip_left;
    logic        read_step;
    logic [2:0]  receive_piece;
    logic [8:0]  receive_count;

    // Plan the next command up to the row end or the range end. Between commands the words
    // left in the range are those not yet planned into a frame and the room left in the open
    // frame, which is at most a frame, so only their low bits are added.
    logic [24:0] command_address;
    logic [10:0] row_left, plan_words;
    logic [11:0] range_low;
    logic        range_short, range_ends, command_final;

    always_ff @(posedge clk) begin
        range_low   <= {1'b0, plan_left[10:0]} + {3'b0, frame_left};
        range_short <= plan_left[25:11] == 0;
    end

    assign row_left   = 11'(ROW_WORDS) - {1'b0, command_address[9:0]};
    assign range_ends = range_short && !range_low[11] && range_low[10:0] <= row_left;
    assign plan_words = range_ends ? range_low[10:0] : row_left;

    // Cut the piece at the end of its frame or of the command, measured a cycle before the cut.
    // MEASURE changes none of the inputs of measure_rest, so SPLIT takes the rest of the command
    // from it. After the last piece the rest is not a word count, but it is not read again
    // before PLAN.
    logic [8:0]  next_frame_words, measure_words, open_words, split_words;
    logic [11:0] measure_rest;
    logic        split_first, split_last, split_end;

    assign measure_words = frame_left == 0 ? next_frame_words : frame_left;
    assign measure_rest  = {1'b0, command_left} - {3'b0, measure_words};

    assign split_words = split_last ? open_words : command_left[8:0];

    // Pusher side. The words of an ERROR frame are dropped one a cycle before the next frame.
    logic [24:0] push_offset;
    logic        skip;



    assign frame_status = !head_ok ? STATUS_ERROR : head_uncorrectable ? STATUS_UNCORRECTABLE : STATUS_OK;
    assign frame_offset = push_offset;
    assign frame_count  = !head_ok ? 9'd0 : head_length;
    assign skip         = frame_done && !head_ok;

    // Register the handshake to the transmitter. A frame is not offered in the cycle of its
    // frame_done, so a registered offer never repeats a frame that has been sent.
    always_ff @(posedge clk) begin
        if (reset) begin
            frame_valid <= 1'b0;
            busy        <= 1'b0;
        end else begin
            frame_valid <= !frame_done && frames_open != 0 && frame_complete[head_frame] && skip_left == 0;
            busy        <= start || state != IDLE || frames_open != 0;
        end
    end

    // Words of the next frame, the rest of the range up to a whole frame. The high bits are tested apart
    // from the low nine, so no 26-bit comparator is built.
    function automatic logic [8:0] frame_cut(input logic [25:0] words);
        return words[25:9] != 0 || words[8:0] > 9'(FRAME_WORDS) ? 9'(FRAME_WORDS) : words[8:0];
    endfunction

    assign next_frame_words = frame_cut(plan_left);

    localparam logic [1:0] LAST_BLOCK = 2'(BUFFER_WORDS / 512 - 1);

    // Step the word in its block, and the block at the block end
    function automatic logic [10:0] advance(input logic [10:0] pointer);
        logic [1:0] block;
        block = pointer[10:9] == LAST_BLOCK ? 2'd0 : pointer[10:9] + 2'd1;
        return {&pointer[8:0] ? block : pointer[10:9], pointer[8:0] + 9'd1};
    endfunction

    assign read_step    = word_read || skip_left != 0;
    assign check_record = record;

    // Issue the command straight from the plan, which holds it until the command is taken
    assign cmd_addr  = command_address;
    assign cmd_words = command_words;

    // The record manager reads the offset while the check runs, and the position moves only at check_done
    assign check_offset = check_position;

    always_ff @(posedge clk) begin
        if (reset) begin
            state          <= IDLE;
            check_valid    <= 1'b0;
            cmd_valid      <= 1'b0;
            frames_open    <= '0;
            plan_frame     <= '0;
            head_frame     <= '0;
            write_pointer  <= '0;
            read_pointer   <= '0;
            buffer_free    <= 11'(BUFFER_WORDS);
            skip_left      <= '0;
            frame_complete <= '0;
        end else begin
            check_valid <= 1'b0;

            case (state)
                IDLE: if (start) begin
                    record      <= start_record;
                    next_offset <= start_offset;
                    plan_left   <= start_length;
                    frame_left  <= '0;
                    push_offset <= start_offset;
                    state       <= PROBE;
                end

                // Learn where the record starts in the SDRAM
                PROBE: begin
                    check_position <= next_offset;
                    check_words    <= 11'd1;
                    state          <= PROBE_ISSUE;
                end

                PROBE_ISSUE: begin
                    check_valid <= 1'b1;
                    state       <= PROBE_WAIT;
                end

                PROBE_WAIT: if (check_done) begin
                    base  <= check_base;
                    state <= ADDRESS;
                end

                // Plan in registered steps, which keeps the address adder out of the decisions
                ADDRESS: begin
                    command_address <= base + next_offset;
                    state           <= PLAN;
                end

                PLAN: begin
                    command_words <= plan_words;
                    command_left  <= plan_words;
                    command_final <= range_ends;
                    piece_count   <= '0;
                    state         <= ROOM;
                end

                // Wait for room in the buffer and in the frame ring
                ROOM: if (frames_open <= 4'(FRAMES - PIECES) && buffer_free >= command_words)
                    state <= MEASURE;

                MEASURE: begin
                    split_first <= frame_left == 0;
                    open_words  <= measure_words;
                    split_last  <= !measure_rest[11];
                    split_end   <= {2'b0, measure_words} >= command_left;
                    state       <= SPLIT;
                end

                SPLIT: begin
                    if (piece_count == 3'd0) begin
                        command_frame <= plan_frame;
                        command_first <= split_first;
                    end
                    command_last                  <= split_last;
                    piece_words[piece_count[1:0]] <= split_words;
                    piece_length[piece_count[1:0]] <= open_words;
                    piece_ok[piece_count[1:0]]    <= 1'b1;
                    piece_count                   <= piece_count + 1'b1;
                    frame_left                    <= open_words - split_words;
                    command_left                  <= measure_rest[10:0];
                    if (split_first) plan_left <= plan_left - {17'd0, next_frame_words};
                    if (split_last) plan_frame <= plan_frame + 1'b1;
                    state <= MEASURE;
                    if (split_end) begin
                        piece_index <= '0;
                        state       <= BEFORE;
                    end
                end

                // Check every piece before the read command and again after it
                BEFORE, AFTER: begin
                    check_valid  <= 1'b1;
                    check_words  <= {2'b0, piece_words[piece_index]};
                    state        <= state == BEFORE ? BEFORE_WAIT : AFTER_WAIT;
                end

                BEFORE_WAIT, AFTER_WAIT: if (check_done) begin
                    piece_ok[piece_index] <= piece_ok[piece_index] && check_ok && check_base == base;
                    piece_index           <= piece_index + 1'b1;
                    check_position        <= check_position + {16'd0, piece_words[piece_index]};
                    state                 <= state == BEFORE_WAIT ? BEFORE : AFTER;
                    if (checks_done) begin
                        piece_index <= '0;
                        state       <= state == BEFORE_WAIT ? ISSUE : RECEIVE;
                    end
                end

                // Read only when some piece may be readable
                ISSUE: begin
                    command_read <= piece_ok != 0;
                    if (piece_ok == 0) begin
                        state <= COMMIT;
                    end else if (cmd_valid && cmd_ready) begin
                        cmd_valid      <= 1'b0;
                        check_position <= next_offset;
                        state          <= AFTER;
                    end else begin
                        cmd_valid <= 1'b1;
                    end
                end

                RECEIVE: if (receive_piece == piece_count) state <= COMMIT;

                // Enter each piece into its frame
                COMMIT: begin
                    if (piece_last) frame_complete[piece_frame] <= 1'b1;
                    if (piece_first) frames_open <= frames_open + 1'b1;
                    piece_index <= piece_index + 1'b1;
                    // The checks have moved the position over every piece of the command
                    if ({1'b0, piece_index} + 3'd1 == piece_count) begin
                        next_offset <= check_position;
                        state       <= command_final ? DRAINING : PROBE;
                    end
                end

                DRAINING: if (frames_open == 0) state <= IDLE;

                default: state <= IDLE;
            endcase

            // Close the frame that the transmitter has sent
            if (frame_done) begin
                frame_complete[head_frame] <= 1'b0;
                head_frame                 <= head_frame + 1'b1;
                push_offset                <= push_offset + 25'(FRAME_WORDS);
                frames_open                <= frames_open - 1'b1
                                              + ((state == COMMIT && piece_first) ? 4'd1 : 4'd0);
            end

            // Reserve buffer room at the command, free it as words leave
            buffer_free <= buffer_free
                           - ((state == ISSUE && cmd_valid && cmd_ready) ? command_words : 11'd0)
                           + (read_step ? 11'd1 : 11'd0);
            if (read_step) read_pointer <= advance(read_pointer);
            if (skip)      skip_left <= head_words;
            else if (skip_left != 0) skip_left <= skip_left - 1'b1;

            // Store read data and note uncorrectable words per piece
            if (state == ISSUE && cmd_valid && cmd_ready) begin
                receive_piece       <= '0;
                receive_count       <= '0;
                piece_uncorrectable <= '0;
            end else if (rd_valid) begin
                write_pointer <= advance(write_pointer);
                if (rd_uncorrectable) piece_uncorrectable[receive_piece[1:0]] <= 1'b1;
                if (receive_count + 1'b1 == piece_words[receive_piece[1:0]]) begin
                    receive_count <= '0;
                    receive_piece <= receive_piece + 1'b1;
                end else begin
                    receive_count <= receive_count + 1'b1;
                end
            end
        end
    end

    assign checks_done = {1'b0, piece_index} + 3'd1 == piece_count;

    // Merge a committed piece into its frame, the first piece of a frame starts it
    assign commit_entry = piece_first
        ? {piece_ok[piece_index], command_read && piece_uncorrectable[piece_index],
           command_read ? piece_words[piece_index] : 9'd0, piece_length[piece_index]}
        : {commit_ok && piece_ok[piece_index],
           commit_uncorrectable || (command_read && piece_uncorrectable[piece_index]),
           commit_words + (command_read ? piece_words[piece_index] : 9'd0), commit_length};

    always_ff @(posedge clk) begin
        if (state == COMMIT) begin
            frame_table[piece_frame] <= commit_entry;
            open_entry                            <= commit_entry;
        end
    end

    // One block RAM per 512 words. Every block output is registered before the block is
    // selected, because the block RAM output is slow, so a word is valid two cycles after
    // its word_read. A word is read only after its frame is complete and written again only
    // after it has been read, so no read meets a write of its word and the RAMs carry
    // no_rw_check, which keeps synthesis from adding a bypass around them.
    for (genvar b = 0; b < BLOCKS; b++) begin : block
        (* no_rw_check *) logic [31:0] words [512];

        always_ff @(posedge clk) begin
            if (rd_valid && write_pointer[10:9] == 2'(b)) words[write_pointer[8:0]] <= rd_data;
            if (word_read) block_data[b] <= words[read_pointer[8:0]];
        end
    end

    // Keep only the chosen block's word in its holding register, so the blocks meet in an OR
    always_ff @(posedge clk) begin
        for (int b = 0; b < BLOCKS; b++) block_held[b] <= read_block == 2'(b) ? block_data[b] : 32'd0;
        read_block <= read_pointer[10:9];
    end

    always_comb begin
        word_data = '0;
        for (int b = 0; b < BLOCKS; b++) word_data |= block_held[b];
    end

endmodule
