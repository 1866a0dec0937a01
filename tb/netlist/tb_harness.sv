// Top-level testbench harness around the synthesized netlist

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

    wire [7:0]  link_data_pins;
    wire        link_clk_pin;
    wire        link_frame_pin;
    wire        mdio;
    wire [39:0] sdram_dq;
    logic       link_disable, slow_late;
    logic [39:0] dq_enable;
    logic        mdio_enable;
    logic [51:0][13:0] record_pins;
    logic       result_valid;
    logic [3:0] result_index;
    logic [31:0] result_word;

    // The probes are ports of the synthesized image, so no net is read inside it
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
        ,
        .probe_tick         (probe_tick),
        .probe_phase        (probe_phase),
        .probe_step_valid   (probe_step_valid),
        .probe_step_restart (probe_step_restart),
        .probe_step_index   (probe_step_index),
        .probe_gate_record  (probe_gate_record),
        .probe_gate_phase   (probe_gate_phase),
        .probe_safe_active  (probe_safe_active),
        .probe_swap_pending (probe_swap_pending),
        .probe_gate_rst     (probe_gate_rst),
        .probe_solve_rst    (probe_solve_rst),
        .probe_mem_rst      (probe_mem_rst),
        .probe_state_valid  (probe_state_valid),
        .probe_state_0      (probe_state[0]),
        .probe_state_1      (probe_state[1]),
        .probe_state_2      (probe_state[2]),
        .probe_state_3      (probe_state[3]),
        .probe_step_done_0  (probe_step_done[0]),
        .probe_step_done_1  (probe_step_done[1]),
        .probe_step_done_2  (probe_step_done[2]),
        .probe_step_done_3  (probe_step_done[3]),
        .probe_tick_error_0 (probe_tick_error[0]),
        .probe_tick_error_1 (probe_tick_error[1]),
        .probe_tick_error_2 (probe_tick_error[2]),
        .probe_tick_error_3 (probe_tick_error[3]),
        .probe_link_disable (link_disable),
        .probe_slow_late    (slow_late),
        .probe_dq_enable    (dq_enable),
        .probe_mdio_enable  (mdio_enable),
        .probe_record_close (probe_record_close),
        .probe_record_pins  (record_pins),
        .probe_deglitch_gate (probe_deglitch_gate),
        .probe_result_valid (result_valid),
        .probe_result_index (result_index),
        .probe_result_word  (result_word),
        .probe_set_done     (probe_set_done),
        .probe_set_taken    (probe_set_taken),
        .probe_live_word    (probe_live_word0),
        .probe_frame_position (probe_frame_position),
        .probe_host_alive   (probe_host_alive),
        .probe_host_timeout (probe_host_timeout),
        .probe_bus_req      (probe_bus_req),
        .probe_bus_we       (probe_bus_we),
        .probe_bus_addr     (probe_bus_addr),
        .probe_bus_wdata    (probe_bus_wdata),
        .probe_bus_ack      (probe_bus_ack),
        .probe_bus_rdata    (probe_bus_rdata)
    );

    // Two-state simulation cannot see high impedance, so take the enable from the driver
    assign link_enabled = !link_disable;
    assign link_data    = link_data_pins;
    assign link_clk     = link_clk_pin;
    assign link_frame   = link_frame_pin;

    // Flag a late slow solver
    always @(posedge solve_clk)
        if (slow_late)
            $error("slow solver late for the hand-over at phase 12");

    // MDIO with the board's pull-up, driven by the PHY model only while it answers a read
    assign mdio              = mdio_phy_drives ? mdio_phy_level : 1'bz;
    pullup (mdio);
    assign mdio_level        = mdio;
    assign mdio_image_drives = mdio_enable;

    // Drive the SDRAM data bus
    assign sdram_dq          = sdram_model_drives ? sdram_model_dq : 40'bz;
    assign sdram_dq_pins     = sdram_dq;
    assign sdram_fpga_drives = dq_enable[0];

    // Take pin 0 of the gate record
    assign probe_close_pin0 = record_pins[0];

    // Rebuild channel 0 of the newest scaled set
    // Synthesis removes the link's own copy because nothing in the image reads it. Element 0
    // of the unpacked result_word is the upper half of the flattened port.
    initial probe_set_word0 = '0;

    always @(posedge solve_clk)
        if (result_valid && result_index == 4'd0)
            probe_set_word0 <= result_word[31:16];

endmodule
