// SDRAM unit testbench harness

module tb_sdram (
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

    input  logic [1:0]        cmd_valid,
    output logic [1:0]        cmd_ready,
    input  logic [1:0]        cmd_write,
    input  logic [24:0]       cmd_addr_0,
    input  logic [24:0]       cmd_addr_1,
    input  logic [10:0]       cmd_words_0,
    input  logic [10:0]       cmd_words_1,
    input  logic [1:0]        wr_valid,
    output logic [1:0]        wr_ready,
    input  logic [31:0]       wr_data_0,
    input  logic [31:0]       wr_data_1,
    output logic [1:0]        rd_valid,
    output logic [31:0]       rd_data_0,
    output logic [31:0]       rd_data_1,
    output logic [1:0]        rd_corrected,
    output logic [1:0]        rd_uncorrectable,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic        sdram_dqm,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    input  logic [39:0] model_dq,
    input  logic        model_drives,
    output logic [39:0] dq_pins,
    output logic        fpga_drives,

    // Internal events for the clear race and the arbiter checks
    output logic        probe_clear_errors,
    output logic        probe_corrected,
    output logic        probe_occupied,
    output logic [2:0]  probe_cmd_valid,
    output logic [2:0]  probe_cmd_ready
);

    wire [39:0] sdram_dq;

    assign sdram_dq = model_drives ? model_dq : 40'bz;
    assign dq_pins  = sdram_dq;

    sdram_subsystem dut (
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
        .capture_cmd_valid        (cmd_valid[0]),
        .capture_cmd_ready        (cmd_ready[0]),
        .capture_cmd_write        (cmd_write[0]),
        .capture_cmd_addr         (cmd_addr_0),
        .capture_cmd_words        (cmd_words_0),
        .capture_wr_valid         (wr_valid[0]),
        .capture_wr_ready         (wr_ready[0]),
        .capture_wr_data          (wr_data_0),
        .capture_rd_valid         (rd_valid[0]),
        .capture_rd_data          (rd_data_0),
        .capture_rd_corrected     (rd_corrected[0]),
        .capture_rd_uncorrectable (rd_uncorrectable[0]),
        .readout_cmd_valid        (cmd_valid[1]),
        .readout_cmd_ready        (cmd_ready[1]),
        .readout_cmd_write        (cmd_write[1]),
        .readout_cmd_addr         (cmd_addr_1),
        .readout_cmd_words        (cmd_words_1),
        .readout_wr_valid         (wr_valid[1]),
        .readout_wr_ready         (wr_ready[1]),
        .readout_wr_data          (wr_data_1),
        .readout_rd_valid         (rd_valid[1]),
        .readout_rd_data          (rd_data_1),
        .readout_rd_corrected     (rd_corrected[1]),
        .readout_rd_uncorrectable (rd_uncorrectable[1]),
        .sdram_clk                (sdram_clk),
        .sdram_cke                (sdram_cke),
        .sdram_cs_n               (sdram_cs_n),
        .sdram_ras_n              (sdram_ras_n),
        .sdram_cas_n              (sdram_cas_n),
        .sdram_we_n               (sdram_we_n),
        .sdram_dqm                (sdram_dqm),
        .sdram_ba                 (sdram_ba),
        .sdram_a                  (sdram_a),
        .sdram_dq                 (sdram_dq)
    );

    assign fpga_drives        = dut.pins.dq_enable[0];
    assign probe_clear_errors = dut.core.registers.clear_errors;
    assign probe_corrected    = dut.core.registers.corrected_event;
    assign probe_occupied     = dut.core.controller.occupied;
    assign probe_cmd_valid    = dut.core.controller.cmd_valid;
    assign probe_cmd_ready    = dut.core.controller.cmd_ready;

endmodule
