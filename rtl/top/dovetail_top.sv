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

    logic gate_clk, solve_clk, mem_clk, mem_rd_clk, eth_tx_clk, eth_txc_clk, eth_rx_clk, sup_clk;
    logic pll_a_locked, pll_b_locked;

`ifdef DOVETAIL_TB
    assign gate_clk     = tb_gate_clk;
    assign solve_clk    = tb_solve_clk;
    assign mem_clk      = tb_mem_clk;
    assign mem_rd_clk   = tb_mem_clk;
    assign eth_tx_clk   = tb_eth_clk;
    assign eth_txc_clk  = tb_eth_clk;
    assign sup_clk      = tb_sup_clk;
    assign pll_a_locked = tb_pll_a_lock;
    assign pll_b_locked = tb_pll_b_lock;
`else
    clock_gen clocks (
        .ref_clk      (ref_clk),
        .gate_clk     (gate_clk),
        .solve_clk    (solve_clk),
        .mem_clk      (mem_clk),
        .mem_rd_clk   (mem_rd_clk),
        .eth_tx_clk   (eth_tx_clk),
        .eth_txc_clk  (eth_txc_clk),
        .sup_clk      (sup_clk),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );
`endif

    assign eth_rx_clk = rgmii_rxc;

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

    // ------------------------------------------------------------ register bus

    logic        bus_req, bus_we, bus_ack;
    logic [19:0] bus_addr;
    logic [31:0] bus_wdata, bus_rdata;

`ifdef DOVETAIL_TB
    assign bus_req      = tb_reg_req;
    assign bus_we       = tb_reg_we;
    assign bus_addr     = tb_reg_addr;
    assign bus_wdata    = tb_reg_wdata;
    assign tb_reg_ack   = bus_ack;
    assign tb_reg_rdata = bus_rdata;
`else
    jtag_bridge jtag (
        .clk   (solve_clk),
        .reset (solve_rst),
        .req   (bus_req),
        .we    (bus_we),
        .addr  (bus_addr),
        .wdata (bus_wdata),
        .ack   (bus_ack),
        .rdata (bus_rdata)
    );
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
    logic [3:0][15:0][31:0] engine_state;
    logic [3:0]  state_row;
    logic [3:0][31:0] state_read;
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
        .state_row           (state_row),
        .state_read          (state_read),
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
        .run               (run && engines_ready),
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
        .engine_restart    (),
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

    extrapolator extrapolation (
        .solve_clk        (solve_clk),
        .solve_rst        (solve_rst),
        .substep_phase    (substep_phase),
        .next_valid       (next_valid),
        .next_offset      (next_offset),
        .next_restart     (next_restart),
        .source_write     (source_write),
        .source_channel   (source_channel),
        .source_data      (source_data),
        .source_value     (source_value),
        .slow_select      ('0),
        .slow_value       ('0),
        .ext_value        (ext_value),
        .ext_operand      (ext_operand),
        .ext_operand_next (ext_operand_next),
        .ext_next_ready   (ext_next_ready)
    );

    // ------------------------------------------------------------ fast engines

    localparam logic [13:0] NO_EDGES = {1'b0, 1'b0, 6'd60, 6'd60};

    logic [3:0] plant_fault, state_valid;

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
            .halt         (solve_halt),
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
            .state        (engine_state[engine]),
            .terminal     (terminal),
            .step_count   (step_count),
            .step_done    (step_done),
            .plant_fault  (plant_fault[engine]),
            .tick_error   (tick_error),
            .read_row     (state_row),
            .read_state   (state_read[engine])
        );
    end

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
        .host_timeout  (1'b0),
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

    logic signed [31:0] x_state [4][16];
    logic signed [31:0] ext_channels [16];
    logic [7:0] data_d0, data_d1;
    logic       frame_d0, frame_d1, clock_d0, clock_d1, safe_active;

    always_comb begin
        for (int e = 0; e < 4; e++)
            for (int i = 0; i < 16; i++)
                x_state[e][i] = engine_state[e][i];
        for (int p = 0; p < 16; p++)
            ext_channels[p] = ext_value[p];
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
        .x_valid      (state_valid),
        .x_state      (x_state),
        .substep_tick (substep_tick),
        .ext_value    (ext_channels),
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

    // Answer the ranges of units not built yet with 0, one cycle after the request
    logic [4:1] absent_ack;

    always_ff @(posedge solve_clk)
        absent_ack <= solve_rst ? '0 : {4{slave_req}} & slave_select[4:1];

    assign slave_ack[4:1] = absent_ack;
    assign slave_rdata[4:1] = '0;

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

    // ------------------------------------------------------------ Ethernet pins, idle until the host port exists

    // Keep the receive samplers in place with their outputs unused
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : rgmii_rx
        (* keep *) IDDRX1F sampler (.D(rgmii_rxd[bit_index]), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(), .Q1());
    end
    (* keep *) IDDRX1F rx_ctl_sampler (.D(rgmii_rx_ctl), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(), .Q1());

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : rgmii_tx
        ODDRX1F driver (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(rgmii_txd[bit_index]));
    end
    ODDRX1F tx_ctl_driver (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(rgmii_tx_ctl));
    ODDRX1F txc_driver (.SCLK(eth_txc_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    assign mdc         = 1'b0;
    assign phy_reset_n = 1'b0;

    // ------------------------------------------------------------ SDRAM pins, idle until the controller exists

    ODDRX1F sdram_clock (.SCLK(mem_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

    // Hold the devices deselected with CKE low
    always_ff @(posedge mem_clk) begin
        sdram_cke   <= 1'b0;
        sdram_cs_n  <= 1'b1;
        sdram_ras_n <= 1'b1;
        sdram_cas_n <= 1'b1;
        sdram_we_n  <= 1'b1;
        sdram_dqm   <= 1'b1;
        sdram_ba    <= '0;
        sdram_a     <= '0;
    end

    // Leave the data bus undriven, with its input samplers in place
    for (genvar bit_index = 0; bit_index < 40; bit_index++) begin : sdram_data
        (* keep *) IDDRX1F sampler (.D(sdram_dq[bit_index]), .SCLK(mem_rd_clk), .RST(1'b0), .Q0(), .Q1());
    end

endmodule
