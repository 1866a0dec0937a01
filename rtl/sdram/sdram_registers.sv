// SDRAM registers and host single-word port

module sdram_registers (
    input  logic        solve_clk,
    input  logic        solve_rst,
    input  logic        req,
    input  logic        we,
    input  logic [19:0] addr,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,

    input  logic        mem_clk,
    input  logic        mem_rst,
    output logic        round_robin,

    // Host single-word master, arbiter port 2
    output logic        host_cmd_valid,
    input  logic        host_cmd_ready,
    output logic        host_cmd_write,
    output logic [24:0] host_cmd_addr,
    output logic        host_wr_valid,
    input  logic        host_wr_ready,
    output logic [31:0] host_wr_data,
    input  logic        host_rd_valid,

    // Controller events
    input  logic        init_done,
    input  logic        occupied,
    input  logic        refresh_burst,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_corrected,
    input  logic        word_uncorrectable,
    input  logic [24:0] word_address
);

    typedef struct packed {
        logic        init_done;
        logic [3:0]  host_done;
        logic        host_corrected;
        logic        host_uncorrectable;
        logic [31:0] host_data;
        logic [31:0] refresh_bursts;
        logic [31:0] window;
        logic [31:0] occupancy;
        logic [31:0] last_uncorrectable;
        logic [31:0] last_corrected;
        logic [31:0] uncorrectable_count;
        logic [31:0] corrected_count;
    } snapshot_t;

    typedef struct packed {
        logic [3:0]  id;
        logic        write;
        logic [24:0] address;
        logic [31:0] data;
    } host_request_t;

    // ------------------------------------------------------------ solve_clk side

    logic          mode;
    logic [1:0]    clear_toggle;
    logic [24:0]   host_address;
    logic [31:0]   host_write_data;
    logic [3:0]    host_id;
    logic          host_pending;
    logic          host_write;
    logic          host_sent;
    snapshot_t     copy;
    host_request_t request_out;

    logic          selected;

    assign request_out = '{host_id, host_write, host_address, host_write_data};

    // Answer only the words 0x00040 to 0x0005F, so the ack can be ORed with other slaves
    assign selected = req && addr[19:5] == 15'h0002;

    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            ack             <= 1'b0;
            rdata           <= '0;
            mode            <= 1'b0;
            clear_toggle    <= '0;
            host_address    <= '0;
            host_write_data <= '0;
            host_id         <= '0;
            host_pending    <= 1'b0;
            host_write      <= 1'b0;
        end else begin
            ack   <= selected;
            rdata <= '0;

            if (host_sent) host_pending <= 1'b0;

            if (selected && we) begin
                case (addr[4:0])
                    5'h00: mode <= wdata[0];
                    5'h01: clear_toggle <= clear_toggle ^ wdata[1:0];
                    5'h0a: host_address <= wdata[24:0];
                    5'h0b: host_write_data <= wdata;
                    // Queue the access behind one that is still running, ignore a third
                    5'h0c: if (wdata[0] && !host_pending) begin
                        host_pending <= 1'b1;
                        host_write   <= wdata[1];
                        host_id      <= host_id + 4'd1;
                    end
                    default: ;
                endcase
            end

            if (selected && !we) begin
                case (addr[4:0])
                    5'h00: rdata <= {31'd0, mode};
                    5'h02: rdata <= copy.corrected_count;
                    5'h03: rdata <= copy.uncorrectable_count;
                    5'h04: rdata <= copy.last_corrected;
                    5'h05: rdata <= copy.last_uncorrectable;
                    5'h06: rdata <= copy.occupancy;
                    5'h07: rdata <= copy.window;
                    5'h08: rdata <= copy.refresh_bursts;
                    5'h09: rdata <= {31'd0, copy.init_done};
                    5'h0a: rdata <= {7'd0, host_address};
                    5'h0b: rdata <= host_write_data;
                    5'h0d: rdata <= {29'd0, copy.host_uncorrectable, copy.host_corrected,
                                     !host_pending && copy.host_done == host_id};
                    5'h0e: rdata <= copy.host_data;
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------ crossings

    snapshot_t     snapshot;
    host_request_t request_in;
    logic          request_ready;
    logic          request_take;
    logic [1:0]    clear_synced;
    logic [1:0]    clear_seen;
    logic          clear_errors;
    logic          clear_occupancy;

    cdc_mailbox #(.WIDTH($bits(snapshot_t))) snapshot_box (
        .src_clk(mem_clk), .src_rst(mem_rst), .src_valid(1'b1), .src_data(snapshot), .src_sent(),
        .dst_clk(solve_clk), .dst_rst(solve_rst), .dst_take(1'b1), .dst_ready(), .dst_new(), .dst_data(copy)
    );

    cdc_mailbox #(.WIDTH($bits(host_request_t))) request_box (
        .src_clk(solve_clk), .src_rst(solve_rst), .src_valid(host_pending), .src_data(request_out),
        .src_sent(host_sent),
        .dst_clk(mem_clk), .dst_rst(mem_rst), .dst_take(request_take), .dst_ready(request_ready), .dst_new(),
        .dst_data(request_in)
    );

    cdc_sync #(.WIDTH(3)) control_sync (
        .clk(mem_clk), .rst(mem_rst), .async_in({clear_toggle, mode}), .sync_out({clear_synced, round_robin})
    );

    always_ff @(posedge mem_clk) begin
        if (mem_rst) clear_seen <= '0;
        else         clear_seen <= clear_synced;
    end

    assign clear_errors    = clear_synced[0] != clear_seen[0];
    assign clear_occupancy = clear_synced[1] != clear_seen[1];

    // ------------------------------------------------------------ host single-word access

    typedef enum logic [1:0] {H_IDLE, H_LOAD, H_COMMAND, H_DATA} host_state_t;

    host_state_t host_state;
    logic [3:0]  host_done;
    logic [3:0]  host_active;
    logic [31:0] host_data;
    logic        host_corrected;
    logic        host_uncorrectable;

    assign request_take = host_state == H_IDLE;

    always_ff @(posedge mem_clk) begin
        if (mem_rst) begin
            host_state         <= H_IDLE;
            host_done          <= '0;
            host_active        <= '0;
            host_data          <= '0;
            host_corrected     <= 1'b0;
            host_uncorrectable <= 1'b0;
            host_cmd_write     <= 1'b0;
            host_cmd_addr      <= '0;
            host_wr_data       <= '0;
        end else begin
            case (host_state)
                H_IDLE: if (request_ready) host_state <= H_LOAD;
                H_LOAD: begin
                    host_active    <= request_in.id;
                    host_cmd_write <= request_in.write;
                    host_cmd_addr  <= request_in.address;
                    host_wr_data   <= request_in.data;
                    host_state     <= H_COMMAND;
                end
                H_COMMAND: if (host_cmd_ready) host_state <= H_DATA;
                default: begin
                    if (host_cmd_write ? host_wr_ready : host_rd_valid) begin
                        host_state <= H_IDLE;
                        host_done  <= host_active;
                    end
                    if (!host_cmd_write && host_rd_valid) begin
                        host_data          <= word_data;
                        host_corrected     <= word_corrected;
                        host_uncorrectable <= word_uncorrectable;
                    end
                end
            endcase
        end
    end

    assign host_cmd_valid = host_state == H_COMMAND;
    assign host_wr_valid  = host_state == H_DATA && host_cmd_write;

    // ------------------------------------------------------------ counters

    logic [31:0] corrected_count;
    logic [31:0] uncorrectable_count;
    logic [31:0] last_corrected;
    logic [31:0] last_uncorrectable;
    logic [31:0] occupancy;
    logic [31:0] window;
    logic [31:0] refresh_bursts;
    logic        corrected_event;
    logic        uncorrectable_event;

    assign corrected_event     = word_valid && word_corrected;
    assign uncorrectable_event = word_valid && word_uncorrectable;

    function automatic logic [31:0] count(input logic [31:0] value, input logic clear, input logic increment);
        if (clear) return {31'd0, increment};
        return (increment && value != '1) ? value + 32'd1 : value;
    endfunction

    // A clear wins against an increment in the same cycle, which then counts from zero
    always_ff @(posedge mem_clk) begin
        if (mem_rst) begin
            corrected_count     <= '0;
            uncorrectable_count <= '0;
            last_corrected      <= '0;
            last_uncorrectable  <= '0;
            occupancy           <= '0;
            window              <= '0;
            refresh_bursts      <= '0;
        end else begin
            corrected_count     <= count(corrected_count, clear_errors, corrected_event);
            uncorrectable_count <= count(uncorrectable_count, clear_errors, uncorrectable_event);

            if (clear_errors) begin
                last_corrected     <= '0;
                last_uncorrectable <= '0;
            end
            if (corrected_event)     last_corrected     <= {1'b1, 6'd0, word_address};
            if (uncorrectable_event) last_uncorrectable <= {1'b1, 6'd0, word_address};

            // Stop both at the end of the window so their ratio stays right
            if (clear_occupancy || window != '1) begin
                occupancy <= count(occupancy, clear_occupancy, occupied);
                window    <= count(window, clear_occupancy, 1'b1);
            end
            refresh_bursts <= count(refresh_bursts, clear_occupancy, refresh_burst);
        end
    end

    assign snapshot = '{init_done, host_done, host_corrected, host_uncorrectable, host_data, refresh_bursts,
                        window, occupancy, last_uncorrectable, last_corrected, uncorrectable_count,
                        corrected_count};

endmodule
