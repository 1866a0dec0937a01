// Scope capture and trigger

module scope #(
    parameter int ADDR_BITS = 25
) (
    input  logic                  solve_clk,
    input  logic                  solve_rst,
    input  logic [4:0]            substep_phase,
    input  logic                  step_valid,
    input  logic [31:0]           step_index,
    input  logic                  step_restart,
    input  logic [5:0]            slow_offset,

    input  logic [3:0]            export_valid,
    input  logic [3:0][1:0]       export_beat,
    input  logic [3:0][3:0][31:0] export_word,
    input  logic [3:0][6:0][5:0]  export_duty,

    input  logic                  node_valid,
    input  logic [5:0]            node_index,
    input  logic [31:0]           node_value,
    input  logic [31:0]           node_step,

    input  logic [15:0][31:0]     ext_value,
    input  logic [51:0][13:0]     gate_record,
    input  logic [17:0]           fault_status,

    input  logic                  bus_req,
    input  logic                  bus_we,
    input  logic [19:0]           bus_addr,
    input  logic [31:0]           bus_wdata,
    output logic                  bus_ack,
    output logic [31:0]           bus_rdata,

    input  logic                  mem_clk,
    input  logic                  mem_rst,

    output logic                  cmd_valid,
    input  logic                  cmd_ready,
    output logic                  cmd_write,
    output logic [24:0]           cmd_addr,
    output logic [10:0]           cmd_words,
    output logic                  wr_valid,
    input  logic                  wr_ready,
    output logic [31:0]           wr_data,

    input  logic                  check_valid,
    input  logic [15:0]           check_record,
    input  logic [24:0]           check_offset,
    input  logic [10:0]           check_words,
    output logic                  check_done,
    output logic                  check_ok,
    output logic [24:0]           check_address
);

    // Carry each domain's reset into the other, because the FIFO and the record table span both
    logic mem_lost;
    logic solve_lost;

    cdc_sync mem_reset_sync   (.clk(solve_clk), .rst(1'b0), .async_in(mem_rst),   .sync_out(mem_lost));
    cdc_sync solve_reset_sync (.clk(mem_clk),   .rst(1'b0), .async_in(solve_rst), .sync_out(solve_lost));

    // Probe selection
    logic [4:0]      probe_number;
    logic            probe_read;
    logic [7:0]      probe_source;
    logic [4:0]      probe_shift;
    logic [5:0]      trigger_pin;
    logic [17:0]     fault_mask;
    logic            set_gate_level, set_gate_rise, set_gate_fall, set_fault;
    logic [31:0]     set_step;
    logic            word_valid, node_late;
    logic [3:0]      word_index;
    logic [31:0]     word_data;

    scope_select select (
        .clk(solve_clk), .rst(solve_rst), .substep_phase,
        .step_valid, .step_index, .step_restart, .slow_offset,
        .export_valid, .export_beat, .export_word, .export_duty,
        .node_valid, .node_index, .node_value, .node_step,
        .ext_value, .gate_record, .fault_status,
        .probe_number, .probe_read, .probe_source, .probe_shift, .trigger_pin, .fault_mask,
        .set_step, .set_gate_level, .set_gate_rise, .set_gate_fall, .set_fault,
        .word_valid, .word_index, .word_data, .node_late
    );

    // Registers, trigger and record control
    logic        fifo_write;
    logic [35:0] fifo_data;
    logic [11:0] fifo_used, fifo_pointer;
    logic        end_valid, end_sent, release_valid, release_sent;
    logic [27:0] end_data;
    logic [15:0] release_data;
    logic [91:0] mirror_solve;

    scope_control control (
        .clk(solve_clk), .rst(solve_rst), .mem_lost,
        .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
        .probe_number, .probe_read, .probe_source, .probe_shift, .trigger_pin, .fault_mask,
        .set_step, .set_gate_level, .set_gate_rise, .set_gate_fall, .set_fault,
        .word_valid, .word_index, .word_data, .node_late,
        .fifo_write, .fifo_data, .fifo_used, .fifo_pointer,
        .end_valid, .end_data, .end_sent, .release_valid, .release_data, .release_sent,
        .mirror(mirror_solve)
    );

    // Sample words into mem_clk
    logic        fifo_valid, fifo_take;
    logic [35:0] fifo_out;
    logic [11:0] fifo_available;

    scope_fifo fifo (
        .write_clk(solve_clk), .write_rst(solve_rst || mem_lost),
        .write(fifo_write), .write_data(fifo_data), .write_used(fifo_used), .write_pointer(fifo_pointer),
        .read_clk(mem_clk), .read_rst(mem_rst || solve_lost),
        .read_valid(fifo_valid), .read_data(fifo_out), .read_take(fifo_take), .read_available(fifo_available)
    );

    // Record end and release into mem_clk, the record table back into solve_clk
    logic        end_new, release_new;
    logic [27:0] end_mem;
    logic [15:0] release_mem;
    logic [91:0] mirror_mem;
    logic        unused_end_ready, unused_release_ready, unused_mirror_sent, unused_mirror_ready, unused_mirror_new;

    cdc_mailbox #(.WIDTH(28)) end_mailbox (
        .src_clk(solve_clk), .src_rst(solve_rst), .src_valid(end_valid), .src_data(end_data), .src_sent(end_sent),
        .dst_clk(mem_clk), .dst_rst(mem_rst), .dst_take(1'b1),
        .dst_ready(unused_end_ready), .dst_new(end_new), .dst_data(end_mem)
    );

    cdc_mailbox #(.WIDTH(16)) release_mailbox (
        .src_clk(solve_clk), .src_rst(solve_rst), .src_valid(release_valid), .src_data(release_data),
        .src_sent(release_sent),
        .dst_clk(mem_clk), .dst_rst(mem_rst), .dst_take(1'b1),
        .dst_ready(unused_release_ready), .dst_new(release_new), .dst_data(release_mem)
    );

    cdc_mailbox #(.WIDTH(92)) mirror_mailbox (
        .src_clk(mem_clk), .src_rst(mem_rst), .src_valid(1'b1), .src_data(mirror_mem), .src_sent(unused_mirror_sent),
        .dst_clk(solve_clk), .dst_rst(solve_rst), .dst_take(1'b1),
        .dst_ready(unused_mirror_ready), .dst_new(unused_mirror_new), .dst_data(mirror_solve)
    );

    // Capture writer on arbiter port 0
    capture_writer #(.ADDR_BITS(ADDR_BITS)) writer (
        .clk(mem_clk), .rst(mem_rst), .solve_lost,
        .fifo_valid, .fifo_data(fifo_out), .fifo_take, .fifo_available,
        .end_new, .end_data(end_mem), .release_new, .release_data(release_mem),
        .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_words, .wr_valid, .wr_ready, .wr_data,
        .check_valid, .check_record, .check_offset, .check_words, .check_done, .check_ok, .check_address,
        .mirror(mirror_mem)
    );

endmodule
