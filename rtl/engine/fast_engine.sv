// Fast subnet engine

module fast_engine
  import engine_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      run,
  input  logic                      restart,
  input  logic                      bank,
  input  logic                      swap_at_tick,

  input  logic                      substep_tick,
  input  logic [6:0][1:0][13:0]     gate_record,
  input  logic [3:0][17:0]          external,

  input  logic                      coef_write,
  input  logic [13:0]               coef_offset,
  input  logic [17:0]               coef_data,
  input  logic                      map_write,
  input  logic [6:0]                map_index,
  input  logic [5:0]                map_data,
  input  logic                      desc_write,
  input  logic [5:0]                desc_index,
  input  logic [31:0]               desc_data,
  output logic                      write_ready,

  output logic                      state_valid,
  output logic [6:0][31:0]          terminal,
  output logic [31:0]               step_count,
  output logic                      step_done,
  output logic                      ready,
  output logic                      plant_fault,
  output logic                      tick_error,

  output logic                      export_valid,
  output logic [1:0]                export_beat,
  output logic [3:0][31:0]          export_word,
  output logic                      export_last,
  output logic                      duty_valid,
  output logic [6:0][5:0]           duty
);

  // ---------------------------------------------------------------- phase

  logic [4:0] phase;
  logic       aligned;

  logic [4:0]  phase_next;

  // Phases 2, 4 and 7 have no event of their own
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] at;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_next = substep_tick ? 5'(TICK_PHASE + 1)
                      : (phase == 5'(STEP_CYCLES - 1)) ? 5'd0 : phase + 5'd1;

  // Keep the phase also one-hot, so wide enables leave a flip-flop directly
  always_ff @(posedge clk) begin
    if (rst) begin
      phase   <= '0;
      at      <= 18'd1;
      aligned <= 1'b0;
    end else begin
      phase   <= phase_next;
      at      <= 18'd1 << phase_next;
      if (substep_tick)
        aligned <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- host writes

  logic              shadow;
  logic [15:0][1:0]  row_write;
  logic [9:0]        write_addr;
  logic [17:0]       write_data;
  logic [1:0]        hold_count;

  assign shadow = ~bank;

  // Register coefficient writes before the fan-out to 32 memories
  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++)
      for (int lane = 0; lane < 2; lane++)
        row_write[row][lane] <= coef_write && coef_offset[13:10] == 4'(row)
                                && coef_offset[9] == 1'(lane);
    write_addr <= {shadow, coef_offset[8:0]};
    write_data <= coef_data;
  end

  // Hold writes for three cycles after a swap because the old bank is still read until phase 10
  always_ff @(posedge clk) begin
    if (rst)
      hold_count <= '0;
    else if (substep_tick && swap_at_tick)
      hold_count <= 2'd2;
    else if (hold_count != 0)
      hold_count <= hold_count - 2'd1;
  end

  assign write_ready = !(substep_tick && swap_at_tick) && hold_count == 0;

  // Keep the topology map and descriptor words 16 to 47 in block RAM. Reads and writes
  // never meet on one word, because writes go to the shadow bank.
  (* ram_style = "block", no_rw_check *) logic [5:0]  map_memory  [256];
  (* ram_style = "block", no_rw_check *) logic [31:0] init_memory [64];

  // Start both memories from zero, as a block RAM does after configuration
  initial begin
    for (int entry = 0; entry < 256; entry++)
      map_memory[entry] = '0;
    for (int word = 0; word < 64; word++)
      init_memory[word] = '0;
  end

  always_ff @(posedge clk) begin
    if (map_write)
      map_memory[{shadow, map_index}] <= map_data;
    if (desc_write && desc_index[5] != desc_index[4])
      init_memory[{shadow, desc_index[5], desc_index[3:0]}] <= desc_data;
  end

  // Descriptor fields per bank. The state rows are fixed, so only a mismatch flag is kept
  // for each row field, reset to the flag of a zero field.
  logic [2:0]       leg_count   [2];
  logic [2:0]       link_count  [2];
  logic [6:0][2:0]  leg_link    [2];
  logic [6:0]       leg_misrow  [2];
  logic [1:0]       link_misrow [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        leg_count[b]   <= '0;
        link_count[b]  <= '0;
        leg_link[b]    <= '0;
        leg_misrow[b]  <= 7'b111_1110;
        link_misrow[b] <= 2'b11;
      end
    end else if (desc_write) begin
      if (desc_index == 6'd0) begin
        leg_count[shadow]  <= desc_data[2:0];
        link_count[shadow] <= desc_data[6:4];
      end else if (desc_index <= 6'd7) begin
        leg_misrow[shadow][desc_index[2:0] - 3'd1] <= desc_data[3:0] != 4'(desc_index - 6'd1);
        leg_link[shadow][desc_index[2:0] - 3'd1]   <= desc_data[6:4];
      end else if (desc_index <= 6'd9) begin
        link_misrow[shadow][desc_index[0]] <= desc_data[3:0] != 4'(6'd23 - desc_index);
      end
    end
  end

  // ---------------------------------------------------------------- tick capture

  // The overflow flag (bit 13) only matters to gate capture, the counts use the first two edges
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0][1:0][13:0] record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][17:0]      external_next;
  logic                  bank_next;

  always_ff @(posedge clk) begin
    if (substep_tick) begin
      record        <= gate_record;
      external_next <= external;
      bank_next     <= bank;
    end
  end

  // ---------------------------------------------------------------- control

  logic        pending, live, fault;
  logic        restart_busy, terminal_busy, prime_pending, prime_active, pass_commit;
  logic [4:0]  restart_count;
  logic        restart_bank;
  logic        bad_plant;
  logic [5:0]  map_entry;

  logic [6:0]  open_now, open_before, pref_now, open_next, pref_next;
  logic [6:0]  gate_now, gate_next;
  logic [6:0][5:0] start_now, drive_upper, drive_lower;
  logic [6:0][5:0] start_next;
  logic [4:0]  topo_now, topo_next;
  logic        topo_valid, plant_refused;
  logic        bank_now;
  logic [2:0]  legs_now, links_now;
  logic [6:0][2:0] leg_link_now;

  logic [6:0]  rise_up, rise_down, zero_cross, both_zero;
  logic [6:0][1:0] history;
  logic [6:0]      leg_block_up, leg_block_down;
  logic [15:0]     row_block_up, row_block_down;

  logic [1:0] bank_refused;

  // Refuse descriptors outside the two-link datapath or off the fixed rows, checked for
  // both banks in advance
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic refused;
      refused = link_count[b] > 3'd2 || 4'(leg_count[b]) + 4'(link_count[b]) > 4'd8;
      for (int leg = 0; leg < LEGS; leg++)
        if (3'(leg) < leg_count[b]
            && (leg_link[b][leg] > 3'd1 || (leg_link[b][leg] == 3'd1 && leg_count[b] == 3'd7)
                || leg_link[b][leg] >= link_count[b] || leg_misrow[b][leg]))
          refused = 1'b1;
      for (int link = 0; link < 2; link++)
        if (3'(link) < link_count[b] && link_misrow[b][link])
          refused = 1'b1;
      bank_refused[b] <= refused;
    end
  end

  assign bad_plant = bank_refused[bank_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      live          <= 1'b0;
      ready         <= 1'b0;
      fault         <= 1'b0;
      tick_error    <= 1'b0;
      restart_busy  <= 1'b0;
      terminal_busy <= 1'b0;
      restart_count <= '0;
      restart_bank  <= 1'b0;
      prime_pending <= 1'b0;
      prime_active  <= 1'b0;
      pass_commit   <= 1'b0;
    end else if (restart) begin
      pending       <= 1'b0;
      live          <= 1'b0;
      ready         <= 1'b0;
      fault         <= 1'b0;
      tick_error    <= 1'b0;
      restart_busy  <= 1'b1;
      terminal_busy <= 1'b0;
      restart_count <= '0;
      restart_bank  <= bank;
      prime_pending <= 1'b0;
      prime_active  <= 1'b0;
      pass_commit   <= 1'b0;
    end else begin
      // Load the initial states, then the initial terminal voltages, through the row adders
      if (restart_busy || terminal_busy)
        restart_count <= restart_count + 5'd1;
      if (restart_busy && restart_count == 5'd17) begin
        restart_busy  <= 1'b0;
        terminal_busy <= 1'b1;
        prime_pending <= 1'b1;
      end
      if (terminal_busy && restart_count == 5'd23)
        terminal_busy <= 1'b0;

      // Run one pass on the initial state before the first step
      if (at[15]) begin
        pass_commit <= (pending && !fault) || (prime_pending && !restart_busy);
        if (prime_pending && !restart_busy) begin
          prime_pending <= 1'b0;
          prime_active  <= 1'b1;
        end
      end
      if (at[6] && prime_active) begin
        prime_active <= 1'b0;
        ready        <= 1'b1;
      end

      // Decide at the tick whether the next step runs. Take no halt here, because run already
      // carries the halt that the sequencer sampled when it planned the step, and a later sample
      // would skip a step that the sequencer and every reader count as run. A step of a faulted
      // engine is still pending, so that it streams the held states, but never commits.
      if (substep_tick) begin
        pending <= run && ready && !restart_busy;
        if (aligned && phase != 5'(TICK_PHASE) && (pending || live)) begin
          tick_error <= 1'b1;
          pending    <= 1'b0;
        end
      end

      // Stop on a missing topology or an unsupported descriptor
      if (at[13] && pending && (!topo_valid || plant_refused))
        fault <= 1'b1;

      if (phase == 5'(STEP_CYCLES - 1)) begin
        live    <= pending && !fault;
        pending <= 1'b0;
      end
    end
  end

  assign plant_fault = fault;

  // ---------------------------------------------------------------- leg modes

  logic [6:0][11:0] upper_edges, lower_edges;
  logic [6:0][5:0]  upper_first, lower_first;

  // Keep the edges of every pin and find its first sample on, the counts follow leg by leg
  always_ff @(posedge clk) begin
    if (at[9]) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        logic [11:0] upper_pair, lower_pair;
        upper_pair       = pin_edges(record[leg][0][11:6], record[leg][0][5:0]);
        lower_pair       = pin_edges(record[leg][1][11:6], record[leg][1][5:0]);
        upper_edges[leg] <= upper_pair;
        lower_edges[leg] <= lower_pair;
        upper_first[leg] <= first_on(record[leg][0][12], upper_pair);
        lower_first[leg] <= first_on(record[leg][1][12], lower_pair);
      end
    end
  end

  logic [6:0]      leg_used, gate_seen, lower_leads;
  logic [6:0][5:0] first_sample;

  // Combine the two pins of each leg
  always_ff @(posedge clk) begin
    if (at[10]) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        leg_used[leg]     <= 3'(leg) < leg_count[bank_next];
        lower_leads[leg]  <= lower_first[leg] < upper_first[leg];
        first_sample[leg] <= (lower_first[leg] < upper_first[leg]) ? lower_first[leg]
                                                                   : upper_first[leg];
        gate_seen[leg]    <= lower_first[leg] < 6'(SAMPLES) || upper_first[leg] < 6'(SAMPLES);
      end
    end
  end

  logic [6:0] open_decided, pref_decided, mask_decided;

  // Choose the modes of the next step. The map address comes straight from this logic,
  // because the block RAM registers it.
  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      open_decided[leg] = open_now[leg];
      pref_decided[leg] = pref_now[leg];
      if (!leg_used[leg]) begin
        open_decided[leg] = open_now[leg];
      end else if (gate_seen[leg]) begin
        open_decided[leg] = 1'b0;
        if (open_now[leg])
          pref_decided[leg] = lower_leads[leg];
      end else if (open_now[leg]) begin
        if (rise_up[leg]) begin
          open_decided[leg] = 1'b0;
          pref_decided[leg] = 1'b1;
        end else if (rise_down[leg]) begin
          open_decided[leg] = 1'b0;
          pref_decided[leg] = 1'b0;
        end
      end else begin
        open_decided[leg] = zero_cross[leg] && !(both_zero[leg] && open_before[leg]);
      end
      mask_decided[leg] = open_decided[leg] && leg_used[leg];
    end
  end

  always_ff @(posedge clk)
    map_entry <= map_memory[{bank_next, mask_decided}];

  always_ff @(posedge clk) begin
    if (at[11]) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        open_next[leg]  <= open_decided[leg];
        pref_next[leg]  <= pref_decided[leg];
        gate_next[leg]  <= gate_seen[leg];
        start_next[leg] <= (leg_used[leg] && open_now[leg] && !open_decided[leg] && gate_seen[leg])
                           ? first_sample[leg] : 6'd0;
      end
    end

    if (at[12]) begin
      topo_next     <= map_entry[4:0];
      topo_valid    <= map_entry[5];
      plant_refused <= bad_plant;
    end
  end

  // Decode the restart clears and the commit a cycle ahead, so wide resets and enables leave
  // flip-flops. A clear acts from the cycle after the restart pulse to the end of the load,
  // one cycle later than the pulse itself, which nothing reads before the first pass.
  logic        busy_next, loading_next, live_next, commit;
  logic [4:0]  count_next;

  // Only the phases of registered enables are decoded ahead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] at_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        clear_early, clear_modes, clear_flags, clear_marks;

  assign busy_next    = !rst && (restart || (restart_busy && restart_count != 5'd17));
  assign loading_next = !rst && (restart || restart_busy || (terminal_busy && restart_count != 5'd23));
  assign count_next   = (rst || restart) ? 5'd0
                        : (restart_busy || terminal_busy) ? restart_count + 5'd1 : restart_count;
  assign live_next   = !rst && !restart && ((phase == 5'(STEP_CYCLES - 1)) ? pending && !fault : live);
  assign at_next     = rst ? 18'd1 : 18'd1 << phase_next;
  assign clear_early = rst || busy_next;

  (* keep *) always_ff @(posedge clk)
    clear_modes <= clear_early;

  (* keep *) always_ff @(posedge clk)
    clear_flags <= clear_early;

  (* keep *) always_ff @(posedge clk)
    clear_marks <= clear_early;

  // A step commits at phase 14 when it is pending and neither an earlier fault nor the check of
  // phase 13 holds the engine
  always_ff @(posedge clk)
    commit <= !rst && !restart && !substep_tick && at[13] && pending && !fault
              && topo_valid && !plant_refused;

  // Commit the decision for the step that runs next
  always_ff @(posedge clk) begin
    if (clear_modes) begin
      open_now    <= '1;
      open_before <= '1;
      gate_now    <= '0;
      pref_now    <= '0;
      start_now   <= '0;
    end else if (commit) begin
      open_before <= open_now;
      open_now    <= open_next;
      gate_now    <= gate_next;
      pref_now    <= pref_next;
      start_now   <= start_next;
    end
  end

  // Count the gate and diode samples one leg a cycle, leg l in phases 14 + l and 15 + l.
  // The pass fetches the counts of leg l in phase 16 + l, and nothing reads them earlier,
  // so they follow the commit of phase 14 leg by leg.
  logic [6:0]        count_hot, count_done;
  logic              committed, count_open;
  logic [6:0]        count_upper, count_rest;
  logic [5:0]        count_start;
  logic [6:0][32:0]  count_term;

  // Hold each leg's edges, levels, first sample and mode in flops that clear outside the
  // cycle before its count, so the count stage starts from an OR of seven terms
  always_ff @(posedge clk)
    for (int leg = 0; leg < LEGS; leg++)
      count_term[leg] <= at[(leg + 13) % STEP_CYCLES]
                         ? {record[leg][0][12], record[leg][1][12], upper_edges[leg],
                            lower_edges[leg], start_next[leg], open_next[leg]}
                         : '0;

  // Count the upper samples and the samples the lower gate leaves free
  always_ff @(posedge clk) begin
    logic [32:0] fields;
    logic        upper_level, lower_level, open_mode;
    logic [11:0] upper_pair, lower_pair;
    logic [5:0]  start;
    fields = '0;
    for (int leg = 0; leg < LEGS; leg++)
      fields |= count_term[leg];
    {upper_level, lower_level, upper_pair, lower_pair, start, open_mode} = fields;

    for (int leg = 0; leg < LEGS; leg++)
      count_hot[leg] <= at[(leg + 13) % STEP_CYCLES];
    if (at[14])
      committed <= commit;
    count_done  <= count_hot;
    count_upper <= on_count(upper_level, upper_pair);
    count_rest  <= on_count(!lower_level, lower_pair);
    count_start <= start;
    count_open  <= open_mode;
  end

  // Take the upper count plus the diode samples, which is the larger of the upper count
  // and the samples left after the lower gate and the open start
  always_ff @(posedge clk) begin
    logic signed [7:0] rest;
    rest = signed'(8'(count_rest)) - signed'(8'(count_start));
    if (clear_modes) begin
      drive_upper <= '0;
      drive_lower <= '0;
    end else if (committed) begin
      for (int leg = 0; leg < LEGS; leg++)
        if (count_done[leg]) begin
          drive_upper[leg] <= count_open ? 6'd0
                              : (rest > signed'(8'(count_upper))) ? rest[5:0] : count_upper[5:0];
          drive_lower[leg] <= count_open ? 6'd0 : count_upper[5:0];
        end
    end
  end

  // Take the descriptor of the loaded bank, then that of every committed step
  always_ff @(posedge clk) begin
    if (restart_busy && restart_count == 5'd17) begin
      bank_now     <= restart_bank;
      legs_now     <= leg_count[restart_bank];
      links_now    <= link_count[restart_bank];
      leg_link_now <= leg_link[restart_bank];
    end else if (commit) begin
      topo_now     <= topo_next;
      bank_now     <= bank_next;
      legs_now     <= leg_count[bank_next];
      links_now    <= link_count[bank_next];
      leg_link_now <= leg_link[bank_next];
    end
  end

  // ---------------------------------------------------------------- coefficient address

  logic [9:0] read_addr;

  always_ff @(posedge clk) begin
    case (phase)
      5'd13:   read_addr <= {bank_next, topo_next, 4'd12};
      5'd14:   read_addr <= {bank_next, topo_next, 4'd13};
      5'd15:   read_addr <= {bank_now, topo_now, 4'd0};
      5'd16:   read_addr <= {bank_now, topo_now, 4'd1};
      5'd17:   read_addr <= {bank_now, topo_now, 4'd2};
      5'd9:    read_addr <= {bank_now, topo_now, 4'd14};
      default: if (phase <= 5'd8) read_addr <= {bank_now, topo_now, 4'(phase + 5'd3)};
    endcase
  end

  // ---------------------------------------------------------------- rows

  logic [6:0][31:0]  row_terminal;
  logic [15:0][31:0] row_state, row_previous;
  logic signed [39:0] row_acc [16];
  logic [4:0]        row_shift [16];
  logic [7:0][33:0]  unit_delta;
  logic [7:0]        unit_round, unit_big, unit_sign;
  // The unit testbench reads the column operands of every step
`ifdef ENGINE_TB
  logic [7:0][17:0]  column_operand /* verilator public_flat_rd */;
`else
  logic [7:0][17:0]  column_operand;
`endif
  logic [17:0]       operand [2];
  logic [31:0]       init_value;
  logic              low_early, high_early, prev_early;
  logic [6:0]        leg_live;

  // Read X0 of row r for cycle r of the load and T0 of leg l for cycle 16 + l
  always_ff @(posedge clk)
    init_value <= init_memory[{restart ? bank : restart_bank, count_next}];

  assign low_early  = at_next[15] && live_next;
  assign high_early = at_next[16] && live_next;
  assign prev_early = busy_next && count_next == 5'd17;

  for (genvar leg = 0; leg < LEGS; leg++) begin : g_live
    assign leg_live[leg] = 3'(leg) < leg_count[restart_bank];
  end

  // Mark the current rows of legs that conduct through a diode alone. Row l holds the current
  // of leg l, so rows 7 to 15 are never marked. Only a running step may change the marks,
  // because the pass reads them with the states.
  always_ff @(posedge clk) begin
    if (clear_marks) begin
      row_block_up[6:0]   <= '0;
      row_block_down[6:0] <= '0;
    end else if (at[10] && live) begin
      row_block_up[6:0]   <= leg_block_up;
      row_block_down[6:0] <= leg_block_down;
    end
  end

  assign row_block_up[15:7]   = '0;
  assign row_block_down[15:7] = '0;

  for (genvar row = 0; row < 16; row++) begin : g_row
    // Rows 7 to 15 carry no terminal voltage
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] terminal_value;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        row_used, terminal_load, terminal_clear;

    // Give leg row l its T0 in cycle 17 + l of the load, or zero for an unused leg
    if (row < LEGS) begin : g_used
      logic terminal_slot;

      assign row_used       = 3'(row) < legs_now;
      assign terminal_slot  = loading_next && count_next == 5'(17 + row);
      assign terminal_load  = terminal_slot && leg_live[row];
      assign terminal_clear = rst || (terminal_slot && !leg_live[row]);
    end else begin : g_unused
      assign row_used       = 1'b0;
      assign terminal_load  = 1'b0;
      assign terminal_clear = 1'b0;
    end

    engine_row #(.LEG_ROW(row < LEGS)) row_unit (
      .clk            (clk),
      .operand        (operand),
      .read_addr      (read_addr),
      .write_en       (row_write[row]),
      .write_addr     (write_addr),
      .write_data     (write_data),
      .acc_clear      (at[14] || restart_busy),
      .shift_load_early  (at_next[12] && !busy_next),
      .shift_clear_early (busy_next),
      .add_load_early    (at_next[13] && !busy_next),
      .add_zero_early    (loading_next),
      .delta_early    ((row < 8 ? low_early : high_early)
                       || (loading_next && count_next == 5'(row + 1))),
      .prev_load_early (prev_early),
      .block_up       (row_block_up[row]),
      .block_down     (row_block_down[row]),
      .leg_used       (row_used),
      .terminal_load_early  (terminal_load),
      .terminal_clear_early (terminal_clear),
      .acc            (row_acc[row]),
      .shift          (row_shift[row]),
      .delta          (unit_delta[row % 8]),
      .delta_round    (unit_round[row % 8]),
      .delta_big      (unit_big[row % 8]),
      .delta_sign     (unit_sign[row % 8]),
      .terminal_value (terminal_value),
      .state          (row_state[row]),
      .previous       (row_previous[row])
    );

    if (row < LEGS) begin : g_leg
      assign row_terminal[row] = terminal_value;
    end
  end

  // Shift rows 0 to 7 in phase 14 and rows 8 to 15 in phase 15, one shifter per row pair
  for (genvar unit = 0; unit < 8; unit++) begin : g_shift
    logic signed [39:0] value;
    logic signed [40:0] shifted;
    logic [4:0]         amount;
    logic               high, loading;

    // Give every shifter its own select flop, one flop for all eight cost 3 ns of routing.
    // Keep stops synthesis from merging the eight flops, which all register at[14].
    always_ff @(posedge clk)
      amount <= at[14] ? row_shift[unit + 8] : row_shift[unit];

    (* keep *) always_ff @(posedge clk)
      high <= at[14];

    (* keep *) always_ff @(posedge clk)
      loading <= loading_next;

    // Shift one guard bit along, it lands on the rounding bit of rnd_sh
    assign value   = high ? row_acc[unit + 8] : row_acc[unit];
    assign shifted = signed'({value, 1'b0}) >>> amount;

    // Keep 34 bits of the shifted sum, big marks a value that saturates any state. During a
    // restart the initial values take the place of the sum, so the rows need no load mux.
    always_ff @(posedge clk) begin
      unit_delta[unit] <= loading ? 34'(signed'(init_value)) : shifted[34:1];
      unit_round[unit] <= !loading && shifted[0];
      unit_big[unit]   <= !loading && !(shifted[40:34] == 7'h00 || shifted[40:34] == 7'h7f);
      unit_sign[unit]  <= value[39];
    end
  end

  logic [13:0] issue_hot;

  // Decode the word of the next operand a cycle ahead of its load, one flop per word
  always_ff @(posedge clk) begin
    for (int word = 0; word < 12; word++)
      issue_hot[word] <= at[(word + 16) % STEP_CYCLES];
    issue_hot[12] <= at[14];
    issue_hot[13] <= at[15];
  end

  // Issue states, then leg and link columns, then the externals of the next step
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [17:0] value;
      value = '0;
      for (int word = 0; word < 8; word++)
        value |= {18{issue_hot[word]}} & row_state[2 * word + lane][31:14];
      for (int pair = 0; pair < 4; pair++)
        value |= {18{issue_hot[8 + pair]}} & column_operand[2 * pair + lane];
      value |= {18{issue_hot[12] && pending}} & external_next[lane];
      value |= {18{issue_hot[13] && pending}} & external_next[2 + lane];
      operand[lane] <= value;
    end
  end

  // ---------------------------------------------------------------- leg and link pass

  // Detect a leg current reaching zero from the sign and zero flags of two steps
  function automatic logic crossing(input logic [1:0] older, input logic [1:0] newer);
    logic older_neg, older_zero, newer_neg, newer_zero;
    {older_neg, older_zero} = older;
    {newer_neg, newer_zero} = newer;
    return (!older_neg && !older_zero && (newer_neg || newer_zero))
           || (older_neg && !newer_neg) || (older_zero && newer_zero);
  endfunction

  // Multiply a 14-bit unsigned value by two bits of a count
  function automatic logic [15:0] pair_low(input logic [1:0] factor, input logic [13:0] value);
    return (factor[0] ? 16'(value) : 16'd0) + (factor[1] ? 16'({value, 1'b0}) : 16'd0);
  endfunction

  // Take 0, 1, 2 or 3 times a signed value for one radix-4 digit of a count
  function automatic logic signed [33:0] digit_wide(input logic [1:0] digit,
                                                   input logic signed [31:0] value,
                                                   input logic signed [33:0] triple);
    case (digit)
      2'd0:    return 34'sd0;
      2'd1:    return 34'(value);
      2'd2:    return 34'(value) <<< 1;
      default: return triple;
    endcase
  endfunction

  // Saturate a 34-bit prediction, flagging the side it clipped
  function automatic logic [33:0] predict(input logic signed [31:0] current,
                                          input logic signed [31:0] half_diff);
    return 34'(current) + 34'(half_diff);
  endfunction

  // Predict both link voltages, rows 15 and 14, by phase 0
  logic [1:0][32:0] link_diff;
  logic [1:0][31:0] link_now, link_predict;

  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      if (at[17]) begin
        link_now[link]  <= row_state[15 - link];
        link_diff[link] <= 33'(signed'(row_state[15 - link])) - 33'(signed'(row_previous[15 - link]));
      end
      if (at[0])
        link_predict[link] <= saturate_state(35'(signed'(predict(link_now[link], link_diff[link][32:1]))),
                                             1'b0, 1'b0);
    end
  end

  // Walk the leg rows one a cycle, leg l is fetched in phase 16 + l
  logic       walk_go;
  logic [2:0] walk_leg;
  logic [6:0] walk_hot;

  always_ff @(posedge clk) begin
    walk_go  <= at[15] || at[16] || at[17] || at[0] || at[1] || at[2] || at[3];
    walk_leg <= at[15] ? 3'd0 : walk_leg + 3'(walk_leg != 3'd6);
    for (int leg = 0; leg < LEGS; leg++)
      walk_hot[leg] <= at[(leg + 15) % STEP_CYCLES];
  end

  logic        fetch_valid, fetch_used, fetch_link, fetch_pref, fetch_open, fetch_gate;
  logic [2:0]  fetch_leg;
  logic [31:0] fetch_state, fetch_previous, fetch_terminal;
  logic [5:0]  fetch_upper, fetch_lower, fetch_start;
  logic [6:0][85:0] leg_term;

  // Fetch the current through a select, because its zero test follows in the next stage
  always_ff @(posedge clk) begin
    logic [31:0] state_value;
    state_value = '0;
    for (int leg = 0; leg < LEGS; leg++)
      state_value |= {32{walk_hot[leg]}} & row_state[leg];
    fetch_valid <= walk_go;
    fetch_leg   <= walk_leg;
    fetch_used  <= walk_leg < legs_now;
    fetch_state <= state_value;
  end

  // Hold the other fields of each leg in flops that clear outside its fetch cycle, so the
  // fetch is an OR of seven terms. The clear maps onto the flops' own reset.
  always_ff @(posedge clk)
    for (int leg = 0; leg < LEGS; leg++)
      leg_term[leg] <= walk_hot[leg] ? {row_previous[leg], row_terminal[leg], drive_upper[leg],
                                        drive_lower[leg], start_now[leg], leg_link_now[leg][0],
                                        pref_now[leg], open_now[leg], gate_now[leg]}
                                     : '0;

  always_comb begin
    logic [85:0] fields;
    fields = '0;
    for (int leg = 0; leg < LEGS; leg++)
      fields |= leg_term[leg];
    {fetch_previous, fetch_terminal, fetch_upper, fetch_lower, fetch_start, fetch_link,
     fetch_pref, fetch_open, fetch_gate} = fields;
  end

  logic        diff_valid, diff_used, diff_link;
  logic [2:0]  diff_leg;
  logic [31:0] diff_state, diff_terminal, diff_rail;
  logic signed [33:0] diff_triple;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] diff_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] diff_low;
  logic [5:0]  diff_nu, diff_np;
  logic [6:0][5:0] duty_next;

  // Difference the current, choose the diode and the counts, update the leg flags
  always_ff @(posedge clk) begin
    logic [1:0]  sign_flags;
    logic        diode_upper;
    logic [31:0] rail;
    sign_flags  = {fetch_state[31], fetch_state == 32'd0};
    diode_upper = sign_flags[1] || (sign_flags[0] && fetch_pref);
    rail        = fetch_link ? row_state[14] : row_state[15];

    // The low 14 bits of the prediction depend on the low 15 bits of the operands only

    diff_valid    <= fetch_valid;
    diff_leg      <= fetch_leg;
    diff_used     <= fetch_valid && fetch_used;
    diff_link     <= fetch_link;
    diff_state    <= fetch_state;
    diff_terminal <= fetch_terminal;
    diff_triple   <= 34'(signed'(fetch_terminal)) + (34'(signed'(fetch_terminal)) <<< 1);
    diff_value    <= 33'(signed'(fetch_state)) - 33'(signed'(fetch_previous));
    diff_low      <= fetch_state[13:0] + 14'((fetch_state[14:0] - fetch_previous[14:0]) >> 1);
    diff_nu       <= diode_upper ? fetch_upper : fetch_lower;
    diff_np       <= fetch_start;

    if (fetch_valid) begin
      leg_block_up[fetch_leg]   <= fetch_used && !fetch_open && !fetch_gate && diode_upper;
      leg_block_down[fetch_leg] <= fetch_used && !fetch_open && !fetch_gate && !diode_upper;
    end

    if (fetch_valid && fetch_used && pass_commit) begin
      history[fetch_leg]    <= sign_flags;
      zero_cross[fetch_leg] <= crossing(history[fetch_leg], sign_flags);
      both_zero[fetch_leg]  <= history[fetch_leg][0] && sign_flags[0];
    end
    if (clear_flags) begin
      history    <= '0;
      zero_cross <= '0;
      both_zero  <= '0;
    end

    diff_rail <= rail;
  end

  // Keep NU of every leg for the duty output, zero while the engine is held in a fault
  always_ff @(posedge clk)
    if (diff_valid)
      duty_next[diff_leg] <= (diff_used && !fault) ? diff_nu : 6'd0;

  // Compare T with the link voltage for the open-mode rules
  always_ff @(posedge clk) begin
    if (clear_flags) begin
      rise_up   <= '0;
      rise_down <= '0;
    end else if (diff_used && pass_commit) begin
      rise_up[diff_leg]   <= signed'(diff_terminal) > signed'(diff_rail);
      rise_down[diff_leg] <= diff_terminal[31];
    end
  end

  logic        split_valid, split_used, split_link, split_high, split_low;
  logic [2:0]  split_leg;
  logic [5:0]  split_nu;
  logic [2:0][15:0]        split_current;
  logic signed [33:0]      split_product [3];
  logic [17:0]             current_top;

  // The low bits of the prediction come from diff_low
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]             current_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  // The products of a count and 18 bits take 24 of the 36 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0]      current_high, voltage_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // Predict the current and start the partial products of NU times its low bits and NP times T
  assign current_ahead = predict(diff_state, diff_value[32:1]);

  always_comb begin
    if (current_ahead[33:31] == 3'b000 || current_ahead[33:31] == 3'b111)
      current_top = current_ahead[31:14];
    else
      current_top = current_ahead[33] ? 18'h20000 : 18'h1ffff;
  end

  always_ff @(posedge clk) begin
    logic [2:0] top;
    top = current_ahead[33:31];
    split_valid <= diff_valid;
    split_used  <= diff_used;
    split_leg   <= diff_leg;
    split_link  <= diff_link;
    split_nu    <= diff_nu;
    split_high  <= top == 3'b001 || top == 3'b010 || top == 3'b011;
    split_low   <= top == 3'b100 || top == 3'b101 || top == 3'b110;
    for (int part = 0; part < 3; part++) begin
      split_current[part] <= pair_low(diff_nu[2 * part +: 2], diff_low);
      split_product[part] <= digit_wide(diff_np[2 * part +: 2], diff_terminal, diff_triple);
    end
  end

  engine_mult current_mult (
    .clk(clk),
    .a  (current_top),
    .b  ({12'd0, diff_nu}),
    .p  (current_high)
  );

  logic        sum_valid, sum_used, sum_link;
  logic [2:0]  sum_leg;
  logic [19:0] sum_current;
  logic signed [37:0] sum_terminal;
  logic [2:0][15:0]   sum_voltage;
  logic [19:0] current_upper, current_total;
  logic [37:0] terminal_upper, terminal_total;

  // Add the partial products on two chains each
  engine_adder #(.WIDTH(20)) current_first (
    .a(20'(split_current[1]) << 2), .b(20'(split_current[2]) << 4), .y(current_upper));
  engine_adder #(.WIDTH(20)) current_second (
    .a(current_upper), .b(20'(split_current[0])), .y(current_total));
  engine_adder #(.WIDTH(38)) terminal_first (
    .a(38'(split_product[1]) <<< 2), .b(38'(split_product[2]) <<< 4), .y(terminal_upper));
  engine_adder #(.WIDTH(38)) terminal_second (
    .a(terminal_upper), .b(38'(split_product[0])), .y(terminal_total));

  // Finish NU times the low current bits and NP times T, start NU times the low link bits
  always_ff @(posedge clk) begin
    logic [13:0] rail_low;
    rail_low = split_link ? link_predict[1][13:0] : link_predict[0][13:0];
    sum_valid <= split_valid;
    sum_used  <= split_used;
    sum_leg   <= split_leg;
    sum_link  <= split_link;
    if (split_high)
      sum_current <= {split_nu, 14'd0} - 20'(split_nu);
    else if (split_low)
      sum_current <= '0;
    else
      sum_current <= current_total;
    sum_terminal <= terminal_total;
    for (int part = 0; part < 3; part++)
      sum_voltage[part] <= pair_low(split_nu[2 * part +: 2], rail_low);
  end

  engine_mult voltage_mult (
    .clk(clk),
    .a  (split_link ? link_predict[1][31:14] : link_predict[0][31:14]),
    .b  ({12'd0, split_nu}),
    .p  (voltage_high)
  );

  logic        low_valid;
  logic [2:0]  low_leg;
  logic [19:0] voltage_upper, voltage_total;
  logic [39:0] low_total, low_sum;

  engine_adder #(.WIDTH(20)) voltage_first (
    .a(20'(sum_voltage[1]) << 2), .b(20'(sum_voltage[2]) << 4), .y(voltage_upper));
  engine_adder #(.WIDTH(20)) voltage_second (
    .a(voltage_upper), .b(20'(sum_voltage[0])), .y(voltage_total));

  // Add NP times T to the low voltage bits here, so the column sum has two operands
  engine_adder #(.WIDTH(40)) low_terms (
    .a(40'(voltage_total)), .b(40'(sum_terminal)), .y(low_total));
  logic signed [27:0] link_high [2];
  logic [22:0]        link_low  [2];

  // Add the leg currents into their links, finish NU times the low link bits
  always_ff @(posedge clk) begin
    low_valid    <= sum_valid && sum_used;
    low_leg      <= sum_leg;
    low_sum      <= low_total;

    for (int link = 0; link < 2; link++) begin
      if (at[1]) begin
        link_high[link] <= '0;
        link_low[link]  <= '0;
      end else if (sum_valid && sum_used && sum_link == 1'(link)) begin
        link_high[link] <= link_high[link] + 28'(signed'(current_high[23:0]));
        link_low[link]  <= link_low[link] + 23'(sum_current);
      end
    end
  end

  // Write the column operands, zero for columns the plant leaves unused
  always_ff @(posedge clk) begin
    if (at[3])
      for (int column = 0; column < 7; column++)
        if (3'(column) >= legs_now)
          column_operand[column] <= 18'd0;

    if (low_valid)
      column_operand[low_leg] <= operand_of((42'(signed'(voltage_high[23:0])) <<< 14)
                                            + 42'(signed'(low_sum)));

    if (at[9]) begin
      column_operand[7] <= (links_now != 3'd0)
                           ? operand_of((42'(link_high[0]) <<< 14) + 42'(link_low[0])) : 18'd0;
      if (links_now == 3'd2)
        column_operand[6] <= operand_of((42'(link_high[1]) <<< 14) + 42'(link_low[1]));
    end
  end

  // Copy the terminal voltages for the output, as zero while a restart loads them
  always_ff @(posedge clk)
    if (at[5] && (clear_marks || terminal_busy))
      terminal <= '0;
    else if (at[5])
      terminal <= row_terminal;

  // ---------------------------------------------------------------- outputs

  // Stream the held states for every step that runs while a plant fault holds the engine, so
  // that each reader still gets one stream per step. The clear acts a cycle after a restart
  // pulse, so the fault, which the pulse clears at once, gates the flag as well.
  logic held, streaming;

  always_ff @(posedge clk)
    if (clear_flags)
      held <= 1'b0;
    else if (at[17])
      held <= pending && fault;

  assign streaming = live || (held && fault);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_valid <= 1'b0;
      step_count  <= '0;
    end else begin
      state_valid <= at[16] && streaming && !restart;
      if (restart)
        step_count <= '0;
      else if (at[15] && live)
        step_count <= step_count + 32'd1;
    end
  end

  assign step_done = state_valid;

  // Keep the row states under one name for hierarchical probes, nothing in the image reads them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][31:0] state;
  /* verilator lint_on UNUSEDSIGNAL */

  assign state = row_state;

  // Stream X(n) in four beats from phase 17, and X0 once after a restart has loaded it
  logic       export_start;
  logic [1:0] export_select;

  assign export_start = !restart && ((at[16] && streaming) || (restart_busy && restart_count == 5'd17));

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      export_valid <= 1'b0;
      export_last  <= 1'b0;
    end else if (export_start) begin
      export_valid <= 1'b1;
      export_last  <= 1'b0;
    end else begin
      export_valid <= export_valid && !export_last;
      export_last  <= export_valid && !export_last && export_select == 2'd3;
    end
  end

  logic [3:0]            export_hot;
  logic [3:0][3:0][31:0] export_term;

  // Capture four rows every cycle, the select runs ahead of the start so it leaves a flop
  always_ff @(posedge clk) begin
    export_select <= ((at_next[16] && (live_next || held)) || (busy_next && count_next == 5'd17))
                     ? 2'd0 : export_select + 2'd1;
    if (rst)
      export_hot <= '0;
    else if ((at_next[16] && (live_next || held)) || (busy_next && count_next == 5'd17))
      export_hot <= 4'b0001;
    else
      export_hot <= {export_hot[2:0], export_hot[3]};
    export_beat   <= export_select;
  end

  // Hold each beat's rows in flops that clear when their beat is not selected, so the
  // 4:1 select becomes a 4-input OR. The clear maps onto the flops' own reset.
  always_ff @(posedge clk)
    for (int beat = 0; beat < 4; beat++)
      for (int word = 0; word < 4; word++)
        export_term[beat][word] <= export_hot[beat] ? row_state[4 * beat + word] : '0;

  always_comb
    for (int word = 0; word < 4; word++)
      export_word[word] = export_term[0][word] | export_term[1][word]
                          | export_term[2][word] | export_term[3][word];

  // Show the duty counts of the step just streamed
  always_ff @(posedge clk) begin
    duty_valid <= !rst && !restart && at[16] && streaming;
    if (at[16] && streaming)
      duty <= duty_next;
  end

endmodule
