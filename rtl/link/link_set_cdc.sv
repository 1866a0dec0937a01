// Sample set crossing

module link_set_cdc (
  input  logic        solve_clk,
  input  logic        solve_rst,
  input  logic        set_write,
  input  logic [3:0]  set_index,
  input  logic [15:0] set_value [2],
  input  logic        set_done,
  input  logic        mem_clk,
  input  logic        mem_rst,
  input  logic [1:0]  word_select,
  output logic [15:0] pair_word [8]
);

  // The toggles and buffer numbers have no reset, so a reset of either side never makes
  // a half-written set look complete.
  logic       request, acknowledge;
  logic       request_sync, acknowledge_sync;
  logic [1:0] sent, fill, write_buffer, live;
  logic       publish;

  initial begin
    request     = 1'b0;
    acknowledge = 1'b0;
    sent        = 2'd0;
    fill        = 2'd1;
    live        = 2'd0;
  end

  link_sync acknowledge_cell (.clk(solve_clk), .level_in(acknowledge), .level_out(acknowledge_sync));
  link_sync request_cell (.clk(mem_clk), .level_in(request), .level_out(request_sync));

  // Publish a finished set when the last one has been taken. A pass that follows 16
  // cycles behind the previous one writes its first result in the cycle of the publish,
  // so that write already goes to the next buffer.
  always_comb begin
    publish = 1'b0;
    if (!solve_rst && set_done && request == acknowledge_sync) begin
      publish = 1'b1;
    end
  end

  assign write_buffer = publish ? fill + 2'd1 : fill;

  always_ff @(posedge solve_clk)
    if (publish) begin
      sent    <= fill;
      fill    <= fill + 2'd1;
      request <= ~request;
    end

  // Take the published buffer on mem_clk
  always_ff @(posedge mem_clk)
    if (!mem_rst && request_sync != acknowledge) begin
      live        <= sent;
      acknowledge <= request_sync;
    end

  // Keep four sets in one distributed RAM per pair, written on solve_clk and read on
  // mem_clk. Lane 0 fills pairs 0 to 3 and lane 1 pairs 4 to 7. The buffer being filled
  // is never the live one nor the one in flight.
  for (genvar pair = 0; pair < 8; pair++) begin : pair_bank
    logic [15:0] words [16];

    initial for (int i = 0; i < 16; i++) words[i] = '0;

    always_ff @(posedge solve_clk)
      if (set_write && set_index[3:2] == 2'(pair % 4))
        words[{write_buffer, set_index[1:0]}] <= set_value[pair / 4];

    assign pair_word[pair] = words[{live, word_select}];
  end

  // Show channel 0 of the live set to the top-level latency trace. Nothing in the image
  // reads it, so synthesis removes the second read port.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] live_word [1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign live_word[0] = pair_bank[0].words[{live, 2'd0}];

endmodule
