// Host side of the register protocol

#include "host_client.hpp"

#include <algorithm>

namespace hosttb {

const char* status_name(int status) {
    switch (status) {
    case kOk: return "OK";
    case kBusy: return "BUSY";
    case kStale: return "STALE";
    case kError: return "ERROR";
    case kUncorrectable: return "UNCORRECTABLE";
    default: return "unknown status";
    }
}

Bytes encode_message(const Message& message) {
    Bytes bytes;
    put16(bytes, kMagic);
    bytes.push_back(message.opcode);
    bytes.push_back(message.status);
    put16(bytes, message.session);
    put16(bytes, message.sequence);
    put32(bytes, message.argument);
    put16(bytes, message.count);
    put16(bytes, message.reserved);
    for (uint32_t word : message.words)
        put32(bytes, word);
    return bytes;
}

bool decode_message(const Bytes& payload, Message& out, std::string* why) {
    auto fail = [&](const std::string& text) {
        if (why)
            *why = text;
        return false;
    };
    if (payload.size() < 16)
        return fail("datagram of " + std::to_string(payload.size()) + " bytes");
    if (get16(&payload[0]) != kMagic)
        return fail("wrong magic");
    out.opcode = payload[2];
    out.status = payload[3];
    out.session = get16(&payload[4]);
    out.sequence = get16(&payload[6]);
    out.argument = get32(&payload[8]);
    out.count = get16(&payload[12]);
    out.reserved = get16(&payload[14]);
    const uint8_t base = out.opcode & 0x7F;
    const bool answer = (out.opcode & 0x80) != 0;
    if (base < kOpen || base > 0x05 || (base == 0x05 && !answer))
        return fail("unknown opcode " + std::to_string(out.opcode));
    const size_t words = (out.opcode == kRead) ? 0 : out.count;
    if (payload.size() != 16 + 4 * words)
        return fail("count " + std::to_string(out.count) + " in a datagram of " + std::to_string(payload.size()) +
                    " bytes");
    out.words.clear();
    for (size_t index = 0; index < words; index++)
        out.words.push_back(get32(&payload[16 + 4 * index]));
    return true;
}

// ---------------------------------------------------------------- network stack

HostStack::HostStack(RgmiiPhy& phy, Endpoint host_end, Endpoint image_end)
    : host(host_end), image(image_end), phy_(phy) {
    phy_.on_frame = [this](const SeenFrame& frame) { on_frame(frame); };
}

void HostStack::send_frame(const Bytes& frame, const SendOptions& options) {
    phy_.send(frame, options);
}

void HostStack::send(const Bytes& payload) {
    send_frame(udp_frame(host, image, payload, identification_++, udp_checksum));
}

bool HostStack::resolve(int64_t limit_fs) {
    const uint64_t before = arp_replies;
    ArpPacket request;
    request.operation = 1;
    request.sender_mac = host.mac;
    request.sender_ip = host.ip;
    request.target_ip = image.ip;
    EthernetFrame frame;
    frame.destination = kBroadcast;
    frame.source = host.mac;
    frame.type = kTypeArp;
    frame.payload = encode_arp(request);
    send_frame(encode_ethernet(frame));
    return run_until([&] { return arp_replies > before; }, limit_fs);
}

bool HostStack::ping(uint16_t sequence, size_t length, int64_t limit_fs) {
    IcmpEcho echo;
    echo.type = 8;
    echo.identifier = 0x4854;
    echo.sequence = sequence;
    for (size_t index = 0; index < length; index++)
        echo.data.push_back(uint8_t(index * 7 + sequence));
    echo_expected_ = sequence;
    echo_data_ = echo.data;
    echo_ok_ = false;
    Ipv4Packet ip;
    ip.source = host.ip;
    ip.destination = image.ip;
    ip.protocol = kProtocolIcmp;
    ip.identification = identification_++;
    ip.payload = encode_icmp_echo(echo);
    EthernetFrame frame;
    frame.destination = image.mac;
    frame.source = host.mac;
    frame.type = kTypeIpv4;
    frame.payload = encode_ipv4(ip);
    send_frame(encode_ethernet(frame));
    return run_until([&] { return echo_ok_; }, limit_fs);
}

void HostStack::on_frame(const SeenFrame& seen) {
    auto problem = [&](const std::string& text) {
        bad_frames++;
        if (problems.size() < 50)
            problems.push_back(text);
    };
    if (!seen.good()) {
        std::string text = "frame from the image:";
        for (const auto& item : seen.problems)
            text += " " + item + ";";
        problem(text);
        return;
    }
    const ParsedFrame parsed = parse_frame(seen.data);
    if (!parsed.error.empty()) {
        problem("frame from the image: " + parsed.error);
        return;
    }
    if (parsed.ethernet.destination != host.mac && parsed.ethernet.destination != kBroadcast) {
        stray_frames++;
        return;
    }
    if (parsed.is_arp) {
        const ArpPacket& arp = parsed.arp;
        if (arp.operation == 2 && arp.sender_ip == image.ip && arp.target_ip == host.ip) {
            if (arp.target_mac != host.mac)
                problem("ARP reply to MAC " + format_mac(arp.target_mac));
            image.mac = arp.sender_mac;
            arp_replies++;
        } else if (arp.operation == 1 && arp.target_ip == host.ip) {
            ArpPacket reply;
            reply.operation = 2;
            reply.sender_mac = host.mac;
            reply.sender_ip = host.ip;
            reply.target_mac = arp.sender_mac;
            reply.target_ip = arp.sender_ip;
            EthernetFrame frame;
            frame.destination = arp.sender_mac;
            frame.source = host.mac;
            frame.type = kTypeArp;
            frame.payload = encode_arp(reply);
            send_frame(encode_ethernet(frame));
        } else {
            stray_frames++;
        }
        return;
    }
    if (parsed.ip.source != image.ip || parsed.ip.destination != host.ip) {
        problem("IPv4 from " + format_ip(parsed.ip.source) + " to " + format_ip(parsed.ip.destination));
        return;
    }
    if (parsed.ethernet.source != image.mac)
        problem("frame from MAC " + format_mac(parsed.ethernet.source));
    if (parsed.is_icmp) {
        if (parsed.icmp.type == 0 && parsed.icmp.sequence == echo_expected_ && parsed.icmp.data == echo_data_) {
            echo_ok_ = true;
            echo_replies++;
        } else {
            problem("ICMP echo reply that matches no request");
        }
        return;
    }
    if (!parsed.is_udp)
        return;
    if (parsed.ip.ttl != 64 || !parsed.ip.dont_fragment)
        problem("IPv4 header with TTL " + std::to_string(parsed.ip.ttl) + (parsed.ip.dont_fragment ? "" : " and no DF"));
    if (parsed.udp.source_port != kPortNumber || parsed.udp.destination_port != host.port) {
        problem("UDP from port " + std::to_string(parsed.udp.source_port) + " to " +
                std::to_string(parsed.udp.destination_port));
        return;
    }
    if (on_datagram)
        on_datagram(parsed.udp.payload, seen.end_fs);
}

// ---------------------------------------------------------------- client

HostClient::HostClient(HostTransport& transport) : transport_(transport) {}

void HostClient::receive(const Bytes& payload, int64_t time_fs) {
    Answer answer;
    std::string why;
    if (!decode_message(payload, answer.message, &why) || !(answer.message.opcode & 0x80)) {
        dropped_datagrams++;
        note("datagram dropped: " + (why.empty() ? std::string("not an answer") : why));
        return;
    }
    answer.received = true;
    answer.raw = payload;
    answer.time_fs = time_fs;
    inbox_.push_back(std::move(answer));
}

Bytes HostClient::request(uint8_t opcode, uint16_t session, uint16_t sequence, uint32_t argument, uint16_t count,
                          const std::vector<uint32_t>& words) const {
    Message message;
    message.opcode = opcode;
    message.session = session;
    message.sequence = sequence;
    message.argument = argument;
    message.count = count;
    message.words = words;
    return encode_message(message);
}

Answer HostClient::find_answer(uint16_t session, uint16_t sequence, uint8_t opcode, size_t from_index) const {
    for (size_t index = from_index; index < inbox_.size(); index++) {
        const Message& message = inbox_[index].message;
        if (message.opcode == (opcode | 0x80) && message.session == session && message.sequence == sequence)
            return inbox_[index];
    }
    return Answer();
}

Answer HostClient::wait_answer(uint16_t session, uint16_t sequence, uint8_t opcode, size_t from_index,
                               int64_t limit_fs) {
    Answer found;
    transport_.run_until([&] {
        found = find_answer(session, sequence, opcode, from_index);
        return found.received;
    }, limit_fs);
    return found;
}

Answer HostClient::wait_open(uint32_t tag, size_t from_index, int64_t limit_fs) {
    Answer found;
    transport_.run_until([&] {
        for (size_t index = from_index; index < inbox_.size(); index++)
            if (inbox_[index].message.opcode == (kOpen | 0x80) && inbox_[index].message.argument == tag) {
                found = inbox_[index];
                return true;
            }
        return false;
    }, limit_fs);
    return found;
}

uint32_t HostClient::new_tag() {
    // xorshift, so a restarted host never repeats the tag of the session before
    tag_seed_ ^= tag_seed_ << 13;
    tag_seed_ ^= tag_seed_ >> 17;
    tag_seed_ ^= tag_seed_ << 5;
    return tag_seed_;
}

Answer HostClient::open(uint16_t first_sequence) {
    return open_with(new_tag(), first_sequence);
}

Answer HostClient::open_with(uint32_t tag, uint16_t first_sequence) {
    const Bytes bytes = request(kOpen, 0, first_sequence, tag, 0);
    const size_t from = mark();
    Answer answer;
    for (int attempt = 0; attempt <= retries && !answer.received; attempt++) {
        if (attempt)
            resends++;
        transport_.send(bytes);
        sent++;
        answer = wait_open(tag, from, answer_timeout_fs);
    }
    if (answer.ok() && answer.message.sequence == first_sequence) {
        open_ = true;
        session_ = answer.message.session;
        next_ = first_sequence;
        tag_ = tag;
        note("session " + std::to_string(session_) + " open, first sequence " + std::to_string(next_));
    } else {
        open_ = false;
    }
    return answer;
}

Answer HostClient::sequenced(uint8_t opcode, uint32_t argument, uint16_t count, const std::vector<uint32_t>& words) {
    const uint16_t sequence = next_;
    const Bytes bytes = request(opcode, session_, sequence, argument, count, words);
    const size_t from = mark();
    Answer answer;
    for (int attempt = 0; attempt <= retries && !answer.received; attempt++) {
        if (attempt)
            resends++;
        transport_.send(bytes);
        sent++;
        answer = wait_answer(session_, sequence, opcode, from, answer_timeout_fs);
    }
    if (!answer.received)
        return answer;
    switch (answer.message.status) {
    case kBusy:
        busy_answers++;
        break;
    case kStale:
        stale_answers++;
        open_ = false;
        break;
    default:
        next_++;
    }
    return answer;
}

uint16_t HostClient::post(uint8_t opcode, uint32_t argument, uint16_t count, const std::vector<uint32_t>& words) {
    const uint16_t sequence = next_++;
    transport_.send(request(opcode, session_, sequence, argument, count, words));
    sent++;
    return sequence;
}

Answer HostClient::read(uint32_t address, uint16_t count, std::vector<uint32_t>* words) {
    Answer answer = sequenced(kRead, address, count, {});
    if (words && answer.ok())
        *words = answer.message.words;
    return answer;
}

uint32_t HostClient::read_word(uint32_t address, bool* ok) {
    const Answer answer = read(address, 1);
    const bool good = answer.ok() && answer.message.words.size() == 1;
    if (ok)
        *ok = good;
    return good ? answer.message.words[0] : 0;
}

Answer HostClient::write(uint32_t address, const std::vector<uint32_t>& words) {
    return sequenced(kWrite, address, uint16_t(words.size()), words);
}

bool HostClient::write_blocks(const std::vector<std::pair<uint32_t, uint32_t>>& writes, std::string* why) {
    struct Item {
        uint32_t address;
        std::vector<uint32_t> words;
        uint16_t sequence = 0;
        bool sent = false;
        bool done = false;
        size_t from = 0;
    };
    auto fail = [&](const std::string& text) {
        if (why)
            *why = text;
        note("block write: " + text);
        return false;
    };

    // Group runs of consecutive addresses
    std::vector<Item> items;
    for (const auto& [address, data] : writes) {
        if (items.empty() || items.back().words.size() >= size_t(kMaxWords) ||
            items.back().address + items.back().words.size() != address)
            items.push_back({address, {}});
        items.back().words.push_back(data);
    }
    const uint16_t first = next_;
    for (size_t index = 0; index < items.size(); index++)
        items[index].sequence = uint16_t(first + index);

    size_t base = 0;
    int timeouts = 0;
    int64_t busy_since = -1;
    while (base < items.size()) {
        // Send what the span allows
        const size_t end = std::min(items.size(), base + kWindow);
        for (size_t index = base; index < end; index++) {
            Item& item = items[index];
            if (item.sent)
                continue;
            item.from = mark();
            transport_.send(request(kWrite, session_, item.sequence, item.address, uint16_t(item.words.size()), item.words));
            sent++;
            item.sent = true;
        }

        // Wait for any outstanding answer
        auto answered = [&] {
            for (size_t index = base; index < end; index++)
                if (items[index].sent && !items[index].done &&
                    find_answer(session_, items[index].sequence, kWrite, items[index].from).received)
                    return true;
            return false;
        };
        if (!transport_.run_until(answered, answer_timeout_fs)) {
            if (++timeouts > retries)
                return fail("no answer to sequence " + std::to_string(items[base].sequence));
            for (size_t index = base; index < end; index++)
                if (items[index].sent && !items[index].done) {
                    transport_.send(request(kWrite, session_, items[index].sequence, items[index].address,
                                            uint16_t(items[index].words.size()), items[index].words));
                    resends++;
                }
            continue;
        }
        timeouts = 0;

        for (size_t index = base; index < end; index++) {
            Item& item = items[index];
            if (!item.sent || item.done)
                continue;
            const Answer answer = find_answer(session_, item.sequence, kWrite, item.from);
            if (!answer.received)
                continue;
            if (answer.message.status == kOk) {
                item.done = true;
                continue;
            }
            if (answer.message.status == kBusy) {
                // Not executed and E stays, so everything from here on goes again after the commit
                busy_answers++;
                if (busy_since < 0)
                    busy_since = transport_.now_fs();
                if (transport_.now_fs() - busy_since > busy_limit_fs)
                    return fail("BUSY for longer than two slow steps at address " + std::to_string(item.address));
                for (size_t later = index; later < end; later++)
                    items[later].sent = false;
                transport_.run_until([] { return false; }, 2 * kUsFs);
                break;
            }
            if (answer.message.status == kStale) {
                stale_answers++;
                open_ = false;
            }
            return fail(std::string(status_name(answer.message.status)) + " for a write of " +
                        std::to_string(item.words.size()) + " words at " + std::to_string(item.address));
        }
        while (base < items.size() && items[base].done) {
            base++;
            busy_since = -1;
        }
    }
    next_ = uint16_t(first + items.size());
    return true;
}

Answer HostClient::readout_request(uint32_t record, uint32_t offset, uint32_t length, uint16_t* sequence) {
    if (sequence)
        *sequence = next_;
    return sequenced(kReadout, record, 2, {offset, length});
}

std::vector<Answer> HostClient::data_frames(uint16_t session, uint16_t sequence, size_t from_index) const {
    std::vector<Answer> frames;
    for (size_t index = from_index; index < inbox_.size(); index++) {
        const Message& message = inbox_[index].message;
        if (message.opcode == kData && message.session == session && message.sequence == sequence)
            frames.push_back(inbox_[index]);
    }
    return frames;
}

Readout HostClient::readout(uint32_t record, uint32_t offset, uint32_t length, int passes) {
    Readout result;
    result.words.assign(length, 0);
    result.status.assign(length, 0xFF);
    std::vector<std::pair<uint32_t, uint32_t>> ranges{{offset, length}};

    for (int pass = 0; pass < passes && !ranges.empty(); pass++) {
        if (pass)
            result.resent_ranges += int(ranges.size());
        for (const auto& [start, count] : ranges) {
            const size_t from = mark();
            uint16_t sequence = 0;
            const Answer answer = readout_request(record, start, count, &sequence);
            result.requests++;
            if (!answer.received || (answer.message.status != kOk && answer.message.status != kError)) {
                result.problem = answer.received ? std::string(status_name(answer.message.status)) + " answer to a readout"
                                                 : "no answer to a readout request";
                return result;
            }

            // A range that cannot belong to any record is refused in the acknowledgement, and no frames follow
            if (answer.message.status == kError) {
                for (uint32_t index = start - offset; index < start - offset + count; index++)
                    result.status[index] = kError;
                continue;
            }

            // Take the frames as they come, until the range is covered or the port falls quiet
            size_t cursor = from;
            int64_t last_fs = transport_.now_fs();
            int64_t previous_offset = -1;
            auto covered = [&, start = start, count = count] {
                for (; cursor < inbox_.size(); cursor++) {
                    const Answer& frame = inbox_[cursor];
                    const Message& message = frame.message;
                    if (message.opcode != kData || message.session != session_ || message.sequence != sequence)
                        continue;
                    last_fs = frame.time_fs;
                    result.frames++;
                    const uint32_t at = message.argument;
                    if (at < start || at >= start + count || (at - start) % kFrameWords != 0) {
                        result.problem = "data frame at offset " + std::to_string(at) + " outside the frames of " +
                                         std::to_string(start) + " + " + std::to_string(count);
                        continue;
                    }
                    if (int64_t(at) <= previous_offset)
                        result.problem = "data frame at offset " + std::to_string(at) + " out of order";
                    previous_offset = at;
                    const uint32_t span = std::min<uint32_t>(kFrameWords, start + count - at);
                    const bool carries = message.status != kError;
                    if (carries && message.words.size() != span) {
                        result.problem = "data frame at offset " + std::to_string(at) + " with " +
                                         std::to_string(message.words.size()) + " words, expected " + std::to_string(span);
                        continue;
                    }
                    if (!carries && !message.words.empty())
                        result.problem = "ERROR data frame with words";
                    for (uint32_t index = 0; index < span; index++) {
                        const uint32_t slot = at + index - offset;
                        result.status[slot] = message.status;
                        result.words[slot] = carries ? message.words[index] : 0;
                    }
                }
                for (uint32_t index = start - offset; index < start - offset + count; index++)
                    if (result.status[index] == 0xFF)
                        return transport_.now_fs() - last_fs > frame_quiet_fs;
                return true;
            };
            transport_.run_until(covered, int64_t(count / kFrameWords + 2) * 20 * kUsFs + 4 * frame_quiet_fs);
        }

        // Ask again for whatever never arrived
        ranges.clear();
        for (uint32_t index = 0; index < length; index++) {
            if (result.status[index] != 0xFF)
                continue;
            if (!ranges.empty() && ranges.back().first + ranges.back().second == offset + index)
                ranges.back().second++;
            else
                ranges.push_back({offset + index, 1});
        }
    }
    result.complete = ranges.empty();
    if (!result.complete && result.problem.empty())
        result.problem = std::to_string(ranges.size()) + " ranges still missing after " + std::to_string(passes) + " passes";
    return result;
}

}  // namespace hosttb
