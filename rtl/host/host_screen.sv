// Host request screen

module host_screen (
    // Receive FIFO writes [eth_rx_clk]
    input  logic        rx_clk,
    input  logic        rx_rst,
    input  logic        fifo_write,
    input  logic [31:8] fifo_data,
    input  logic        fifo_commit,
    input  logic        fifo_discard,

    // Open session, 0 while none is open [solve_clk]
    input  logic        clk,
    input  logic        reset,
    input  logic [15:0] session,
    output logic        host_alive
);

    localparam logic [15:0] MAGIC = 16'h4448;

    // Count the words of each datagram up to its session word. Words 0 to 3 are the sender and
    // the UDP length. The count is masked rather than reset, so the screen adds no reset net.
    logic [2:0] position;
    logic       counting;

    assign counting = fifo_write && position != 3'd6;

    always_ff @(posedge rx_clk) begin
        position <= {3{!(rx_rst || fifo_commit || fifo_discard)}} & (position + {2'b0, counting});
    end

    // Check magic and opcode in word 4, then the session in word 5. The session is read as it
    // stands, because it changes only when an open request is executed, and a request that
    // carries the new number can only follow the answer to that open request. Each word is
    // compared as it is written and judged from the registered compares a cycle later, so
    // that no compare sits on the path into the verdict. The verdict is then ready two cycles
    // after word 5, and the receiver commits a datagram at least six cycles after its last word.
    logic header_seen, session_seen, header_good, opening_word, session_good;
    logic passed, opening;

    always_ff @(posedge rx_clk) begin
        header_seen  <= fifo_write && position == 3'd4;
        session_seen <= fifo_write && position == 3'd5;
        header_good  <= fifo_data[31:16] == MAGIC && fifo_data[15:11] == 0 && fifo_data[10:8] != 0
                        && fifo_data[10:8] <= 3'd4;
        opening_word <= fifo_data[10:8] == 3'd1;
        session_good <= session != 0 && fifo_data[31:16] == session;
    end

    always_ff @(posedge rx_clk) begin
        if (header_seen) begin
            passed  <= header_good;
            opening <= opening_word;
        end
        if (session_seen) passed <= passed && (opening || session_good);
    end

    // Flip the arrival toggle when a datagram that passed is committed. It keeps its level
    // through resets, so that a reset of either side never makes an arrival of its own.
    logic arrived;

    initial arrived = 1'b0;

    always_ff @(posedge rx_clk) begin
        if (fifo_commit && position == 3'd6 && passed) arrived <= !arrived;
    end

    // Pulse host_alive once for each flip
    logic arrived_synced, arrived_seen;

    cdc_sync arrival_sync (.clk, .rst(1'b0), .async_in(arrived), .sync_out(arrived_synced));

    initial arrived_seen = 1'b0;

    always_ff @(posedge clk) begin
        arrived_seen <= arrived_synced;
        host_alive   <= !reset && arrived_synced != arrived_seen;
    end

endmodule
