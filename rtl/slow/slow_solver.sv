// Slow-network solver

module slow_solver #(
    parameter string SINE_FILE = "rtl/slow/sine_quarter.hex"
) (
    input  logic                  clk,
    input  logic                  rst,

    // Plant sequencer
    input  logic [4:0]            substep_phase,
    input  logic                  next_valid,
    input  logic [31:0]           next_index,
    input  logic [5:0]            next_offset,
    input  logic                  next_restart,
    input  logic                  bank_next,
    input  logic                  swap_pending,
    input  logic [31:0]           swap_commit_index,
    input  logic                  engine_restart,
    output logic                  ready,

    // Engine state export
    input  logic [3:0]            export_valid,
    input  logic [3:0][1:0]       export_beat,
    input  logic [3:0][3:0][31:0] export_word,
    input  logic [3:0]            export_last,

    // External channel values from the extrapolator
    input  logic                  e_valid,
    input  logic [3:0]            e_channel,
    input  logic [31:0]           e_value,
    input  logic                  e_first,
    input  logic                  e_parity,

    // Port voltages for the hand-over and the restart
    input  logic [3:0]            port_channel,
    output logic [15:0]           port_enable,
    output logic [15:0]           port_ready,
    output logic [31:0]           port_value,

    // Shadow bank writes, 0x30000 to 0x3FFFF
    input  logic                  bus_req,
    input  logic                  bus_we,
    input  logic [19:0]           bus_addr,
    input  logic [31:0]           bus_wdata,
    input  logic                  bus_hold,
    output logic                  bus_ack,
    output logic [31:0]           bus_rdata,
    output logic                  bus_refused,

    // Node export stream
    output logic                  node_valid,
    output logic [5:0]            node_index,
    output logic [31:0]           node_value,
    output logic [31:0]           node_step,

    output logic                  overrun
);

    // ------------------------------------------------------------------ rounding helpers

    // Saturate on the sign bits rather than with two comparisons, which would map to carry chains
    function automatic logic signed [31:0] sat32(input logic signed [47:0] value);
        if (value[47:31] == '0 || value[47:31] == '1) return value[31:0];
        else                                          return {value[47], {31{!value[47]}}};
    endfunction

    function automatic logic signed [17:0] sat18(input logic signed [47:0] value);
        if (value[47:17] == '0 || value[47:17] == '1) return value[17:0];
        else                                          return {value[47], {17{!value[47]}}};
    endfunction

    // Decode without a subtraction, which would map to a carry chain
    function automatic logic signed [47:0] half(input logic [4:0] shift);
        return 48'((49'd1 << shift) >> 1);
    endfunction

    // ------------------------------------------------------------------ bus slave

    logic        write_pending;
    logic [19:0] write_addr;
    logic [31:0] write_data;
    logic        write_now;
    logic        shadow;

    // Judge the write in the cycle of its ack and apply it in the next one
    always_ff @(posedge clk) begin
        if (rst) begin
            bus_ack       <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            bus_ack       <= bus_req;
            write_pending <= bus_req && bus_we;
        end
        if (bus_req) begin
            write_addr <= bus_addr;
            write_data <= bus_wdata;
        end
    end

    assign bus_rdata   = '0;
    assign bus_refused = write_pending && bus_hold;

    always_ff @(posedge clk) write_now <= write_pending && !bus_hold && write_addr[19:16] == 4'h3;

    // The shadow bank is the one the sequencer will not use next
    always_ff @(posedge clk) shadow <= !bank_next;

    logic [15:0] local_addr;
    logic [15:0] applied_addr;
    logic [31:0] applied_data;

    always_ff @(posedge clk) begin
        applied_addr <= write_addr[15:0];
        applied_data <= write_data;
    end

    assign local_addr = applied_addr;

    logic gi_write, gsh_write, branch_write, port_write, table_write;
    logic [8:0] branch_offset;

    assign branch_offset = 9'(local_addr - 16'h1100);
    assign gi_write      = write_now && local_addr[15:12] == 4'h0;
    assign gsh_write     = write_now && local_addr[15:6] == 10'h040;
    assign branch_write  = write_now && local_addr >= 16'h1100 && local_addr < 16'h1300;
    assign port_write    = write_now && local_addr[15:6] == 10'h04C;
    assign table_write   = write_now && (local_addr[15:6] == 10'h050 || local_addr[15:7] == 9'h02A);

    // ------------------------------------------------------------------ bank tables

    // Writes go to the shadow bank only, the solver reads the bank of V(m) or V(m+1), and the
    // register block refuses shadow writes while a swap waits, so a table never needs a word
    // read in the cycle of a write to it. The tables are built without collision logic.

    // Inverse matrix, one memory per column lane: {bank, row, column[5:3]}
    logic [7:0][9:0]  gi_addr;
    logic [7:0][17:0] gi_data;
    logic             bank_solve;

    for (genvar lane = 0; lane < 8; lane++) begin : g_gi
        (* no_rw_check *) logic [17:0] memory [1024];

        always_ff @(posedge clk)
            if (gi_write && local_addr[2:0] == 3'(lane))
                memory[{shadow, local_addr[11:6], local_addr[5:3]}] <= applied_data[17:0];

        always_ff @(posedge clk) gi_data[lane] <= memory[gi_addr[lane]];
    end

    // Branch words 0 and 2 in one memory, 1 and 3 in the other: {bank, word[1], branch}
    (* no_rw_check *) logic [31:0] branch_even [512];
    (* no_rw_check *) logic [31:0] branch_odd [512];
    logic [8:0]  branch_addr;
    logic [31:0] even_data, odd_data;

    always_ff @(posedge clk) begin
        if (branch_write && !branch_offset[0])
            branch_even[{shadow, branch_offset[1], branch_offset[8:2]}] <= applied_data;
        if (branch_write && branch_offset[0])
            branch_odd[{shadow, branch_offset[1], branch_offset[8:2]}] <= applied_data;
    end

    always_ff @(posedge clk) begin
        even_data <= branch_even[branch_addr];
        odd_data  <= branch_odd[branch_addr];
    end

    // Port words: {bank, port}
    logic [15:0] port_word [32];

    always_ff @(posedge clk) begin
        if (port_write && local_addr[1:0] == 2'd0) port_word[{shadow, local_addr[5:2]}] <= {applied_data[28:24], applied_data[19:16], applied_data[13:8], applied_data[0]};
    end

    // Port coefficients and branch types in one block RAM: ci and cv as the two halves of
    // {0000, bank, port}, the type of a branch in the low half of {1, bank, branch}
    (* ram_style = "block", no_rw_check *) logic [35:0] port_table [512];
    logic [8:0]  port_table_write_addr, port_table_read_addr;
    logic        port_table_low, port_table_high;
    logic [35:0] port_table_data;

    assign port_table_write_addr = port_write ? {4'b0000, shadow, local_addr[5:2]} : {1'b1, shadow, branch_offset[8:2]};
    assign port_table_low        = (port_write && local_addr[1:0] == 2'd1) || (branch_write && branch_offset[1:0] == 2'd0);
    assign port_table_high       = port_write && local_addr[1:0] == 2'd2;

    // Write the halves on the byte enables of the block RAM
    always_ff @(posedge clk) begin
        if (port_table_low)  port_table[port_table_write_addr][17:0]  <= applied_data[17:0];
        if (port_table_high) port_table[port_table_write_addr][35:18] <= applied_data[17:0];
    end

    // Initial values and row shifts: V0 at {00, bank, node}, gsh at {01, bank, node}, Z0 at {1, bank, branch}
    (* no_rw_check *) logic [31:0] initial_memory [512];
    logic [8:0]  initial_addr, initial_write_addr;
    logic [31:0] initial_data;

    always_comb begin
        if (gsh_write)                       initial_write_addr = {2'b01, shadow, local_addr[5:0]};
        else if (local_addr[15:8] == 8'h14) initial_write_addr = {2'b00, shadow, local_addr[5:0]};
        else                                 initial_write_addr = {1'b1, shadow, local_addr[6:0]};
    end

    always_ff @(posedge clk) begin
        if (table_write || gsh_write) initial_memory[initial_write_addr] <= applied_data;
        initial_data <= initial_memory[initial_addr];
    end

    // Quarter-wave sine table
    logic [16:0] sine_rom [1024];
    logic [9:0]  sine_addr;
    logic [16:0] sine_data;

    initial $readmemh(SINE_FILE, sine_rom);

    always_ff @(posedge clk) sine_data <= sine_rom[sine_addr];

    // ------------------------------------------------------------------ run-time state

    // Node voltages V(m), and a copy for the second terminal of a branch. The copy is read only
    // in the branch update, when nothing writes V, so it needs no collision logic.
    (* no_rw_check *) logic [31:0] voltage [128];
    (* ram_style = "block", no_rw_check *) logic [31:0] voltage_copy [128];
    logic        voltage_write;
    logic [6:0]  voltage_addr_a, voltage_addr_b;
    logic [31:0] voltage_wdata, voltage_a, voltage_b;

    always_ff @(posedge clk) begin
        if (voltage_write) voltage[voltage_addr_a] <= voltage_wdata;
        voltage_a <= voltage[voltage_addr_a];
    end

    // A ground terminal reads the zero word at address 64
    always_ff @(posedge clk) begin
        if (voltage_write) voltage_copy[voltage_addr_a] <= voltage_wdata;
        voltage_b <= voltage_copy[voltage_addr_b];
    end

    // Branch states Z_k. The update reads a branch eleven cycles before it writes it, and the
    // load writes without reading, so no used read meets a write.
    (* no_rw_check *) logic [31:0] branch_state [128];
    logic        state_write;
    logic [6:0]  state_read_addr, state_write_addr;
    logic [31:0] state_wdata, state_data;

    always_ff @(posedge clk) begin
        if (state_write) branch_state[state_write_addr] <= state_wdata;
        state_data <= branch_state[state_read_addr];
    end

    // History sums W_r, reused for the injections into a_k during the branch update. No read
    // whose word is used ever meets a write to the same address, so the block RAMs need no
    // collision logic.
    (* ram_style = "block", no_rw_check *) logic signed [43:0] history [64];
    (* ram_style = "block", no_rw_check *) logic signed [43:0] from_b [64];
    logic signed [43:0] history_read, from_b_read;

    // Port selected by the charge pass and by the port rows
    logic [3:0]  charge_port;
    logic [3:0]  row_tag;
    logic [4:0]  cache_shift_read;

    // ------------------------------------------------------------------ sequencing

    typedef enum logic [3:0] {
        LOAD, CACHE, FILL, STREAM, BRANCH, OPERANDS, WAIT_CUTOFF,
        HISTORY, WAIT_SUMS, CHARGES, PORT_ROWS, ROWS
    } stage_t;

    stage_t      stage, stage_next;
    logic [7:0]  count;
    logic        stage_done;
    logic [31:0] solution;
    logic        cutoff_seen;
    logic        bank_future;
    logic        plan_edge;

    assign plan_edge = substep_phase == 5'd0 && next_valid && !next_restart;

    // Mark the extrapolator's pass of step 50m + 49, which ends in the sub-step of its plan
    logic pass_last;

    always_ff @(posedge clk)
        if (substep_phase == 5'd0) pass_last <= plan_edge && next_offset == 6'd49;

    // Fix the bank of the next solution when the step at offset 20 is planned
    always_ff @(posedge clk) begin
        if (rst || engine_restart) begin
            cutoff_seen <= 1'b0;
            overrun     <= 1'b0;
        end else begin
            if (plan_edge && next_offset == 6'd20) begin
                cutoff_seen <= 1'b1;
                bank_future <= (swap_pending && swap_commit_index == next_index + 32'd30) ? !bank_next : bank_next;
                if (cutoff_seen) overrun <= 1'b1;
            end
            if (stage == HISTORY && count == 8'd0) cutoff_seen <= 1'b0;
        end
    end

    // ------------------------------------------------------------------ port cache

    // Port table of the bank that the next solution uses
    // One distributed RAM for the fields read together, so no field rounds up to its own cells
    typedef struct packed {
        logic [17:0] ci;
        logic [17:0] cv;
        logic [5:0]  node;
        logic [4:0]  shift;
        logic [3:0]  slot;
    } cache_t;

    logic [15:0] cache_enable;
    cache_t      cache [16];
    cache_t      cache_read;
    logic [3:0]  cache_port;
    logic [3:0]  enabled_list [16];
    logic [5:0]  enabled_node [16];
    logic [4:0]  enabled_count;
    logic [7:0][4:0] lane_count;
    logic [4:0]  group_count;
    logic [15:0][3:0] state_current, state_next;
    logic        state_load;

    logic        scanning;
    logic [3:0]  scan_port;
    logic        scan_bank;
    logic [15:0] scan_word;
    logic [17:0] scan_ci, scan_cv;
    logic        scan_enable;
    logic [5:0]  scan_node;
    logic [2:0]  scan_lane;
    logic        scan_current;
    logic [4:0]  scan_slot;

    // Read the port words in one cycle and sort them into the lanes in the next
    always_ff @(posedge clk) begin
        scanning     <= (stage == CACHE || stage == HISTORY) && count < 8'd16 && !rst && !engine_restart;
        scan_port    <= count[3:0];
        scan_word    <= port_word[{scan_bank, count[3:0]}];
        scan_current <= stage == CACHE;
    end

    assign scan_bank   = (stage == HISTORY) ? bank_future : bank_solve;
    assign scan_ci     = port_table_data[17:0];
    assign scan_cv     = port_table_data[35:18];
    assign scan_enable = scan_word[0];
    assign scan_node   = scan_word[6:1];
    assign scan_lane   = scan_node[2:0];
    assign scan_slot   = lane_count[scan_lane];

    // Slot of each enabled port in its column lane: lane node[2:0], group by arrival order
    always_ff @(posedge clk)
        if (scanning)
            cache[scan_port] <= '{ci: scan_ci, cv: scan_cv, node: scan_node, shift: scan_word[15:11],
                                  slot: scan_slot[3:0]};

    // Shift the enables and state indices in as the ports pass, and publish all sixteen with the
    // last port instead of decoding a write enable per port. No reader uses them during a scan.
    logic [14:0]      scan_enables;
    logic [14:0][3:0] scan_states;

    always_ff @(posedge clk) begin
        if (scanning) begin
            scan_enables <= {scan_enable, scan_enables[14:1]};
            scan_states  <= {scan_word[10:7], scan_states[14:1]};
        end
        if (scanning && scan_port == 4'd15) begin
            cache_enable <= {scan_enable, scan_enables};
            if (scan_current) state_current <= {scan_word[10:7], scan_states};
            else              state_next    <= {scan_word[10:7], scan_states};
        end
    end


    always_ff @(posedge clk) begin
        if ((stage == CACHE || stage == HISTORY) && count == 8'd0) begin
            lane_count    <= '0;
            enabled_count <= '0;
            group_count   <= '0;
        end else if (scanning && scan_enable) begin
            lane_count[scan_lane]            <= scan_slot + 5'd1;
            enabled_list[enabled_count[3:0]] <= scan_port;
            enabled_node[enabled_count[3:0]] <= scan_node;
            enabled_count                    <= enabled_count + 5'd1;
            if (scan_slot >= group_count) group_count <= scan_slot + 5'd1;
        end
    end

    assign state_load = stage == CACHE && count == 8'd17;

    // One read address for the cache: the charge pass, the port rows or the restart fill
    logic [5:0] cache_node_read;

    assign cache_port      = (stage == CHARGES) ? charge_port : count[3:0];
    assign cache_read      = cache[cache_port];
    assign cache_node_read = cache_read.node;

    // ------------------------------------------------------------------ port sums

    logic [1:0]  sums_complete;
    logic        sums_taken;
    logic [3:0]  sum_port;
    logic [37:0] current_sum, voltage_sum;

    slow_port_sums sums (
        .clk           (clk),
        .rst           (rst),
        .restart       (engine_restart),
        .export_valid  (export_valid),
        .export_beat   (export_beat),
        .export_word   (export_word),
        .export_last   (export_last),
        .state_load    (state_load),
        .state_current (state_current),
        .state_next    (state_next),
        .port_enable   (cache_enable),
        .e_valid       (e_valid),
        .e_channel     (e_channel),
        .e_value       (e_value),
        .e_first       (e_first),
        .e_parity      (e_parity),
        .e_last        (pass_last),
        .sums_complete (sums_complete),
        .sums_taken    (sums_taken),
        .sums_parity   (solution[0]),
        .read_port     (sum_port),
        .current_sum   (current_sum),
        .voltage_sum   (voltage_sum)
    );

    // ------------------------------------------------------------------ multipliers

    logic signed [17:0] mult_a [8];
    logic signed [17:0] mult_b [8];
    logic signed [35:0] product [8];

    logic [7:0] mult_zero;

    // Register the operands ahead of the multiplier, so a matrix read never reaches it directly.
    // An idle lane clears its operand b through the register's reset, which costs no LUT.
    for (genvar lane = 0; lane < 8; lane++) begin : g_mult
        logic signed [17:0] operand_a, operand_b;

        always_ff @(posedge clk) begin
            operand_a <= mult_a[lane];
            if (mult_zero[lane]) operand_b <= '0;
            else                 operand_b <= mult_b[lane];
            product[lane] <= operand_a * operand_b;
        end
    end

    // Rounding shared by the rows, the charges and the branch update
    logic               round_branch;
    logic signed [37:0] voltage_half, charge_half;
    logic signed [44:0] term_half;
    logic signed [37:0] rounding_sum, shared_shifted;
    logic signed [37:0] rounded;
    logic [4:0]         rounding_shift;
    logic signed [36:0] term;
    logic [3:0]         b_vshift [2:4];
    logic [4:0]         b_hshift [2:8];

    // ------------------------------------------------------------------ port charges Q_p

    // One enabled port per cycle: products on lanes 0 and 1, then the two roundings.
    // Index d of a delay line is the number of cycles after the issue.
    logic        charge_issue;
    logic [6:1]  charge_valid;
    logic [3:0]  charge_port_d [1:6];
    logic signed [17:0] charge_current, charge_voltage;
    logic signed [31:0] charge;
    logic signed [17:0] charge_operand;

    logic [17:0] charge_ci, charge_cv;
    logic [4:0]  charge_shift_d [2:3];
    logic [2:0]  charge_lane_d [1:6];
    logic [3:0]  charge_slot_d [1:6];

    assign charge_issue = stage == CHARGES && count < 8'(enabled_count);
    assign charge_port  = enabled_list[count[3:0]];
    assign sum_port     = charge_port;

    always_ff @(posedge clk) begin
        charge_valid     <= (rst || engine_restart) ? 6'd0 : {charge_valid[5:1], charge_issue};
        charge_port_d[1] <= charge_port;
        for (int d = 2; d <= 6; d++) charge_port_d[d] <= charge_port_d[d-1];
        charge_ci         <= cache_read.ci;
        charge_cv         <= cache_read.cv;
        charge_shift_d[2] <= cache_shift_read;
        charge_shift_d[3] <= charge_shift_d[2];
        charge_lane_d[1]  <= cache_read.node[2:0];
        charge_slot_d[1]  <= cache_read.slot;
        for (int d = 2; d <= 6; d++) begin
            charge_lane_d[d] <= charge_lane_d[d-1];
            charge_slot_d[d] <= charge_slot_d[d-1];
        end

        // Take the upper 18 bits of the sums
        charge_current <= 18'(signed'(current_sum) >>> 20);
        charge_voltage <= 18'(signed'(voltage_sum) >>> 20);

        // Add the products, then round by qsh and saturate
        charge         <= sat32(48'(rounded));
    end

    assign charge_operand = sat18((48'(charge) + 48'sd8192) >>> 14);

    // The shift is needed one cycle after the products, so it is read one cycle late
    always_ff @(posedge clk) cache_shift_read <= cache_read.shift;

    // ------------------------------------------------------------------ row engine

    // A row adds lane products over its groups, port slots for V(m) and column groups for W
    logic        row_issue;
    logic        row_first, row_last;
    logic        row_history;
    logic [5:0]  row_index;
    logic [3:0]  row_group;
    logic [7:0]  rows_issued;
    logic        rows_done;

    logic signed [17:0]      lane_operand [8];
    logic [7:0]              lane_valid;

    // The last group and the last row of a stage are loaded as it begins
    logic [3:0] group_last;
    logic [7:0] row_final;

    always_ff @(posedge clk) begin
        if (stage_done) begin
            group_last <= (stage_next == HISTORY) ? 4'd7 : (group_count == 5'd0) ? 4'd0 : 4'(group_count - 5'd1);
            row_final  <= (stage_next == PORT_ROWS) ? 8'(enabled_count) - 8'd1 : 8'd63;
        end
    end

    assign row_history = stage == HISTORY;
    assign row_issue   = (stage == PORT_ROWS || stage == ROWS || stage == HISTORY) && !rows_done;
    assign row_first   = row_group == 4'd0;
    assign row_last    = row_group == group_last;
    assign row_tag     = enabled_list[rows_issued[3:0]];
    assign row_index   = (stage == PORT_ROWS) ? enabled_node[rows_issued[3:0]] : rows_issued[5:0];

    // Register the row, group and tag, so the memory reads start from flip-flops
    logic        issue_valid, issue_first, issue_last, issue_history;
    logic [5:0]  issue_index;
    logic [3:0]  issue_tag;
    logic [3:0]  issue_group;

    always_ff @(posedge clk) begin
        issue_valid   <= row_issue && !rst && !engine_restart;
        issue_first   <= row_first;
        issue_last    <= row_last;
        issue_history <= row_history;
        issue_index   <= row_index;
        issue_tag     <= row_tag;
        issue_group   <= row_group;
    end

    // One operand memory per lane holds the charges from the charge pass to the last row of V(m),
    // and the injection operands of W, node 8 g + lane at g, from the operand pass to the end of
    // the history sum. The two never live at the same time.
    logic               operand_push;
    logic [5:0]         operand_node;
    logic signed [17:0] operand_value;
    logic               store_write;
    logic [2:0]         store_lane;
    logic [3:0]         store_slot;
    logic signed [17:0] store_value;

    assign store_write = charge_valid[6] || operand_push;
    assign store_lane  = operand_push ? operand_node[2:0] : charge_lane_d[6];
    assign store_slot  = operand_push ? {1'b0, operand_node[5:3]} : charge_slot_d[6];
    assign store_value = operand_push ? operand_value : charge_operand;

    // Slots and operands per lane, as the rows read them
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic [2:0]         slot_high [16];
        logic signed [17:0] operand_store [16];
        logic [2:0]         column_high;

        always_ff @(posedge clk) begin
            if (scanning && scan_enable && scan_lane == 3'(lane))
                slot_high[scan_slot[3:0]] <= scan_node[5:3];
            if (store_write && store_lane == 3'(lane))
                operand_store[store_slot] <= store_value;
        end

        assign column_high        = issue_history ? issue_group[2:0] : slot_high[issue_group];
        assign gi_addr[lane]      = {issue_history ? bank_future : bank_solve, issue_index, column_high};
        assign lane_valid[lane]   = issue_history || (5'(issue_group) < lane_count[lane]);
        assign lane_operand[lane] = operand_store[issue_group];
    end

    // Mark the last row issued, so no stage decision waits on a comparison of the row count
    always_ff @(posedge clk) begin
        if (rst || engine_restart)
            rows_done <= 1'b0;
        else if (stage_done)
            rows_done <= stage_next == PORT_ROWS && enabled_count == 5'd0;
        else if (row_issue && row_last && rows_issued == row_final)
            rows_done <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst || engine_restart || stage_done) begin
            rows_issued <= '0;
            row_group   <= '0;
        end else if (row_issue) begin
            if (row_last) begin
                row_group   <= '0;
                rows_issued <= rows_issued + 8'd1;
            end else begin
                row_group <= row_group + 4'd1;
            end
        end
    end

    // Align the operand with the registered read of the matrix
    logic signed [17:0]      operand_d [8];
    logic [7:0]              valid_d;
    logic [7:1]              issue_d, last_d;
    logic [6:1]              first_d;
    logic [5:0]              index_d [1:7];
    logic [3:0]              tag_d [1:7];
    logic signed [43:0]      base_d [1:7];

    assign base_d[1] = history_read;

    always_ff @(posedge clk) begin
        operand_d  <= lane_operand;
        valid_d    <= lane_valid;
        issue_d    <= (rst || engine_restart) ? 7'd0 : {issue_d[6:1], issue_valid};
        first_d    <= {first_d[5:1], issue_first};
        last_d     <= {last_d[6:1], issue_last};
        index_d[1] <= issue_index;
        tag_d[1]   <= issue_tag;
        for (int d = 2; d <= 7; d++) begin
            index_d[d] <= index_d[d-1];
            tag_d[d]   <= tag_d[d-1];
            base_d[d]  <= base_d[d-1];
        end
    end

    // Add the eight lane products in three registered levels
    logic signed [36:0]      level_one [4];
    logic signed [37:0]      level_two [2];
    logic signed [38:0]      level_three;
    logic signed [47:0]      row_sum;
    logic                    row_done;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) level_one[i] <= 37'(product[2*i]) + 37'(product[2*i+1]);
        for (int i = 0; i < 2; i++) level_two[i] <= 38'(level_one[2*i]) + 38'(level_one[2*i+1]);
        level_three <= 39'(level_two[0]) + 39'(level_two[1]);
        if (issue_d[6])
            row_sum <= (first_d[6] ? 48'(base_d[6]) : row_sum) + 48'(level_three);
    end

    assign row_done = issue_d[7] && last_d[7];

    // Round by the row shift and saturate
    logic [9:7]         final_valid;
    logic [5:0]         final_index [7:9];
    logic [3:0]         final_tag [7:9];
    logic [4:0]         final_shift;
    logic signed [44:0] final_sum, final_shifted;
    logic signed [31:0] final_value;
    logic [4:0]         row_shift;
    logic signed [44:0] row_half;

    // Read the row shift two cycles before the row sum is final, and register it off the block RAM
    always_ff @(posedge clk) begin
        row_shift <= initial_data[4:0];
        row_half  <= 45'(half(initial_data[4:0]));
    end

    always_ff @(posedge clk) begin
        final_valid    <= (rst || engine_restart) ? 3'd0 : {final_valid[8:7], row_done && !row_history};
        final_index[7] <= index_d[7];
        final_tag[7]   <= tag_d[7];
        for (int d = 8; d <= 9; d++) begin
            final_index[d] <= final_index[d-1];
            final_tag[d]   <= final_tag[d-1];
        end
        final_shifted <= final_sum >>> final_shift;
        final_value   <= sat32(48'(final_shifted));
    end

    // ------------------------------------------------------------------ branch update

    // One inductor or capacitor per cycle, a source in two for words 2 and 3
    logic [6:0]  branch_index;
    logic        branch_second;
    logic        branch_issue;
    logic [1:0]  issue_type;

    assign branch_index = count[6:0];
    assign branch_issue = stage == BRANCH && !count[7] && !branch_second;

    // Keep the type of the branch at the count in a register, read as the count moves on
    logic branch_step;
    logic [6:0] type_addr;

    assign branch_step = stage == BRANCH && !count[7] && !(branch_issue && issue_type == 2'd3);
    assign type_addr   = (stage == BRANCH) ? branch_index + 7'd1 : 7'd0;

    // The scans read the port coefficients, every other stage the branch types. The read holds
    // while a source takes its second cycle.
    assign port_table_read_addr = (stage == CACHE || stage == HISTORY) ? {4'b0000, scan_bank, count[3:0]}
                                                                       : {1'b1, bank_solve, type_addr};

    always_ff @(posedge clk)
        if (stage != BRANCH || branch_step) port_table_data <= port_table[port_table_read_addr];

    assign issue_type = port_table_data[1:0];

    always_ff @(posedge clk) begin
        if (rst || engine_restart || stage != BRANCH) branch_second <= 1'b0;
        else branch_second <= branch_issue && issue_type == 2'd3;
    end

    logic [12:1] b_valid;
    logic [1:0]  b_type [1:11];
    logic [6:0]  b_index [1:11];

    always_ff @(posedge clk) begin
        b_valid    <= (rst || engine_restart) ? 12'd0 : {b_valid[11:1], branch_issue && issue_type != 2'd0};
        b_type[1]  <= issue_type;
        b_index[1] <= branch_index;
        for (int d = 2; d <= 11; d++) begin
            b_type[d]  <= b_type[d-1];
            b_index[d] <= b_index[d-1];
        end
    end

    // Words 0 and 1 and Z arrive one cycle after the issue, words 2 and 3 one later
    logic [6:0]         b_a [2:12], b_b [2:12];
    logic signed [17:0] b_coefficient [2:6];
    logic signed [31:0] b_state [2:9];
    logic [31:0]        b_phase [3:10];
    logic signed [31:0] b_offset [3:9];

    always_ff @(posedge clk) begin
        b_a[2]           <= even_data[10:4];
        b_b[2]           <= even_data[18:12];
        b_vshift[2]      <= even_data[23:20];
        b_hshift[2]      <= even_data[28:24];
        b_coefficient[2] <= odd_data[17:0];
        b_state[2]       <= state_data;
        b_phase[3]       <= b_state[2] + odd_data;
        b_offset[3]      <= even_data;
        for (int d = 3; d <= 12; d++) begin
            b_a[d] <= b_a[d-1];
            b_b[d] <= b_b[d-1];
        end
        for (int d = 3; d <= 4; d++) b_vshift[d] <= b_vshift[d-1];
        for (int d = 3; d <= 8; d++) b_hshift[d] <= b_hshift[d-1];
        for (int d = 3; d <= 6; d++) b_coefficient[d] <= b_coefficient[d-1];
        for (int d = 3; d <= 9; d++) b_state[d] <= b_state[d-1];
        for (int d = 4; d <= 10; d++) b_phase[d] <= b_phase[d-1];
        for (int d = 4; d <= 9; d++) b_offset[d] <= b_offset[d-1];
    end

    // Branch voltage from the terminal voltages read at d = 2
    logic signed [32:0] b_voltage;
    logic signed [17:0] b_operand;

    always_ff @(posedge clk)
        b_voltage <= 33'(signed'(voltage_a)) - 33'(signed'(voltage_b));

    // Share two rounding shifters between the stages: the row result with the hsh term, and the
    // charge with the branch voltage. The branch update never overlaps the rows or the charges,
    // so the sum registers take the operands of whichever stage runs.
    // Decode each rounding half a cycle ahead of its add
    always_ff @(posedge clk) begin
        round_branch <= stage == BRANCH;
        voltage_half <= 38'(half({1'b0, b_vshift[3]}));
        charge_half  <= 38'(half(charge_shift_d[2]));
        term_half    <= 45'(half(b_hshift[7]));
    end

    always_ff @(posedge clk) begin
        if (round_branch) begin
            rounding_sum   <= 38'(b_voltage) + voltage_half;
            rounding_shift <= {1'b0, b_vshift[4]};
            final_sum      <= 45'(product[0]) + term_half;
            final_shift    <= b_hshift[8];
        end else begin
            rounding_sum   <= 38'(product[0]) + 38'(product[1]) + charge_half;
            rounding_shift <= charge_shift_d[3];
            final_sum      <= 45'(row_sum) + row_half;
            final_shift    <= row_shift;
        end
        rounded <= shared_shifted;
    end

    // Register the shift and saturate in the next cycle, where the charge and the multiplier
    // operand take the result
    assign shared_shifted = rounding_sum >>> rounding_shift;
    assign b_operand      = sat18(48'(rounded));

    // Sine of the phase, one quadrant of the table mirrored
    logic               negative;
    logic signed [17:0] sine_value, sine_delayed;

    assign sine_addr = b_phase[3][30] ? ~b_phase[3][29:20] : b_phase[3][29:20];

    always_ff @(posedge clk) begin
        negative   <= b_phase[3][31];
        sine_value   <= negative ? -18'(sine_data) : 18'(sine_data);
        sine_delayed <= sine_value;
    end

    // The product of d = 6 arrives at d = 8 and is rounded by hsh in the row shifter
    assign term = final_shifted[36:0];

    // New state and injection at d = 10, written at d = 11. A source adds the term to its offset,
    // every other branch to its signed previous state, so one adder serves both.
    logic signed [31:0] new_state, injection, branch_total;
    logic signed [32:0] addend;

    always_ff @(posedge clk)
        if (b_type[9] == 2'd3)      addend <= 33'(b_offset[9]);
        else if (b_type[9] == 2'd1) addend <= 33'(b_state[9]);
        else                        addend <= -33'(b_state[9]);

    assign branch_total = sat32(48'(addend) + 48'(term));

    always_ff @(posedge clk) begin
        new_state <= (b_type[10] == 2'd3) ? b_phase[10] : branch_total;
        injection <= branch_total;
    end

    // Accumulate the injections into a_k and out of b_k in two memories, so a branch takes one cycle
    logic        inject_a, inject_b;
    logic [5:0]  node_a, node_b;

    assign inject_a = b_valid[11] && !b_a[11][6];
    assign inject_b = b_valid[11] && !b_b[11][6];
    assign node_a   = b_a[11][5:0];
    assign node_b   = b_b[11][5:0];

    // The block RAMs are read a cycle before the injection and their word is registered, so the
    // sums of the two branches before are forwarded: the last one is not yet written, and the
    // one before meets the read in the same cycle.
    logic               add_a, add_b, forward_a, forward_b, older_a, older_b, forward_older_a, forward_older_b;
    logic [5:0]         add_node_a, add_node_b, older_node_a, older_node_b;
    logic signed [43:0] add_base_a, add_base_b, wrote_sum_a, wrote_sum_b, older_sum_a, older_sum_b;
    logic signed [43:0] sum_a, sum_b;
    logic signed [31:0] add_injection;

    always_ff @(posedge clk) begin
        add_a           <= inject_a && !rst && !engine_restart;
        add_b           <= inject_b && !rst && !engine_restart;
        add_node_a      <= node_a;
        add_node_b      <= node_b;
        add_base_a      <= history_read;
        add_base_b      <= from_b_read;
        add_injection   <= injection;
        forward_a       <= add_a && add_node_a == node_a;
        forward_b       <= add_b && add_node_b == node_b;
        forward_older_a <= older_a && older_node_a == node_a;
        forward_older_b <= older_b && older_node_b == node_b;
        older_a         <= add_a && !rst && !engine_restart;
        older_b         <= add_b && !rst && !engine_restart;
        older_node_a    <= add_node_a;
        older_node_b    <= add_node_b;
        wrote_sum_a     <= sum_a;
        wrote_sum_b     <= sum_b;
        older_sum_a     <= wrote_sum_a;
        older_sum_b     <= wrote_sum_b;
    end

    assign sum_a = (forward_a ? wrote_sum_a : forward_older_a ? older_sum_a : add_base_a) + 44'(add_injection);
    assign sum_b = (forward_b ? wrote_sum_b : forward_older_b ? older_sum_b : add_base_b) + 44'(add_injection);

    // ------------------------------------------------------------------ injection operands

    logic       operand_read;
    logic [5:0] operand_index;
    logic signed [31:0] injection_total;

    assign operand_read  = stage == OPERANDS && count < 8'd64;
    assign operand_index = count[5:0];

    logic signed [43:0] into_a, out_of_b;
    logic               operand_fetched, operand_loaded;
    logic [5:0]         operand_fetched_node, operand_loaded_node;
    logic [5:0]         operand_cleared;

    always_ff @(posedge clk) begin
        operand_fetched      <= operand_read && !rst && !engine_restart;
        operand_fetched_node <= operand_index;
        operand_cleared      <= operand_index;
        into_a               <= history_read;
        out_of_b             <= from_b_read;
        operand_loaded       <= operand_fetched && !rst && !engine_restart;
        operand_loaded_node  <= operand_fetched_node;
        injection_total      <= sat32(48'(into_a) - 48'(out_of_b));
        operand_push         <= operand_loaded && !rst && !engine_restart;
        operand_node         <= operand_loaded_node;
    end

    assign operand_value = sat18((48'(injection_total) + 48'sd8192) >>> 14);

    // W(m+1) unrounded; the same memory then takes the injections into a_k, and clears as V(m+1) reads it.
    // Clear a row and a pair of sums one cycle after their read, because a block RAM returns no
    // defined word when the other port writes the same address.
    logic       clear_now, clear_row;
    logic [5:0] clear_index, cleared_row;

    always_ff @(posedge clk) begin
        clear_row   <= stage == ROWS && issue_valid && issue_first && !rst && !engine_restart;
        cleared_row <= issue_index;
    end

    assign clear_now   = (stage == LOAD && count < 8'd64) || clear_row;
    assign clear_index = (stage == LOAD) ? count[5:0] : cleared_row;

    // One read and one write port on each memory
    logic [5:0]         history_read_addr, history_write_addr, from_b_read_addr, from_b_write_addr;
    logic signed [43:0] history_wdata, from_b_wdata;
    logic               history_write, from_b_write;

    always_comb begin
        history_read_addr = issue_index;
        from_b_read_addr  = node_b;
        if (stage == OPERANDS) begin
            history_read_addr = operand_index;
            from_b_read_addr  = operand_index;
        end else if (stage == BRANCH) begin
            history_read_addr = b_a[10][5:0];
            from_b_read_addr  = b_b[10][5:0];
        end

        history_write      = 1'b1;
        history_write_addr = add_node_a;
        history_wdata      = sum_a;
        if (row_done && row_history) begin
            history_write_addr = index_d[7];
            history_wdata      = row_sum[43:0];
        end else if (clear_now) begin
            history_write_addr = clear_index;
            history_wdata      = '0;
        end else if (!add_a) begin
            history_write = 1'b0;
        end

        from_b_write      = 1'b1;
        from_b_write_addr = add_node_b;
        from_b_wdata      = sum_b;
        if (!add_b) begin
            from_b_write_addr = (stage == LOAD) ? count[5:0] : operand_cleared;
            from_b_wdata      = '0;
            from_b_write      = operand_fetched || (stage == LOAD && count < 8'd64);
        end
    end

    // Read the history as zero for a history row, which starts its sum from nothing
    always_ff @(posedge clk) begin
        if (issue_history) history_read <= '0;
        else               history_read <= history[history_read_addr];
        from_b_read <= from_b[from_b_read_addr];
    end

    always_ff @(posedge clk) begin
        if (history_write) history[history_write_addr] <= history_wdata;
        if (from_b_write)  from_b[from_b_write_addr]   <= from_b_wdata;
    end

    // ------------------------------------------------------------------ port voltages

    logic [31:0] port_voltage [16];
    logic [15:0] port_done;
    logic        fill_write;
    logic [3:0]  fill_port;
    logic        row_port_write;

    assign row_port_write = final_valid[9] && stage == PORT_ROWS;

    always_ff @(posedge clk) begin
        fill_write <= stage == FILL && count < 8'd16 && !rst && !engine_restart;
        fill_port  <= count[3:0];
        if (fill_write)          port_voltage[fill_port] <= voltage_a;
        else if (row_port_write) port_voltage[final_tag[9]] <= final_value;
    end

    always_ff @(posedge clk) begin
        if (rst || engine_restart || (stage == HISTORY && stage_done))
            port_done <= '0;
        else if (fill_write)
            port_done[fill_port] <= 1'b1;
        else if (final_valid[8] && stage == PORT_ROWS)
            port_done[final_tag[8]] <= 1'b1;
    end

    assign port_enable = cache_enable;
    // A port reads as ready in the cycle its voltage is written, so the stager reads it in the next
    assign port_ready  = ~cache_enable | port_done;
    assign port_value  = port_voltage[port_channel];

    // ------------------------------------------------------------------ multiplier inputs

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            mult_a[lane]    = gi_data[lane];
            mult_b[lane]    = operand_d[lane];
            mult_zero[lane] = !valid_d[lane];
        end
        if (stage == CHARGES) begin
            mult_a[0]    = charge_ci;
            mult_b[0]    = charge_current;
            mult_zero[0] = 1'b0;
            mult_a[1]    = charge_cv;
            mult_b[1]    = charge_voltage;
            mult_zero[1] = 1'b0;
        end else if (stage == BRANCH) begin
            mult_a[0]    = b_coefficient[6];
            mult_b[0]    = (b_type[6] == 2'd3) ? sine_delayed : b_operand;
            mult_zero[0] = 1'b0;
        end
    end

    // ------------------------------------------------------------------ stage control

    logic pipes_empty;

    assign pipes_empty = !issue_valid && issue_d == '0 && final_valid == '0;

    // Each counted stage ends when the count reaches a limit loaded as the stage begins
    logic [7:0] count_limit, limit_next;
    logic       at_limit;

    assign at_limit = count == count_limit;

    always_comb begin
        case (stage)
            LOAD:        stage_next = CACHE;
            CACHE:       stage_next = FILL;
            FILL:        stage_next = STREAM;
            STREAM:      stage_next = BRANCH;
            BRANCH:      stage_next = OPERANDS;
            OPERANDS:    stage_next = WAIT_CUTOFF;
            WAIT_CUTOFF: stage_next = HISTORY;
            HISTORY:     stage_next = WAIT_SUMS;
            WAIT_SUMS:   stage_next = CHARGES;
            CHARGES:     stage_next = PORT_ROWS;
            PORT_ROWS:   stage_next = ROWS;
            ROWS:        stage_next = BRANCH;
            default:     stage_next = LOAD;
        endcase

        case (stage_next)
            CACHE, FILL: limit_next = 8'd17;
            STREAM:      limit_next = 8'd65;
            OPERANDS:    limit_next = 8'd67;
            CHARGES:     limit_next = 8'(enabled_count) + 8'd4;
            default:     limit_next = 8'hFF;
        endcase

        case (stage)
            LOAD, CACHE, FILL, STREAM, OPERANDS, CHARGES:
                         stage_done = at_limit;
            BRANCH:      stage_done = count[7] && b_valid == '0 && !add_a && !add_b;
            WAIT_CUTOFF: stage_done = cutoff_seen;
            HISTORY:     stage_done = rows_done && pipes_empty && count[7];
            WAIT_SUMS:   stage_done = sums_complete[solution[0]];
            PORT_ROWS:   stage_done = rows_done && pipes_empty;
            ROWS:        stage_done = rows_done && pipes_empty;
            default:     stage_done = 1'b1;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst || engine_restart) begin
            stage       <= LOAD;
            count       <= '0;
            count_limit <= 8'd193;
            ready       <= 1'b0;
            solution    <= '0;
            bank_solve  <= !rst && bank_next;
        end else if (stage_done) begin
            stage       <= stage_next;
            count       <= '0;
            count_limit <= limit_next;
            if (stage == FILL)    ready      <= 1'b1;
            if (stage == HISTORY) bank_solve <= bank_future;
            if (stage == ROWS)    solution   <= solution + 32'd1;
        end else if (stage == BRANCH) begin
            if (branch_step) count <= count + 8'd1;
        end else if (stage == HISTORY) begin
            if (count != 8'hFF) count <= count + 8'd1;
        end else if (stage != WAIT_CUTOFF && stage != WAIT_SUMS && stage != PORT_ROWS && stage != ROWS) begin
            count <= count + 8'd1;
        end
    end

    assign sums_taken = stage == WAIT_SUMS && stage_done;

    // ------------------------------------------------------------------ memory ports

    always_comb begin
        voltage_write    = 1'b0;
        voltage_addr_a   = b_a[2][6] ? 7'd64 : {1'b0, b_a[2][5:0]};
        voltage_addr_b   = b_b[2][6] ? 7'd64 : {1'b0, b_b[2][5:0]};
        voltage_wdata    = final_value;
        case (stage)
            LOAD: begin
                voltage_write  = count >= 8'd1 && count <= 8'd65;
                voltage_addr_a = 7'(count - 8'd1);
                voltage_wdata  = (count == 8'd65) ? '0 : initial_data;
            end
            FILL:   voltage_addr_a = {1'b0, cache_node_read};
            STREAM, HISTORY: voltage_addr_a = {1'b0, count[5:0]};
            ROWS: begin
                voltage_write  = final_valid[9];
                voltage_addr_a = {1'b0, final_index[9]};
            end
            default: ;
        endcase

        // V0 in the first 64 cycles of the load, then Z0, and the row shifts in every other stage
        if (stage != LOAD)       initial_addr = {2'b01, bank_solve, index_d[5]};
        else if (count < 8'd64)  initial_addr = {2'b00, bank_solve, count[5:0]};
        else                     initial_addr = {1'b1, bank_solve, 7'(count - 8'd64)};

        state_read_addr  = branch_index;
        state_write      = b_valid[11];
        state_write_addr = b_index[11];
        state_wdata      = new_state;
        if (stage == LOAD) begin
            state_write      = count >= 8'd65 && count <= 8'd192;
            state_write_addr = 7'(count - 8'd65);
            state_wdata      = initial_data;
        end

        branch_addr = {bank_solve, branch_second, branch_index};
    end

    // ------------------------------------------------------------------ node export

    always_ff @(posedge clk) begin
        node_valid <= (stage == STREAM || (stage == HISTORY && solution != '0)) && count < 8'd64
                      && !rst && !engine_restart;
        node_index <= count[5:0];
    end

    assign node_value = voltage_a;
    assign node_step  = solution;

endmodule
