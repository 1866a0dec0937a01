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
    input  logic        rd_corrected,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] wr_data,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,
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

    typedef enum logic [3:0] {
        IDLE, PROBE, PROBE_WAIT, PLAN, SPLIT, BEFORE, BEFORE_WAIT, ISSUE,
        AFTER, AFTER_WAIT, RECEIVE, COMMIT, DRAINING
    } state_t;
    state_t state;

    // Range being planned
    logic [31:0] record;
    logic [25:0] next_offset, end_offset, frame_end;
    logic [24:0] base;
    logic [25:0] command_end;
    logic [10:0] command_words;

    // Pieces of one command, each inside one frame
    logic [PIECES-1:0][8:0] piece_words;
    logic [PIECES-1:0][2:0] piece_frame;
    logic [PIECES-1:0]      piece_first, piece_last, piece_ok, piece_uncorrectable;
    logic [2:0]             piece_count;
    logic [1:0]             piece_index;
    logic [25:0]            piece_offset, check_position;
    logic                   command_read;

    // Frame table, a ring between planner and transmitter
    logic [FRAMES-1:0]      frame_ok, frame_uncorrectable, frame_complete;
    logic [FRAMES-1:0][8:0] frame_words;
    logic [2:0]             plan_frame, head_frame;
    logic [3:0]             frames_open;
    logic                   frame_started;

    // Buffer between the SDRAM and the transmitter
    logic [31:0] buffer [BUFFER_WORDS];
    logic [10:0] write_pointer, read_pointer;
    logic [10:0] buffer_used;
    logic [10:0] received;
    logic [1:0]  receive_piece;
    logic [8:0]  receive_count;

    // Plan the next command up to the row end or the range end
    logic [24:0] command_address;
    logic [10:0] row_left;
    logic [25:0] range_left;
    logic [10:0] plan_words;

    assign command_address = base + next_offset[24:0];
    assign row_left        = 11'(ROW_WORDS) - {1'b0, command_address[9:0]};
    assign range_left      = end_offset - next_offset;
    assign plan_words      = range_left < {15'd0, row_left} ? range_left[10:0] : row_left;

    // Pusher side
    logic [25:0] push_offset;
    logic [25:0] push_left;
    logic        skip;
    logic [8:0]  skip_words;

    assign frame_valid  = frames_open != 0 && frame_complete[head_frame];
    assign frame_status = !frame_ok[head_frame] ? STATUS_ERROR
                        : frame_uncorrectable[head_frame] ? STATUS_UNCORRECTABLE : STATUS_OK;
    assign frame_offset = push_offset[24:0];
    assign frame_count  = !frame_ok[head_frame] ? 9'd0
                        : push_left > 26'(FRAME_WORDS) ? 9'(FRAME_WORDS) : push_left[8:0];
    assign skip         = frame_done && !frame_ok[head_frame];
    assign skip_words   = frame_words[head_frame];

    assign busy = state != IDLE || frames_open != 0;

    function automatic logic [10:0] wrap(input logic [11:0] pointer);
        return pointer >= 12'(BUFFER_WORDS) ? 11'(pointer - 12'(BUFFER_WORDS)) : pointer[10:0];
    endfunction

    always_ff @(posedge clk) begin
        if (reset) begin
            state         <= IDLE;
            check_valid   <= 1'b0;
            cmd_valid     <= 1'b0;
            frames_open   <= '0;
            plan_frame    <= '0;
            head_frame    <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_used   <= '0;
            received      <= '0;
            frame_complete <= '0;
            frame_started  <= 1'b0;
        end else begin
            check_valid <= 1'b0;

            case (state)
                IDLE: if (start) begin
                    record      <= start_record;
                    next_offset <= {1'b0, start_offset};
                    end_offset  <= {1'b0, start_offset} + start_length;
                    frame_end   <= start_length > 26'(FRAME_WORDS)
                                   ? {1'b0, start_offset} + 26'(FRAME_WORDS)
                                   : {1'b0, start_offset} + start_length;
                    push_offset <= {1'b0, start_offset};
                    push_left   <= start_length;
                    frame_started <= 1'b0;
                    state       <= PROBE;
                end

                // Learn where the record starts in the SDRAM
                PROBE: begin
                    check_valid  <= 1'b1;
                    check_record <= record;
                    check_offset <= next_offset[24:0];
                    check_words  <= 11'd1;
                    state        <= PROBE_WAIT;
                end

                PROBE_WAIT: if (check_done) begin
                    base  <= check_base;
                    state <= PLAN;
                end

                // Wait for room in the buffer and in the frame ring
                PLAN: begin
                    command_words <= plan_words;
                    command_end   <= next_offset + {15'd0, plan_words};
                    piece_count   <= '0;
                    piece_offset  <= next_offset;
                    if (frames_open <= 4'(FRAMES - PIECES)
                        && 11'(BUFFER_WORDS) - buffer_used >= plan_words)
                        state <= SPLIT;
                end

                // Cut the command at frame ends
                SPLIT: begin
                    piece_frame[piece_count[1:0]] <= plan_frame;
                    piece_first[piece_count[1:0]] <= !frame_started;
                    piece_ok[piece_count[1:0]]    <= 1'b1;
                    frame_started            <= 1'b1;
                    if (frame_end <= command_end) begin
                        piece_words[piece_count[1:0]] <= 9'(frame_end - piece_offset);
                        piece_last[piece_count[1:0]]  <= 1'b1;
                        piece_offset             <= frame_end;
                        plan_frame               <= plan_frame + 1'b1;
                        frame_started            <= 1'b0;
                        frame_end                <= end_offset - frame_end > 26'(FRAME_WORDS)
                                                    ? frame_end + 26'(FRAME_WORDS) : end_offset;
                    end else begin
                        piece_words[piece_count[1:0]] <= 9'(command_end - piece_offset);
                        piece_last[piece_count[1:0]]  <= 1'b0;
                        piece_offset             <= command_end;
                    end
                    piece_count <= piece_count + 1'b1;
                    if (frame_end >= command_end) begin
                        piece_index <= '0;
                        state       <= BEFORE;
                    end
                end

                BEFORE: begin
                    check_valid  <= 1'b1;
                    check_record <= record;
                    check_offset <= check_position[24:0];
                    check_words  <= {2'b0, piece_words[piece_index]};
                    state        <= BEFORE_WAIT;
                end

                BEFORE_WAIT: if (check_done) begin
                    piece_ok[piece_index] <= check_ok && check_base == base;
                    piece_index           <= piece_index + 1'b1;
                    state                 <= BEFORE;
                    if ({1'b0, piece_index} + 3'd1 == piece_count) begin
                        piece_index <= '0;
                        state       <= ISSUE;
                    end
                end

                // Read only when some piece may be readable
                ISSUE: begin
                    command_read <= piece_ok != 0;
                    if (piece_ok == 0) begin
                        piece_index <= '0;
                        state       <= COMMIT;
                    end else if (cmd_valid && cmd_ready) begin
                        cmd_valid <= 1'b0;
                        state     <= AFTER;
                    end else begin
                        cmd_valid <= 1'b1;
                        cmd_addr  <= command_address;
                        cmd_words <= command_words;
                    end
                end

                // Check again after the read command, so the answer holds at the command
                AFTER: begin
                    check_valid  <= 1'b1;
                    check_record <= record;
                    check_offset <= check_position[24:0];
                    check_words  <= {2'b0, piece_words[piece_index]};
                    state        <= AFTER_WAIT;
                end

                AFTER_WAIT: if (check_done) begin
                    piece_ok[piece_index] <= piece_ok[piece_index] && check_ok && check_base == base;
                    piece_index           <= piece_index + 1'b1;
                    state                 <= AFTER;
                    if ({1'b0, piece_index} + 3'd1 == piece_count) begin
                        piece_index <= '0;
                        state       <= RECEIVE;
                    end
                end

                RECEIVE: if (received == command_words) begin
                    piece_index <= '0;
                    state       <= COMMIT;
                end

                // Enter each piece into its frame
                COMMIT: begin
                    if (piece_first[piece_index]) begin
                        frame_ok[piece_frame[piece_index]]            <= piece_ok[piece_index];
                        frame_uncorrectable[piece_frame[piece_index]] <= command_read && piece_uncorrectable[piece_index];
                        frame_words[piece_frame[piece_index]]         <= command_read ? piece_words[piece_index] : 9'd0;
                    end else begin
                        frame_ok[piece_frame[piece_index]] <= frame_ok[piece_frame[piece_index]] && piece_ok[piece_index];
                        if (command_read) begin
                            frame_uncorrectable[piece_frame[piece_index]] <= frame_uncorrectable[piece_frame[piece_index]]
                                                                             || piece_uncorrectable[piece_index];
                            frame_words[piece_frame[piece_index]] <= frame_words[piece_frame[piece_index]]
                                                                     + piece_words[piece_index];
                        end
                    end
                    if (piece_last[piece_index]) frame_complete[piece_frame[piece_index]] <= 1'b1;
                    piece_index <= piece_index + 1'b1;
                    if ({1'b0, piece_index} + 3'd1 == piece_count) begin
                        next_offset <= command_end;
                        state       <= command_end == end_offset ? DRAINING : PROBE;
                    end
                end

                DRAINING: if (frames_open == 0) state <= IDLE;

                default: state <= IDLE;
            endcase

            // Walk the pieces during the checks
            if (state == SPLIT || ((state == BEFORE_WAIT || state == AFTER_WAIT) && check_done
                                   && {1'b0, piece_index} + 3'd1 == piece_count))
                check_position <= next_offset;
            else if ((state == BEFORE_WAIT || state == AFTER_WAIT) && check_done)
                check_position <= check_position + {17'd0, piece_words[piece_index]};

            // Count frames opened by the planner and closed by the transmitter
            frames_open <= frames_open + ((state == SPLIT && !frame_started) ? 4'd1 : 4'd0)
                                       - (frame_done ? 4'd1 : 4'd0);
            if (frame_done) begin
                frame_complete[head_frame] <= 1'b0;
                head_frame                 <= head_frame + 1'b1;
                push_offset                <= push_offset + 26'(FRAME_WORDS);
                push_left                  <= push_left > 26'(FRAME_WORDS) ? push_left - 26'(FRAME_WORDS) : '0;
            end

            // Reserve buffer room at the command, free it as words leave
            buffer_used <= buffer_used
                           + ((state == ISSUE && cmd_valid && cmd_ready) ? command_words : 11'd0)
                           - (word_read ? 11'd1 : 11'd0)
                           - (skip ? {2'd0, skip_words} : 11'd0);
            if (word_read) read_pointer <= wrap({1'b0, read_pointer} + 12'd1);
            if (skip)      read_pointer <= wrap({1'b0, read_pointer} + {3'd0, skip_words});

            // Store read data and note uncorrectable words per piece
            if (state == ISSUE && cmd_valid && cmd_ready) begin
                received      <= '0;
                receive_piece <= '0;
                receive_count <= '0;
                piece_uncorrectable <= '0;
            end else if (rd_valid) begin
                received <= received + 1'b1;
                write_pointer <= wrap({1'b0, write_pointer} + 12'd1);
                if (rd_uncorrectable) piece_uncorrectable[receive_piece] <= 1'b1;
                if (receive_count + 1'b1 == piece_words[receive_piece]) begin
                    receive_count <= '0;
                    receive_piece <= receive_piece + 1'b1;
                end else begin
                    receive_count <= receive_count + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rd_valid) buffer[write_pointer] <= rd_data;
        if (word_read) word_data <= buffer[read_pointer];
    end

endmodule
