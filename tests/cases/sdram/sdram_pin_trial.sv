// SDRAM pin trial: the subsystem with its own pins and both ports busy

module sdram_pin_trial (
    input  logic        ref_clk,
    input  logic        rst_pin,
    output logic        probe,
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

    logic [24:0] address;
    logic [31:0] data;
    logic        capture_valid, readout_valid, corrected, uncorrectable;

    always_ff @(posedge ref_clk) address <= address + 25'd1024;

    // Capture writes and readout reads in turn, so both paths of every DQ pin stay in use
    sdram_subsystem sdram (
        .mem_clk(ref_clk), .mem_rst(rst_pin), .solve_clk(ref_clk), .solve_rst(rst_pin),
        .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata(),
        .capture_cmd_valid(address[12]), .capture_cmd_ready(), .capture_cmd_write(1'b1),
        .capture_cmd_addr(address), .capture_cmd_words(11'd1024), .capture_wr_valid(1'b1),
        .capture_wr_ready(), .capture_wr_data({address, 7'd3}), .capture_rd_valid(capture_valid),
        .capture_rd_data(), .capture_rd_corrected(), .capture_rd_uncorrectable(),
        .readout_cmd_valid(1'b1), .readout_cmd_ready(), .readout_cmd_write(1'b0), .readout_cmd_addr(address),
        .readout_cmd_words(11'd1024), .readout_wr_valid(1'b0), .readout_wr_ready(), .readout_wr_data('0),
        .readout_rd_valid(readout_valid), .readout_rd_data(data), .readout_rd_corrected(corrected),
        .readout_rd_uncorrectable(uncorrectable),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_dqm(sdram_dqm), .sdram_ba(sdram_ba),
        .sdram_a(sdram_a), .sdram_dq(sdram_dq)
    );

    always_ff @(posedge ref_clk) probe <= ^{data, capture_valid, readout_valid, corrected, uncorrectable};

endmodule
