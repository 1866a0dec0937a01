// Top-level testbench harness around the synthesized netlist

module tb_harness (
    input  logic        gate_clk,
    input  logic        solve_clk,
    input  logic        mem_clk,
    input  logic        eth_clk,
    input  logic        sup_clk,
    input  logic        pll_a_lock,
    input  logic        pll_b_lock,
    input  logic        reset_n,

    input  logic [51:0] gate_in,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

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
    output logic [3:0][15:0][31:0] probe_state
);

    wire [7:0]  link_data_pins;
    wire        link_clk_pin;
    wire        link_frame_pin;
    wire        mdio;
    wire [39:0] sdram_dq;
    logic       link_disable;
    logic [3:0] step_done, tick_error;

    // The synthesized image carries the probes as extra ports, so no signal is read inside it
    dovetail_top dut (
        .ref_clk      (1'b0),
        .reset_n      (reset_n),
        .gate_in      (gate_in),
        .trip_n       (trip_n),
        .led_n        (),
        .link_data    (link_data_pins),
        .link_clk     (link_clk_pin),
        .link_frame   (link_frame_pin),
        .rgmii_rxc    (1'b0),
        .rgmii_rxd    (4'b0),
        .rgmii_rx_ctl (1'b0),
        .rgmii_txc    (),
        .rgmii_txd    (),
        .rgmii_tx_ctl (),
        .mdc          (),
        .mdio         (mdio),
        .phy_reset_n  (),
        .sdram_clk    (),
        .sdram_cke    (),
        .sdram_cs_n   (),
        .sdram_ras_n  (),
        .sdram_cas_n  (),
        .sdram_we_n   (),
        .sdram_dqm    (),
        .sdram_ba     (),
        .sdram_a      (),
        .sdram_dq     (sdram_dq),
        .tb_gate_clk   (gate_clk),
        .tb_solve_clk  (solve_clk),
        .tb_mem_clk    (mem_clk),
        .tb_eth_clk    (eth_clk),
        .tb_sup_clk    (sup_clk),
        .tb_pll_a_lock (pll_a_lock),
        .tb_pll_b_lock (pll_b_lock),
        .tb_reg_req    (reg_req),
        .tb_reg_we     (reg_we),
        .tb_reg_addr   (reg_addr),
        .tb_reg_wdata  (reg_wdata),
        .tb_reg_ack    (reg_ack),
        .tb_reg_rdata  (reg_rdata),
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
        .probe_state        (probe_state),
        .probe_link_disable (link_disable),
        .probe_step_done_0  (step_done[0]),
        .probe_step_done_1  (step_done[1]),
        .probe_step_done_2  (step_done[2]),
        .probe_step_done_3  (step_done[3]),
        .probe_tick_error_0 (tick_error[0]),
        .probe_tick_error_1 (tick_error[1]),
        .probe_tick_error_2 (tick_error[2]),
        .probe_tick_error_3 (tick_error[3])
    );

    assign link_enabled     = !link_disable;
    assign link_data        = link_data_pins;
    assign link_clk         = link_clk_pin;
    assign link_frame       = link_frame_pin;
    assign probe_step_done  = step_done;
    assign probe_tick_error = tick_error;

endmodule
