// Frame builder testbench

`timescale 1ns/1ps

module tb_link_frame;
  import tb_link_pkg::*;

  localparam int HISTORY = 256;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [15:0] live_word [32];
  logic [1:0]  word_select;
  logic [15:0] pair_word [8];
  logic        table_write = 1'b0;
  logic [4:0]  table_index = '0;
  logic [15:0] table_value = '0;
  logic        safe_request = 1'b0;
  logic [7:0]  data_d0, data_d1;
  logic        frame_d0, frame_d1, clock_d0, clock_d1, safe_active;

  always #5 clk = ~clk;

  // Serve each pair's word of the live set as the set crossing does
  always_comb
    for (int pair = 0; pair < 8; pair++) pair_word[pair] = live_word[4 * pair + int'(word_select)];

  link_tx dut (
    .clk, .rst, .word_select, .pair_word, .table_write, .table_index, .table_value, .safe_request,
    .data_d0, .data_d1, .frame_d0, .frame_d1, .clock_d0, .clock_d1, .safe_active
  );

  string plant;
  int    errors = 0;
  int    checks = 0;
  int    frames_live = 0;
  int    frames_safe = 0;
  int    safe_switches = 0;
  int    resets_seen = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // Check the reference CRC against the committed vectors
  task automatic check_vectors(input string path);
    int          file, count;
    logic [71:0] bits;
    logic [7:0]  crc;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open CRC vectors %s", path));
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      string line;
      void'($fgets(line, file));
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h", bits, crc) != 2) begin
        fail($sformatf("unparsed vector line: %s", line));
        continue;
      end
      count++;
      checks++;
      if (crc8_bytes(bits, 8'h07) !== crc)
        fail($sformatf("vector %0d: CRC %02h, file says %02h", count, crc8_bytes(bits, 8'h07), crc));
    end
    $fclose(file);
    if (count == 0) fail("no CRC vectors read");
    $display("tb_link_frame: %0d CRC vectors checked", count);
  endtask

  // Model of the inputs as the DUT saw them at each edge
  logic [15:0] live_history  [HISTORY][32];
  logic [15:0] table_history [HISTORY][32];
  logic        request_history [HISTORY];
  logic        rst_history [HISTORY];
  logic [15:0] table_model [32];
  int          edge_index = 0;

  initial for (int c = 0; c < 32; c++) begin
    table_model[c] = '0;
    live_word[c]   = '0;
  end

  // Frame capture
  logic [79:0] frame_bits [8];
  logic        marker_bits [2];
  int          frame_start = -1;
  int          last_start = -1;
  int          frame_number = 0;

  task automatic check_frame(input int start);
    int   load, f;
    logic safe_flag, expected_safe;
    for (int pair = 0; pair < 8; pair++) begin
      logic [79:0] bits;
      logic [7:0]  poly;
      bits = frame_bits[pair];
      f = frame_number;
      safe_flag = bits[79 - 64];
      expected_safe = request_history[(start - 4) % HISTORY];
      checks++;
      if (safe_flag !== expected_safe)
        fail($sformatf("frame %0d pair %0d: safe flag %0b, expected %0b", f, pair, safe_flag, expected_safe));

      // Samples
      for (int k = 0; k < 4; k++) begin
        logic [15:0] expected;
        load = (start - 2 + 8 * k) % HISTORY;
        expected = safe_flag ? table_history[load][4 * pair + k] : live_history[load][4 * pair + k];
        checks++;
        if (bits[79 - 16 * k -: 16] !== expected)
          fail($sformatf("frame %0d pair %0d word %0d: %04h, expected %04h", f, pair, k,
                         bits[79 - 16 * k -: 16], expected));
      end

      // Status byte
      begin
        logic [3:0] nibble;
        int         slot;
        load = (start - 2 + 32) % HISTORY;
        slot = (f % 16) >> 2;
        nibble = aux_nibble(table_history[load][4 * pair + slot], plant == "aux" ? 3 - f % 4 : f % 4);
        checks++;
        if (bits[14:12] !== 3'(f % 8))
          fail($sformatf("frame %0d pair %0d: count %0d", f, pair, bits[14:12]));
        checks++;
        if (bits[11:8] !== nibble)
          fail($sformatf("frame %0d pair %0d: aux %01h, expected %01h", f, pair, bits[11:8], nibble));
      end

      // CRC
      poly = plant == "crc" ? 8'h05 : 8'h07;
      checks++;
      if (bits[7:0] !== crc8_bytes(bits[79:8], poly))
        fail($sformatf("frame %0d pair %0d: CRC %02h, expected %02h", f, pair, bits[7:0],
                       crc8_bytes(bits[79:8], poly)));
    end

    // Frame pair
    checks++;
    if (marker_bits[1] !== (plant == "marker" ? (frame_number % 8 == 0) : (frame_number % 16 == 0)))
      fail($sformatf("frame %0d: frame pair bit 1 is %0b", frame_number, marker_bits[1]));

    if (safe_flag) frames_safe++;
    else frames_live++;
  endtask

  always @(posedge clk) begin
    int at, previous;
    at = edge_index % HISTORY;
    previous = (edge_index + HISTORY - 1) % HISTORY;

    // Record what the DUT sees at this edge
    live_history[at]    = live_word;
    table_history[at]   = table_model;
    request_history[at] = safe_request;
    rst_history[at]     = rst;
    if (table_write) table_model[table_index] = table_value;

    // Clock pair runs except in reset
    checks++;
    if (edge_index > 0 && (clock_d0 !== !rst_history[previous] || clock_d1 !== 1'b0)) fail("clock pair pattern");

    if (edge_index > 0 && rst_history[previous]) begin
      checks++;
      if (data_d0 !== 8'h00 || data_d1 !== 8'h00 || frame_d0 !== 1'b0 || frame_d1 !== 1'b0)
        fail("outputs active in reset");
      frame_start  = -1;
      last_start   = -1;
      frame_number = 0;
    end else if (edge_index > 0) begin
      if (frame_d0 === 1'b1) begin
        if (frame_start >= 0 && edge_index - frame_start < 40)
          fail($sformatf("frame marker after %0d cycles", edge_index - frame_start));
        if (last_start >= 0 && edge_index - last_start != 40)
          fail($sformatf("frame gap of %0d cycles", edge_index - last_start));
        frame_start = edge_index;
        marker_bits[0] = frame_d0;
        marker_bits[1] = frame_d1;
      end else if (frame_start >= 0 && edge_index - frame_start < 40) begin
        checks++;
        if (frame_d0 !== 1'b0 || frame_d1 !== 1'b0) fail("frame pair high outside bit 0 and 1");
      end else if (last_start >= 0 && edge_index - last_start > 40) begin
        fail("frames stopped");
        last_start = -1;
      end

      if (frame_start >= 0) begin
        int cycle;
        cycle = edge_index - frame_start;
        for (int pair = 0; pair < 8; pair++) begin
          frame_bits[pair][79 - 2 * cycle]     = data_d0[pair];
          frame_bits[pair][79 - 2 * cycle - 1] = data_d1[pair];
        end
        if (cycle == 39) begin
          check_frame(frame_start);
          last_start = frame_start;
          frame_start = -1;
          frame_number++;
          if ((frames_live + frames_safe) % 1000 == 0)
            $display("tb_link_frame: %0d frames checked, %0d errors", frames_live + frames_safe, errors);
        end
      end
    end
    edge_index++;
  end

  // Stimulus: new sample sets and table writes on the falling edge
  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    begin
      string vectors;
      if ($value$plusargs("vectors=%s", vectors)) check_vectors(vectors);
      else fail("no +vectors file given");
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < 160000; cycle++) begin
      @(negedge clk);
      table_write = 1'b0;
      if ($urandom_range(0, 11) == 0)
        for (int c = 0; c < 32; c++) live_word[c] = 16'($urandom);
      if ($urandom_range(0, 15) == 0) begin
        table_write = 1'b1;
        table_index = 5'($urandom);
        table_value = 16'($urandom);
      end

      // Reset alone, mid-frame, three times
      if (cycle == 40000 || cycle == 90017 || cycle == 130033) begin
        rst = 1'b1;
        resets_seen++;
        $display("tb_link_frame: reset at cycle %0d", cycle);
        repeat (3 + $urandom_range(0, 5)) begin
          @(negedge clk);
          table_write = 1'b0;
        end
        rst = 1'b0;
      end
    end

    checks++;
    if (frames_live < 100 || frames_safe < 100 || safe_switches < 10)
      fail($sformatf("coverage: %0d live frames, %0d safe frames, %0d switches",
                     frames_live, frames_safe, safe_switches));
    $display("tb_link_frame: %0d live frames, %0d safe frames, %0d safe switches, %0d resets",
             frames_live, frames_safe, safe_switches, resets_seen);
    $display("tb_link_frame: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else begin
      $display("RESULT FAIL");
      $fatal(1);
    end
    $finish;
  end

  // Safe request toggles off the clock edges
  initial begin
    #1003.3;
    forever begin
      #($urandom_range(300, 6000) * 1.0 + 0.37);
      safe_request = ~safe_request;
      safe_switches++;
    end
  end

endmodule
