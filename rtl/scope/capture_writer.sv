// Capture writer and record table

module capture_writer #(
    parameter int ADDR_BITS = 25
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 solve_lost,

    input  logic                 fifo_valid,
    input  logic [35:0]          fifo_data,
    output logic                 fifo_take,
    input  logic [11:0]          fifo_available,

    input  logic                 end_new,
    input  logic [27:0]          end_data,
    input  logic                 release_new,
    input  logic [15:0]          release_data,

    output logic                 cmd_valid,
    input  logic                 cmd_ready,
    output logic                 cmd_write,
    output logic [24:0]          cmd_addr,
    output logic [10:0]          cmd_words,
    output logic                 wr_valid,
    input  logic                 wr_ready,
    output logic [31:0]          wr_data,

    input  logic                 check_valid,
    input  logic [15:0]          check_record,
    input  logic [24:0]          check_offset,
    input  logic [10:0]          check_words,
    output logic                 check_done,
    output logic                 check_ok,
    output logic [24:0]          check_address,

    output logic [91:0]          mirror
);

    // Count words over four memories' worth, enough for every difference the check takes
    localparam int TOTAL = ADDR_BITS + 2;
    localparam logic [TOTAL-1:0] MEMORY_WORDS = TOTAL'(1) << ADDR_BITS;
    localparam int ROW_WORDS = 1024;

    typedef enum logic [1:0] {IDLE, ARMED, TRIGGERED, HELD} record_t;

    // Writer position; the ring address is the low bits of the word count
    logic [ADDR_BITS-1:0] ring_address;
    logic [TOTAL-1:0] sent_total;
    logic [TOTAL-1:0] claimed_total;
    logic [TOTAL-1:0] written_total;
    logic [3:0]  set_word;

    assign ring_address = sent_total[ADDR_BITS-1:0];
    logic [11:0] taken_position;

    // Burst in progress
    logic        bursting;
    logic        padding;
    logic [10:0] burst_left;

    // End of the record from the solve side, as a FIFO position
    logic        end_known;
    logic [15:0] end_record;
    logic [11:0] end_position;

    // Record table
    record_t     state;
    logic [15:0] current;
    logic [15:0] dead;
    logic [20:0] record_depth;
    logic [21:0] record_post;
    logic [20:0] pre_sets;
    logic [TOTAL-1:0] offset_total;
    logic [ADDR_BITS-1:0] offset_address;
    assign offset_address = offset_total[ADDR_BITS-1:0];
    logic [25:0] record_words;

    // Size the next command: to the end of the row, or to the end of the record
    logic [10:0] row_left;
    logic [11:0] end_left;
    logic [10:0] next_words;
    logic        can_issue;

    // Count the words to the end in a register, used only once the end has been known a cycle
    // with no new end taken. While a record is followed only its own end counts. Otherwise any
    // end counts, because a record shorter than the row needs it before its start set is written.
    logic end_settled;
    logic end_checked;
    logic following;

    assign following = state == ARMED || state == TRIGGERED;

    always_ff @(posedge clk) begin
        end_left    <= end_position - taken_position;
        end_checked <= !rst && end_known && !end_new && (!following || end_record == current);
    end

    assign end_settled = end_known && end_checked;
    assign row_left    = 11'(ROW_WORDS) - 11'(ring_address[9:0]);
    assign next_words  = (end_settled && end_left < 12'(row_left)) ? end_left[10:0] : row_left;

    // Decide on registered figures after three idle cycles, so that none of them is older than a
    // burst. The FIFO's count lags the words written, which only delays a command.
    logic [10:0] words_early;
    logic [10:0] words_ready;
    logic        enough;
    logic [2:0]  idle;

    always_ff @(posedge clk) begin
        words_early <= next_words;
        words_ready <= words_early;
        enough      <= fifo_available >= 12'(words_early);
        idle        <= rst ? 3'b000 : {idle[1:0], !bursting && !cmd_valid};
    end

    assign can_issue = idle == 3'b111 && !bursting && !cmd_valid && words_ready != 11'd0 && enough && !solve_lost;

    assign cmd_write = 1'b1;
    assign wr_valid  = bursting && (padding || fifo_valid);
    assign wr_data   = padding ? 32'd0 : fifo_data[31:0];
    assign fifo_take = bursting && !padding && fifo_valid && wr_ready;

    // Gather the tag bits of each set; its flags come with word 15
    logic [59:0] tag_bits;
    logic        word_done;
    logic        set_word_last;
    logic [15:0] tag_record;
    logic [20:0] tag_post_less;
    logic [20:0] tag_depth;
    logic        tag_start;
    logic        tag_trigger;
    logic [TOTAL-1:0] set_total;

    logic [1:0] unused_tag_pad;
    assign unused_tag_pad = tag_bits[1:0];

    assign word_done     = wr_valid && wr_ready;
    assign set_word_last = set_word == 4'd15;
    assign tag_record    = tag_bits[17:2];
    assign tag_post_less = tag_bits[38:18];
    assign tag_depth     = tag_bits[59:39];
    assign tag_start     = fifo_data[32];
    assign tag_trigger   = fifo_data[33];

    always_ff @(posedge clk) begin
        if (word_done && !padding) begin
            tag_bits[4 * set_word +: 4] <= fifo_data[35:32];
            if (set_word == 4'd0) begin
                set_total   <= sent_total;
            end
        end
    end

    // Compare the set's record number as soon as its words 1 to 4 are in, well before word 15
    logic record_dead;
    logic record_current;

    always_ff @(posedge clk) begin
        record_dead    <= tag_record == dead;
        record_current <= tag_record == current;
    end

    // Keep the trigger set's position until its word 15 is written
    // Register the kept pre-trigger sets and the set's start, which change at least 15 words
    // before the next word 15
    logic [20:0]      kept;
    logic [TOTAL-1:0] offset_next;
    logic [25:0]      words_next;

    always_ff @(posedge clk) begin
        kept        <= pre_sets;
        offset_next <= set_total - (TOTAL'(kept) << 4);
        words_next  <= (26'(kept) + 26'(record_post)) << 4;
    end

    // Count the pre-trigger sets kept, up to the depth. The start set clears the count through the
    // reset input and then sets bit 0, unless the depth is 0 and no set is kept.
    logic set_tags;
    logic start_set;
    logic pre_step;

    assign set_tags  = word_done && !padding && set_word_last;
    assign start_set = set_tags && tag_start && !record_dead;
    assign pre_step  = set_tags && !start_set && state == ARMED && record_current && !tag_trigger
                    && pre_sets != record_depth;

    always_ff @(posedge clk) begin
        if (rst || start_set)
            pre_sets[20:1] <= '0;
        else if (pre_step)
            pre_sets[20:1] <= pre_sets[20:1] + 20'(pre_sets[0]);
        if (rst)
            pre_sets[0] <= 1'b0;
        else if (start_set)
            pre_sets[0] <= tag_depth != '0;
        else if (pre_step)
            pre_sets[0] <= !pre_sets[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sent_total     <= '0;
            claimed_total  <= '0;
            written_total  <= '0;
            taken_position <= '0;
            set_word       <= '0;
            bursting       <= 1'b0;
            padding        <= 1'b0;
            burst_left     <= '0;
            cmd_valid      <= 1'b0;
            cmd_addr       <= '0;
            cmd_words      <= '0;
            end_known      <= 1'b0;
            end_record     <= '0;
            end_position   <= '0;
            state          <= IDLE;
            current        <= '0;
            dead           <= '0;
            record_depth   <= '0;
            record_post    <= '0;
            offset_total   <= '0;
            record_words   <= '0;
        end else begin
            // Issue a command, with data from the FIFO once it is accepted
            if (can_issue) begin
                cmd_valid <= 1'b1;
                cmd_addr  <= 25'(ring_address);
                cmd_words <= words_ready;
            end
            if (cmd_valid && cmd_ready) begin
                cmd_valid     <= 1'b0;
                bursting      <= 1'b1;
                burst_left    <= cmd_words;
                claimed_total <= sent_total + TOTAL'(cmd_words);
            end

            if (word_done) begin
                sent_total   <= sent_total + 1'b1;
                if (!padding) begin
                    taken_position <= taken_position + 12'd1;
                    set_word       <= set_word + 4'd1;
                end
                burst_left <= burst_left - 11'd1;
                if (burst_left == 11'd1) begin
                    bursting      <= 1'b0;
                    padding       <= 1'b0;
                    written_total <= claimed_total;
                end
            end

            // A reset of the solve side empties the FIFO under a command, so finish it with zeros.
            // The next word taken starts a set again.
            if (solve_lost) begin
                taken_position <= '0;
                set_word       <= '0;
                end_known      <= 1'b0;
                state          <= IDLE;
                if (cmd_valid || bursting) padding <= 1'b1;
            end

            // Follow the record from the tags of each written set
            if (word_done && !padding && set_word_last) begin
                if (tag_start && !record_dead) begin
                    state        <= ARMED;
                    current      <= tag_record;
                    record_depth <= tag_depth;
                    record_post  <= 22'(tag_post_less) + 22'd1;
                    if (tag_trigger) begin
                        state          <= TRIGGERED;
                        offset_total   <= set_total;
                        record_words   <= 26'(22'(tag_post_less) + 22'd1) << 4;
                    end
                end else if (state == ARMED && record_current) begin
                    if (tag_trigger) begin
                        state          <= TRIGGERED;
                        offset_total   <= offset_next;
                        record_words   <= words_next;
                    end
                end
            end

            // Hold the record once its last word is written
            if (state == TRIGGERED && end_settled && end_record == current && end_left == 12'd0
                && idle == 3'b111 && !bursting && !cmd_valid) begin
                state     <= HELD;
                end_known <= 1'b0;
            end

            // Refuse an end that comes with a release, because such an end always belongs to a
            // released record
            if (end_new && !release_new && end_data[27:12] != dead) begin
                end_known    <= 1'b1;
                end_record   <= end_data[27:12];
                end_position <= end_data[11:0];
            end

            if (release_new) begin
                dead <= release_data;
                if (current == release_data) state <= IDLE;
                if (end_record == release_data) end_known <= 1'b0;
            end
        end
    end

    // Check a readout range: the current record, triggered or held, written and not overwritten
    logic [TOTAL-1:0] written_since;
    logic [25:0]      written_words;

    // Answer checks only once the counts below have followed the trigger
    logic [2:0] shown_history;
    logic       state_settled;

    always_ff @(posedge clk) begin
        shown_history <= rst ? 3'b000 : {shown_history[1:0], state == TRIGGERED || state == HELD};
    end

    assign state_settled = (state == TRIGGERED || state == HELD) && shown_history == 3'b111;

    // Count the written words in two registers; the count only lags the writes
    always_ff @(posedge clk) begin
        written_since <= written_total - offset_total;
        written_words <= (written_since > TOTAL'(record_words)) ? record_words : 26'(written_since);
    end

    logic             check_taken;
    logic             check_listed_valid;
    logic [15:0]      check_record_held;
    logic [25:0]      check_end;
    logic [TOTAL-1:0] check_first;
    logic             check_empty;
    logic             check_listed;
    logic             check_within;
    logic [TOTAL-1:0] claimed_since;

    always_ff @(posedge clk) begin
        check_taken       <= !rst && check_valid;
        check_record_held <= check_record;
        check_end         <= 26'(check_offset) + 26'(check_words);
        check_empty       <= check_words == 11'd0;
        check_first       <= offset_total + TOTAL'(check_offset);

        check_listed  <= check_taken && state_settled && check_record_held == current && !check_empty;
        check_within  <= check_end <= written_words;
        claimed_since <= claimed_total - check_first;
        check_address <= 25'(check_first[ADDR_BITS-1:0]);
    end

    always_ff @(posedge clk) begin
        check_listed_valid <= !rst && check_taken;
        check_done         <= !rst && check_listed_valid;
        check_ok           <= check_listed && check_within && claimed_since <= MEMORY_WORDS;
    end

    // Report the table to the solve side
    logic             wrap;
    logic             shown;
    logic [TOTAL-1:0] record_end;

    assign shown = state == TRIGGERED || state == HELD;

    always_ff @(posedge clk) begin
        record_end <= TOTAL'(offset_address) + TOTAL'(record_words);
        wrap       <= record_end > MEMORY_WORDS;
    end

    always_ff @(posedge clk) begin
        mirror <= {shown ? record_words[25:4] : 22'd0, wrap && shown, shown ? written_words : 26'd0,
                   shown ? 25'(offset_address) : 25'd0, current, state};
    end

endmodule
