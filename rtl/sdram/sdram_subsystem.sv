// SDRAM subsystem

module sdram_subsystem (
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
);

    logic        cke;
    logic [3:0]  command;
    logic        dqm;
    logic [1:0]  bank;
    logic [12:0] address;
    logic [39:0] dq_out;
    logic        dq_oe;
    logic [39:0] dq_sample;

    sdram_core core (
        .mem_clk                  (mem_clk),
        .mem_rst                  (mem_rst),
        .solve_clk                (solve_clk),
        .solve_rst                (solve_rst),
        .reg_req                  (reg_req),
        .reg_we                   (reg_we),
        .reg_addr                 (reg_addr),
        .reg_wdata                (reg_wdata),
        .reg_ack                  (reg_ack),
        .reg_rdata                (reg_rdata),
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
        .cke                      (cke),
        .command                  (command),
        .dqm                      (dqm),
        .bank                     (bank),
        .address                  (address),
        .dq_out                   (dq_out),
        .dq_oe                    (dq_oe),
        .dq_sample                (dq_sample)
    );

    sdram_pins pins (
        .mem_clk     (mem_clk),
        .cke         (cke),
        .command     (command),
        .dqm         (dqm),
        .bank        (bank),
        .address     (address),
        .dq_out      (dq_out),
        .dq_oe       (dq_oe),
        .dq_sample   (dq_sample),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_dqm   (sdram_dqm),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dq    (sdram_dq)
    );

endmodule
