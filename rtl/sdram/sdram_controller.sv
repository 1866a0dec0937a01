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
    input  logic [39:0]       dq_in,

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
    logic [12:0]  refresh_timer;
    logic [1:0]   refresh_owed;
    logic         in_init;

    grant_t current, following;
    logic [1:0] last_port;

    // Bank state and waits, each the number of cycles still blocked
    logic [3:0]       bank_open;
    logic [3:0][12:0] open_row;
    logic [3:0][2:0]  act_wait;
    logic [3:0][2:0]  column_wait;
    logic [3:0][2:0]  precharge_wait;
    logic [2:0]       rrd_wait;
    logic [2:0]       global_wait;
    logic [2:0]       write_wait;
    logic [1:0]       read_tail;

    // ------------------------------------------------------------ arbitration

    logic [1:0] work;
    logic [2:0] eligible;
    logic [1:0] pick;
    logic       pick_valid;
    logic       take;

    always_comb begin
        for (int m = 0; m < 2; m++)
            work[m] = cmd_valid[m] || (current.valid && current.port == 2'(m))
                      || (following.valid && following.port == 2'(m));
    end

    // Hold host access while capture and readout both have work
    assign eligible = {cmd_valid[2] && !(work[0] && work[1]), cmd_valid[1:0]};

    always_comb begin
        logic [1:0] candidate;
        pick = '0;
        pick_valid = 1'b0;
        for (int step = 2; step >= 0; step--) begin
            if (round_robin) candidate = 2'((int'(last_port) + step + 1) % 3);
            else             candidate = 2'(step);
            if (eligible[candidate]) begin
                pick = candidate;
                pick_valid = 1'b1;
            end
        end
    end

    // Decide the next grant once the current one has issued its first column command
    assign take = pick_valid && maintenance == M_RUN && refresh_owed == '0 && !following.valid
                  && (!current.valid || current.started);

    always_comb begin
        cmd_ready = '0;
        if (take) cmd_ready[pick] = 1'b1;
    end

    // ------------------------------------------------------------ issue decision

    logic       current_open;
    logic       column_ok;
    logic       following_needs;
    logic       current_needs;
    logic [1:0] prepare_bank;
    logic [12:0] prepare_row;
    logic       prepare_precharge;
    logic       prepare_activate;
    logic       prepare_following;
    logic       issue_column;
    logic       issue_prepare;
    logic       last_column;

    assign current_open = bank_open[current.bank] && open_row[current.bank] == current.row;

    assign column_ok = current.valid && current_open && column_wait[current.bank] == '0 && global_wait == '0
                       && (!current.write || (write_wait == '0 && wr_valid[current.port]));

    assign current_needs   = current.valid && !current_open;
    assign following_needs = following.valid && !(bank_open[following.bank] && open_row[following.bank] == following.row)
                             && !(current.valid && current.bank == following.bank);

    assign prepare_bank = current_needs ? current.bank : following.bank;
    assign prepare_row  = current_needs ? current.row : following.row;

    assign prepare_precharge = bank_open[prepare_bank] && precharge_wait[prepare_bank] == '0;
    assign prepare_activate  = !bank_open[prepare_bank] && act_wait[prepare_bank] == '0 && rrd_wait == '0
                               && global_wait == '0;

    // The following grant's ACTIVE or PRECHARGE takes one cycle out of the current burst
    assign prepare_following = !current_needs && following_needs && (prepare_precharge || prepare_activate);

    assign issue_prepare = maintenance == M_RUN && (prepare_following
                           || (!column_ok && current_needs && (prepare_precharge || prepare_activate)));
    assign issue_column  = maintenance == M_RUN && !issue_prepare && column_ok;
    assign last_column   = issue_column && current.remaining == 11'd1;

    always_comb begin
        wr_ready = '0;
        if (issue_column && current.write) wr_ready[current.port] = 1'b1;
    end

    // ------------------------------------------------------------ command registers

    logic refresh_start;
    logic [3:0] next_command;
    logic [1:0] next_bank;
    logic [12:0] next_address;
    logic       issue_refresh;
    logic       issue_precharge_all;
    logic       issue_mode;

    assign refresh_start       = maintenance == M_RUN && refresh_owed != '0 && !current.valid && !following.valid;
    assign issue_precharge_all = maintenance == M_PRECHARGE && global_wait == '0
                                 && precharge_wait[0] == '0 && precharge_wait[1] == '0
                                 && precharge_wait[2] == '0 && precharge_wait[3] == '0;
    assign issue_refresh       = maintenance == M_REFRESH && global_wait == '0;
    assign issue_mode          = maintenance == M_MODE && global_wait == '0;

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

    assign refresh_period_end = init_done && refresh_timer == 13'(REFRESH_PERIOD - 1);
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
            if (init_done) refresh_timer <= refresh_period_end ? '0 : refresh_timer + 13'd1;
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
            current   <= '0;
            following <= '0;
            last_port <= 2'd2;
        end else begin
            if (issue_column) begin
                current.started   <= 1'b1;
                current.column    <= current.column + 10'd1;
                current.remaining <= current.remaining - 11'd1;
            end

            if ((!current.valid || last_column) && following.valid) begin
                current   <= following;
                following <= '0;
            end else if (last_column) begin
                current.valid <= 1'b0;
            end

            if (take) begin
                following.valid     <= 1'b1;
                following.started   <= 1'b0;
                following.port      <= pick;
                following.write     <= cmd_write[pick];
                following.row       <= cmd_addr[pick][24:12];
                following.bank      <= cmd_addr[pick][11:10];
                following.column    <= cmd_addr[pick][9:0];
                following.remaining <= cmd_words[pick];
                last_port           <= pick;
            end
        end
    end

    // ------------------------------------------------------------ bank timing

    function automatic logic [2:0] hold(input logic [2:0] wait_now, input int cycles);
        logic [2:0] decremented;
        decremented = (wait_now == '0) ? 3'd0 : wait_now - 3'd1;
        return (decremented > 3'(cycles - 1)) ? decremented : 3'(cycles - 1);
    endfunction

    function automatic logic [2:0] count_down(input logic [2:0] wait_now);
        return (wait_now == '0) ? 3'd0 : wait_now - 3'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_open      <= '0;
            open_row       <= '0;
            act_wait       <= '0;
            column_wait    <= '0;
            precharge_wait <= '0;
            rrd_wait       <= '0;
            global_wait    <= '0;
            write_wait     <= '0;
            read_tail      <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                act_wait[b]       <= count_down(act_wait[b]);
                column_wait[b]    <= count_down(column_wait[b]);
                precharge_wait[b] <= count_down(precharge_wait[b]);
            end
            rrd_wait    <= count_down(rrd_wait);
            global_wait <= count_down(global_wait);
            write_wait  <= count_down(write_wait);
            read_tail   <= (read_tail == '0) ? 2'd0 : read_tail - 2'd1;

            if (issue_precharge_all) begin
                bank_open <= '0;
                for (int b = 0; b < 4; b++) act_wait[b] <= hold(act_wait[b], T_RP);
                global_wait <= 3'(T_RP - 1);
            end

            if (issue_refresh) global_wait <= 3'(T_RFC - 1);
            if (issue_mode)    global_wait <= 3'(T_MRD - 1);

            if (issue_prepare && prepare_precharge) begin
                bank_open[prepare_bank] <= 1'b0;
                act_wait[prepare_bank]  <= hold(act_wait[prepare_bank], T_RP);
            end

            if (issue_prepare && !prepare_precharge) begin
                bank_open[prepare_bank]      <= 1'b1;
                open_row[prepare_bank]       <= prepare_row;
                column_wait[prepare_bank]    <= 3'(T_RCD - 1);
                precharge_wait[prepare_bank] <= 3'(T_RAS - 1);
                act_wait[prepare_bank]       <= 3'(T_RC - 1);
                rrd_wait                     <= 3'(T_RRD - 1);
            end

            if (issue_column && current.write)
                precharge_wait[current.bank] <= hold(precharge_wait[current.bank], T_WR);

            if (issue_column && !current.write) begin
                write_wait <= 3'(READ_TO_WRITE - 1);
                read_tail  <= 2'(CAS_LATENCY);
            end
        end
    end

    // ------------------------------------------------------------ read return

    typedef struct packed {
        logic        valid;
        logic [1:0]  port;
        logic [24:0] address;
    } read_tag_t;

    read_tag_t read_pipe [READ_RETURN - 1];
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

    sdram_secded decoder (
        .stored        (dq_in),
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
