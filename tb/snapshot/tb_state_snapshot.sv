// State snapshot testbench

`timescale 1ns/1ps

module tb_state_snapshot;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  bus_req = 1'b0;
  logic                  bus_we = 1'b0;
  logic [19:0]           bus_addr = '0;
  logic [31:0]           bus_wdata = '0;
  logic                  bus_ack;
  logic [31:0]           bus_rdata;
  logic [3:0]            export_valid = '0;
  logic [3:0][1:0]       export_beat = '0;
  logic [3:0][3:0][31:0] export_word = '0;
  logic [3:0]            export_last = '0;
  logic                  node_valid = 1'b0;
  logic [5:0]            node_index = '0;
  logic [31:0]           node_value = '0;
  logic [31:0]           node_step = '0;

  always #5.5555 clk = ~clk;

  state_snapshot dut (
    .clk, .rst, .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
    .export_valid, .export_beat, .export_word, .export_last,
    .node_valid, .node_index, .node_value, .node_step
  );

  string plant;
  int    errors = 0;
  int    checks = 0;
  int    cycle = 0;
  int    worst_ack = 0;
  int    state_snapshots = 0;
  int    node_snapshots = 0;
  int    live_reads = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  always @(posedge clk) cycle++;

  // Complete steps and node sets with the cycle of their first word
  typedef logic [31:0] state_set_t [4][16];
  typedef logic [31:0] node_set_t [64];

  state_set_t step_values [$];
  state_set_t started_values [$];
  int         step_cycle [$];
  node_set_t  node_values [$];
  int         node_cycle [$];
  int         node_m [$];

  // Engine streams every 18 cycles, each engine 0 to 2 cycles late, some broken off
  bit streams_on = 1'b0;

  initial begin
    forever begin
      state_set_t values;
      int         skew [4];
      int         broken_engine, last, first, start_cycle;
      @(negedge clk);
      if (!streams_on) continue;
      for (int e = 0; e < 4; e++) begin
        skew[e] = $urandom_range(0, 2);
        for (int i = 0; i < 16; i++) values[e][i] = $urandom;
      end
      broken_engine = $urandom_range(0, 9) == 0 ? $urandom_range(0, 3) : -1;
      last  = 0;
      first = 3;
      for (int e = 0; e < 4; e++) begin
        if (skew[e] + 3 > last) last = skew[e] + 3;
        if (skew[e] < first) first = skew[e];
      end
      started_values.push_back(values);
      if (started_values.size() > 8) void'(started_values.pop_front());
      for (int k = 0; k < 18; k++) begin
        export_valid = '0;
        export_last  = '0;
        for (int e = 0; e < 4; e++) begin
          int beat;
          beat = k - skew[e];
          export_beat[e] = 2'($urandom);
          for (int j = 0; j < 4; j++) export_word[e][j] = $urandom;
          if (beat >= 0 && beat < 4 && !(e == broken_engine && beat == 2)) begin
            export_valid[e] = 1'b1;
            export_beat[e]  = 2'(beat);
            export_last[e]  = beat == 3;
            for (int j = 0; j < 4; j++) export_word[e][j] = values[e][4 * beat + j];
          end
        end
        if (k == first) start_cycle = cycle;
        if (k == last && broken_engine < 0) begin
          step_values.push_back(values);
          step_cycle.push_back(start_cycle);
          if (step_values.size() > 64) begin
            void'(step_values.pop_front());
            void'(step_cycle.pop_front());
          end
        end
        @(negedge clk);
      end
      export_valid = '0;
      export_last  = '0;
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
  end

  // Node streams at random times, some broken off
  initial begin
    int m;
    m = 0;
    forever begin
      @(negedge clk);
      if (streams_on && $urandom_range(0, 199) == 0) begin
        node_set_t values;
        int        broken, start_cycle;
        broken = $urandom_range(0, 5) == 0 ? $urandom_range(0, 63) : 64;
        start_cycle = cycle;
        m++;
        for (int r = 0; r < 64; r++) begin
          values[r]  = $urandom;
          node_valid = r != broken;
          node_index = 6'(r);
          node_value = values[r];
          node_step  = 32'(m);
          if (r == 63 && broken == 64) begin
            node_values.push_back(values);
            node_cycle.push_back(start_cycle);
            node_m.push_back(m);
          end
          @(negedge clk);
        end
        node_valid = 1'b0;
      end
    end
  end

  // Register bus master, with the cycle of the request
  task automatic bus_access(input bit write, input logic [19:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int request_cycle, output bit acknowledged);
    int waited;
    @(negedge clk);
    bus_req   = 1'b1;
    bus_we    = write;
    bus_addr  = address;
    bus_wdata = data;
    request_cycle = cycle;
    @(negedge clk);
    bus_req = 1'b0;
    waited = 1;
    acknowledged = 1'b0;
    while (waited <= 8) begin
      if (bus_ack) begin
        acknowledged = 1'b1;
        read_data = bus_rdata;
        break;
      end
      @(negedge clk);
      waited++;
    end
    checks++;
    if (!acknowledged) fail($sformatf("no ack for %s %05h", write ? "write" : "read", address));
    else if (waited > 4) fail($sformatf("ack for %05h after %0d cycles", address, waited));
    if (waited > worst_ack && acknowledged) worst_ack = waited;
  endtask

  task automatic bus_read(input logic [19:0] address, output logic [31:0] value);
    int unused_cycle;
    bit acknowledged;
    bus_access(1'b0, address, '0, value, unused_cycle, acknowledged);
  endtask

  task automatic wait_status(input int bit_index);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      bus_read(20'h00410, status);
      polls++;
    end while (!status[bit_index] && polls < 3000);
    checks++;
    if (!status[bit_index]) fail($sformatf("status bit %0d never set", bit_index));
  endtask

  // Take a state snapshot and read it back twice, the second time a few steps later
  task automatic state_snapshot_check();
    logic [31:0] value;
    int          request_cycle, chosen;
    bit          acknowledged;
    state_set_t  expected;
    bus_access(1'b1, 20'h00400, 32'h1, value, request_cycle, acknowledged);
    wait_status(0);
    chosen = -1;
    for (int k = 0; k < step_cycle.size(); k++)
      if (step_cycle[k] > request_cycle) begin
        chosen = k;
        break;
      end
    if (plant == "late" && chosen > 0) chosen--;
    checks++;
    if (chosen < 0) begin
      fail("no complete step after the request");
      return;
    end
    expected = step_values[chosen];
    // Read the last-written words of every engine first, right after the status bit, then in order
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 64; k++) begin
        int e, i;
        e = pass == 0 ? k % 4 : k / 16;
        i = pass == 0 ? 15 - k / 4 : k % 16;
        bus_read(20'h00400 + 20'(32 * e + i), value);
        checks++;
        if (value !== expected[e][i])
          fail($sformatf("snapshot engine %0d state %0d: %08h, expected %08h", e, i, value, expected[e][i]));
      end
      repeat ($urandom_range(20, 80)) @(negedge clk);
    end
    state_snapshots++;
  endtask

  task automatic node_snapshot_check();
    logic [31:0] value;
    int          request_cycle, chosen, expected_m;
    bit          acknowledged;
    node_set_t   expected;
    bus_access(1'b1, 20'h00400, 32'h2, value, request_cycle, acknowledged);
    wait_status(1);
    chosen = -1;
    for (int k = 0; k < node_cycle.size(); k++)
      if (node_cycle[k] > request_cycle) begin
        chosen = k;
        break;
      end
    if (plant == "late" && chosen > 0) chosen--;
    checks++;
    if (chosen < 0) begin
      fail("no complete node set after the request");
      return;
    end
    expected   = node_values[chosen];
    expected_m = node_m[chosen];
    bus_read(20'h00411, value);
    checks++;
    if (value !== 32'(expected_m)) fail($sformatf("node snapshot step %0d, expected %0d", value, expected_m));
    for (int r = 0; r < 64; r++) begin
      bus_read(20'h00480 + 20'(r), value);
      checks++;
      if (value !== expected[r])
        fail($sformatf("snapshot node %0d: %08h, expected %08h", r, value, expected[r]));
    end
    node_snapshots++;
  endtask

  initial begin
    logic [31:0] value;
    int          request_cycle;
    bit          acknowledged;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    repeat (3) @(negedge clk);
    rst = 1'b0;
    streams_on = 1'b1;
    repeat (200) @(negedge clk);

    // Live reads follow the streams: a word is from one of the last two complete steps
    $display("tb_state_snapshot: live reads");
    bus_access(1'b1, 20'h00400, 32'h0, value, request_cycle, acknowledged);
    for (int k = 0; k < 200; k++) begin
      int e, i, size;
      bit found;
      e = $urandom_range(0, 3);
      i = $urandom_range(0, 15);
      bus_read(20'h00400 + 20'(32 * e + i), value);
      size = started_values.size();
      found = 1'b0;
      for (int back = 1; back <= 3 && back <= size; back++)
        if (started_values[size - back][e][i] === value) found = 1'b1;
      checks++;
      if (!found) fail($sformatf("live read engine %0d state %0d: %08h from no recent step", e, i, value));
      live_reads++;
    end

    // Snapshots, states and nodes in turn; the second state request comes while the
    // first snapshot is still frozen
    for (int round = 0; round < 24; round++) begin
      $display("tb_state_snapshot: round %0d", round);
      state_snapshot_check();
      repeat ($urandom_range(0, 17)) @(negedge clk);
      state_snapshot_check();
      node_snapshot_check();
    end

    // Unused words read 0, other units' addresses get no ack
    bus_read(20'h00412, value);
    checks++;
    if (value !== 32'h0) fail($sformatf("unused word 0x00412 reads %08h", value));
    bus_read(20'h0043f, value);
    checks++;
    if (value !== 32'h0) fail($sformatf("unused word 0x0043f reads %08h", value));
    begin
      logic [19:0] other [3];
      other = '{20'h003ff, 20'h004c0, 20'h10400};
      for (int k = 0; k < 3; k++) begin
        @(negedge clk);
        bus_req  = 1'b1;
        bus_we   = 1'b0;
        bus_addr = other[k];
        @(negedge clk);
        bus_req = 1'b0;
        repeat (6) begin
          checks++;
          if (bus_ack) fail($sformatf("ack for foreign address %05h", other[k]));
          if (bus_rdata !== 32'h0) fail($sformatf("rdata %08h without an ack", bus_rdata));
          @(negedge clk);
        end
      end
    end

    $display("tb_state_snapshot: %0d state snapshots, %0d node snapshots, %0d live reads, ack within %0d cycles",
             state_snapshots, node_snapshots, live_reads, worst_ack);
    $display("tb_state_snapshot: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else begin
      $display("RESULT FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
