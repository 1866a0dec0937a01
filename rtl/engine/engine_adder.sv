// Two-operand carry-chain adder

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
