// Host port on the pins of the top-level bench

#include "host_bench.hpp"

#include <algorithm>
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

bool HostBench::after_rxc_rise() {
    return run_until([this] { return !phy.rxc(); }, 10 * tb::kNs) && run_until([this] { return phy.rxc(); }, 10 * tb::kNs);
}

bool HostBench::connect(bool echo) {
    // Take one step first, so that the PHY has seen its reset pin
    bench.run_for(1);
    const bool released = run_until([this] { return !phy.in_reset(); }, 100 * kUsFs);
    bench.check(released, "PHY reset released");
    const bool resolved = released && stack.resolve(50 * kUsFs);
    bench.check(resolved, "ARP gives the image's MAC " + format_mac(stack.image.mac) + " for " + format_ip(stack.image.ip));
    bool echoed = true;
    if (echo) {
        echoed = resolved && stack.ping(1, 56, 50 * kUsFs) && stack.ping(2, 1472, 80 * kUsFs);
        bench.check(echoed, "ICMP echo of 56 and 1,472 bytes answered");
    }
    const Answer opened = client.open(0);
    bench.check(opened.ok() && client.session_open(), "session " + std::to_string(client.session()) + " opened");
    bool ok = false;
    const uint32_t identity = client.read_word(reg::kIdentity, &ok);
    bench.check(ok && identity == reg::kIdentityValue, "identity read over the host port");

    // Time a one-word read and a write that the identity register ignores, for requests placed in a phase
    for (const bool is_write : {false, true}) {
        auto access = post(is_write, reg::kIdentity, 0, tb::Apply::kNever, 0);
        run_until([&] { return access->done; }, 20 * kUsFs);
        settle();
    }
    std::printf("  host request to register ack: read %.1f ns, write %.1f ns\n", double(latency_fs[0]) / tb::kNs,
                double(latency_fs[1]) / tb::kNs);
    return resolved && echoed && ok && identity == reg::kIdentityValue && latency_fs[0] > 0 && latency_fs[1] > 0;
}

bool HostBench::reopen() {
    const Answer opened = client.open(0);
    const bool ok = opened.ok() && client.session_open();
    if (ok)
        std::printf("  host: session %u opened again\n", unsigned(client.session()));
    else
        bench.error("host session could not be opened again");
    return ok;
}

// Forget the accesses that never reached the bus; an OK answer means that every word did
void HostBench::finish(std::vector<std::shared_ptr<tb::Access>>& accesses, bool answered_ok, const std::string& what) {
    size_t missing = 0;
    for (const auto& access : accesses)
        if (!access->done) {
            missing++;
            bench.forget(access);
        }
    if (answered_ok && missing)
        bench.error(what + " answered OK, but " + std::to_string(missing) + " of its " + std::to_string(accesses.size()) +
                    " words never reached the register bus");
}

bool HostBench::write(uint32_t address, const std::vector<uint32_t>& words, tb::Apply apply) {
    settle();
    std::vector<std::shared_ptr<tb::Access>> accesses;
    for (size_t index = 0; index < words.size(); index++)
        accesses.push_back(bench.expect(true, address + uint32_t(index), words[index], apply));
    Answer answer = client.write(address, words);
    bool ok = answer.ok();
    const bool executed = std::any_of(accesses.begin(), accesses.end(), [](const auto& access) { return access->done; });

    // A solve_clk reset ends the session, so send the write again only if it was not executed. A write
    // that resets the register domain itself can lose its answer.
    if (!ok && answer.received && answer.message.status == kStale && reopen() && !executed) {
        answer = client.write(address, words);
        ok = answer.ok();
    }
    ok = ok || executed;
    char what[64];
    std::snprintf(what, sizeof what, "host write of 0x%05x", address);
    finish(accesses, ok, what);
    if (!ok)
        bench.error(std::string(what) + ": " + (answer.received ? status_name(answer.message.status) : "no answer"));
    return ok;
}

bool HostBench::write_block(const std::vector<std::pair<uint32_t, uint32_t>>& writes, tb::Apply apply) {
    settle();
    std::vector<std::shared_ptr<tb::Access>> accesses;
    for (const auto& [address, data] : writes)
        accesses.push_back(bench.expect(true, address, data, apply));
    std::string why;
    const bool ok = client.write_blocks(writes, &why);
    finish(accesses, ok, "host block write");
    if (!ok)
        bench.error("host block write: " + why);
    return ok;
}

uint32_t HostBench::read(uint32_t address, bool* ok) {
    settle();
    bool good = false;
    uint32_t value = client.read_word(address, &good);
    if (!good && !client.session_open() && reopen())
        value = client.read_word(address, &good);
    if (!good) {
        char what[64];
        std::snprintf(what, sizeof what, "host read of 0x%05x failed", address);
        bench.error(what);
    }
    if (ok)
        *ok = good;
    return value;
}

std::shared_ptr<tb::Access> HostBench::post(bool is_write, uint32_t address, uint32_t data, tb::Apply apply, int64_t ack_fs) {
    if (is_write)
        return post_words(address, {data}, apply, ack_fs).front();

    // Start from an idle PHY, so that the request leaves at once
    run_until([this] { return !phy.sending(); }, 50 * kUsFs);
    if (ack_fs > 0 && ack_fs - latency(false) >= bench.now())
        bench.run_for(ack_fs - latency(false) - bench.now());
    else if (ack_fs > 0)
        bench.error("a read for an ack at " + std::to_string(double(ack_fs) / kUsFs) + " us is sent too late");
    Posted item;
    item.opcode = kRead;
    item.accesses.push_back(bench.expect(false, address, 0, apply));
    item.from = client.mark();
    item.sent_fs = bench.now();
    item.sequence = client.post(kRead, address, 1);
    item.request = client.request(kRead, client.session(), item.sequence, address, 1);
    posted_.push_back(item);
    return item.accesses.front();
}

int64_t HostBench::latency_words(size_t words) const {
    auto known = write_latency_.find(words);
    if (known != write_latency_.end())
        return known->second;
    // Four more bytes on the wire for every further word
    return latency(true) + int64_t(words - 1) * 32 * tb::kNs;
}

std::vector<std::shared_ptr<tb::Access>> HostBench::post_words(uint32_t address, const std::vector<uint32_t>& words,
                                                               tb::Apply apply, int64_t ack_fs) {
    run_until([this] { return !phy.sending(); }, 50 * kUsFs);
    for (const auto& item : posted_)
        learn(item);
    if (ack_fs > 0) {
        const int64_t send = ack_fs - latency_words(words.size());
        if (send < bench.now())
            bench.error("a request for an ack at " + std::to_string(double(ack_fs) / kUsFs) + " us is sent too late");
        else
            bench.run_for(send - bench.now());
    }
    Posted item;
    item.opcode = kWrite;
    for (size_t index = 0; index < words.size(); index++)
        item.accesses.push_back(bench.expect(true, address + uint32_t(index), words[index], apply));
    item.from = client.mark();
    item.sent_fs = bench.now();
    item.sequence = client.post(kWrite, address, uint16_t(words.size()), words);
    item.request = client.request(kWrite, client.session(), item.sequence, address, uint16_t(words.size()), words);
    posted_.push_back(item);
    return item.accesses;
}

void HostBench::learn(const Posted& item) {
    const auto& first = *item.accesses.front();
    if (!first.done || first.acked_fs <= item.sent_fs)
        return;
    if (item.opcode == kRead)
        latency_fs[0] = first.acked_fs - item.sent_fs;
    else if (item.accesses.size() == 1)
        latency_fs[1] = first.acked_fs - item.sent_fs;
    if (item.opcode == kWrite)
        write_latency_[item.accesses.size()] = first.acked_fs - item.sent_fs;
}

// Collect the answers of the posted requests. The first one that was not executed ends the run of
// sequences, so the client goes back to its sequence and the later ones are dropped by the port.
void HostBench::settle() {
    std::vector<Posted> items;
    items.swap(posted_);
    for (size_t index = 0; index < items.size(); index++) {
        Posted& item = items[index];
        const auto& first = item.accesses.front();
        Answer answer;
        auto answered = [&] {
            answer = client.find_answer(client.session(), item.sequence, item.opcode, item.from);
            return answer.received;
        };
        for (int attempt = 0; attempt < 3 && !run_until(answered, 40 * kUsFs); attempt++)
            if (first->done)
                client.send_raw(item.request);
        learn(item);
        const bool refused = answer.received && (answer.message.status == kBusy || answer.message.status == kStale);
        for (const auto& access : item.accesses) {
            bench.forget(access);
            if (answer.received)
                access->answer = answer.message.status;
        }
        if (!refused && (answer.received || first->done))
            continue;
        for (size_t later = index; later < items.size(); later++)
            for (const auto& access : items[later].accesses)
                bench.forget(access);
        client.rewind(item.sequence);
        if (answer.received && answer.message.status == kStale)
            reopen();
        break;
    }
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
    const int failures = bench.failed();
    bench.configure_outputs(sources, gain);
    return bench.failed() == failures;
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
