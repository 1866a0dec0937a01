// Dual-clock packet FIFO

module eth_fifo #(
    parameter int WIDTH = 36,
    parameter int DEPTH_LOG2 = 10
) (
    input  logic             wr_clk,
    input  logic             wr_domain_rst,
    output logic             wr_rst,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    input  logic             wr_commit,
    input  logic             wr_discard,
    output logic             wr_full,
    output logic             wr_room,

    input  logic             rd_clk,
    input  logic             rd_domain_rst,
    output logic             rd_rst,
    input  logic             rd_take,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data
);

    localparam int P = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

    logic         far_rd_rst, far_wr_rst;
    logic [P-1:0] wr_ptr, wr_published, wr_published_gray, wr_seen;
    logic [P-1:0] rd_ptr, rd_ptr_plus, rd_ptr_next, rd_gray, rd_seen, wr_after;
    logic [P-1:0] rd_gray_synced, wr_gray_synced;
    logic         write, stored, head_move, issue, head_valid;
    logic [WIDTH-1:0] head_data;
    logic [P-1:0] used;

    function automatic logic [P-1:0] to_gray(input logic [P-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // Each bit is the parity of the bits above it, written as its own reduction so that synthesis does
    // not chain the bits through each other
    function automatic logic [P-1:0] from_gray(input logic [P-1:0] value);
        logic [P-1:0] result;
        for (int i = 0; i < P; i++) result[i] = ^(value >> i);
        return result;
    endfunction

    // Reset both sides when either side is reset, so the pointers always restart together
    reset_sync read_reset_in_write  (.clk(wr_clk), .async_reset(rd_domain_rst), .reset(far_rd_rst));
    reset_sync write_reset_in_read  (.clk(rd_clk), .async_reset(wr_domain_rst), .reset(far_wr_rst));
    assign wr_rst = wr_domain_rst || far_rd_rst;
    assign rd_rst = rd_domain_rst || far_wr_rst;

    // Write side. wr_room is registered and leaves one word of margin, so it allows a write in the next cycle,
    // and the last two words of the memory are never used.
    assign used = wr_ptr - rd_seen;
    assign wr_full = !wr_room;
    assign write   = wr_en && wr_room && !wr_rst && !wr_discard;

    always_ff @(posedge wr_clk) begin
        if (write) memory[wr_ptr[P-2:0]] <= wr_data;
    end

    // Both Gray pointers follow their binary pointers a cycle late, which only delays what the other side sees
    assign wr_after = wr_ptr + {{(P-1){1'b0}}, write};

    always_ff @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_ptr            <= '0;
            wr_published      <= '0;
            wr_published_gray <= '0;
            rd_seen           <= '0;
            wr_room           <= 1'b0;
        end else begin
            rd_seen           <= from_gray(rd_gray_synced);
            wr_published_gray <= to_gray(wr_published);
            wr_room <= !used[P-1] && !(&used[P-2:1]);
            if (wr_discard) begin
                wr_ptr <= wr_published;
            end else begin
                wr_ptr <= wr_after;
                if (wr_commit) wr_published <= wr_after;
            end
        end
    end

    cdc_sync #(.WIDTH(P)) read_pointer_sync (
        .clk(wr_clk), .rst(wr_rst), .async_in(rd_gray), .sync_out(rd_gray_synced)
    );

    // Read side
    cdc_sync #(.WIDTH(P)) write_pointer_sync (
        .clk(rd_clk), .rst(rd_rst), .async_in(wr_published_gray), .sync_out(wr_gray_synced)
    );

    // Keep the read pointer plus one in a register, so no adder sits behind the issue decision.
    // The block RAM output has a long clock-to-output delay, so it feeds only the output register.
    // An entry moves from the RAM to its output latch and then to rd_data, both stages kept full.
    assign stored      = rd_ptr != wr_seen;
    assign head_move   = head_valid && (!rd_valid || (rd_take && !rd_rst));
    assign issue       = stored && (!head_valid || head_move) && !rd_rst;
    assign rd_ptr_next = issue ? rd_ptr_plus : rd_ptr;

    always_ff @(posedge rd_clk) begin
        if (issue) head_data <= memory[rd_ptr[P-2:0]];
    end

    always_ff @(posedge rd_clk) begin
        if (head_move) rd_data <= head_data;
    end

    always_ff @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_ptr      <= '0;
            rd_ptr_plus <= P'(1);
            rd_gray     <= '0;
            wr_seen     <= '0;
            head_valid  <= 1'b0;
            rd_valid    <= 1'b0;
        end else begin
            rd_ptr <= rd_ptr_next;
            if (issue) rd_ptr_plus <= rd_ptr_plus + P'(1);
            rd_gray <= to_gray(rd_ptr);
            wr_seen <= from_gray(wr_gray_synced);
            if (issue)          head_valid <= 1'b1;
            else if (head_move) head_valid <= 1'b0;
            if (head_move)      rd_valid <= 1'b1;
            else if (rd_take)   rd_valid <= 1'b0;
        end
    end

endmodule
