// Slow unit testbench harness

module tb_slow_harness (
    input  logic                  solve_clk,
    input  logic                  solve_rst,

    input  logic                  run,
    input  logic                  restart_cmd,
    input  logic                  swap_cmd,

    input  logic [3:0]            export_valid,
    input  logic [3:0][1:0]       export_beat,
    input  logic [3:0][3:0][31:0] export_word,
    input  logic [3:0]            export_last,

    input  logic                  source_write,
    input  logic [3:0]            source_channel,
    input  logic [31:0]           source_data,

    input  logic                  bus_req,
    input  logic                  bus_we,
    input  logic [19:0]           bus_addr,
    input  logic [31:0]           bus_wdata,
    output logic                  bus_ack,
    output logic                  bus_refused,

    output logic [4:0]            substep_phase,
    output logic                  step_valid,
    output logic [31:0]           step_index,
    output logic                  next_valid,
    output logic [31:0]           next_index,
    output logic [5:0]            next_offset,
    output logic                  next_restart,
    output logic                  engine_restart,
    output logic [3:0]            engine_start,
    output logic                  bank_write_hold,
    output logic                  swap_pending,
    output logic [31:0]           swap_commit_index,
    output logic                  slow_ready,
    output logic                  slow_late,

    output logic [15:0][31:0]     ext_value,
    output logic [15:0][17:0]     ext_operand,
    output logic [15:0][17:0]     ext_operand_next,
    output logic                  ext_next_ready,
    output logic [15:0][31:0]     source_value,

    output logic                  node_valid,
    output logic [5:0]            node_index,
    output logic [31:0]           node_value,
    output logic [31:0]           node_step
);

    logic        substep_tick, substep_last, beacon;
    logic [3:0]  engine_tick;
    logic [5:0]  slow_offset;
    logic        step_restart, bank, bank_next, swap_at_tick, running;
    logic [31:0] last_swap_index;
    logic [31:0] bus_rdata;

    substep_timer timer (
        .solve_clk     (solve_clk),
        .solve_rst     (solve_rst),
        .substep_phase (substep_phase),
        .substep_tick  (substep_tick),
        .engine_tick   (engine_tick),
        .substep_last  (substep_last),
        .beacon        (beacon)
    );

    // Plan steps only when the slow unit has loaded its initial state, as the engines do
    plant_sequencer sequencer (
        .solve_clk         (solve_clk),
        .solve_rst         (solve_rst),
        .substep_last      (substep_last),
        .run               (run && slow_ready),
        .restart_cmd       (restart_cmd),
        .swap_cmd          (swap_cmd),
        .halt              (1'b0),
        .step_valid        (step_valid),
        .step_index        (step_index),
        .slow_offset       (slow_offset),
        .step_restart      (step_restart),
        .bank              (bank),
        .next_valid        (next_valid),
        .next_index        (next_index),
        .next_offset       (next_offset),
        .next_restart      (next_restart),
        .bank_next         (bank_next),
        .swap_at_tick      (swap_at_tick),
        .swap_pending      (swap_pending),
        .swap_commit_index (swap_commit_index),
        .last_swap_index   (last_swap_index),
        .bank_write_hold   (bank_write_hold),
        .running           (running),
        .engine_restart    (engine_restart),
        .engine_start      (engine_start)
    );

    slow_unit unit (
        .solve_clk         (solve_clk),
        .solve_rst         (solve_rst),
        .substep_phase     (substep_phase),
        .next_valid        (next_valid),
        .next_index        (next_index),
        .next_offset       (next_offset),
        .next_restart      (next_restart),
        .bank_next         (bank_next),
        .swap_pending      (swap_pending),
        .swap_commit_index (swap_commit_index),
        .engine_restart    (engine_restart),
        .slow_ready        (slow_ready),
        .export_valid      (export_valid),
        .export_beat       (export_beat),
        .export_word       (export_word),
        .export_last       (export_last),
        .source_write      (source_write),
        .source_channel    (source_channel),
        .source_data       (source_data),
        .source_value      (source_value),
        .bus_req           (bus_req),
        .bus_we            (bus_we),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_hold          (bank_write_hold),
        .bus_ack           (bus_ack),
        .bus_rdata         (bus_rdata),
        .bus_refused       (bus_refused),
        .ext_value         (ext_value),
        .ext_operand       (ext_operand),
        .ext_operand_next  (ext_operand_next),
        .ext_next_ready    (ext_next_ready),
        .node_valid        (node_valid),
        .node_index        (node_index),
        .node_value        (node_value),
        .node_step         (node_step),
        .slow_late         (slow_late)
    );

    // Signals only the waveform needs
    logic unused;
    assign unused = ^{substep_tick, engine_tick, beacon, slow_offset, step_restart, bank, swap_at_tick,
                      running, last_swap_index, bus_rdata};

endmodule
