// Fast subnet engine

module fast_engine
  import engine_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      run,
  input  logic                      restart,
  input  logic                      halt,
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
  output logic [15:0][31:0]         state,
  output logic [6:0][31:0]          terminal,
  output logic [31:0]               step_count,
  output logic                      step_done,
  output logic                      ready,
  output logic                      plant_fault,
  output logic                      tick_error,

  input  logic [3:0]                read_row,
  output logic [31:0]               read_state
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

  // Keep the map in distributed RAM, since its read is registered synthesis would take a block
  (* ram_style = "distributed" *) logic [5:0]  map_memory  [256];
  logic [31:0] init_memory [32];

  always_ff @(posedge clk) begin
    if (map_write)
      map_memory[{shadow, map_index}] <= map_data;
    if (desc_write && desc_index[5:4] == 2'b01)
      init_memory[{shadow, desc_index[3:0]}] <= desc_data;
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
  logic        restart_busy, prime_pending, prime_active, pass_commit;
  logic [4:0]  restart_count;
  logic        restart_bank;
  logic        bad_plant;
  logic [5:0]  map_entry;

  logic [6:0]  open_now, open_before, pref_now, open_next, pref_next, mask_next;
  logic [6:0]  gate_now, gate_next;
  logic [6:0][5:0] start_now, drive_upper, drive_lower;
  logic [6:0][5:0] start_next, upper_next, spare_next;
  logic [4:0]  topo_now, topo_next;
  logic        topo_valid, plant_refused;
  logic        bank_now;
  logic [2:0]  legs_now, links_now;
  logic [6:0][2:0] leg_link_now;

  logic [6:0]  rise_up, rise_down, zero_cross, both_zero;
  logic [6:0][1:0] history;
  logic [6:0]      leg_block_up, leg_block_down;
  logic [15:0]     row_block_up, row_block_down;
  logic [1:0][31:0] link_state, link_predict;

  assign map_entry = map_memory[{bank_next, mask_next}];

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
      restart_count <= '0;
      restart_bank  <= bank;
      prime_pending <= 1'b0;
      prime_active  <= 1'b0;
      pass_commit   <= 1'b0;
    end else begin
      // Load the initial state through the row adders
      if (restart_busy) begin
        restart_count <= restart_count + 5'd1;
        if (restart_count == 5'd17) begin
          restart_busy  <= 1'b0;
          prime_pending <= 1'b1;
        end
      end

      // Run one pass on the initial state before the first step
      if (at[15]) begin
        pass_commit <= pending || (prime_pending && !restart_busy);
        if (prime_pending && !restart_busy) begin
          prime_pending <= 1'b0;
          prime_active  <= 1'b1;
        end
      end
      if (at[6] && prime_active) begin
        prime_active <= 1'b0;
        ready        <= 1'b1;
      end

      // Decide at the tick whether the next step runs
      if (substep_tick) begin
        pending <= run && !halt && ready && !fault && !restart_busy;
        if (aligned && phase != 5'(TICK_PHASE) && (pending || live)) begin
          tick_error <= 1'b1;
          pending    <= 1'b0;
        end
      end

      // Stop on a missing topology or an unsupported descriptor
      if (at[13] && pending && (!topo_valid || plant_refused)) begin
        fault   <= 1'b1;
        pending <= 1'b0;
      end

      if (phase == 5'(STEP_CYCLES - 1)) begin
        live    <= pending;
        pending <= 1'b0;
      end
    end
  end

  assign plant_fault = fault;

  // ---------------------------------------------------------------- leg modes

  logic [6:0][6:0] upper_on, lower_on;
  logic [6:0][5:0] upper_first, lower_first;

  // Count gate samples of the captured record
  always_ff @(posedge clk) begin
    if (at[9]) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        logic [11:0] upper_edges, lower_edges;
        upper_edges      = pin_edges(record[leg][0][11:6], record[leg][0][5:0]);
        lower_edges      = pin_edges(record[leg][1][11:6], record[leg][1][5:0]);
        upper_on[leg]    <= on_count(record[leg][0][12], upper_edges);
        lower_on[leg]    <= on_count(record[leg][1][12], lower_edges);
        upper_first[leg] <= first_on(record[leg][0][12], upper_edges);
        lower_first[leg] <= first_on(record[leg][1][12], lower_edges);
      end
    end
  end

  logic [6:0]      leg_used, gate_seen, lower_leads;
  logic [6:0][5:0] first_sample;
  logic [6:0][6:0] both_on;

  // Combine the two pins of each leg
  always_ff @(posedge clk) begin
    if (at[10]) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        leg_used[leg]     <= 3'(leg) < leg_count[bank_next];
        lower_leads[leg]  <= lower_first[leg] < upper_first[leg];
        first_sample[leg] <= (lower_first[leg] < upper_first[leg]) ? lower_first[leg]
                                                                   : upper_first[leg];
        gate_seen[leg]    <= lower_first[leg] < 6'(SAMPLES) || upper_first[leg] < 6'(SAMPLES);
        both_on[leg]      <= upper_on[leg] + lower_on[leg];
      end
    end
  end

  // Choose the modes of the next step
  always_ff @(posedge clk) begin
    if (at[11]) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        logic open_mode, pref_mode;

        open_mode = open_now[leg];
        pref_mode = pref_now[leg];
        if (!leg_used[leg]) begin
          open_mode = open_now[leg];
        end else if (gate_seen[leg]) begin
          open_mode = 1'b0;
          if (open_now[leg])
            pref_mode = lower_leads[leg];
        end else if (open_now[leg]) begin
          if (rise_up[leg]) begin
            open_mode = 1'b0;
            pref_mode = 1'b1;
          end else if (rise_down[leg]) begin
            open_mode = 1'b0;
            pref_mode = 1'b0;
          end
        end else begin
          open_mode = zero_cross[leg] && !(both_zero[leg] && open_before[leg]);
        end

        open_next[leg]  <= open_mode;
        pref_next[leg]  <= pref_mode;
        gate_next[leg]  <= gate_seen[leg];
        start_next[leg] <= (leg_used[leg] && open_now[leg] && !open_mode && gate_seen[leg])
                           ? first_sample[leg] : 6'd0;
        upper_next[leg] <= upper_on[leg][5:0];
        mask_next[leg]  <= open_mode && leg_used[leg];
      end
    end

    // Count the diode samples once the start of conduction is known
    if (at[12]) begin
      for (int leg = 0; leg < LEGS; leg++) begin
        logic signed [8:0] spare;
        spare = 9'sd60 - 9'(both_on[leg]) - 9'(start_next[leg]);
        spare_next[leg] <= (spare < 0) ? 6'd0 : spare[5:0];
      end
    end

    if (at[12]) begin
      topo_next     <= map_entry[4:0];
      topo_valid    <= map_entry[5];
      plant_refused <= bad_plant;
    end
  end

  // Commit the decision and the descriptor for the step that runs next
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      open_now    <= '1;
      open_before <= '1;
      gate_now    <= '0;
      pref_now    <= '0;
      start_now   <= '0;
      drive_upper <= '0;
      drive_lower <= '0;
    end else if (restart_busy && restart_count == 5'd17) begin
      bank_now     <= restart_bank;
      legs_now     <= leg_count[restart_bank];
      links_now    <= link_count[restart_bank];
      leg_link_now <= leg_link[restart_bank];
    end else if (at[14] && pending) begin
      open_before  <= open_now;
      open_now     <= open_next;
      gate_now     <= gate_next;
      pref_now     <= pref_next;
      start_now    <= start_next;
      for (int leg = 0; leg < LEGS; leg++) begin
        drive_upper[leg] <= open_next[leg] ? 6'd0 : upper_next[leg] + spare_next[leg];
        drive_lower[leg] <= open_next[leg] ? 6'd0 : upper_next[leg];
      end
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

  logic [15:0][31:0] row_value;
  logic [15:0]       row_terminal;
  logic [15:0][31:0] row_state, row_previous;
  logic signed [39:0] row_acc [16];
  logic [4:0]        row_shift [16];
  logic [7:0][33:0]  unit_delta;
  logic [7:0]        unit_round, unit_big, unit_sign;
  logic [7:0][17:0]  column_operand;
  logic [17:0]       operand [2];
  logic [31:0]       init_value;
  logic              low_delta, high_delta, row_prev_load;

  assign init_value    = init_memory[{restart_bank, restart_count[3:0]}];
  assign low_delta     = (at[15] && live) || (restart_busy && restart_count == 5'd16);
  assign high_delta    = (at[16] && live) || (restart_busy && restart_count == 5'd16);
  assign row_prev_load = restart_busy && restart_count == 5'd17;

  // Mark the current rows of legs that conduct through a diode alone. Row l holds the current
  // of leg l, so rows 7 to 15 are never marked. Only a running step may change the marks,
  // because the pass reads them with the states.
  always_ff @(posedge clk) begin
    if (rst || restart || restart_busy) begin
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
    engine_row row_unit (
      .clk            (clk),
      .operand        (operand),
      .read_addr      (read_addr),
      .write_en       (row_write[row]),
      .write_addr     (write_addr),
      .write_data     (write_data),
      .acc_clear      (at[14] || restart_busy),
      .shift_load     (at[12] && !restart_busy),
      .shift_clear    (restart_busy),
      .add_load       (at[13] && !restart_busy),
      .add_init       (restart_busy && restart_count == 5'(row)),
      .init_value     (init_value),
      .delta_en       (row < 8 ? low_delta : high_delta),
      .prev_load      (row_prev_load),
      .block_up       (row_block_up[row]),
      .block_down     (row_block_down[row]),
      .acc            (row_acc[row]),
      .shift          (row_shift[row]),
      .delta          (unit_delta[row % 8]),
      .delta_round    (unit_round[row % 8]),
      .delta_big      (unit_big[row % 8]),
      .delta_sign     (unit_sign[row % 8]),
      .value          (row_value[row]),
      .value_terminal (row_terminal[row]),
      .state          (row_state[row]),
      .previous       (row_previous[row])
    );
  end

  // Shift rows 0 to 7 in phase 14 and rows 8 to 15 in phase 15, one shifter per row pair
  for (genvar unit = 0; unit < 8; unit++) begin : g_shift
    logic signed [39:0] value, shifted;
    logic [4:0]         amount;
    logic [40:0]        guard;
    logic               high;

    // Give every shifter its own select flop, one flop for all eight cost 3 ns of routing.
    // Keep stops synthesis from merging the eight flops, which all register at[14].
    always_ff @(posedge clk)
      amount <= at[14] ? row_shift[unit + 8] : row_shift[unit];

    (* keep *) always_ff @(posedge clk)
      high <= at[14];

    assign value   = high ? row_acc[unit + 8] : row_acc[unit];
    assign shifted = value >>> amount;
    assign guard   = {value, 1'b0};

    // Keep 34 bits of the shifted sum, big marks a value that saturates any state
    always_ff @(posedge clk) begin
      unit_delta[unit] <= shifted[33:0];
      unit_round[unit] <= guard[{1'b0, amount}];
      unit_big[unit]   <= !(shifted[39:33] == 7'h00 || shifted[39:33] == 7'h7f);
      unit_sign[unit]  <= value[39];
    end
  end

  logic       issue_state, issue_column, issue_low, issue_high;
  logic [2:0] issue_word;
  logic [1:0] issue_pair;

  // Decode the source of the next operand a cycle ahead of its load
  always_ff @(posedge clk) begin
    issue_state  <= at[16] || at[17] || phase <= 5'd5;
    issue_word   <= at[16] ? 3'd0 : at[17] ? 3'd1 : 3'(phase + 5'd2);
    issue_column <= phase >= 5'd6 && phase <= 5'd9;
    issue_pair   <= 2'(phase - 5'd6);
    issue_low    <= at[14];
    issue_high   <= at[15];
  end

  // Issue states, then leg and link columns, then the externals of the next step
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (issue_state)
        operand[lane] <= row_state[{issue_word, 1'(lane)}][31:14];
      else if (issue_column)
        operand[lane] <= column_operand[{issue_pair, 1'(lane)}];
      else if (issue_low)
        operand[lane] <= pending ? external_next[lane] : 18'd0;
      else if (issue_high)
        operand[lane] <= pending ? external_next[2 + lane] : 18'd0;
      else
        operand[lane] <= 18'd0;
    end
  end

  // ---------------------------------------------------------------- leg and link pass

  // Lane 0 carries columns 22, 16, 18, 20 and lane 1 columns 23, 17, 19, 21
  localparam logic [2:0] LANE_COLUMN [2][4] = '{'{3'd6, 3'd0, 3'd2, 3'd4},
                                                '{3'd7, 3'd1, 3'd3, 3'd5}};

  function automatic logic is_leg(input logic [2:0] column);
    return column < legs_now;
  endfunction

  // Detect a leg current reaching zero from the sign and zero flags of two steps
  function automatic logic crossing(input logic [1:0] older, input logic [1:0] newer);
    logic older_neg, older_zero, newer_neg, newer_zero;
    {older_neg, older_zero} = older;
    {newer_neg, newer_zero} = newer;
    return (!older_neg && !older_zero && (newer_neg || newer_zero))
           || (older_neg && !newer_neg) || (older_zero && newer_zero);
  endfunction

  logic             select_valid, select_leg6;
  logic [1:0]       select_slot;
  logic [1:0][2:0]  select_column;

  // Choose the slot a cycle before the fetch, slots in phases 17, 0, 1 and 2
  always_ff @(posedge clk) begin
    logic [1:0] slot;
    select_valid <= at[16] || at[17] || at[0] || at[1];
    slot = (at[16]) ? 2'd0 : (at[17]) ? 2'd1 : (at[0]) ? 2'd2 : 2'd3;
    select_slot <= slot;
    select_leg6 <= legs_now == 3'd7;
    for (int lane = 0; lane < 2; lane++)
      select_column[lane] <= LANE_COLUMN[lane][slot];
  end

  logic [1:0]       fetch_valid, fetch_terminal;
  logic [1:0]       fetch_block_up, fetch_block_down;
  logic [1:0][2:0]  fetch_column;
  logic [1:0][31:0] fetch_value;
  logic [1:0][31:0] fetch_previous;

  logic [1:0]       clamp_valid, clamp_terminal;
  logic [1:0][2:0]  clamp_column;
  logic [1:0][31:0] clamp_value, clamp_state;
  logic [1:0][32:0] clamp_diff;
  logic [1:0]       clamp_negative, clamp_zero;

  logic [1:0]       predict_leg;
  logic [1:0][2:0]  predict_column;
  logic [1:0][31:0] predict_value, predict_terminal;
  logic [1:0][5:0]  predict_drive, predict_start;
  logic [1:0]       predict_link;

  logic [3:0][31:0] terminal_ring [2];

  logic [15:0][66:0] row_word;
  logic [1:0][66:0]  fetch_word;

  for (genvar row = 0; row < 16; row++) begin : g_word
    assign row_word[row] = {row_value[row], row_terminal[row], row_block_up[row],
                            row_block_down[row], row_previous[row]};
  end

  // Take the row of each slot from its fixed place. Leg l is row l, link 0 row 15 and
  // link 1 row 14, which shares column 22 with leg 6.
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      case (select_slot)
        2'd0:    fetch_word[lane] = (lane == 1) ? row_word[15]
                                    : select_leg6 ? row_word[6] : row_word[14];
        2'd1:    fetch_word[lane] = row_word[lane];
        2'd2:    fetch_word[lane] = row_word[2 + lane];
        default: fetch_word[lane] = row_word[4 + lane];
      endcase
  end

  // Fetch the leg current or link voltage row of each column
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      fetch_valid[lane] <= select_valid;
      fetch_column[lane] <= select_column[lane];
      {fetch_value[lane], fetch_terminal[lane], fetch_block_up[lane], fetch_block_down[lane],
       fetch_previous[lane]} <= fetch_word[lane];
    end
  end

  // Clamp and difference
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] value, current;
      value   = fetch_value[lane];
      current = (fetch_terminal[lane] || (fetch_block_up[lane] && !value[31])
                 || (fetch_block_down[lane] && value[31])) ? 32'd0 : value;
      clamp_valid[lane]    <= fetch_valid[lane];
      clamp_column[lane]   <= fetch_column[lane];
      clamp_terminal[lane] <= fetch_terminal[lane];
      clamp_value[lane]    <= value;
      clamp_state[lane]    <= current;
      clamp_diff[lane]     <= 33'(signed'(current)) - 33'(signed'(fetch_previous[lane]));
      clamp_negative[lane] <= current[31];
      clamp_zero[lane]     <= current == 32'd0;
    end
  end

  // Predict half a step ahead, count NU and update the terminal voltage ring
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [33:0] ahead;
      logic [31:0]        predicted, terminal_value;
      logic [2:0]         column;
      logic [1:0]         sign_flags;
      logic               diode_upper, leg;
      column     = clamp_column[lane];
      leg        = clamp_valid[lane] && is_leg(column);
      ahead      = 34'(signed'(clamp_state[lane])) + 34'(signed'(clamp_diff[lane][32:1]));
      predicted  = saturate_state({ahead[33], ahead}, 1'b0, 1'b0);
      sign_flags = {clamp_negative[lane], clamp_zero[lane]};
      diode_upper    = sign_flags[1] || (sign_flags[0] && pref_now[column]);
      terminal_value = (leg && clamp_terminal[lane]) ? clamp_value[lane] : terminal_ring[lane][0];

      predict_leg[lane]      <= leg;
      predict_column[lane]   <= column;
      predict_value[lane]    <= predicted;
      predict_terminal[lane] <= terminal_value;
      predict_drive[lane]    <= diode_upper ? drive_upper[column] : drive_lower[column];
      predict_start[lane]    <= start_now[column];
      predict_link[lane]     <= leg_link_now[column][0];
      if (clamp_valid[lane] && column != 3'd7) begin
        leg_block_up[column]   <= leg && !open_now[column] && !gate_now[column] && diode_upper;
        leg_block_down[column] <= leg && !open_now[column] && !gate_now[column] && !diode_upper;
      end

      // Rotate once per slot so each leg comes back to its place after four slots
      if (rst || restart || restart_busy)
        terminal_ring[lane] <= '0;
      else if (clamp_valid[lane])
        terminal_ring[lane] <= {terminal_value, terminal_ring[lane][3:1]};

      if (leg && pass_commit) begin
        history[column]    <= sign_flags;
        zero_cross[column] <= crossing(history[column], sign_flags);
        both_zero[column]  <= history[column][0] && sign_flags[0];
      end

      if (clamp_valid[lane] && column == 3'd7) begin
        link_state[0]   <= clamp_state[lane];
        link_predict[0] <= predicted;
      end
      if (clamp_valid[lane] && column == 3'd6 && legs_now != 3'd7) begin
        link_state[1]   <= clamp_state[lane];
        link_predict[1] <= predicted;
      end
    end

    if (rst || restart || restart_busy) begin
      history    <= '0;
      zero_cross <= '0;
      both_zero  <= '0;
    end
  end

  // Copy the terminal voltages once the rings are back in place
  always_ff @(posedge clk)
    if (at[5])
      terminal <= {terminal_ring[0][0], terminal_ring[1][3], terminal_ring[0][3],
                   terminal_ring[1][2], terminal_ring[0][2], terminal_ring[1][1],
                   terminal_ring[0][1]};

  // ---------------------------------------------------------------- leg products

  logic [1:0]             first_valid;
  logic [1:0][2:0]        first_column;
  logic [1:0]             first_link;
  logic [1:0][31:0]       first_terminal, first_rail;
  logic signed [35:0]     first_volt  [2][3];
  logic signed [35:0]     first_term  [2][3];
  logic signed [35:0]     first_cur   [2][3];

  logic [1:0]             second_valid;
  logic [1:0][2:0]        second_column;
  logic [1:0]             second_link;
  logic signed [41:0]     second_volt [2][3];
  logic signed [41:0]     second_cur  [2];

  logic [1:0]             third_valid;
  logic [1:0][2:0]        third_column;
  logic signed [41:0]     third_volt  [2];
  logic signed [41:0]     link_sum    [2];

  // Take 0, 1, 2 or 3 times a value for one radix-4 digit
  function automatic logic signed [35:0] digit_product(input logic [1:0] digit,
                                                      input logic signed [31:0] value);
    case (digit)
      2'd0:    return 36'sd0;
      2'd1:    return 36'(value);
      2'd2:    return 36'(value) <<< 1;
      default: return 36'(value) + (36'(value) <<< 1);
    endcase
  endfunction

  // Form partial products of NU and NP
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0]         column;
      logic [5:0]         nu, np;
      logic signed [31:0] voltage, terminal_value, current;
      column         = predict_column[lane];
      nu             = predict_drive[lane];
      np             = predict_start[lane];
      voltage        = link_predict[predict_link[lane]];
      terminal_value = predict_terminal[lane];
      current        = predict_value[lane];

      first_terminal[lane] <= terminal_value;
      first_rail[lane]     <= link_state[predict_link[lane]];

      first_valid[lane]  <= predict_leg[lane];
      first_column[lane] <= column;
      first_link[lane]   <= predict_link[lane];
      for (int part = 0; part < 3; part++) begin
        first_volt[lane][part] <= digit_product(nu[2 * part +: 2], voltage);
        first_term[lane][part] <= digit_product(np[2 * part +: 2], terminal_value);
        first_cur[lane][part]  <= digit_product(nu[2 * part +: 2], current);
      end
    end
  end

  // Reduce the partial products, and compare terminal and link voltages
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      rise_up   <= '0;
      rise_down <= '0;
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (first_valid[lane] && pass_commit && !restart) begin
        rise_up[first_column[lane]]   <= signed'(first_terminal[lane]) > signed'(first_rail[lane]);
        rise_down[first_column[lane]] <= first_terminal[lane][31];
      end

      second_valid[lane]   <= first_valid[lane];
      second_column[lane]  <= first_column[lane];
      second_link[lane]    <= first_link[lane];
      second_volt[lane][0] <= 42'(first_volt[lane][0]) + (42'(first_volt[lane][1]) <<< 2);
      second_volt[lane][1] <= (42'(first_volt[lane][2]) <<< 4) + 42'(first_term[lane][0]);
      second_volt[lane][2] <= (42'(first_term[lane][1]) <<< 2) + (42'(first_term[lane][2]) <<< 4);
      second_cur[lane]     <= 42'(first_cur[lane][0]) + (42'(first_cur[lane][1]) <<< 2)
                              + (42'(first_cur[lane][2]) <<< 4);
    end
  end

  // Sum the leg voltage and add leg currents into their links
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      third_valid[lane]  <= second_valid[lane];
      third_column[lane] <= second_column[lane];
      third_volt[lane]   <= second_volt[lane][0] + second_volt[lane][1] + second_volt[lane][2];
    end

    if (at[3]) begin
      link_sum[0] <= '0;
      link_sum[1] <= '0;
    end else begin
      for (int link = 0; link < 2; link++) begin
        logic signed [41:0] add0, add1;
        add0 = (second_valid[0] && second_link[0] == 1'(link)) ? second_cur[0] : 42'sd0;
        add1 = (second_valid[1] && second_link[1] == 1'(link)) ? second_cur[1] : 42'sd0;
        link_sum[link] <= link_sum[link] + add0 + add1;
      end
    end
  end

  // Write the column operands, zero for columns the plant leaves unused
  always_ff @(posedge clk) begin
    if (at[3])
      for (int column = 0; column < 7; column++)
        if (!is_leg(3'(column)))
          column_operand[column] <= 18'd0;

    for (int lane = 0; lane < 2; lane++)
      if (third_valid[lane])
        column_operand[third_column[lane]] <= operand_of(third_volt[lane]);

    if (at[8]) begin
      column_operand[7] <= (links_now != 3'd0) ? operand_of(link_sum[0]) : 18'd0;
      if (links_now == 3'd2)
        column_operand[6] <= operand_of(link_sum[1]);
    end
  end

  // ---------------------------------------------------------------- outputs

  always_ff @(posedge clk) begin
    if (rst) begin
      state_valid <= 1'b0;
      step_count  <= '0;
    end else begin
      state_valid <= at[16] && live && !restart;
      if (restart)
        step_count <= '0;
      else if (at[15] && live)
        step_count <= step_count + 32'd1;
    end
  end

  assign state     = row_state;
  assign step_done = state_valid;

  logic [3:0] read_index;

  // Read one state for the register bus, the index is registered first to keep the path local
  always_ff @(posedge clk) begin
    read_index <= read_row;
    read_state <= row_state[read_index];
  end

endmodule
