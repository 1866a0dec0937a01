// Four-state run of the whole image after reset

`timescale 1ns / 1ps

module tb_fourstate;

    logic        ref_clk = 1'b0;
    logic        reset_n = 1'b0;
    logic [51:0] gate_in = '0;

    wire  [1:0]  trip_n;
    wire  [3:0]  led_n;
    wire  [7:0]  link_data;
    wire         link_clk, link_frame;
    wire         rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
    wire  [3:0]  rgmii_txd;
    wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
    wire  [1:0]  sdram_ba;
    wire  [12:0] sdram_a;
    wire         mdio;
    wire  [39:0] sdram_dq;

    always #20 ref_clk = ~ref_clk;

    // Icarus starts every reset synchronizer unknown, and its process can miss the rise of the
    // asynchronous reset at time 0. The domain resets then stayed x until the first clock edge, where
    // every synchronous reset took the else branch, so a flop without a reset became known there.
    // Hold the three synchronizer inputs low for the first picosecond, so that each sees the rise
    // as the device's level-sensitive set does.
    initial begin
        force dut.gate_reset.async_reset = 1'b0;
        force dut.solve_reset.async_reset = 1'b0;
        force dut.mem_reset.async_reset = 1'b0;
        #0.001;
        release dut.gate_reset.async_reset;
        release dut.solve_reset.async_reset;
        release dut.mem_reset.async_reset;
    end

    dovetail_top dut (
        .ref_clk      (ref_clk),
        .reset_n      (reset_n),
        .gate_in      (gate_in),
        .trip_n       (trip_n),
        .led_n        (led_n),
        .link_data    (link_data),
        .link_clk     (link_clk),
        .link_frame   (link_frame),
        .rgmii_rxc    (1'b0),
        .rgmii_rxd    (4'b0),
        .rgmii_rx_ctl (1'b0),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_dqm    (sdram_dqm),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dq     (sdram_dq)
    );

    // Pins that must never be unknown or released
    wire [35:0] held_pins = {trip_n, led_n, rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, phy_reset_n,
                             sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                             sdram_dqm, sdram_ba, sdram_a};
    wire [9:0]  link_pins = {link_clk, link_frame, link_data};

    // The pin plan lets the link pairs float only while the supervisor releases them
    wire link_released = dut.link_disable;

    string  scenario;
    integer errors = 0;
    integer pin_events = 0;
    logic   checking = 1'b0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20) $display("FAIL %t: %s", $realtime, text);
    endtask

    function automatic bit unknown(input logic [63:0] value, input integer width);
        for (int i = 0; i < width; i++)
            if (value[i] !== 1'b0 && value[i] !== 1'b1) return 1'b1;
        return 1'b0;
    endfunction

    function automatic string pin_name(input integer index);
        string names [36];
        names = '{"sdram_a[0]", "sdram_a[1]", "sdram_a[2]", "sdram_a[3]", "sdram_a[4]", "sdram_a[5]",
                  "sdram_a[6]", "sdram_a[7]", "sdram_a[8]", "sdram_a[9]", "sdram_a[10]", "sdram_a[11]",
                  "sdram_a[12]", "sdram_ba[0]", "sdram_ba[1]", "sdram_dqm", "sdram_we_n", "sdram_cas_n",
                  "sdram_ras_n", "sdram_cs_n", "sdram_cke", "sdram_clk", "phy_reset_n", "mdc",
                  "rgmii_tx_ctl", "rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]",
                  "rgmii_txc", "led_n[0]", "led_n[1]", "led_n[2]", "led_n[3]", "trip_n[0]", "trip_n[1]"};
        return names[index];
    endfunction

    task automatic check_pins;
        for (int i = 0; i < 36; i++)
            if (held_pins[i] !== 1'b0 && held_pins[i] !== 1'b1)
                fail($sformatf("%s is %b", pin_name(i), held_pins[i]));
        if (link_released !== 1'b0 && link_released !== 1'b1)
            fail($sformatf("link_disable is %b", link_released));
        for (int i = 0; i < 10; i++) begin
            if (link_pins[i] === 1'bx)
                fail($sformatf("link pin %0d is x", i));
            else if (link_pins[i] === 1'bz && link_released !== 1'b1)
                fail($sformatf("link pin %0d floats while the link is enabled", i));
        end
    endtask

    // Check every pin 50 ps after each change once checking starts. The delay lets the pins
    // follow link_disable within its time step, which is no glitch at the pins.
    always @(held_pins or link_pins or link_released or checking) begin
        if (checking) begin
            pin_events = pin_events + 1;
            #0.05 check_pins;
        end
    end

    always @(link_released)
        if (checking) $display("tb_fourstate: link %s at %t", link_released === 1'b1 ? "released" : "driven", $realtime);

    // First time each group is known, from time 0
    realtime known_trip = -1, known_led = -1, known_link = -1, known_sdram = -1, known_eth = -1;

    always @(trip_n)
        if (known_trip < 0 && !unknown(64'(trip_n), 2)) known_trip = $realtime;
    always @(led_n)
        if (known_led < 0 && !unknown(64'(led_n), 4)) known_led = $realtime;
    always @(link_pins)
        if (known_link < 0 && !unknown(64'(link_pins), 10)) known_link = $realtime;
    always @(held_pins[21:0])
        if (known_sdram < 0 && !unknown(64'(held_pins[21:0]), 22)) known_sdram = $realtime;
    always @(held_pins[29:22])
        if (known_eth < 0 && !unknown(64'(held_pins[29:22]), 8)) known_eth = $realtime;

    // ------------------------------------------------------------ link frames

    integer frames = 0;
    integer safe_frames = 0;
    integer position = -1;
    logic   last_marker = 1'b0;
    logic [79:0] frame_bits [8];
    logic [2:0]  last_count;
    logic        count_known = 1'b0;
    realtime     last_frame_end = 0;
    logic [15:0] first_word = 'x;

    function automatic logic [7:0] crc8(input logic [79:0] bits);
        logic [7:0] crc = 8'h00;
        for (int i = 0; i < 72; i++) begin
            logic feedback = crc[7] ^ bits[i];
            crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    function automatic logic [7:0] field(input logic [79:0] bits, input integer first);
        logic [7:0] value;
        for (int i = 0; i < 8; i++) value[7 - i] = bits[first + i];
        return value;
    endfunction

    task automatic check_frame;
        logic [7:0] status;
        logic [2:0] pair_count;
        logic       all_safe = 1'b1;
        frames = frames + 1;
        for (int pair = 0; pair < 8; pair++) begin
            status = field(frame_bits[pair], 64);
            if (unknown(64'(frame_bits[pair]), 64) || unknown(64'(frame_bits[pair] >> 64), 16))
                fail($sformatf("frame %0d pair %0d holds unknown bits", frames, pair));
            else if (crc8(frame_bits[pair]) !== field(frame_bits[pair], 72))
                fail($sformatf("frame %0d pair %0d CRC %02x, expected %02x", frames, pair,
                               field(frame_bits[pair], 72), crc8(frame_bits[pair])));
            if (status[7] !== 1'b1) all_safe = 1'b0;
            if (pair > 0 && status[6:4] !== pair_count)
                fail($sformatf("frame %0d pair %0d count differs from pair 0", frames, pair));
            if (pair == 0) pair_count = status[6:4];
        end
        // The count starts again after a gap, which a mem_clk reset or a released link makes
        status = field(frame_bits[0], 64);
        if ($realtime - last_frame_end > 420.0) count_known = 1'b0;
        last_frame_end = $realtime;
        if (count_known && status[6:4] !== last_count + 3'd1)
            fail($sformatf("frame %0d count %0d after %0d", frames, status[6:4], last_count));
        last_count  = status[6:4];
        count_known = 1'b1;
        for (int i = 0; i < 16; i++) first_word[15 - i] = frame_bits[0][i];
        if (all_safe) safe_frames = safe_frames + 1;
        else fail($sformatf("frame %0d without the safe flag", frames));
    endtask

    // Sample each bit in the middle of its half period of the link clock
    always @(link_clk) begin
        logic even;
        even = link_clk;
        if (checking && (link_clk === 1'b0 || link_clk === 1'b1)) begin
            #2.5;
            if (even && link_frame === 1'b1 && last_marker === 1'b0) begin
                if (position > 0 && position < 80)
                    fail($sformatf("frame cut short after %0d bits", position));
                position = 0;
            end
            if (position >= 0 && position < 80) begin
                for (int pair = 0; pair < 8; pair++) frame_bits[pair][position] = link_data[pair];
                position = position + 1;
                if (position == 80) check_frame;
            end
            last_marker = link_frame;
        end else begin
            position = -1;
        end
    end

    // ------------------------------------------------------------ JTAG register access

    // The image has no JTAG pins of its own, so drive the TAP model inside it
    logic tck = 1'b0, tms = 1'b1, tdi = 1'b0;
    wire  tdo = dut.jtag.tap.TDO;

    initial begin
        force dut.jtag.tap.TCK = tck;
        force dut.jtag.tap.TMS = tms;
        force dut.jtag.tap.TDI = tdi;
    end

    logic        tdo_sample;
    logic [53:0] captured;

    task automatic jtag_cycle(input logic mode, input logic data);
        tms = mode;
        tdi = data;
        #20 tck = 1'b1;
        tdo_sample = tdo;
        #20 tck = 1'b0;
    endtask

    task automatic jtag_idle(input integer cycles);
        for (int i = 0; i < cycles; i++) jtag_cycle(1'b0, 1'b0);
    endtask

    // Reset the TAP and load an instruction
    task automatic jtag_instruction(input logic [7:0] code);
        for (int i = 0; i < 5; i++) jtag_cycle(1'b1, 1'b0);
        jtag_cycle(1'b0, 1'b0);
        jtag_cycle(1'b1, 1'b0);
        jtag_cycle(1'b1, 1'b0);
        jtag_cycle(1'b0, 1'b0);
        jtag_cycle(1'b0, 1'b0);
        for (int i = 0; i < 8; i++) jtag_cycle(i == 7, code[i]);
        jtag_cycle(1'b1, 1'b0);
        jtag_cycle(1'b0, 1'b0);
    endtask

    // Scan 54 bits through the data register, keeping what comes out in captured
    task automatic jtag_data(input logic [53:0] data);
        jtag_cycle(1'b1, 1'b0);
        jtag_cycle(1'b0, 1'b0);
        jtag_cycle(1'b0, 1'b0);
        for (int i = 0; i < 54; i++) begin
            jtag_cycle(i == 53, data[i]);
            captured[i] = tdo_sample;
        end
        jtag_cycle(1'b1, 1'b0);
        jtag_cycle(1'b0, 1'b0);

        // TDO is a device pin as well
        if (unknown(64'(captured), 54)) fail($sformatf("TDO is x or z in a scan, %b", captured));
    endtask

    // Launch one request through ER1, then poll until its ack has come back
    logic [31:0] result;

    task automatic register_access(input logic write, input logic [19:0] address, input logic [31:0] value);
        logic acked = 1'b0;
        jtag_data({write, address, value, 1'b1});
        for (int poll = 0; poll < 8 && !acked; poll++) begin
            jtag_idle(16);
            jtag_data(54'h0);
            acked = captured[0] === 1'b1;
        end
        result = acked ? captured[32:1] : 32'hxxxxxxxx;
        if (!acked) fail($sformatf("no ack through JTAG for address %05h", address));
    endtask

    // ------------------------------------------------------------ sequence

    task automatic wait_lock(input realtime limit);
        realtime deadline = $realtime + limit;
        while (led_n[1:0] !== 2'b00 && $realtime < deadline) #10;
        if (led_n[1:0] !== 2'b00) fail($sformatf("PLLs not locked, led_n %b", led_n));
        else $display("tb_fourstate: both PLLs locked at %t", $realtime);
    endtask

    // Read the identity and the latched faults, clear the faults and expect safe frames
    task automatic clear_and_watch;
        integer frames_before;
        $display("tb_fourstate: link %s before the fault clear", link_released === 1'b1 ? "released" : "driven");
        if (link_released !== 1'b0) fail("link released 2 us after the reset with PLL B locked");
        jtag_instruction(8'h32);
        register_access(1'b0, 20'h00000, 32'h0);
        if (result !== 32'h44564831) fail($sformatf("identity %h through JTAG", result));
        else $display("tb_fourstate: identity %h through JTAG", result);
        register_access(1'b0, 20'h00004, 32'h0);
        $display("tb_fourstate: latched faults after reset %h", result);
        if (result !== 32'h0) fail($sformatf("latched faults %h after a reset with both PLLs locked", result));
        register_access(1'b1, 20'h00002, 32'h4);
        $display("tb_fourstate: fault clear written at %t", $realtime);
        frames_before = safe_frames;
        #6000;
        if (link_released !== 1'b0) fail("link still released after the fault clear");
        if (safe_frames - frames_before < 10)
            fail($sformatf("%0d safe frames in 6 us after the fault clear", safe_frames - frames_before));
        if (trip_n !== 2'b00) fail($sformatf("trip_n %b, the trip must stay asserted until a restart", trip_n));
    endtask

    // Expect safe frames and no latched fault after the second reset, without a fault clear
    task automatic watch_second_reset;
        integer frames_before;
        frames_before = safe_frames;
        #3000;
        if (link_released !== 1'b0) fail("link released 3 us after the second board reset with PLL B locked");
        if (safe_frames - frames_before < 3)
            fail($sformatf("%0d safe frames in 3 us after the second board reset", safe_frames - frames_before));
        if (trip_n !== 2'b00) fail($sformatf("trip_n %b after the second board reset", trip_n));
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "locked";
        $display("tb_fourstate: scenario %s", scenario);

        if (scenario == "locked" || scenario == "second_reset") begin
            // Release the board reset after both PLLs lock
            wait_lock(5000);
            #200 reset_n = 1'b1;
            checking = 1'b1;
            $display("tb_fourstate: reset_n released at %t, checking from here", $realtime);
            #2000;
            clear_and_watch;

            // End on a write, the fifth command, so that a bridge repeating its last command after the
            // reset leaves deglitch D at 7 instead of its reset value
            if (scenario == "second_reset") begin
                register_access(1'b0, 20'h00005, 32'h0);
                register_access(1'b1, 20'h00005, 32'h7);
            end

            // Pulse the board reset once more and keep checking through it
            reset_n = 1'b0;
            $display("tb_fourstate: reset_n pulsed at %t", $realtime);
            #200 reset_n = 1'b1;
            watch_second_reset;

            if (scenario == "second_reset") begin
                register_access(1'b0, 20'h00004, 32'h0);
                $display("tb_fourstate: latched faults after the second reset %h", result);
                if (result !== 32'h0) fail($sformatf("latched faults %h after the second board reset", result));
                register_access(1'b0, 20'h00005, 32'h0);
                $display("tb_fourstate: deglitch D after the second reset %h", result);
                if (result !== 32'h4) fail($sformatf("deglitch D %h after the second board reset, expected 4", result));
            end
        end else if (scenario == "early") begin
            // Release the board reset before the PLLs lock, as at power-up
            #200 reset_n = 1'b1;
            wait_lock(5000);
            checking = 1'b1;
            $display("tb_fourstate: checking from %t", $realtime);
            #2000;
            clear_and_watch;
        end else begin
            fail({"unknown scenario ", scenario});
        end

        if (pin_events == 0) fail("no pin was checked");
        $display("tb_fourstate: first known trip_n %t, led_n %t, link %t, SDRAM %t, Ethernet %t",
                 known_trip, known_led, known_link, known_sdram, known_eth);
        $display("tb_fourstate: %0d frames, %0d with the safe flag, first word of pair 0 %h",
                 frames, safe_frames, first_word);
        $display("tb_fourstate: %0d pin changes checked, %0d errors", pin_events, errors);
        $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
