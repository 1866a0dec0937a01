// Slow-network port sums

module slow_port_sums (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  restart,

    // Engine state export
    input  logic [3:0]            export_valid,
    input  logic [3:0][1:0]       export_beat,
    input  logic [3:0][3:0][31:0] export_word,
    input  logic [3:0]            export_last,

    // Current state index of every port, one set per slow step
    input  logic                  state_load,
    input  logic [15:0][3:0]      state_current,
    input  logic [15:0][3:0]      state_next,

    // Ports of the next solution; the sums are complete once its last port is added
    input  logic [15:0]           port_enable,

    // External channel values E_p(n) from the extrapolator
    input  logic                  e_valid,
    input  logic [3:0]            e_channel,
    input  logic [31:0]           e_value,
    input  logic                  e_first,
    input  logic                  e_parity,
    input  logic                  e_last,

    // Completed sums of one slow step
    output logic [1:0]            sums_complete,
    input  logic                  sums_taken,
    input  logic                  sums_parity,
    input  logic [3:0]            read_port,
    output logic [37:0]           current_sum,
    output logic [37:0]           voltage_sum
);

    logic [3:0][3:0] state_index [4];
    logic            state_ready;
    logic [3:0][1:0] engine_done;
    logic [1:0]      voltage_done;

    for (genvar e = 0; e < 4; e++) begin : g_engine
        logic [3:0][31:0] lane_word;
        logic [3:0][2:0]  lane_addr;
        logic [1:0]  port;
        logic [3:0]  state_next_port;
        logic [31:0] word;
        logic [1:0]  last_port;
        logic [37:0] sum_memory [16];
        logic [3:0]  sum_read_addr;
        logic [5:0]  count;
        logic        parity;
        logic        waiting;
        logic [2:0]  update;
        logic        update_first;
        logic        update_parity;

        // Keep every beat of the latest stream, one memory per word lane. A lane that does not
        // hold the word reads address 4, which is never written and stays zero, so the lanes
        // combine with an OR instead of a multiplexer.
        for (genvar j = 0; j < 4; j++) begin : g_lane
            logic [31:0] beat_memory [8];

            initial for (int i = 0; i < 8; i++) beat_memory[i] = '0;

            always_ff @(posedge clk)
                if (export_valid[e]) beat_memory[{1'b0, export_beat[e]}] <= export_word[e][j];

            assign lane_word[j] = beat_memory[lane_addr[j]];
        end

        // Count the streams of this engine since the restart
        always_ff @(posedge clk) begin
            if (rst || restart) begin
                count          <= '0;
                parity         <= 1'b0;
                waiting        <= 1'b0;
                update         <= '0;
                engine_done[e] <= '0;
            end else begin
                if (export_valid[e] && export_last[e]) begin
                    waiting       <= !state_ready;
                    if (state_ready) update <= 3'd4;
                    port          <= 2'd0;
                    update_first  <= (count == 6'd0);
                    update_parity <= parity;
                    if (count == 6'd49) begin
                        count  <= '0;
                        parity <= !parity;
                    end else begin
                        count <= count + 6'd1;
                    end
                end
                if (waiting && state_ready && update == 3'd0) begin
                    waiting <= 1'b0;
                    update  <= 3'd4;
                    port    <= 2'd0;
                end else if (update != 3'd0 && !(export_valid[e] && export_last[e])) begin
                    update <= update - 3'd1;
                    port   <= port + 2'd1;
                end
                if (update != 3'd0 && port == last_port && count == 6'd0)
                    engine_done[e][update_parity] <= 1'b1;
                if (sums_taken)
                    engine_done[e][sums_parity] <= 1'b0;
            end
        end

        // Add one port of this engine per cycle, the last enabled one closing the slow step
        always_comb begin
            last_port = 2'd0;
            for (int q = 0; q < 4; q++)
                if (port_enable[4*e + q]) last_port = 2'(q);
        end

        // Take the lane addresses of the next port a cycle ahead, off the path into the sum
        assign state_next_port = (update == 3'd0 || (export_valid[e] && export_last[e])) ? state_index[e][0]
                                                                                        : state_index[e][port + 2'd1];

        always_ff @(posedge clk)
            for (int j = 0; j < 4; j++)
                lane_addr[j] <= (state_next_port[1:0] == 2'(j)) ? {1'b0, state_next_port[3:2]} : 3'd4;

        assign word = lane_word[0] | lane_word[1] | lane_word[2] | lane_word[3];

        // Start a slow step from the zero words at addresses 8 to 15, which are never written
        initial for (int i = 0; i < 16; i++) sum_memory[i] = '0;

        assign sum_read_addr = update_first ? 4'd8 : {1'b0, update_parity, port};

        always_ff @(posedge clk)
            if (update != 3'd0)
                sum_memory[{1'b0, update_parity, port}] <= sum_memory[sum_read_addr] + 38'(signed'(word));

        // Swap the state indices once the last stream of a slow step is in
        always_ff @(posedge clk) begin
            if (state_load)
                state_index[e] <= state_current[4*e +: 4];
            else if (update == 3'd1 && count == 6'd0)
                state_index[e] <= state_next[4*e +: 4];
        end

        // Read zero unless this engine holds the port, so the engines combine with an OR
        logic [37:0] engine_sum;
        assign engine_sum = sum_memory[(read_port[3:2] == 2'(e)) ? {1'b0, sums_parity, read_port[1:0]} : 4'd8];
    end

    // Hold the stream of a restart until the indices of the new bank are loaded
    always_ff @(posedge clk) begin
        if (rst || restart) state_ready <= 1'b0;
        else if (state_load) state_ready <= 1'b1;
    end

    assign sums_complete[0] = engine_done[0][0] && engine_done[1][0] && engine_done[2][0] && engine_done[3][0]
                              && voltage_done[0];
    assign sums_complete[1] = engine_done[0][1] && engine_done[1][1] && engine_done[2][1] && engine_done[3][1]
                              && voltage_done[1];

    assign current_sum = g_engine[0].engine_sum | g_engine[1].engine_sum | g_engine[2].engine_sum
                         | g_engine[3].engine_sum;

    // Sum E_p(n) per channel, overwriting at the first step of a slow step
    logic [37:0] voltage_memory [32];

    always_ff @(posedge clk) begin
        if (e_valid)
            voltage_memory[{e_parity, e_channel}] <= e_first
                ? 38'(signed'(e_value))
                : voltage_memory[{e_parity, e_channel}] + 38'(signed'(e_value));
    end

    assign voltage_sum = voltage_memory[{sums_parity, read_port}];

    // Close the voltage sums with channel 15 of step 50m + 49, the last value of the slow step.
    // That step is planned only when the plant runs, so a stop after step 50m + 48 holds the
    // sums open after the last stream has come. The next value of the same parity, two slow
    // steps later, opens them again.
    always_ff @(posedge clk) begin
        if (rst)
            voltage_done <= '0;
        else if (e_valid && e_channel == 4'd15)
            voltage_done[e_parity] <= e_last;
    end

endmodule
