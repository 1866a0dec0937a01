// Analog output link

module link_top #(
  parameter int EXT_LAG = 1
) (
  input  logic               solve_clk,
  input  logic               solve_rst,
  input  logic               mem_clk,
  input  logic               mem_rst,
  input  logic               bus_req,
  input  logic               bus_we,
  input  logic [19:0]        bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               bus_ack,
  output logic [31:0]        bus_rdata,
  input  logic [3:0]            export_valid,
  input  logic [3:0][1:0]       export_beat,
  input  logic [3:0][3:0][31:0] export_word,
  input  logic [3:0]            export_last,
  input  logic [3:0][6:0][5:0]  leg_duty,
  input  logic                  node_valid,
  input  logic                  node_release,
  input  logic [5:0]            node_index,
  input  logic [31:0]           node_value,
  input  logic                  substep_tick,
  input  logic [15:0][31:0]     ext_value,
  input  logic [51:0]           gate_level,
  input  logic               safe_request,
  output logic [7:0]         data_d0,
  output logic [7:0]         data_d1,
  output logic               frame_d0,
  output logic               frame_d1,
  output logic               clock_d0,
  output logic               clock_d1,
  output logic               safe_active
);

  // Decode register addresses
  logic scaler_hit, safe_hit, unused_hit;

  assign scaler_hit = bus_req && bus_addr[19:7] == 13'h0002 && bus_addr[1:0] != 2'd3;
  assign unused_hit = bus_req && bus_addr[19:7] == 13'h0002 && bus_addr[1:0] == 2'd3;
  assign safe_hit   = bus_req && bus_addr[19:5] == 15'h0010;

  logic        cfg_rvalid, value_rvalid;
  logic [17:0] cfg_rdata;
  logic [15:0] value_rdata;
  logic        quick_ack;

  // Take safe-value writes into the solve_clk copy even while mem_clk is in reset.
  // The copy loop waits for the release and then delivers every entry, so a
  // write is never held, and a lost PLL B cannot stall the register bus.
  logic safe_write;

  assign safe_write = !solve_rst && safe_hit && bus_we;

  // Writes and the unused word complete in one cycle, reads when their unit answers
  always_ff @(posedge solve_clk) begin
    if (solve_rst) begin
      quick_ack <= 1'b0;
    end else begin
      quick_ack <= unused_hit || (scaler_hit && bus_we) || safe_write;
    end
  end

  assign bus_ack   = !solve_rst && (quick_ack || cfg_rvalid || value_rvalid);
  // Both answers are 0 unless valid, so they are merged with an OR
  assign bus_rdata = solve_rst ? 32'h0 : 32'(cfg_rdata) | 32'(value_rdata);

  // Scaler
  logic        result_valid, set_done;
  logic [3:0]  result_index;
  logic [15:0] result_word [2];

  link_scaler #(.EXT_LAG(EXT_LAG)) scaler (
    .clk          (solve_clk),
    .rst          (solve_rst),
    .export_valid (export_valid),
    .export_beat  (export_beat),
    .export_word  (export_word),
    .export_last  (export_last),
    .leg_duty     (leg_duty),
    .node_valid   (node_valid),
    .node_release (node_release),
    .node_index   (node_index),
    .node_value   (node_value),
    .substep_tick (substep_tick),
    .ext_value    (ext_value),
    .gate_level   (gate_level),
    .cfg_write    (scaler_hit && bus_we && !solve_rst),
    .cfg_read     (scaler_hit && !bus_we && !solve_rst),
    .cfg_channel  (bus_addr[6:2]),
    .cfg_field    (bus_addr[1:0]),
    .cfg_wdata    (bus_wdata[17:0]),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_word  (result_word),
    .set_done     (set_done)
  );

  // Keep channel 0 of the newest set for the top-level latency trace. Nothing in the
  // image reads it, so synthesis removes it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] set_word [1];
  /* verilator lint_on UNUSEDSIGNAL */

  initial set_word[0] = '0;

  always_ff @(posedge solve_clk)
    if (result_valid && result_index == 4'd0) set_word[0] <= result_word[0];

  // Crossings into mem_clk
  logic [1:0]  word_select;
  logic [15:0] pair_word [8];
  logic        table_write;
  logic [4:0]  table_index;
  logic [15:0] table_value;

  link_set_cdc set_cdc (
    .solve_clk    (solve_clk),
    .solve_rst    (solve_rst),
    .set_write    (result_valid),
    .set_index    (result_index),
    .set_value    (result_word),
    .set_done     (set_done),
    .mem_clk      (mem_clk),
    .mem_rst      (mem_rst),
    .word_select  (word_select),
    .pair_word    (pair_word)
  );

  link_safe_cdc safe_cdc (
    .solve_clk    (solve_clk),
    .solve_rst    (solve_rst),
    .value_write  (safe_write),
    .value_read   (safe_hit && !bus_we && !solve_rst),
    .value_index  (bus_addr[4:0]),
    .value_wdata  (bus_wdata[15:0]),
    .value_rvalid (value_rvalid),
    .value_rdata  (value_rdata),
    .mem_clk      (mem_clk),
    .mem_rst      (mem_rst),
    .table_write  (table_write),
    .table_index  (table_index),
    .table_value  (table_value)
  );

  // Frames and output registers
  link_tx tx (
    .clk          (mem_clk),
    .rst          (mem_rst),
    .word_select  (word_select),
    .pair_word    (pair_word),
    .table_write  (table_write),
    .table_index  (table_index),
    .table_value  (table_value),
    .safe_request (safe_request),
    .data_d0, .data_d1, .frame_d0, .frame_d1, .clock_d0, .clock_d1, .safe_active
  );

endmodule
