// Sample set crossing testbench

`timescale 1ns/1ps

module tb_link_set_cdc;

  logic        solve_clk = 1'b0;
  logic        mem_clk = 1'b0;
  logic        solve_rst = 1'b1;
  logic        mem_rst = 1'b1;
  logic        set_write = 1'b0;
  logic [3:0]  set_index = '0;
  logic [15:0] set_value [2];
  logic        set_done = 1'b0;
  logic [1:0]  word_select = '0;
  logic [15:0] pair_word [8];

  link_set_cdc dut (
    .solve_clk, .solve_rst, .set_write, .set_index, .set_value, .set_done,
    .mem_clk, .mem_rst, .word_select, .pair_word
  );

  string plant;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // Clocks: solve_clk steady, mem_clk with a slowly wandering period, so the phase drifts
  real drift = 0.0;
  bit  mem_running = 1'b1;

  always #5.5555 solve_clk = ~solve_clk;

  initial begin
    #2.7;
    forever begin
      if (mem_running) begin
        #(5.0 + drift) mem_clk = 1'b1;
        #(5.0 + drift) mem_clk = 1'b0;
        drift += ($urandom_range(0, 2) - 1) * 0.004;
        if (drift > 0.3) drift = 0.3;
        if (drift < -0.3) drift = -0.3;
      end else begin
        #10;
      end
    end
  end

  // Accepted sets on solve_clk, delivered sets on mem_clk
  int      sequence_number = 0;
  int      accepted [$];
  realtime accepted_time [$];
  int      refused = 0;
  int      refused_allowed = 0;
  int      delivered = 0;
  realtime worst_latency = 0;
  bit      mem_quiet = 1'b0;
  realtime last_accept = 0;

  always @(posedge solve_clk)
    if (set_done) begin
      if (!solve_rst && dut.request == dut.acknowledge_sync) begin
        accepted.push_back(sequence_number);
        accepted_time.push_back($realtime);
        last_accept = $realtime;
      end else if (!solve_rst) begin
        refused++;
        if (mem_quiet || $realtime - last_accept < 111.0) refused_allowed++;
      end
    end

  logic [15:0] previous_word [32];
  realtime     previous_edge = 0;

  always @(posedge mem_clk) previous_edge = $realtime;

  // Read all 32 words in the middle of each mem_clk cycle through the word select
  always @(negedge mem_clk) begin
    logic changed;
    logic [15:0] seen [32];
    for (int w = 0; w < 4; w++) begin
      word_select = 2'(w);
      #0.01;
      for (int pair = 0; pair < 8; pair++) seen[4 * pair + w] = pair_word[pair];
    end
    if (plant == "tear" && delivered == 100) seen[7] = seen[7] ^ 16'h0400;
    changed = 1'b0;
    for (int c = 0; c < 32; c++) if (seen[c] !== previous_word[c]) changed = 1'b1;
    if (changed) begin
      int seq;
      seq = seen[0][15:5];
      checks++;
      for (int c = 0; c < 32; c++)
        if (seen[c] !== {11'(seq), 5'(c)})
          fail($sformatf("torn set: word %0d is %04h in set %0d", c, seen[c], seq));
      checks++;
      if (accepted.size() == 0) begin
        fail($sformatf("set %0d delivered but never accepted", seq));
      end else begin
        int      expected;
        realtime latency;
        expected = accepted.pop_front();
        latency = previous_edge - accepted_time.pop_front();
        if (11'(expected) != 11'(seq))
          fail($sformatf("set %0d delivered, expected %0d", seq, expected));
        if (!mem_quiet && latency > worst_latency) worst_latency = latency;
      end
      delivered++;
      if (delivered % 2000 == 0)
        $display("tb_link_set_cdc: %0d sets delivered, %0d errors", delivered, errors);
    end
    previous_word = seen;
  end

  // Write channels t and 16 + t of the next set, as the scaler's lanes do
  task automatic write_word(input int t);
    set_write    = 1'b1;
    set_index    = 4'(t);
    set_value[0] = {11'(sequence_number + 1), 5'(t)};
    set_value[1] = {11'(sequence_number + 1), 5'(16 + t)};
  endtask

  // Solve side: one set every 18 cycles, written in cycles 1 to 16 and finished in cycle 17
  task automatic solve_cycles(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge solve_clk);
      set_done  = 1'b0;
      set_write = 1'b0;
      if (k % 18 >= 1 && k % 18 <= 16) write_word(k % 18 - 1);
      if (k % 18 == 17) begin
        sequence_number++;
        set_done = 1'b1;
      end
    end
    @(negedge solve_clk);
    set_done  = 1'b0;
    set_write = 1'b0;
  endtask

  // Reset one side while the other runs
  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    for (int c = 0; c < 32; c++) previous_word[c] = '0;
    set_value[0] = '0;
    set_value[1] = '0;
    #40;
    @(negedge mem_clk) mem_rst = 1'b0;
    @(negedge solve_clk) solve_rst = 1'b0;

    for (int round = 0; round < 60; round++) begin
      solve_cycles(2000 + $urandom_range(0, 17));
      case (round % 4)
        0: begin
          // solve reset with a set written during it, then that set finished in its first cycle
          @(negedge solve_clk);
          solve_rst = 1'b1;
          for (int t = 0; t < 16; t++) begin
            write_word(t);
            @(negedge solve_clk);
          end
          set_write = 1'b0;
          repeat ($urandom_range(1, 9)) @(negedge solve_clk);
          solve_rst = 1'b0;
          sequence_number++;
          set_done = 1'b1;
        end
        1: begin
          // mem reset in the middle of traffic
          fork
            begin
              @(negedge mem_clk);
              mem_rst = 1'b1;
              mem_quiet = 1'b1;
              repeat ($urandom_range(1, 60)) @(negedge mem_clk);
              mem_rst = 1'b0;
              repeat (6) @(negedge mem_clk);
              mem_quiet = 1'b0;
            end
            solve_cycles(120);
          join
        end
        2: begin
          // mem_clk stops and restarts under reset
          mem_quiet = 1'b1;
          mem_rst = 1'b1;
          mem_running = 1'b0;
          solve_cycles(200);
          mem_running = 1'b1;
          repeat (4) @(negedge mem_clk);
          mem_rst = 1'b0;
          repeat (6) @(negedge mem_clk);
          mem_quiet = 1'b0;
        end
        default: begin
          // both resets overlapping
          @(negedge solve_clk) solve_rst = 1'b1;
          @(negedge mem_clk) mem_rst = 1'b1;
          mem_quiet = 1'b1;
          repeat (5) @(negedge solve_clk);
          solve_rst = 1'b0;
          repeat (3) @(negedge mem_clk);
          mem_rst = 1'b0;
          repeat (6) @(negedge mem_clk);
          mem_quiet = 1'b0;
        end
      endcase
    end
    solve_cycles(100);
    repeat (20) @(negedge mem_clk);

    checks++;
    if (accepted.size() != 0) fail($sformatf("%0d accepted sets never delivered", accepted.size()));
    checks++;
    if (refused != refused_allowed)
      fail($sformatf("%0d sets refused with no set in flight and mem_clk out of reset", refused - refused_allowed));
    checks++;
    if (worst_latency > 35.0) fail($sformatf("latency %0.1f ns", worst_latency));
    checks++;
    if (delivered < 5000) fail($sformatf("only %0d sets delivered", delivered));
    $display("tb_link_set_cdc: %0d sets delivered, %0d refused during a mem_clk reset or stop or behind a set in flight, worst latency %0.1f ns",
             delivered, refused, worst_latency);
    $display("tb_link_set_cdc: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else begin
      $display("RESULT FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
