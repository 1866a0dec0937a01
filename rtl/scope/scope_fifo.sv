// Sample word dual-clock FIFO

module scope_fifo #(
    parameter int WIDTH = 36,
    parameter int DEPTH_BITS = 11
) (
    input  logic                  write_clk,
    input  logic                  write_rst,
    input  logic                  write,
    input  logic [WIDTH-1:0]      write_data,
    output logic [DEPTH_BITS:0]   write_used,
    output logic [DEPTH_BITS:0]   write_pointer,

    input  logic                  read_clk,
    input  logic                  read_rst,
    output logic                  read_valid,
    output logic [WIDTH-1:0]      read_data,
    input  logic                  read_take,
    output logic [DEPTH_BITS:0]   read_available
);

    localparam int POINTER = DEPTH_BITS + 1;

    function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [POINTER-1:0] from_gray(input logic [POINTER-1:0] value);
        logic [POINTER-1:0] result;
        result[POINTER-1] = value[POINTER-1];
        for (int i = POINTER - 2; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
        return result;
    endfunction

    (* ram_style = "block" *) logic [WIDTH-1:0] memory [2 ** DEPTH_BITS];

    logic [POINTER-1:0] write_binary;
    logic [POINTER-1:0] write_gray;
    logic [POINTER-1:0] read_binary;
    logic [POINTER-1:0] read_gray;

    // Write side
    logic [POINTER-1:0] read_gray_synced;
    logic [POINTER-1:0] read_seen;
    logic               full;
    logic [POINTER-1:0] write_next;

    cdc_sync #(.WIDTH(POINTER)) read_pointer_sync (
        .clk(write_clk), .rst(write_rst), .async_in(read_gray), .sync_out(read_gray_synced)
    );

    // Convert and count in registers; the count then lags the reads, which only leaves less room
    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            read_seen  <= '0;
            write_used <= '0;
        end else begin
            read_seen  <= from_gray(read_gray_synced);
            write_used <= write_next - read_seen;
        end
    end

    assign write_pointer = write_binary;
    assign full          = write_used[DEPTH_BITS];
    assign write_next    = write_binary + POINTER'(write && !full);

    always_ff @(posedge write_clk) begin
        if (write && !full) memory[write_binary[DEPTH_BITS-1:0]] <= write_data;
    end

    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else begin
            write_binary <= write_next;
            write_gray   <= to_gray(write_next);
        end
    end

    // Read side, with the block RAM output register as a look-ahead word
    logic [POINTER-1:0] write_gray_synced;
    logic [POINTER-1:0] write_seen;
    logic               fetch;

    cdc_sync #(.WIDTH(POINTER)) write_pointer_sync (
        .clk(read_clk), .rst(read_rst), .async_in(write_gray), .sync_out(write_gray_synced)
    );

    // Convert the synchronized pointer in a register of its own, which makes it a cycle late
    always_ff @(posedge read_clk) begin
        if (read_rst) write_seen <= '0;
        else          write_seen <= from_gray(write_gray_synced);
    end

    // Read through the block RAM register and one more, because the block RAM's clock-to-output
    // time would take half of a mem_clk cycle
    logic [WIDTH-1:0] memory_word;
    logic             memory_valid;
    logic             move;

    assign move  = memory_valid && (!read_valid || read_take);
    assign fetch = (write_seen != read_binary) && (!memory_valid || move);

    always_ff @(posedge read_clk) begin
        if (fetch) memory_word <= memory[read_binary[DEPTH_BITS-1:0]];
        if (move)  read_data   <= memory_word;
    end

    always_ff @(posedge read_clk) begin
        if (read_rst) begin
            read_binary    <= '0;
            read_gray      <= '0;
            memory_valid   <= 1'b0;
            read_valid     <= 1'b0;
            read_available <= '0;
        end else begin
            if (fetch) begin
                read_binary <= read_binary + 1'b1;
                read_gray   <= to_gray(read_binary + 1'b1);
            end
            memory_valid   <= fetch || (memory_valid && !move);
            read_valid     <= move || (read_valid && !read_take);
            read_available <= (write_seen - read_binary) + POINTER'({memory_valid && read_valid, memory_valid ^ read_valid});
        end
    end

endmodule
