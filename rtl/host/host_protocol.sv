// Host register protocol

module host_protocol (
    input  logic         clk,
    input  logic         reset,

    // Datagrams from the MAC/IP unit
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [31:0]  rx_data,
    input  logic         rx_first,
    input  logic         rx_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   rx_bytes,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [47:0]  rx_src_mac,
    input  logic [31:0]  rx_src_ip,
    input  logic [15:0]  rx_src_port,
    input  logic [15:0]  rx_length,

    // Register bus master
    output logic         bus_req,
    output logic         bus_we,
    output logic [19:0]  bus_addr,
    output logic [31:0]  bus_wdata,
    input  logic         bus_ack,
    input  logic [31:0]  bus_rdata,

    input  logic         swap_pending,

    // Readout ranges waiting in the transmitter [mem_clk]
    input  logic         range_wait,
    input  logic         range_pending,

    // Session state for read-back
    output logic         session_open,
    output logic [15:0]  session_id,
    output logic [15:0]  expected,

    // Answer store write port
    output logic         answer_write,
    output logic [9:0]   answer_address,
    output logic [31:0]  answer_data,

    // Answer descriptor to the mem_clk side, four-phase
    output logic         desc_req,
    input  logic         desc_ack,
    output logic [127:0] desc_header,
    output logic [1:0]   desc_slot,
    output logic [8:0]   desc_words,
    output logic [47:0]  desc_mac,
    output logic [31:0]  desc_ip,
    output logic [15:0]  desc_port,
    output logic         desc_readout,
    output logic [31:0]  desc_record,
    output logic [24:0]  desc_offset,
    output logic [25:0]  desc_length
);

    localparam logic [15:0] MAGIC = 16'h4448;

    localparam logic [7:0] OP_OPEN    = 8'h01;
    localparam logic [7:0] OP_READ    = 8'h02;
    localparam logic [7:0] OP_WRITE   = 8'h03;
    localparam logic [7:0] OP_READOUT = 8'h04;

    localparam logic [2:0] STATUS_OK    = 3'd0;
    localparam logic [2:0] STATUS_BUSY  = 3'd1;
    localparam logic [2:0] STATUS_STALE = 3'd2;
    localparam logic [2:0] STATUS_ERROR = 3'd3;

    typedef enum logic [3:0] {
        HEADER, CHECK, PREREAD, DECIDE, EXECUTE, READ_ISSUE, READ_WAIT,
        WRITE_ISSUE, WRITE_WAIT, RANGE, FINISH, STORE, DRAIN, SEND, SEND_WAIT
    } state_t;
    state_t state;

    // Synchronize the descriptor ack. The synchronizer stays out of the solve_clk reset,
    // because a cleared copy would let a new descriptor replace one that mem_clk still sends.
    logic ack_synced, handshake_idle;

    cdc_sync ack_sync (.clk, .rst(1'b0), .async_in(desc_ack), .sync_out(ack_synced));

    assign handshake_idle = !desc_req && !ack_synced;

    // Received header
    logic [1:0]  header_index;
    logic [15:0] magic, session, sequence_number, count;
    logic [7:0]  opcode;
    logic [31:0] argument;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    logic        seen_last;

    logic [2:0][31:0] early;
    logic [1:0]       early_index, early_total;

    // Session state
    logic [15:0] open_first;
    logic [31:0] open_tag;
    logic [15:0] session_counter;
    logic [15:1] session_step;

    // Stored answer headers, one per slot q mod 4, as two block RAM words: the argument, and bits 15..2
    // of the sequence with the opcode, error flag and count. The slot is addressed from the arriving
    // sequence word, so the slow RAM output can be held a cycle before the compare and still be judged
    // in CHECK. The argument word is read from CHECK on.
    (* ram_style = "block", no_rw_check *) logic [31:0] slot_store [8];

    logic [3:0]  slot_valid;
    logic [31:0] slot_word, slot_argument;
    logic [26:0] slot_held;
    logic [1:0]  slot_read;
    logic        slot_match;
    logic [2:0]  slot_opcode;
    logic        slot_error;
    logic [8:0]  slot_count;

    assign slot_argument = slot_word;

    // Execution
    logic [1:0]  slot;
    logic [8:0]  word_index;
    logic        send_needed;

    // Judge the received header, the count against the length as the count arrives
    logic        opcode_known, count_fits, length_ok, header_ok;
    logic [15:0] arriving_count;
    logic [10:0] write_length;
    logic [8:0]  next_index;
    logic        final_word;

    // Compare with constants bit by bit, so that no carry chain is built for them
    logic count_small;

    assign arriving_count = rx_data[31:16];
    assign count_small    = arriving_count[15:9] == 0 && (!arriving_count[8] || arriving_count[7:0] == 0);
    assign write_length   = 11'd16 + {arriving_count[8:0], 2'b00};
    assign opcode_known   = opcode == OP_OPEN || opcode == OP_READ || opcode == OP_WRITE || opcode == OP_READOUT;

    // Judge the count as plain terms. A case with a default gives length_ok a synchronous
    // clear of its own, which takes a whole tile.
    assign count_fits = (opcode == OP_OPEN && arriving_count == 0 && rx_length == 16'd16)
                        || (opcode == OP_READ && arriving_count != 0 && count_small && rx_length == 16'd16)
                        || (opcode == OP_WRITE && arriving_count != 0 && count_small
                            && rx_length[15:11] == 0 && rx_length[10:0] == write_length)
                        || (opcode == OP_READOUT && arriving_count == 16'd2 && rx_length == 16'd24);

    assign header_ok = magic == MAGIC && opcode_known && length_ok;

    // Classify a request of the open session by its distance from the expected sequence
    logic [15:0] distance;
    logic        in_order, recent;

    assign distance = sequence_number - expected;
    assign in_order = distance == 16'd0;
    assign recent   = &distance[15:2];

    // Refuse shadow writes and swap requests while a swap is pending
    logic [19:0] write_first;
    logic [9:0]  write_low;
    logic [10:0] write_high;
    logic        high_above, high_at, high_below, ends_above;
    logic        writes_shadow, writes_command, sets_swap, busy;

    // Add the count to the low nine bits only and judge the end from their carry and the high bits
    assign write_first = argument[19:0];
    assign write_low   = {1'b0, write_first[8:0]} + {1'b0, count[8:0]};
    assign write_high  = write_first[19:9];
    assign high_above  = write_high[10:8] != 0 || (write_high[7] && write_high[6:0] != 0);
    assign high_at     = write_high == 11'h080;
    assign high_below  = write_high == 11'h07F;

    // The last word written lies above 0x10000 when the end is beyond it
    assign ends_above  = high_above || (high_at && write_low[9])
                         || (((high_at && !write_low[9]) || (high_below && write_low[9])) && write_low[8:0] != 0);

    assign writes_shadow  = write_first[19:18] == 0 && ends_above;
    assign writes_command = write_first[19:2] == 0 && write_first[1:0] != 2'd3
                            && (write_low[9:2] != 0 || write_low[1:0] == 2'd3);

    // Judge the header in CHECK, which is at least a cycle before DECIDE, so the decision
    // takes registered terms only
    logic judged_session, judged_in_order, judged_copy, judged_shadow, judged_command;

    assign sets_swap = judged_command && early[2'd2 - argument[1:0]][1];
    assign busy      = opcode == OP_WRITE && swap_pending && (judged_shadow || sets_swap);

    // Check a readout range against the size of the SDRAM
    logic [26:0] readout_end;
    logic        readout_ok, range_ok;

    assign readout_end = {2'b0, early[0][24:0]} + {1'b0, early[1][25:0]};
    assign range_ok    = early[1] != 0 && early[0][31:25] == 0 && early[1][31:26] == 0
                         && !readout_end[26] && (!readout_end[25] || readout_end[24:0] == 0);

    // Register the verdict, which FINISH uses at least two cycles after the last range word
    always_ff @(posedge clk) readout_ok <= range_ok;

    // Answer header and destination. mem_clk reads them straight from the request's registers, the slot
    // RAM and the session registers, which stay still from SEND until the ack because no request is taken.
    logic       answer_open, answer_copy;
    logic [2:0] answer_status;
    logic [8:0] answer_count;

    assign desc_header = {MAGIC, 5'b10000, answer_copy ? slot_opcode : opcode[2:0],
                          5'd0, answer_copy ? (slot_error ? STATUS_ERROR : STATUS_OK) : answer_status,
                          answer_open ? session_id : session, answer_open ? open_first : sequence_number,
                          answer_copy ? slot_argument : argument,
                          7'd0, desc_words, 16'd0};
    assign desc_words  = answer_copy ? slot_count : answer_count;
    assign desc_slot   = slot;
    assign desc_mac    = source_mac;
    assign desc_ip     = source_ip;
    assign desc_port   = source_port;
    assign desc_record = argument;
    assign desc_offset = early[0][24:0];
    assign desc_length = early[1][25:0];

    assign slot_read = state == HEADER && header_index == 2'd1 ? rx_data[1:0] : sequence_number[1:0];

    // Store the answer header, the argument in FINISH and the rest in STORE
    always_ff @(posedge clk) begin
        slot_word  <= slot_store[{slot_read, state != HEADER}];
        slot_held  <= slot_word[26:0];
        slot_match <= slot_held[26:13] == sequence_number[15:2];
        if (state == FINISH || state == STORE)
            slot_store[{slot, state == FINISH}] <= state == FINISH ? argument
                : {5'd0, sequence_number[15:2], opcode[2:0], opcode == OP_READOUT && !readout_ok,
                   opcode == OP_READ ? count[8:0] : 9'd0};
    end

    // Copy the word to write into its own register and clear the others, so the write data is an OR.
    // The copies follow their sources all through WRITE_ISSUE and hold from the request to the ack.
    logic              write_early, write_ready;
    logic [2:0][31:0]  early_data;
    logic [31:0]       received_data;

    // Judge the last word from the index that the ack will step to
    assign next_index  = word_index + 1'b1;
    assign final_word  = next_index == count[8:0];

    assign write_early = word_index < 9'd3;
    assign write_ready = write_early || (!seen_last && rx_valid && !(rx_last && !final_word));
    assign bus_wdata   = early_data[0] | early_data[1] | early_data[2] | received_data;

    // Issue the address and direction straight from the request, whose word index moves only
    // at an ack
    assign bus_addr = argument[19:0] + {11'd0, word_index};
    assign bus_we   = opcode == OP_WRITE;

    always_ff @(posedge clk) begin
        if (state == WRITE_ISSUE) begin
            for (int i = 0; i < 3; i++) early_data[i] <= write_early && word_index[1:0] == 2'(i) ? early[i] : 32'd0;
            received_data <= write_early ? 32'd0 : rx_data;
        end
    end

    // Hold a read or readout whose slot still keeps the range of a waiting readout, because
    // its answer words would overwrite that range before the transmitter loads it. A range
    // waits only for the newest readout answered, so the slot is the one of the last readout
    // executed here. The verdict is registered from the sequence word, which is still from
    // HEADER on, so that rx_ready stays a shallow decode.
    logic       wait_synced, pending_synced, slot_pending;
    logic [1:0] readout_slot;

    cdc_sync #(.WIDTH(2)) range_sync (
        .clk, .rst(reset), .async_in({range_wait, range_pending}), .sync_out({wait_synced, pending_synced})
    );

    always_ff @(posedge clk) begin
        if (reset)                             readout_slot <= '0;
        else if (state == RANGE && readout_ok) readout_slot <= slot;
        slot_pending <= !reset && pending_synced && readout_slot == sequence_number[1:0]
                        && (opcode == OP_READ || opcode == OP_READOUT);
    end

    // Drop the requests that arrive while a readout answer or a held request waits for a
    // range to start. The waiting request's registers cannot take them, and the receive
    // FIFO would fill behind a hold that can last a whole record.
    logic dropping;

    assign dropping = (state == SEND_WAIT && wait_synced) || (state == EXECUTE && slot_pending);

    // Receive, judge and execute one request at a time
    assign rx_ready = !reset && (state == HEADER || state == PREREAD || state == DRAIN || dropping
                                 || (state == WRITE_ISSUE && word_index > 9'd2 && !seen_last));

    // Keep the session counter out of the reset, so a session opened after a solve_clk
    // reset never gets the number of the session before it. The open session has the
    // number last counted.
    initial session_counter = '0;

    assign session_id   = session_counter;
    assign session_step = session_counter[15:1] + 15'(session_counter[0]);

    always_ff @(posedge clk) begin
        if (reset) begin
            state        <= HEADER;
            header_index <= '0;
            seen_last    <= 1'b0;
            session_open <= 1'b0;
            slot_valid   <= '0;
            bus_req      <= 1'b0;
            answer_write <= 1'b0;
            desc_req     <= 1'b0;
            send_needed  <= 1'b0;
        end else begin
            bus_req      <= state == READ_ISSUE || (state == WRITE_ISSUE && write_ready);
            answer_write <= state == RANGE || (state == READ_WAIT && bus_ack);

            // Count the early words from CHECK on
            if (state == CHECK || (state == PREREAD && rx_valid))
                early_index <= {2{state == PREREAD}} & (early_index + 1'b1);

            case (state)
                HEADER: if (rx_valid) begin
                    header_index <= header_index + 1'b1;
                    seen_last    <= rx_last;
                    case (header_index)
                        2'd0: begin
                            magic       <= rx_data[31:16];
                            opcode      <= rx_data[15:8];
                            source_mac  <= rx_src_mac;
                            source_ip   <= rx_src_ip;
                            source_port <= rx_src_port;
                        end
                        2'd1: {session, sequence_number} <= rx_data;
                        2'd2: argument <= rx_data;
                        default: begin
                            count     <= arriving_count;
                            length_ok <= count_fits;
                        end
                    endcase

                    // Resynchronize on the first word, and drop a datagram shorter than its header
                    if (header_index == 2'd0 && !rx_first) begin
                        header_index <= '0;
                        if (!rx_last) begin
                            send_needed <= 1'b0;
                            state       <= DRAIN;
                        end
                    end else if (rx_last && header_index != 2'd3) begin
                        header_index <= '0;
                    end else if (header_index == 2'd3) begin
                        state <= CHECK;
                    end
                end

                CHECK: begin
                    judged_session  <= session_open && session == session_id;
                    judged_in_order <= in_order;
                    judged_copy     <= recent && slot_valid[sequence_number[1:0]]
                                       && slot_match;
                    slot_opcode     <= slot_held[12:10];
                    slot_error      <= slot_held[9];
                    slot_count      <= slot_held[8:0];
                    judged_shadow   <= writes_shadow;
                    judged_command  <= writes_command;
                    header_index    <= '0;
                    send_needed  <= 1'b0;
                    early_total  <= {opcode == OP_READOUT || (opcode == OP_WRITE && count[15:1] != 0),
                                     opcode == OP_WRITE && (count[15:2] != 0 || count[0])};
                    if (!header_ok)
                        state <= seen_last ? HEADER : DRAIN;
                    else if (opcode == OP_WRITE || opcode == OP_READOUT)
                        state <= seen_last ? HEADER : PREREAD;
                    else
                        state <= DECIDE;
                end

                // Take the first data words, which decide BUSY and hold the readout range
                PREREAD: if (rx_valid) begin
                    early[early_index] <= rx_data;
                    seen_last          <= rx_last;
                    if (early_index + 1'b1 == early_total)
                        state <= DECIDE;
                    else if (rx_last)
                        state <= HEADER;
                end

                DECIDE: begin
                    slot         <= sequence_number[1:0];
                    word_index   <= '0;
                    desc_readout  <= 1'b0;
                    answer_open   <= opcode == OP_OPEN;
                    answer_copy   <= opcode != OP_OPEN && judged_session && !judged_in_order && judged_copy;
                    answer_status <= STATUS_OK;
                    answer_count  <= '0;

                    if (opcode == OP_OPEN) begin
                        send_needed <= 1'b1;
                        if (!(session_open && argument == open_tag)) begin
                            // Skip session number 0, which open requests carry. Only bit 0 needs the wrap,
                            // so the counter is not given a clear of its own.
                            session_counter <= {session_step, !session_counter[0] || &session_counter[15:1]};
                            session_open    <= 1'b1;
                            open_tag        <= argument;
                            open_first      <= sequence_number;
                            expected        <= sequence_number;
                            slot_valid      <= '0;
                        end
                        state <= seen_last ? SEND : DRAIN;
                    end else if (!judged_session) begin
                        answer_status <= STATUS_STALE;
                        send_needed   <= 1'b1;
                        state         <= seen_last ? SEND : DRAIN;
                    end else begin
                        if (judged_in_order && busy) begin
                            answer_status <= STATUS_BUSY;
                            send_needed   <= 1'b1;
                            state         <= seen_last ? SEND : DRAIN;
                        end else if (judged_in_order) begin
                            state <= EXECUTE;
                        end else if (judged_copy) begin
                            send_needed <= 1'b1;
                            state       <= seen_last ? SEND : DRAIN;
                        end else begin
                            state <= seen_last ? HEADER : DRAIN;
                        end
                    end
                end

                // Keep the answer store still while the mem_clk side reads it
                EXECUTE: if (handshake_idle && !slot_pending) begin
                    case (opcode)
                        OP_READ:    state <= READ_ISSUE;
                        OP_WRITE:   state <= WRITE_ISSUE;
                        OP_READOUT: state <= RANGE;
                        default:    state <= FINISH;
                    endcase
                end

                // Keep a readout's session and sequence in the first data word of its slot, where
                // the transmitter loads them once no range streams
                RANGE: begin
                    answer_address <= {slot, 8'd0};
                    answer_data    <= {session, sequence_number};
                    state          <= FINISH;
                end

                READ_ISSUE: state <= READ_WAIT;

                READ_WAIT: if (bus_ack) begin
                    answer_address <= {slot, word_index[7:0]};
                    answer_data    <= bus_rdata;
                    state        <= READ_ISSUE;
                    if (final_word) state <= FINISH;
                end

                WRITE_ISSUE: begin
                    if (word_index < 9'd3) begin
                        state <= WRITE_WAIT;
                    end else if (seen_last) begin
                        // The datagram ended before its count: stop without an answer, as after a reset
                        state <= HEADER;
                    end else if (rx_valid) begin
                        seen_last <= rx_last;
                        if (rx_last && !final_word) begin
                            state <= HEADER;
                        end else begin
                            state <= WRITE_WAIT;
                        end
                    end
                end

                WRITE_WAIT: if (bus_ack) begin
                    word_index   <= next_index;
                    state        <= WRITE_ISSUE;
                    if (final_word) state <= FINISH;
                end

                // Store the answer in its slot and advance the expected sequence_number
                FINISH: begin
                    slot_valid[slot] <= 1'b1;
                    expected         <= expected + 1'b1;

                    answer_status <= opcode == OP_READOUT && !readout_ok ? STATUS_ERROR : STATUS_OK;
                    answer_count  <= opcode == OP_READ ? count[8:0] : 9'd0;
                    desc_readout  <= opcode == OP_READOUT && readout_ok;
                    send_needed   <= 1'b1;
                    state         <= STORE;
                end

                STORE: state <= seen_last ? SEND : DRAIN;

                DRAIN: if (rx_valid && rx_last) state <= send_needed ? SEND : HEADER;

                SEND: if (handshake_idle) begin
                    desc_req <= 1'b1;
                    state    <= SEND_WAIT;
                end

                SEND_WAIT: if (ack_synced) begin
                    desc_req <= 1'b0;
                    state    <= HEADER;
                end

                default: state <= HEADER;
            endcase

            if (state == READ_WAIT && bus_ack) word_index <= next_index;
        end
    end

endmodule
