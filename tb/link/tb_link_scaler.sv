// Scaler testbench

`timescale 1ns/1ps

module tb_link_scaler;
  import tb_link_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [3:0]            export_valid = '0;
  logic [3:0][1:0]       export_beat = '0;
  logic [3:0][3:0][31:0] export_word = '0;
  logic [3:0]            export_last = '0;
  logic [3:0][6:0][5:0]  leg_duty = '0;
  logic                  node_valid = 1'b0;
  // Release every node set at once, the top level times the release
  logic                  node_release = 1'b1;
  logic [5:0]            node_index = '0;
  logic [31:0]           node_value = '0;
  logic                  substep_tick = 1'b0;
  logic [15:0][31:0]     ext_value = '0;
  logic [51:0]           gate_level = '0;
  logic                  cfg_write = 1'b0;
  logic                  cfg_read = 1'b0;
  logic [4:0]            cfg_channel = '0;
  logic [1:0]            cfg_field = '0;
  logic [17:0]           cfg_wdata = '0;
  logic                  cfg_rvalid;
  logic [17:0]           cfg_rdata;
  logic                  result_valid, set_done;
  logic [3:0]            result_index;
  logic [15:0]           result_word [2];
  logic [15:0]           set_word [32];

  always #5.5555 clk = ~clk;

  link_scaler #(.EXT_LAG(1)) dut (
    .clk, .rst, .export_valid, .export_beat, .export_word, .export_last, .leg_duty,
    .node_valid, .node_release, .node_index, .node_value, .substep_tick, .ext_value, .gate_level,
    .cfg_write, .cfg_read, .cfg_channel, .cfg_field, .cfg_wdata, .cfg_rvalid, .cfg_rdata,
    .result_valid, .result_index, .result_word, .set_done
  );

  string plant;
  int    errors = 0;
  int    checks = 0;
  int    sets_checked = 0;
  int    saturated_high = 0;
  int    saturated_low = 0;
  int    in_range = 0;
  int    reads_checked = 0;
  int    node_sets = 0;
  int    node_words_used = 0;
  int    kind_count [5];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // Configuration model
  logic [7:0]         source_model [32];
  logic signed [17:0] gain_model   [32];
  logic signed [15:0] offset_model [32];

  // Expected sets, oldest first
  logic [511:0] expected_queue [$];

  function automatic logic signed [31:0] random_value();
    case ($urandom_range(0, 7))
      0: return 32'sh7fffffff;
      1: return 32'sh80000000;
      2: return 32'($urandom_range(0, 65535)) - 32'sd32768;
      default: return 32'($urandom);
    endcase
  endfunction

  function automatic logic signed [17:0] random_gain();
    case ($urandom_range(0, 5))
      0: return 18'sh1ffff;
      1: return 18'sh20000;
      2: return 18'($urandom_range(0, 2047)) - 18'sd1024;
      default: return 18'($urandom);
    endcase
  endfunction

  task automatic write_config(input int channel, input int field, input logic [17:0] data);
    @(negedge clk);
    cfg_write   = 1'b1;
    cfg_channel = 5'(channel);
    cfg_field   = 2'(field);
    cfg_wdata   = data;
    @(negedge clk);
    cfg_write = 1'b0;
    case (field)
      0: source_model[channel] = data[7:0];
      1: gain_model[channel]   = data;
      2: offset_model[channel] = data[15:0];
      default: ;
    endcase
  endtask

  // Source maps: 0 random over all 256 codes, 1 one engine, 2 the last beat of one
  // engine, 3 slow-network nodes, 4 duties and gate levels
  function automatic logic [7:0] pick_source(input int mapping, input int engine);
    case (mapping)
      1:       return 8'(16 * engine + $urandom_range(0, 15));
      2:       return 8'(16 * engine + 12 + $urandom_range(0, 3));
      3:       return 8'(128 + $urandom_range(0, 63));
      4:       return $urandom_range(0, 1) ? 8'($urandom_range(80, 111)) : 8'($urandom_range(192, 255));
      default: return 8'($urandom_range(0, 255));
    endcase
  endfunction

  task automatic configure_all(input int mapping);
    int engine;
    engine = $urandom_range(0, 3);
    $display("tb_link_scaler: source map %0d, engine %0d", mapping, engine);
    for (int c = 0; c < 32; c++) begin
      write_config(c, 0, 18'(pick_source(mapping, engine)));
      write_config(c, 1, random_gain());
      write_config(c, 2, 18'($urandom_range(0, 65535)));
    end
  endtask

  // Read back one field and compare when the answer comes
  task automatic read_config(input int channel, input int field);
    logic [17:0] expected;
    int          waited;
    @(negedge clk);
    cfg_read    = 1'b1;
    cfg_channel = 5'(channel);
    cfg_field   = 2'(field);
    @(negedge clk);
    cfg_read = 1'b0;
    waited = 0;
    while (!cfg_rvalid && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    case (field)
      0: expected = 18'(source_model[channel]);
      1: expected = gain_model[channel];
      2: expected = 18'(unsigned'(offset_model[channel]));
      default: expected = '0;
    endcase
    checks++;
    reads_checked++;
    if (!cfg_rvalid) fail($sformatf("no read answer for channel %0d field %0d", channel, field));
    else if (cfg_rdata !== expected)
      fail($sformatf("read channel %0d field %0d: %05h, expected %05h", channel, field, cfg_rdata, expected));
  endtask

  // Values of one step as the scaler must see them
  typedef struct {
    logic signed [31:0] x [4][16];
    logic [5:0]         duty [4][7];
    logic signed [31:0] e [16];
    logic [51:0]        level;
  } step_values_t;

  // Node stream reference: the set taken by a pass is the newest complete set published
  // in a cycle that is neither a pass cycle nor the cycle in which a pass is started
  logic signed [31:0] node_filling [64], node_newest [64], node_used [64], node_older [64];
  bit                 node_filling_intact = 1'b0;
  int                 node_expect = 0;
  bit                 node_published = 1'b1;
  bit                 node_loaded = 1'b0;
  int                 pass_left = 0;
  bit                 step_ready_model = 1'b0;
  step_values_t       ready_values;

  function automatic logic [511:0] expected_words(input step_values_t values);
    logic [511:0] words;
    for (int c = 0; c < 32; c++) begin
      logic signed [31:0] value;
      int                 source;
      source = source_model[c];
      value  = 0;
      if (source < 64) begin
        int row;
        row = source & 15;
        if (plant == "beat") row = (row & 12) | (3 - (row & 3));
        value = values.x[source >> 4][row];
      end else if (source < 80) begin
        value = values.e[source - 64];
      end else if (source < 108) begin
        value = 32'(values.duty[(source - 80) / 7][(source - 80) % 7]) << 16;
      end else if (source >= 128 && source < 192) begin
        value = !node_loaded ? 0 : plant == "node" ? node_older[source - 128] : node_used[source - 128];
      end else if (source >= 192 && source < 244) begin
        value = values.level[source - 192] ? 32'h0001_0000 : 0;
      end
      words[16 * c +: 16] = plant == "nosat" ? scale(value, gain_model[c], offset_model[c], 1'b0)
               : plant == "shift" ? scale(value >>> 1, gain_model[c], offset_model[c], 1'b1)
               : scale(value, gain_model[c], offset_model[c], 1'b1);
    end
    return words;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      node_filling_intact = 1'b0;
      node_expect         = 0;
      pass_left           = 0;
    end else begin
      if (step_ready_model) begin
        expected_queue.push_back(expected_words(ready_values));
        for (int c = 0; c < 32; c++) begin
          int source;
          source = source_model[c];
          if (source < 64) kind_count[0]++;
          else if (source < 80) kind_count[1]++;
          else if (source < 128) kind_count[2]++;
          else if (source < 192) kind_count[3]++;
          else kind_count[4]++;
          if (source >= 128 && source < 192 && node_loaded) node_words_used++;
        end
      end

      if (node_valid) begin
        node_filling_intact = node_index == 0 || (node_filling_intact && node_index == node_expect);
        node_filling[node_index] = node_value;
        node_expect = (node_index + 1) % 64;
        if (node_index == 63 && node_filling_intact) begin
          node_newest    = node_filling;
          node_published = 1'b0;
          node_sets++;
        end
      end else if (node_expect != 0) begin
        node_filling_intact = 1'b0;
      end
      if (!(node_valid && node_index == 63 && node_filling_intact) && !node_published
          && pass_left == 0 && !step_ready_model) begin
        node_older     = node_used;
        node_used      = node_newest;
        node_published = 1'b1;
        node_loaded    = 1'b1;
      end

      if (step_ready_model) pass_left = 16;
      else if (pass_left > 0) pass_left--;
    end
  end

  // Collect the results of a pass, lane 0 for channels 0 to 15 and lane 1 for 16 to 31
  always @(posedge clk)
    if (result_valid) begin
      set_word[result_index]      = result_word[0];
      set_word[16 + result_index] = result_word[1];
    end

  // Scoreboard
  always @(posedge clk) begin
    if (rst) begin
      expected_queue.delete();
    end else if (set_done) begin
      checks++;
      if (expected_queue.size() == 0) begin
        fail("set_done without a step");
      end else begin
        logic [511:0] words;
        words = expected_queue.pop_front();
        for (int c = 0; c < 32; c++) begin
          checks++;
          if (set_word[c] !== words[16 * c +: 16])
            fail($sformatf("set %0d channel %0d source %0d: %04h, expected %04h", sets_checked, c,
                           source_model[c], set_word[c], words[16 * c +: 16]));
          if (words[16 * c +: 16] == 16'h7fff) saturated_high++;
          else if (words[16 * c +: 16] == 16'h8000) saturated_low++;
          else in_range++;
        end
        sets_checked++;
        if (sets_checked % 500 == 0)
          $display("tb_link_scaler: %0d sets checked, %0d errors", sets_checked, errors);
      end
    end
  end

  // Node streams at random times, some of them broken off
  bit nodes_on = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (nodes_on && !rst && $urandom_range(0, 99) == 0) begin
        int broken;
        broken = $urandom_range(0, 5) == 0 ? $urandom_range(1, 63) : 64;
        for (int r = 0; r < 64 && !rst; r++) begin
          node_valid = r != broken;
          node_index = 6'(r);
          node_value = random_value();
          @(negedge clk);
        end
        node_valid = 1'b0;
        node_value = random_value();
      end
    end
  end

  // One sub-step: tick with E(n) and the gate levels, then the streams of the previous
  // step, each engine starting 1 to 3 cycles after the tick
  step_values_t       pending;
  int                 skew [4];
  logic signed [31:0] tick_latest [16], tick_before [16];
  logic [51:0]        level_latest, level_before;

  task automatic random_step(output step_values_t values);
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < 16; i++) values.x[e][i] = random_value();
      for (int l = 0; l < 7; l++) values.duty[e][l] = 6'($urandom_range(0, 60));
    end
    for (int p = 0; p < 16; p++) values.e[p] = random_value();
    values.level = {$urandom, $urandom};
  endtask

  task automatic run_steps(input int count, input bit reset_in_pass, input bit reset_in_group = 1'b0,
                           input bit broken_stream = 1'b0);
    step_values_t now;
    step_values_t previous;
    previous = pending;
    for (int step = 0; step < count; step++) begin
      bit split, broken;
      int last_cycle;
      random_step(now);
      for (int e = 0; e < 4; e++) skew[e] = $urandom_range(0, 2);
      split  = reset_in_group && step == count / 2;
      broken = broken_stream && step == count / 2;
      if (split) begin
        skew[0] = 0;
        skew[1] = 2;
      end
      last_cycle = 0;
      for (int e = 0; e < 4; e++) if (1 + skew[e] + 3 > last_cycle) last_cycle = 1 + skew[e] + 3;

      @(negedge clk);
      substep_tick = 1'b1;
      for (int p = 0; p < 16; p++) ext_value[p] = now.e[p];
      gate_level = now.level;
      tick_before  = tick_latest;
      tick_latest  = now.e;
      level_before = level_latest;
      level_latest = now.level;
      @(negedge clk);
      substep_tick = 1'b0;
      for (int p = 0; p < 16; p++) ext_value[p] = random_value();
      gate_level = {$urandom, $urandom};

      for (int cycle = 1; cycle < 18; cycle++) begin
        export_valid = '0;
        export_last  = '0;
        for (int e = 0; e < 4; e++) begin
          export_beat[e] = 2'($urandom);
          for (int j = 0; j < 4; j++) export_word[e][j] = random_value();
          for (int l = 0; l < 7; l++) leg_duty[e][l] = 6'($urandom);
        end
        if (step > 0)
          for (int e = 0; e < 4; e++) begin
            int beat;
            beat = cycle - 1 - skew[e];
            if (beat >= 0 && beat < 4 && !(broken && e == 2 && beat == 1)) begin
              export_valid[e] = 1'b1;
              export_beat[e]  = 2'(beat);
              export_last[e]  = beat == 3;
              for (int j = 0; j < 4; j++) export_word[e][j] = previous.x[e][4 * beat + j];
              if (beat == 3) for (int l = 0; l < 7; l++) leg_duty[e][l] = previous.duty[e][l];
            end
          end
        step_ready_model = step > 0 && cycle == last_cycle && !split && !broken && !rst;
        if (step_ready_model) begin
          ready_values   = previous;
          ready_values.e = plant == "lag" ? now.e : previous.e;
          ready_values.level = previous.level;
        end
        if (split && (cycle == 2 || cycle == 3)) begin
          if (cycle == 2) $display("tb_link_scaler: one-cycle reset between the streams of a step at %0t", $time);
          rst = cycle == 2;
        end
        if (broken && cycle == 2) $display("tb_link_scaler: engine 2 stream without beat 1 at %0t", $time);
        if (reset_in_pass && step == count - 1 && cycle == 12) begin
          rst = 1'b1;
          $display("tb_link_scaler: reset in the middle of a pass at %0t", $time);
        end
        @(negedge clk);
        step_ready_model = 1'b0;
      end
      export_valid = '0;
      export_last  = '0;
      previous = now;
    end
    pending = previous;
  endtask

  event reads_start;
  bit   reads_done = 1'b0;

  initial begin
    @(reads_start);
    for (int k = 0; k < 30; k++) read_config($urandom_range(0, 31), $urandom_range(0, 2));
    reads_done = 1'b1;
  end

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    for (int k = 0; k < 5; k++) kind_count[k] = 0;
    for (int r = 0; r < 64; r++) begin
      node_used[r]  = '0;
      node_older[r] = '0;
    end
    random_step(pending);
    for (int p = 0; p < 16; p++) begin
      tick_latest[p] = '0;
      tick_before[p] = '0;
    end
    level_latest = '0;
    level_before = '0;

    repeat (3) @(negedge clk);
    rst = 1'b0;
    nodes_on = 1'b1;

    for (int round = 0; round < 40; round++) begin
      configure_all(round % 5);
      for (int k = 0; k < 6; k++) read_config($urandom_range(0, 31), $urandom_range(0, 3));
      run_steps(60, round % 8 == 7, round % 8 == 3, round % 8 == 5);
      if (rst) begin
        step_values_t first;
        repeat (3) @(negedge clk);

        // Release the reset with a write and beat 0 of every engine in the first cycle
        random_step(first);
        first.e     = tick_before;
        first.level = level_before;
        rst         = 1'b0;
        cfg_write   = 1'b1;
        cfg_channel = 5'd0;
        cfg_field   = 2'd2;
        cfg_wdata   = 18'h01234;
        offset_model[0] = 16'h1234;
        for (int beat = 0; beat < 4; beat++) begin
          export_valid = 4'hf;
          export_last  = beat == 3 ? 4'hf : 4'h0;
          for (int e = 0; e < 4; e++) begin
            export_beat[e] = 2'(beat);
            for (int j = 0; j < 4; j++) export_word[e][j] = first.x[e][4 * beat + j];
            for (int l = 0; l < 7; l++) leg_duty[e][l] = beat == 3 ? first.duty[e][l] : 6'($urandom);
          end
          step_ready_model = beat == 3;
          if (beat == 3) ready_values = first;
          @(negedge clk);
          cfg_write        = 1'b0;
          step_ready_model = 1'b0;
        end
        export_valid = '0;
        export_last  = '0;
        repeat (30) @(negedge clk);
        checks++;
        if (expected_queue.size() != 0) fail("no set from streams in the first cycles after reset");
        read_config(0, 2);
      end
      $display("tb_link_scaler: round %0d done, %0d sets checked, %0d node sets", round, sets_checked,
               node_sets);
    end

    // Register reads while passes run
    configure_all(0);
    -> reads_start;
    run_steps(40, 1'b0);
    wait (reads_done);

    repeat (40) @(negedge clk);
    checks++;
    if (expected_queue.size() != 0) fail($sformatf("%0d sets never came", expected_queue.size()));
    checks++;
    if (saturated_high < 100 || saturated_low < 100 || in_range < 1000 || node_words_used < 1000
        || kind_count[2] < 1000 || kind_count[4] < 1000)
      fail($sformatf("coverage: %0d high, %0d low, %0d in range, %0d node words, %0d duty, %0d gate",
                     saturated_high, saturated_low, in_range, node_words_used, kind_count[2], kind_count[4]));
    $display("tb_link_scaler: %0d sets, %0d words saturated high, %0d low, %0d in range, %0d reads",
             sets_checked, saturated_high, saturated_low, in_range, reads_checked);
    $display("tb_link_scaler: words by source: %0d states, %0d external, %0d duty or unused, %0d nodes (%0d after the first set), %0d gate or unused",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], node_words_used, kind_count[4]);
    $display("tb_link_scaler: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else begin
      $display("RESULT FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
