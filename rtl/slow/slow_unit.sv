// Slow network and external channels

module slow_unit (
    input  logic                  solve_clk,
    input  logic                  solve_rst,
    input  logic [4:0]            substep_phase,

    // Plant sequencer
    input  logic                  next_valid,
    input  logic [31:0]           next_index,
    input  logic [5:0]            next_offset,
    input  logic                  next_restart,
    input  logic                  bank_next,
    input  logic                  swap_pending,
    input  logic [31:0]           swap_commit_index,
    input  logic                  engine_restart,
    output logic                  slow_ready,

    // Engine state export
    input  logic [3:0]            export_valid,
    input  logic [3:0][1:0]       export_beat,
    input  logic [3:0][3:0][31:0] export_word,
    input  logic [3:0]            export_last,

    // Source registers 0x00010 + p
    input  logic                  source_write,
    input  logic [3:0]            source_channel,
    input  logic [31:0]           source_data,
    output logic [15:0][31:0]     source_value,

    // Register bus slave for 0x30000 to 0x3FFFF
    input  logic                  bus_req,
    input  logic                  bus_we,
    input  logic [19:0]           bus_addr,
    input  logic [31:0]           bus_wdata,
    input  logic                  bus_hold,
    output logic                  bus_ack,
    output logic [31:0]           bus_rdata,
    output logic                  bus_refused,

    // External channels
    output logic [15:0][31:0]     ext_value,
    output logic [15:0][17:0]     ext_operand,
    output logic [15:0][17:0]     ext_operand_next,
    output logic                  ext_next_ready,

    // Node export stream
    output logic                  node_valid,
    output logic [5:0]            node_index,
    output logic [31:0]           node_value,
    output logic [31:0]           node_step,

    output logic                  slow_late
);

    logic [3:0]  port_channel;
    logic [15:0] port_enable, port_ready;
    logic [31:0] port_value;
    logic        e_valid, e_first, e_parity;
    logic [3:0]  e_channel;
    logic [31:0] e_value;
    logic        overrun, handover_late;

    slow_solver solver (
        .clk               (solve_clk),
        .rst               (solve_rst),
        .substep_phase     (substep_phase),
        .next_valid        (next_valid),
        .next_index        (next_index),
        .next_offset       (next_offset),
        .next_restart      (next_restart),
        .bank_next         (bank_next),
        .swap_pending      (swap_pending),
        .swap_commit_index (swap_commit_index),
        .engine_restart    (engine_restart),
        .ready             (slow_ready),
        .export_valid      (export_valid),
        .export_beat       (export_beat),
        .export_word       (export_word),
        .export_last       (export_last),
        .e_valid           (e_valid),
        .e_channel         (e_channel),
        .e_value           (e_value),
        .e_first           (e_first),
        .e_parity          (e_parity),
        .port_channel      (port_channel),
        .port_enable       (port_enable),
        .port_ready        (port_ready),
        .port_value        (port_value),
        .bus_req           (bus_req),
        .bus_we            (bus_we),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_hold          (bus_hold),
        .bus_ack           (bus_ack),
        .bus_rdata         (bus_rdata),
        .bus_refused       (bus_refused),
        .node_valid        (node_valid),
        .node_index        (node_index),
        .node_value        (node_value),
        .node_step         (node_step),
        .overrun           (overrun)
    );

    channel_extrapolator extrapolator (
        .solve_clk        (solve_clk),
        .solve_rst        (solve_rst),
        .substep_phase    (substep_phase),
        .next_valid       (next_valid),
        .next_offset      (next_offset),
        .next_restart     (next_restart),
        .source_write     (source_write),
        .source_channel   (source_channel),
        .source_data      (source_data),
        .source_value     (source_value),
        .solver_ready     (slow_ready),
        .port_channel     (port_channel),
        .port_enable      (port_enable),
        .port_ready       (port_ready),
        .port_value       (port_value),
        .ext_value        (ext_value),
        .ext_operand      (ext_operand),
        .ext_operand_next (ext_operand_next),
        .ext_next_ready   (ext_next_ready),
        .e_valid          (e_valid),
        .e_channel        (e_channel),
        .e_value          (e_value),
        .e_first          (e_first),
        .e_parity         (e_parity),
        .handover_late    (handover_late)
    );

    assign slow_late = overrun || handover_late;

endmodule
