// Host-side testbench self test

#include <chrono>
#include <cstdio>
#include <cstring>
#include <dirent.h>
#include <algorithm>
#include <string>
#include <vector>

#include "host_client.hpp"
#include "net.hpp"
#include "probes.hpp"
#include "protocol_cases.hpp"
#include "responder.hpp"
#include "rgmii_phy.hpp"

using namespace hosttb;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
    (ok ? passed : failed)++;
    std::printf("  %s %s\n", ok ? "PASS" : "FAIL", what.c_str());
    std::fflush(stdout);
}

// Two PHY models joined pin to pin, each on its own drifting clock
struct Wire {
    RgmiiPhy host{"host", +100.0, 370000};
    RgmiiPhy image{"image", -100.0, 2900000};
    int64_t now = 0;
    uint64_t host_edges = 0, image_edges = 0;
    std::function<void(int64_t)> tick;

    void step() {
        now = std::min(host.next_event_fs(), image.next_event_fs());
        const bool host_clock = host.rxc(), image_clock = image.rxc();
        host.advance(now);
        image.advance(now);
        host_edges += host.rxc() != host_clock;
        image_edges += image.rxc() != image_clock;
        image.sample(now, host.rxc(), host.rxd(), host.rx_ctl());
        host.sample(now, image.rxc(), image.rxd(), image.rx_ctl());
        if (tick)
            tick(now);
    }
    bool run_until(const std::function<bool()>& done, int64_t limit_fs) {
        const int64_t end = now + limit_fs;
        while (!done()) {
            if (now >= end)
                return false;
            step();
        }
        return true;
    }
    void run_for(int64_t duration_fs) {
        const int64_t end = now + duration_fs;
        while (now < end)
            step();
    }
};

Bytes test_frame(size_t length, uint8_t seed) {
    EthernetFrame frame;
    frame.destination = 0x02DE00000002ull;
    frame.source = 0x02AB00000001ull;
    frame.type = 0x88B5;
    for (size_t index = 0; index < length; index++)
        frame.payload.push_back(uint8_t(seed + index * 13));
    return encode_ethernet(frame, false);
}

// ---------------------------------------------------------------- codecs

void codec_tests() {
    std::printf("codecs\n");
    const char* digits = "123456789";
    check(crc32(reinterpret_cast<const uint8_t*>(digits), 9) == 0xCBF43926u, "CRC-32 of 123456789 is cbf43926");

    // Header from the checksum example of the IPv4 specification literature
    const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                0x00, 0x00, 0xc0, 0xa8, 0x00, 0x01, 0xc0, 0xa8, 0x00, 0xc7};
    check(internet_checksum(header, 20) == 0xB861, "IPv4 header checksum b861 of the 192.168.0.1 example");

    const Endpoint host{0x02AB00000001ull, 0xC0A80A01, 40000};
    const Endpoint image{0x02DE00000002ull, 0xC0A80A02, kPortNumber};
    for (size_t length : {0, 1, 17, 18, 1472}) {
        Bytes payload;
        for (size_t index = 0; index < length; index++)
            payload.push_back(uint8_t(index ^ 0x5A));
        for (bool checksum : {false, true}) {
            const ParsedFrame parsed = parse_frame(udp_frame(host, image, payload, 77, checksum));
            check(parsed.error.empty() && parsed.is_udp && parsed.udp.payload == payload &&
                      parsed.ip.source == host.ip && parsed.ip.destination == image.ip && parsed.ip.ttl == 64 &&
                      parsed.ip.dont_fragment && parsed.udp.destination_port == kPortNumber &&
                      (parsed.udp.checksum != 0) == checksum,
                  "UDP round trip of " + std::to_string(length) + " bytes" + (checksum ? " with checksum" : ""));
        }
    }

    // Corruptions must be caught at their layer
    Bytes frame = udp_frame(host, image, Bytes(40, 0x11), 5, true);
    Bytes broken = frame;
    broken[14 + 8] ^= 1;
    check(parse_frame(broken).error == "IPv4 header checksum wrong", "IPv4 header with a changed TTL refused");
    broken = frame;
    broken.back() ^= 0x80;
    check(parse_frame(broken).error == "UDP checksum wrong", "UDP payload with a flipped bit refused");
    Ipv4Packet ip;
    ip.source = host.ip;
    ip.destination = image.ip;
    ip.protocol = kProtocolUdp;
    ip.payload = Bytes(8, 0);
    Ipv4Packet decoded;
    check(!decode_ipv4(encode_ipv4(ip, true), decoded), "IPv4 encoder's corrupted checksum refused");

    IcmpEcho echo;
    echo.identifier = 0x1234;
    echo.sequence = 9;
    echo.data = Bytes(56, 0xA5);
    IcmpEcho back;
    check(decode_icmp_echo(encode_icmp_echo(echo), back) && back.sequence == 9 && back.data == echo.data,
          "ICMP echo round trip");
    ArpPacket arp;
    arp.sender_mac = host.mac;
    arp.sender_ip = host.ip;
    arp.target_ip = image.ip;
    ArpPacket arp_back;
    check(decode_arp(encode_arp(arp), arp_back) && arp_back.sender_mac == host.mac && arp_back.target_ip == image.ip,
          "ARP round trip");

    Message message;
    message.opcode = kWrite;
    message.session = 7;
    message.sequence = 65535;
    message.argument = 0x10000;
    message.count = 3;
    message.words = {1, 2, 0xFFFFFFFF};
    Message message_back;
    check(decode_message(encode_message(message), message_back) && message_back.words == message.words &&
              message_back.sequence == 65535,
          "protocol header round trip");
    Bytes short_count = encode_message(message);
    short_count.resize(short_count.size() - 4);
    check(!decode_message(short_count, message_back), "a count that does not match the length is refused");
    Bytes magic = encode_message(message);
    magic[0] = 0x45;
    check(!decode_message(magic, message_back), "a wrong magic is refused");
    message.opcode = kRead;
    message.words.clear();
    check(decode_message(encode_message(message), message_back) && message_back.count == 3,
          "a read request carries its count and no words");
}

// ---------------------------------------------------------------- PHY

void phy_tests() {
    std::printf("PHY loopback at +100 and -100 ppm\n");
    Wire wire;
    std::vector<SeenFrame> seen;
    wire.image.on_frame = [&](const SeenFrame& frame) { seen.push_back(frame); };

    // Back-to-back frames at the minimum gap, 60 to 1514 bytes
    std::vector<Bytes> sent;
    for (int index = 0; index < 40; index++) {
        sent.push_back(test_frame(size_t(46 + (index * 97) % 1455), uint8_t(index)));
        wire.host.send(sent.back());
    }
    wire.run_until([&] { return !wire.host.sending(); }, 2000 * kUsFs);
    wire.run_for(1 * kUsFs);
    bool equal = seen.size() == sent.size();
    bool good = true;
    for (size_t index = 0; equal && index < sent.size(); index++) {
        equal &= seen[index].data == sent[index];
        good &= seen[index].good();
    }
    check(equal && good, std::to_string(seen.size()) + " of 40 frames received intact, without a fault");
    check(wire.image.counters.min_gap == 12, "inter-frame gap of " + std::to_string(wire.image.counters.min_gap) +
                                                 " cycles between back-to-back frames");

    // The two clocks drift 200 ppm apart
    const uint64_t host_before = wire.host_edges, image_before = wire.image_edges;
    wire.run_for(200 * kUsFs);
    const int64_t difference = int64_t(wire.image_edges - image_before) - int64_t(wire.host_edges - host_before);
    check(difference >= 9 && difference <= 11,
          "in 200 us the -100 ppm clock makes " + std::to_string(difference) + " edges more than the +100 ppm one (10 expected)");

    // Faulty frames, each refused for its own reason
    struct Bad {
        const char* what;
        Bytes frame;
        SendOptions options;
        uint64_t PhyCounters::*counter;
    };
    SendOptions bad_fcs;
    bad_fcs.bad_fcs = true;
    SendOptions rx_error;
    rx_error.rx_error_at = 30;
    SendOptions preamble;
    preamble.preamble = 5;
    SendOptions close;
    close.gap = 8;
    std::vector<Bad> cases = {
        {"bad FCS", test_frame(100, 1), bad_fcs, &PhyCounters::bad_fcs},
        {"too short (50 bytes with FCS)", test_frame(32, 2), SendOptions(), &PhyCounters::short_frames},
        {"too long (1523 bytes with FCS)", test_frame(1505, 3), SendOptions(), &PhyCounters::long_frames},
        {"RX_ER in byte 30", test_frame(100, 4), rx_error, &PhyCounters::tx_errors},
        {"preamble of 5 bytes", test_frame(100, 5), preamble, &PhyCounters::bad_preamble},
    };
    for (const auto& item : cases) {
        const PhyCounters before = wire.image.counters;
        seen.clear();
        wire.host.send(item.frame, item.options);
        wire.run_until([&] { return !wire.host.sending(); }, 100 * kUsFs);
        wire.run_for(1 * kUsFs);
        check(seen.size() == 1 && !seen[0].good() && wire.image.counters.*item.counter == before.*item.counter + 1,
              std::string(item.what) + " flagged" + (seen.empty() || seen[0].problems.empty() ? "" : ": " + seen[0].problems[0]));
    }
    seen.clear();
    wire.host.send(test_frame(100, 6), close);
    wire.host.send(test_frame(100, 7));
    wire.run_until([&] { return !wire.host.sending(); }, 100 * kUsFs);
    wire.run_for(1 * kUsFs);
    check(seen.size() == 2 && seen[0].good() && !seen[1].gap_ok && seen[1].gap == 8, "gap of 8 cycles flagged");

    // A PHY in reset holds its queue and sends it after the release
    seen.clear();
    wire.host.set_reset(true);
    wire.host.send(test_frame(80, 9));
    wire.run_for(5 * kUsFs);
    const size_t during = seen.size();
    wire.host.set_reset(false);
    wire.run_until([&] { return !wire.host.sending(); }, 20 * kUsFs);
    wire.run_for(1 * kUsFs);
    check(during == 0 && seen.size() == 1 && seen[0].good(), "a frame queued during the PHY reset leaves after the release");

    // Phase and drift changes on the fly keep frames intact
    wire.host.set_drift(-100.0);
    wire.image.set_drift(+100.0);
    seen.clear();
    for (int index = 0; index < 5; index++)
        wire.image.send(test_frame(200, uint8_t(index)));
    std::vector<SeenFrame> back;
    wire.host.on_frame = [&](const SeenFrame& frame) { back.push_back(frame); };
    wire.run_until([&] { return !wire.image.sending(); }, 100 * kUsFs);
    wire.run_for(1 * kUsFs);
    bool back_good = back.size() == 5;
    for (const auto& frame : back)
        back_good &= frame.good();
    check(back_good, "5 frames in the other direction after both drifts were swapped");
}

// ---------------------------------------------------------------- client and responder

struct Link {
    Wire wire;
    Endpoint host_end{0x02AB00000001ull, 0xC0A80A01, 40000};
    Endpoint image_end{0, 0xC0A80A02, kPortNumber};
    Responder responder{wire.image, {0x02DE00000002ull, 0xC0A80A02, kPortNumber}};
    HostStack stack{wire.host, host_end, image_end};
    HostClient client{stack};

    Link() {
        responder.clock = [this] { return wire.now; };
        stack.clock = [this] { return wire.now; };
        stack.runner = [this](const std::function<bool()>& done, int64_t limit) { return wire.run_until(done, limit); };
        stack.on_datagram = [this](const Bytes& payload, int64_t time) { client.receive(payload, time); };
        wire.tick = [this](int64_t now) { responder.update(now); };
    }
};

void client_tests() {
    std::printf("host client against the stand-in port\n");
    Link link;
    HostClient& client = link.client;

    const bool resolved = link.stack.resolve(20 * kUsFs);
    check(resolved && link.stack.image.mac == 0x02DE00000002ull, "ARP resolves the port's MAC " + format_mac(link.stack.image.mac));
    check(link.stack.ping(1, 56, 20 * kUsFs) && link.stack.ping(2, 1400, 40 * kUsFs), "ICMP echo of 56 and 1400 bytes");

    const Answer opened = client.open(10);
    check(opened.ok() && client.session_open(), "session " + std::to_string(client.session()) + " opened");
    check(client.read_word(0x00000) == 0x44564831, "identity reads 44564831");

    // Replay: a copy of an executed write must not execute again
    const uint16_t copied = client.next_sequence();
    client.write(0x00010, {1});
    const Bytes copy = client.request(kWrite, client.session(), copied, 0x00010, 1, {1});
    client.write(0x00010, {2});
    const size_t from = client.mark();
    client.send_raw(copy);
    const Answer replay = client.wait_answer(client.session(), copied, kWrite, from, 20 * kUsFs);
    const uint32_t after = client.read_word(0x00010);
    check(replay.ok() && after == 2,
          "a copy of an executed write gets its stored answer and leaves the newer value (reads " +
              std::to_string(after) + ")");

    // Block load into a shadow bank, with the window full
    std::vector<std::pair<uint32_t, uint32_t>> image;
    for (uint32_t index = 0; index < 3000; index++)
        image.push_back({0x10000 + index * 1, index * 2654435761u});
    for (uint32_t index = 0; index < 64; index++)
        image.push_back({0x14100 + index, 0x1000 + index});
    std::string why;
    const uint64_t sent_before = client.sent;
    const bool loaded = client.write_blocks(image, &why);
    bool equal = true;
    for (const auto& [address, data] : image)
        equal &= link.responder.shadow.count(address) && link.responder.shadow[address] == data;
    check(loaded && equal, "3,064 shadow words loaded in " + std::to_string(client.sent - sent_before) +
                               " block writes " + why);

    // BUSY while a swap is pending, resent after the commit
    client.write(0x00001, {1});
    client.command(0x5);
    link.wire.run_for(3 * kUsFs);
    client.command(0x2);
    const uint64_t busy_before = client.busy_answers;
    image.assign({{0x10000, 0xABCD}, {0x10001, 0xEF01}});
    const bool reloaded = client.write_blocks(image, &why);
    check(reloaded && client.busy_answers > busy_before && link.responder.shadow[0x10001] == 0xEF01,
          "a shadow load during a pending swap is answered BUSY " + std::to_string(client.busy_answers - busy_before) +
              " times and lands after the commit");

    // Host restart: a new open ends the old session
    const uint16_t old_session = client.session();
    const uint16_t old_sequence = client.next_sequence();
    HostClient restarted(link.stack);
    restarted.seed_tags(0x600DF00D);
    link.stack.on_datagram = [&](const Bytes& payload, int64_t time) {
        client.receive(payload, time);
        restarted.receive(payload, time);
    };
    restarted.open(500);
    check(restarted.session_open() && restarted.session() != old_session, "restarted host opens session " +
                                                                              std::to_string(restarted.session()));
    const Bytes old_request = client.request(kRead, old_session, old_sequence, 0x00000, 1);
    const size_t stale_from = client.mark();
    client.send_raw(old_request);
    const Answer stale = client.wait_answer(old_session, old_sequence, kRead, stale_from, 20 * kUsFs);
    check(stale.received && stale.message.status == kStale, "the old session's next request is answered STALE");

    // Reordered requests: the one ahead of the gap is dropped, then executes after the missing one
    const uint16_t base = restarted.next_sequence();
    const Bytes ahead = restarted.request(kWrite, restarted.session(), uint16_t(base + 1), 0x00011, 1, {22});
    const Bytes missing = restarted.request(kWrite, restarted.session(), base, 0x00011, 1, {11});
    size_t mark = restarted.mark();
    restarted.send_raw(ahead);
    const Answer early = restarted.wait_answer(restarted.session(), uint16_t(base + 1), kWrite, mark, 20 * kUsFs);
    restarted.send_raw(missing);
    const Answer gap = restarted.wait_answer(restarted.session(), base, kWrite, mark, 20 * kUsFs);
    mark = restarted.mark();
    restarted.send_raw(ahead);
    const Answer late = restarted.wait_answer(restarted.session(), uint16_t(base + 1), kWrite, mark, 20 * kUsFs);
    const Bytes read_request = restarted.request(kRead, restarted.session(), uint16_t(base + 2), 0x00011, 1);
    mark = restarted.mark();
    restarted.send_raw(read_request);
    const Answer value = restarted.wait_answer(restarted.session(), uint16_t(base + 2), kRead, mark, 20 * kUsFs);
    const bool ok = !early.received && gap.ok() && late.ok() && value.ok() && value.message.words.size() == 1 &&
         value.message.words[0] == 22;
    check(ok, "a request ahead of a gap is dropped and runs in order once the gap is filled");

    // Old copy outside the window is dropped
    mark = restarted.mark();
    restarted.send_raw(missing);
    restarted.wait_answer(restarted.session(), base, kWrite, mark, 1 * kUsFs);
    for (int index = 0; index < 4; index++) {
        const Bytes filler = restarted.request(kRead, restarted.session(), uint16_t(base + 3 + index), 0x00000, 1);
        const size_t filler_mark = restarted.mark();
        restarted.send_raw(filler);
        restarted.wait_answer(restarted.session(), uint16_t(base + 3 + index), kRead, filler_mark, 20 * kUsFs);
    }
    mark = restarted.mark();
    restarted.send_raw(missing);
    const Answer old = restarted.wait_answer(restarted.session(), base, kWrite, mark, 20 * kUsFs);
    check(!old.received, "a copy older than the window is dropped");
}

void readout_tests() {
    std::printf("readout\n");
    Link link;
    HostClient& client = link.client;
    link.stack.resolve(20 * kUsFs);
    client.open();
    auto& record = link.responder.record;
    record.number = 7;
    for (uint32_t index = 0; index < 4000; index++)
        record.words.push_back(index * 0x9E3779B9u);
    record.readable_from = 0;
    record.readable_to = 4000;

    Readout whole = client.readout(7, 0, 4000);
    check(whole.complete && whole.words == record.words && whole.problem.empty() &&
              std::all_of(whole.status.begin(), whole.status.end(), [](uint8_t s) { return s == kOk; }),
          "4,000 words in " + std::to_string(whole.frames) + " data frames, equal to the record " + whole.problem);

    link.responder.lose_data_frames = {link.responder.data_frames + 2, link.responder.data_frames + 5};
    Readout lossy = client.readout(7, 100, 3000);
    const std::vector<uint32_t> slice(record.words.begin() + 100, record.words.begin() + 3100);
    check(lossy.complete && lossy.words == slice && lossy.resent_ranges == 2,
          "two lost data frames are asked for again (" + std::to_string(lossy.resent_ranges) + " ranges resent) " +
              lossy.problem);

    record.uncorrectable = {500};
    Readout marked = client.readout(7, 0, 1000);
    check(marked.complete && marked.status[499] == kUncorrectable && marked.status[364] == kUncorrectable &&
              marked.status[363] == kOk && marked.status[728] == kOk,
          "an uncorrectable word marks its whole frame UNCORRECTABLE");
    record.uncorrectable.clear();

    record.readable_from = 1000;
    Readout partly = client.readout(7, 0, 1092);
    check(partly.complete && partly.status[0] == kError && partly.status[727] == kError && partly.status[1091] == kError &&
              partly.words[0] == 0,
          "frames that reach into an overwritten range are ERROR without words");
    const uint64_t frames_before = link.responder.data_frames;
    Readout outside = client.readout(7, (1u << 25) - 100, 200);
    check(outside.complete && outside.frames == 0 && link.responder.data_frames == frames_before &&
              std::all_of(outside.status.begin(), outside.status.end(), [](uint8_t s) { return s == kError; }),
          "a range past word 2^25 is refused in the acknowledgement, without data frames");
    Readout wrong = client.readout(8, 2000, 728);
    check(wrong.complete && std::all_of(wrong.status.begin(), wrong.status.end(), [](uint8_t s) { return s == kError; }),
          "a readout of another record is ERROR");
}

// ---------------------------------------------------------------- protocol cases

std::vector<std::string> case_files(const std::string& folder, const std::string& prefix) {
    std::vector<std::string> names;
    if (DIR* directory = opendir(folder.c_str())) {
        while (dirent* entry = readdir(directory)) {
            const std::string name = entry->d_name;
            if (name.rfind(prefix, 0) == 0 && name.size() > 4 && name.substr(name.size() - 4) == ".txt")
                names.push_back(name);
        }
        closedir(directory);
    }
    std::sort(names.begin(), names.end());
    return names;
}

// Replay one case against the stand-in port
CaseResult replay(const std::string& path, bool quiet) {
    Link link;
    Responder& responder = link.responder;
    CaseTarget target;
    target.wait = [&](int64_t duration) { link.wire.run_for(duration); };
    target.wait_offset = [&](int offset, uint64_t* slow) {
        const bool ok = link.wire.run_until([&] {
            return responder.running() && responder.step_index() % 50 == uint64_t(offset);
        }, 40 * kUsFs);
        *slow = responder.step_index() / 50;
        return ok;
    };
    target.wait_boundary = [&] {
        link.wire.run_until([&] { return responder.step_index() % 50 != 0; }, 1 * kUsFs);
        return link.wire.run_until([&] { return responder.running() && responder.step_index() % 50 == 0; },
                                   40 * kUsFs);
    };
    target.reset_register_domain = [&](uint16_t, uint16_t) {
        responder.reset_register_domain(link.wire.now);
        return true;
    };
    target.wait_reset_released = [&] {
        return link.wire.run_until([&] { return !responder.in_reset(link.wire.now); }, 20 * kUsFs);
    };
    target.outcomes = pin_outcomes(path.substr(path.find_last_of('/') + 1));
    link.stack.resolve(20 * kUsFs);
    const CaseResult result = run_case(path, link.client, target, [quiet](const std::string& text) {
        if (!quiet)
            std::printf("%s\n", text.c_str());
    });
    std::printf("  %.1f us simulated\n", double(link.wire.now) / kUsFs);
    return result;
}

void case_tests(const std::string& folder, const std::string& bad_folder, bool short_run) {
    std::printf("host protocol cases in %s\n", folder.c_str());
    const auto names = case_files(folder, "host_");
    check(names.size() >= 8, std::to_string(names.size()) + " host cases found");
    for (const auto& name : names) {
        if (short_run && name == "host_old_copy_dropped.txt") {
            std::printf("  %s left out of the short run\n", name.c_str());
            continue;
        }
        const CaseResult result = replay(folder + "/" + name, false);
        check(result.failed == 0 && result.passed == result.steps,
              name + ": " + std::to_string(result.passed) + " of " + std::to_string(result.steps) + " steps");
    }

    // Each bad case must fail on at least one step
    std::printf("cases that must fail, in %s\n", bad_folder.c_str());
    const auto bad = case_files(bad_folder, "");
    check(bad.size() >= 7, std::to_string(bad.size()) + " bad cases found");
    for (const auto& name : bad) {
        const CaseResult result = replay(bad_folder + "/" + name, true);
        check(result.failed > 0, name + " refused" + (result.failures.empty() ? "" : ": " + result.failures[0]));
    }
}

// ---------------------------------------------------------------- probes

void probe_tests() {
    std::printf("probe words from the model\n");
    check(probe_word(0x12345678, 0) == 0x1234, "shift 0 keeps bits 31..16");
    check(probe_word(0x01234567, 4) == 0x1234, "shift 4 keeps bits 27..12");
    check(probe_word(0x12345678, 4) == 0x7FFF, "shift 4 saturates when bits 31..27 are not a sign extension");
    check(probe_word(0x00012345, 16) == 0x7FFF, "shift 16 saturates a value above 16 bits");
    check(probe_word(int32_t(0xFFFF8000), 16) == 0x8000, "shift 16 keeps -32768");
    check(probe_word(int32_t(0xFFFF7FFF), 16) == 0x8000, "shift 16 saturates -32769 to -32768");
    check(probe_word(int32_t(0xF0000000), 3) == 0x8000, "shift 3 saturates a large negative value");
    check(probe_word(0x003C0000, 0) == 60, "a duty count of 60 reads 60 at shift 0");

    // A one-leg plant on engine 0: leg 0 on link 0, its current in state 0 driven by the link voltage in state 15.
    // Engines 1 to 3 hold no legs and a valid map entry, so that they step without a plant fault.
    dovetail::Model model;
    const std::vector<std::pair<uint32_t, uint32_t>> plant = {{0x1C000, 0x20}, {0x24000, 0x20}, {0x2C000, 0x20},
        {0x14100, 0x11}, {0x14101, 0x00}, {0x14108, 15}, {0x14110 + 15, 1u << 26},
        {0x14000, 0x20}, {0x14001, 0x20}, {0x10008, 64}, {0x1000E, 4},
        {0x00010, 0x12345678}, {0x00011, 0xFEDCBA98},
        {0x00001, 1}, {0x00002, dovetail::reg::kCommandSwap | dovetail::reg::kCommandRestart}};
    for (const auto& [address, data] : plant)
        model.write(address, data);

    ProbeExpect expect;
    const uint8_t sources[kProbes] = {0,  15, 1,   64,  65,  80,  81,  86, 87,  107, 128, 191, 192, 193, 243, 108,
                                      255, 0, 15,  64,  80,  192, 0,   15, 64,  80,  0,   15,  0,   80,  64,  192};
    for (int probe = 0; probe < kProbes; probe++) {
        expect.setup.source[probe] = sources[probe];
        expect.setup.shift[probe] = uint8_t(probe < 16 ? 0 : probe % 17);
    }

    // Upper gate of leg 0 on for a varying part of each record
    int differences = 0;
    for (uint64_t n = 0; n < 200; n++) {
        dovetail::GateRecord record;
        const int width = int(n * 7 % 61);
        record.pin[0].level = width > 0;
        record.pin[0].edge_count = width > 0 && width < 60 ? 1 : 0;
        record.pin[0].edge[0] = uint8_t(width);
        record.pin[51].level = (n & 2) ? 1 : 0;
        const dovetail::StepResult result = model.step(record);
        expect.step(n, result, model);
        if (!result.stepped || (result.n & 1))
            continue;

        // The same words from the step's own fields, by the source coding of the interface
        const auto& set = expect.sets().at(n);
        const int32_t values[kProbes] = {
            result.engine[0].x[0], result.engine[0].x[15], result.engine[0].x[1], result.e[0], result.e[1],
            int32_t(uint32_t(result.engine[0].duty[0]) << 16), int32_t(uint32_t(result.engine[0].duty[1]) << 16),
            int32_t(uint32_t(result.engine[0].duty[6]) << 16), int32_t(uint32_t(result.engine[1].duty[0]) << 16),
            int32_t(uint32_t(result.engine[3].duty[6]) << 16), 0, 0, record.pin[0].level ? 0x10000 : 0, 0,
            record.pin[51].level ? 0x10000 : 0, 0, 0, result.engine[0].x[0], result.engine[0].x[15], result.e[0],
            int32_t(uint32_t(result.engine[0].duty[0]) << 16), record.pin[0].level ? 0x10000 : 0,
            result.engine[0].x[0], result.engine[0].x[15], result.e[0], int32_t(uint32_t(result.engine[0].duty[0]) << 16),
            result.engine[0].x[0], result.engine[0].x[15], result.engine[0].x[0],
            int32_t(uint32_t(result.engine[0].duty[0]) << 16), result.e[0], record.pin[0].level ? 0x10000 : 0};
        for (int probe = 0; probe < kProbes; probe++)
            differences += set.probe[probe] != probe_word(values[probe], expect.setup.shift[probe]);
    }
    check(expect.sets().size() == 100, "one sample set on every even step (" + std::to_string(expect.sets().size()) + ")");
    check(differences == 0, "every probe word follows the source coding: states, channels, duties, nodes, gate levels, "
                            "unused selects (" + std::to_string(differences) + " differ)");
    const auto& late = expect.sets().at(198);
    check(late.probe[5] != 0 && late.probe[0] != expect.sets().at(100).probe[0],
          "the test plant moves: duty word " + std::to_string(late.probe[5]) + ", X_0 changes");
    std::vector<uint32_t> words;
    for (uint64_t sequence = 60; sequence < 100; sequence += 2)
        for (uint32_t word : expect.sets().at(sequence).words())
            words.push_back(word);
    ProbeMatch match = expect.compare(words);
    check(match.ok && match.first_sequence == 60 && match.words_compared == 320,
          "a record of 20 sets is placed at step " + std::to_string(match.first_sequence) + " and equals the model");
    words[17] ^= 1;
    match = expect.compare(words);
    check(!match.ok && match.problem.find("set 1 ") != std::string::npos, "one flipped bit is found: " + match.problem);
}

}  // namespace

int main(int argc, char** argv) {
    std::string cases = "tests/cases/protocol";
    std::string bad_cases = "tests/cases/hosttb/bad";
    bool short_run = false;
    for (int index = 1; index < argc; index++) {
        if (!std::strcmp(argv[index], "--cases") && index + 1 < argc)
            cases = argv[++index];
        else if (!std::strcmp(argv[index], "--bad-cases") && index + 1 < argc)
            bad_cases = argv[++index];
        else if (!std::strcmp(argv[index], "--short"))
            short_run = true;
    }
    const auto begin = std::chrono::steady_clock::now();
    codec_tests();
    phy_tests();
    client_tests();
    readout_tests();
    probe_tests();
    case_tests(cases, bad_cases, short_run);
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::printf("self test took %.1f s\n", seconds);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
