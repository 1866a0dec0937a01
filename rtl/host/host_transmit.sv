// Answer and data frame transmitter

module host_transmit (
    input  logic         clk,
    input  logic         reset,

    // Answer descriptor from the solve_clk side, four-phase
    input  logic         desc_req,
    output logic         desc_ack,
    input  logic [127:0] desc_header,
    input  logic [1:0]   desc_slot,
    input  logic [8:0]   desc_words,
    input  logic [47:0]  desc_mac,
    input  logic [31:0]  desc_ip,
    input  logic [15:0]  desc_port,
    input  logic         desc_readout,
    input  logic [31:0]  desc_record,
    input  logic [24:0]  desc_offset,
    input  logic [25:0]  desc_length,
    output logic         range_wait,
    output logic         range_pending,

    // Answer store read port
    output logic         answer_read,
    output logic [9:0]   answer_address,
    input  logic [31:0]  answer_data,

    // Readout engine
    output logic         readout_start,
    output logic [31:0]  readout_record,
    output logic [24:0]  readout_offset,
    output logic [25:0]  readout_length,
    input  logic         readout_busy,
    input  logic         frame_valid,
    input  logic [2:0]   frame_status,
    input  logic [24:0]  frame_offset,
    input  logic [8:0]   frame_count,
    output logic         frame_done,
    output logic         word_read,
    input  logic [31:0]  word_data,

    // Transmit FIFO of the MAC/IP unit
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [31:0]  tx_data,
    output logic         tx_first,
    output logic         tx_last,
    output logic [1:0]   tx_bytes,
    output logic [47:0]  tx_dst_mac,
    output logic [31:0]  tx_dst_ip,
    output logic [15:0]  tx_dst_port,
    output logic [15:0]  tx_length
);

    localparam logic [15:0] MAGIC   = 16'h4448;
    localparam logic [7:0]  OP_DATA = 8'h85;

    typedef enum logic [1:0] {IDLE, ANSWER, DATA, LOAD} state_t;
    state_t state;

    logic req_synced;

    cdc_sync req_sync (.clk, .rst(reset), .async_in(desc_req), .sync_out(req_synced));

    // Frame being sent. Answer headers are read from the held descriptor, which stays
    // still until the ack, and data frame headers from the head frame of the readout.
    logic [3:0][31:0] answer_header, data_header;
    logic [8:0]       words, index, last_index;
    logic             final_word;
    logic [1:0]       slot;
    logic [3:0]       position;
    logic             from_answer;
    logic             answered;

    // Destination and stamp of the running readout, and the destination of the range that
    // waits for it
    logic [47:0] data_mac, waiting_mac;
    logic [31:0] data_ip, waiting_ip;
    logic [15:0] data_port, waiting_port;
    logic [15:0] data_session, data_sequence;

    // Output queue, refilled through three stages: the block RAM read, a register straight
    // after the block RAM output, which is slow, and the source selection.
    (* ram_style = "distributed" *) logic [33:0] queue [4];
    logic [1:0]       queue_head, queue_tail;
    logic [2:0]       queue_count;
    logic [1:0]       in_flight, flight_first, flight_last;
    logic             flight_header, flight_answer;
    logic [31:0]      header_word, flight_word;
    logic [3:0][31:0] answer_word, data_word;
    logic [31:0]      answer_held;
    logic             data_select;
    logic             staged;
    logic [33:0]      staged_word;
    logic             issue, pop;

    // Copy the header word being issued and clear the other copies, so the words meet in an OR
    always_ff @(posedge clk) begin
        if (issue) begin
            for (int w = 0; w < 4; w++) begin
                answer_word[w] <= from_answer && position == 4'(3 - w) ? answer_header[w] : 32'd0;
                data_word[w]   <= !from_answer && position == 4'(3 - w) ? data_header[w] : 32'd0;
            end
        end
    end

    always_comb begin
        header_word = '0;
        for (int w = 0; w < 4; w++) header_word |= answer_word[w] | data_word[w];
    end

    always_ff @(posedge clk)
        if (staged) queue[queue_tail] <= staged_word;

    assign pop      = tx_valid && tx_ready;
    assign tx_valid = queue_count != 0;
    assign tx_data  = queue[queue_head][31:0];
    assign tx_first = queue[queue_head][33];
    assign tx_last  = queue[queue_head][32];
    assign tx_bytes = 2'd0;

    assign answer_header = desc_header;
    assign data_header   = {MAGIC, OP_DATA, 5'd0, frame_status, data_session, data_sequence,
                            7'd0, frame_offset, 7'd0, frame_count, 16'd0};

    assign issue = (state == ANSWER || state == DATA)
                   && ({1'b0, queue_count} + {3'd0, in_flight[0]} + {3'd0, in_flight[1]} + {3'd0, staged}) <= 4'd2;

    assign final_word = (position == 4'd3 && words == 0) || (position == 4'd4 && index == last_index);

    assign answer_read    = (issue && position == 4'd4) || state == LOAD;

    // Address the frame from the source it is sent from. from_answer moves only in IDLE, after
    // the last word of a frame, and the writer takes the destination while the first word
    // waits, before the fourth word can be issued.
    assign tx_dst_mac  = from_answer ? desc_mac : data_mac;
    assign tx_dst_ip   = from_answer ? desc_ip : data_ip;
    assign tx_dst_port = from_answer ? desc_port : data_port;
    assign answer_address = {slot, index[7:0]};
    assign word_read      = issue && position == 4'd4 && !from_answer;

    // A readout answer takes its range from the descriptor, which the range start reads no
    // more once it has passed, and its destination into the waiting copies, which the frames
    // of a streaming range do not use. Its session and sequence wait in the first data word
    // of its slot and are loaded from there once no range streams. One range can wait this
    // way, so a further readout answer waits until that range has started.
    logic       answer_next, range_busy, answer_done, readout_capture, load_done;
    logic [1:0] pending_slot;
    logic [8:0] next_words;

    assign answer_done = state == ANSWER && issue && final_word;
    assign load_done   = state == LOAD && index == 9'd2;

    assign range_busy  = readout_busy || readout_start;
    assign answer_next = req_synced && !answered && !(desc_readout && range_pending);
    assign next_words  = answer_next ? desc_words : frame_count;

    // Tell the solve side that a readout answer waits behind a streaming range. The load
    // itself takes three cycles only, so the answer waits for it without any drop.
    always_ff @(posedge clk)
        range_wait <= !reset && req_synced && !answered && desc_readout && range_pending && range_busy;

    // Take the range and destination in the cycle after the answer from the descriptor, which
    // is held until the ack has crossed. The registered enable keeps the answer's end off the
    // enable of about 180 flip-flops.
    always_ff @(posedge clk) begin
        if (readout_capture) begin
            pending_slot   <= slot;
            readout_record <= desc_record;
            readout_offset <= desc_offset;
            readout_length <= desc_length;
            waiting_mac    <= desc_mac;
            waiting_ip     <= desc_ip;
            waiting_port   <= desc_port;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state         <= IDLE;
            desc_ack      <= 1'b0;
            answered      <= 1'b0;
            range_pending <= 1'b0;
            readout_start <= 1'b0;
            frame_done    <= 1'b0;
            queue_head    <= '0;
            queue_tail    <= '0;
            queue_count   <= '0;
            in_flight     <= '0;
            staged        <= 1'b0;
            readout_capture <= 1'b0;
        end else begin
            frame_done <= state == DATA && issue && final_word;

            // Close the handshake once the request is withdrawn
            if (desc_ack && !req_synced) begin
                desc_ack <= 1'b0;
                answered <= 1'b0;
            end

            case (state)
                // Answers go first, a readout request waits for the previous range
                IDLE: begin
                    position    <= '0;
                    index       <= '0;
                    from_answer <= answer_next;
                    if (answer_next) begin
                        slot  <= desc_slot;
                        state <= ANSWER;
                    end else if (range_pending && !range_busy) begin
                        slot  <= pending_slot;
                        state <= LOAD;
                    end else if (frame_valid && !frame_done) begin
                        state <= DATA;
                    end

                    // Size the frame from whichever source goes next, four header words and the data words
                    words      <= next_words;
                    last_index <= next_words - 1'b1;
                    tx_length  <= {5'd0, next_words + 9'd4, 2'b00};
                end

                // Read the session and sequence from the slot, taken two cycles after the address
                // from answer_held, which holds the block RAM output first
                LOAD: begin
                    index <= index + 1'b1;
                    if (load_done) begin
                        data_mac                      <= waiting_mac;
                        data_ip                       <= waiting_ip;
                        data_port                     <= waiting_port;
                        {data_session, data_sequence} <= answer_held;
                        state                         <= IDLE;
                    end
                end

                default: if (issue) begin
                    if (position != 4'd4) begin
                        position <= position + 1'b1;
                    end else begin
                        index <= index + 1'b1;
                    end

                    // Finish the frame with its last word
                    if (final_word) begin
                        state <= IDLE;
                        if (state == ANSWER) begin
                            answered <= 1'b1;
                            desc_ack <= 1'b1;
                        end
                    end
                end
            endcase

            // Start a range once its stamp has been loaded. The flags are plain terms rather than
            // cleared flags, to keep them on the reset net.
            readout_start   <= load_done;
            readout_capture <= answer_done && desc_readout;
            range_pending   <= (range_pending && !load_done) || readout_capture;

            // Read the word issued, hold the block RAM output, then select the source
            in_flight <= {in_flight[0], issue};
            if (issue) begin
                flight_header <= position != 4'd4;
                flight_answer <= from_answer;
                flight_first[0]  <= position == 4'd0;
                flight_last[0]   <= final_word;
            end
            flight_word      <= header_word;
            flight_first[1]  <= flight_first[0];
            flight_last[1]   <= flight_last[0];
            answer_held      <= (flight_answer && !flight_header) || state == LOAD ? answer_data : 32'd0;
            data_select      <= !flight_answer && !flight_header;

            staged <= in_flight[1];
            if (in_flight[1])
                staged_word <= {flight_first[1], flight_last[1],
                                flight_word | answer_held | (data_select ? word_data : 32'd0)};
            if (staged) queue_tail <= queue_tail + 1'b1;
            queue_count <= queue_count + (staged ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
            if (pop) queue_head <= queue_head + 1'b1;
        end
    end

endmodule
