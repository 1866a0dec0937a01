// Scope and SDRAM full-depth harness

module tb_fulldepth (
    input  logic                  solve_clk,
    input  logic                  solve_rst,
    input  logic                  mem_clk,
    input  logic                  mem_rst,

    input  logic [4:0]            substep_phase,
    input  logic                  step_valid,
    input  logic [31:0]           step_index,
    input  logic                  step_restart,
    input  logic [5:0]            slow_offset,
    input  logic [3:0]            export_valid,
    input  logic [3:0][1:0]       export_beat,
    input  logic [3:0][3:0][31:0] export_word,

    input  logic                  bus_we,
    input  logic [19:0]           bus_addr,
    input  logic [31:0]           bus_wdata,
    input  logic                  scope_req,
    output logic                  scope_ack,
    output logic [31:0]           scope_rdata,
    input  logic                  sdram_req,
    output logic                  sdram_ack,
    output logic [31:0]           sdram_rdata,

    output logic                  capture_cmd_valid,
    output logic                  capture_cmd_ready,
    output logic [24:0]           capture_cmd_addr,
    output logic                  capture_wr_valid,
    output logic                  capture_wr_ready,

    input  logic                  readout_cmd_valid,
    output logic                  readout_cmd_ready,
    input  logic [24:0]           readout_cmd_addr,
    input  logic [10:0]           readout_cmd_words,
    output logic                  readout_rd_valid,
    output logic [31:0]           readout_rd_data,
    output logic                  readout_rd_corrected,
    output logic                  readout_rd_uncorrectable,

    output logic                  sdram_cke,
    output logic                  sdram_cs_n,
    output logic                  sdram_ras_n,
    output logic                  sdram_cas_n,
    output logic                  sdram_we_n,
    output logic                  sdram_dqm,
    output logic [1:0]            sdram_ba,
    output logic [12:0]           sdram_a,
    input  logic [39:0]           model_dq,
    input  logic                  model_drives,
    output logic [39:0]           dq_pins,
    output logic                  fpga_drives
);

    logic        cmd_write;
    logic [10:0] cmd_words;
    logic [31:0] wr_data;
    logic        sdram_clk;
    wire  [39:0] sdram_dq;

    // Scope with quiet gate, node and fault inputs
    scope #(.ADDR_BITS(25)) capture (
        .solve_clk, .solve_rst, .substep_phase, .step_valid, .step_index, .step_restart, .slow_offset,
        .export_valid, .export_beat, .export_word,
        .export_duty  ('0),
        .node_valid   (1'b0),
        .node_index   ('0),
        .node_value   ('0),
        .node_step    ('0),
        .ext_value    ('0),
        .gate_record  ('0),
        .fault_status ('0),
        .bus_req      (scope_req),
        .bus_we, .bus_addr, .bus_wdata,
        .bus_ack      (scope_ack),
        .bus_rdata    (scope_rdata),
        .mem_clk, .mem_rst,
        .cmd_valid    (capture_cmd_valid),
        .cmd_ready    (capture_cmd_ready),
        .cmd_write,
        .cmd_addr     (capture_cmd_addr),
        .cmd_words,
        .wr_valid     (capture_wr_valid),
        .wr_ready     (capture_wr_ready),
        .wr_data,
        .check_valid  (1'b0),
        .check_record ('0),
        .check_offset ('0),
        .check_words  ('0),
        .check_done   (),
        .check_ok     (),
        .check_address()
    );

    sdram_subsystem sdram (
        .mem_clk, .mem_rst, .solve_clk, .solve_rst,
        .reg_req                  (sdram_req),
        .reg_we                   (bus_we),
        .reg_addr                 (bus_addr),
        .reg_wdata                (bus_wdata),
        .reg_ack                  (sdram_ack),
        .reg_rdata                (sdram_rdata),
        .capture_cmd_valid, .capture_cmd_ready,
        .capture_cmd_write        (cmd_write),
        .capture_cmd_addr,
        .capture_cmd_words        (cmd_words),
        .capture_wr_valid, .capture_wr_ready,
        .capture_wr_data          (wr_data),
        .capture_rd_valid         (),
        .capture_rd_data          (),
        .capture_rd_corrected     (),
        .capture_rd_uncorrectable (),
        .readout_cmd_valid, .readout_cmd_ready,
        .readout_cmd_write        (1'b0),
        .readout_cmd_addr, .readout_cmd_words,
        .readout_wr_valid         (1'b0),
        .readout_wr_ready         (),
        .readout_wr_data          ('0),
        .readout_rd_valid, .readout_rd_data, .readout_rd_corrected, .readout_rd_uncorrectable,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm,
        .sdram_ba, .sdram_a, .sdram_dq
    );

    // Data bus as the devices see it
    assign sdram_dq    = model_drives ? model_dq : 40'bz;
    assign dq_pins     = sdram_dq;
    assign fpga_drives = sdram.pins.dq_enable[0];

endmodule
