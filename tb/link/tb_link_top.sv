// Link end-to-end testbench

`timescale 1ns/1ps

module tb_link_top;
  import tb_link_pkg::*;

  localparam int STEPS = 8192;
  localparam int RING = 512;

  logic               solve_clk = 1'b0;
  logic               mem_clk = 1'b0;
  logic               solve_rst = 1'b1;
  logic               mem_rst = 1'b1;
  logic               bus_req = 1'b0;
  logic               bus_we = 1'b0;
  logic [19:0]        bus_addr = '0;
  logic [31:0]        bus_wdata = '0;
  logic               bus_ack;
  logic [31:0]        bus_rdata;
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
  logic               safe_request = 1'b0;
  logic [7:0]         data_d0, data_d1;
  logic               frame_d0, frame_d1, clock_d0, clock_d1, safe_active;

  link_top #(.EXT_LAG(1)) dut (
    .solve_clk, .solve_rst, .mem_clk, .mem_rst, .bus_req, .bus_we, .bus_addr, .bus_wdata,
    .bus_ack, .bus_rdata, .export_valid, .export_beat, .export_word, .export_last, .leg_duty,
    .node_valid, .node_release, .node_index, .node_value, .substep_tick, .ext_value, .gate_level, .safe_request,
    .data_d0, .data_d1, .frame_d0, .frame_d1, .clock_d0, .clock_d1, .safe_active
  );

  string plant;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR at %0t: %s", $time, message);
  endtask

  // Clocks: mem_clk period wanders so its phase to solve_clk drifts; solve_clk can be stopped
  bit  solve_running = 1'b1;
  real drift = 0.0;

  initial forever begin
    if (solve_running) begin
      #5.5555 solve_clk = 1'b1;
      #5.5555 solve_clk = 1'b0;
    end else #11.111;
  end

  initial begin
    #3.1;
    forever begin
      #(5.0 + drift) mem_clk = 1'b1;
      #(5.0 + drift) mem_clk = 1'b0;
      drift += ($urandom_range(0, 2) - 1) * 0.004;
      if (drift > 0.3) drift = 0.3;
      if (drift < -0.3) drift = -0.3;
    end
  end

  // Register bus master
  task automatic bus_access(input bit write, input logic [19:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited;
    @(negedge solve_clk);
    bus_req   = 1'b1;
    bus_we    = write;
    bus_addr  = address;
    bus_wdata = data;
    @(negedge solve_clk);
    bus_req = 1'b0;
    waited = 0;
    acknowledged = 1'b0;
    while (waited < 40) begin
      if (bus_ack) begin
        acknowledged = 1'b1;
        read_data = bus_rdata;
        break;
      end
      @(negedge solve_clk);
      waited++;
    end
    if (acknowledged) @(negedge solve_clk);
  endtask

  task automatic bus_write(input logic [19:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          acknowledged;
    bus_access(1'b1, address, data, unused, acknowledged);
    checks++;
    if (!acknowledged) fail($sformatf("no ack for write to %05h", address));
  endtask

  task automatic bus_expect(input logic [19:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit          acknowledged;
    bus_access(1'b0, address, 32'h0, value, acknowledged);
    checks++;
    if (!acknowledged) fail($sformatf("no ack for read of %05h", address));
    else if (value !== expected) fail($sformatf("read %05h: %08h, expected %08h", address, value, expected));
  endtask

  // Configuration and safe-value model
  logic [7:0]         source_model [32];
  logic signed [17:0] gain_model   [32];
  logic signed [15:0] offset_model [32];
  logic [15:0]        safe_model   [32];
  logic [15:0]        safe_before  [32];
  realtime            safe_due     [32];
  realtime            safe_written = 0;

  task automatic configure(input int channel);
    source_model[channel] = 8'($urandom_range(0, 255));
    gain_model[channel]   = $urandom_range(0, 3) == 0 ? 18'($urandom) : 18'($urandom_range(0, 8191)) - 18'sd4096;
    offset_model[channel] = 16'($urandom);
    bus_write(20'h00100 + 20'(4 * channel), 32'(source_model[channel]));
    bus_write(20'h00101 + 20'(4 * channel), 32'(unsigned'(gain_model[channel])) | 32'hfffc0000);
    bus_write(20'h00102 + 20'(4 * channel), 32'(unsigned'(offset_model[channel])));
  endtask

  task automatic set_safe(input int channel, input logic [15:0] value);
    note_safe(channel, value, $realtime + 5000.0);
    bus_write(20'h00200 + 20'(channel), 32'(value));
  endtask

  // Until its due time a channel may still show the value before the write
  task automatic note_safe(input int channel, input logic [15:0] value, input realtime due);
    safe_before[channel] = safe_model[channel];
    safe_model[channel]  = value;
    safe_due[channel]    = due;
    safe_written         = $realtime;
  endtask

  // Slow-network nodes, streamed once before the plant steps
  logic signed [31:0] node_model [64];

  task automatic stream_nodes();
    for (int r = 0; r < 64; r++) begin
      @(negedge solve_clk);
      node_model[r] = 32'($urandom);
      node_valid = 1'b1;
      node_index = 6'(r);
      node_value = node_model[r];
    end
    @(negedge solve_clk);
    node_valid = 1'b0;
  endtask

  // Engine streams and external stimulus, one sub-step every 18 solve cycles
  logic [15:0] y_history [STEPS][32];
  realtime     ready_time [STEPS];
  int          steps_done = 0;
  bit          stepping = 1'b0;

  initial begin
    logic signed [31:0] e_now [16], e_previous [16];
    logic [51:0]        level_now, level_previous;
    logic signed [31:0] x_next [4][16];
    logic [5:0]         duty_next [4][7];
    for (int p = 0; p < 16; p++) e_previous[p] = '0;
    level_previous = '0;
    wait (stepping);
    forever begin
      // Tick n with E(n), then the streams of step n-1, which pair with E(n-1)
      @(negedge solve_clk);
      for (int p = 0; p < 16; p++) e_now[p] = 32'($urandom);
      level_now = {$urandom, $urandom};
      substep_tick = 1'b1;
      for (int p = 0; p < 16; p++) ext_value[p] = e_now[p];
      gate_level = level_now;
      @(negedge solve_clk);
      substep_tick = 1'b0;
      if (steps_done < STEPS) begin
        for (int e = 0; e < 4; e++) begin
          for (int i = 0; i < 16; i++) x_next[e][i] = 32'($urandom);
          for (int l = 0; l < 7; l++) duty_next[e][l] = 6'($urandom_range(0, 60));
        end
        for (int beat = 0; beat < 4; beat++) begin
          @(negedge solve_clk);
          export_valid = 4'hf;
          export_last  = beat == 3 ? 4'hf : 4'h0;
          for (int e = 0; e < 4; e++) begin
            export_beat[e] = 2'(beat);
            for (int j = 0; j < 4; j++) export_word[e][j] = x_next[e][4 * beat + j];
            for (int l = 0; l < 7; l++) leg_duty[e][l] = duty_next[e][l];
          end
        end
        for (int c = 0; c < 32; c++) begin
          logic signed [31:0] value;
          int                 source;
          source = source_model[c];
          value = source < 64 ? x_next[source >> 4][source & 15]
                : source < 80 ? e_previous[source - 64]
                : source < 108 ? 32'(duty_next[(source - 80) / 7][(source - 80) % 7]) << 16
                : source < 128 ? 0
                : source < 192 ? node_model[source - 128]
                : source < 244 ? (level_previous[source - 192] ? 32'h0001_0000 : 0)
                : 0;
          y_history[steps_done][c] = scale(value, gain_model[c], offset_model[c], 1'b1);
        end
        ready_time[steps_done] = $realtime;
        steps_done++;
        @(negedge solve_clk);
        export_valid = 4'h0;
        export_last  = 4'h0;
        repeat (11) @(negedge solve_clk);
      end else begin
        repeat (16) @(negedge solve_clk);
      end
      e_previous = e_now;
      level_previous = level_now;
    end
  end

  // Frame monitor on mem_clk
  realtime     edge_time [RING];
  logic        request_at [RING];
  int          edge_index = 0;
  logic [79:0] frame_bits [8];
  bit          marker_odd;
  int          frame_start = -1;
  int          last_start = -1;
  int          frame_number = 0;
  int          frames_live = 0;
  int          frames_safe = 0;
  int          worst_age_steps = 0;
  realtime     worst_age = 0;
  logic [3:0]  card_nibbles [8][16];
  int          card_rotations = 0;
  int          card_matches = 0;
  bit          mem_was_reset = 1'b0;
  bit          mem_was_reset_any = 1'b1;
  realtime     exempt_until = 0;

  task automatic check_frame(input int start);
    bit safe_flag;
    safe_flag = frame_bits[0][79 - 64];
    for (int pair = 0; pair < 8; pair++) begin
      logic [79:0] bits;
      bits = frame_bits[pair];
      checks++;
      if (bits[7:0] !== crc8_bytes(bits[79:8], 8'h07)) fail($sformatf("frame %0d pair %0d: CRC", frame_number, pair));
      checks++;
      if (bits[79 - 64] !== safe_flag) fail("safe flag differs between pairs");
      checks++;
      if (bits[14:12] !== 3'(frame_number % 8)) fail($sformatf("frame %0d: count %0d", frame_number, bits[14:12]));
      card_nibbles[pair][frame_number % 16] = bits[11:8];

      for (int k = 0; k < 4; k++) begin
        int          channel, load;
        logic [15:0] word;
        channel = 4 * pair + k;
        word = bits[79 - 16 * k -: 16];
        load = (start - 2 + 8 * k) % RING;
        checks++;
        if (safe_flag) begin
          logic [15:0] expected;
          expected = plant == "safe" ? safe_model[channel] + 16'd1 : safe_model[channel];
          if (edge_time[load] > safe_due[channel] && word !== expected)
            fail($sformatf("safe frame channel %0d: %04h, expected %04h", channel, word, expected));
          else if (word !== expected && word !== safe_before[channel])
            fail($sformatf("safe frame channel %0d: %04h, neither %04h nor the earlier %04h", channel, word,
                           expected, safe_before[channel]));
        end else begin
          int found;
          found = -2;
          for (int n = steps_done - 1; n >= 0 && n >= steps_done - 8; n--)
            if (ready_time[n] < edge_time[load] && y_history[n][channel] === word) begin
              found = n;
              break;
            end
          if (found == -2 && word === 16'h0000) found = -1;
          if (found == -2) begin
            fail($sformatf("frame %0d channel %0d: %04h matches no recent step", frame_number, channel, word));
          end else if (found + 1 < steps_done && ready_time[found + 1] < edge_time[load] - 300.0 &&
                       edge_time[load] > exempt_until) begin
            fail($sformatf("frame %0d channel %0d: step %0d is stale", frame_number, channel, found));
          end else if (found >= 0 && edge_time[load] > exempt_until &&
                       edge_time[load] - ready_time[found] > worst_age) begin
            worst_age = edge_time[load] - ready_time[found];
          end
        end
      end
    end

    // Safe flag follows the request level seen 4 edges before the frame
    checks++;
    if (request_at[(start - 4) % RING] === request_at[(start - 6) % RING] &&
        safe_flag !== request_at[(start - 4) % RING])
      fail($sformatf("frame %0d: safe flag %0b against request %0b", frame_number, safe_flag,
                     request_at[(start - 4) % RING]));
    checks++;
    if (marker_odd !== (frame_number % 16 == 0)) fail($sformatf("frame %0d: frame pair bit 1", frame_number));

    // Card side: rebuild the safe table from a whole rotation
    if (frame_number % 16 == 15 && $realtime - safe_written > 12000.0) begin
      card_rotations++;
      for (int pair = 0; pair < 8; pair++)
        for (int slot = 0; slot < 4; slot++) begin
          logic [15:0] rebuilt;
          rebuilt = {card_nibbles[pair][4 * slot], card_nibbles[pair][4 * slot + 1],
                     card_nibbles[pair][4 * slot + 2], card_nibbles[pair][4 * slot + 3]};
          checks++;
          if (rebuilt !== safe_model[4 * pair + slot])
            fail($sformatf("card rebuilt safe value %0d as %04h, expected %04h", 4 * pair + slot, rebuilt,
                           safe_model[4 * pair + slot]));
          else card_matches++;
        end
    end
    if (safe_flag) frames_safe++;
    else frames_live++;
  endtask

  always @(posedge mem_clk) begin
    int at;
    at = edge_index % RING;
    edge_time[at]  = $realtime;
    request_at[at] = safe_request;
    checks++;
    if (clock_d0 !== !mem_was_reset_any || clock_d1 !== 1'b0) fail("clock pair pattern");
    mem_was_reset_any = mem_rst;

    if (mem_rst) begin
      mem_was_reset = 1'b1;
    end else if (mem_was_reset) begin
      // The serializer still shows reset in the first cycle after it
      mem_was_reset = 1'b0;
      frame_start = -1;
      last_start = -1;
      frame_number = 0;
    end else begin
      if (frame_d0 === 1'b1) begin
        if (last_start >= 0 && edge_index - last_start != 40)
          fail($sformatf("frame gap of %0d cycles", edge_index - last_start));
        frame_start = edge_index;
        marker_odd = frame_d1;
      end else if (frame_start < 0 && last_start >= 0 && edge_index - last_start > 40) begin
        fail("frames stopped while mem_clk runs");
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
          if ((frames_live + frames_safe) % 500 == 0)
            $display("tb_link_top: %0d frames checked, %0d errors", frames_live + frames_safe, errors);
        end
      end
    end
    edge_index++;
  end

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // Safe-value writes during a mem_clk reset and their arrival in the mem_clk table
  int          reset_channels [3];
  logic [15:0] safe_model_pending [32];
  realtime     delivered [32];
  bit          watching [32];
  realtime     worst_delivery = 0;

  always @(posedge mem_clk)
    if (dut.safe_cdc.table_write && watching[dut.safe_cdc.table_index] &&
        dut.safe_cdc.table_value === safe_model_pending[dut.safe_cdc.table_index]) begin
      delivered[dut.safe_cdc.table_index] = $realtime;
      watching[dut.safe_cdc.table_index]  = 1'b0;
    end

  // Write a safe value and count the cycles from the request to its ack, -1 for none
  task automatic safe_write_timed(input int channel, input logic [15:0] value, output int cycles);
    safe_model_pending[channel] = value;
    @(negedge solve_clk);
    bus_req   = 1'b1;
    bus_we    = 1'b1;
    bus_addr  = 20'h00200 + 20'(channel);
    bus_wdata = 32'(value);
    @(negedge solve_clk);
    bus_req = 1'b0;
    cycles = -1;
    for (int waited = 1; waited <= 40; waited++) begin
      if (bus_ack) begin
        cycles = waited;
        break;
      end
      @(negedge solve_clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    for (int c = 0; c < 32; c++) begin
      safe_model[c]  = '0;
      safe_before[c] = '0;
      safe_due[c]    = 0;
    end
    #50;
    @(negedge mem_clk) mem_rst = 1'b0;
    @(negedge solve_clk) solve_rst = 1'b0;

    // Configure and read back
    $display("tb_link_top: configure 32 channels and safe values");
    for (int c = 0; c < 32; c++) configure(c);
    for (int c = 0; c < 32; c++) set_safe(c, 16'($urandom));
    for (int k = 0; k < 8; k++) begin
      int c;
      c = $urandom_range(0, 31);
      bus_expect(20'h00100 + 20'(4 * c), 32'(source_model[c]));
      bus_expect(20'h00101 + 20'(4 * c), 32'(unsigned'(gain_model[c])));
      bus_expect(20'h00102 + 20'(4 * c), 32'(unsigned'(offset_model[c])));
      bus_expect(20'h00103 + 20'(4 * c), 32'h0);
      bus_expect(20'h00200 + 20'(c), 32'(safe_model[c]));
    end

    // Addresses of other units get no ack
    begin
      logic [19:0] other [4];
      other = '{20'h00180, 20'h00220, 20'h000ff, 20'h10100};
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value;
        bit          acknowledged;
        bus_access(1'b0, other[i], 32'h0, value, acknowledged);
        checks++;
        if (acknowledged) fail($sformatf("ack for foreign address %05h", other[i]));
      end
    end

    // Live frames
    $display("tb_link_top: node stream, then live frames");
    stream_nodes();
    stepping = 1'b1;
    wait_ns(20000);

    // Safe state and back
    $display("tb_link_top: safe request");
    #3.3 safe_request = 1'b1;
    wait_ns(8000);
    safe_request = 1'b0;
    wait_ns(4000);

    // New safe values while live, seen by the card after a rotation
    $display("tb_link_top: rewrite safe values");
    for (int c = 0; c < 32; c += 3) set_safe(c, 16'($urandom));
    wait_ns(16000);

    // solve_clk reset alone, with a write in its first cycle
    $display("tb_link_top: solve_clk reset alone");
    @(negedge solve_clk) solve_rst = 1'b1;
    exempt_until = $realtime + 1000.0;
    repeat (7) @(negedge solve_clk);
    solve_rst = 1'b0;
    bus_req = 1'b1;
    bus_we = 1'b1;
    bus_addr = 20'h00205;
    bus_wdata = 32'h00005a5a;
    note_safe(5, 16'h5a5a, $realtime + 5000.0);
    @(negedge solve_clk);
    bus_req = 1'b0;
    checks++;
    if (!bus_ack) fail("no ack for the write in the first cycle after reset");
    wait_ns(3000);
    bus_expect(20'h00205, 32'h00005a5a);
    wait_ns(12000);

    // mem_clk reset alone, with safe-value writes early in it and in its last cycles
    $display("tb_link_top: mem_clk resets alone with safe-value writes during them");
    safe_request = 1'b1;
    wait_ns(2000);
    for (int lead = 0; lead < 4; lead++) begin
      int          channel;
      logic [15:0] value;
      realtime     release_time;
      @(negedge mem_clk) mem_rst = 1'b1;
      repeat (4) @(negedge mem_clk);

      // Two writes early in the reset, and one whose request is lead cycles before the release
      for (int k = 0; k < 3; k++) begin
        int ack_cycles;
        channel = (7 * lead + 11 * k + 3) % 32;
        value   = 16'($urandom);
        if (k == 2) repeat (20) @(negedge solve_clk);
        safe_write_timed(channel, value, ack_cycles);
        reset_channels[k] = channel;
        checks++;
        if (ack_cycles < 0 || ack_cycles > 2)
          fail($sformatf("safe-value write to channel %0d in mem_clk reset: ack after %0d cycles", channel,
                         ack_cycles));
        checks++;
        if (!mem_rst) fail("test error: mem_clk reset ended before a write");
        if (k == 2) begin
          repeat (lead) @(negedge solve_clk);
          @(negedge mem_clk) mem_rst = 1'b0;
        end
      end
      release_time = $realtime;
      exempt_until = $realtime + 600.0;
      for (int k = 0; k < 3; k++) begin
        delivered[reset_channels[k]] = 0;
        watching[reset_channels[k]]  = 1'b1;
        note_safe(reset_channels[k], safe_model_pending[reset_channels[k]], release_time + 2200.0);
      end
      wait_ns(3000);

      // Every write reached the mem_clk table within 2.2 us of the release
      for (int k = 0; k < 3; k++) begin
        realtime took;
        channel = reset_channels[k];
        took = delivered[channel] - release_time;
        checks++;
        if (watching[channel] || took > 2200.0)
          fail($sformatf("safe value of channel %0d written during the mem_clk reset not in the table %0.1f ns after the release",
                         channel, watching[channel] ? 3000.0 : took));
        else if (took > worst_delivery) worst_delivery = took;
        bus_expect(20'h00200 + 20'(channel), 32'(safe_model[channel]));
      end
    end
    safe_request = 1'b0;
    $display("tb_link_top: writes during mem_clk resets reached the table at most %0.1f ns after the release",
             worst_delivery);
    wait_ns(16000);

    // solve_clk stops, the link keeps sending, then goes safe
    $display("tb_link_top: solve_clk stopped");
    solve_running = 1'b0;
    exempt_until = $realtime + 1.0e6;
    wait_ns(5000);
    safe_request = 1'b1;
    wait_ns(8000);
    checks++;
    if (!safe_active) fail("not in safe state with solve_clk stopped");
    solve_running = 1'b1;
    @(negedge solve_clk) solve_rst = 1'b1;
    repeat (5) @(negedge solve_clk);
    solve_rst = 1'b0;
    exempt_until = $realtime + 1000.0;
    safe_request = 1'b0;
    wait_ns(10000);

    checks++;
    if (frames_live < 150 || frames_safe < 30 || card_rotations < 5)
      fail($sformatf("coverage: %0d live frames, %0d safe frames, %0d rotations", frames_live, frames_safe,
                     card_rotations));
    $display("tb_link_top: %0d steps, %0d live frames, %0d safe frames, %0d card rotations (%0d values rebuilt)",
             steps_done, frames_live, frames_safe, card_rotations, card_matches);
    $display("tb_link_top: oldest sample at its word start %0.1f ns after its last engine strobe", worst_age);
    $display("tb_link_top: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else begin
      $display("RESULT FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
