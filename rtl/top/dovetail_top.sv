// dovetail-hil top level

module dovetail_top (
    input  logic        ref_clk,
    input  logic        reset_n,

    input  logic [51:0] gate_in,
    output logic [1:0]  trip_n,
    output logic [3:0]  led_n,

    output logic [7:0]  link_data,
    output logic        link_clk,
    output logic        link_frame,

    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic        sdram_dqm,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    inout  wire  [39:0] sdram_dq

`ifdef DOVETAIL_TB
    ,
    input  logic        tb_gate_clk,
    input  logic        tb_solve_clk,
    input  logic        tb_mem_clk,
    input  logic        tb_eth_clk,
    input  logic        tb_eth_txc_clk,
    input  logic        tb_sup_clk,
    input  logic        tb_pll_a_lock,
    input  logic        tb_pll_b_lock,
    input  logic        tb_reg_req,
    input  logic        tb_reg_we,
    input  logic [19:0] tb_reg_addr,
    input  logic [31:0] tb_reg_wdata,
    output logic        tb_reg_ack,
    output logic [31:0] tb_reg_rdata
`endif
);

    // ------------------------------------------------------------ clocks

    logic gate_clk, solve_clk, mem_clk, eth_tx_clk, eth_txc_clk, sup_clk;
    logic pll_a_locked, pll_b_locked;

`ifdef DOVETAIL_TB
    assign gate_clk     = tb_gate_clk;
    assign solve_clk    = tb_solve_clk;
    assign mem_clk      = tb_mem_clk;
    assign eth_tx_clk   = tb_eth_clk;
    assign eth_txc_clk  = tb_eth_txc_clk;
    assign sup_clk      = tb_sup_clk;
    assign pll_a_locked = tb_pll_a_lock;
    assign pll_b_locked = tb_pll_b_lock;
`else
    clock_gen clocks (
        .ref_clk      (ref_clk),
        .gate_clk     (gate_clk),
        .solve_clk    (solve_clk),
        .mem_clk      (mem_clk),
        // The SDRAM read data is sampled on mem_clk, because an I/O cell takes one clock for its input and output registers
        .mem_rd_clk   (),
        .eth_tx_clk   (eth_tx_clk),
        .eth_txc_clk  (eth_txc_clk),
        .sup_clk      (sup_clk),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );
`endif


    // ------------------------------------------------------------ resets

    logic [2:0] domain_pulse;
    logic [3:0] domain_reset_toggle;
    logic       gate_rst, solve_rst, mem_rst;
    logic       board_reset;

    assign board_reset = !reset_n;

    domain_reset #(.DOMAINS(3)) domain_resets (
        .sup_clk        (sup_clk),
        .request_toggle (domain_reset_toggle[2:0]),
        .reset_pulse    (domain_pulse)
    );

    reset_sync gate_reset  (.clk(gate_clk),   .async_reset(board_reset || !pll_a_locked || domain_pulse[0]), .reset(gate_rst));
    reset_sync solve_reset (.clk(solve_clk),  .async_reset(board_reset || !pll_a_locked || domain_pulse[1]), .reset(solve_rst));
    reset_sync mem_reset   (.clk(mem_clk),    .async_reset(board_reset || !pll_b_locked || domain_pulse[2]), .reset(mem_rst));

    // ------------------------------------------------------------ gate inputs

    logic [51:0] gate_q0, gate_q1;

    for (genvar pin = 0; pin < 52; pin++) begin : gate_ddr
        IDDRX1F sampler (.D(gate_in[pin]), .SCLK(gate_clk), .RST(1'b0), .Q0(gate_q0[pin]), .Q1(gate_q1[pin]));
    end

    // ------------------------------------------------------------ slow unit, host port and SDRAM signals

    logic        slow_ready, slow_late, engine_restart;
    logic        nodes_streamed;

    logic        host_rx_valid, host_rx_ready, host_rx_first, host_rx_last;
    logic [31:0] host_rx_data, host_rx_src_ip;
    logic [1:0]  host_rx_bytes, host_tx_bytes;
    logic [47:0] host_rx_src_mac, host_tx_dst_mac;
    logic [15:0] host_rx_src_port, host_rx_length, host_tx_dst_port, host_tx_length;
    logic        host_tx_valid, host_tx_ready, host_tx_first, host_tx_last;
    logic [31:0] host_tx_data, host_tx_dst_ip;
    logic        host_alive, host_timeout, session_open, request_arrived;
    logic [15:0] session_number, session_expected;
    logic        check_valid, check_done, check_ok;
    logic [31:0] check_record;
    logic [24:0] check_offset, check_base;
    logic [10:0] check_words;

    logic        capture_cmd_valid, capture_cmd_ready, capture_cmd_write;
    logic [24:0] capture_cmd_addr;
    logic [10:0] capture_cmd_words;
    logic        capture_wr_valid, capture_wr_ready;
    logic [31:0] capture_wr_data;
    logic        capture_rd_valid, capture_rd_corrected, capture_rd_uncorrectable;
    logic [31:0] capture_rd_data;

    logic        readout_cmd_valid, readout_cmd_ready, readout_cmd_write;
    logic [24:0] readout_cmd_addr;
    logic [10:0] readout_cmd_words;
    logic        readout_wr_valid, readout_wr_ready;
    logic [31:0] readout_wr_data;
    logic        readout_rd_valid, readout_rd_corrected, readout_rd_uncorrectable;
    logic [31:0] readout_rd_data;

    // ------------------------------------------------------------ register bus

    logic        bus_req, bus_we, bus_ack;
    logic [19:0] bus_addr;
    logic [31:0] bus_wdata, bus_rdata;

    // Masters: the host port first, then the JTAG bridge, through the host port's arbiter
    logic        arbiter_req, arbiter_we, arbiter_ack;
    logic [19:0] arbiter_addr;
    logic [31:0] arbiter_wdata;
    logic        jtag_req, jtag_we, jtag_ack;
    logic [19:0] jtag_addr;
    logic [31:0] jtag_wdata, jtag_rdata;

`ifdef DOVETAIL_TB
    // The testbench's direct port takes the bus ahead of the arbiter, so that the unit
    // scenarios keep their cycle timing; a scenario never uses both at once
    logic tb_owner;

    always_ff @(posedge solve_clk)
        if (solve_rst)
            tb_owner <= 1'b0;
        else if (tb_reg_req)
            tb_owner <= 1'b1;
        else if (arbiter_req)
            tb_owner <= 1'b0;

`ifndef SYNTHESIS
    always_ff @(posedge solve_clk)
        if (!solve_rst && tb_reg_req && arbiter_req)
            $error("testbench register request in the same cycle as the host port's");
`endif

    assign bus_req      = tb_reg_req || arbiter_req;
    assign bus_we       = tb_reg_req ? tb_reg_we    : arbiter_we;
    assign bus_addr     = tb_reg_req ? tb_reg_addr  : arbiter_addr;
    assign bus_wdata    = tb_reg_req ? tb_reg_wdata : arbiter_wdata;
    assign tb_reg_ack   = bus_ack && tb_owner;
    assign tb_reg_rdata = bus_rdata;
    assign arbiter_ack  = bus_ack && !tb_owner;

    assign jtag_req   = 1'b0;
    assign jtag_we    = 1'b0;
    assign jtag_addr  = '0;
    assign jtag_wdata = '0;
`else
    jtag_bridge jtag (
        .clk   (solve_clk),
        .reset (solve_rst),
        .req   (jtag_req),
        .we    (jtag_we),
        .addr  (jtag_addr),
        .wdata (jtag_wdata),
        .ack   (jtag_ack),
        .rdata (jtag_rdata)
    );

    assign bus_req     = arbiter_req;
    assign bus_we      = arbiter_we;
    assign bus_addr    = arbiter_addr;
    assign bus_wdata   = arbiter_wdata;
    assign arbiter_ack = bus_ack;
`endif

    logic        slave_req, slave_we, link_ack;
    logic [4:0]  slave_select, slave_ack;
    logic [4:0][31:0] slave_rdata;
    logic [19:0] slave_addr;
    logic [31:0] slave_wdata, link_rdata;
    logic        run, restart_cmd, swap_cmd, fault_clear;
    logic [3:0]  deglitch;
    logic [31:0] watchdog_timeout;
    logic [5:0]  status;
    logic [17:0] fault_status;
    logic        source_write;
    logic [3:0]  source_channel;
    logic [31:0] source_data;
    logic [15:0][31:0] source_value;
    logic        bank_write_hold;
    logic [3:0]  engine_write_ready;
    logic [3:0]  coef_write, map_write, desc_write;
    logic [15:0] engine_offset;
    logic        slow_write;
    logic [31:0] engine_data;
    logic [31:0] step_index, last_swap_index;

    register_block registers (
        .clk                 (solve_clk),
        .reset               (solve_rst),
        .req                 (bus_req),
        .we                  (bus_we),
        .addr                (bus_addr),
        .wdata               (bus_wdata),
        .ack                 (bus_ack),
        .rdata               (bus_rdata),
        .slave_req           (slave_req),
        .slave_select        (slave_select),
        .slave_we            (slave_we),
        .slave_addr          (slave_addr),
        .slave_wdata         (slave_wdata),
        .slave_ack           (slave_ack),
        .slave_rdata         (slave_rdata),
        .run                 (run),
        .restart_cmd         (restart_cmd),
        .swap_cmd            (swap_cmd),
        .fault_clear         (fault_clear),
        .deglitch            (deglitch),
        .watchdog_timeout    (watchdog_timeout),
        .domain_reset_toggle (domain_reset_toggle),
        .status              (status),
        .fault_status        (fault_status),
        .step_index          (step_index),
        .last_swap_index     (last_swap_index),
        .source_write        (source_write),
        .source_channel      (source_channel),
        .source_data         (source_data),
        .source_value        (source_value),
        .bank_write_hold     (bank_write_hold),
        .engine_write_ready  (engine_write_ready),
        .slow_write_ready    (1'b1),
        .coef_write          (coef_write),
        .map_write           (map_write),
        .desc_write          (desc_write),
        .slow_write          (slow_write),
        .shadow_offset       (engine_offset),
        .engine_data         (engine_data)
    );

    // ------------------------------------------------------------ sub-step timing and sequencing

    logic [4:0]  substep_phase;
    logic        substep_tick, substep_last, beacon;
    logic [3:0]  engine_tick;
    logic        step_valid, step_restart, bank, bank_next, swap_at_tick, swap_pending, running;
    logic        next_valid, next_restart;
    logic [31:0] next_index, swap_commit_index;
    logic [5:0]  slow_offset, next_offset;
    logic        solve_halt;
    logic [3:0]  engine_start;
    logic [3:0]  engine_ready;
    logic        engines_ready;

    substep_timer timer (
        .solve_clk     (solve_clk),
        .solve_rst     (solve_rst),
        .substep_phase (substep_phase),
        .substep_tick  (substep_tick),
        .engine_tick   (engine_tick),
        .substep_last  (substep_last),
        .beacon        (beacon)
    );

    assign engines_ready = &engine_ready;

    // Plan steps only when every engine has loaded its initial state
    plant_sequencer sequencer (
        .solve_clk         (solve_clk),
        .solve_rst         (solve_rst),
        .substep_last      (substep_last),
        .run               (run && engines_ready && slow_ready && nodes_streamed),
        .restart_cmd       (restart_cmd),
        .swap_cmd          (swap_cmd),
        .halt              (solve_halt),
        .step_valid        (step_valid),
        .step_index        (step_index),
        .slow_offset       (slow_offset),
        .step_restart      (step_restart),
        .bank              (bank),
        .next_valid        (next_valid),
        .next_index        (next_index),
        .next_offset       (next_offset),
        .next_restart      (next_restart),
        .bank_next         (bank_next),
        .swap_at_tick      (swap_at_tick),
        .swap_pending      (swap_pending),
        .swap_commit_index (swap_commit_index),
        .last_swap_index   (last_swap_index),
        .bank_write_hold   (bank_write_hold),
        .running           (running),
        .engine_restart    (engine_restart),
        .engine_start      (engine_start)
    );

    // ------------------------------------------------------------ gate capture

    logic [51:0][13:0] gate_record;
    logic [25:0]       shoot_through;
    logic              gate_overflow;
    logic [3:0]        shoot_engine;
    logic              record_fresh;
    logic [4:0]        record_margin;
    logic [4:0]        gate_phase;
    logic              gate_aligned;

    gate_capture_unit gates (
        .gate_clk      (gate_clk),
        .gate_rst      (gate_rst),
        .solve_clk     (solve_clk),
        .solve_rst     (solve_rst),
        .gate_q0       (gate_q0),
        .gate_q1       (gate_q1),
        .deglitch      (deglitch),
        .beacon        (beacon),
        .substep_last  (substep_last),
        .gate_record   (gate_record),
        .shoot_through (shoot_through),
        .gate_overflow (gate_overflow),
        .shoot_engine  (shoot_engine),
        .record_fresh  (record_fresh),
        .record_margin (record_margin),
        .gate_phase    (gate_phase),
        .gate_aligned  (gate_aligned)
    );

    // ------------------------------------------------------------ external channels

    logic [15:0][31:0] ext_value;
    logic [15:0][17:0] ext_operand, ext_operand_next;
    logic              ext_next_ready;

    // ------------------------------------------------------------ fast engines

    localparam logic [13:0] NO_EDGES = {1'b0, 1'b0, 6'd60, 6'd60};

    logic [3:0] plant_fault, state_valid;

    // State export of every engine, read by the scaler, the snapshot and the slow solver
    logic [3:0]            export_valid, export_last, duty_valid;
    logic [3:0][1:0]       export_beat;
    logic [3:0][3:0][31:0] export_word;
    logic [3:0][6:0][5:0]  leg_duty;

    // Slow-network node stream
    logic        node_valid;
    logic [5:0]  node_index;
    logic [31:0] node_value, node_step;

    for (genvar engine = 0; engine < 4; engine++) begin : engine_
        logic [6:0][1:0][13:0] leg_record;
        logic [6:0][31:0]      terminal;
        logic [31:0]           step_count;
        logic                  step_done, tick_error;

        // Map gate pins to legs
        for (genvar leg = 0; leg < 7; leg++) begin : leg_pins
            if (leg < 6) begin : bridge
                assign leg_record[leg][0] = gate_record[12 * engine + 2 * leg];
                assign leg_record[leg][1] = gate_record[12 * engine + 2 * leg + 1];
            end else if (engine < 2) begin : reserved
                assign leg_record[leg][0] = gate_record[48 + 2 * engine];
                assign leg_record[leg][1] = gate_record[49 + 2 * engine];
            end else begin : unused
                assign leg_record[leg][0] = NO_EDGES;
                assign leg_record[leg][1] = NO_EDGES;
            end
        end

        fast_engine core (
            .clk          (solve_clk),
            .rst          (solve_rst),
            .run          (step_valid),
            .restart      (engine_start[engine]),
            .bank         (bank),
            .swap_at_tick (swap_at_tick),
            .substep_tick (engine_tick[engine]),
            .gate_record  (leg_record),
            .external     (ext_operand[4 * engine +: 4]),
            .coef_write   (coef_write[engine]),
            .coef_offset  (engine_offset[13:0]),
            .coef_data    (engine_data[17:0]),
            .map_write    (map_write[engine]),
            .map_index    (engine_offset[6:0]),
            .map_data     (engine_data[5:0]),
            .desc_write   (desc_write[engine]),
            .desc_index   (engine_offset[5:0]),
            .desc_data    (engine_data),
            .write_ready  (engine_write_ready[engine]),
            .ready        (engine_ready[engine]),
            .state_valid  (state_valid[engine]),
            .terminal     (terminal),
            .step_count   (step_count),
            .step_done    (step_done),
            .plant_fault  (plant_fault[engine]),
            .tick_error   (tick_error),
            .export_valid (export_valid[engine]),
            .export_beat  (export_beat[engine]),
            .export_word  (export_word[engine]),
            .export_last  (export_last[engine]),
            .duty_valid   (duty_valid[engine]),
            .duty         (leg_duty[engine])
        );
    end

    // ------------------------------------------------------------ slow-network solver and external channels

    slow_unit slow (
        .solve_clk         (solve_clk),
        .solve_rst         (solve_rst),
        .substep_phase     (substep_phase),
        .next_valid        (next_valid),
        .next_index        (next_index),
        .next_offset       (next_offset),
        .next_restart      (next_restart),
        .bank_next         (bank_next),
        .swap_pending      (swap_pending),
        .swap_commit_index (swap_commit_index),
        .engine_restart    (engine_restart),
        .slow_ready        (slow_ready),
        .export_valid      (export_valid),
        .export_beat       (export_beat),
        .export_word       (export_word),
        .export_last       (export_last),
        .source_write      (source_write),
        .source_channel    (source_channel),
        .source_data       (source_data),
        .source_value      (source_value),
        // The register block judges a bank write at its ack and passes on only those it keeps
        .bus_req           (slow_write),
        .bus_we            (1'b1),
        .bus_addr          ({4'h3, engine_offset}),
        .bus_wdata         (engine_data),
        .bus_hold          (1'b0),
        .bus_ack           (),
        .bus_rdata         (),
        .bus_refused       (),
        .ext_value         (ext_value),
        .ext_operand       (ext_operand),
        .ext_operand_next  (ext_operand_next),
        .ext_next_ready    (ext_next_ready),
        .node_valid        (node_valid),
        .node_index        (node_index),
        .node_value        (node_value),
        .node_step         (node_step),
        .slow_late         (slow_late)
    );

    // Hold the first step of a restart until V0 has been streamed, so that every reader shows it from step 0
    always_ff @(posedge solve_clk)
        if (solve_rst || engine_restart)
            nodes_streamed <= 1'b0;
        else if (node_valid && node_index == 6'd63)
            nodes_streamed <= 1'b1;

    // ------------------------------------------------------------ supervisor

    logic trip, safe_request, link_disable;
    logic status_pll_a, status_pll_b, status_safe;

    supervisor supervision (
        .sup_clk       (sup_clk),
        .sup_reset     (board_reset),
        .gate_clk      (gate_clk),
        .solve_clk     (solve_clk),
        .mem_clk       (mem_clk),
        .solve_rst     (solve_rst),
        .pll_a_locked  (pll_a_locked),
        .pll_b_locked  (pll_b_locked),
        .host_timeout  (host_timeout),
        .plant_fault   (plant_fault),
        .shoot_engine  (shoot_engine),
        .gate_overflow (gate_overflow),
        .fault_clear   (fault_clear),
        .restart_cmd   (restart_cmd),
        .domain_in_reset ({mem_rst, solve_rst, gate_rst}),
        .trip          (trip),
        .safe_request  (safe_request),
        .link_disable  (link_disable),
        .solve_halt    (solve_halt),
        .fault_status  (fault_status),
        .status_pll_a  (status_pll_a),
        .status_pll_b  (status_pll_b),
        .status_safe   (status_safe)
    );

    assign status = {status_pll_b, status_pll_a, status_safe, bank, swap_pending, running};

    // ------------------------------------------------------------ analog link

    logic [7:0]  data_d0, data_d1;
    logic        frame_d0, frame_d1, clock_d0, clock_d1, safe_active;
    logic [51:0] gate_level;
    logic [3:0]  step_export_valid;
    logic        node_release;
    logic        view_step;

    // Release the newest node set to the scaler at the first tick after step 50m + 24, so that
    // the pass of step 50m + 24 is the first to show V(m) as in the model, and at the restart
    // step for V0. The tick after step 50m + 24 comes whether or not a step runs at it, so a
    // plant stopped there still shows V(m).
    always_ff @(posedge solve_clk)
        if (solve_rst)
            view_step <= 1'b0;
        else if (substep_tick)
            view_step <= step_valid && slow_offset == 6'd24;

    always_ff @(posedge solve_clk)
        node_release <= !solve_rst && substep_tick && (view_step || (step_valid && step_restart));

    // Scale only the streams of steps that ran: the stream of X0 after a restart comes while ready is low
    assign step_export_valid = export_valid & engine_ready;

    for (genvar pin = 0; pin < 52; pin++) begin : level_of
        assign gate_level[pin] = gate_record[pin][12];
    end

    link_top link (
        .solve_clk    (solve_clk),
        .solve_rst    (solve_rst),
        .mem_clk      (mem_clk),
        .mem_rst      (mem_rst),
        .bus_req      (slave_req && slave_select[0]),
        .bus_we       (slave_we),
        .bus_addr     (slave_addr),
        .bus_wdata    (slave_wdata),
        .bus_ack      (link_ack),
        .bus_rdata    (link_rdata),
        .export_valid (step_export_valid),
        .export_beat  (export_beat),
        .export_word  (export_word),
        .export_last  (export_last),
        .leg_duty     (leg_duty),
        .node_valid   (node_valid),
        .node_release (node_release),
        .node_index   (node_index),
        .node_value   (node_value),
        .substep_tick (substep_tick),
        .ext_value    (ext_value),
        .gate_level   (gate_level),
        .safe_request (safe_request),
        .data_d0      (data_d0),
        .data_d1      (data_d1),
        .frame_d0     (frame_d0),
        .frame_d1     (frame_d1),
        .clock_d0     (clock_d0),
        .clock_d1     (clock_d1),
        .safe_active  (safe_active)
    );

    assign slave_ack[0]   = link_ack;
    assign slave_rdata[0] = link_rdata;

    // ------------------------------------------------------------ state snapshot

    state_snapshot snapshot (
        .clk          (solve_clk),
        .rst          (solve_rst),
        .bus_req      (slave_req && slave_select[1]),
        .bus_we       (slave_we),
        .bus_addr     (slave_addr),
        .bus_wdata    (slave_wdata),
        .bus_ack      (slave_ack[1]),
        .bus_rdata    (slave_rdata[1]),
        .export_valid (export_valid),
        .export_beat  (export_beat),
        .export_word  (export_word),
        .export_last  (export_last),
        .node_valid   (node_valid),
        .node_index   (node_index),
        .node_value   (node_value),
        .node_step    (node_step)
    );




    // Drive the LVDS pairs, released to high impedance when the supervisor cuts the link
    logic [9:0] link_q;

    for (genvar pair = 0; pair < 8; pair++) begin : link_ddr
        ODDRX1F driver (.SCLK(mem_clk), .RST(1'b0), .D0(data_d0[pair]), .D1(data_d1[pair]), .Q(link_q[pair]));
        assign link_data[pair] = link_disable ? 1'bz : link_q[pair];
    end

    ODDRX1F clock_driver (.SCLK(mem_clk), .RST(1'b0), .D0(clock_d0), .D1(clock_d1), .Q(link_q[8]));
    ODDRX1F frame_driver (.SCLK(mem_clk), .RST(1'b0), .D0(frame_d0), .D1(frame_d1), .Q(link_q[9]));
    assign link_clk   = link_disable ? 1'bz : link_q[8];
    assign link_frame = link_disable ? 1'bz : link_q[9];

    // ------------------------------------------------------------ trips and status

    assign trip_n = {2{!trip}};
    assign led_n  = {!trip, !running, !pll_b_locked, !pll_a_locked};

    // ------------------------------------------------------------ Ethernet MAC, IPv4 and UDP

`ifdef DOVETAIL_TB
    localparam int PHY_RESET_CYCLES = 250;
`else
    localparam int PHY_RESET_CYCLES = 2**21;
`endif

    logic mdio_out, mdio_oe;

    eth_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) ethernet (
        .eth_tx_clk    (eth_tx_clk),
        .eth_txc_clk   (eth_txc_clk),
        .eth_reset     (board_reset || !pll_b_locked),
        .solve_clk     (solve_clk),
        .solve_rst     (solve_rst),
        .mem_clk       (mem_clk),
        .mem_rst       (mem_rst),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_txc     (rgmii_txc),
        .rgmii_txd     (rgmii_txd),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .mdc           (mdc),
        .mdio_out      (mdio_out),
        .mdio_oe       (mdio_oe),
        .mdio_in       (mdio),
        .phy_reset_n   (phy_reset_n),
        .bus_req       (slave_req && slave_select[4]),
        .bus_we        (slave_we),
        .bus_addr      (slave_addr),
        .bus_wdata     (slave_wdata),
        .bus_ack       (slave_ack[4]),
        .bus_rdata     (slave_rdata[4]),
        .session_state (session_open ? {session_number, session_expected} : 32'd0),
        .request_arrived (request_arrived),
        .rx_valid      (host_rx_valid),
        .rx_ready      (host_rx_ready),
        .rx_data       (host_rx_data),
        .rx_first      (host_rx_first),
        .rx_last       (host_rx_last),
        .rx_bytes      (host_rx_bytes),
        .rx_src_mac    (host_rx_src_mac),
        .rx_src_ip     (host_rx_src_ip),
        .rx_src_port   (host_rx_src_port),
        .rx_length     (host_rx_length),
        .tx_valid      (host_tx_valid),
        .tx_ready      (host_tx_ready),
        .tx_data       (host_tx_data),
        .tx_first      (host_tx_first),
        .tx_last       (host_tx_last),
        .tx_bytes      (host_tx_bytes),
        .tx_dst_mac    (host_tx_dst_mac),
        .tx_dst_ip     (host_tx_dst_ip),
        .tx_dst_port   (host_tx_dst_port),
        .tx_length     (host_tx_length)
    );

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // ------------------------------------------------------------ scope capture and trigger

    logic [24:0] check_address;

    scope #(.ADDR_BITS(25)) capture (
        .solve_clk     (solve_clk),
        .solve_rst     (solve_rst),
        .substep_phase (substep_phase),
        .step_valid    (step_valid),
        .step_index    (step_index),
        .step_restart  (step_restart),
        .slow_offset   (slow_offset),
        .export_valid  (step_export_valid),
        .export_beat   (export_beat),
        .export_word   (export_word),
        .export_duty   (leg_duty),
        .node_valid    (node_valid),
        .node_index    (node_index),
        .node_value    (node_value),
        .node_step     (node_step),
        .ext_value     (ext_value),
        .gate_record   (gate_record),
        .fault_status  (fault_status),
        .bus_req       (slave_req && slave_select[2]),
        .bus_we        (slave_we),
        .bus_addr      (slave_addr),
        .bus_wdata     (slave_wdata),
        .bus_ack       (slave_ack[2]),
        .bus_rdata     (slave_rdata[2]),
        .mem_clk       (mem_clk),
        .mem_rst       (mem_rst),
        .cmd_valid     (capture_cmd_valid),
        .cmd_ready     (capture_cmd_ready),
        .cmd_write     (capture_cmd_write),
        .cmd_addr      (capture_cmd_addr),
        .cmd_words     (capture_cmd_words),
        .wr_valid      (capture_wr_valid),
        .wr_ready      (capture_wr_ready),
        .wr_data       (capture_wr_data),
        .check_valid   (check_valid),
        .check_record  (check_record[15:0]),
        .check_offset  (check_offset),
        .check_words   (check_words),
        .check_done    (check_done),
        .check_ok      (check_ok),
        .check_address (check_address)
    );

    // The readout forms addresses from the record's base, the scope answers with the address of the offset
    assign check_base = check_address - check_offset;

    // ------------------------------------------------------------ host port protocol, readout and watchdog

    host_port #(.CYCLES_PER_US(90)) host (
        .solve_clk        (solve_clk),
        .solve_rst        (solve_rst),
        .mem_clk          (mem_clk),
        .mem_rst          (mem_rst),
        .rx_valid         (host_rx_valid),
        .rx_ready         (host_rx_ready),
        .rx_data          (host_rx_data),
        .rx_first         (host_rx_first),
        .rx_last          (host_rx_last),
        .rx_bytes         (host_rx_bytes),
        .rx_src_mac       (host_rx_src_mac),
        .rx_src_ip        (host_rx_src_ip),
        .rx_src_port      (host_rx_src_port),
        .rx_length        (host_rx_length),
        .tx_valid         (host_tx_valid),
        .tx_ready         (host_tx_ready),
        .tx_data          (host_tx_data),
        .tx_first         (host_tx_first),
        .tx_last          (host_tx_last),
        .tx_bytes         (host_tx_bytes),
        .tx_dst_mac       (host_tx_dst_mac),
        .tx_dst_ip        (host_tx_dst_ip),
        .tx_dst_port      (host_tx_dst_port),
        .tx_length        (host_tx_length),
        .jtag_req         (jtag_req),
        .jtag_we          (jtag_we),
        .jtag_addr        (jtag_addr),
        .jtag_wdata       (jtag_wdata),
        .jtag_ack         (jtag_ack),
        .jtag_rdata       (jtag_rdata),
        .bus_req          (arbiter_req),
        .bus_we           (arbiter_we),
        .bus_addr         (arbiter_addr),
        .bus_wdata        (arbiter_wdata),
        .bus_ack          (arbiter_ack),
        .bus_rdata        (bus_rdata),
        .swap_pending     (bank_write_hold),
        .watchdog_timeout (watchdog_timeout),
        .request_arrived  (request_arrived),
        .host_alive       (host_alive),
        .host_timeout     (host_timeout),
        .session_open     (session_open),
        .session_number   (session_number),
        .session_expected (session_expected),
        .check_valid      (check_valid),
        .check_record     (check_record),
        .check_offset     (check_offset),
        .check_words      (check_words),
        .check_done       (check_done),
        .check_ok         (check_ok),
        .check_base       (check_base),
        .cmd_valid        (readout_cmd_valid),
        .cmd_ready        (readout_cmd_ready),
        .cmd_write        (readout_cmd_write),
        .cmd_addr         (readout_cmd_addr),
        .cmd_words        (readout_cmd_words),
        .wr_valid         (readout_wr_valid),
        .wr_ready         (readout_wr_ready),
        .wr_data          (readout_wr_data),
        .rd_valid         (readout_rd_valid),
        .rd_data          (readout_rd_data),
        .rd_corrected     (readout_rd_corrected),
        .rd_uncorrectable (readout_rd_uncorrectable)
    );

    // ------------------------------------------------------------ SDRAM controller, SECDED and arbiter

    sdram_subsystem sdram (
        .mem_clk                  (mem_clk),
        .mem_rst                  (mem_rst),
        .solve_clk                (solve_clk),
        .solve_rst                (solve_rst),
        .reg_req                  (slave_req && slave_select[3]),
        .reg_we                   (slave_we),
        .reg_addr                 (slave_addr),
        .reg_wdata                (slave_wdata),
        .reg_ack                  (slave_ack[3]),
        .reg_rdata                (slave_rdata[3]),
        .capture_cmd_valid        (capture_cmd_valid),
        .capture_cmd_ready        (capture_cmd_ready),
        .capture_cmd_write        (capture_cmd_write),
        .capture_cmd_addr         (capture_cmd_addr),
        .capture_cmd_words        (capture_cmd_words),
        .capture_wr_valid         (capture_wr_valid),
        .capture_wr_ready         (capture_wr_ready),
        .capture_wr_data          (capture_wr_data),
        .capture_rd_valid         (capture_rd_valid),
        .capture_rd_data          (capture_rd_data),
        .capture_rd_corrected     (capture_rd_corrected),
        .capture_rd_uncorrectable (capture_rd_uncorrectable),
        .readout_cmd_valid        (readout_cmd_valid),
        .readout_cmd_ready        (readout_cmd_ready),
        .readout_cmd_write        (readout_cmd_write),
        .readout_cmd_addr         (readout_cmd_addr),
        .readout_cmd_words        (readout_cmd_words),
        .readout_wr_valid         (readout_wr_valid),
        .readout_wr_ready         (readout_wr_ready),
        .readout_wr_data          (readout_wr_data),
        .readout_rd_valid         (readout_rd_valid),
        .readout_rd_data          (readout_rd_data),
        .readout_rd_corrected     (readout_rd_corrected),
        .readout_rd_uncorrectable (readout_rd_uncorrectable),
        .sdram_clk                (sdram_clk),
        .sdram_cke                (sdram_cke),
        .sdram_cs_n               (sdram_cs_n),
        .sdram_ras_n              (sdram_ras_n),
        .sdram_cas_n              (sdram_cas_n),
        .sdram_we_n               (sdram_we_n),
        .sdram_dqm                (sdram_dqm),
        .sdram_ba                 (sdram_ba),
        .sdram_a                  (sdram_a),
        .sdram_dq                 (sdram_dq)
    );


endmodule
