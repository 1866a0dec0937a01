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
    logic [47:0] mac;
    logic [15:0] port, length;
    logic [31:0] ip, first_word;
    logic        first_last;
    logic [1:0]  first_bytes;
    logic [9:0]  words, last_word;
    logic        length_ok, accept, start, ending, counted;
    logic [1:0]  hold;

    assign length_ok = tx_length != 16'd0 && below(tx_length, 16'(MAX_PAYLOAD + 1));

    // Accept beats while idle or in the body, and always while skipping a refused datagram
    assign tx_ready = !rst && hold == 2'd0 && (state == SKIP || ((state == IDLE || state == BODY) && fifo_room));
    assign accept   = tx_valid && tx_ready;
    assign start    = accept && tx_first && state != SKIP;
    assign ending   = accept && state == BODY && !tx_first && tx_last;

    always_comb begin
        fifo_write = 1'b0;
        fifo_data  = '0;
        case (state)
            META0:   begin fifo_write = fifo_room; fifo_data = {4'd0, mac[47:16]}; end
            META1:   begin fifo_write = fifo_room; fifo_data = {4'd0, mac[15:0], port}; end
            META2:   begin fifo_write = fifo_room; fifo_data = {4'd0, ip}; end
            META3:   begin fifo_write = fifo_room; fifo_data = {4'd0, length, 16'd0}; end
            FIRST:   begin fifo_write = fifo_room; fifo_data = {first_last, 1'b0, first_bytes, first_word}; end
            BODY:    begin
                fifo_write = accept && !tx_first && !counted;
                fifo_data  = {tx_last, 1'b0, tx_bytes, tx_data};
            end
            default: ;
        endcase
    end

    // Publish a datagram only when its word count and last byte count match tx_length
    assign fifo_commit  = (state == FIRST && fifo_room && first_last && counted && first_bytes == length[1:0])
                          || (ending && !counted && words == last_word && tx_bytes == length[1:0]);
    assign fifo_discard = (state == FIRST && fifo_room && first_last && !fifo_commit)
                          || (ending && !fifo_commit) || (state == BODY && accept && tx_first);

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
                IDLE, BODY: begin
                    // Count words written, the first one included, and note when the last one is in
                    if (accept && state == BODY && !tx_first && !counted) begin
                        words <= words + 10'd1;
                        if (words == last_word) counted <= 1'b1;
                    end
                    if (ending) state <= IDLE;
                    if (start) begin
                        mac         <= tx_dst_mac;
                        port        <= tx_dst_port;
                        ip          <= tx_dst_ip;
                        length      <= tx_length;
                        first_word  <= tx_data;
                        first_last  <= tx_last;
                        first_bytes <= tx_bytes;
                        words       <= 10'd1;
                        last_word   <= 10'((tx_length - 16'd1) >> 2);
                        counted     <= below(tx_length, 16'd5);
                        if (!length_ok) begin
                            refused_toggle <= !refused_toggle;
                            hold           <= 2'd3;
                            state <= tx_last ? IDLE : SKIP;
                        end else begin
                            state <= META0;
                        end
                    end else if (accept && state == IDLE && !tx_last) begin
                        state <= SKIP;
                    end
                end
                META0:   if (fifo_room) state <= META1;
                META1:   if (fifo_room) state <= META2;
                META2:   if (fifo_room) state <= META3;
                META3:   if (fifo_room) state <= FIRST;
                FIRST:   if (fifo_room) state <= first_last ? IDLE : BODY;
                SKIP:    if (accept && tx_last) state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

endmodule
