// Transmit MAC and frame builder

module eth_tx
    import eth_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        rx_held,

    input  logic [47:0] our_mac,
    input  logic [31:0] our_ip,

    // Datagram FIFO read side
    input  logic        fifo_rst,
    input  logic        fifo_valid,
    input  logic [35:0] fifo_data,
    output logic        fifo_take,

    // Echo buffer read port, the word at echo_address appears on echo_word two cycles later
    output logic [8:0]  echo_address,
    input  logic [31:0] echo_word,

    // Reply requests from the receiver
    input  logic        arp_request,
    output logic        arp_done,
    input  logic [47:0] arp_mac,
    input  logic [31:0] arp_ip,
    input  logic        echo_request,
    output logic        echo_done,
    input  logic [47:0] echo_mac,
    input  logic [31:0] echo_ip,
    input  logic [15:0] echo_length,
    input  logic [15:0] echo_checksum,

    // ODDRX1F inputs, rise is sent first
    output logic [3:0]  txd_rise,
    output logic [3:0]  txd_fall,
    output logic        ctl_rise,
    output logic        ctl_fall,

    // ARP, ICMP and UDP frames started
    output logic [2:0]  event_toggle
);

    typedef enum logic [2:0] {GAP, IDLE, PREAMBLE, FRAME, CHECK} state_t;
    typedef enum logic [1:0] {KIND_ARP, KIND_ICMP, KIND_UDP} kind_t;

    state_t      state;
    kind_t       kind;
    logic [3:0]  count;
    logic [10:0] position, data_last, frame_second_last;
    logic        frame_end, past_minimum, past_udp_header, past_icmp_header, icmp_fields;
    logic        data_open;
    logic [1:0]  lane;
    logic        previous_reply;

    logic        arp_synced, echo_synced, arp_pending, echo_pending, udp_waiting;
    logic [47:0] dst_mac, arp_dst_mac, echo_dst_mac, udp_dst_mac;
    logic [31:0] dst_ip, arp_dst_ip, echo_dst_ip, udp_dst_ip;
    logic        arp_start, echo_start;
    logic [15:0] dst_port, payload_length, ip_total, udp_length, reply_checksum, sum_term, length_sum;
    logic [5:0]  length_offset;
    logic [16:0] ip_sum;
    logic [4:0][15:0] ip_term;

    logic        in_body;
    logic [31:0] body_word, held_word;
    logic        advance, advance_udp, fetch, udp_take;
    logic [7:0]  body_byte, next_byte;
    logic [8:0]  echo_index;

    logic [7:0]  line_byte, out_byte;
    logic        line_enable, line_data, line_check, out_enable, broken;
    logic [31:0] crc;

    cdc_sync #(.WIDTH(2)) request_sync (
        .clk(clk), .rst(rst), .async_in({arp_request, echo_request}), .sync_out({arp_synced, echo_synced})
    );
    // Register the requests, which change only while a frame is on the wire. Ignore them while the receive
    // side is in reset, because its toggles are stale until rgmii_rxc runs.
    always_ff @(posedge clk) begin
        arp_pending  <= !rst && !rx_held && arp_synced != arp_done;
        echo_pending <= !rst && !rx_held && echo_synced != echo_done;
        udp_waiting  <= !rst && fifo_valid && !fifo_rst;
    end

    // Body position and source
    assign in_body   = state == FRAME && kind != KIND_ARP && data_open
                       && (kind == KIND_UDP ? past_udp_header : past_icmp_header);
    assign body_word = kind == KIND_UDP ? fifo_data[31:0] : echo_word;
    assign body_byte = lane == 2'd0 ? body_word[31:24] : held_word[8*(3-32'(lane)) +: 8];

    // Hold each body word from its first byte on and advance its source in the next cycle, so that
    // the block RAM read addresses come from registers
    always_ff @(posedge clk) begin
        if (lane == 2'd0) held_word <= body_word;
        advance     <= in_body && lane == 2'd0;
        advance_udp <= in_body && lane == 2'd0 && kind == KIND_UDP;
    end

    // Take the four metadata words in the first four preamble cycles and each body word as it advances.
    // Both terms are registered a cycle ahead, because the FIFO's read enable sits behind this one.
    assign udp_take     = fetch || advance_udp;
    assign fifo_take    = !broken && !fifo_rst && udp_take;
    assign echo_address = advance && kind == KIND_ICMP ? echo_index + 9'd1 : echo_index;

    // Byte source of the next line byte, registered so the byte mux sees only a source code and the position
    typedef enum logic [3:0] {
        FROM_ZERO, FROM_CONSTANT, FROM_BODY, FROM_DST_MAC, FROM_OUR_MAC, FROM_OUR_IP, FROM_DST_IP, FROM_WORD
    } source_t;

    source_t     source, source_q;
    logic [7:0]  constant, constant_q, constant_r, body_byte_q, body_byte_r;
    logic [2:0]  mac_index, word_index;
    logic        icmp_q;
    logic        enable_q, data_q, check_q, enable_r, data_r, check_r;
    logic [1:0]  our_ip_index, dst_ip_index;

    always_comb begin
        source = FROM_ZERO;
        if (state == PREAMBLE) begin
            source = FROM_CONSTANT;
        end else if (state != FRAME || !data_open) begin
            source = FROM_ZERO;
        end else if (in_body && !(kind == KIND_ICMP && icmp_fields)) begin
            source = FROM_BODY;
        end else if (!past_udp_header) begin
            source = FROM_CONSTANT;
            case (position[5:0])
                6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:     source = FROM_DST_MAC;
                6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:   source = FROM_OUR_MAC;
                default:
                    if (kind == KIND_ARP) begin
                        case (position[5:0])
                            6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: source = FROM_OUR_MAC;
                            6'd28, 6'd29, 6'd30, 6'd31:               source = FROM_OUR_IP;
                            6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37: source = FROM_DST_MAC;
                            6'd38, 6'd39, 6'd40, 6'd41:               source = FROM_DST_IP;
                            default: ;
                        endcase
                    end else begin
                        case (position[5:0])
                            6'd16, 6'd17, 6'd24, 6'd25, 6'd36, 6'd37, 6'd38, 6'd39:
                                                                source = FROM_WORD;
                            6'd26, 6'd27, 6'd28, 6'd29:         source = FROM_OUR_IP;
                            6'd30, 6'd31, 6'd32, 6'd33:         source = FROM_DST_IP;
                            default: ;
                        endcase
                    end
            endcase
        end
    end

    // Decode the constant bytes apart from the source, without the body test, which is slow. The only
    // constant inside an ICMP body is the UDP port byte at 35, so it is given for UDP alone.
    always_comb begin
        constant = 8'h00;
        if (state == PREAMBLE) begin
            constant = count == 4'd7 ? 8'hD5 : 8'h55;
        end else if (state == FRAME && data_open && !past_udp_header) begin
            case (position[5:0])
                6'd12: constant = 8'h08;
                6'd13: constant = kind == KIND_ARP ? 8'h06 : 8'h00;
                default:
                    if (kind == KIND_ARP) begin
                        case (position[5:0])
                            6'd15: constant = 8'h01;
                            6'd16: constant = 8'h08;
                            6'd18: constant = 8'h06;
                            6'd19: constant = 8'h04;
                            6'd21: constant = 8'h02;
                            default: ;
                        endcase
                    end else begin
                        case (position[5:0])
                            6'd14: constant = 8'h45;
                            6'd20: constant = 8'h40;
                            6'd22: constant = 8'd64;
                            6'd23: constant = kind == KIND_UDP ? 8'd17 : 8'd1;
                            6'd34: constant = kind == KIND_UDP ? UDP_PORT[15:8] : 8'h00;
                            6'd35: constant = kind == KIND_UDP ? UDP_PORT[7:0] : 8'h00;
                            default: ;
                        endcase
                    end
            endcase
        end
    end

    // Decode the position into small byte indexes first, then pick each field's byte, then the field.
    // The IPv4 addresses start two bytes into a word, the ARP sender address on a word.
    always_ff @(posedge clk) begin
        source_q     <= source;
        constant_q   <= constant;
        body_byte_q  <= body_byte;
        icmp_q       <= kind == KIND_ICMP;
        our_ip_index <= kind == KIND_ARP ? position[1:0] : position[1:0] ^ 2'd2;
        dst_ip_index <= position[1:0] ^ 2'd2;

        case (position[5:0])
            6'd0, 6'd6, 6'd22, 6'd32:  mac_index <= 3'd0;
            6'd1, 6'd7, 6'd23, 6'd33:  mac_index <= 3'd1;
            6'd2, 6'd8, 6'd24, 6'd34:  mac_index <= 3'd2;
            6'd3, 6'd9, 6'd25, 6'd35:  mac_index <= 3'd3;
            6'd4, 6'd10, 6'd26, 6'd36: mac_index <= 3'd4;
            default:                   mac_index <= 3'd5;
        endcase

        case (position[5:0])
            6'd16:   word_index <= 3'd0;
            6'd17:   word_index <= 3'd1;
            6'd24:   word_index <= 3'd2;
            6'd25:   word_index <= 3'd3;
            6'd36:   word_index <= 3'd4;
            6'd37:   word_index <= 3'd5;
            6'd38:   word_index <= 3'd6;
            default: word_index <= 3'd7;
        endcase
    end

    // Copy every header byte into its own register, cleared unless it is the byte chosen, so the last stage
    // is one OR of all of them. The constant is already 0 unless it is the source.
    logic [5:0][7:0]  dst_mac_bytes, our_mac_bytes;
    logic [3:0][7:0]  our_ip_bytes, dst_ip_bytes;
    logic [9:0][7:0]  word_bytes;
    logic [9:0][7:0]  word_sources;
    logic [9:0]       word_chosen;

    assign word_sources = {ip_total, ~ip_sum[15:0], reply_checksum, dst_port, udp_length};

    always_comb begin
        for (int w = 0; w < 4; w++) word_chosen[9-w] = word_index == 3'(w);
        word_chosen[5] = word_index == 3'd4 && icmp_q;
        word_chosen[4] = word_index == 3'd5 && icmp_q;
        word_chosen[3] = word_index == 3'd4 && !icmp_q;
        word_chosen[2] = word_index == 3'd5 && !icmp_q;
        word_chosen[1] = word_index == 3'd6;
        word_chosen[0] = word_index == 3'd7;
    end

    always_ff @(posedge clk) begin
        constant_r  <= constant_q;
        body_byte_r <= source_q == FROM_BODY ? body_byte_q : 8'h00;
        for (int k = 0; k < 6; k++) begin
            dst_mac_bytes[k] <= source_q == FROM_DST_MAC && mac_index == 3'(k) ? dst_mac[8*(5-k) +: 8] : 8'h00;
            our_mac_bytes[k] <= source_q == FROM_OUR_MAC && mac_index == 3'(k) ? our_mac[8*(5-k) +: 8] : 8'h00;
        end
        for (int k = 0; k < 4; k++) begin
            our_ip_bytes[k] <= source_q == FROM_OUR_IP && our_ip_index == 2'(k) ? our_ip[8*(3-k) +: 8] : 8'h00;
            dst_ip_bytes[k] <= source_q == FROM_DST_IP && dst_ip_index == 2'(k) ? dst_ip[8*(3-k) +: 8] : 8'h00;
        end
        for (int k = 0; k < 10; k++)
            word_bytes[k] <= source_q == FROM_WORD && word_chosen[k] ? word_sources[k] : 8'h00;
    end

    always_comb begin
        next_byte = constant_r | body_byte_r;
        for (int k = 0; k < 6; k++)  next_byte |= dst_mac_bytes[k] | our_mac_bytes[k];
        for (int k = 0; k < 4; k++)  next_byte |= our_ip_bytes[k] | dst_ip_bytes[k];
        for (int k = 0; k < 10; k++) next_byte |= word_bytes[k];
    end

    // Frame sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= GAP;
            kind           <= KIND_UDP;
            count          <= '0;
            position       <= '0;
            data_open      <= 1'b0;
            lane           <= '0;
            echo_index     <= '0;
            previous_reply <= 1'b0;
            arp_done       <= 1'b0;
            echo_done      <= 1'b0;
            event_toggle   <= '0;
            enable_q       <= 1'b0;
            data_q         <= 1'b0;
            check_q        <= 1'b0;
            enable_r       <= 1'b0;
            data_r         <= 1'b0;
            check_r        <= 1'b0;
            line_enable    <= 1'b0;
            line_data      <= 1'b0;
            line_check     <= 1'b0;
            line_byte      <= '0;
            fetch          <= 1'b0;
        end else begin
            fetch       <= state == PREAMBLE && kind == KIND_UDP && count < 4'd3;
            enable_q    <= state == PREAMBLE || state == FRAME || state == CHECK;
            data_q      <= state == FRAME;
            check_q     <= state == CHECK;
            enable_r    <= enable_q;
            data_r      <= data_q;
            check_r     <= check_q;
            line_enable <= enable_r;
            line_data   <= data_r;
            line_check  <= check_r;
            line_byte   <= next_byte;

            case (state)
                GAP: begin
                    count <= count + 4'd1;
                    if (count == 4'd10) state <= IDLE;
                end

                // Replies go first, but a waiting datagram goes next after any reply
                IDLE: begin
                    count      <= '0;
                    lane       <= '0;
                    echo_index <= '0;
                    if (udp_waiting && previous_reply) begin
                        kind <= KIND_UDP;
                        fetch <= 1'b1;
                        previous_reply <= 1'b0;
                        event_toggle[2] <= !event_toggle[2];
                        state <= PREAMBLE;
                    end else if (arp_pending) begin
                        kind <= KIND_ARP;
                        data_last <= 11'd41;
                        previous_reply <= 1'b1;
                        arp_done <= !arp_done;
                        event_toggle[0] <= !event_toggle[0];
                        state <= PREAMBLE;
                    end else if (echo_pending) begin
                        kind <= KIND_ICMP;
                        payload_length <= echo_length;
                        reply_checksum <= echo_checksum;
                        previous_reply <= 1'b1;
                        event_toggle[1] <= !event_toggle[1];
                        state <= PREAMBLE;
                    end else if (udp_waiting) begin
                        kind <= KIND_UDP;
                        fetch <= 1'b1;
                        previous_reply <= 1'b0;
                        event_toggle[2] <= !event_toggle[2];
                        state <= PREAMBLE;
                    end
                end

                // Fetch the datagram's metadata and form the IP header checksum
                PREAMBLE: begin
                    count <= count + 4'd1;
                    if (kind == KIND_UDP) begin
                        case (count)
                            4'd1: dst_port <= fifo_data[15:0];
                            4'd3: payload_length <= fifo_data[31:16];
                            default: ;
                        endcase
                    end

                    // Form the lengths one a cycle through one adder
                    if (kind != KIND_ARP) begin
                        case (count)
                            4'd4:    ip_total   <= length_sum;
                            4'd5:    udp_length <= length_sum;
                            4'd6:    data_last  <= length_sum[10:0];
                            default: ;
                        endcase
                    end
                    if (count == 4'd7) begin
                        frame_second_last <= below(16'(data_last), 16'd59) ? 11'd58 : data_last - 11'd1;
                        data_open  <= 1'b1;
                        position   <= '0;
                        state      <= FRAME;
                    end
                end

                FRAME: begin
                    position <= position + 11'd1;
                    if (in_body) lane <= lane + 2'd1;
                    if (advance && kind == KIND_ICMP) echo_index <= echo_index + 9'd1;
                    if (position == data_last) data_open <= 1'b0;
                    // A datagram broken by a FIFO reset ends at the minimum length, its own length is lost
                    if (frame_end || (broken && past_minimum)) begin
                        count <= '0;
                        state <= CHECK;
                    end
                end

                CHECK: begin
                    count <= count + 4'd1;
                    if (count == 4'd3) begin
                        count <= '0;
                        state <= GAP;
                        if (kind == KIND_ICMP) echo_done <= !echo_done;
                    end
                end

                default: state <= GAP;
            endcase
        end
    end

    // Header lengths above the payload, and the last data byte's position
    always_comb begin
        case (count[1:0])
            2'd0:    length_offset = kind == KIND_UDP ? 6'd28 : 6'd20;
            2'd1:    length_offset = 6'd8;
            default: length_offset = kind == KIND_UDP ? 6'd41 : 6'd33;
        endcase
    end

    assign length_sum = payload_length + {10'd0, length_offset};

    // Register the end of the frame and the header boundaries a byte ahead, which keeps the compares off
    // the state enable and the byte source. The position moves every cycle in FRAME and starts it at 0,
    // so each flag is valid in FRAME alone.
    always_ff @(posedge clk) begin
        frame_end        <= state == FRAME && position == frame_second_last;
        past_minimum     <= state == FRAME && from_position(position, 58);
        past_udp_header  <= state == FRAME && from_position(position, 41);
        past_icmp_header <= state == FRAME && from_position(position, 33);
        icmp_fields      <= state == FRAME && (position == 11'd33 || position == 11'd35 || position == 11'd36);
    end

    // Destination of the frame, one copy per source, cleared unless it is the source of the frame, so the
    // copies meet in an OR. The reply fields must be copied, because the receiver may replace them once
    // the reply has started. The copies load in every IDLE cycle, where nothing reads them, so that their
    // clear does not wait for the start decision.
    assign arp_start   = state == IDLE && !(udp_waiting && previous_reply) && arp_pending;
    assign echo_start  = state == IDLE && !(udp_waiting && previous_reply) && !arp_pending && echo_pending;
    assign dst_mac     = arp_dst_mac | echo_dst_mac | udp_dst_mac;
    assign dst_ip      = arp_dst_ip | echo_dst_ip | udp_dst_ip;

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            arp_dst_mac  <= arp_start ? arp_mac : 48'd0;
            arp_dst_ip   <= arp_start ? arp_ip : 32'd0;
            echo_dst_mac <= echo_start ? echo_mac : 48'd0;
            echo_dst_ip  <= echo_start ? echo_ip : 32'd0;
            udp_dst_mac  <= 48'd0;
            udp_dst_ip   <= 32'd0;
        end else if (state == PREAMBLE && kind == KIND_UDP) begin
            case (count)
                4'd0:    udp_dst_mac[47:16] <= fifo_data[31:0];
                4'd1:    udp_dst_mac[15:0]  <= fifo_data[31:16];
                4'd2:    udp_dst_ip         <= fifo_data[31:0];
                default: ;
            endcase
        end
    end

    // Send a datagram whose FIFO was reset under it with a wrong FCS, so that the receiver drops it
    always_ff @(posedge clk)
        broken <= !rst && state != IDLE && (broken || (fifo_rst && kind == KIND_UDP && state != GAP));

    // IP header checksum, one term a cycle from count 1 of the preamble to the first frame byte. Each term
    // is copied into its own register a cycle ahead, cleared unless it is the next term, so the terms meet
    // in an OR. The end-around carry goes into the next term, and the last two steps add no term to settle
    // it. The constant holds version, length, flags, TTL and protocol. The UDP address arrives at count 2
    // and the total length at count 4.
    always_ff @(posedge clk) begin
        ip_term[0] <= state == PREAMBLE && count == 4'd0 ? our_ip[31:16] : 16'd0;
        ip_term[1] <= state == PREAMBLE && count == 4'd1 ? our_ip[15:0] : 16'd0;
        ip_term[2] <= state == PREAMBLE && count == 4'd3 ? dst_ip[31:16] : 16'd0;
        ip_term[3] <= state == PREAMBLE && count == 4'd4 ? dst_ip[15:0] : 16'd0;
        ip_term[4] <= state == PREAMBLE && count == 4'd5 ? ip_total : 16'd0;
    end

    assign sum_term = ip_term[0] | ip_term[1] | ip_term[2] | ip_term[3] | ip_term[4];

    always_ff @(posedge clk) begin
        if (state == PREAMBLE && count == 4'd0)
            ip_sum <= kind == KIND_UDP ? 17'h0C511 : 17'h0C501;
        else if (state == PREAMBLE || (state == FRAME && position == 11'd0))
            ip_sum <= {1'b0, ip_sum[15:0]} + {1'b0, sum_term} + {16'd0, ip_sum[16]};
    end

    // Frame check sequence and output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_enable <= 1'b0;
            out_byte   <= '0;
            crc        <= 32'hFFFFFFFF;
        end else begin
            out_enable <= line_enable;
            if (line_check) begin
                out_byte <= broken ? crc[7:0] : ~crc[7:0];
                crc      <= {8'hFF, crc[31:8]};
            end else begin
                out_byte <= line_byte;
                crc      <= line_data ? crc_byte(crc, line_byte) : 32'hFFFFFFFF;
            end
        end
    end

    assign txd_rise = out_byte[3:0];
    assign txd_fall = out_byte[7:4];
    assign ctl_rise = out_enable;
    assign ctl_fall = out_enable;

endmodule
