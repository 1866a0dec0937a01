// Engine state and node snapshot

module state_snapshot (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  bus_req,
  input  logic                  bus_we,
  input  logic [19:0]           bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  bus_ack,
  output logic [31:0]           bus_rdata,
  input  logic [3:0]            export_valid,
  input  logic [3:0][1:0]       export_beat,
  input  logic [3:0][3:0][31:0] export_word,
  input  logic [3:0]            export_last,
  input  logic                  node_valid,
  input  logic [5:0]            node_index,
  input  logic [31:0]           node_value,
  input  logic [31:0]           node_step
);

  // Decode the two address windows
  logic state_hit, node_hit, control_write;

  assign state_hit     = bus_req && bus_addr[19:7] == 13'h0008;
  assign node_hit      = bus_req && bus_addr[19:6] == 14'h0012;
  assign control_write = state_hit && bus_we && bus_addr[6:0] == 7'd0;

  // Snapshot control: bit 0 of a write to 0x00400 takes a state snapshot, bit 1 a node
  // snapshot; a 0 in either bit lets that buffer follow its stream again
  logic state_frozen, state_pending, node_frozen, node_pending;
  logic state_write, node_write;
  logic [3:0] state_drain;

  assign state_write = !state_frozen && state_drain == 4'd0;
  assign node_write  = !node_frozen;

  // Restart the stream checks at a control write, so that a snapshot never holds a
  // stream begun before it. Every beat after the write goes into the buffer.
  logic [3:0] beat_zero, beat_one, beat_two, complete;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      beat_zero[engine] <= export_valid[engine] && export_beat[engine] == 2'd0;
      beat_one[engine]  <= beat_zero[engine] && export_valid[engine] && export_beat[engine] == 2'd1;
      beat_two[engine]  <= beat_one[engine] && export_valid[engine] && export_beat[engine] == 2'd2;
    end
    if (rst || control_write) begin
      beat_zero <= '0;
      beat_one  <= '0;
      beat_two  <= '0;
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : stream_check
    assign complete[engine] = beat_two[engine] && export_valid[engine] && export_beat[engine] == 2'd3
                              && export_last[engine];
  end

  // Group the four engines of one step as the scaler does
  logic [3:0] seen, seen_next;
  logic [1:0] group_age, age_next;
  logic       stale, set_complete, group_open, group_first;

  assign stale        = group_age == 2'd3;
  assign seen_next    = (seen & {4{!stale}}) | complete;
  assign set_complete = seen_next == 4'hf;

  // Count the age of an open group. The terms are masked rather than selected against
  // constants, so that these flops share the reset of the stream checks.
  assign group_open  = !set_complete && seen_next != 4'h0;
  assign group_first = seen == 4'h0 || stale;
  assign age_next    = {group_open && !group_first && (group_age[1] ^ group_age[0]),
                        group_open && (group_first || !group_age[0])};

  always_ff @(posedge clk) begin
    if (rst || control_write) begin
      seen      <= '0;
      group_age <= '0;
    end else begin
      seen      <= seen_next & {4{!set_complete}};
      group_age <= age_next;
    end
  end

  // Check the node stream for 64 words in order on consecutive cycles
  logic [5:0]  node_expect;
  logic        node_intact, node_complete;
  logic [31:0] node_step_held;

  assign node_complete = node_valid && node_index == 6'd63 && node_intact && node_expect == 6'd63;

  always_ff @(posedge clk) begin
    if (rst || control_write) begin
      node_expect <= '0;
      node_intact <= 1'b0;
    end else if (node_valid) begin
      node_intact <= node_index == 6'd0 || (node_intact && node_index == node_expect);
      node_expect <= node_index + 6'd1;
    end else begin
      node_intact <= node_intact && node_expect == 6'd0;
    end

    if (node_valid && node_write && node_index == 6'd0) node_step_held <= node_step;
  end

  initial node_step_held = '0;

  // Freeze a buffer at the first complete set after a request. The state buffer stops
  // taking beats at once but reports frozen only once the delayed words have landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_frozen  <= 1'b0;
      state_pending <= 1'b0;
      state_drain   <= '0;
      node_frozen   <= 1'b0;
      node_pending  <= 1'b0;
    end else if (control_write) begin
      state_frozen  <= 1'b0;
      state_pending <= bus_wdata[0];
      state_drain   <= '0;
      node_frozen   <= 1'b0;
      node_pending  <= bus_wdata[1];
    end else begin
      if (state_pending && state_drain == 4'd0 && set_complete)
        state_drain <= 4'd12;
      if (state_drain != 4'd0)
        state_drain <= state_drain - 4'd1;
      if (state_drain == 4'd1) begin
        state_frozen  <= 1'b1;
        state_pending <= 1'b0;
      end
      if (node_pending && node_complete) begin
        node_frozen  <= 1'b1;
        node_pending <= 1'b0;
      end
    end
  end

  // Keep each engine's rows in one 16-word distributed RAM. Word j of a beat is delayed
  // by 4j + 1 cycles, so an engine writes one word a cycle. Beats of one stream are 1 to
  // 3 cycles apart and streams at least 13, so the delayed words never meet.
  logic [31:0] state_read [4];

  for (genvar engine = 0; engine < 4; engine++) begin : state_bank
    logic        take;
    logic [2:0]  tag [13];
    logic [31:0] word_0 [1], word_1 [5], word_2 [9], word_3 [13];
    logic [31:0] rows [16];
    logic [31:0] write_word;
    logic [3:0]  write_row;
    logic        write_enable;

    assign take = state_write && export_valid[engine];

    initial begin
      for (int k = 0; k < 13; k++) tag[k] = '0;
      for (int i = 0; i < 16; i++) rows[i] = '0;
    end

    // Gate each word into its delay line
    always_ff @(posedge clk) begin
      tag[0]    <= {take, export_beat[engine]};
      word_0[0] <= take ? export_word[engine][0] : '0;
      word_1[0] <= take ? export_word[engine][1] : '0;
      word_2[0] <= take ? export_word[engine][2] : '0;
      word_3[0] <= take ? export_word[engine][3] : '0;
      for (int k = 1; k < 13; k++) tag[k] <= tag[k - 1];
      for (int k = 1; k < 5; k++)  word_1[k] <= word_1[k - 1];
      for (int k = 1; k < 9; k++)  word_2[k] <= word_2[k - 1];
      for (int k = 1; k < 13; k++) word_3[k] <= word_3[k - 1];
    end

    // Merge the four taps, at most one of which is valid
    assign write_enable = tag[0][2] || tag[4][2] || tag[8][2] || tag[12][2];
    assign write_word   = word_0[0] | word_1[4] | word_2[8] | word_3[12];
    assign write_row    = (tag[0][2]  ? {tag[0][1:0],  2'd0} : 4'd0)
                        | (tag[4][2]  ? {tag[4][1:0],  2'd1} : 4'd0)
                        | (tag[8][2]  ? {tag[8][1:0],  2'd2} : 4'd0)
                        | (tag[12][2] ? {tag[12][1:0], 2'd3} : 4'd0);

    always_ff @(posedge clk)
      if (write_enable) rows[write_row] <= write_word;

    assign state_read[engine] = rows[bus_addr[3:0]];
  end

  // Keep the nodes in block RAM. A read port that meets a write of the same word on the
  // other port returns an undefined word, so a node read that meets the stream's write of
  // its node is taken again in the next cycle, when the word has landed.
  (* ram_style = "block", no_rw_check *) logic [31:0] nodes [64];
  logic [31:0] node_read;
  logic        node_asked, node_collide, node_take, node_retry;

  initial for (int r = 0; r < 64; r++) nodes[r] = '0;

  assign node_asked   = (node_hit && !bus_we) || node_retry;
  assign node_collide = node_valid && node_write && node_index == bus_addr[5:0];
  assign node_take    = node_asked && !node_collide;

  always_ff @(posedge clk)
    if (node_valid && node_write) nodes[node_index] <= node_value;

  // Clear the read port unless it serves a read, so the answer needs no select for it
  always_ff @(posedge clk)
    if (!node_take) node_read <= '0;
    else            node_read <= nodes[bus_addr[5:0]];

  // Answer two cycles after the request, three after a retried node read. The state words
  // are read in the cycle of the request, and every register but the chosen one is
  // cleared, so the answer is an OR.
  logic              read_status, read_step, answer;
  logic [3:0][31:0]  state_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_status <= 1'b0;
      read_step   <= 1'b0;
      node_retry  <= 1'b0;
      answer      <= 1'b0;
      bus_ack     <= 1'b0;
    end else begin
      read_status <= state_hit && !bus_we && bus_addr[6:0] == 7'h10;
      read_step   <= state_hit && !bus_we && bus_addr[6:0] == 7'h11;
      node_retry  <= node_asked && node_collide;
      answer      <= state_hit || (node_hit && bus_we) || node_take;
      bus_ack     <= answer;
    end

    for (int engine = 0; engine < 4; engine++)
      state_word[engine] <= !rst && state_hit && !bus_we && !bus_addr[4] && bus_addr[6:5] == 2'(engine)
                            ? state_read[engine] : '0;
  end

  always_ff @(posedge clk)
    if (rst || !answer)
      bus_rdata <= '0;
    else
      bus_rdata <= state_word[0] | state_word[1] | state_word[2] | state_word[3] | node_read
                 | (read_step ? node_step_held : '0)
                 | (read_status ? {28'd0, node_pending, state_pending, node_frozen, state_frozen} : '0);

endmodule
