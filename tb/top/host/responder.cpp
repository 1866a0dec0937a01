// Host port stand-in for the self test

#include "responder.hpp"

#include <algorithm>

#ifndef HOSTTB_PLANT
#define HOSTTB_PLANT 0
#endif

namespace hosttb {

namespace {

constexpr int64_t kStepFs = 200 * kFsPerNs;
constexpr uint32_t kShadowFirst = 0x10000;
constexpr uint32_t kShadowLast = 0x3FFFF;

}  // namespace

Responder::Responder(RgmiiPhy& phy, Endpoint self) : phy_(phy), self_(self) {
    phy_.on_frame = [this](const SeenFrame& frame) { on_frame(frame); };
    clear_registers();
}

void Responder::clear_registers() {
    registers_.clear();
    registers_[0x00005] = 4;
    control_ = 0;
    running_ = started_ = false;
    last_step_ = next_run_ = 0;
    swap_pending_ = false;
    active_bank_ = 0;
    last_swap_ = 0;
    refused_ = false;
}

void Responder::update(int64_t now_fs) {
    while (running_ && next_step_fs_ <= now_fs) {
        const uint64_t n = next_run_;
        if (swap_pending_ && n == swap_at_) {
            swap_pending_ = false;
            active_bank_ ^= 1;
            last_swap_ = uint32_t(n);
        }
        last_step_ = n;
        next_run_++;
        next_step_fs_ += kStepFs;
    }
}

void Responder::reset_register_domain(int64_t now_fs, int64_t duration_fs) {
    reset_until_fs_ = now_fs + duration_fs;
    open_ = false;
    slots_ = {};
    clear_registers();
}

void Responder::restart() {
    if (swap_pending_) {
        swap_pending_ = false;
        active_bank_ ^= 1;
        last_swap_ = 0;
    }
    started_ = true;
    next_run_ = 0;
    last_step_ = 0;
    running_ = (control_ & 1) != 0;
    next_step_fs_ = clock() + kStepFs;
}

uint32_t Responder::read_register(uint32_t address) {
    switch (address) {
    case 0x00000: return 0x44564831;
    case 0x00001: return control_;
    case 0x00003:
        return uint32_t(running_) | uint32_t(swap_pending_) << 1 | uint32_t(active_bank_) << 2 |
               uint32_t(!running_) << 3 | 3u << 4 | uint32_t(refused_) << 6;
    case 0x00006: return uint32_t(last_step_);
    case 0x00007: return last_swap_;
    default:
        if (address >= kShadowFirst)
            return 0;
        auto found = registers_.find(address);
        return found == registers_.end() ? 0 : found->second;
    }
}

void Responder::write_register(uint32_t address, uint32_t data) {
    if (address >= kShadowFirst && address <= kShadowLast) {
        if (swap_pending_)
            refused_ = true;
        else
            shadow[address] = data;
        return;
    }
    if (address == 0x00001) {
        control_ = data & 1;
        const bool was = running_;
        running_ = started_ && control_;
        if (running_ && !was)
            next_step_fs_ = clock() + kStepFs;
        return;
    }
    if (address == 0x00002) {
        if (data & 8)
            refused_ = false;
        if ((data & 2) && !swap_pending_) {
            swap_pending_ = true;
            const uint64_t offset = next_run_ % 50, slow = next_run_ / 50;
            swap_at_ = running_ ? 50 * (slow + (offset < 20 ? 1 : 2)) : UINT64_MAX;
        }
        if (data & 1)
            restart();
        return;
    }
    if (address == 0x00009) {
        if (data & 2)
            reset_register_domain(clock());
        return;
    }
    if (address == 0x00000 || address == 0x00003 || address == 0x00006 || address == 0x00007)
        return;
    registers_[address] = data;
}

void Responder::on_frame(const SeenFrame& frame) {
    update(frame.end_fs);
    if (!frame.good()) {
        dropped++;
        return;
    }
    const ParsedFrame parsed = parse_frame(frame.data);
    if (!parsed.error.empty()) {
        dropped++;
        return;
    }
    if (parsed.ethernet.destination != self_.mac && parsed.ethernet.destination != kBroadcast) {
        dropped++;
        return;
    }

    // ARP for our address
    if (parsed.is_arp) {
        if (parsed.arp.operation != 1 || parsed.arp.target_ip != self_.ip)
            return;
        ArpPacket reply;
        reply.operation = 2;
        reply.sender_mac = self_.mac;
        reply.sender_ip = self_.ip;
        reply.target_mac = parsed.arp.sender_mac;
        reply.target_ip = parsed.arp.sender_ip;
        EthernetFrame out;
        out.destination = parsed.arp.sender_mac;
        out.source = self_.mac;
        out.type = kTypeArp;
        out.payload = encode_arp(reply);
        phy_.send(encode_ethernet(out));
        return;
    }
    if (parsed.ethernet.destination != self_.mac || parsed.ip.destination != self_.ip) {
        dropped++;
        return;
    }

    // Echo
    if (parsed.is_icmp) {
        if (parsed.icmp.type != 8)
            return;
        IcmpEcho reply = parsed.icmp;
        reply.type = 0;
        Ipv4Packet ip;
        ip.source = self_.ip;
        ip.destination = parsed.ip.source;
        ip.protocol = kProtocolIcmp;
        ip.identification = identification_++;
        ip.payload = encode_icmp_echo(reply);
        EthernetFrame out;
        out.destination = parsed.ethernet.source;
        out.source = self_.mac;
        out.type = kTypeIpv4;
        out.payload = encode_ipv4(ip);
        phy_.send(encode_ethernet(out));
        return;
    }
    if (!parsed.is_udp || parsed.udp.destination_port != kPortNumber) {
        dropped++;
        return;
    }
    Endpoint from{parsed.ethernet.source, parsed.ip.source, parsed.udp.source_port};
    on_datagram(from, parsed.udp.payload);
}

void Responder::answer(const Endpoint& to, const Message& message) {
    Endpoint self = self_;
    self.port = kPortNumber;
    phy_.send(udp_frame(self, to, encode_message(message), identification_++, false));
}

void Responder::on_datagram(const Endpoint& from, const Bytes& payload) {
    const int64_t now = clock();
    if (in_reset(now)) {
        dropped++;
        return;
    }
    Message request;
    if (!decode_message(payload, request) || (request.opcode & 0x80) || request.status != 0) {
        dropped++;
        return;
    }
    if ((request.opcode == kRead || request.opcode == kWrite) && (request.count < 1 || request.count > kMaxWords)) {
        dropped++;
        return;
    }
    if (request.opcode == kReadout && request.count != 2) {
        dropped++;
        return;
    }

    // Open session, matched by its tag
    if (request.opcode == kOpen) {
        if (open_ && request.argument == tag_) {
            replayed++;
            Endpoint self = self_;
            self.port = kPortNumber;
            phy_.send(udp_frame(self, from, open_answer_, identification_++, false));
            return;
        }
        open_ = true;
        tag_ = request.argument;
        session_ = ++session_counter_;
        expected_ = request.sequence;
        slots_ = {};
        Message reply;
        reply.opcode = kOpen | 0x80;
        reply.session = session_;
        reply.sequence = request.sequence;
        reply.argument = tag_;
        open_answer_ = encode_message(reply);
        answer(from, reply);
        return;
    }

    Message reply;
    reply.opcode = request.opcode | 0x80;
    reply.session = request.session;
    reply.sequence = request.sequence;
    reply.argument = request.argument;
    if (!open_ || request.session != session_) {
        stale++;
        reply.status = kStale;
        answer(from, reply);
        return;
    }

    // Window
    const uint16_t distance = uint16_t(request.sequence - expected_);
    Slot& slot = slots_[request.sequence % kWindow];
    if (distance >= 1 && distance < kWindow) {
        dropped++;
        return;
    }
    if (distance >= 65536 - kWindow) {
#if HOSTTB_PLANT == 1
        // Planted fault: a copy within the window executes again
        if (slot.used && slot.sequence == request.sequence) {
            execute(from, request);
            replayed++;
            Endpoint self = self_;
            self.port = kPortNumber;
            phy_.send(udp_frame(self, from, slot.answer, identification_++, false));
            return;
        }
#endif
        if (slot.used && slot.sequence == request.sequence) {
            replayed++;
            Endpoint self = self_;
            self.port = kPortNumber;
            phy_.send(udp_frame(self, from, slot.answer, identification_++, false));
        } else {
            dropped++;
        }
        return;
    }
    if (distance != 0) {
        dropped++;
        return;
    }

    // BUSY for a shadow write or a second swap while a swap is pending
    if (request.opcode == kWrite && swap_pending_) {
        const uint32_t last = request.argument + request.count - 1;
        bool blocked = request.argument <= kShadowLast && last >= kShadowFirst;
        for (uint32_t index = 0; index < request.count; index++)
            if (request.argument + index == 0x00002 && (request.words[index] & 2))
                blocked = true;
        if (blocked) {
            busy++;
            reply.status = kBusy;
            answer(from, reply);
            return;
        }
    }

    reply = execute(from, request);
    if (request.opcode == kReadout && (request.words[1] == 0 || uint64_t(request.words[0]) + request.words[1] > (1u << 25)))
        reply.status = kError;
    slot.used = true;
    slot.sequence = request.sequence;
    slot.answer = encode_message(reply);
    expected_++;
    answer(from, reply);

    // Readout data follows its acknowledgement
    if (request.opcode == kReadout && reply.status == kOk) {
        const uint32_t start = request.words[0], length = request.words[1];
        for (uint32_t at = start; at < start + length; at += kFrameWords) {
            const uint32_t span = std::min<uint32_t>(kFrameWords, start + length - at);
            Message frame;
            frame.opcode = kData;
            frame.session = request.session;
            frame.sequence = request.sequence;
            frame.argument = at;
#if HOSTTB_PLANT == 4
            // Planted fault: frames after the first carry an offset one word late
            if (at != start)
                frame.argument = at + 1;
#endif
            bool readable = request.argument == record.number && at >= record.readable_from &&
                            at + span <= record.readable_to && at + span <= record.words.size();
            if (!readable) {
                frame.status = kError;
            } else {
                for (uint32_t index = 0; index < span; index++) {
                    frame.words.push_back(record.words[at + index]);
                    if (record.uncorrectable.count(at + index))
                        frame.status = kUncorrectable;
                }
                frame.count = uint16_t(span);
            }
            const uint64_t number = data_frames++;
            if (lose_data_frames.count(number))
                continue;
            answer(from, frame);
        }
    }
}

Message Responder::execute(const Endpoint&, const Message& request) {
    executed++;
    Message reply;
    reply.opcode = request.opcode | 0x80;
    reply.session = request.session;
    reply.sequence = request.sequence;
    reply.argument = request.argument;
    update(clock());
    if (request.opcode == kRead) {
        for (uint32_t index = 0; index < request.count; index++)
            reply.words.push_back(read_register(request.argument + index));
        reply.count = request.count;
    } else if (request.opcode == kWrite) {
        for (uint32_t index = 0; index < request.count; index++)
            write_register(request.argument + index, request.words[index]);
    }
    return reply;
}

}  // namespace hosttb
