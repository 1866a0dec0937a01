// Engine arithmetic helpers

package engine_pkg;

  localparam int STEP_CYCLES = 18;
  localparam int TICK_PHASE  = 8;
  localparam int SAMPLES     = 60;
  localparam int LEGS        = 7;

  localparam logic [31:0] STATE_MAX = 32'h7fff_ffff;
  localparam logic [31:0] STATE_MIN = 32'h8000_0000;

  // Saturate the row sum to 32 bits; big marks a shifted sum beyond 34 bits
  function automatic logic [31:0] saturate_state(input logic [34:0] sum, input logic big,
                                                 input logic sign);
    if (big)
      return sign ? STATE_MIN : STATE_MAX;
    else if (sum[34:31] == 4'b0000 || sum[34:31] == 4'b1111)
      return sum[31:0];
    else
      return sum[34] ? STATE_MIN : STATE_MAX;
  endfunction

  // Shift right by 20 and clamp to an 18-bit operand
  function automatic logic [17:0] operand_of(input logic signed [41:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(value >>> 20);
    if (shifted > 22'sd131071)
      return 18'h1ffff;
    else if (shifted < -22'sd131072)
      return 18'h20000;
    else
      return shifted[17:0];
  endfunction

  // Two gated partial products of a small unsigned factor
  function automatic logic signed [35:0] pair_product(input logic [1:0] factor,
                                                     input logic signed [31:0] value);
    logic signed [35:0] wide;
    wide = 36'(value);
    return (factor[0] ? wide : 36'sd0) + (factor[1] ? (wide <<< 1) : 36'sd0);
  endfunction

  // Move an edge at sample 0, which is already in the level, and a missing edge to 60
  function automatic logic [11:0] pin_edges(input logic [5:0] e1, input logic [5:0] e2);
    logic [5:0] first, second;
    first  = (e1 == 6'd0 || e1 >= 6'(SAMPLES)) ? 6'(SAMPLES) : e1;
    second = (e2 == 6'd0 || e2 >= 6'(SAMPLES)) ? 6'(SAMPLES) : e2;
    return {first, second};
  endfunction

  // Count samples with the gate on, the level toggling at both edges in either order
  function automatic logic [6:0] on_count(input logic level, input logic [11:0] edges);
    logic [6:0] span;
    span = (edges[11:6] < edges[5:0]) ? 7'(edges[5:0] - edges[11:6])
                                      : 7'(edges[11:6] - edges[5:0]);
    return level ? 7'(7'd60 - span) : span;
  endfunction

  // Find the first sample with the gate on, 60 when a pulse has no width
  function automatic logic [5:0] first_on(input logic level, input logic [11:0] edges);
    if (level || edges[11:6] == edges[5:0])
      return level ? 6'd0 : 6'(SAMPLES);
    else
      return (edges[11:6] < edges[5:0]) ? edges[11:6] : edges[5:0];
  endfunction

endpackage
