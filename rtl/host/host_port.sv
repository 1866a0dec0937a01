// Host port protocol layer

module host_port #(
    parameter int CYCLES_PER_US = 90
) (
    input  logic        solve_clk,
    input  logic        solve_rst,
    input  logic        mem_clk,
    input  logic        mem_rst,

    // Datagrams from the MAC/IP unit [solve_clk]
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [31:0] rx_data,
    input  logic        rx_first,
    input  logic        rx_last,
    input  logic [1:0]  rx_bytes,
    input  logic [47:0] rx_src_mac,
    input  logic [31:0] rx_src_ip,
    input  logic [15:0] rx_src_port,
    input  logic [15:0] rx_length,

    // Transmit FIFO of the MAC/IP unit [mem_clk]
    output logic        tx_valid,
    input  logic        tx_ready,
    output logic [31:0] tx_data,
    output logic        tx_first,
    output logic        tx_last,
    output logic [1:0]  tx_bytes,
    output logic [47:0] tx_dst_mac,
    output logic [31:0] tx_dst_ip,
    output logic [15:0] tx_dst_port,
    output logic [15:0] tx_length,

    // JTAG bridge master [solve_clk]
    input  logic        jtag_req,
    input  logic        jtag_we,
    input  logic [19:0] jtag_addr,
    input  logic [31:0] jtag_wdata,
    output logic        jtag_ack,
    output logic [31:0] jtag_rdata,

    // Register bus to the register block [solve_clk]
    output logic        bus_req,
    output logic        bus_we,
    output logic [19:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_ack,
    input  logic [31:0] bus_rdata,

    // Plant and supervisor [solve_clk]
    input  logic        swap_pending,
    input  logic [31:0] watchdog_timeout,
    input  logic        request_arrived,
    output logic        host_alive,
    output logic        host_timeout,

    // Session state for the register read-back of the MAC/IP unit [solve_clk]
    output logic        session_open,
    output logic [15:0] session_number,
    output logic [15:0] session_expected,

    // Record manager [mem_clk]
    output logic        check_valid,
    output logic [31:0] check_record,
    output logic [24:0] check_offset,
    output logic [10:0] check_words,
    input  logic        check_done,
    input  logic        check_ok,
    input  logic [24:0] check_base,

    // SDRAM arbiter port 1 [mem_clk]
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [24:0] cmd_addr,
    output logic [10:0] cmd_words,
    output logic        wr_valid,
    input  logic        wr_ready,
    output logic [31:0] wr_data,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,
    input  logic        rd_corrected,
    input  logic        rd_uncorrectable
);

    // Protocol engine on solve_clk
    logic         port_req, port_we, port_ack;
    logic [19:0]  port_addr;
    logic [31:0]  port_wdata, port_rdata;
    logic         answer_write;
    logic [9:0]   answer_write_address;
    logic [31:0]  answer_write_data;
    logic         desc_req, desc_ack, desc_readout, range_wait, range_pending;
    logic [127:0] desc_header;
    logic [1:0]   desc_slot;
    logic [8:0]   desc_words;
    logic [47:0]  desc_mac;
    logic [31:0]  desc_ip, desc_record;
    logic [15:0]  desc_port;
    logic [24:0]  desc_offset;
    logic [25:0]  desc_length;

    host_protocol protocol (
        .clk            (solve_clk),
        .reset          (solve_rst),
        .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_bytes,
        .rx_src_mac, .rx_src_ip, .rx_src_port, .rx_length,
        .bus_req        (port_req),
        .bus_we         (port_we),
        .bus_addr       (port_addr),
        .bus_wdata      (port_wdata),
        .bus_ack        (port_ack),
        .bus_rdata      (port_rdata),
        .swap_pending,
        .range_wait, .range_pending,
        .session_open,
        .session_id     (session_number),
        .expected       (session_expected),
        .answer_write,
        .answer_address (answer_write_address),
        .answer_data    (answer_write_data),
        .desc_req, .desc_ack, .desc_header, .desc_slot, .desc_words,
        .desc_mac, .desc_ip, .desc_port,
        .desc_readout, .desc_record, .desc_offset, .desc_length
    );

    register_arbiter arbiter (
        .clk        (solve_clk),
        .reset      (solve_rst),
        .host_req   (port_req),
        .host_we    (port_we),
        .host_addr  (port_addr),
        .host_wdata (port_wdata),
        .host_ack   (port_ack),
        .host_rdata (port_rdata),
        .jtag_req, .jtag_we, .jtag_addr, .jtag_wdata, .jtag_ack, .jtag_rdata,
        .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata
    );

    assign host_alive = request_arrived;

    host_watchdog #(.CYCLES_PER_US(CYCLES_PER_US)) watchdog (
        .clk        (solve_clk),
        .reset      (solve_rst),
        .host_alive,
        .timeout_us (watchdog_timeout),
        .host_timeout
    );

    // Stored answers, written on solve_clk and read on mem_clk
    logic        answer_read;
    logic [9:0]  answer_read_address;
    logic [31:0] answer_read_data;

    host_answer_ram answers (
        .write_clk     (solve_clk),
        .write_enable  (answer_write),
        .write_address (answer_write_address),
        .write_data    (answer_write_data),
        .read_clk      (mem_clk),
        .read_enable   (answer_read),
        .read_address  (answer_read_address),
        .read_data     (answer_read_data)
    );

    // Transmitter and readout on mem_clk
    logic        readout_start, readout_busy;
    logic [31:0] readout_record;
    logic [24:0] readout_offset;
    logic [25:0] readout_length;
    logic        frame_valid, frame_done, word_read;
    logic [2:0]  frame_status;
    logic [24:0] frame_offset;
    logic [8:0]  frame_count;
    logic [31:0] word_data;

    host_transmit transmit (
        .clk            (mem_clk),
        .reset          (mem_rst),
        .desc_req, .desc_ack, .desc_header, .desc_slot, .desc_words,
        .desc_mac, .desc_ip, .desc_port,
        .desc_readout, .desc_record, .desc_offset, .desc_length, .range_wait, .range_pending,
        .answer_read,
        .answer_address (answer_read_address),
        .answer_data    (answer_read_data),
        .readout_start, .readout_record, .readout_offset, .readout_length, .readout_busy,
        .frame_valid, .frame_status, .frame_offset, .frame_count, .frame_done,
        .word_read, .word_data,
        .tx_valid, .tx_ready, .tx_data, .tx_first, .tx_last, .tx_bytes,
        .tx_dst_mac, .tx_dst_ip, .tx_dst_port, .tx_length
    );

    host_readout readout (
        .clk          (mem_clk),
        .reset        (mem_rst),
        .start        (readout_start),
        .start_record (readout_record),
        .start_offset (readout_offset),
        .start_length (readout_length),
        .busy         (readout_busy),
        .check_valid, .check_record, .check_offset, .check_words,
        .check_done, .check_ok, .check_base,
        .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_words,
        .wr_valid, .wr_ready, .wr_data,
        .rd_valid, .rd_data, .rd_corrected, .rd_uncorrectable,
        .frame_valid, .frame_status, .frame_offset, .frame_count, .frame_done,
        .word_read, .word_data
    );

endmodule
