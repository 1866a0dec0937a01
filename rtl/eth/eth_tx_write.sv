// Datagram writer into the transmit FIFO

module eth_tx_write
    import eth_pkg::*;
(
    input  logic        clk,
    input  logic        rst,

    input  logic        tx_valid,
    output logic        tx_ready,
    input  logic [31:0] tx_data,
    input  logic        tx_first,
    input  logic        tx_last,
    input  logic [1:0]  tx_bytes,
    input  logic [47:0] tx_dst_mac,
    input  logic [31:0] tx_dst_ip,
    input  logic [15:0] tx_dst_port,
    input  logic [15:0] tx_length,

    input  logic        fifo_room,
    output logic        fifo_write,
    output logic [35:0] fifo_data,
    output logic        fifo_commit,
    output logic        fifo_discard,

    output logic        refused_toggle
);

    typedef enum logic [2:0] {IDLE, META0, META1, META2, META3, FIRST, BODY, SKIP} state_t;

    state_t      state;
    logic [1:0]  length_bytes;
    logic [9:0]  words, last_word;
    logic        length_ok, heading, accept, ending, counted;
    logic [1:0]  hold;

    assign length_ok = tx_length != 16'd0 && below(tx_length, 16'(MAX_PAYLOAD + 1));

    // Leave the first word of a datagram waiting until its metadata is written, so that the
    // destination and length are written straight from the stream, which holds them with it.
    // Take beats in the body and always while skipping a refused datagram.
    assign heading  = tx_valid && tx_first && hold == 2'd0;
    assign tx_ready = !rst && hold == 2'd0
                      && (state == SKIP || ((state == FIRST || (state == BODY && !tx_first)) && fifo_room));
    assign accept   = tx_valid && tx_ready;
    assign ending   = accept && state == BODY && tx_last;

    always_comb begin
        fifo_write = 1'b0;
        fifo_data  = '0;
        case (state)
            META0:       begin fifo_write = fifo_room; fifo_data = {4'd0, tx_dst_mac[47:16]}; end
            META1:       begin fifo_write = fifo_room; fifo_data = {4'd0, tx_dst_mac[15:0], tx_dst_port}; end
            META2:       begin fifo_write = fifo_room; fifo_data = {4'd0, tx_dst_ip}; end
            META3:       begin fifo_write = fifo_room; fifo_data = {4'd0, tx_length, 16'd0}; end
            FIRST, BODY: begin
                fifo_write = accept && (state == FIRST || !counted);
                fifo_data  = {tx_last, 1'b0, tx_bytes, tx_data};
            end
            default: ;
        endcase
    end

    // Publish a datagram only when its word count and last byte count match tx_length
    assign fifo_commit  = accept && tx_last && tx_bytes == length_bytes
                          && ((state == FIRST && counted) || (state == BODY && !counted && words == last_word));
    assign fifo_discard = (accept && tx_last && (state == FIRST || state == BODY) && !fifo_commit)
                          || (state == BODY && heading);

    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            refused_toggle <= 1'b0;
            words          <= '0;
            hold           <= '0;
        end else begin
            // Pause after each refusal, so that refusals reach the counter at least four cycles apart
            if (hold != 2'd0) hold <= hold - 2'd1;
            if (fifo_discard) begin
                refused_toggle <= !refused_toggle;
                hold           <= 2'd3;
            end
            case (state)
                // Judge the length of a new datagram, and drop words outside a datagram
                IDLE: if (tx_valid && hold == 2'd0) begin
                    length_bytes <= tx_length[1:0];
                    words        <= 10'd1;
                    last_word    <= 10'((tx_length - 16'd1) >> 2);
                    counted      <= below(tx_length, 16'd5);
                    if (tx_first && length_ok) begin
                        state <= META0;
                    end else begin
                        if (tx_first) begin
                            refused_toggle <= !refused_toggle;
                            hold           <= 2'd3;
                        end
                        state <= SKIP;
                    end
                end
                META0:   if (fifo_room) state <= META1;
                META1:   if (fifo_room) state <= META2;
                META2:   if (fifo_room) state <= META3;
                META3:   if (fifo_room) state <= FIRST;
                FIRST:   if (accept) state <= tx_last ? IDLE : BODY;

                // Count words written, the first one included, and note when the last one is in.
                // A new datagram inside the body drops the unfinished one.
                BODY: begin
                    if (accept && !counted) begin
                        words   <= words + 10'd1;
                        counted <= words == last_word;
                    end
                    if (ending || heading) state <= IDLE;
                end
                SKIP:    if (accept && tx_last) state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

endmodule
