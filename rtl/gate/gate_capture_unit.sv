// Gate capture with solve-side mailbox

module gate_capture_unit #(
    parameter int PINS = 52
) (
    input  logic                  gate_clk,
    input  logic                  gate_rst,
    input  logic                  solve_clk,
    input  logic                  solve_rst,

    input  logic [PINS-1:0]       gate_q0,
    input  logic [PINS-1:0]       gate_q1,

    input  logic [3:0]            deglitch,
    input  logic                  beacon,
    input  logic                  substep_last,

    output logic [PINS-1:0][13:0] gate_record,
    output logic [PINS/2-1:0]     shoot_through,
    output logic                  gate_overflow,
    output logic [3:0]            shoot_engine,
    output logic                  record_fresh,
    output logic [4:0]            record_margin,

    output logic [4:0]            gate_phase,
    output logic                  gate_aligned
);

    localparam int PAIRS = PINS / 2;
    localparam int WIDTH = PINS * 14 + PAIRS;

    // Idle record: level 0, no edges
    function automatic logic [WIDTH-1:0] idle_record();
        logic [WIDTH-1:0] value;
        value = '0;
        for (int g = 0; g < PINS; g++) value[g*14 +: 14] = 14'h0F3C;
        return value;
    endfunction

    // Cross the deglitch length into gate_clk once a sub-step, at the tick, so that a new
    // length always reaches the same gate-side boundary
    logic [3:0] deglitch_crossed;
    logic [3:0] deglitch_gate;
    logic       deglitch_new;
    logic       unused_deglitch_sent;
    logic       unused_deglitch_ready;

    cdc_mailbox #(.WIDTH(4), .RESET_VALUE(4'd4)) deglitch_mailbox (
        .src_clk(solve_clk), .src_rst(solve_rst), .src_valid(substep_last), .src_data(deglitch),
        .src_sent(unused_deglitch_sent),
        .dst_clk(gate_clk), .dst_rst(gate_rst), .dst_take(1'b1),
        .dst_ready(unused_deglitch_ready), .dst_new(deglitch_new), .dst_data(deglitch_crossed)
    );

    always_ff @(posedge gate_clk) begin
        if (gate_rst)          deglitch_gate <= 4'd4;
        else if (deglitch_new) deglitch_gate <= deglitch_crossed;
    end

    // Capture
    logic                  record_valid;
    logic [PINS-1:0][13:0] record_pins;
    logic [PAIRS-1:0]      record_shoot;

    gate_capture #(.PINS(PINS)) capture (
        .gate_clk, .gate_rst, .gate_q0, .gate_q1,
        .deglitch(deglitch_gate), .beacon,
        .record_valid, .record_pins, .record_shoot,
        .gate_phase, .aligned(gate_aligned)
    );

    // Keep the newest closed record until the mailbox takes it
    logic record_pending;
    logic record_sent;

    always_ff @(posedge gate_clk) begin
        if (gate_rst) record_pending <= 1'b0;
        else          record_pending <= (record_pending || record_valid) && !record_sent;
    end

    // Hand the record to solve_clk at the last phase of the sub-step
    logic             mailbox_ready;
    logic             mailbox_new;
    logic [WIDTH-1:0] mailbox_data;

    // The record holds until the next close, so the slices may load it a cycle late
    cdc_mailbox #(.WIDTH(WIDTH), .RESET_VALUE(idle_record()), .SPREAD(1'b1)) record_mailbox (
        .src_clk(gate_clk), .src_rst(gate_rst),
        .src_valid(record_pending || record_valid),
        .src_data({record_shoot, record_pins}),
        .src_sent(record_sent),
        .dst_clk(solve_clk), .dst_rst(solve_rst), .dst_take(substep_last),
        .dst_ready(mailbox_ready), .dst_new(mailbox_new), .dst_data(mailbox_data)
    );

    assign gate_record   = mailbox_data[PINS*14-1:0];
    assign shoot_through = mailbox_data[PINS*14 +: PAIRS];

    // OR the overflow bits on the solve side, where the 52-input OR has time
    logic [PINS-1:0] overflow_bits;

    for (genvar g = 0; g < PINS; g++) begin : g_overflow
        assign overflow_bits[g] = gate_record[g][13];
    end

    assign gate_overflow = |overflow_bits;

    assign record_fresh  = mailbox_new;

    // Measure how many cycles the record waited before the read
    logic [4:0] ready_count;

    always_ff @(posedge solve_clk) begin
        if (solve_rst) begin
            ready_count   <= '0;
            record_margin <= '0;
        end else if (substep_last) begin
            ready_count   <= '0;
            record_margin <= mailbox_ready ? ready_count : 5'd0;
        end else if (mailbox_ready && ready_count != 5'd31) begin
            ready_count <= ready_count + 5'd1;
        end
    end

    // Summarize shoot-through per engine
    always_comb begin
        for (int e = 0; e < 4; e++) shoot_engine[e] = |shoot_through[6*e +: 6];
        shoot_engine[0] = shoot_engine[0] | shoot_through[24];
        shoot_engine[1] = shoot_engine[1] | shoot_through[25];
    end

endmodule
