// Supervisor and trip logic

module supervisor #(
    parameter int STOP_LIMIT = 16,
    parameter int STRETCH = 8,
    parameter int LOCK_LIMIT = 1 << 20
) (
    input  logic        sup_clk,
    input  logic        sup_reset,

    input  logic        gate_clk,
    input  logic        solve_clk,
    input  logic        mem_clk,
    input  logic        solve_rst,

    input  logic        pll_a_locked,
    input  logic        pll_b_locked,
    input  logic        host_timeout,

    input  logic [3:0]  plant_fault,
    input  logic [3:0]  shoot_engine,
    input  logic        gate_overflow,
    input  logic        fault_clear,
    input  logic        restart_cmd,
    input  logic [2:0]  domain_in_reset,

    output logic        trip,
    output logic        safe_request,
    output logic        link_disable,

    output logic        solve_halt,
    output logic [17:0] fault_status,
    output logic        status_pll_a,
    output logic        status_pll_b,
    output logic        status_safe
);

    // Hold sup_clk logic in reset for 15 cycles after configuration or the reset pin
    logic [3:0] power_on;
    logic       sup_rst;

    initial power_on = '0;

    always_ff @(posedge sup_clk or posedge sup_reset) begin
        if (sup_reset)              power_on <= '0;
        else if (power_on != 4'hF)  power_on <= power_on + 4'd1;
    end

    assign sup_rst = (power_on != 4'hF);

    // Synchronize the locks
    logic pll_a_synced;
    logic pll_b_synced;

    cdc_sync #(.WIDTH(2)) level_sync (
        .clk(sup_clk), .rst(sup_rst),
        .async_in({pll_b_locked, pll_a_locked}),
        .sync_out({pll_b_synced, pll_a_synced})
    );

    // Arm each PLL's loss bit once it has held lock for STOP_LIMIT cycles, or when the lock time runs out.
    // Until then a PLL that is still locking, its stopped clocks and its domain resets latch nothing,
    // because they are the normal state after configuration or a board reset.
    localparam int WAIT_BITS = $clog2(LOCK_LIMIT + 1);

    logic [WAIT_BITS-1:0] lock_wait;
    logic                 lock_expired;
    logic [1:0]           lock_synced;
    logic [1:0][4:0]      lock_held;
    logic [1:0]           lock_armed;

    // The wait stops at its limit, so reaching it is a plain threshold. The held counts are
    // masked by the lock rather than cleared, to keep the common reset net.
    assign lock_synced  = {pll_b_synced, pll_a_synced};
    assign lock_expired = lock_wait >= WAIT_BITS'(LOCK_LIMIT);

    always_ff @(posedge sup_clk) begin
        if (sup_rst) begin
            lock_wait  <= '0;
            lock_held  <= '0;
            lock_armed <= '0;
        end else begin
            if (!lock_expired) lock_wait <= lock_wait + 1'b1;
            for (int p = 0; p < 2; p++) begin
                lock_held[p] <= (lock_held[p] + 5'(lock_held[p] != 5'(STOP_LIMIT))) & {5{lock_synced[p]}};
                if (lock_held[p] == 5'(STOP_LIMIT) || lock_expired) lock_armed[p] <= 1'b1;
            end
        end
    end

    // Watch the three PLL clocks
    logic gate_stopped;
    logic solve_stopped;
    logic mem_stopped;

    clock_monitor #(.STOP_LIMIT(STOP_LIMIT)) gate_monitor (
        .watched_clk(gate_clk), .sup_clk, .sup_rst, .stopped(gate_stopped)
    );
    clock_monitor #(.STOP_LIMIT(STOP_LIMIT)) solve_monitor (
        .watched_clk(solve_clk), .sup_clk, .sup_rst, .stopped(solve_stopped)
    );
    clock_monitor #(.STOP_LIMIT(STOP_LIMIT)) mem_monitor (
        .watched_clk(mem_clk), .sup_clk, .sup_rst, .stopped(mem_stopped)
    );

    // Hide an engine's plant fault, and its stretch, from a write that clears and restarts,
    // until the engine's own restart drops it. The flag stays set until that restart, which
    // comes after the 36-cycle drain, and would keep bit 8 latched against the clear. The
    // stretch has emptied by then, because the hidden flag shifts in as 0.
    logic       clear_restart;
    logic       plant_hidden;
    logic [3:0] plant_shown;

    assign clear_restart = fault_clear && restart_cmd;
    assign plant_shown   = plant_fault & ~{4{plant_hidden || clear_restart}};

    // All engines restart together, so one flag serves them
    always_ff @(posedge solve_clk) begin
        if (solve_rst) plant_hidden <= 1'b0;
        else           plant_hidden <= (plant_hidden || clear_restart) && |plant_fault;
    end

    // Stretch solve_clk faults so that the slowest sup_clk sees them. Each fault keeps its
    // last STRETCH cycles in a shift register, which costs no counter logic.
    logic [8:0]                  solve_faults;
    logic [8:0]                  history_hidden;
    logic [8:0][STRETCH-1:0]     fault_history;
    logic [9:0]                  stretched;
    logic [8:0]                  plant_synced;
    logic                        timeout_synced;

    assign solve_faults   = {gate_overflow, shoot_engine, plant_shown};
    assign history_hidden = {5'd0, {4{plant_hidden || clear_restart}}};

    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            fault_history <= '0;
        end else begin
            for (int i = 0; i < 9; i++)
                fault_history[i] <= (fault_history[i] << 1) | STRETCH'(solve_faults[i]);
        end
    end

    always_ff @(posedge solve_clk) begin
        for (int i = 0; i < 9; i++)
            stretched[i] <= ((|fault_history[i]) && !history_hidden[i]) || solve_faults[i];
    end

    // Stretch host_timeout as long, with a counter, because the next request drops it after
    // as little as a cycle. The counter reloads while the level is high and is masked, not
    // reset, so it needs no reset net of its own.
    logic [2:0] timeout_hold;

    always_ff @(posedge solve_clk) begin
        if (solve_rst) timeout_hold <= '0;
        else           timeout_hold <= {3{host_timeout}} | (timeout_hold - 3'(timeout_hold != 0));
        stretched[9] <= host_timeout || timeout_hold != 0;
    end

    cdc_sync #(.WIDTH(10)) plant_sync (
        .clk(sup_clk), .rst(sup_rst), .async_in(stretched), .sync_out({timeout_synced, plant_synced[8:0]})
    );

    // Cross host commands from solve_clk, keeping both bits of one write together
    logic [1:0] command_pending;
    logic       command_sent;
    logic       command_new;
    logic [1:0] command;
    logic       unused_command_ready;

    always_ff @(posedge solve_clk) begin
        if (solve_rst) command_pending <= '0;
        else command_pending <= (command_sent ? 2'b00 : command_pending) | {fault_clear, restart_cmd};
    end

    cdc_mailbox #(.WIDTH(2)) command_mailbox (
        .src_clk(solve_clk), .src_rst(solve_rst),
        .src_valid(|command_pending), .src_data(command_pending), .src_sent(command_sent),
        .dst_clk(sup_clk), .dst_rst(sup_rst), .dst_take(1'b1),
        .dst_ready(unused_command_ready), .dst_new(command_new), .dst_data(command)
    );

    // Treat a reset of one PLL domain alone as a fault, since the plant behind it stops
    logic [2:0] reset_synced;

    cdc_sync #(.WIDTH(3)) reset_sync_chain (
        .clk(sup_clk), .rst(sup_rst), .async_in(domain_in_reset), .sync_out(reset_synced)
    );

    // Latch faults and trip
    logic [17:0] conditions;
    logic [17:0] latched;
    logic [17:0] latched_next;
    logic        clear_now;
    logic        restart_now;
    logic        tripped;

    assign conditions = {|(reset_synced & {lock_armed[1], lock_armed[0], lock_armed[0]}),
                         plant_synced[8], plant_synced[7:4], plant_synced[3:0], 2'b00, timeout_synced,
                         mem_stopped && lock_armed[1], solve_stopped && lock_armed[0],
                         gate_stopped && lock_armed[0], lock_armed & ~lock_synced};

    assign clear_now    = command_new && command[1];
    assign restart_now  = command_new && command[0];
    assign latched_next = clear_now ? conditions : (latched | conditions);

    // A clear takes effect before a restart carried in the same write. The trip holds until both PLLs
    // are armed, so an earlier restart is ignored, and the link stays released until PLL B is armed.
    always_ff @(posedge sup_clk) begin
        if (sup_rst) begin
            latched      <= '0;
            tripped      <= 1'b1;
            link_disable <= 1'b1;
        end else begin
            latched      <= latched_next;
            tripped      <= |latched_next || lock_armed != 2'b11 || (tripped && !restart_now);
            link_disable <= latched_next[1] || latched_next[4] || !lock_armed[1];
        end
    end

    assign trip         = tripped;
    assign safe_request = tripped;

    // Halt the plant in solve_clk
    cdc_sync #(.RESET_VALUE(1'b1)) halt_sync (
        .clk(solve_clk), .rst(solve_rst), .async_in(tripped), .sync_out(solve_halt)
    );

    // Report status in solve_clk
    logic unused_status_sent;
    logic unused_status_ready;
    logic unused_status_new;

    cdc_mailbox #(.WIDTH(21), .RESET_VALUE({1'b1, 20'd0})) status_mailbox (
        .src_clk(sup_clk), .src_rst(sup_rst), .src_valid(1'b1),
        .src_data({tripped, pll_b_synced, pll_a_synced, latched}),
        .src_sent(unused_status_sent),
        .dst_clk(solve_clk), .dst_rst(solve_rst), .dst_take(1'b1),
        .dst_ready(unused_status_ready), .dst_new(unused_status_new),
        .dst_data({status_safe, status_pll_b, status_pll_a, fault_status})
    );

endmodule
