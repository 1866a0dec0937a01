// Host port with its RGMII I/O registers

module eth_port #(
    parameter logic [47:0] MAC_ADDRESS      = 48'h02_44_56_48_00_01,
    parameter logic [31:0] IP_ADDRESS       = 32'hC0_A8_01_32,
    parameter int          PHY_RESET_CYCLES = 2**21,
    parameter int          MDC_HALF_PERIOD  = 20
) (
    input  logic        eth_tx_clk,
    input  logic        eth_txc_clk,
    input  logic        eth_reset,
    input  logic        solve_clk,
    input  logic        solve_rst,
    input  logic        mem_clk,
    input  logic        mem_rst,

    // RGMII pins
    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,

    // PHY management
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in,
    output logic        phy_reset_n,

    // Register bus
    input  logic        bus_req,
    input  logic        bus_we,
    input  logic [19:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,
    input  logic [31:0] session_state,
    output logic        request_arrived,

    // Received datagrams
    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [31:0] rx_data,
    output logic        rx_first,
    output logic        rx_last,
    output logic [1:0]  rx_bytes,
    output logic [47:0] rx_src_mac,
    output logic [31:0] rx_src_ip,
    output logic [15:0] rx_src_port,
    output logic [15:0] rx_length,

    // Datagrams to send
    input  logic        tx_valid,
    output logic        tx_ready,
    input  logic [31:0] tx_data,
    input  logic        tx_first,
    input  logic        tx_last,
    input  logic [1:0]  tx_bytes,
    input  logic [47:0] tx_dst_mac,
    input  logic [31:0] tx_dst_ip,
    input  logic [15:0] tx_dst_port,
    input  logic [15:0] tx_length
);

    logic [3:0] rxd_rise, rxd_fall, txd_rise, txd_fall;
    logic       rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;

    // Receive registers on the PHY clock, whose network delay places the sample inside the data eye
    for (genvar i = 0; i < 4; i++) begin : g_rxd
        IDDRX1F rxd_register (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
    end
    IDDRX1F rx_ctl_register (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

    // Transmit registers, with TXC from the 90-degree clock so it rises in the middle of each nibble
    for (genvar i = 0; i < 4; i++) begin : g_txd
        ODDRX1F txd_register (.SCLK(eth_tx_clk), .RST(1'b0), .D0(txd_rise[i]), .D1(txd_fall[i]), .Q(rgmii_txd[i]));
    end
    ODDRX1F tx_ctl_register (.SCLK(eth_tx_clk), .RST(1'b0), .D0(tx_ctl_rise), .D1(tx_ctl_fall), .Q(rgmii_tx_ctl));
    ODDRX1F txc_register (.SCLK(eth_txc_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    eth_core #(
        .MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .MDC_HALF_PERIOD(MDC_HALF_PERIOD)
    ) core (
        .eth_rx_clk(rgmii_rxc), .eth_tx_clk, .eth_reset, .solve_clk, .solve_rst, .mem_clk, .mem_rst,
        .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall, .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall,
        .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n,
        .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .session_state, .request_arrived,
        .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_bytes,
        .rx_src_mac, .rx_src_ip, .rx_src_port, .rx_length,
        .tx_valid, .tx_ready, .tx_data, .tx_first, .tx_last, .tx_bytes,
        .tx_dst_mac, .tx_dst_ip, .tx_dst_port, .tx_length
    );

endmodule
