// Output scaler

module link_scaler #(
  parameter int EXT_LAG = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            export_valid,
  input  logic [3:0][1:0]       export_beat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][3:0][31:0] export_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            export_last,
  input  logic [3:0][6:0][5:0]  leg_duty,
  input  logic                  node_valid,
  input  logic                  node_release,
  input  logic [5:0]            node_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           node_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  substep_tick,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0][31:0]     ext_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [51:0]           gate_level,
  input  logic                  cfg_write,
  input  logic                  cfg_read,
  input  logic [4:0]            cfg_channel,
  input  logic [1:0]            cfg_field,
  input  logic [17:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [17:0]           cfg_rdata,
  output logic                  result_valid,
  output logic [3:0]            result_index,
  output logic [15:0]           result_word [2],
  output logic                  set_done
);

  // Check each engine's stream for four beats in order on consecutive cycles
  logic [3:0] beat_zero, beat_one, beat_two, complete;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      beat_zero[engine] <= export_valid[engine] && export_beat[engine] == 2'd0;
      beat_one[engine]  <= beat_zero[engine] && export_valid[engine] && export_beat[engine] == 2'd1;
      beat_two[engine]  <= beat_one[engine] && export_valid[engine] && export_beat[engine] == 2'd2;
    end
    if (rst) begin
      beat_zero <= '0;
      beat_one  <= '0;
      beat_two  <= '0;
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : stream_check
    assign complete[engine] = beat_two[engine] && export_valid[engine] && export_beat[engine] == 2'd3
                              && export_last[engine];
  end

  // Rotate each engine's buffer at the end of a complete stream
  logic [3:0][1:0] write_buffer, read_buffer, pass_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_buffer <= '0;
      read_buffer  <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++)
        if (complete[engine]) begin
          read_buffer[engine]  <= write_buffer[engine];
          write_buffer[engine] <= write_buffer[engine] + 2'd1;
        end
    end
  end

  // Hold the leg duties of each engine's newest complete stream
  logic [27:0][5:0] duty_held;

  initial duty_held = '0;

  for (genvar engine = 0; engine < 4; engine++) begin : duty_capture
    for (genvar leg = 0; leg < 7; leg++) begin : leg_capture
      always_ff @(posedge clk)
        if (complete[engine]) duty_held[7 * engine + leg] <= leg_duty[engine][leg];
    end
  end

  // Group the streams of one step
  logic [3:0] seen, seen_next;
  logic [1:0] group_age;
  logic       step_ready, stale;

  // Drop a group still incomplete three cycles after its first stream, such as one split by a reset.
  assign stale      = group_age == 2'd3;
  assign seen_next  = (stale ? 4'h0 : seen) | complete;
  assign step_ready = seen_next == 4'hf;

  // Write the external channels and gate levels of every tick into one block RAM buffer
  // per tick, one word a cycle. Word p holds channel p and the levels of gates p, p + 16,
  // p + 32 and p + 48. It is delayed by p + 1 cycles, so the buffer is complete 17 cycles
  // after its tick, and ticks at least 16 cycles apart never overlap.
  logic [1:0]  ext_newest, ext_buffer, ext_read_buffer;
  logic [3:0]  ext_channel;
  logic        ext_writing;
  logic [21:0] ext_tap [16];
  logic [21:0] ext_write_value;

  initial begin
    ext_newest  = '0;
    ext_channel = '0;
    ext_writing = 1'b0;
  end

  for (genvar p = 0; p < 16; p++) begin : ext_delay
    logic [21:0] stage [p + 1];
    logic [3:0]  levels;

    initial for (int k = 0; k <= p; k++) stage[k] = '0;

    assign levels = {p < 4 ? gate_level[48 + p % 4] : 1'b0, gate_level[32 + p], gate_level[16 + p], gate_level[p]};

    always_ff @(posedge clk) begin
      stage[0] <= substep_tick ? {levels, ext_value[p][31:14]} : '0;
      for (int k = 1; k <= p; k++) stage[k] <= stage[k - 1];
    end

    assign ext_tap[p] = stage[p];
  end

  always_comb begin
    ext_write_value = '0;
    for (int p = 0; p < 16; p++) ext_write_value |= ext_tap[p];
  end

  // Count ticks and channels without a reset, as the other copies are kept through one
  always_ff @(posedge clk) begin
    if (substep_tick) begin
      ext_newest  <= ext_newest + 2'd1;
      ext_channel <= '0;
      ext_writing <= 1'b1;
    end else if (ext_writing) begin
      ext_channel <= ext_channel + 4'd1;
      ext_writing <= ext_channel != 4'd15;
    end
  end

  // Pick the tick buffer EXT_LAG before the newest one when a pass starts
  assign ext_read_buffer = step_ready ? ext_newest - 2'(EXT_LAG) : ext_buffer;

  // Pass control
  logic       pass_active;
  logic [3:0] pass_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen        <= '0;
      group_age   <= '0;
      pass_active <= 1'b0;
      pass_index  <= '0;
      pass_buffer <= '0;
      ext_buffer  <= '0;
    end else begin
      seen      <= step_ready ? 4'h0 : seen_next;
      group_age <= step_ready || seen_next == 4'h0 ? 2'd0
                 : seen == 4'h0 || stale           ? 2'd1
                 : group_age + 2'd1;
      if (step_ready) begin
        pass_active <= 1'b1;
        pass_index  <= '0;
        ext_buffer  <= ext_read_buffer;
        for (int engine = 0; engine < 4; engine++)
          pass_buffer[engine] <= complete[engine] ? write_buffer[engine] : read_buffer[engine];
      end else if (pass_active) begin
        pass_active <= pass_index != 4'd15;
        pass_index  <= pass_index + 4'd1;
      end
    end
  end

  // Fill the node buffers in turn and publish one only between passes. Node channels
  // read 0 after configuration until a complete stream has been published.
  logic [5:0] node_expect;
  logic       node_intact;
  logic [1:0] node_write_bank, node_newest_bank, node_read_bank;
  logic       node_published, node_complete, node_loaded;

  assign node_complete = node_valid && node_index == 6'd63 && node_intact && node_expect == 6'd63;

  initial begin
    node_write_bank  = 2'd1;
    node_newest_bank = '0;
    node_read_bank   = '0;
    node_published   = 1'b1;
    node_loaded      = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_expect <= '0;
      node_intact <= 1'b0;
    end else if (node_valid) begin
      node_intact <= node_index == 6'd0 || (node_intact && node_index == node_expect);
      node_expect <= node_index + 6'd1;
    end else begin
      node_intact <= node_intact && node_expect == 6'd0;
    end
  end

  // Publish a set only at a release that comes after the set is complete, so that the
  // solver's own timing never decides which pass first sees it
  logic node_released;

  initial node_released = 1'b0;

  // Keep the published buffer through a reset, as the other copies are kept
  always_ff @(posedge clk) begin
    if (node_release)
      node_released <= 1'b1;
    if (node_complete && !rst) begin
      node_newest_bank <= node_write_bank;
      node_write_bank  <= node_write_bank + 2'd1;
      node_published   <= 1'b0;
      node_released    <= node_release;
    end else if (!node_published && node_released && !pass_active && !step_ready) begin
      node_read_bank <= node_newest_bank;
      node_published <= 1'b1;
      node_loaded    <= 1'b1;
      node_released  <= node_release;
    end
  end

  // Configuration memories, one set per lane. The source select is read one cycle
  // ahead of the pass so that the node buffer can be addressed from it.
  logic       read_pending;
  logic [4:0] read_channel;
  logic [1:0] read_field;
  logic [3:0] cfg_address, fetch_address;
  logic       read_blocked;

  assign read_blocked  = pass_active || step_ready;
  assign cfg_address   = pass_active ? pass_index : read_channel[3:0];
  assign fetch_address = step_ready ? 4'd0 : pass_active ? pass_index + 4'd1 : read_channel[3:0];

  logic [7:0]         source_rd [2];
  logic signed [17:0] gain_rd   [2];
  logic signed [15:0] offset_rd [2];

  for (genvar lane = 0; lane < 2; lane++) begin : config_lane
    logic [7:0]         source_mem [16];
    logic signed [17:0] gain_mem   [16];
    logic signed [15:0] offset_mem [16];
    logic               lane_write;

    initial
      for (int i = 0; i < 16; i++) begin
        source_mem[i] = '0;
        gain_mem[i]   = '0;
        offset_mem[i] = '0;
      end

    assign lane_write = cfg_write && cfg_channel[4] == 1'(lane);

    always_ff @(posedge clk) begin
      if (lane_write && cfg_field == 2'd0) source_mem[cfg_channel[3:0]] <= cfg_wdata[7:0];
      if (lane_write && cfg_field == 2'd1) gain_mem[cfg_channel[3:0]]   <= cfg_wdata;
      if (lane_write && cfg_field == 2'd2) offset_mem[cfg_channel[3:0]] <= cfg_wdata[15:0];
    end

    assign source_rd[lane] = source_mem[fetch_address];
    assign gain_rd[lane]   = gain_mem[cfg_address];
    assign offset_rd[lane] = offset_mem[cfg_address];
  end

  // Serve register reads between passes. Each lane and field has its own answer
  // register, cleared unless it answers, so cfg_rdata is an OR of them.
  logic                 answer;
  logic [1:0][2:0][17:0] answer_word;

  assign answer = !rst && !cfg_read && read_pending && !read_blocked;

  always_ff @(posedge clk) begin
    cfg_rvalid <= answer;
    if (rst) begin
      read_pending <= 1'b0;
    end else if (cfg_read) begin
      read_pending <= 1'b1;
      read_channel <= cfg_channel;
      read_field   <= cfg_field;
    end else if (answer) begin
      read_pending <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : config_answer
    always_ff @(posedge clk) begin
      answer_word[lane][0] <= answer && read_channel[4] == 1'(lane) && read_field == 2'd0
                              ? 18'(source_rd[lane]) : '0;
      answer_word[lane][1] <= answer && read_channel[4] == 1'(lane) && read_field == 2'd1
                              ? gain_rd[lane] : '0;
      answer_word[lane][2] <= answer && read_channel[4] == 1'(lane) && read_field == 2'd2
                              ? 18'(unsigned'(offset_rd[lane])) : '0;
    end
  end

  assign cfg_rdata = answer_word[0][0] | answer_word[0][1] | answer_word[0][2]
                   | answer_word[1][0] | answer_word[1][1] | answer_word[1][2];

  // Pipeline valid, last and index of each pass cycle
  logic [3:1]      stage_valid, stage_last;
  logic [3:1][3:0] stage_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last  <= '0;
      set_done    <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], pass_active};
      stage_last  <= {stage_last[2:1], pass_active && pass_index == 4'd15};
      set_done    <= stage_valid[3] && stage_last[3];
    end
    stage_index <= {stage_index[2:1], pass_index};
  end

  assign result_valid = stage_valid[3];
  assign result_index = stage_index[3];

  // Multiplier lanes

  for (genvar lane = 0; lane < 2; lane++) begin : multiply_lane
    logic [7:0]         source_now;
    logic [17:0]        state_read [4][4];
    logic [17:0]        state_1 [16];
    logic [17:0]        state_merge [17];
    logic [5:0]         duty_1 [28];
    logic [5:0]         duty_merge [29];
    logic [21:0]        ext_read;
    logic [3:0]         ext_levels;
    logic signed [17:0] ext_1, node_read, node_1;
    logic               level_1;
    logic signed [17:0] gain_1, gain_2;
    logic signed [15:0] offset_1, offset_2, offset_3;
    logic signed [17:0] operand;
    logic signed [35:0] product;
    logic signed [20:0] sum;
    logic [15:0]        result;
    logic [4:0]         duty_index;

    // Keep each engine's rows in distributed RAM addressed by buffer and beat. The four
    // words of a beat share one 72-bit memory, which packs into 18 RAMs rather than 20.
    for (genvar engine = 0; engine < 4; engine++) begin : state_bank
      logic [3:0][17:0] rows [16];
      logic [3:0][17:0] beat_words, row_read;

      initial for (int i = 0; i < 16; i++) rows[i] = '0;

      for (genvar word = 0; word < 4; word++) begin : state_word
        assign beat_words[word]         = export_word[engine][word][31:14];
        assign state_read[engine][word] = row_read[word];
      end

      always_ff @(posedge clk)
        if (export_valid[engine]) rows[{write_buffer[engine], export_beat[engine]}] <= beat_words;

      assign row_read = rows[{pass_buffer[engine], source_now[3:2]}];
    end

    // Keep four node buffers in one block RAM and read one cycle ahead of the lane. A pass
    // never reads the buffer being written, so this RAM and the next carry no_rw_check,
    // which spares the collision logic synthesis would otherwise add around the read.
    (* ram_style = "block", no_rw_check *) logic [17:0] nodes [256];

    initial for (int i = 0; i < 256; i++) nodes[i] = '0;

    always_ff @(posedge clk) begin
      if (node_valid) nodes[{node_write_bank, node_index}] <= node_value[31:14];
      node_read <= nodes[{node_read_bank, source_rd[lane][5:0]}];
    end

    // Keep the external channel buffers in a second block RAM, read like the nodes
    (* ram_style = "block", no_rw_check *) logic [21:0] ext_ram [64];

    initial for (int i = 0; i < 64; i++) ext_ram[i] = '0;

    always_ff @(posedge clk) begin
      if (ext_writing) ext_ram[{ext_newest, ext_channel}] <= ext_write_value;
      ext_read <= ext_ram[{ext_read_buffer, source_rd[lane][3:0]}];
    end

    // Gates 52 to 63 read 0 from the unused top bit of words 4 to 15
    assign ext_levels = ext_read[21:18];
    assign duty_index = {source_now[5], source_now[3:0]};

    // Take the source select of this pass cycle
    always_ff @(posedge clk) source_now <= source_rd[lane];

    // Decode the bank of this pass cycle
    logic [3:0] take_state;
    logic       take_ext, take_duty, take_node, take_gate;

    always_comb begin
      take_state = '0;
      take_ext   = 1'b0;
      take_duty  = 1'b0;
      take_node  = 1'b0;
      take_gate  = 1'b0;
      casez (source_now)
        8'b00??_????: take_state[source_now[5:4]] = 1'b1;
        8'b0100_????: take_ext  = 1'b1;
        8'b0101_????,
        8'b0110_????: take_duty = 1'b1;
        8'b10??_????: take_node = node_loaded;
        8'b11??_????: take_gate = 1'b1;
        default:      ;
      endcase
    end

    // Register every candidate word and clear all but the chosen one, so that the next
    // stage only merges them. The clears map onto the register resets, which costs far
    // less than selecting in logic.
    for (genvar row = 0; row < 16; row++) begin : state_take
      always_ff @(posedge clk)
        state_1[row] <= take_state[row / 4] && source_now[1:0] == 2'(row % 4)
                        ? state_read[row / 4][row % 4] : '0;

      assign state_merge[row + 1] = state_merge[row] | state_1[row];
    end

    for (genvar i = 0; i < 28; i++) begin : duty_take
      always_ff @(posedge clk)
        duty_1[i] <= take_duty && duty_index == 5'(i) ? duty_held[i] : 6'd0;

      assign duty_merge[i + 1] = duty_merge[i] | duty_1[i];
    end

    assign state_merge[0] = '0;
    assign duty_merge[0]  = '0;

    always_ff @(posedge clk) begin
      ext_1    <= take_ext  ? ext_read[17:0] : '0;
      node_1   <= take_node ? node_read : '0;
      level_1  <= take_gate && ext_levels[source_now[5:4]];
      gain_1   <= gain_rd[lane];
      offset_1 <= offset_rd[lane];
    end

    // Merge the banks. A duty count sits in value bits 21..16 and a gate level in bit 16,
    // so their operands are the count and the level times 4.
    always_ff @(posedge clk) begin
      operand  <= state_merge[16] | ext_1 | node_1 | {10'd0, duty_merge[28], 2'd0} | {15'd0, level_1, 2'd0};
      gain_2   <= gain_1;
      offset_2 <= offset_1;
    end

    // Multiply
    always_ff @(posedge clk) begin
      product  <= operand * gain_2;
      offset_3 <= offset_2;
    end

    // Shift, add offset and saturate
    assign sum = 21'(product >>> 16) + 21'(offset_3);

    assign result = sum[20:15] == 6'h00 || sum[20:15] == 6'h3f ? sum[15:0]
                  : sum[20]                                 ? 16'h8000
                  :                                           16'h7fff;

    assign result_word[lane] = result;
  end

endmodule
