// SDRAM controller core

module sdram_core (
    input  logic        mem_clk,
    input  logic        mem_rst,

    input  logic        solve_clk,
    input  logic        solve_rst,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Port 0, capture writer
    input  logic        capture_cmd_valid,
    output logic        capture_cmd_ready,
    input  logic        capture_cmd_write,
    input  logic [24:0] capture_cmd_addr,
    input  logic [10:0] capture_cmd_words,
    input  logic        capture_wr_valid,
    output logic        capture_wr_ready,
    input  logic [31:0] capture_wr_data,
    output logic        capture_rd_valid,
    output logic [31:0] capture_rd_data,
    output logic        capture_rd_corrected,
    output logic        capture_rd_uncorrectable,

    // Port 1, readout reader
    input  logic        readout_cmd_valid,
    output logic        readout_cmd_ready,
    input  logic        readout_cmd_write,
    input  logic [24:0] readout_cmd_addr,
    input  logic [10:0] readout_cmd_words,
    input  logic        readout_wr_valid,
    output logic        readout_wr_ready,
    input  logic [31:0] readout_wr_data,
    output logic        readout_rd_valid,
    output logic [31:0] readout_rd_data,
    output logic        readout_rd_corrected,
    output logic        readout_rd_uncorrectable,

    // Pin side, registered here and again in the I/O cells
    output logic        cke,
    output logic [3:0]  command,
    output logic        dqm,
    output logic [1:0]  bank,
    output logic [12:0] address,
    output logic [39:0] dq_out,
    output logic        dq_oe,
    input  logic [39:0] dq_sample
);

    logic [2:0]       cmd_valid;
    logic [2:0]       cmd_ready;
    logic [2:0]       cmd_write;
    logic [2:0][24:0] cmd_addr;
    logic [2:0][10:0] cmd_words;
    logic [2:0]       wr_valid;
    logic [2:0]       wr_ready;
    logic [2:0][31:0] wr_data;
    logic [2:0]       rd_valid;
    logic [31:0]      rd_data;
    logic             rd_corrected;
    logic             rd_uncorrectable;
    logic [24:0]      rd_address;

    logic        round_robin;
    logic        init_done;
    logic        occupied;
    logic        refresh_burst;

    // Gather the master ports
    assign cmd_valid[1:0] = {readout_cmd_valid, capture_cmd_valid};
    assign cmd_write[1:0] = {readout_cmd_write, capture_cmd_write};
    assign cmd_addr[0]    = capture_cmd_addr;
    assign cmd_addr[1]    = readout_cmd_addr;
    assign cmd_words[0]   = capture_cmd_words;
    assign cmd_words[1]   = readout_cmd_words;
    assign cmd_words[2]   = 11'd1;
    assign wr_valid[1:0]  = {readout_wr_valid, capture_wr_valid};
    assign wr_data[0]     = capture_wr_data;
    assign wr_data[1]     = readout_wr_data;

    assign capture_cmd_ready        = cmd_ready[0];
    assign capture_wr_ready         = wr_ready[0];
    assign capture_rd_valid         = rd_valid[0];
    assign capture_rd_data          = rd_data;
    assign capture_rd_corrected     = rd_corrected;
    assign capture_rd_uncorrectable = rd_uncorrectable;
    assign readout_cmd_ready        = cmd_ready[1];
    assign readout_wr_ready         = wr_ready[1];
    assign readout_rd_valid         = rd_valid[1];
    assign readout_rd_data          = rd_data;
    assign readout_rd_corrected     = rd_corrected;
    assign readout_rd_uncorrectable = rd_uncorrectable;

    sdram_controller controller (
        .clk              (mem_clk),
        .rst              (mem_rst),
        .round_robin      (round_robin),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_write        (cmd_write),
        .cmd_addr         (cmd_addr),
        .cmd_words        (cmd_words),
        .wr_valid         (wr_valid),
        .wr_ready         (wr_ready),
        .wr_data          (wr_data),
        .rd_valid         (rd_valid),
        .rd_data          (rd_data),
        .rd_corrected     (rd_corrected),
        .rd_uncorrectable (rd_uncorrectable),
        .rd_address       (rd_address),
        .cke              (cke),
        .command          (command),
        .dqm              (dqm),
        .bank             (bank),
        .address          (address),
        .dq_out           (dq_out),
        .dq_oe            (dq_oe),
        .dq_sample        (dq_sample),
        .init_done        (init_done),
        .occupied         (occupied),
        .refresh_burst    (refresh_burst)
    );

    sdram_registers registers (
        .solve_clk          (solve_clk),
        .solve_rst          (solve_rst),
        .req                (reg_req),
        .we                 (reg_we),
        .addr               (reg_addr),
        .wdata              (reg_wdata),
        .ack                (reg_ack),
        .rdata              (reg_rdata),
        .mem_clk            (mem_clk),
        .mem_rst            (mem_rst),
        .round_robin        (round_robin),
        .host_cmd_valid     (cmd_valid[2]),
        .host_cmd_ready     (cmd_ready[2]),
        .host_cmd_write     (cmd_write[2]),
        .host_cmd_addr      (cmd_addr[2]),
        .host_wr_valid      (wr_valid[2]),
        .host_wr_ready      (wr_ready[2]),
        .host_wr_data       (wr_data[2]),
        .host_rd_valid      (rd_valid[2]),
        .init_done          (init_done),
        .occupied           (occupied),
        .refresh_burst      (refresh_burst),
        .word_valid         (|rd_valid),
        .word_data          (rd_data),
        .word_corrected     (rd_corrected),
        .word_uncorrectable (rd_uncorrectable),
        .word_address       (rd_address)
    );

endmodule
