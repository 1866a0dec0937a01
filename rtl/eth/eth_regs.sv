// Host port registers and counters

module eth_regs #(
    parameter logic [47:0] MAC_ADDRESS = 48'h02_44_56_48_00_01,
    parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_01_32
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        bus_req,
    input  logic        bus_we,
    input  logic [19:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    output logic [47:0] our_mac,
    output logic [31:0] our_ip,
    output logic        phy_reset_toggle,
    input  logic        phy_in_reset,
    input  logic [31:0] session_state,

    output logic        mdio_start,
    output logic [26:0] mdio_command,
    input  logic        mdio_busy,
    input  logic [15:0] mdio_rdata,

    // Event toggles and the resets of their source domains
    input  logic [7:0]  rx_toggle,
    input  logic        rx_rst,
    input  logic [2:0]  tx_toggle,
    input  logic        tx_rst,
    input  logic        mem_toggle,
    input  logic        mem_rst
);

    localparam int COUNTERS = 12;

    logic                rx_held, tx_held, mem_held, phy_synced;
    logic [COUNTERS-1:0] synced, previous, held, count, pending;
    logic [COUNTERS-2:0] waiting;
    logic [2:0]          refusals, next_amount, read_amount, write_amount;
    logic                hit, clear, counter_read, clearing, counter_ack;
    logic [4:0]          offset;
    logic [COUNTERS-1:0] candidates, taken, read_mask, write_mask;
    logic [3:0]          next_index, clear_index, read_index, write_index, memory_address;
    logic                next_valid, take, read_valid, write_valid, memory_write;
    logic [31:0]         memory_data, held_count;

    (* ram_style = "block", no_rw_check *) logic [31:0] counts [16];

    // Events cross as toggles, and a toggle that falls because its domain was reset is not counted. The
    // synchronizer and the previous levels run through solve_rst, so a toggle level from before the reset is
    // never taken for an event.
    cdc_sync #(.WIDTH(COUNTERS)) event_sync (
        .clk(clk), .rst(1'b0), .async_in({mem_toggle, tx_toggle, rx_toggle}), .sync_out(synced)
    );
    reset_sync rx_hold  (.clk(clk), .async_reset(rx_rst),  .reset(rx_held));
    reset_sync tx_hold  (.clk(clk), .async_reset(tx_rst),  .reset(tx_held));
    reset_sync mem_hold (.clk(clk), .async_reset(mem_rst), .reset(mem_held));
    cdc_sync phy_sync (.clk(clk), .rst(1'b0), .async_in(phy_in_reset), .sync_out(phy_synced));

    assign held  = {mem_held, {3{tx_held}}, {8{rx_held}}};
    assign count = (synced ^ previous) & ~held;

    assign hit          = bus_req && bus_addr[19:5] == 15'h0003;
    assign offset       = bus_addr[4:0];
    assign clear        = hit && bus_we && offset == 5'h06 && bus_wdata[0];
    assign counter_read = hit && !bus_we && offset >= 5'h08 && offset < 5'h08 + 5'(COUNTERS);

    // Counters share one adder and one block RAM read port, which a bus read takes first. A counter is read,
    // held a cycle and written back plus its events, so the two counters in flight are kept out of the next
    // choice. The refusal counter goes first and adds every refusal that waited, because its events come
    // every 3.6 cycles. An Ethernet counter waits at most about 45 cycles and its events are 60 apart.
    always_comb begin
        candidates = pending & ~read_mask & ~write_mask;
        next_valid = 1'b0;
        next_index = '0;
        for (int i = 0; i < COUNTERS; i++) begin
            if (candidates[i]) begin
                next_valid = 1'b1;
                next_index = 4'(i);
            end
        end
        next_amount = {{2{next_index == 4'(COUNTERS - 1)}} & refusals[2:1], next_index != 4'(COUNTERS - 1) || refusals[0]};
    end

    assign take           = next_valid && !clearing && !clear && !counter_read;
    assign taken          = take ? COUNTERS'(1) << next_index : '0;
    assign memory_address = counter_read ? 4'(offset - 5'h08) : next_index;
    assign memory_write   = write_valid || clearing;

    always_ff @(posedge clk) begin
        memory_data <= counts[memory_address];
        if (memory_write) counts[clearing ? clear_index : write_index] <= held_count + {29'd0, write_amount};

        // Hold all ones and an amount of one through a clear, so the shared adder writes the zeros of the sweep
        held_count   <= rst || clear || clearing ? 32'hFFFFFFFF : memory_data;
        write_amount <= rst || clear || clearing ? 3'd1 : read_amount;
    end

    // Hold events until their update. A clear drops the events waiting at its request, as it drops the
    // update in flight, and those of the sweep wait for its end.
    assign pending[COUNTERS-2:0] = waiting;
    assign pending[COUNTERS-1]   = refusals != 3'd0;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            waiting  <= rst ? '0 : count[COUNTERS-2:0];
            refusals <= {2'd0, count[COUNTERS-1] && !rst};
        end else begin
            waiting  <= (waiting & ~taken[COUNTERS-2:0]) | count[COUNTERS-2:0];
            refusals <= (taken[COUNTERS-1] ? 3'd0 : refusals) + {2'd0, count[COUNTERS-1]};
        end
    end

    // Clear by a sweep of the memory, after reset and on request
    always_ff @(posedge clk) begin
        previous <= synced;
        if (rst) begin
            read_valid  <= 1'b0;
            write_valid <= 1'b0;
            read_mask   <= '0;
            write_mask  <= '0;
            clearing    <= 1'b1;
            clear_index <= '0;
        end else begin
            read_valid  <= take;
            read_index  <= next_index;
            read_amount <= next_amount;
            read_mask   <= taken;
            write_valid <= read_valid && !clearing;
            write_index <= read_index;
            write_mask  <= read_mask;
            if (clearing) begin
                clear_index <= clear_index + 4'd1;
                if (clear_index == 4'd15) clearing <= 1'b0;
            end
            if (clear) begin
                clearing    <= 1'b1;
                clear_index <= '0;
            end
        end
    end

    // Register writes
    assign mdio_start = hit && bus_we && offset == 5'h04 && !mdio_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            our_mac      <= MAC_ADDRESS;
            our_ip       <= IP_ADDRESS;
            mdio_command <= '0;
        end else begin
            if (hit && bus_we) begin
                case (offset)
                    5'h00: our_mac[47:32] <= bus_wdata[15:0];
                    5'h01: our_mac[31:0]  <= bus_wdata;
                    5'h02: our_ip         <= bus_wdata;
                    5'h04: if (!mdio_busy) mdio_command <= bus_wdata[26:0];
                    default: ;
                endcase
            end
        end
    end

    // Reset the PHY reset request with the transmit side, which holds its own copy, and not with solve_rst.
    // A toggle cleared by solve_rst alone would reset the PHY.
    always_ff @(posedge clk)
        phy_reset_toggle <= !tx_held && (phy_reset_toggle ^ (hit && bus_we && offset == 5'h03 && bus_wdata[0] && !rst));

    // Register reads, acknowledged in the next cycle. Each readable value is copied into its own register,
    // cleared unless it is the answer, so the answer is an OR. A counter read leaves the block RAM in the
    // ack cycle and joins the OR after its output register.
    logic        read_hit;
    logic [15:0] read_mac_high;
    logic [31:0] read_mac_low, read_ip, read_session;
    logic [1:0]  read_status;
    logic [26:0] read_command;
    logic [16:0] read_result;

    assign read_hit  = hit && !bus_we && !rst;
    assign bus_rdata = {16'd0, read_mac_high} | read_mac_low | read_ip | {30'd0, read_status}
                       | {5'd0, read_command} | {15'd0, read_result} | read_session
                       | (counter_ack ? memory_data : 32'd0);

    always_ff @(posedge clk) begin
        read_mac_high <= read_hit && offset == 5'h00 ? our_mac[47:32] : '0;
        read_mac_low  <= read_hit && offset == 5'h01 ? our_mac[31:0] : '0;
        read_ip       <= read_hit && offset == 5'h02 ? our_ip : '0;
        read_status   <= {2{read_hit && offset == 5'h03}} & {mdio_busy, phy_synced};
        read_command  <= read_hit && offset == 5'h04 ? mdio_command : '0;
        read_result   <= read_hit && offset == 5'h05 ? {mdio_busy, mdio_rdata} : '0;
        read_session  <= read_hit && offset == 5'h18 ? session_state : '0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bus_ack     <= 1'b0;
            counter_ack <= 1'b0;
        end else begin
            bus_ack     <= hit;
            counter_ack <= counter_read && !clearing;
        end
    end

endmodule
