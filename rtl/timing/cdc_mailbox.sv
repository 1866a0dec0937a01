// Handshake mailbox

module cdc_mailbox #(
    parameter int WIDTH = 8,
    parameter int STAGES = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter bit SPREAD = 1'b0
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic             src_valid,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_sent,

    input  logic             dst_clk,
    input  logic             dst_rst,
    input  logic             dst_take,
    output logic             dst_ready,
    output logic             dst_new,
    output logic [WIDTH-1:0] dst_data
);

    localparam int GUARD = STAGES + 2;
    localparam int GUARD_BITS = $clog2(GUARD);
    localparam int SLICE = 64;
    localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

    logic             request;
    logic             acknowledge;
    logic             ack_synced;
    logic [WIDTH-1:0] holding;
    logic [GUARD_BITS-1:0] src_guard;
    logic             src_armed;
    logic             src_busy;
    logic             request_synced;
    logic [GUARD_BITS-1:0] dst_guard;
    logic             dst_armed;

    // Source side

    cdc_sync #(.STAGES(STAGES)) ack_sync (
        .clk(src_clk), .rst(src_rst), .async_in(acknowledge), .sync_out(ack_synced)
    );

    // Hold off after reset until the synchronized acknowledge is real
    assign src_busy = !src_armed || (request != ack_synced);
    assign src_sent = src_valid && !src_busy;

    // Keep the request toggle through a source reset. Clearing it alone would set it apart from
    // the acknowledge and deliver the held word a second time.
    initial request = 1'b0;

    always_ff @(posedge src_clk) begin
        if (src_rst) begin
            src_guard <= '0;
            src_armed <= 1'b0;
        end else begin
            if (!src_armed) src_guard <= src_guard + 1'b1;
            if (src_guard == GUARD_BITS'(GUARD - 1)) src_armed <= 1'b1;
            if (src_sent) request <= !request;
        end
    end

    // Load the holding register in slices, each with its own copy of the request flop,
    // because one enable cannot reach several hundred flops in a gate_clk cycle.
    // Holding is not reset, so a reset of either side never changes it under a capture.
    for (genvar c = 0; c < SLICES; c++) begin : g_slice
        localparam int LOW  = c * SLICE;
        localparam int HIGH = (LOW + SLICE < WIDTH) ? LOW + SLICE - 1 : WIDTH - 1;

        logic request_copy;
        logic slice_sent;

        if (SPREAD) begin : g_spread
            // Take registered copies of the flags into the slice and decide there a cycle
            // after src_sent, so that only flop-to-flop nets cross the device. The slice
            // then loads src_data one cycle after src_sent, which must still hold it.
            logic armed_copy, valid_copy, ack_copy;

            (* keep *) always_ff @(posedge src_clk) begin
                armed_copy   <= !src_rst && src_armed;
                valid_copy   <= !src_rst && src_valid;
                ack_copy     <= ack_synced;
                request_copy <= request;
            end

            assign slice_sent = valid_copy && armed_copy && (request_copy == ack_copy);
        end else begin : g_local
            // Toggle the copy with the request, so that the two are equal in every cycle. Reload it
            // from the request in reset, which changes nothing in the device and clears an unknown
            // start in a four-state simulation.
            (* keep *) always_ff @(posedge src_clk) begin
                if (src_rst)         request_copy <= request;
                else if (slice_sent) request_copy <= !request_copy;
            end

            assign slice_sent = src_valid && src_armed && (request_copy == ack_synced);
        end

        always_ff @(posedge src_clk) begin
            if (slice_sent) holding[HIGH:LOW] <= src_data[HIGH:LOW];
        end
    end

    // Destination side
    cdc_sync #(.STAGES(STAGES)) request_sync (
        .clk(dst_clk), .rst(dst_rst), .async_in(request), .sync_out(request_synced)
    );

    assign dst_ready = dst_armed && (request_synced != acknowledge);

    // Keep the acknowledge through a destination reset for the same reason. A word sent before
    // the reset or during it waits and is taken once after it.
    initial acknowledge = 1'b0;

    always_ff @(posedge dst_clk) begin
        if (dst_rst) begin
            dst_guard <= '0;
            dst_armed <= 1'b0;
            dst_new   <= 1'b0;
            dst_data  <= RESET_VALUE;
        end else begin
            if (!dst_armed) dst_guard <= dst_guard + 1'b1;
            if (dst_guard == GUARD_BITS'(GUARD - 1)) dst_armed <= 1'b1;
            dst_new <= dst_take && dst_ready;
            if (dst_take && dst_ready) begin
                dst_data    <= holding;
                acknowledge <= request_synced;
            end
        end
    end

endmodule
