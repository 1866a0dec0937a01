// Multiplier clock enable inverted, which the block models leave out
module inverted_block_pin (input clk, input enable, input [17:0] a, input [17:0] b, output [35:0] p);
  TRELLIS_FF #(
    .CEMUX("CE"),
    .CLKMUX("CLK"),
    .GSR("DISABLED"),
    .LSRMUX("LSR"),
    .REGSET("RESET"),
    .SRMODE("LSR_OVER_CE")
  ) \hold_reg  (
    .CE(enable),
    .CLK(clk),
    .DI(a[0]),
    .LSR(1'h0),
    .Q()
  );
  MULT18X18D #(
    .CLK0_DIV("ENABLED"),
    .CE0MUX("INV"),
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0")
  ) \product_mult  (
    .A0(a[0]),
    .B0(b[0]),
    .CE0(enable),
    .CLK0(clk),
    .P0(p[0])
  );
endmodule
