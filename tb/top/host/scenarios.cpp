// Top-level scenarios through the host port

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "host_bench.hpp"
#include "protocol_cases.hpp"

namespace hosttb {

namespace {

namespace reg = dovetail::reg;
using tb::Bench;
using tb::kNs;
using tb::kUs;

HostOptions options;

// Without the slow-network bank, both sides take the external inputs from the source registers
std::vector<dovetail::RegisterWrite> plant_image(const std::string& plant, bool slow_bank = false) {
    std::vector<dovetail::RegisterWrite> writes;
    for (const auto& write : dovetail::read_load_image(options.plants + "/" + plant + ".load"))
        if (slow_bank || write.address < reg::kSlowBank)
            writes.push_back(write);
    return writes;
}

std::vector<std::pair<int, int>> engine_sources(int engine) {
    std::vector<std::pair<int, int>> sources;
    for (int channel = 0; channel < 32; channel++)
        sources.push_back({16 * engine + channel % 16, 0});
    return sources;
}

// One probe of every source kind, and values that saturate
ProbeSetup mixed_probes() {
    ProbeSetup setup;
    const int sources[kProbes] = {0,   1,   2,   3,   4,   5,   6,   7,   8,   9,   16,  31,  64,  65,  80,  81,
                                  82,  83,  84,  85,  93,  192, 193, 194, 195, 243, 128, 191, 255, 110, 0,   0};
    for (int probe = 0; probe < kProbes; probe++) {
        setup.source[probe] = uint8_t(sources[probe]);
        setup.shift[probe] = probe == 10 || probe == 11 ? 4 : 0;
    }
    setup.shift[30] = 16;
    setup.shift[31] = 8;
    return setup;
}

// Start of the record in model steps, placed by search on the words before the first skipped one
int64_t place_record(HostBench& host, const std::vector<uint32_t>& words, uint32_t before_word) {
    const size_t sets = std::min<size_t>(words.size(), before_word) / kSetWords;
    if (sets < 4)
        return -1;
    const std::vector<uint32_t> prefix(words.begin(), words.begin() + sets * kSetWords);
    const ProbeMatch match = host.probes.compare(prefix);
    return match.ok ? match.first_sequence : -1;
}

// Every word of a readout against the model, apart from the listed offsets
size_t compare_words(HostBench& host, const std::vector<uint32_t>& words, int64_t first_sequence,
                     const std::vector<uint32_t>& skip, std::string& first_difference) {
    size_t differences = 0;
    const auto& sets = host.probes.sets();
    auto it = sets.find(uint64_t(first_sequence));
    for (size_t set = 0; set * kSetWords < words.size(); set++, ++it) {
        if (it == sets.end()) {
            first_difference = "the model has no sample set for record set " + std::to_string(set);
            return differences + 1;
        }
        const auto expected = it->second.words();
        for (int word = 0; word < kSetWords; word++) {
            const uint32_t offset = uint32_t(set * kSetWords + word);
            if (std::find(skip.begin(), skip.end(), offset) != skip.end() || expected[word] == words[offset])
                continue;
            if (differences++ == 0) {
                char text[160];
                std::snprintf(text, sizeof text, "word %u (n = %llu): record %08x, model %08x", offset,
                              (unsigned long long)it->second.n, words[offset], expected[word]);
                first_difference = text;
            }
        }
    }
    return differences;
}

void summary(Bench& bench, HostBench& host) {
    std::printf("  %llu records, %llu steps, %llu frames, %llu words compared; PHY saw %llu frames, %llu bad, "
                "shortest gap %d cycles\n",
                (unsigned long long)bench.records_checked, (unsigned long long)bench.steps_compared,
                (unsigned long long)bench.frames_checked, (unsigned long long)bench.words_checked,
                (unsigned long long)host.phy.counters.seen, (unsigned long long)host.phy.counters.seen_bad,
                host.phy.counters.min_gap == (1 << 30) ? -1 : host.phy.counters.min_gap);
    bench.check(host.phy.counters.seen_bad == 0 && host.stack.bad_frames == 0,
                "every frame from the image well formed (" + std::to_string(host.stack.bad_frames) + " bad" +
                    (host.stack.problems.empty() ? std::string() : ", first: " + host.stack.problems[0]) + ")");
}

// Connect, load and start a plant with its stimulus over the host port, and set the probes
bool prepare(Bench& bench, HostBench& host, const std::string& plant = "inverter_rl", bool slow_bank = false,
             const std::vector<std::pair<int, int>>& sources = engine_sources(0), const ProbeSetup& probes = mixed_probes()) {
    if (!host.connect())
        return false;
    bench.calibrate();
    host.configure_outputs(sources, 0x4000);
    if (!host.start_plant(plant_image(plant, slow_bank)))
        return false;
    bench.schedule_gates(dovetail::read_stimulus(options.plants + "/" + plant + ".stim").gates, bench.now());
    return host.configure_probes(probes);
}

// Capture a record and compare it with the model at the place its trigger registers give
void capture_and_compare(Bench& bench, HostBench& host, uint32_t sets, const std::string& what) {
    uint32_t record = 0;
    if (!host.capture(16, sets, &record, 200 * kUs))
        return;
    const Readout readout = host.client.readout(record, 0, sets * kSetWords);
    const int64_t start = host.record_start_sequence();
    const ProbeMatch match = host.probes.compare(readout.words, start);
    bench.check(readout.complete && start >= 0 && match.ok,
                what + ": " + std::to_string(match.sets) + " sets equal the model " + readout.problem + match.problem);
    host.scope_command(host.scope.release);
    host.wait_scope(host.scope.idle, 20 * kUs);
}

// ---------------------------------------------------------------- scenarios

// ARP, echo, a session, and frames the MAC must drop
void host_link(Bench& bench, HostBench& host) {
    bench.set_drift(tb::kEth, -100);
    if (!host.connect())
        return;
    host.write(host.mac.clear, {1}, tb::Apply::kNever);
    bench.run_for(1 * kUs);

    // Each faulty frame carries a valid read, which must go unanswered
    struct Faulty {
        const char* what;
        SendOptions options;
        size_t pad;
    };
    SendOptions bad_fcs, rx_error;
    bad_fcs.bad_fcs = true;
    rx_error.rx_error_at = 40;
    std::vector<Faulty> faulty = {{"bad FCS", bad_fcs, 0}, {"RX_ER in byte 40", rx_error, 0}, {"1,536-byte frame", SendOptions(), 1472}};
    for (const auto& item : faulty) {
        const uint16_t sequence = host.client.next_sequence();
        Bytes payload = host.client.request(kRead, host.client.session(), sequence, reg::kIdentity, 1);
        Bytes frame = udp_frame(host.stack.host, host.stack.image, payload, 9, true);
        if (item.pad)
            frame.resize(frame.size() + item.pad, 0);
        const size_t from = host.client.mark();
        host.stack.send_frame(frame, item.options);
        const Answer answer = host.client.wait_answer(host.client.session(), sequence, kRead, from, 30 * kUs);
        bench.check(!answer.received, std::string(item.what) + " dropped by the MAC");
    }

    // A runt that would be an ARP request
    ArpPacket arp;
    arp.sender_mac = host.stack.host.mac;
    arp.sender_ip = host.stack.host.ip;
    arp.target_ip = host.stack.image.ip;
    EthernetFrame ethernet;
    ethernet.destination = kBroadcast;
    ethernet.source = host.stack.host.mac;
    ethernet.type = kTypeArp;
    ethernet.payload = encode_arp(arp);
    const uint64_t replies = host.stack.arp_replies;
    host.stack.send_frame(encode_ethernet(ethernet, false));
    host.run_until([] { return false; }, 20 * kUs);
    bench.check(host.stack.arp_replies == replies, "a 46-byte ARP runt dropped by the MAC");

    // ARP for another address gets no reply
    arp.target_ip = host.stack.image.ip + 1;
    ethernet.payload = encode_arp(arp);
    const uint64_t frames = host.phy.counters.seen;
    host.stack.send_frame(encode_ethernet(ethernet));
    host.run_until([] { return false; }, 20 * kUs);
    bench.check(host.phy.counters.seen == frames, "ARP for " + format_ip(arp.target_ip) + " not answered");

    // A datagram with a wrong IPv4 checksum and one to another port
    Bytes bad_header = udp_frame(host.stack.host, host.stack.image,
                                 host.client.request(kRead, host.client.session(), host.client.next_sequence(), 0, 1), 10, true);
    bad_header[14 + 10] ^= 0x40;
    Endpoint elsewhere = host.stack.image;
    elsewhere.port = 17751;
    const uint16_t sequence = host.client.next_sequence();
    const size_t from = host.client.mark();
    host.stack.send_frame(bad_header);
    host.stack.send_frame(udp_frame(host.stack.host, elsewhere,
                                    host.client.request(kRead, host.client.session(), sequence, 0, 1), 11, true));
    const Answer none = host.client.wait_answer(host.client.session(), sequence, kRead, from, 30 * kUs);
    bench.check(!none.received, "wrong IPv4 checksum and wrong UDP port dropped");

    // Each faulty frame in its own counter, and the three good frames that no rule takes as dropped
    const uint32_t fcs = host.read(host.mac.fcs_error), receive_errors = host.read(host.mac.rx_error);
    const uint32_t too_long = host.read(host.mac.long_frames), too_short = host.read(host.mac.short_frames);
    const uint32_t dropped = host.read(host.mac.dropped);
    bench.check(fcs == 1 && receive_errors == 1 && too_long == 1 && too_short == 1 && dropped == 3,
                "MAC counters: " + std::to_string(fcs) + " FCS, " + std::to_string(receive_errors) + " RX_ER, " +
                    std::to_string(too_long) + " long, " + std::to_string(too_short) + " short, " +
                    std::to_string(dropped) + " dropped (1, 1, 1, 1, 3 sent)");

    // The link still works, and every answer is well formed
    bool ok = false;
    const uint32_t identity = host.client.read_word(reg::kIdentity, &ok);
    bench.check(ok && identity == reg::kIdentityValue, "identity read after the faulty frames");
    std::vector<uint32_t> words;
    const uint16_t block_sequence = host.client.next_sequence();
    const Answer block = host.client.read(reg::kIdentity, 256, &words);
    bench.check(block.ok() && words.size() == 256 && words[0] == reg::kIdentityValue,
                "a read of 256 words answered in one datagram");

    // The 1,040-byte answer stays stored for three newer requests and is gone after the fourth
    const Bytes copy = host.client.request(kRead, host.client.session(), block_sequence, reg::kIdentity, 256);
    for (int newer = 1; newer <= 4; newer++) {
        host.client.read_word(reg::kStatus);
        if (newer < 3)
            continue;
        const size_t mark = host.client.mark();
        host.client.send_raw(copy);
        const Answer replay = host.client.wait_answer(host.client.session(), block_sequence, kRead, mark, 30 * kUs);
        if (newer == 3)
            bench.check(replay.received && replay.raw == block.raw, "a copy after 3 newer requests gets the stored 1,040-byte answer");
        else
            bench.check(!replay.received, "a copy after 4 newer requests is dropped");
    }
    summary(bench, host);
}

// Plant over Ethernet, capture and readout compared with the model word for word
void host_capture(Bench& bench, HostBench& host) {
    const uint32_t length = options.full ? 4096 : 256;
    uint32_t record = 0;
    if (!prepare(bench, host) || !host.capture(64, length, &record, 200 * kUs))
        return;
    const Readout readout = host.client.readout(record, 0, length * kSetWords);
    bench.check(readout.complete && readout.problem.empty() &&
                    std::all_of(readout.status.begin(), readout.status.end(), [](uint8_t s) { return s == kOk; }),
                "record read back in " + std::to_string(readout.frames) + " data frames, every frame OK " + readout.problem);

    // Record data rate of the data frames, against the 900 Mb/s of readout that the bus budget holds
    int64_t first_fs = -1, last_fs = -1;
    double bits = 0;
    for (const auto& answer : host.client.inbox())
        if (answer.message.opcode == kData) {
            if (first_fs < 0)
                first_fs = answer.time_fs;
            else
                bits += 32.0 * double(answer.message.words.size());
            last_fs = answer.time_fs;
        }
    const double rate = last_fs > first_fs ? bits * 1e9 / double(last_fs - first_fs) : 0;
    bench.check(rate >= 900.0, "readout carries " + std::to_string(rate) + " Mb/s of record data, at least 900 Mb/s");

    // Place the record by its trigger registers, and by search as a cross-check
    const int64_t start = host.record_start_sequence();
    const ProbeMatch match = host.probes.compare(readout.words, start);
    bench.check(start >= 0 && match.ok, "every probe sample equals the model: " + std::to_string(match.sets) +
                                            " sets from step " + std::to_string(match.first_n) +
                                            (match.ok ? "" : ", " + match.problem));
    const ProbeMatch searched = host.probes.compare(readout.words);
    bench.check(searched.ok && searched.first_sequence == start,
                "the search places the record at the same step " + searched.problem);

    // Stop the design alone: the model steps only with the design, so it holds the same last step
    host.write(reg::kControl, {0}, tb::Apply::kNever);
    bench.run_substeps(4);
    int differences = 0;
    for (uint32_t state = 0; state < 16; state++)
        differences += host.read(reg::kEngineState + state) != bench.model.read(reg::kEngineState + state);
    bench.check(differences == 0, "engine 0 state registers read over the host port equal the model");
    summary(bench, host);
}

// Every link channel and every probe on engine 0, then on slow-network nodes of the coupled plant
void host_one_source(Bench& bench, HostBench& host) {
    ProbeSetup engine;
    for (int probe = 0; probe < kProbes; probe++) {
        engine.source[probe] = uint8_t(probe % 16);
        engine.shift[probe] = probe < 16 ? 0 : 8;
    }
    if (!prepare(bench, host, "inverter_rl", false, engine_sources(0), engine))
        return;
    capture_and_compare(bench, host, 256, "32 probes and 32 link channels on engine 0");
    summary(bench, host);
}

void host_node_sources(Bench& bench, HostBench& host) {
    ProbeSetup nodes;
    std::vector<std::pair<int, int>> channels;
    for (int probe = 0; probe < kProbes; probe++) {
        nodes.source[probe] = uint8_t(128 + probe % 8);
        nodes.shift[probe] = uint8_t(probe < 8 ? 0 : probe < 16 ? 4 : probe < 24 ? 8 : 12);
        channels.push_back({128 + probe % 8, 0});
    }
    if (!prepare(bench, host, "coupled", true, channels, nodes))
        return;
    capture_and_compare(bench, host, 512, "32 probes and 32 link channels on slow-network nodes");
    summary(bench, host);
}

// Single and double bit errors in the stored record, under both arbiter modes
void host_sdram_errors(Bench& bench, HostBench& host) {
    if (!host.flip_sdram_bits) {
        bench.error("no SDRAM error injection hook");
        return;
    }
    if (!prepare(bench, host))
        return;
    for (uint32_t mode : {host.memory.fixed, host.memory.round_robin}) {
        const std::string name = mode == host.memory.fixed ? "fixed" : "round-robin";
        host.write(host.memory.mode, {mode}, tb::Apply::kNever);
        uint32_t record = 0;
        if (!host.capture(32, 256, &record, 200 * kUs))
            return;
        host.write(host.memory.clear, {1}, tb::Apply::kNever);
        bench.run_for(2 * kUs);

        // Flip bits in the stored words of the held record
        const uint32_t single = 1000 + 3 * mode, twice = 2500 + 7 * mode;
        const int64_t single_address = host.flip_record_bits(single, 1);
        const int64_t twice_address = host.flip_record_bits(twice, 2);
        bench.check(single_address >= 0 && twice_address >= 0,
                    name + ": one bit flipped at offset " + std::to_string(single) + ", two at " + std::to_string(twice));
        const Readout readout = host.client.readout(record, 0, 256 * kSetWords);
        const uint32_t frame_start = twice / kFrameWords * kFrameWords;
        bool statuses = readout.complete;
        for (uint32_t offset = 0; offset < readout.status.size(); offset++) {
            const bool in_bad_frame = offset >= frame_start && offset < frame_start + kFrameWords;
            statuses &= readout.status[offset] == (in_bad_frame ? kUncorrectable : kOk);
        }
        bench.check(statuses, name + ": the frame with the double error is UNCORRECTABLE, every other OK " + readout.problem);

        const int64_t start = place_record(host, readout.words, frame_start);
        std::string difference;
        const size_t differences = start < 0 ? 1 : compare_words(host, readout.words, start, {twice}, difference);
        bench.check(start >= 0 && differences == 0,
                    name + ": every other word equals the model, the corrected one included " + difference);

        // One read of each word, so exactly one of each count with its address
        bench.run_for(2 * kUs);
        const uint32_t corrected = host.read(host.memory.corrected);
        const uint32_t uncorrectable = host.read(host.memory.uncorrectable);
        const uint32_t last_corrected = host.read(host.memory.last_corrected);
        const uint32_t last_uncorrectable = host.read(host.memory.last_uncorrectable);
        const bool once = readout.requests == 1;
        bench.check(once ? corrected == 1 && uncorrectable == 1 : corrected >= 1 && uncorrectable >= 1,
                    name + ": " + std::to_string(corrected) + " corrected and " + std::to_string(uncorrectable) +
                        " uncorrectable counted in " + std::to_string(readout.requests) + " readout requests");
        bench.check(last_corrected == (0x80000000u | uint32_t(single_address)) &&
                        last_uncorrectable == (0x80000000u | uint32_t(twice_address)),
                    name + ": last error addresses " + std::to_string(last_corrected & 0x1FFFFFF) + " and " +
                        std::to_string(last_uncorrectable & 0x1FFFFFF) + " name the flipped words");
        host.scope_command(host.scope.release);
        bench.check(host.wait_scope(host.scope.idle, 20 * kUs), name + ": record released");
    }
    summary(bench, host);
}

// Readout against the record state: unwritten, overrun and released ranges, arming while held
void host_readout_rules(Bench& bench, HostBench& host) {
    if (!prepare(bench, host))
        return;

    // The end of a long record is not written yet while it is triggered
    const uint32_t length = 1024;
    host.write(host.scope.pretrigger, {16}, tb::Apply::kNever);
    host.write(host.scope.length, {length}, tb::Apply::kNever);
    host.scope_command(host.scope.arm);
    const uint32_t record = host.read(host.scope.record);
    bench.run_for(10 * kUs);
    host.scope_command(host.scope.trigger);
    const uint32_t tail = (length - 16) * kSetWords;
    const Readout early = host.client.readout(record, tail, 16 * kSetWords);
    bench.check(early.complete && std::all_of(early.status.begin(), early.status.end(), [](uint8_t s) { return s == kError; }),
                "a range not yet written reads ERROR while the record is triggered");

    // Past the end of the record
    host.wait_scope(host.scope.held, 600 * kUs);
    const Readout beyond = host.client.readout(record, length * kSetWords, 364);
    bench.check(beyond.complete && std::all_of(beyond.status.begin(), beyond.status.end(), [](uint8_t s) { return s == kError; }),
                "a range past the end of the record reads ERROR");

    // Arming while the held record streams is refused
    uint16_t sequence = 0;
    const size_t from = host.client.mark();
    const Answer ack = host.client.readout_request(record, 0, length * kSetWords, &sequence);
    host.run_until([&] { return host.client.data_frames(host.client.session(), sequence, from).size() >= 3; }, 200 * kUs);
    const bool armed = host.scope_command(host.scope.arm);
    const uint32_t after = host.read(host.scope.record);
    const uint32_t status = host.read(host.scope.status);
    bench.check(ack.ok() && armed && after == record && (status & host.scope.state_mask) == host.scope.held &&
                    (status & host.scope.refused),
                "arming during readout is refused: record " + std::to_string(after) + ", status " + std::to_string(status));
    host.scope_command(host.scope.clear_flags);
    host.run_until([&] {
        return host.client.data_frames(host.client.session(), sequence, from).size() >= (length * kSetWords + kFrameWords - 1) / kFrameWords;
    }, 2000 * kUs);
    std::vector<uint32_t> words(length * kSetWords, 0);
    bool all_ok = true;
    size_t frames = 0;
    for (const auto& frame : host.client.data_frames(host.client.session(), sequence, from)) {
        frames++;
        all_ok &= frame.message.status == kOk;
        for (size_t index = 0; index < frame.message.words.size() && frame.message.argument + index < words.size(); index++)
            words[frame.message.argument + index] = frame.message.words[index];
    }
    const int64_t start = host.record_start_sequence();
    const ProbeMatch match = host.probes.compare(words, start);
    bench.check(all_ok && start >= 0 && match.ok, "the held record streamed on in " + std::to_string(frames) +
                                        " frames and equals the model " + match.problem);

    // A released record reads ERROR, the next one reads back
    host.scope_command(host.scope.release);
    uint32_t next = 0;
    host.capture(16, 64, &next, 100 * kUs);
    const Readout old = host.client.readout(record, 0, 728);
    bench.check(old.complete && std::all_of(old.status.begin(), old.status.end(), [](uint8_t s) { return s == kError; }),
                "the released record " + std::to_string(record) + " reads ERROR");
    const Readout fresh = host.client.readout(next, 0, 64 * kSetWords);
    const int64_t fresh_start = host.record_start_sequence();
    const ProbeMatch fresh_match = host.probes.compare(fresh.words, fresh_start);
    bench.check(fresh.complete && fresh_start >= 0 && fresh_match.ok, "record " + std::to_string(next) + " equals the model " + fresh_match.problem);
    summary(bench, host);
}

// A record of 1.5 memories: its overwritten start reads ERROR, its last memory equals the model
void host_overwritten(Bench& bench, HostBench& host) {
    if (host.memory_words > (1u << 16)) {
        bench.error("an overwritten range needs a scope memory of at most 2^16 words, this build has " +
                    std::to_string(host.memory_words));
        return;
    }
    if (!prepare(bench, host))
        return;
    const uint32_t memory_sets = host.memory_words / kSetWords;
    uint32_t record = 0;
    if (!host.capture(16, memory_sets * 3 / 2, &record, 200 * kUs))
        return;
    const uint32_t status = host.read(host.scope.status);
    const uint32_t words = host.read(host.scope.sets) * kSetWords;
    bench.check((status & 0x40) && words > host.memory_words, "the record passes the top of memory (status " +
                                                                   std::to_string(status) + ", " + std::to_string(words) + " words)");

    const Readout old = host.client.readout(record, 0, 2 * kFrameWords);
    bench.check(old.complete && std::all_of(old.status.begin(), old.status.end(), [](uint8_t s) { return s == kError; }),
                "the overwritten start of the record reads ERROR");

    // The newest memory of the record, placed from the trigger registers
    const uint32_t first = words - host.memory_words;
    const Readout kept = host.client.readout(record, first, host.memory_words);
    int64_t start = host.record_start_sequence();
    auto it = host.probes.sets().find(uint64_t(start));
    for (uint32_t set = 0; start >= 0 && set < first / kSetWords; set++)
        if (it == host.probes.sets().end() || ++it == host.probes.sets().end())
            start = -1;
    const ProbeMatch match = start >= 0 ? host.probes.compare(kept.words, int64_t(it->first)) : ProbeMatch();
    bench.check(kept.complete && match.ok, "the last " + std::to_string(host.memory_words) +
                                               " words read back and equal the model " + match.problem);
    summary(bench, host);
}

// Watchdog: safe frames and trip within 10 us of the time-out, restart only on a host command
void host_watchdog(Bench& bench, HostBench& host) {
    if (!host.connect())
        return;
    bench.calibrate();
    host.configure_outputs(engine_sources(0), 0x4000);
    if (!host.start_plant(plant_image("inverter_rl")))
        return;
    bench.schedule_gates(dovetail::read_stimulus(options.plants + "/inverter_rl.stim").gates, bench.now());

    // Watch the last host_alive pulse and the rise of host_timeout on solve_clk
    int64_t last_alive_fs = -1, detection_fs = -1;
    bench.edge_hook = [&](tb::Clock clock, int direction) {
        if (clock != tb::kSolve || direction < 0)
            return;
        if (host.alive && host.alive())
            last_alive_fs = bench.now();
        if (host.timed_out && host.timed_out() && detection_fs < 0)
            detection_fs = bench.now();
    };

    // Requests 10 us apart keep a 30 us watchdog quiet
    const uint32_t timeout_us = 30;
    host.write(reg::kWatchdog, {timeout_us}, tb::Apply::kNever);
    int64_t last_sent = 0, last_answer = 0;
    for (int round = 0; round < 8; round++) {
        bench.run_for(10 * kUs);
        last_sent = bench.now();
        host.read(reg::kStatus);
        last_answer = bench.now();
    }
    bench.check((host.read(reg::kFaults) & dovetail::fault::kWatchdog) == 0 && detection_fs < 0,
                "no watchdog fault and no host_timeout while requests flow");
    last_sent = bench.now();
    host.read(reg::kStatus);
    last_answer = bench.now();

    // Fall silent. The time-out lies between the last request sent and its answer, plus one count of
    // the timer, so safe frames are neither required nor refused by the bench inside that window.
    bench.model_checks = false;
    bench.first_safe_frame_fs = -1;
    bench.first_trip_fs = -1;
    const int64_t earliest = last_sent + int64_t(timeout_us) * kUs;
    const int64_t latest = last_answer + int64_t(timeout_us + 1) * kUs;
    bench.safe_cleared_fs = latest - 10 * kUs;
    host.run_until([&] { return bench.now() >= latest; }, 40 * kUs);
    bench.expect_safe_state(true);
    bench.run_for(int64_t(timeout_us) * kUs);
    bench.edge_hook = nullptr;

    // Detection is the cycle in which host_timeout rises, 90 T + 2 cycles after the last host_alive
    const double cycle_ns = 1000.0 / 90.0;
    const double counted = detection_fs < 0 || last_alive_fs < 0 ? -1 : double(detection_fs - last_alive_fs) / kNs / cycle_ns;
    bench.check(detection_fs > earliest && std::abs(counted - (90.0 * timeout_us + 2)) < 0.5,
                "host_timeout rose " + std::to_string(counted) + " solve_clk cycles after the last host_alive, " +
                    std::to_string(90 * timeout_us + 2) + " expected");
    const double safe = bench.first_safe_frame_fs < 0 || detection_fs < 0 ? -1 : double(bench.first_safe_frame_fs - detection_fs) / kNs;
    const double trip = bench.first_trip_fs < 0 || detection_fs < 0 ? -1 : double(bench.first_trip_fs - detection_fs) / kNs;
    bench.check(safe >= 0 && safe <= 10000, "first safe frame " + std::to_string(safe) + " ns after detection, limit 10000 ns");
    bench.check(trip >= 0 && trip <= 10000, "trip " + std::to_string(trip) + " ns after detection, limit 10000 ns");

    // Host requests alone do not restart the plant
    const uint32_t faults = host.read(reg::kFaults);
    bench.run_for(20 * kUs);
    const uint32_t status = host.read(reg::kStatus);
    bench.check((faults & dovetail::fault::kWatchdog) && (status & 1) == 0 && (status & 8),
                "watchdog fault latched and the plant stays halted under host requests (status " + std::to_string(status) + ")");
    bench.check(host.tripped(), "trip lines still asserted before the restart command");

    // Restart on command, and compare with the model again from the restart step
    host.write(reg::kWatchdog, {0}, tb::Apply::kNever);
    // Clear the safe expectation first, because the restart ends the safe frames before its answer arrives
    bench.resume_at_restart = true;
    bench.expect_safe_state(false);
    host.write(reg::kCommand, {reg::kCommandFaultClear | reg::kCommandRestart}, tb::Apply::kAtRestart);
    bench.run_for(20 * kUs);
    bench.check(!bench.resume_at_restart, "model resumed at the design's restart step");
    const uint32_t restarted = host.read(reg::kStatus);
    bench.check((restarted & 1) && !(restarted & 8) && !host.tripped(),
                "the plant runs again after the host's fault clear and restart");
    summary(bench, host);
}

// host_alive, host_timeout and the trip lines at every solve_clk rise
struct WatchdogTrace {
    uint64_t alive_pulses = 0;
    int64_t last_alive_fs = -1;
    int64_t alive_before_rise_fs = -1;
    int64_t rise_fs = -1;
    int64_t fall_fs = -1;
    int64_t trip_fs = -1;
    int rises = 0;
    bool high = false;

    void attach(Bench& bench, HostBench& host) {
        bench.edge_hook = [this, &bench, &host](tb::Clock clock, int direction) {
            if (clock != tb::kSolve || direction < 0)
                return;
            if (host.alive()) {
                alive_pulses++;
                last_alive_fs = bench.now();
            }
            const bool level = host.timed_out();
            if (level && !high) {
                rises++;
                if (rise_fs < 0) {
                    rise_fs = bench.now();
                    alive_before_rise_fs = last_alive_fs;
                }
            }
            if (!level && high && rise_fs >= 0 && fall_fs < 0)
                fall_fs = bench.now();
            high = level;
            if (trip_fs < 0 && host.tripped())
                trip_fs = bench.now();
        };
    }
    void clear() {
        alive_before_rise_fs = rise_fs = fall_fs = trip_fs = -1;
        rises = 0;
    }
};

std::string microseconds(int64_t fs) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", double(fs) / kUs);
    return text;
}

std::string hex5(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "%05x", value);
    return text;
}

// Data frames of one readout request, placed into a range of words
struct Streamed {
    std::vector<uint32_t> words;
    size_t frames = 0;
    size_t error_frames = 0;
    size_t other_frames = 0;
};

Streamed streamed(HostBench& host, uint16_t sequence, size_t from, uint32_t offset, uint32_t length) {
    Streamed result;
    result.words.assign(length, 0);
    for (const auto& frame : host.client.data_frames(host.client.session(), sequence, from)) {
        result.frames++;
        const Message& message = frame.message;
        if (message.status == kError)
            result.error_frames++;
        else if (message.status != kOk)
            result.other_frames++;
        for (size_t index = 0; index < message.words.size(); index++)
            if (message.argument + index >= offset && message.argument + index < offset + length)
                result.words[message.argument + index - offset] = message.words[index];
    }
    return result;
}

size_t frames_of(uint32_t length) {
    return (length + kFrameWords - 1) / kFrameWords;
}

// Reset mem_clk alone, then clear the fault and restart once the SDRAM is initialized again
void reset_memory_domain(Bench& bench, HostBench& host) {
    bench.model_checks = false;
    bench.expect_safe_state(true);

    // The SDRAM model has no power-down, so a fresh model takes over at the first complaint about
    // CKE low, and any other complaint is reported
    bool fresh_memory = false;
    bench.edge_hook = [&](tb::Clock clock, int) {
        const auto& seen = bench.sdram.errors();
        if (clock != tb::kMem || fresh_memory || seen.empty() || seen.back().find("CKE low") == std::string::npos)
            return;
        for (const auto& text : seen)
            if (text.find("CKE low") == std::string::npos)
                bench.error("SDRAM model before the mem_clk reset: " + text);
        bench.sdram = sdram::Model();
        fresh_memory = true;
    };
    host.write(0x00009, {4}, tb::Apply::kNever);
    bool initialized = false;
    for (int poll = 0; poll < 100 && !initialized; poll++) {
        bench.run_for(2 * kUs);
        initialized = host.read(host.memory.status) & 1;
    }
    bench.edge_hook = nullptr;
    bench.check(initialized, "SDRAM initialized again after the mem_clk reset");
    host.scope_command(host.scope.clear_flags);

    // Compare with the model again from the restart step
    bench.resume_at_restart = true;
    bench.expect_safe_state(false);
    host.write(reg::kCommand, {reg::kCommandFaultClear});
    host.write(reg::kCommand, {reg::kCommandRestart}, tb::Apply::kAtRestart);
    bench.check(host.run_until([&] { return !bench.resume_at_restart; }, 10 * kUs), "plant restarted after the mem_clk reset");
}

// Capture a record of 120 sets, triggered about 6 us after its arm, which must be written whole
void whole_record(Bench& bench, HostBench& host, const std::string& condition) {
    const uint32_t sets = 120;
    uint32_t record = 0;
    if (!host.capture(8, sets, &record, 100 * kUs))
        return;
    bench.run_for(1 * kUs);
    const uint32_t written = host.read(host.scope.words);
    bench.check(written == sets * kSetWords, "record " + std::to_string(record) + " (" + condition + "): " +
                                                 std::to_string(written) + " of " + std::to_string(sets * kSetWords) +
                                                 " words written");

    // Read it back against the model
    const Readout readout = host.client.readout(record, 0, sets * kSetWords);
    size_t error_words = 0;
    int64_t first_error = -1;
    for (size_t offset = 0; offset < readout.status.size(); offset++)
        if (readout.status[offset] != kOk) {
            error_words++;
            if (first_error < 0)
                first_error = int64_t(offset);
        }
    const int64_t start = host.record_start_sequence();
    const ProbeMatch match = host.probes.compare(readout.words, start);
    bench.check(readout.complete && error_words == 0 && match.ok,
                "record " + std::to_string(record) + " (" + condition + ") read back in " + std::to_string(readout.frames) +
                    " frames, " + std::to_string(error_words) + " words not OK" +
                    (first_error < 0 ? std::string() : " from word " + std::to_string(first_error)) +
                    ", equal to the model " + readout.problem + match.problem);
    host.scope_command(host.scope.release);
    host.wait_scope(host.scope.idle, 20 * kUs);
}

// Records after a mem_clk reset with a record held, and with one armed after a triggered record
void host_record_after_reset(Bench& bench, HostBench& host) {
    if (!prepare(bench, host))
        return;

    // Hold a record and read it back
    const uint32_t sets = 40;
    uint32_t first = 0;
    if (!host.capture(8, sets, &first, 100 * kUs))
        return;
    bench.run_for(1 * kUs);
    const uint32_t written = host.read(host.scope.words);
    const Readout readout = host.client.readout(first, 0, sets * kSetWords);
    const int64_t start = host.record_start_sequence();
    const ProbeMatch match = host.probes.compare(readout.words, start);
    const bool all_ok = readout.complete && std::all_of(readout.status.begin(), readout.status.end(), [](uint8_t s) { return s == kOk; });
    bench.check(written == sets * kSetWords && all_ok && match.ok,
                "record " + std::to_string(first) + " before the reset: " + std::to_string(written) + " of " +
                    std::to_string(sets * kSetWords) + " words written, every frame OK and equal to the model " +
                    readout.problem + match.problem);

    // Reset while it is held
    std::printf("  mem_clk reset with record %u held\n", first);
    reset_memory_domain(bench, host);
    whole_record(bench, host, "after a mem_clk reset with record " + std::to_string(first) + " held");

    // Reset a few microseconds after an arm
    host.write(host.scope.pretrigger, {8}, tb::Apply::kNever);
    host.write(host.scope.length, {sets}, tb::Apply::kNever);
    host.scope_command(host.scope.arm);
    const uint32_t armed = host.read(host.scope.record);
    bench.run_for(4 * kUs);
    std::printf("  mem_clk reset with record %u armed\n", armed);
    reset_memory_domain(bench, host);
    whole_record(bench, host, "after a mem_clk reset with record " + std::to_string(armed) + " armed");
    summary(bench, host);
}

// Scaler fields read back while the plant steps, at varied moments and request sizes
void host_scaler_reads(Bench& bench, HostBench& host) {
    if (!host.connect())
        return;
    bench.calibrate();

    // Give every channel a select, gain and offset of its own, none of them 0
    std::vector<std::pair<int, int>> sources;
    for (int channel = 0; channel < 32; channel++)
        sources.push_back({16 * (channel / 16) + 1 + channel % 15, 0x0101 * (channel + 1)});
    host.configure_outputs(sources, 0x4000);
    std::vector<std::pair<uint32_t, uint32_t>> gains;
    std::map<uint32_t, uint32_t> written;
    for (int channel = 0; channel < 32; channel++) {
        const uint32_t base = reg::kScaler + 4 * uint32_t(channel);
        gains.push_back({base + 1, 0x2000u + 0x80u * uint32_t(channel)});
        written[base] = uint32_t(sources[size_t(channel)].first);
        written[base + 1] = gains.back().second;
        written[base + 2] = uint32_t(sources[size_t(channel)].second);
        written[base + 3] = 0;
        written[reg::kSafeValue + uint32_t(channel)] = uint16_t(bench.safe_table.safe_value(channel));
    }
    host.write_block(gains, tb::Apply::kNextStep);

    // Read 1 to 12 words at random places in the scaler range, and every fourth request in the
    // safe values, which the link unit also answers, each after a random pause
    uint32_t seed = 0x2F6B1C35u;
    auto draw = [&seed](uint32_t range) {
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed % range;
    };
    auto field_name = [](uint32_t address) {
        const char* fields[4] = {"select", "gain", "offset", "reserved"};
        char text[40];
        if (address >= reg::kSafeValue)
            std::snprintf(text, sizeof text, "safe value %u", address - reg::kSafeValue);
        else
            std::snprintf(text, sizeof text, "channel %u %s", (address - reg::kScaler) / 4, fields[address % 4]);
        return std::string(text);
    };
    auto read_fields = [&](int requests, const std::string& when) {
        int wrong_words = 0, wrong_requests = 0, wrong_first = 0, wrong_safe = 0, words_read = 0;
        std::string first_wrong;
        for (int request = 0; request < requests; request++) {
            const uint32_t count = 1 + draw(12);
            const bool safe = draw(4) == 0;
            const uint32_t address = safe ? reg::kSafeValue + draw(32 - count + 1) : reg::kScaler + draw(128 - count + 1);
            bench.run_for(int64_t(draw(1000)) * kNs);
            std::vector<uint32_t> words;
            const Answer answer = host.client.read(address, uint16_t(count), &words);
            if (!answer.ok() || words.size() != count) {
                bench.error("read of " + std::to_string(count) + " words at 0x" + hex5(address) +
                            (answer.received ? std::string(" answered ") + status_name(answer.message.status) : " not answered"));
                return;
            }
            bool request_wrong = false;
            for (uint32_t index = 0; index < count; index++) {
                words_read++;
                if (words[index] == written[address + index])
                    continue;
                wrong_words++;
                request_wrong = true;
                wrong_first += index == 0;
                wrong_safe += safe;
                if (first_wrong.empty()) {
                    char text[160];
                    std::snprintf(text, sizeof text, ", first at 0x%05x (%s), word %u of %u: read %08x, written %08x",
                                  address + index, field_name(address + index).c_str(), index, count, words[index],
                                  written[address + index]);
                    first_wrong = text;
                }
            }
            wrong_requests += request_wrong;
        }
        std::printf("  %d requests %s, %d of %d words wrong, %d of them safe values\n", requests, when.c_str(), wrong_words,
                    words_read, wrong_safe);
        bench.check(wrong_words == 0, "every scaler field and safe value read " + when + " equals the written one: " +
                                          std::to_string(wrong_words) + " of " + std::to_string(words_read) + " words wrong in " +
                                          std::to_string(wrong_requests) + " of " + std::to_string(requests) + " requests (" +
                                          std::to_string(wrong_first) + " of them first words)" + first_wrong);
    };
    read_fields(24, "with the plant stopped");

    // Start the plant and read again
    if (!host.start_plant(plant_image("inverter_rl")))
        return;
    bench.schedule_gates(dovetail::read_stimulus(options.plants + "/inverter_rl.stim").gates, bench.now());
    const uint64_t steps = bench.steps_compared;
    read_fields(100, "while the plant steps");
    const uint32_t status = host.read(reg::kStatus);
    bench.check((status & 1) && bench.steps_compared > steps + 200,
                "the plant stepped through the reads (" + std::to_string(bench.steps_compared - steps) + " steps, status " +
                    hex5(status) + ")");
    summary(bench, host);
}

// Requests waiting behind a second readout must restart the watchdog as they arrive
void host_watchdog_readout(Bench& bench, HostBench& host) {
    if (!prepare(bench, host))
        return;
    const uint32_t sets = 400;
    uint32_t record = 0;
    if (!host.capture(0, sets, &record, 200 * kUs))
        return;

    WatchdogTrace trace;
    trace.attach(bench, host);

    // The watchdog trips at the end on purpose, so the bench's safe-state checks stand aside
    bench.model_checks = false;
    bench.safe_cleared_fs = INT64_MAX / 4;
    const uint32_t timeout_us = 20;
    host.write(reg::kWatchdog, {timeout_us}, tb::Apply::kNever);

    // Ask for twelve frames at t0, a second readout 0.7 us later, and reads at t0 + 10 us and t0 + 20 us
    const uint32_t first_length = 12 * kFrameWords, second_length = kFrameWords;
    const size_t from = host.client.mark();
    const int64_t t0 = bench.now();
    const uint16_t first = host.client.post(kReadout, record, 2, {0, first_length});
    bench.run_for(700 * kNs);
    const uint16_t second = host.client.post(kReadout, record, 2, {first_length, second_length});
    std::vector<uint16_t> reads;
    for (const int64_t at : {10 * kUs, 20 * kUs}) {
        bench.run_for(t0 + at - bench.now());
        reads.push_back(host.client.post(kRead, reg::kIdentity, 1));
    }
    const int64_t last_sent = bench.now();
    std::printf("  readouts at t0 = %s and t0 + 0.7 us, reads at t0 + 10 us and t0 + %.3f us\n", microseconds(t0).c_str(),
                double(last_sent - t0) / kUs);

    // Check that nothing trips while the watchdog runs from the last request
    const int64_t quiet_end = last_sent + int64_t(timeout_us) * kUs;
    bench.run_for(quiet_end - bench.now());
    auto since_t0 = [&](int64_t fs) { return fs < 0 ? std::string("never") : "t0 + " + microseconds(fs - t0); };
    const bool quiet = (trace.rise_fs < 0 || trace.rise_fs >= quiet_end) && (trace.trip_fs < 0 || trace.trip_fs >= quiet_end);
    bench.check(quiet, "no host_timeout and no trip before the " + std::to_string(timeout_us) +
                           " us watchdog ran out after the last request (sent at t0 + " + microseconds(last_sent - t0) +
                           "): host_timeout rose " + since_t0(trace.rise_fs) + ", trip " + since_t0(trace.trip_fs));

    // Fall silent, so that the watchdog trips from the last request
    bench.run_for(quiet_end + 12 * kUs - bench.now());
    const bool timely = trace.rise_fs >= quiet_end && trace.rise_fs <= quiet_end + 2 * kUs && trace.trip_fs >= trace.rise_fs &&
                        trace.trip_fs <= trace.rise_fs + 10 * kUs;
    bench.check(timely, "host_timeout rose within 2 us after the watchdog ran out from the last request and the trip "
                        "followed within 10 us: host_timeout " + since_t0(trace.rise_fs) + ", trip " + since_t0(trace.trip_fs));

    // Collect both readouts and both reads
    auto all_in = [&] {
        bool answered = host.client.find_answer(host.client.session(), second, kReadout, from).received;
        for (uint16_t sequence : reads)
            answered &= host.client.find_answer(host.client.session(), sequence, kRead, from).received;
        return answered && host.client.data_frames(host.client.session(), first, from).size() >= frames_of(first_length) &&
               host.client.data_frames(host.client.session(), second, from).size() >= frames_of(second_length);
    };
    host.run_until(all_in, 400 * kUs);
    bench.edge_hook = nullptr;
    const Streamed one = streamed(host, first, from, 0, first_length);
    const Streamed two = streamed(host, second, from, first_length, second_length);
    int reads_ok = 0;
    for (uint16_t sequence : reads) {
        const Answer answer = host.client.find_answer(host.client.session(), sequence, kRead, from);
        reads_ok += answer.ok() && answer.message.words.size() == 1 && answer.message.words[0] == reg::kIdentityValue;
    }
    std::vector<uint32_t> words = one.words;
    words.insert(words.end(), two.words.begin(), two.words.end());
    words.resize(words.size() / kSetWords * kSetWords);
    const int64_t start = host.record_start_sequence();
    const ProbeMatch match = host.probes.compare(words, start);
    bench.check(one.frames == frames_of(first_length) && two.frames == frames_of(second_length) && one.error_frames + two.error_frames +
                        one.other_frames + two.other_frames == 0 && reads_ok == 2 && match.ok,
                "both readouts streamed (" + std::to_string(one.frames) + " and " + std::to_string(two.frames) +
                    " frames, every one OK), both reads answered, record equal to the model " + match.problem);
    host.write(reg::kWatchdog, {0}, tb::Apply::kNever);
    summary(bench, host);
}

// Requests that arrive while a long read executes must restart the watchdog as they arrive
void host_watchdog_busy(Bench& bench, HostBench& host) {
    // Give every channel a select and offset of its own
    std::vector<std::pair<int, int>> sources;
    for (int channel = 0; channel < 32; channel++)
        sources.push_back({16 * (channel / 16) + 1 + channel % 15, 0x0101 * (channel + 1)});
    if (!prepare(bench, host, "inverter_rl", false, sources))
        return;

    // Read 256 words from 0x00100, because every scaler field read waits for a scaler pass while the
    // plant steps. Above 0x0017F the addresses are unused and read 0.
    const uint32_t gain = 0x4000;
    std::vector<uint32_t> expected(kMaxWords, 0);
    for (size_t index = 0; index < 128; index++) {
        const auto& [select, offset] = sources[index / 4];
        const uint32_t fields[4] = {uint32_t(select), gain, uint32_t(offset) & 0xFFFFu, 0};
        expected[index] = fields[index % 4];
    }

    WatchdogTrace trace;
    trace.attach(bench, host);

    // The watchdog trips at the end on purpose, so the bench's safe-state checks stand aside
    bench.model_checks = false;
    bench.safe_cleared_fs = INT64_MAX / 4;
    const uint32_t timeout_us = 10;
    const int64_t timeout = int64_t(timeout_us) * kUs;
    host.write(reg::kWatchdog, {timeout_us}, tb::Apply::kNever);

    // Send the long read at t0
    const size_t from = host.client.mark();
    const int64_t t0 = bench.now();
    const uint16_t long_read = host.client.post(kRead, reg::kScaler, kMaxWords);
    std::vector<int64_t> sent = {t0};
    std::vector<uint16_t> reads;
    auto answered = [&](uint16_t sequence) {
        return host.client.find_answer(host.client.session(), sequence, kRead, from).received;
    };
    auto unanswered = [&] {
        std::vector<uint16_t> waiting;
        for (uint16_t sequence : reads)
            if (!answered(sequence))
                waiting.push_back(sequence);
        return waiting;
    };
    auto all_answered = [&] { return answered(long_read) && reads.size() == 3 && unanswered().empty(); };
    auto send_again = [&](uint16_t sequence) {
        host.client.send_raw(host.client.request(kRead, host.client.session(), sequence, reg::kIdentity, 1));
        sent.push_back(bench.now());
    };

    // Send a read of 0x00000 every T/2 until every request is answered. Three reads fill the window of
    // four, so the oldest one waiting goes out again until the long read is answered, and then every
    // read still waiting, in case the port dropped it.
    for (int64_t tick = t0 + timeout / 2; !host.run_until(all_answered, tick - bench.now()); tick += timeout / 2) {
        if (tick > t0 + 20 * timeout) {
            bench.error("the long read and the reads behind it not answered within " + microseconds(20 * timeout));
            break;
        }
        const std::vector<uint16_t> waiting = unanswered();
        if (reads.size() < 3) {
            reads.push_back(host.client.post(kRead, reg::kIdentity, 1));
            sent.push_back(bench.now());
        } else if (!answered(long_read)) {
            send_again(waiting.front());
        } else {
            for (uint16_t sequence : waiting)
                send_again(sequence);
        }
    }
    const Answer long_answer = host.client.find_answer(host.client.session(), long_read, kRead, from);
    auto since_t0 = [&](int64_t fs) { return fs < 0 ? std::string("never") : "t0 + " + microseconds(fs - t0); };
    std::printf("  %zu requests from t0 = %s to %s, long read answered at %s\n", sent.size(), microseconds(t0).c_str(),
                since_t0(sent.back()).c_str(), since_t0(long_answer.received ? long_answer.time_fs : -1).c_str());

    // Check that host_timeout stays low until T after the last request
    const int64_t quiet_end = sent.back() + timeout;
    bench.run_for(std::max<int64_t>(0, quiet_end - bench.now()));
    int64_t request_before_rise = -1;
    for (int64_t at : sent)
        if (trace.rise_fs >= 0 && at < trace.rise_fs)
            request_before_rise = at;
    const bool quiet = (trace.rise_fs < 0 || trace.rise_fs >= quiet_end) && (trace.trip_fs < 0 || trace.trip_fs >= quiet_end);
    std::string early;
    if (trace.rise_fs >= 0 && trace.rise_fs < quiet_end)
        early = ", " + microseconds(trace.rise_fs - request_before_rise) + " after the request sent at " +
                since_t0(request_before_rise) + ", last host_alive before it at " + since_t0(trace.alive_before_rise_fs);
    bench.check(quiet, "no host_timeout and no trip within " + std::to_string(timeout_us) +
                           " us of a request, with a request every " + microseconds(timeout / 2) + " until " +
                           since_t0(sent.back()) + ": host_timeout rose " + since_t0(trace.rise_fs) + early + ", trip " +
                           since_t0(trace.trip_fs));

    // Fall silent, so that the watchdog runs out from the last request
    trace.clear();
    host.run_until([&] { return trace.rise_fs >= 0 && bench.now() > trace.rise_fs + 10 * kUs + 100 * kNs; },
                   2 * timeout + 12 * kUs);
    bench.edge_hook = nullptr;
    const double counted = trace.rise_fs < 0 || trace.alive_before_rise_fs < 0
                               ? -1
                               : double(trace.rise_fs - trace.alive_before_rise_fs) / double(bench.solve_cycle_fs());
    bench.check(trace.rise_fs >= quiet_end && std::abs(counted - (90.0 * timeout_us + 2)) < 0.5,
                "host_timeout rose " + since_t0(trace.rise_fs) + ", " + std::to_string(counted) +
                    " solve_clk cycles after the last host_alive, " + std::to_string(90 * timeout_us + 2) + " expected");
    std::string trip = "never";
    if (trace.trip_fs >= 0 && trace.rise_fs >= 0)
        trip = trace.trip_fs < trace.rise_fs ? "already asserted before it"
                                             : std::to_string(double(trace.trip_fs - trace.rise_fs) / kNs) + " ns after it";
    bench.check(trace.rise_fs >= 0 && trace.trip_fs >= trace.rise_fs && trace.trip_fs <= trace.rise_fs + 10 * kUs,
                "trip within 10 us of the detection: " + trip);

    // Check every answer
    size_t wrong = 0;
    std::string first_wrong;
    for (size_t index = 0; long_answer.ok() && index < long_answer.message.words.size() && index < expected.size(); index++)
        if (long_answer.message.words[index] != expected[index] && wrong++ == 0) {
            char text[96];
            std::snprintf(text, sizeof text, ", first at 0x%05x: read %08x, written %08x", reg::kScaler + uint32_t(index),
                          long_answer.message.words[index], expected[index]);
            first_wrong = text;
        }
    bench.check(long_answer.ok() && long_answer.message.words.size() == expected.size() && wrong == 0,
                "long read answered " + std::string(long_answer.received ? status_name(long_answer.message.status) : "never") +
                    " with " + std::to_string(long_answer.message.words.size()) + " words, " + std::to_string(wrong) +
                    " of them wrong" + first_wrong);
    int reads_ok = 0;
    for (uint16_t sequence : reads) {
        const Answer answer = host.client.find_answer(host.client.session(), sequence, kRead, from);
        reads_ok += answer.ok() && answer.message.words.size() == 1 && answer.message.words[0] == reg::kIdentityValue;
    }
    bench.check(reads.size() == 3 && reads_ok == 3,
                std::to_string(reads_ok) + " of " + std::to_string(reads.size()) + " reads of 0x00000 answered with the identity");
    host.write(reg::kWatchdog, {0}, tb::Apply::kNever);
    summary(bench, host);
}

// host_timeout pulses of one solve_clk cycle, each of which must trip
void host_watchdog_pulse(Bench& bench, HostBench& host) {
    if (!host.connect())
        return;
    bench.calibrate();
    host.configure_outputs(engine_sources(0), 0x4000);
    if (!host.start_plant(plant_image("inverter_rl")))
        return;
    bench.schedule_gates(dovetail::read_stimulus(options.plants + "/inverter_rl.stim").gates, bench.now());

    WatchdogTrace trace;
    trace.attach(bench, host);
    const int64_t cycle = bench.solve_cycle_fs();

    // Time a one-word read queued just after an rxc rise to its host_alive pulse
    std::vector<int64_t> latencies;
    auto timed_read = [&] {
        host.run_until([&] { return !host.phy.sending(); }, 20 * kUs);
        host.after_rxc_rise();
        const int64_t sent = bench.now();
        const uint64_t pulses = trace.alive_pulses;
        host.client.post(kRead, reg::kIdentity, 1);
        host.run_until([&] { return trace.alive_pulses > pulses; }, 5 * kUs);
        return trace.last_alive_fs - sent;
    };
    for (int sample = 0; sample < 8; sample++) {
        latencies.push_back(timed_read());
        bench.run_for(int64_t(300 + 70 * sample) * kNs);
    }
    auto mean_latency = [&] {
        int64_t sum = 0;
        for (int64_t value : latencies)
            sum += value;
        return sum / int64_t(latencies.size());
    };
    std::printf("  host_alive %.1f ns after an aligned one-word read, on average\n", double(mean_latency()) / kNs);

    // B counts when its host_alive comes in the first or second cycle in which host_timeout is high.
    // The aim moves by 0.3 cycles after a trial that falls outside, to follow a cycle more or less of
    // delay in the design.
    int trials = 0, provoked = 0, provoked_tripped = 0, early = 0, late = 0, released = 0;
    int64_t aim = 0;
    for (; trials < 48 && provoked < 24; trials++) {
        const uint32_t timeout_us = 1 + uint32_t(trials % 5);
        bench.model_checks = false;
        bench.expect_safe_state(false);
        bench.safe_cleared_fs = INT64_MAX / 4;
        bench.first_safe_frame_fs = -1;
        trace.clear();
        released += !host.tripped();

        // Set T and send A one datagram behind it
        host.run_until([&] { return !host.phy.sending(); }, 20 * kUs);
        const uint64_t pulses = trace.alive_pulses;
        host.client.post(kWrite, reg::kWatchdog, 1, {timeout_us});
        host.client.post(kRead, reg::kIdentity, 1);
        host.run_until([&] { return trace.alive_pulses >= pulses + 2; }, 5 * kUs);
        const int64_t alive_a = trace.last_alive_fs;

        // Send B for the rise of host_timeout, and switch the watchdog off right behind it, so that no
        // second time-out can stand in for a missed trip
        const int64_t rise_due = alive_a + (90 * int64_t(timeout_us) + 2) * cycle;
        bench.run_for(rise_due + aim - mean_latency() - 4 * kNs - bench.now());
        host.after_rxc_rise();
        const int64_t sent_b = bench.now();
        const uint64_t before_b = trace.alive_pulses;
        host.client.post(kRead, reg::kIdentity, 1);
        host.client.post(kWrite, reg::kWatchdog, 1, {0});
        host.run_until([&] { return trace.alive_pulses > before_b; }, 5 * kUs);
        const int64_t alive_b = trace.last_alive_fs;
        latencies.push_back(alive_b - sent_b);

        // Look for the trip and the safe frames within 10 us of the detection
        host.run_until([&] { return trace.rise_fs >= 0 && bench.now() > trace.rise_fs + 10 * kUs + 100 * kNs; }, 12 * kUs);
        const int lag = trace.rise_fs < 0 ? -1 : int((alive_b - trace.rise_fs + cycle / 2) / cycle);
        const bool tripped = trace.rise_fs >= 0 && trace.trip_fs >= 0 && trace.trip_fs <= trace.rise_fs + 10 * kUs;
        const bool safe = trace.rise_fs >= 0 && bench.first_safe_frame_fs >= 0 && bench.first_safe_frame_fs <= trace.rise_fs + 10 * kUs;
        const double width_ns = trace.fall_fs < 0 ? -1 : double(trace.fall_fs - trace.rise_fs) / kNs;
        const uint32_t faults = host.read(reg::kFaults);
        if (lag < 0) {
            early++;
            aim += 3 * cycle / 10;
        } else if (lag > 1) {
            late++;
            aim -= 3 * cycle / 10;
        } else {
            provoked++;
            provoked_tripped += tripped && safe;
        }
        if (trace.rise_fs < 0) {
            std::printf("  trial %d: T = %u us, B's host_alive before host_timeout could rise\n", trials, timeout_us);
        } else {
            std::printf("  trial %d: T = %u us, B's host_alive %d cycles after the rise, host_timeout high for %.1f ns, %s\n",
                        trials, timeout_us, lag, width_ns, tripped ? "tripped" : "no trip");
            char text[240];
            std::snprintf(text, sizeof text,
                          "host_timeout high for %.1f ns from %.3f us with T = %u us: trip %s and safe frames %s "
                          "within 10 us of the detection (faults %05x)",
                          width_ns, double(trace.rise_fs) / kUs, timeout_us, tripped ? "asserted" : "missing",
                          safe ? "sent" : "missing", faults);
            bench.check(tripped && safe && trace.rises == 1 && (faults & dovetail::fault::kWatchdog), text);
        }

        // Clear and restart, with the model compared again from the restart step
        bench.expect_safe_state(false);
        bench.resume_at_restart = true;
        host.write(reg::kCommand, {reg::kCommandFaultClear | reg::kCommandRestart}, tb::Apply::kAtRestart);
        host.run_until([&] { return !bench.resume_at_restart && !host.tripped(); }, 20 * kUs);

        // Move on by an odd pause, so that sup_clk meets the next pulse at another phase
        bench.run_for(int64_t(150 + 97 * (trials % 11)) * kNs);
    }
    bench.edge_hook = nullptr;
    std::printf("  %d trials: %d with B in the first two cycles of host_timeout, %d of them tripped, %d with B before the "
                "rise, %d later\n", trials, provoked, provoked_tripped, early, late);
    bench.check(provoked >= 24 && released == trials,
                std::to_string(provoked) + " trials with B in the first two cycles of host_timeout out of " +
                    std::to_string(trials) + " (24 needed), trip lines released before " + std::to_string(released) + " of them");
    summary(bench, host);
}

// Fault clear, swap and restart in one write after a plant fault from a refused descriptor
void host_clear_restart(Bench& bench, HostBench& host) {
    if (!host.connect())
        return;
    bench.calibrate();
    host.configure_outputs(engine_sources(0), 0x4000);

    // Restart into a bank whose engine 0 descriptor claims three DC links. The model never sees
    // this bank, so it starts later from the good plant alone.
    std::vector<std::pair<uint32_t, uint32_t>> refused;
    for (const auto& write : plant_image("inverter_rl"))
        refused.push_back({write.address, write.address == reg::kEngineBank + 0x4100 ? (write.data & ~0x70u) | 0x30u : write.data});
    bench.model_checks = false;
    host.write_block(refused, tb::Apply::kNever);
    host.write(reg::kControl, {1});
    host.write(reg::kCommand, {reg::kCommandFaultClear}, tb::Apply::kNever);
    host.write(reg::kCommand, {reg::kCommandSwap | reg::kCommandRestart}, tb::Apply::kNever);
    bench.run_for(10 * kUs);
    const uint32_t plant_fault = host.read(reg::kFaults);
    const uint32_t halted = host.read(reg::kStatus);
    bench.check(plant_fault == (1u << dovetail::fault::kPlantShift) && (halted & 8) && host.tripped(),
                "restart into the refused bank: faults " + hex5(plant_fault) + ", status " + hex5(halted) +
                    ", trip asserted " + (host.tripped() ? "yes" : "no"));

    // Load a good plant into the other bank, then clear, swap and restart in one write
    host.load_image(plant_image("inverter_rl"));
    bench.resume_at_restart = true;
    bench.expect_safe_state(false);
    host.write(reg::kCommand, {reg::kCommandFaultClear | reg::kCommandSwap | reg::kCommandRestart}, tb::Apply::kAtRestart);
    bench.run_for(5 * kUs);
    std::vector<uint32_t> words;
    host.client.read(reg::kStatus, 2, &words);
    const uint32_t status = words.size() == 2 ? words[0] : 0xFFFFF, faults = words.size() == 2 ? words[1] : 0xFFFFF;
    const bool runs = !bench.resume_at_restart && faults == 0 && (status & 1) && !(status & 8) && !host.tripped();
    bench.check(runs, "one write of 0x7 after the plant fault restarts the plant: faults " + hex5(faults) + ", status " +
                          hex5(status) + ", trip " + (host.tripped() ? "asserted" : "released") + ", restart step " +
                          (bench.resume_at_restart ? "not seen" : "seen"));
    if (!runs)
        return;

    // Run the good plant against the model
    bench.schedule_gates(dovetail::read_stimulus(options.plants + "/inverter_rl.stim").gates, bench.now());
    const uint64_t steps = bench.steps_compared;
    bench.run_substeps(100);
    bench.check(bench.steps_compared >= steps + 90, std::to_string(bench.steps_compared - steps) +
                                                        " steps of the good plant compared with the model");
    summary(bench, host);
}

// Host protocol cases on the pins
void host_cases(Bench& bench, HostBench& host, const std::vector<std::string>& names) {
    if (!host.connect())
        return;

    // Leave the records unaligned, so the model never steps, and put a valid plant in both banks so
    // that no restart or swap of a case faults. Swap twice, because the cases start from bank 0 active
    // as after a reset.
    bench.model_checks = false;
    host.write(reg::kControl, {1}, tb::Apply::kNever);
    for (int bank = 0; bank < 2; bank++) {
        host.load_image(plant_image("inverter_rl"));
        host.write(reg::kCommand, {reg::kCommandFaultClear | reg::kCommandSwap | reg::kCommandRestart}, tb::Apply::kNever);
        bench.run_for(2 * kUs);
    }
    bench.check((host.read(reg::kStatus) & 0x4) == 0, "both banks loaded and bank 0 active before the cases");

    CaseTarget target;
    target.wait = [&](int64_t duration) { bench.run_for(duration); };
    int64_t step = -1;
    auto at_offset = [&](int offset) {
        step = host.tick_step();
        return step >= 0 && step % 50 == offset;
    };
    target.wait_offset = [&](int offset, uint64_t* slow) {
        const bool ok = host.run_until([&] { return at_offset(offset); }, 40 * kUs);
        *slow = ok ? uint64_t(step) / 50 : 0;
        return ok;
    };
    target.wait_boundary = [&] {
        bench.run_for(400 * kNs);
        return host.run_until([&] { return at_offset(0); }, 40 * kUs);
    };

    // The reset goes out as a register write of the case's session with the next sequence
    target.reset_register_domain = [&](uint16_t session, uint16_t sequence) {
        host.client.send_raw(host.client.request(kWrite, session, sequence, 0x00009, 1, {2}));
        return host.run_until([&] { return host.solve_reset && host.solve_reset(); }, 20 * kUs);
    };
    target.wait_reset_released = [&] {
        return host.run_until([&] { return host.solve_reset && !host.solve_reset(); }, 20 * kUs);
    };

    for (const auto& name : names) {
        target.outcomes = pin_outcomes(name);
        const CaseResult result = run_case(options.cases + "/" + name, host.client, target,
                                           [](const std::string& text) { std::printf("%s\n", text.c_str()); });
        bench.check(result.failed == 0 && result.passed == result.steps,
                    name + ": " + std::to_string(result.passed) + " of " + std::to_string(result.steps) + " steps");
    }
    summary(bench, host);
}

}  // namespace

std::vector<HostScenario> eth_scenarios(const HostOptions& chosen);
std::vector<HostScenario> port_scenarios(const HostOptions& chosen);

// Scenarios of this file, then those of the Ethernet side
std::vector<HostScenario> host_scenarios(const HostOptions& chosen) {
    std::vector<HostScenario> scenarios = port_scenarios(chosen);
    const std::vector<HostScenario> eth = eth_scenarios(chosen);
    scenarios.insert(scenarios.end(), eth.begin(), eth.end());
    return scenarios;
}

std::vector<HostScenario> port_scenarios(const HostOptions& chosen) {
    options = chosen;
    auto cases = [](std::vector<std::string> names) {
        return [names](Bench& bench, HostBench& host) { host_cases(bench, host, names); };
    };
    return {
        {"host_link", host_link},
        {"host_capture", host_capture},
        {"host_one_source", host_one_source},
        {"host_node_sources", host_node_sources},
        {"host_sdram_errors", host_sdram_errors},
        {"host_readout_rules", host_readout_rules},
        {"host_overwritten", host_overwritten},
        {"host_watchdog", host_watchdog},
        {"host_record_after_reset", host_record_after_reset},
        {"host_scaler_reads", host_scaler_reads},
        {"host_watchdog_readout", host_watchdog_readout},
        {"host_watchdog_busy", host_watchdog_busy},
        {"host_watchdog_pulse", host_watchdog_pulse},
        {"host_clear_restart", host_clear_restart},
        {"host_restart_cases", cases({"host_open_copy_keeps_session.txt", "host_stale_open_copy.txt",
                                      "host_replay_not_executed.txt", "host_window_from_oldest.txt"})},
        {"host_reset_case", cases({"host_register_reset.txt"})},
        {"host_swap_cases", cases({"host_busy_while_halted.txt", "host_swap_cutoff.txt"})},
        {"host_old_copy_case", cases({"host_old_copy_dropped.txt"}), true},
    };
}

}  // namespace hosttb
