// Host port MAC, IP and UDP

module eth_core #(
    parameter logic [47:0] MAC_ADDRESS      = 48'h02_44_56_48_00_01,
    parameter logic [31:0] IP_ADDRESS       = 32'hC0_A8_01_32,
    parameter int          PHY_RESET_CYCLES = 2**21,
    parameter int          MDC_HALF_PERIOD  = 20,
    parameter int          RX_FIFO_LOG2     = 10,
    parameter int          TX_FIFO_LOG2     = 10
) (
    input  logic        eth_rx_clk,
    input  logic        eth_tx_clk,
    input  logic        eth_reset,
    input  logic        solve_clk,
    input  logic        solve_rst,
    input  logic        mem_clk,
    input  logic        mem_rst,

    // RGMII through the I/O registers
    input  logic [3:0]  rxd_rise,
    input  logic [3:0]  rxd_fall,
    input  logic        rx_ctl_rise,
    input  logic        rx_ctl_fall,
    output logic [3:0]  txd_rise,
    output logic [3:0]  txd_fall,
    output logic        tx_ctl_rise,
    output logic        tx_ctl_fall,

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

    logic        rx_rst, tx_rst, rx_held_tx;
    logic [47:0] solve_mac, rx_mac, tx_mac;
    logic [31:0] solve_ip, rx_ip, tx_ip;

    // Ethernet side resets
    reset_sync rx_reset (.clk(eth_rx_clk), .async_reset(eth_reset), .reset(rx_rst));
    reset_sync tx_reset (.clk(eth_tx_clk), .async_reset(eth_reset), .reset(tx_rst));

    // Hold the replies until the receive side has cleared its requests, which takes rgmii_rxc edges, and a PHY
    // in reset drives no RXC. The requests clear two RXC cycles before rx_rst falls, and the third stage makes
    // its fall arrive after theirs. The chain needs no reset, because tx_rst outlasts it when eth_reset rises.
    cdc_sync #(.STAGES(3)) rx_reset_tx (.clk(eth_tx_clk), .rst(1'b0), .async_in(rx_rst), .sync_out(rx_held_tx));

    // Addresses, resent continuously so each side holds a whole copy
    cdc_mailbox #(.WIDTH(80), .RESET_VALUE({MAC_ADDRESS, IP_ADDRESS})) rx_address (
        .src_clk(solve_clk), .src_rst(solve_rst), .src_valid(1'b1), .src_data({solve_mac, solve_ip}), .src_sent(),
        .dst_clk(eth_rx_clk), .dst_rst(rx_rst), .dst_take(1'b1), .dst_ready(), .dst_new(), .dst_data({rx_mac, rx_ip})
    );
    cdc_mailbox #(.WIDTH(80), .RESET_VALUE({MAC_ADDRESS, IP_ADDRESS})) tx_address (
        .src_clk(solve_clk), .src_rst(solve_rst), .src_valid(1'b1), .src_data({solve_mac, solve_ip}), .src_sent(),
        .dst_clk(eth_tx_clk), .dst_rst(tx_rst), .dst_take(1'b1), .dst_ready(), .dst_new(), .dst_data({tx_mac, tx_ip})
    );

    // Receive path
    logic        rx_fifo_wr_rst, rx_fifo_full, rx_fifo_write, rx_fifo_commit, rx_fifo_discard;
    logic [35:0] rx_fifo_wdata, rx_fifo_rdata;
    logic        rx_fifo_rd_rst, rx_fifo_valid, rx_fifo_take;
    logic        echo_write;
    logic [8:0]  echo_write_address, echo_read_address;
    logic [31:0] echo_wdata, echo_word, echo_ram_word;
    logic        arp_request, arp_done, echo_request, echo_done;
    logic [47:0] arp_mac, echo_mac;
    logic [31:0] arp_ip, echo_ip;
    logic [15:0] echo_length, echo_checksum;
    logic [7:0]  rx_events;

    eth_rx receiver (
        .clk(eth_rx_clk), .rst(rx_rst),
        .rxd_rise, .rxd_fall, .ctl_rise(rx_ctl_rise), .ctl_fall(rx_ctl_fall),
        .our_mac(rx_mac), .our_ip(rx_ip),
        .fifo_rst(rx_fifo_wr_rst), .fifo_full(rx_fifo_full), .fifo_write(rx_fifo_write),
        .fifo_data(rx_fifo_wdata), .fifo_commit(rx_fifo_commit), .fifo_discard(rx_fifo_discard),
        .echo_write, .echo_address(echo_write_address), .echo_data(echo_wdata),
        .arp_request, .arp_done, .arp_mac, .arp_ip,
        .echo_request, .echo_done, .echo_mac, .echo_ip, .echo_length, .echo_checksum,
        .event_toggle(rx_events)
    );

    eth_fifo #(.WIDTH(36), .DEPTH_LOG2(RX_FIFO_LOG2)) rx_fifo (
        .wr_clk(eth_rx_clk), .wr_domain_rst(rx_rst), .wr_rst(rx_fifo_wr_rst),
        .wr_en(rx_fifo_write), .wr_data(rx_fifo_wdata), .wr_commit(rx_fifo_commit),
        .wr_discard(rx_fifo_discard), .wr_full(rx_fifo_full), .wr_room(),
        .rd_clk(solve_clk), .rd_domain_rst(solve_rst), .rd_rst(rx_fifo_rd_rst),
        .rd_take(rx_fifo_take), .rd_valid(rx_fifo_valid), .rd_data(rx_fifo_rdata)
    );

    host_screen screen (
        .rx_clk(eth_rx_clk), .rx_rst,
        .fifo_write(rx_fifo_write), .fifo_data(rx_fifo_wdata[31:8]), .fifo_commit(rx_fifo_commit),
        .fifo_discard(rx_fifo_discard),
        .clk(solve_clk), .reset(solve_rst), .session(session_state[31:16]), .host_alive(request_arrived)
    );

    eth_rx_read reader (
        .clk(solve_clk), .rst(rx_fifo_rd_rst),
        .fifo_valid(rx_fifo_valid), .fifo_data(rx_fifo_rdata), .fifo_take(rx_fifo_take),
        .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_bytes,
        .rx_src_mac, .rx_src_ip, .rx_src_port, .rx_length
    );

    // Echo request buffer, one message up to 1,480 bytes
    logic [31:0] echo_memory [512];

    always_ff @(posedge eth_rx_clk) begin
        if (echo_write) echo_memory[echo_write_address] <= echo_wdata;
    end

    // Register the RAM output once more, so each word appears two cycles after its address
    always_ff @(posedge eth_tx_clk) begin
        echo_ram_word <= echo_memory[echo_read_address];
        echo_word     <= echo_ram_word;
    end

    // Transmit path
    logic        tx_fifo_wr_rst, tx_fifo_room, tx_fifo_write, tx_fifo_commit, tx_fifo_discard;
    logic [35:0] tx_fifo_wdata, tx_fifo_rdata;
    logic        tx_fifo_rd_rst, tx_fifo_valid, tx_fifo_take;
    logic [2:0]  tx_events;
    logic        refused_toggle;

    eth_tx_write writer (
        .clk(mem_clk), .rst(tx_fifo_wr_rst),
        .tx_valid, .tx_ready, .tx_data, .tx_first, .tx_last, .tx_bytes,
        .tx_dst_mac, .tx_dst_ip, .tx_dst_port, .tx_length,
        .fifo_room(tx_fifo_room), .fifo_write(tx_fifo_write), .fifo_data(tx_fifo_wdata),
        .fifo_commit(tx_fifo_commit), .fifo_discard(tx_fifo_discard),
        .refused_toggle
    );

    eth_fifo #(.WIDTH(36), .DEPTH_LOG2(TX_FIFO_LOG2)) tx_fifo (
        .wr_clk(mem_clk), .wr_domain_rst(mem_rst), .wr_rst(tx_fifo_wr_rst),
        .wr_en(tx_fifo_write), .wr_data(tx_fifo_wdata), .wr_commit(tx_fifo_commit),
        .wr_discard(tx_fifo_discard), .wr_full(), .wr_room(tx_fifo_room),
        .rd_clk(eth_tx_clk), .rd_domain_rst(tx_rst), .rd_rst(tx_fifo_rd_rst),
        .rd_take(tx_fifo_take), .rd_valid(tx_fifo_valid), .rd_data(tx_fifo_rdata)
    );

    eth_tx transmitter (
        .clk(eth_tx_clk), .rst(tx_rst), .rx_held(rx_held_tx),
        .our_mac(tx_mac), .our_ip(tx_ip),
        .fifo_rst(tx_fifo_rd_rst), .fifo_valid(tx_fifo_valid), .fifo_data(tx_fifo_rdata), .fifo_take(tx_fifo_take),
        .echo_address(echo_read_address), .echo_word,
        .arp_request, .arp_done, .arp_mac, .arp_ip,
        .echo_request, .echo_done, .echo_mac, .echo_ip, .echo_length, .echo_checksum,
        .txd_rise, .txd_fall, .ctl_rise(tx_ctl_rise), .ctl_fall(tx_ctl_fall),
        .event_toggle(tx_events)
    );

    // PHY reset, held after the Ethernet side's reset and after each request from the host
    logic                                phy_reset_toggle, phy_request, phy_request_seen;
    logic [$clog2(PHY_RESET_CYCLES)-1:0] phy_timer;

    cdc_sync phy_request_sync (.clk(eth_tx_clk), .rst(tx_rst), .async_in(phy_reset_toggle), .sync_out(phy_request));

    always_ff @(posedge eth_tx_clk) begin
        if (tx_rst) begin
            phy_reset_n      <= 1'b0;
            phy_timer        <= '0;
            phy_request_seen <= phy_request;
        end else begin
            phy_request_seen <= phy_request;
            if (phy_request != phy_request_seen) begin
                phy_reset_n <= 1'b0;
                phy_timer   <= '0;
            end else if (32'(phy_timer) != PHY_RESET_CYCLES - 1) begin
                phy_timer <= phy_timer + 1'b1;
            end else begin
                phy_reset_n <= 1'b1;
            end
        end
    end

    // Registers and management
    logic        mdio_start, mdio_busy, mdio_rst;
    logic [26:0] mdio_command;
    logic [15:0] mdio_rdata;

    // Reset the MDIO master with the Ethernet side, which also resets the PHY, and never with solve_rst
    reset_sync mdio_reset (.clk(solve_clk), .async_reset(tx_rst), .reset(mdio_rst));

    eth_regs #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) registers (
        .clk(solve_clk), .rst(solve_rst),
        .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
        .our_mac(solve_mac), .our_ip(solve_ip), .phy_reset_toggle, .phy_in_reset(!phy_reset_n), .session_state,
        .mdio_start, .mdio_command, .mdio_busy, .mdio_rdata,
        .rx_toggle(rx_events), .rx_rst(rx_rst), .tx_toggle(tx_events), .tx_rst(tx_rst),
        .mem_toggle(refused_toggle), .mem_rst(tx_fifo_wr_rst)
    );

    eth_mdio #(.HALF_PERIOD(MDC_HALF_PERIOD)) management (
        .clk(solve_clk), .rst(solve_rst), .line_rst(mdio_rst),
        .start(mdio_start), .write(mdio_command[26]), .phy(mdio_command[25:21]), .register(mdio_command[20:16]),
        .wdata(mdio_command[15:0]), .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc, .mdio_out, .mdio_oe, .mdio_in
    );

endmodule
