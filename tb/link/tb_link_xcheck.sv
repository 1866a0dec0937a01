// Four-state check after reset

`timescale 1ns/1ps

module tb_link_xcheck;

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
  logic [5:0]            node_index = '0;
  logic [31:0]           node_value = '0;
  logic                  substep_tick = 1'b0;
  logic [15:0][31:0]     ext_value = '0;
  logic [51:0]           gate_level = '0;
  logic               safe_request = 1'b0;
  logic [7:0]         data_d0, data_d1;
  logic               frame_d0, frame_d1, clock_d0, clock_d1, safe_active;

  integer errors = 0;
  integer checks = 0;
  integer frames = 0;

  always #5.5555 solve_clk = ~solve_clk;
  always #5 mem_clk = ~mem_clk;

  link_top dut (
    .solve_clk, .solve_rst, .mem_clk, .mem_rst, .bus_req, .bus_we, .bus_addr, .bus_wdata,
    .bus_ack, .bus_rdata, .export_valid, .export_beat, .export_word, .export_last, .leg_duty,
    .node_valid, .node_index, .node_value, .substep_tick, .ext_value, .gate_level, .safe_request,
    .data_d0, .data_d1, .frame_d0, .frame_d1, .clock_d0, .clock_d1, .safe_active
  );

  // Outputs must be known on every edge after the first one out of reset
  always @(posedge mem_clk)
    if (!mem_rst) begin
      checks = checks + 1;
      if ((^{data_d0, data_d1, frame_d0, frame_d1, clock_d0, clock_d1, safe_active}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("ERROR at %0t: unknown link output", $time);
      end
      if (frame_d0 === 1'b1) frames = frames + 1;
    end

  always @(posedge solve_clk)
    if (!solve_rst) begin
      checks = checks + 1;
      if ((^{bus_ack, bus_rdata}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("ERROR at %0t: unknown bus output", $time);
      end
    end

  integer       step;
  logic [511:0] words;
  string  plant;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    #100;
    @(negedge mem_clk) mem_rst = 1'b0;
    @(negedge solve_clk) solve_rst = 1'b0;

    // Configure one channel from an external source
    @(negedge solve_clk);
    bus_req = 1'b1; bus_we = 1'b1; bus_addr = 20'h00104; bus_wdata = 32'd66;
    @(negedge solve_clk);
    bus_req = 1'b0;
    @(negedge solve_clk);
    bus_req = 1'b1; bus_we = 1'b1; bus_addr = 20'h00105; bus_wdata = 32'h00010000;
    @(negedge solve_clk);
    bus_req = 1'b0;

    for (step = 0; step < 60; step = step + 1) begin
      @(negedge solve_clk);
      substep_tick = 1'b1;
      for (int p = 0; p < 16; p = p + 1) ext_value[p] = 32'(step * 4096 + p);
      if (plant == "x") ext_value[2] = 32'hxxxxxxxx;
      @(negedge solve_clk);
      substep_tick = 1'b0;
      for (int beat = 0; beat < 4; beat = beat + 1) begin
        @(negedge solve_clk);
        export_valid = 4'hf;
        export_last  = beat == 3 ? 4'hf : 4'h0;
        export_beat = {4{2'(beat)}};
        for (int k = 0; k < 16; k = k + 1) words[32 * k +: 32] = 32'(step + 4 * beat + k % 4);
        export_word = words;
      end
      @(negedge solve_clk);
      export_valid = 4'h0;
      export_last  = 4'h0;
      repeat (11) @(negedge solve_clk);
      if (step == 30) safe_request = 1'b1;
    end

    if (frames < 20) begin
      errors = errors + 1;
      $display("ERROR: only %0d frames", frames);
    end
    $display("tb_link_xcheck: %0d frames, %0d checks, %0d errors", frames, checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else $display("RESULT FAIL");
    $finish;
  end

endmodule
