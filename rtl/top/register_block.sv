// Register block

module register_block (
    input  logic               clk,
    input  logic               reset,

    // Bus from the master
    input  logic               req,
    input  logic               we,
    input  logic [19:0]        addr,
    input  logic [31:0]        wdata,
    output logic               ack,
    output logic [31:0]        rdata,

    // Bus to the unit slaves: 0 link, 1 state snapshot, 2 scope, 3 SDRAM, 4 host port
    output logic               slave_req,
    output logic [4:0]         slave_select,
    output logic               slave_we,
    output logic [19:0]        slave_addr,
    output logic [31:0]        slave_wdata,
    input  logic [4:0]         slave_ack,
    input  logic [4:0][31:0]   slave_rdata,

    // Control and status
    output logic               run,
    output logic               restart_cmd,
    output logic               swap_cmd,
    output logic               fault_clear,
    output logic [3:0]         deglitch,
    output logic [31:0]        watchdog_timeout,
    output logic [3:0]         domain_reset_toggle,
    input  logic [5:0]         status,
    input  logic [17:0]        fault_status,
    input  logic [31:0]        step_index,
    input  logic [31:0]        last_swap_index,

    // External channel sources
    output logic               source_write,
    output logic [3:0]         source_channel,
    output logic [31:0]        source_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0][31:0]  source_value,
    /* verilator lint_on UNUSEDSIGNAL */

    // Engine and slow-network shadow-bank writes
    input  logic               bank_write_hold,
    input  logic [3:0]         engine_write_ready,
    input  logic               slow_write_ready,
    output logic [3:0]         coef_write,
    output logic [3:0]         map_write,
    output logic [3:0]         desc_write,
    output logic               slow_write,
    output logic [15:0]        shadow_offset,
    output logic [31:0]        engine_data
);

    localparam logic [31:0] IDENTITY = 32'h4456_4831;

    // Decode the request. The unit decode is taken from the request and held with it, so
    // the slave request and selects start from flops.
    logic        is_global, is_source, is_shadow;
    logic [4:0]  is_slave, unit_hit;
    logic [19:0] held_addr;
    logic [31:0] held_wdata;
    logic        held_we;

    always_comb begin
        is_global = held_addr[19:4] == 16'h0000;
        is_source = held_addr[19:4] == 16'h0001;
        is_shadow = held_addr[19:16] == 4'h1 || held_addr[19:16] == 4'h2 || held_addr[19:16] == 4'h3;
        unit_hit[0] = addr[19:7] == 13'h0002 || addr[19:5] == 15'h0010;
        unit_hit[1] = addr[19:8] == 12'h004 && addr[7:6] != 2'b11;
        unit_hit[2] = addr[19:5] == 15'h0001 || addr[19:6] == 14'h000c;
        unit_hit[3] = addr[19:5] == 15'h0002;
        unit_hit[4] = addr[19:5] == 15'h0003;
    end

    assign slave_we    = held_we;
    assign slave_addr  = held_addr;
    assign slave_wdata = held_wdata;

    // Keep a copy of the external channel sources for reads. The sources change only
    // through source_write and clear with this reset, so the copy reads the same as
    // source_value without a 16-way selection.
    logic [31:0] source_copy [16];
    logic [15:0] source_set;

    initial for (int p = 0; p < 16; p++) source_copy[p] = '0;

    always_ff @(posedge clk)
        if (source_write) source_copy[source_channel] <= source_data;

    always_ff @(posedge clk)
        if (reset)             source_set <= '0;
        else if (source_write) source_set[source_channel] <= 1'b1;

    // Sequence one request at a time
    typedef enum logic [1:0] {IDLE, DECODE, SLAVE} state_t;
    state_t state;

    // Judge a shadow write in the cycle of its ack, so that one acked in the first
    // cycle of the commit step goes to the new shadow bank, as in the model. The
    // write itself lands one cycle after the ack.
    logic        shadow_pending, shadow_busy, refused;
    logic [4:0]  slave_wait;
    logic [19:0] shadow_addr;
    logic [1:0]  shadow_engine;

    assign shadow_engine = {shadow_addr[17], shadow_addr[15]};
    assign shadow_busy   = bank_write_hold || (shadow_addr[19:16] == 4'h3 ? !slow_write_ready
                                                                          : !engine_write_ready[shadow_engine]);
    assign shadow_offset = shadow_addr[15:0];

    // Mark a slave that still owes the answer to a timed-out request. Its late ack is
    // never taken as an answer, and its next request waits in SLAVE until that ack, with
    // its slave_select bit low, so the ack path stays a plain AND-OR.
    logic [4:0] late, late_open, answered;
    logic       timed_out;

    logic local_done, local_write, slave_done;

    assign late_open = late & ~slave_ack;
    assign answered  = slave_ack & slave_select;
    assign timed_out = state == SLAVE && &slave_wait && !(|answered);

    // The block's own ranges lie outside every unit's range, so a local write needs no
    // unit decode, which keeps it off the path through is_slave
    assign local_done  = state == DECODE && !(|is_slave);
    assign local_write = state == DECODE && held_we;
    assign slave_done  = state == SLAVE && (|answered || &slave_wait);

    always_ff @(posedge clk)
        if (reset) late <= '0;
        else       late <= late_open | (timed_out ? slave_select : '0);

    always_ff @(posedge clk) begin
        if (reset) begin
            state            <= IDLE;
            held_addr        <= '0;
            held_wdata       <= '0;
            held_we          <= 1'b0;
            is_slave         <= '0;
            slave_select     <= '0;
            slave_wait       <= '0;
            run              <= 1'b0;
            deglitch         <= 4'd4;
            watchdog_timeout <= '0;
            source_channel   <= '0;
            source_data      <= '0;
        end else begin
            case (state)
                IDLE: if (req) begin
                    held_addr  <= addr;
                    held_wdata <= wdata;
                    held_we    <= we;
                    is_slave   <= unit_hit;
                    state      <= DECODE;
                end

                DECODE: begin
                    slave_select <= is_slave & ~late_open;
                    slave_wait   <= '0;
                    state        <= |is_slave ? SLAVE : IDLE;
                    if (local_write && is_global) begin
                        if (held_addr[3:0] == 4'h1) run              <= held_wdata[0];
                        if (held_addr[3:0] == 4'h5) deglitch         <= held_wdata[3:0];
                        if (held_addr[3:0] == 4'h8) watchdog_timeout <= held_wdata;
                    end
                    if (local_write && is_source) begin
                        source_channel <= held_addr[3:0];
                        source_data    <= held_wdata;
                    end
                    if (local_write && is_shadow) begin
                        shadow_addr <= held_addr;
                        engine_data <= held_wdata;
                    end
                end

                // Answer 0 for a slave that does not ack in 31 cycles, so the bus never stalls
                SLAVE: begin
                    slave_wait   <= slave_wait + 5'd1;
                    slave_select <= slave_done ? '0 : is_slave & ~late_open;
                    if (slave_done) state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Form the pulses and flags as plain terms under the common reset. Selecting them
    // against constants would give each its own reset net, and a logic tile of its own.
    logic command_write, shadow_write;

    assign command_write = local_write && is_global && held_addr[3:0] == 4'h2;
    assign shadow_write  = shadow_pending && !shadow_busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            ack            <= 1'b0;
            slave_req      <= 1'b0;
            restart_cmd    <= 1'b0;
            swap_cmd       <= 1'b0;
            fault_clear    <= 1'b0;
            source_write   <= 1'b0;
            shadow_pending <= 1'b0;
            refused        <= 1'b0;
            slow_write     <= 1'b0;
            coef_write     <= '0;
            map_write      <= '0;
            desc_write     <= '0;
        end else begin
            ack            <= local_done || slave_done;
            slave_req      <= (state == DECODE && |is_slave && !(|(is_slave & late_open)))
                              || (state == SLAVE && |(is_slave & late & slave_ack) && !(&slave_wait));
            restart_cmd    <= command_write && held_wdata[0];
            swap_cmd       <= command_write && held_wdata[1];
            fault_clear    <= command_write && held_wdata[2];
            source_write   <= local_write && is_source;
            shadow_pending <= local_write && is_shadow;

            // Write or refuse the shadow write acked in the cycle before
            if (shadow_pending && shadow_busy)
                refused <= 1'b1;
            else
                refused <= refused && !(command_write && held_wdata[3]);
            slow_write <= shadow_write && shadow_addr[19:16] == 4'h3;
            for (int engine = 0; engine < 4; engine++) begin
                coef_write[engine] <= shadow_write && shadow_addr[19:16] != 4'h3 && shadow_engine == 2'(engine)
                                      && shadow_addr[14] == 1'b0;
                map_write[engine]  <= shadow_write && shadow_addr[19:16] != 4'h3 && shadow_engine == 2'(engine)
                                      && shadow_addr[14:7] == 8'h80;
                desc_write[engine] <= shadow_write && shadow_addr[19:16] != 4'h3 && shadow_engine == 2'(engine)
                                      && shadow_addr[14:6] == 9'h104;
            end
        end
    end

    // Decode a read of the block's own registers in the request cycle, so that the answer
    // in the next cycle is an OR of the chosen register with nothing else. A request
    // taken in IDLE is always in DECODE in the next cycle, so a set bit also times the answer.
    typedef enum int {READ_IDENTITY, READ_RUN, READ_STATUS, READ_FAULT, READ_DEGLITCH, READ_STEP,
                      READ_SWAP, READ_WATCHDOG, READ_SOURCE, READ_COUNT} read_t;
    localparam logic [3:0] READ_OFFSET [READ_SOURCE] = '{4'h0, 4'h1, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8};

    logic [READ_COUNT-1:0] read_local;
    logic                  read_request;

    assign read_request = state == IDLE && req && !we;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_local <= '0;
        end else begin
            for (int k = 0; k < READ_SOURCE; k++)
                read_local[k] <= read_request && addr[19:4] == 16'h0000 && addr[3:0] == READ_OFFSET[k];
            read_local[READ_SOURCE] <= read_request && addr[19:4] == 16'h0001;
        end
    end

    // Keep every readable value in its own register, cleared unless it is the answer of
    // this cycle. The clears map onto the register resets, so the answer is only an OR.
    logic              answer_slave;
    logic [7:0][31:0]  local_word;
    logic [31:0]       source_word;
    logic [4:0][31:0]  slave_word;

    assign answer_slave = !reset && slave_done;

    // Show the swap pending from the request on, as the refusal sees it
    always_ff @(posedge clk) begin
        local_word[0] <= read_local[READ_IDENTITY] ? IDENTITY : '0;
        local_word[1] <= read_local[READ_RUN] ? {31'b0, run} : '0;
        local_word[2] <= read_local[READ_STATUS]
                         ? {25'b0, refused, status[5:2], status[1] || bank_write_hold, status[0]} : '0;
        local_word[3] <= read_local[READ_FAULT] ? {14'b0, fault_status} : '0;
        local_word[4] <= read_local[READ_DEGLITCH] ? {28'b0, deglitch} : '0;
        local_word[5] <= read_local[READ_STEP] ? step_index : '0;
        local_word[6] <= read_local[READ_SWAP] ? last_swap_index : '0;
        local_word[7] <= read_local[READ_WATCHDOG] ? watchdog_timeout : '0;
        source_word   <= read_local[READ_SOURCE] && source_set[held_addr[3:0]] ? source_copy[held_addr[3:0]] : '0;
        for (int unit = 0; unit < 5; unit++)
            slave_word[unit] <= answer_slave && answered[unit] ? slave_rdata[unit] : '0;
    end

    always_comb begin
        rdata = source_word;
        for (int k = 0; k < 8; k++) rdata |= local_word[k];
        for (int unit = 0; unit < 5; unit++) rdata |= slave_word[unit];
    end

    // Keep the domain reset toggles out of the solve_clk reset, because a
    // reset of this domain must not replay a request to the other domains
    initial domain_reset_toggle = '0;

    always_ff @(posedge clk) begin
        if (state == DECODE && is_global && held_we && held_addr[3:0] == 4'h9)
            domain_reset_toggle <= domain_reset_toggle ^ held_wdata[3:0];
    end

endmodule
