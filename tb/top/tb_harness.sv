// Top-level testbench harness

module tb_harness (
    input  logic        gate_clk,
    input  logic        solve_clk,
    input  logic        mem_clk,
    input  logic        eth_clk,
    input  logic        eth_txc_clk,
    input  logic        sup_clk,
    input  logic        pll_a_lock,
    input  logic        pll_b_lock,
    input  logic        reset_n,

    input  logic [51:0] gate_in,

    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    output logic        phy_reset_n,
    output logic        mdc,
    output logic        mdio_level,
    output logic        mdio_image_drives,
    input  logic        mdio_phy_drives,
    input  logic        mdio_phy_level,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic        sdram_dqm,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    input  logic [39:0] sdram_model_dq,
    input  logic        sdram_model_drives,
    output logic [39:0] sdram_dq_pins,
    output logic        sdram_fpga_drives,

    output logic [7:0]  link_data,
    output logic        link_clk,
    output logic        link_frame,
    output logic        link_enabled,
    output logic [1:0]  trip_n,

    output logic        probe_tick,
    output logic [4:0]  probe_phase,
    output logic        probe_step_valid,
    output logic        probe_step_restart,
    output logic [31:0] probe_step_index,
    output logic [51:0][13:0] probe_gate_record,
    output logic [4:0]  probe_gate_phase,
    output logic [3:0]  probe_step_done,
    output logic [3:0]  probe_tick_error,
    output logic        probe_safe_active,
    output logic        probe_swap_pending,
    output logic        probe_gate_rst,
    output logic        probe_solve_rst,
    output logic        probe_mem_rst,
    output logic [3:0]  probe_state_valid,
    output logic [3:0][15:0][31:0] probe_state,
    output logic        probe_record_close,
    output logic [13:0] probe_close_pin0,
    output logic        probe_set_done,
    output logic [15:0] probe_set_word0,
    output logic        probe_set_taken,
    output logic [15:0] probe_live_word0,
    output logic [5:0]  probe_frame_position,
    output logic [3:0]  probe_deglitch_gate,
    output logic        probe_host_alive,
    output logic        probe_host_timeout,
    output logic        probe_bus_req,
    output logic        probe_bus_we,
    output logic [19:0] probe_bus_addr,
    output logic [31:0] probe_bus_wdata,
    output logic        probe_bus_ack,
    output logic [31:0] probe_bus_rdata

`ifdef TB_DIRECT_REGISTERS
    ,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata
`endif
);

    wire [7:0] link_data_pins;
    wire       link_clk_pin;
    wire       link_frame_pin;
    wire       mdio;
    wire [39:0] sdram_dq;

    dovetail_top dut (
        .ref_clk      (1'b0),
        .reset_n      (reset_n),
        .gate_in      (gate_in),
        .trip_n       (trip_n),
        .led_n        (),
        .link_data    (link_data_pins),
        .link_clk     (link_clk_pin),
        .link_frame   (link_frame_pin),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_dqm    (sdram_dqm),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dq     (sdram_dq),
        .tb_gate_clk   (gate_clk),
        .tb_solve_clk  (solve_clk),
        .tb_mem_clk    (mem_clk),
        .tb_eth_clk    (eth_clk),
        .tb_eth_txc_clk (eth_txc_clk),
        .tb_sup_clk    (sup_clk),
        .tb_pll_a_lock (pll_a_lock),
        .tb_pll_b_lock (pll_b_lock),
`ifdef TB_DIRECT_REGISTERS
        .tb_reg_req    (reg_req),
        .tb_reg_we     (reg_we),
        .tb_reg_addr   (reg_addr),
        .tb_reg_wdata  (reg_wdata),
        .tb_reg_ack    (reg_ack),
        .tb_reg_rdata  (reg_rdata)
`else
        // Scenarios reach the registers through the RGMII pins only
        .tb_reg_req    (1'b0),
        .tb_reg_we     (1'b0),
        .tb_reg_addr   (20'h0),
        .tb_reg_wdata  (32'h0),
        .tb_reg_ack    (),
        .tb_reg_rdata  ()
`endif
    );

    // Two-state simulation cannot see high impedance, so take the enable from the driver
    assign link_enabled = !dut.link_disable;
    assign link_data    = link_data_pins;
    assign link_clk     = link_clk_pin;
    assign link_frame   = link_frame_pin;

    // The external channels must never wait for the slow solver's hand-over
    always @(posedge solve_clk)
        if (dut.slow_late)
            $error("slow solver late for the hand-over at phase 12");

    // MDIO with the board's pull-up, driven by the PHY model only while it answers a read
    assign mdio              = mdio_phy_drives ? mdio_phy_level : 1'bz;
    pullup (mdio);
    assign mdio_level        = mdio;
    assign mdio_image_drives = dut.mdio_oe;

    // SDRAM data bus, driven by the model when it reads and by the controller's pin cells otherwise
    assign sdram_dq          = sdram_model_drives ? sdram_model_dq : 40'bz;
    assign sdram_dq_pins     = sdram_dq;
    assign sdram_fpga_drives = dut.sdram.pins.dq_enable[0];

    // Internal probes, read only
    assign probe_tick         = dut.substep_tick;
    assign probe_phase        = dut.substep_phase;
    assign probe_step_valid   = dut.step_valid;
    assign probe_step_restart = dut.step_restart;
    assign probe_step_index   = dut.step_index;
    assign probe_gate_record  = dut.gate_record;
    assign probe_gate_phase   = dut.gate_phase;
    assign probe_safe_active  = dut.safe_active;
    assign probe_swap_pending = dut.swap_pending;
    assign probe_gate_rst     = dut.gate_rst;
    assign probe_solve_rst    = dut.solve_rst;
    assign probe_mem_rst      = dut.mem_rst;
    assign probe_state_valid  = dut.state_valid;
    assign probe_state[0]     = dut.engine_[0].core.state;
    assign probe_state[1]     = dut.engine_[1].core.state;
    assign probe_state[2]     = dut.engine_[2].core.state;
    assign probe_state[3]     = dut.engine_[3].core.state;

    // Latency trace points
    assign probe_record_close   = dut.gates.capture.record_valid;
    assign probe_close_pin0     = dut.gates.capture.record_pins[0];
    assign probe_set_done       = dut.link.set_done;
    assign probe_set_word0      = dut.link.set_word[0];
    assign probe_set_taken      = dut.link.set_cdc.acknowledge;
    assign probe_live_word0     = dut.link.set_cdc.live_word[0];
    assign probe_frame_position = dut.link.tx.builder.position;
    assign probe_deglitch_gate  = dut.gates.deglitch_gate;

    // Host watchdog
    assign probe_host_alive   = dut.host_alive;
    assign probe_host_timeout = dut.host_timeout;

    // Register bus behind the host port's arbiter
    assign probe_bus_req   = dut.bus_req;
    assign probe_bus_we    = dut.bus_we;
    assign probe_bus_addr  = dut.bus_addr;
    assign probe_bus_wdata = dut.bus_wdata;
    assign probe_bus_ack   = dut.bus_ack;
    assign probe_bus_rdata = dut.bus_rdata;

    for (genvar engine = 0; engine < 4; engine++) begin : engine_probe
        assign probe_step_done[engine]  = dut.engine_[engine].step_done;
        assign probe_tick_error[engine] = dut.engine_[engine].tick_error;
    end

endmodule
