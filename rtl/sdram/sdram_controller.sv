// SDRAM arbiter and command scheduler

module sdram_controller
    import sdram_pkg::*;
(
    input  logic              clk,
    input  logic              rst,

    input  logic              round_robin,

    // Master ports: 0 capture writer, 1 readout reader, 2 host single word
    input  logic [2:0]        cmd_valid,
    output logic [2:0]        cmd_ready,
    input  logic [2:0]        cmd_write,
    input  logic [2:0][24:0]  cmd_addr,
    input  logic [2:0][10:0]  cmd_words,
    input  logic [2:0]        wr_valid,
    output logic [2:0]        wr_ready,
    input  logic [2:0][31:0]  wr_data,
    output logic [2:0]        rd_valid,
    output logic [31:0]       rd_data,
    output logic              rd_corrected,
    output logic              rd_uncorrectable,
    output logic [24:0]       rd_address,

    // Pin side
    output logic              cke,
    output logic [3:0]        command,
    output logic              dqm,
    output logic [1:0]        bank,
    output logic [12:0]       address,
    output logic [39:0]       dq_out,
    output logic              dq_oe,
    input  logic [39:0]       dq_sample,

    output logic              init_done,
    output logic              occupied,
    output logic              refresh_burst
);

    typedef struct packed {
        logic        valid;
        logic        started;
        logic [1:0]  port;
        logic        write;
        logic [12:0] row;
        logic [1:0]  bank;
        logic [9:0]  column;
        logic [10:0] remaining;
    } grant_t;

    typedef enum logic [2:0] {
        M_POWER, M_PRECHARGE, M_REFRESH, M_MODE, M_RUN
    } maintenance_t;

    maintenance_t maintenance;
    logic [13:0]  power_count;
    logic [2:0]   refresh_count;
    logic [$clog2(REFRESH_PERIOD)-1:0] refresh_timer;
    logic [1:0]   refresh_owed;
    logic         in_init;

    grant_t current, following;
    logic [1:0] last_port;
    logic       current_last;

    // Bank state and waits, each the number of cycles still blocked
    logic [3:0]       bank_open;
    logic [3:0][12:0] open_row;
    logic [3:0][2:0]  rc_wait, rc_wait_next;
    logic [3:0][2:0]  rp_wait, rp_wait_next;
    logic [3:0][2:0]  column_wait, column_wait_next;
    logic [3:0][2:0]  ras_wait, ras_wait_next;
    logic [3:0][2:0]  wr_wait, wr_wait_next;
    logic [2:0]       rrd_wait, rrd_wait_next;
    logic [2:0]       global_wait, global_wait_next;
    logic [2:0]       write_wait, write_wait_next;
    logic [1:0]       read_tail;

    // Registered forms of the waits and row hits, so the issue decision is a few levels deep.
    // A bank that took ACTIVE or PRECHARGE in the last cycle has stale hits and is left alone for a cycle.
    logic [3:0] act_free, column_free, precharge_free;
    logic       rrd_free, global_free, write_free;
    logic [3:0] hit_current, hit_following;
    logic [3:0] stale_bank;
    logic       stale_following;
    logic       same_bank;

    // ------------------------------------------------------------ arbitration

    logic [1:0] work;
    logic [2:0] eligible;
    logic [2:0] pick;
    logic [2:0][2:0] ahead;
    logic       take;
    logic       promote;

    always_comb begin
        for (int m = 0; m < 2; m++)
            work[m] = cmd_valid[m] || (current.valid && current.port == 2'(m))
                      || (following.valid && following.port == 2'(m));
    end

    // Hold host access while capture and readout both have work
    assign eligible = {cmd_valid[2] && !(work[0] && work[1]), cmd_valid[1:0]};

    // Port k comes before port m when ahead[m][k] is set
    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++)
            for (int k = 0; k < 3; k++)
                ahead[m][k] <= round_robin ? ((k - int'(last_port) + 2) % 3 < (m - int'(last_port) + 2) % 3) : (k < m);
    end

    always_comb begin
        for (int m = 0; m < 3; m++)
            pick[m] = eligible[m] && !(|(eligible & ahead[m]));
    end

    // Decide the next grant once the current one has issued its first column command
    assign take = (|eligible) && maintenance == M_RUN && refresh_owed == '0 && !following.valid
                  && (!current.valid || current.started);

    assign cmd_ready = take ? pick : 3'b000;

    // ------------------------------------------------------------ issue decision

    logic [3:0]  legal;
    logic [3:0]  column_go;
    logic        column_ok;
    logic        current_needs;
    logic        following_needs;
    logic [1:0]  prepare_bank;
    logic [12:0] prepare_row;
    logic        prepare_precharge;
    logic        issue_column;
    logic        issue_prepare;
    logic        issue_refresh;
    logic        issue_precharge_all;
    logic        issue_mode;
    logic        last_column;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            legal[b]     = bank_open[b] ? precharge_free[b] : (act_free[b] && rrd_free && global_free);
            column_go[b] = hit_current[b] && column_free[b] && !stale_bank[b];
        end
    end

    assign column_ok = current.valid && column_go[current.bank] && global_free
                       && (!current.write || (write_free && wr_valid[current.port]));

    assign current_needs   = current.valid && !hit_current[current.bank] && !stale_bank[current.bank];
    assign following_needs = following.valid && !stale_following && !same_bank && !hit_following[following.bank]
                             && !stale_bank[following.bank];

    // Choose the bank to open or close one cycle ahead. The choice stays right through a column
    // command, a promotion or a new decision, and it is skipped for a cycle after any ACTIVE or PRECHARGE.
    logic        candidate_valid;
    logic [1:0]  candidate_bank;
    logic [12:0] candidate_row;
    logic        prepared_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
            candidate_bank  <= '0;
            candidate_row   <= '0;
            prepared_last   <= 1'b0;
        end else begin
            candidate_valid <= current_needs || following_needs;
            candidate_bank  <= current_needs ? current.bank : following.bank;
            candidate_row   <= current_needs ? current.row : following.row;
            prepared_last   <= issue_prepare || issue_precharge_all;
        end
    end

    assign prepare_bank      = candidate_bank;
    assign prepare_row       = candidate_row;
    assign prepare_precharge = bank_open[prepare_bank];

    // The following grant's ACTIVE or PRECHARGE takes one cycle out of the current burst
    assign issue_prepare = maintenance == M_RUN && candidate_valid && !prepared_last && legal[candidate_bank];
    assign issue_column  = maintenance == M_RUN && !issue_prepare && column_ok;
    assign last_column   = issue_column && current_last;
    // Promote only into an empty slot, so the promotion does not wait on this cycle's decision
    assign promote       = following.valid && !current.valid;

    always_comb begin
        wr_ready = '0;
        if (issue_column && current.write) wr_ready[current.port] = 1'b1;
    end

    // ------------------------------------------------------------ command registers

    logic refresh_start;
    logic [3:0] next_command;
    logic [1:0] next_bank;
    logic [12:0] next_address;

    assign refresh_start       = maintenance == M_RUN && refresh_owed != '0 && !current.valid && !following.valid;
    assign issue_precharge_all = maintenance == M_PRECHARGE && global_free && (&precharge_free);
    assign issue_refresh       = maintenance == M_REFRESH && global_free;
    assign issue_mode          = maintenance == M_MODE && global_free;

    always_comb begin
        next_command = CMD_NOP;
        next_bank    = '0;
        next_address = '0;
        if (issue_precharge_all) begin
            next_command = CMD_PRECHARGE;
            next_address = 13'h0400;
        end else if (issue_refresh) begin
            next_command = CMD_REFRESH;
        end else if (issue_mode) begin
            next_command = CMD_MODE;
            next_address = MODE_WORD;
        end else if (issue_prepare) begin
            next_command = prepare_precharge ? CMD_PRECHARGE : CMD_ACTIVE;
            next_bank    = prepare_bank;
            next_address = prepare_precharge ? 13'h0000 : prepare_row;
        end else if (issue_column) begin
            next_command = current.write ? CMD_WRITE : CMD_READ;
            next_bank    = current.bank;
            next_address = {3'b000, current.column};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cke     <= 1'b0;
            command <= CMD_DESELECT;
            dqm     <= 1'b1;
            bank    <= '0;
            address <= '0;
            dq_oe   <= 1'b0;
            dq_out  <= '0;
        end else begin
            cke     <= 1'b1;
            command <= next_command;
            dqm     <= !init_done;
            bank    <= next_bank;
            address <= next_address;
            dq_oe   <= issue_column && current.write;
            dq_out  <= {check_bits(wr_data[current.port]), wr_data[current.port]};
        end
    end

    // ------------------------------------------------------------ maintenance: power-up, refresh, mode

    logic refresh_period_end;

    assign refresh_period_end = init_done && refresh_timer == $bits(refresh_timer)'(REFRESH_PERIOD - 1);
    assign refresh_burst = issue_refresh && refresh_count == '0 && !in_init;

    always_ff @(posedge clk) begin
        if (rst) begin
            maintenance   <= M_POWER;
            power_count   <= '0;
            refresh_count <= '0;
            refresh_timer <= '0;
            refresh_owed  <= '0;
            in_init       <= 1'b1;
            init_done     <= 1'b0;
        end else begin
            // Count the refresh period from the end of initialization
            if (init_done) refresh_timer <= refresh_period_end ? '0 : refresh_timer + 1'b1;
            refresh_owed <= refresh_owed + 2'(refresh_period_end && refresh_owed != 2'd3) - 2'(refresh_start);

            case (maintenance)
                M_POWER: begin
                    power_count <= power_count + 14'd1;
                    if (power_count == 14'(INIT_WAIT - 1)) maintenance <= M_PRECHARGE;
                end
                M_PRECHARGE: if (issue_precharge_all) maintenance <= M_REFRESH;
                M_REFRESH: if (issue_refresh) begin
                    refresh_count <= refresh_count + 3'd1;
                    if (refresh_count == 3'(REFRESH_BURST - 1)) maintenance <= in_init ? M_MODE : M_RUN;
                end
                M_MODE: if (issue_mode) begin
                    maintenance <= M_RUN;
                    in_init     <= 1'b0;
                    init_done   <= 1'b1;
                end
                default: if (refresh_start) maintenance <= M_PRECHARGE;
            endcase
        end
    end

    // ------------------------------------------------------------ grants

    always_ff @(posedge clk) begin
        if (rst) begin
            current      <= '0;
            following    <= '0;
            current_last <= 1'b0;
            last_port    <= 2'd2;
        end else begin
            if (issue_column) begin
                current.started   <= 1'b1;
                current.column    <= current.column + 10'd1;
                current.remaining <= current.remaining - 11'd1;
                current_last      <= current.remaining == 11'd2;
            end

            if (promote) begin
                current      <= following;
                following    <= '0;
                current_last <= following.remaining == 11'd1;
            end
            if (last_column) current.valid <= 1'b0;

            if (take) begin
                following.valid   <= 1'b1;
                following.started <= 1'b0;
                following.port    <= 2'(pick[1]) | 2'(pick[2]) << 1;
                last_port         <= 2'(pick[1]) | 2'(pick[2]) << 1;
                for (int m = 0; m < 3; m++) begin
                    if (pick[m]) begin
                        following.write     <= cmd_write[m];
                        following.row       <= cmd_addr[m][24:12];
                        following.bank      <= cmd_addr[m][11:10];
                        following.column    <= cmd_addr[m][9:0];
                        following.remaining <= cmd_words[m];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------ bank timing

    function automatic logic [2:0] count_down(input logic [2:0] wait_now);
        return (wait_now == '0) ? 3'd0 : wait_now - 3'd1;
    endfunction

    // Every wait has one source, so its next value is a count or a constant
    logic [3:0] activate_bank;
    logic [3:0] precharge_bank;
    logic [3:0] write_bank;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            activate_bank[b]  = issue_prepare && !prepare_precharge && prepare_bank == 2'(b);
            precharge_bank[b] = issue_precharge_all || (issue_prepare && prepare_precharge && prepare_bank == 2'(b));
            write_bank[b]     = issue_column && current.write && current.bank == 2'(b);
            rc_wait_next[b]     = activate_bank[b]  ? 3'(T_RC - 1)  : count_down(rc_wait[b]);
            column_wait_next[b] = activate_bank[b]  ? 3'(T_RCD - 1) : count_down(column_wait[b]);
            ras_wait_next[b]    = activate_bank[b]  ? 3'(T_RAS - 1) : count_down(ras_wait[b]);
            rp_wait_next[b]     = precharge_bank[b] ? 3'(T_RP - 1)  : count_down(rp_wait[b]);
            wr_wait_next[b]     = write_bank[b]     ? 3'(T_WR - 1)  : count_down(wr_wait[b]);
        end
        rrd_wait_next   = (issue_prepare && !prepare_precharge) ? 3'(T_RRD - 1) : count_down(rrd_wait);
        write_wait_next = (issue_column && !current.write) ? 3'(READ_TO_WRITE - 1) : count_down(write_wait);

        global_wait_next = count_down(global_wait);
        if (issue_precharge_all) global_wait_next = 3'(T_RP - 1);
        if (issue_refresh)       global_wait_next = 3'(T_RFC - 1);
        if (issue_mode)          global_wait_next = 3'(T_MRD - 1);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_open       <= '0;
            open_row        <= '0;
            rc_wait         <= '0;
            rp_wait         <= '0;
            column_wait     <= '0;
            ras_wait        <= '0;
            wr_wait         <= '0;
            rrd_wait        <= '0;
            global_wait     <= '0;
            write_wait      <= '0;
            read_tail       <= '0;
            act_free        <= '1;
            column_free     <= '1;
            precharge_free  <= '1;
            rrd_free        <= 1'b1;
            global_free     <= 1'b1;
            write_free      <= 1'b1;
            hit_current     <= '0;
            hit_following   <= '0;
            stale_bank      <= '0;
            stale_following <= 1'b0;
            same_bank       <= 1'b0;
        end else begin
            rc_wait     <= rc_wait_next;
            rp_wait     <= rp_wait_next;
            column_wait <= column_wait_next;
            ras_wait    <= ras_wait_next;
            wr_wait     <= wr_wait_next;
            rrd_wait    <= rrd_wait_next;
            global_wait <= global_wait_next;
            write_wait  <= write_wait_next;
            rrd_free    <= rrd_wait_next == '0;
            global_free <= global_wait_next == '0;
            write_free  <= write_wait_next == '0;
            for (int b = 0; b < 4; b++) begin
                act_free[b]       <= rc_wait_next[b] == '0 && rp_wait_next[b] == '0;
                column_free[b]    <= column_wait_next[b] == '0;
                precharge_free[b] <= ras_wait_next[b] == '0 && wr_wait_next[b] == '0;
            end

            if (issue_column && !current.write) read_tail <= 2'(CAS_LATENCY);
            else if (read_tail != '0)           read_tail <= read_tail - 2'd1;

            if (issue_precharge_all) bank_open <= '0;
            if (issue_prepare && prepare_precharge) bank_open[prepare_bank] <= 1'b0;
            if (issue_prepare && !prepare_precharge) begin
                bank_open[prepare_bank] <= 1'b1;
                open_row[prepare_bank]  <= prepare_row;
            end

            // Hits from this cycle's banks, with the rows the grants will hold next cycle
            for (int b = 0; b < 4; b++) begin
                hit_current[b]   <= bank_open[b] && open_row[b] == (promote ? following.row : current.row);
                hit_following[b] <= bank_open[b] && open_row[b] == following.row;
                stale_bank[b]    <= activate_bank[b] || precharge_bank[b];
            end
            stale_following <= take || promote;
            same_bank       <= current.valid && following.bank == current.bank;
        end
    end

    // ------------------------------------------------------------ read return

    typedef struct packed {
        logic        valid;
        logic [1:0]  port;
        logic [24:0] address;
    } read_tag_t;

    read_tag_t read_pipe [READ_RETURN - 1];
    logic [39:0] dq_in;
    logic [31:0] stored;
    logic [7:0]  syndrome;
    logic [31:0] decoded;
    logic        decoded_corrected;
    logic        decoded_uncorrectable;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 0; s < READ_RETURN - 1; s++) read_pipe[s] <= '0;
        end else begin
            read_pipe[0] <= '{issue_column && !current.write, current.port,
                              {current.row, current.bank, current.column}};
            for (int s = 1; s < READ_RETURN - 1; s++) read_pipe[s] <= read_pipe[s - 1];
        end
    end

    // Register the rising-edge sample of the IDDRX1F, then form the syndrome
    always_ff @(posedge clk) begin
        dq_in    <= dq_sample;
        stored   <= dq_in[31:0];
        syndrome <= check_bits(dq_in[31:0]) ^ dq_in[39:32];
    end

    sdram_secded decoder (
        .stored        (stored),
        .syndrome      (syndrome),
        .data          (decoded),
        .corrected     (decoded_corrected),
        .uncorrectable (decoded_uncorrectable)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_valid <= '0;
        end else begin
            rd_valid <= '0;
            if (read_pipe[READ_RETURN - 2].valid) rd_valid[read_pipe[READ_RETURN - 2].port] <= 1'b1;
        end
        rd_data          <= decoded;
        rd_corrected     <= decoded_corrected && read_pipe[READ_RETURN - 2].valid;
        rd_uncorrectable <= decoded_uncorrectable && read_pipe[READ_RETURN - 2].valid;
        rd_address       <= read_pipe[READ_RETURN - 2].address;
    end

    // ------------------------------------------------------------ occupancy

    assign occupied = maintenance != M_RUN || current.valid || following.valid || read_tail != '0
                      || global_wait != '0 || refresh_start;

endmodule
