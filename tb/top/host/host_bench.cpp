// Host port on the pins of the top-level bench

#include "host_bench.hpp"

#include <cstdio>

namespace hosttb {

namespace reg = dovetail::reg;

SdramLocation sdram_location(uint32_t word_address) {
    return {(word_address >> 10) & 3u, (word_address >> 12) & 0x1FFFu, word_address & 0x3FFu};
}

int64_t HostBench::flip_record_bits(uint32_t offset, int bits) {
    if (!flip_sdram_bits)
        return -1;
    const int64_t address = record_address ? record_address(offset)
                                           : int64_t((uint64_t(read(scope.start)) + offset) % memory_words);
    if (address < 0)
        return -1;
    const SdramLocation location = sdram_location(uint32_t(address));
    flip_sdram_bits(location.bank, location.row, location.column, bits == 1 ? 1ull << 5 : (1ull << 5) | (1ull << 20));
    return address;
}

HostBench::HostBench(tb::Bench& top_bench, double phy_ppm, int64_t phy_phase_fs)
    : bench(top_bench),
      phy("phy", phy_ppm, phy_phase_fs),
      stack(phy, {0x02484F535401ull, 0xC0A80101, 40000}, {0, 0xC0A80132, kPortNumber}),
      client(stack) {
    stack.clock = [this] { return bench.now(); };
    stack.runner = [this](const std::function<bool()>& done, int64_t limit) { return run_until(done, limit); };
    stack.on_datagram = [this](const Bytes& payload, int64_t time) { client.receive(payload, time); };
    client.log = [](const std::string& text) { std::printf("  host: %s\n", text.c_str()); };
}

void HostBench::on_step(uint64_t sequence, const dovetail::StepResult& result) {
    model_sequence = sequence;
    probes.step(sequence, result, bench.model);
}

bool HostBench::run_until(const std::function<bool()>& done, int64_t limit_fs) {
    const int64_t end = bench.now() + limit_fs;
    while (!done()) {
        if (bench.now() >= end)
            return false;
        // One clock or PHY event
        bench.run_for(1);
    }
    return true;
}

bool HostBench::connect() {
    // Take one step first, so that the PHY has seen its reset pin
    bench.run_for(1);
    const bool released = run_until([this] { return !phy.in_reset(); }, 100 * kUsFs);
    bench.check(released, "PHY reset released");
    const bool resolved = released && stack.resolve(50 * kUsFs);
    bench.check(resolved, "ARP gives the image's MAC " + format_mac(stack.image.mac) + " for " + format_ip(stack.image.ip));
    const bool echoed = resolved && stack.ping(1, 56, 50 * kUsFs) && stack.ping(2, 1472, 80 * kUsFs);
    bench.check(echoed, "ICMP echo of 56 and 1,472 bytes answered");
    const Answer opened = client.open(0);
    bench.check(opened.ok() && client.session_open(), "session " + std::to_string(client.session()) + " opened");
    bool ok = false;
    const uint32_t identity = client.read_word(reg::kIdentity, &ok);
    bench.check(ok && identity == reg::kIdentityValue, "identity read over the host port");
    return resolved && echoed && ok && identity == reg::kIdentityValue;
}

bool HostBench::write(uint32_t address, const std::vector<uint32_t>& words, tb::Apply apply) {
    if (model_write && apply != tb::Apply::kNever)
        for (size_t index = 0; index < words.size(); index++)
            model_write(address + uint32_t(index), words[index], apply);
    const Answer answer = client.write(address, words);
    if (!answer.ok())
        bench.error("host write of " + std::to_string(address) + ": " +
                    (answer.received ? status_name(answer.message.status) : "no answer"));
    return answer.ok();
}

bool HostBench::write_block(const std::vector<std::pair<uint32_t, uint32_t>>& writes, tb::Apply apply) {
    if (model_write && apply != tb::Apply::kNever)
        for (const auto& [address, data] : writes)
            model_write(address, data, apply);
    std::string why;
    const bool ok = client.write_blocks(writes, &why);
    if (!ok)
        bench.error("host block write: " + why);
    return ok;
}

uint32_t HostBench::read(uint32_t address, bool* ok) {
    bool good = false;
    const uint32_t value = client.read_word(address, &good);
    if (!good)
        bench.error("host read of " + std::to_string(address) + " failed");
    if (ok)
        *ok = good;
    return value;
}

bool HostBench::load_image(const std::vector<dovetail::RegisterWrite>& image) {
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    for (const auto& entry : image)
        writes.push_back({entry.address, entry.data});
    const uint64_t before = client.sent;
    const int64_t start = bench.now();
    const bool ok = write_block(writes);
    std::printf("  %zu words loaded in %llu requests, %.1f us\n", writes.size(),
                (unsigned long long)(client.sent - before), double(bench.now() - start) / kUsFs);
    return ok;
}

// Start as the bench does: swap and restart in one command, run, then restart once more and check from there
bool HostBench::start_plant(const std::vector<dovetail::RegisterWrite>& image) {
    if (!bench.check_start)
        bench.model_checks = false;
    bool ok = load_image(image);
    ok &= write(reg::kCommand, {reg::kCommandFaultClear});
    ok &= write(reg::kCommand, {reg::kCommandSwap | reg::kCommandRestart});
    ok &= write(reg::kControl, {1});
    bench.expect_safe_state(false);
    bench.run_for(2 * tb::kUs);
    bench.resume_at_restart = true;
    ok &= write(reg::kCommand, {reg::kCommandRestart}, tb::Apply::kAtRestart);
    ok &= run_until([this] { return !bench.resume_at_restart; }, 10 * kUsFs);
    bench.check(ok, "plant loaded and started over the host port");
    return ok;
}

bool HostBench::configure_outputs(const std::vector<std::pair<int, int>>& sources, int gain) {
    std::vector<std::pair<uint32_t, uint32_t>> scaler, safe;
    for (int channel = 0; channel < 32; channel++) {
        const auto [select, offset] = sources[size_t(channel) % sources.size()];
        scaler.push_back({0x100u + 4 * channel, uint32_t(select)});
        scaler.push_back({0x101u + 4 * channel, uint32_t(gain) & 0x3FFFF});
        scaler.push_back({0x102u + 4 * channel, uint32_t(offset) & 0xFFFF});
        scaler.push_back({0x103u + 4 * channel, 0});
        safe.push_back({0x200u + channel, uint32_t(0x0800 + 0x0111 * channel)});
    }
    // Note the new safe values before they go out, because the design shows each one as soon as it
    // takes it, and hold the nibble check off until the last one has gone out
    for (int channel = 0; channel < 32; channel++)
        bench.note_safe_value(channel, uint16_t(safe[size_t(channel)].second), INT64_MAX);
    bench.safe_values_written_fs = INT64_MAX / 2;
    bool ok = write_block(scaler) && write_block(safe);

    // The old safe values may show until 2.2 us after the last answer
    for (int channel = 0; channel < 32; channel++)
        bench.safe_due_fs[size_t(channel)] = bench.now() + 2200 * tb::kNs;
    bench.safe_values_written_fs = bench.now();
    return ok;
}

bool HostBench::configure_probes(const ProbeSetup& setup) {
    probes.setup = setup;
    return write_block(probe_writes(setup), tb::Apply::kNever);
}

uint32_t HostBench::scope_state() {
    return read(scope.status) & scope.state_mask;
}

bool HostBench::wait_scope(uint32_t state, int64_t limit_fs) {
    const int64_t end = bench.now() + limit_fs;
    while (bench.now() < end) {
        if (scope_state() == state)
            return true;
        bench.run_for(2 * tb::kUs);
    }
    return false;
}

bool HostBench::capture(uint32_t pretrigger_sets, uint32_t length_sets, uint32_t* record, int64_t limit_fs) {
    bool ok = write(scope.pretrigger, {pretrigger_sets}, tb::Apply::kNever);
    ok &= write(scope.length, {length_sets}, tb::Apply::kNever);
    const uint32_t before = read(scope.record);
    ok &= scope_command(scope.arm);
    const uint32_t number = read(scope.record);
    bench.check(ok && number != before && scope_state() == scope.armed,
                "scope armed, record " + std::to_string(number) + " after " + std::to_string(before));

    // Let the ring fill its pre-trigger part, then trigger
    bench.run_for(int64_t(pretrigger_sets) * 400 * tb::kNs + 2 * tb::kUs);
    ok &= scope_command(scope.trigger);
    const bool held = wait_scope(scope.held, limit_fs + int64_t(length_sets) * 400 * tb::kNs);
    const uint32_t sets = read(scope.sets);
    bench.check(held && sets == length_sets, "record " + std::to_string(number) + " held with " +
                                                 std::to_string(sets) + " of " + std::to_string(length_sets) + " sets");
    if (record)
        *record = number;
    return ok && held;
}

int64_t HostBench::record_start_sequence() {
    const uint32_t trigger_n = read(scope.trigger_step);
    const uint32_t position = read(scope.position);

    // The newest model set of the trigger step, then back by the pre-trigger sets kept
    const auto& sets = probes.sets();
    auto it = sets.end();
    while (it != sets.begin()) {
        --it;
        if (it->second.n == trigger_n)
            break;
        if (it == sets.begin())
            return -1;
    }
    if (it == sets.end() || it->second.n != trigger_n)
        return -1;
    for (uint32_t back = 0; back < position; back++) {
        if (it == sets.begin())
            return -1;
        --it;
    }
    return int64_t(it->first);
}

}  // namespace hosttb
