// Engine state row

module engine_row
  import engine_pkg::*;
#(
  parameter bit LEG_ROW = 1'b0
)
(
  input  logic               clk,

  input  logic        [17:0] operand [2],
  input  logic        [9:0]  read_addr,
  input  logic        [1:0]  write_en,
  input  logic        [9:0]  write_addr,
  input  logic        [17:0] write_data,

  input  logic               acc_clear,
  input  logic               shift_load_early,
  input  logic               shift_clear_early,
  input  logic               add_load_early,
  input  logic               add_zero_early,
  input  logic               delta_early,
  input  logic               prev_load_early,
  input  logic               block_up,
  input  logic               block_down,
  // Used only by the leg rows
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               leg_used,
  input  logic               terminal_load_early,
  input  logic               terminal_clear_early,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic signed [39:0] acc,
  output logic        [4:0]  shift,
  input  logic        [33:0] delta,
  input  logic               delta_round,
  input  logic               delta_big,
  input  logic               delta_sign,

  output logic        [31:0] terminal_value,
  output logic        [31:0] state,
  output logic        [31:0] previous
);

  logic [17:0]        coef [2];
  logic signed [35:0] product [2];
  logic               terminal;
  logic [31:0]        addend;

  // Multiply both lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    engine_ram ram (
      .clk       (clk),
      .read_addr (read_addr),
      .read_data (coef[lane]),
      .write_en  (write_en[lane]),
      .write_addr(write_addr),
      .write_data(write_data)
    );

    engine_mult mult (
      .clk(clk),
      .a  (coef[lane]),
      .b  (operand[lane]),
      .p  (product[lane])
    );
  end

  logic signed [39:0] lane_sum;
  logic clear;
  logic shift_load, shift_clear, add_load, add_zero, delta_en, prev_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic terminal_load, terminal_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the controls, decoded a cycle ahead, so that every row drives its own enables
  always_ff @(posedge clk) begin
    shift_load     <= shift_load_early;
    shift_clear    <= shift_clear_early;
    add_load       <= add_load_early;
    add_zero       <= add_zero_early;
    delta_en       <= delta_early;
    prev_load      <= prev_load_early;
    terminal_load  <= terminal_load_early;
    terminal_clear <= terminal_clear_early;
  end

  // Add the lanes on a chain of their own, then accumulate
  engine_adder #(.WIDTH(40)) lanes (
    .a(40'(product[0])),
    .b(40'(product[1])),
    .y(lane_sum)
  );

  // Clear a cycle after the request, from a flop of this row to keep the reset fan-out local
  always_ff @(posedge clk) begin
    clear <= acc_clear;
    if (clear)
      acc <= '0;
    else
      acc <= acc + lane_sum;
  end

  // Latch the row shift and terminal flag from word 14
  always_ff @(posedge clk) begin
    if (shift_clear) begin
      shift    <= '0;
      terminal <= 1'b0;
    end else if (shift_load) begin
      shift    <= coef[0][4:0];
      terminal <= coef[0][5];
    end
  end

  // Prepare the state addend, zero for a terminal row and through a restart, whose
  // initial values arrive as the delta
  always_ff @(posedge clk) begin
    if (add_zero || (add_load && terminal))
      addend <= '0;
    else if (add_load)
      addend <= state;
  end

  // Add the rounded delta and saturate into the state, stopping a blocked diode current at zero
  logic [34:0] sum;
  logic [31:0] saturated;
  logic        blocked;

  assign sum       = 35'(signed'(addend)) + 35'(signed'(delta)) + 35'(delta_round);
  assign saturated = saturate_state(sum, delta_big, delta_sign);
  assign blocked   = (block_up && !saturated[31]) || (block_down && saturated[31]);

  always_ff @(posedge clk) begin
    if (delta_en) begin
      state    <= (terminal || blocked) ? 32'd0 : saturated;
      previous <= state;
    end else if (prev_load) begin
      previous <= state;
    end
  end

  // Keep the terminal voltage of a used leg row, it holds while the row conducts
  if (LEG_ROW) begin : g_terminal
    always_ff @(posedge clk) begin
      if (terminal_clear)
        terminal_value <= '0;
      else if (terminal_load || (delta_en && terminal && leg_used))
        terminal_value <= saturated;
    end
  end else begin : g_no_terminal
    assign terminal_value = '0;
  end

endmodule

// Two-operand carry-chain adder, kept in this file so the source list stays as it is

/* verilator lint_off DECLFILENAME */
module engine_adder #(
  parameter int WIDTH = 40
)
(
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] y
);

`ifdef ENGINE_CARRY_CELLS
  localparam int SLICES = (WIDTH + 1) / 2;

  logic [2*SLICES-1:0] a_wide, b_wide;

  // The last carry and a spare sum bit of an odd width are left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*SLICES-1:0] sum;
  logic [SLICES:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_wide   = (2 * SLICES)'(a);
  assign b_wide   = (2 * SLICES)'(b);
  assign carry[0] = 1'b0;

  // Build the chain by hand, synthesis would merge a plain add into the accumulator's
  // three-operand sum and spend a LUT compressor on every bit. The flow must read CCU2C
  // as a black box (read_slang --blackboxed-module CCU2C) and define ENGINE_CARRY_CELLS,
  // otherwise the cell is elaborated from its simulation model and merged all the same.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    CCU2C #(
      .INIT0(16'b1001011010101010),
      .INIT1(16'b1001011010101010),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) chain (
      .CIN (carry[slice]),
      .A0  (a_wide[2 * slice]),     .B0(b_wide[2 * slice]),     .C0(1'b0), .D0(1'b1),
      .A1  (a_wide[2 * slice + 1]), .B1(b_wide[2 * slice + 1]), .C1(1'b0), .D1(1'b1),
      .S0  (sum[2 * slice]),
      .S1  (sum[2 * slice + 1]),
      .COUT(carry[slice + 1])
    );
  end

  assign y = sum[WIDTH-1:0];
`else
  assign y = a + b;
`endif

endmodule
/* verilator lint_on DECLFILENAME */
