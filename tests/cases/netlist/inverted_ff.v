// Flip-flop clock enable inverted, which the installed model takes
module inverted_ff (input clk, input enable, input d, output q);
  TRELLIS_FF #(
    .CEMUX("INV"),
    .CLKMUX("CLK"),
    .GSR("DISABLED"),
    .LSRMUX("LSR"),
    .REGSET("RESET"),
    .SRMODE("LSR_OVER_CE")
  ) \q_reg  (
    .CE(enable),
    .CLK(clk),
    .DI(d),
    .LSR(1'h0),
    .Q(q)
  );
endmodule
