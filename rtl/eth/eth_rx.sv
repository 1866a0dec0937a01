// Receive MAC and frame filter

module eth_rx
    import eth_pkg::*;
(
    input  logic        clk,
    input  logic        rst,

    input  logic [3:0]  rxd_rise,
    input  logic [3:0]  rxd_fall,
    input  logic        ctl_rise,
    input  logic        ctl_fall,

    input  logic [47:0] our_mac,
    input  logic [31:0] our_ip,

    // Datagram FIFO write side
    input  logic        fifo_rst,
    input  logic        fifo_full,
    output logic        fifo_write,
    output logic [35:0] fifo_data,
    output logic        fifo_commit,
    output logic        fifo_discard,

    // Echo buffer write port
    output logic        echo_write,
    output logic [8:0]  echo_address,
    output logic [31:0] echo_data,

    // Reply requests to the transmitter, held until it toggles done
    output logic        arp_request,
    input  logic        arp_done,
    output logic [47:0] arp_mac,
    output logic [31:0] arp_ip,
    output logic        echo_request,
    input  logic        echo_done,
    output logic [47:0] echo_mac,
    output logic [31:0] echo_ip,
    output logic [15:0] echo_length,
    output logic [15:0] echo_checksum,

    // One toggle per counted event
    output logic [7:0]  event_toggle
);

    typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, FINISH, VERDICT, SKIP} state_t;

    localparam int GOOD = 0, FCS = 1, SHORT = 2, LONG = 3, RX_ERROR = 4, DROPPED = 5, OVERFLOW = 6, UDP = 7;

    state_t      state;
    logic        sfd_seen, parsing, parse_byte, frame_byte;
    logic [7:0]  data;
    logic        data_valid, data_error;
    logic [10:0] position;
    logic [7:0]  position_group, position_offset;
    logic        position_1518;
    logic [31:0] crc;
    logic        error_seen;

    logic        mac_ours, mac_broadcast, ip_ours, fields_ok, field_bad;
    logic        is_ipv4, is_arp, is_udp, is_icmp, port_ours, header_checksum_ok;
    logic [7:0]  high_byte;
    logic        type_high, total_bad;
    logic [15:0] checksum_operand;
    logic [16:0] sum;
    logic        sum_ones;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] ip_total, udp_length, icmp_checksum;
    logic [10:0] ip_left;
    logic        body_zone, at_ip_last;
    logic        ip_open, length_reached, reached_64, over_1518;
    logic [23:0] pack;
    logic [1:0]  lane;
    logic [8:0]  word_index;
    logic        in_body, body_last, word_ready, udp_meta, meta_byte, meta_ready;
    logic [31:0] word_aligned;
    logic [7:0]  mac_match, mac_match_q;
    logic [3:0]  ip_match, ip_match_q;
    logic [2:0]  mac_index;
    logic [1:0]  ip_index;
    logic        mac_check, ip_check, good_frame, udp_frame, icmp_frame, arp_frame;
    logic        body_write;
    logic [35:0] body_word;
    logic [1:0]  meta_slot;
    logic        fifo_lost, echo_free_at_start;
    logic        arp_synced, echo_synced, arp_free, echo_free;

    logic        udp_ok, icmp_ok, arp_ok, length_ok, frame_ok, crc_ok, checksum_ok, udp_shape_ok;
    logic [15:0] ip_payload, reply_checksum;
    logic [16:0] reply_partial;

    // Register the pins, and compare the byte with the constants of the header checks on its way in,
    // which keeps those compares off the paths into the field flags
    logic [7:0] pin_byte;
    logic       data_00, data_01, data_04, data_06, data_08, data_11, data_45, data_low_zero;
    logic       data_d5, data_ff, data_port_high, data_port_low;

    assign pin_byte = {rxd_fall, rxd_rise};

    always_ff @(posedge clk) begin
        data          <= pin_byte;
        data_valid    <= ctl_rise;
        data_error    <= ctl_rise ^ ctl_fall;
        data_00       <= pin_byte == 8'h00;
        data_01       <= pin_byte == 8'h01;
        data_04       <= pin_byte == 8'h04;
        data_06       <= pin_byte == 8'h06;
        data_08       <= pin_byte == 8'h08;
        data_11       <= pin_byte == 8'h11;
        data_45       <= pin_byte == 8'h45;
        data_low_zero <= pin_byte[5:0] == 6'd0;
        data_d5        <= pin_byte == 8'hD5;
        data_ff        <= pin_byte == 8'hFF;
        data_port_high <= pin_byte == UDP_PORT[15:8];
        data_port_low  <= pin_byte == UDP_PORT[7:0];
    end

    cdc_sync #(.WIDTH(2)) done_sync (
        .clk(clk), .rst(rst), .async_in({arp_done, echo_done}), .sync_out({arp_synced, echo_synced})
    );
    assign arp_free  = arp_request == arp_synced;
    assign echo_free = echo_request == echo_synced;

    // Body bytes run from the first byte after the UDP or ICMP header to the end of the IP datagram
    assign in_body    = frame_byte && body_zone;
    assign body_last  = at_ip_last;
    assign word_ready = in_body && (lane == 2'd3 || body_last);

    // The source IP, the ports and the UDP length pass through the body packer as two metadata words.
    // Their positions are flagged a byte ahead, which keeps the decode off the packer's enable.
    always_ff @(posedge clk)
        udp_meta <= frame_byte && is_ipv4 && is_udp
                    && (between(25, 29) || at(33) || at(34) || at(37) || at(38));

    assign meta_byte  = frame_byte && udp_meta;
    assign meta_ready = meta_byte && lane == 2'd3;
    assign checksum_operand = position[0] ? {high_byte, data} : {data, 8'd0};

    always_comb begin
        word_aligned = {pack[23:0], data};
        case (lane)
            2'd0:    word_aligned = {data, 24'd0};
            2'd1:    word_aligned = {pack[7:0], data, 16'd0};
            2'd2:    word_aligned = {pack[15:0], data, 8'd0};
            default: word_aligned = {pack[23:0], data};
        endcase
    end

    // Frame verdicts, from registered flags in the cycle after the end of the frame
    assign length_ok = length_reached;
    assign frame_ok  = !error_seen && reached_64 && !over_1518 && crc_ok;
    assign udp_ok    = is_ipv4 && is_udp && mac_ours && ip_ours && fields_ok && header_checksum_ok && port_ours
                       && length_ok && udp_shape_ok;
    assign icmp_ok   = is_ipv4 && is_icmp && mac_ours && ip_ours && fields_ok && header_checksum_ok
                       && length_ok && checksum_ok;
    assign arp_ok  = is_arp && (mac_ours || mac_broadcast) && ip_ours && fields_ok;

    // Datagram FIFO writes in two register stages: the packed word or the MAC address slot, then the
    // FIFO word. The address words go first, at bytes 24 and 25, once the frame is known to be UDP.
    always_ff @(posedge clk) begin
        body_write <= !rst && ((word_ready && is_udp) || meta_ready);
        body_word  <= {body_last, 1'b0, lane + 2'd1, word_aligned};
        meta_slot  <= '0;
        if (frame_byte && is_ipv4 && is_udp) begin
            meta_slot[0] <= at(24);
            meta_slot[1] <= at(25);
        end

        fifo_write <= !rst && (body_write || meta_slot != 2'd0);
        case (1'b1)
            meta_slot[0]: fifo_data <= {4'd0, source_mac[47:16]};
            meta_slot[1]: fifo_data <= {4'd0, source_mac[15:0], 16'd0};
            default:      fifo_data <= body_word;
        endcase
    end

    // Register the verdict terms in the cycle after the frame, act on them in the next
    always_ff @(posedge clk) begin
        if (state == FINISH) begin
            good_frame <= frame_ok;
            udp_frame  <= udp_ok;
            icmp_frame <= icmp_ok;
            arp_frame  <= arp_ok;
        end
        fifo_commit  <= !rst && state == VERDICT && good_frame && udp_frame && !fifo_lost;
        fifo_discard <= !rst && state == VERDICT && !(good_frame && udp_frame && !fifo_lost);
    end

    // Echo buffer writes, registered on their way to the block RAM
    always_ff @(posedge clk) begin
        echo_write   <= !rst && in_body && !is_udp && word_ready && echo_free_at_start;
        echo_address <= word_index;
        echo_data    <= word_aligned;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            arp_request  <= 1'b0;
            echo_request <= 1'b0;
            event_toggle <= '0;
        end else begin
            case (state)
                IDLE:
                    if (data_valid) state <= data_d5 ? FRAME : data == 8'h55 ? PREAMBLE : SKIP;
                PREAMBLE:
                    if (!data_valid)        state <= IDLE;
                    else if (data_d5)       state <= FRAME;
                    else if (data != 8'h55) state <= SKIP;
                SKIP:
                    if (!data_valid) state <= IDLE;
                FRAME:
                    if (!data_valid) state <= FINISH;
                FINISH:
                    state <= VERDICT;
                default:
                    state <= IDLE;
            endcase

            // Verdict at the end of the frame, one counter each
            if (state == VERDICT) begin
                if (error_seen)                          event_toggle[RX_ERROR] <= !event_toggle[RX_ERROR];
                else if (!reached_64)                    event_toggle[SHORT]    <= !event_toggle[SHORT];
                else if (over_1518)                      event_toggle[LONG]     <= !event_toggle[LONG];
                else if (!crc_ok)                        event_toggle[FCS]      <= !event_toggle[FCS];
                else begin
                    event_toggle[GOOD] <= !event_toggle[GOOD];
                    if (udp_frame) begin
                        if (fifo_lost) event_toggle[OVERFLOW] <= !event_toggle[OVERFLOW];
                        else           event_toggle[UDP]      <= !event_toggle[UDP];
                    end else if (icmp_frame) begin
                        if (echo_free_at_start) echo_request <= !echo_request;
                        else                    event_toggle[OVERFLOW] <= !event_toggle[OVERFLOW];
                    end else if (arp_frame) begin
                        if (arp_free) arp_request <= !arp_request;
                        else          event_toggle[OVERFLOW] <= !event_toggle[OVERFLOW];
                    end else begin
                        event_toggle[DROPPED] <= !event_toggle[DROPPED];
                    end
                end
            end

        end
    end

    // Flag the parser's states, its bytes and the frame's bytes from the next state and the pin, so that
    // each enable of the parser is one registered term
    assign sfd_seen = (state == IDLE || state == PREAMBLE) && data_valid && data_d5;

    always_ff @(posedge clk) begin
        parsing    <= !rst && (sfd_seen || state == FRAME || state == FINISH);
        parse_byte <= !rst && ctl_rise && (sfd_seen || state == FRAME || state == FINISH);
        frame_byte <= !rst && ctl_rise && (sfd_seen || (state == FRAME && data_valid));
    end

    // Keep the position below 64 also as one-hot groups of eight, so that every header position is a
    // two-input term. The offset turns with every byte and the group with every eighth, and the group
    // runs out to 0 at 64, so neither needs the saturation of the count.
    always_ff @(posedge clk) begin
        if (rst || state != FRAME) begin
            position        <= '0;
            position_group  <= 8'd1;
            position_offset <= 8'd1;
        end else if (data_valid) begin
            if (!(&position)) position <= position + 11'd1;
            position_offset <= {position_offset[6:0], position_offset[7]};
            if (position_offset[7]) position_group <= {position_group[6:0], 1'b0};
        end
    end

    // Flag position 1518 as it is reached
    always_ff @(posedge clk)
        position_1518 <= !rst && state == FRAME && (data_valid ? position == 11'd1517 : position == 11'd1518);

    // Held reply fields, loaded only while the transmitter has no request of that kind
    always_ff @(posedge clk) begin
        if (state == VERDICT && good_frame) begin
            if (arp_frame && arp_free && !udp_frame && !icmp_frame) begin
                arp_mac <= source_mac;
                arp_ip  <= source_ip;
            end
            if (icmp_frame && echo_free_at_start && !udp_frame) begin
                echo_mac      <= source_mac;
                echo_ip       <= source_ip;
                echo_length   <= ip_payload;
                echo_checksum <= reply_checksum;
            end
        end
    end

    // Header positions from the one-hot groups. A span takes the offsets inside it or the complement of
    // those outside, whichever is narrower, which holds because exactly one offset bit is set.
    function automatic logic at(input int n);
        return position_group[n / 8] && position_offset[n % 8];
    endfunction

    function automatic logic between(input int lo, input int hi);
        logic [63:0] mask;
        logic [7:0]  part;
        logic        result;
        mask   = ((64'd1 << hi) - 64'd1) & ~((64'd1 << lo) - 64'd1);
        result = 1'b0;
        for (int g = 0; g < 8; g++) begin
            part = mask[8*g +: 8];
            if (part == 8'hFF)
                result = result | position_group[g];
            else if ($countones(part) > 4)
                result = result | (position_group[g] && !(|(position_offset & ~part)));
            else if (part != 8'h00)
                result = result | (position_group[g] && |(position_offset & part));
        end
        return result;
    endfunction

    // Compare the byte with every address byte at once, then pick the comparison by position
    always_comb begin
        for (int i = 0; i < 6; i++) mac_match[i] = data == our_mac[8*(5-i) +: 8];
        mac_match[7:6] = '0;
        for (int i = 0; i < 4; i++) ip_match[i] = data == our_ip[8*(3-i) +: 8];
    end

    always_ff @(posedge clk) begin
        mac_match_q <= mac_match;
        ip_match_q  <= ip_match;
        mac_index   <= position[2:0];
        ip_index    <= position[1:0] ^ 2'd2;
        mac_check   <= frame_byte && between(0, 6);
        ip_check    <= frame_byte
                       && ((is_ipv4 && between(30, 34)) || (is_arp && between(38, 42)));
    end

    // Byte parser
    always_ff @(posedge clk) begin
        crc_ok      <= crc == CRC_RESIDUE;
        // The sum carries its end-around carry into the next term, so a good sum is 0x0FFFF, or 0x1FFFE
        // with the last carry still pending. It never returns to 0 once a term was not 0.
        sum_ones    <= sum == 17'h0FFFF || sum == 17'h1FFFE;
        checksum_ok <= sum_ones;
        total_bad   <= !below(ip_total, 16'd1501) || below(ip_total, 16'd28);
        if (!parsing) begin
            crc                <= 32'hFFFFFFFF;
            error_seen         <= 1'b0;
            mac_ours           <= 1'b1;
            mac_broadcast      <= 1'b1;
            ip_ours            <= 1'b1;
            fields_ok          <= 1'b1;
            field_bad          <= 1'b0;
            is_ipv4            <= 1'b0;
            is_arp             <= 1'b0;
            is_udp             <= 1'b0;
            is_icmp            <= 1'b0;
            port_ours          <= 1'b0;
            header_checksum_ok <= 1'b0;
            udp_shape_ok       <= 1'b0;
            sum                <= '0;
            ip_total           <= '0;
            ip_left            <= 11'h400;
            body_zone          <= 1'b0;
            at_ip_last         <= 1'b0;
            ip_open            <= 1'b1;
            length_reached     <= 1'b0;
            reached_64         <= 1'b0;
            over_1518          <= 1'b0;
            lane               <= '0;
            word_index         <= '0;
            fifo_lost          <= fifo_rst;
            echo_free_at_start <= echo_free;
        end else if (parse_byte) begin
            field_bad  <= 1'b0;
            crc        <= crc_byte(crc, data);
            error_seen <= error_seen || data_error;

            // Lengths, each flag set as the position passes its value. Bytes left to the last IP byte
            // count down with the position, from a start that cannot reach 0 before the load at byte 18.
            if (at(63))                    reached_64     <= 1'b1;
            if (position_1518)             over_1518      <= 1'b1;
            if (ip_left == 11'd0)          ip_open        <= 1'b0;
            if (ip_left == 11'h7FC)        length_reached <= 1'b1;
            if (!(&position))              ip_left        <= ip_left - 11'd1;

            // Body zone and last byte, decided a byte ahead
            if (is_ipv4 && (is_udp ? at(41) : at(33)))        body_zone <= 1'b1;
            if (ip_left == 11'd0)                             body_zone <= 1'b0;
            at_ip_last <= ip_left == 11'd1;

            // Addresses and type
            if (between(0, 6) && !data_ff) mac_broadcast <= 1'b0;
            if (between(6, 12)) source_mac <= {source_mac[39:0], data};
            if (at(12)) type_high <= data_08;
            if (at(13)) begin
                is_ipv4 <= type_high && data_00;
                is_arp  <= type_high && data_06;
            end

            // IPv4 header
            if (is_ipv4) begin
                if (at(14) && !data_45) field_bad <= 1'b1;
                if (at(16)) ip_total[15:8] <= data;
                if (at(17)) ip_total[7:0]  <= data;
                if (at(18)) begin
                    ip_left    <= 11'(ip_total) - 11'd6;
                    ip_payload <= ip_total - 16'd20;
                end
                // The total length is judged a byte after it is complete, from its registered range check
                if (at(19) && total_bad) field_bad <= 1'b1;
                if (at(20) && !data_low_zero) field_bad <= 1'b1;
                if (at(21) && !data_00) field_bad <= 1'b1;
                if (at(23)) begin
                    is_udp  <= data_11;
                    is_icmp <= data_01;
                end
                if (at(34) && is_icmp && !data_08) field_bad <= 1'b1;
                if (at(35) && is_icmp && !data_00) field_bad <= 1'b1;
                if (between(26, 30)) source_ip <= {source_ip[23:0], data};
                // The flag holds the judgement of the header sum over bytes 14 to 33 while byte 35 arrives
                if (at(35))
                    header_checksum_ok <= sum_ones;
                if (at(36)) port_ours <= data_port_high;
                if (at(37) && !data_port_low) port_ours <= 1'b0;
                if (at(36) || at(37)) icmp_checksum <= {icmp_checksum[7:0], data};
                if (at(38) || at(39)) udp_length <= {udp_length[7:0], data};
                if (at(38)) reply_partial <= {1'b0, ~icmp_checksum} + 17'h0F7FF;
                if (at(39)) reply_checksum <= ~(reply_partial[15:0] + {15'd0, reply_partial[16]});
                if (at(40))
                    udp_shape_ok <= udp_length == ip_payload
                                    && (udp_length[15:4] != 12'd0 || (udp_length[3] && udp_length[2:0] != 3'd0));

                // Header sum over bytes 14 to 33, then the ICMP sum over the rest of the datagram
                if (!between(0, 14) && ip_open) begin
                    if (!position[0]) high_byte <= data;
                    if (at(34))            sum <= body_last ? {1'b0, data, 8'd0} : 17'd0;
                    else if (position[0] || body_last)
                        sum <= {1'b0, sum[15:0]} + {1'b0, checksum_operand} + {16'd0, sum[16]};
                end
            end

            // ARP request
            if (is_arp) begin
                if ((at(14) || at(17) || at(20)) && !data_00) field_bad <= 1'b1;
                if ((at(15) || at(21)) && !data_01)         field_bad <= 1'b1;
                if (at(16) && !data_08)                     field_bad <= 1'b1;
                if (at(18) && !data_06)                     field_bad <= 1'b1;
                if (at(19) && !data_04)                     field_bad <= 1'b1;
                if (between(22, 28)) source_mac <= {source_mac[39:0], data};
                if (between(28, 32)) source_ip <= {source_ip[23:0], data};
            end

            // Body words
            if (in_body || meta_byte) begin
                pack <= {pack[15:0], data};
                lane <= lane + 2'd1;
            end
            if (word_ready) word_index <= word_index + 9'd1;
            if (fifo_write && fifo_full) fifo_lost <= 1'b1;
        end
        if (fifo_rst) fifo_lost <= 1'b1;

        // Header field checks and address comparisons land one byte late
        if (parsing && field_bad) fields_ok <= 1'b0;
        if (state == FRAME && mac_check && !mac_match_q[mac_index]) mac_ours <= 1'b0;
        if (state == FRAME && ip_check && !ip_match_q[ip_index])    ip_ours  <= 1'b0;
    end

endmodule
