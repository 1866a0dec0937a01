// Ethernet side scenarios

#include <cstdio>
#include <string>
#include <vector>

#include "Vtb_harness.h"
#include "host_bench.hpp"

namespace hosttb {

namespace {

using tb::Bench;
using tb::kNs;
using tb::kUs;

constexpr uint32_t kResetRegister = 0x00009;
constexpr uint32_t kSolveReset = 2;
constexpr uint32_t kMdioCommand = 0x00064;
constexpr uint32_t kMdioResult = 0x00065;
constexpr uint32_t kMdioBusy = 1u << 16;
constexpr int kPhyAddress = 1;

std::string hex16(uint32_t value) {
    char text[8];
    std::snprintf(text, sizeof text, "%04x", value & 0xFFFF);
    return text;
}

std::string microseconds(int64_t fs) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f us", double(fs) / kUs);
    return text;
}

// Write 0x00009 in the open session without waiting for an answer, and wait out the solve_rst pulse
bool reset_solve_domain(HostBench& host) {
    host.client.send_raw(host.client.request(kWrite, host.client.session(), host.client.next_sequence(), kResetRegister,
                                             1, {kSolveReset}));
    const bool began = host.run_until([&] { return host.solve_reset(); }, 20 * kUs);
    const bool ended = began && host.run_until([&] { return !host.solve_reset(); }, 20 * kUs);
    if (!ended)
        host.bench.error("no solve_clk reset after a write of 2 to 0x00009");
    return ended;
}

void summary(Bench& bench, HostBench& host) {
    std::printf("  PHY sent %llu frames and saw %llu, %llu bad\n", (unsigned long long)host.phy.counters.sent,
                (unsigned long long)host.phy.counters.seen, (unsigned long long)host.phy.counters.seen_bad);
    bench.check(host.phy.counters.seen_bad == 0 && host.stack.bad_frames == 0,
                "every frame from the image well formed (" + std::to_string(host.stack.bad_frames) + " bad" +
                    (host.stack.problems.empty() ? std::string() : ", first: " + host.stack.problems[0]) + ")");
}

// ---------------------------------------------------------------- MDIO

// The PHY's management side on the mdc and mdio pins. MDC changes only on solve_clk, so the model
// is stepped after every solve_clk edge and its drive reaches the pin at the next evaluation.
class MdioPins {
public:
    MdioPins(Bench& bench, HostBench& host) : phy(kPhyAddress), bench_(bench) {
        bench.edge_hook = [this, &bench, &host](tb::Clock clock, int) {
            if (clock != tb::kSolve)
                return;
            Vtb_harness& top = *bench.top();
            if (top.mdio_image_drives && !image_drives_) {
                transfer_start_fs = bench.now();
                transfer_start_edges = phy.rising_edges;
            }
            image_drives_ = top.mdio_image_drives;
            phy.sample(bench.now(), top.mdc, top.mdio_level, top.mdio_image_drives, host.phy.in_reset());
            top.mdio_phy_drives = phy.drives();
            top.mdio_phy_level = phy.level();
        };
    }

    ~MdioPins() { bench_.edge_hook = nullptr; }

    MdioPhy phy;
    int64_t transfer_start_fs = -1;
    uint64_t transfer_start_edges = 0;

private:
    Bench& bench_;
    bool image_drives_ = false;
};

uint32_t mdio_command(bool write, int reg, uint16_t data) {
    return uint32_t(write) << 26 | uint32_t(kPhyAddress) << 21 | uint32_t(reg) << 16 | data;
}

// Poll the busy bit of 0x00065 until no transfer is on the wire
bool wait_mdio(HostBench& host, uint16_t* result = nullptr) {
    for (int poll = 0; poll < 40; poll++) {
        bool ok = false;
        const uint32_t value = host.read(kMdioResult, &ok);
        if (ok && !(value & kMdioBusy)) {
            if (result)
                *result = uint16_t(value);
            return true;
        }
        host.bench.run_for(1 * kUs);
    }
    host.bench.error("MDIO still busy after 40 polls");
    return false;
}

// Start a transfer once the master is idle, and wait out its 28.4 us
bool mdio_transfer(HostBench& host, bool write, int reg, uint16_t data, uint16_t* result = nullptr) {
    if (!wait_mdio(host) || !host.write(kMdioCommand, {mdio_command(write, reg, data)}, tb::Apply::kNever))
        return false;
    host.bench.run_for(27 * kUs);
    return wait_mdio(host, result);
}

std::string frame_field(int next_bit) {
    const int bit = next_bit - 32;
    if (bit < 0)
        return "preamble";
    if (bit < 2)
        return "start";
    if (bit < 4)
        return "operation";
    if (bit < 9)
        return "PHY address";
    if (bit < 14)
        return "register";
    if (bit < 16)
        return "turnaround";
    return "data";
}

// A write to register 9 cut by a solve_clk reset at points across its frame, then a read and a write
void host_mdio_cut(Bench& bench, HostBench& host) {
    if (!host.connect(false))
        return;
    MdioPins mdio(bench, host);
    const int64_t bit_fs = 40 * bench.solve_cycle_fs();
    const int64_t reset_latency_fs = host.latency(true);

    // Planned MDC rising edges of the cut frame before solve_rst
    const int planned[] = {10, 33, 35, 38, 44, 47, 50, 57, 62, 63};
    const uint16_t first = 0xDF5B, second = uint16_t(~first);
    for (size_t index = 0; index < sizeof planned / sizeof planned[0]; index++) {
        const uint16_t third = uint16_t(0x5A00 + index);
        mdio.phy.reset();
        mdio.phy.frames.clear();

        // Write the first value and let it finish
        bool ok = mdio_transfer(host, true, 9, first);
        bench.check(ok && mdio.phy.registers[9] == first,
                    "register 9 holds " + hex16(mdio.phy.registers[9]) + " after a whole write of " + hex16(first));

        // Start the complement and reset the register domain while it is on the wire
        mdio.transfer_start_fs = -1;
        ok &= wait_mdio(host);
        ok &= host.write(kMdioCommand, {mdio_command(true, 9, second)}, tb::Apply::kNever);
        ok &= host.run_until([&] { return mdio.transfer_start_fs >= 0; }, 5 * kUs);
        const int64_t send_fs = mdio.transfer_start_fs + planned[index] * bit_fs - reset_latency_fs;
        if (send_fs > bench.now())
            bench.run_for(send_fs - bench.now());
        ok &= reset_solve_domain(host);
        const int cut = int(mdio.phy.rising_edges - mdio.transfer_start_edges);
        const std::string where = "cut before bit " + std::to_string(cut) + " of 64 (" + frame_field(cut) + ")";
        std::printf("  %s, %s after the transfer started\n", where.c_str(),
                    microseconds(bench.now() - mdio.transfer_start_fs).c_str());

        // Open a new session, read register 1 and write register 10
        uint16_t status = 0;
        ok &= host.reopen();
        ok &= mdio_transfer(host, false, 1, 0, &status);
        ok &= mdio_transfer(host, true, 10, third);
        if (!ok) {
            bench.error(where + ": a host request or MDIO transfer failed");
            return;
        }

        const uint16_t held = mdio.phy.registers[9];
        bench.check(held == first || held == second,
                    where + ": register 9 holds " + hex16(held) + ", written " + hex16(first) + " then " + hex16(second));
        bench.check(status == mdio.phy.registers[1],
                    where + ": the read of register 1 returned " + hex16(status) + ", the PHY holds " +
                        hex16(mdio.phy.registers[1]));
        bench.check(mdio.phy.registers[10] == third,
                    where + ": register 10 holds " + hex16(mdio.phy.registers[10]) + " after a write of " + hex16(third));

        // Check that the PHY took no write that was not sent whole
        std::string foreign;
        for (const auto& frame : mdio.phy.frames) {
            const bool sent = frame.operation == 1 && frame.turnaround == 2 &&
                              ((frame.reg == 9 && (frame.data == first || frame.data == second)) ||
                               (frame.reg == 10 && frame.data == third));
            if (frame.operation == 1 && frame.phy == kPhyAddress && !sent && foreign.empty())
                foreign = "register " + std::to_string(frame.reg) + " = " + hex16(frame.data) + " with turnaround " +
                          std::to_string(frame.turnaround >> 1) + std::to_string(frame.turnaround & 1);
        }
        bench.check(foreign.empty(), where + ": the PHY took only the writes that were sent" +
                                         (foreign.empty() ? std::string() : ", not " + foreign));
    }
    bench.check(mdio.phy.contention == 0,
                "the image and the PHY never drove MDIO together (" + std::to_string(mdio.phy.contention) + " cycles)");
    summary(bench, host);
}

// ---------------------------------------------------------------- replies after a board reset

// One ARP and one echo answered, then a board reset with rgmii_rxc stopped as a PHY in reset would
void host_replies_after_reset(Bench& bench, HostBench& host) {
    if (!host.connect(false))
        return;
    bench.check(host.stack.ping(1, 56, 20 * kUs), "echo answered after the ARP of the connection");

    // Log every frame on the transmit pins, those sent while phy_reset_n is low included
    struct Seen {
        int64_t end_fs;
        std::string what;
    };
    std::vector<Seen> seen;
    host.phy.check_in_reset = true;
    const auto stack_frame = host.phy.on_frame;
    host.phy.on_frame = [&](const SeenFrame& frame) {
        const ParsedFrame parsed = parse_frame(frame.data);
        std::string what = !frame.good()             ? "faulty frame"
                           : parsed.is_arp           ? "ARP reply to " + format_ip(parsed.arp.target_ip)
                           : parsed.is_icmp          ? "echo reply to " + format_ip(parsed.ip.destination)
                           : parsed.is_udp           ? "datagram to " + format_ip(parsed.ip.destination)
                                                     : "frame";
        if (frame.phy_in_reset)
            what += " in PHY reset";
        seen.push_back({frame.end_fs, what});
        stack_frame(frame);
    };

    struct Round {
        int64_t hold_fs;
        int64_t restart_fs;
    };
    const Round rounds[] = {{1 * kUs, 2 * kUs}, {2500 * kNs, 5 * kUs}, {4 * kUs, 8 * kUs}, {3 * kUs, 3 * kUs}};
    for (const auto& round : rounds) {
        const std::string name = "reset " + microseconds(round.hold_fs) + ", rgmii_rxc again " +
                                 microseconds(round.restart_fs) + " after the release";

        // Board reset with the PHY's clock stopped, then nothing sent for 40 us. The SDRAM model is
        // replaced at the release, because it has no power-down and the controller holds CKE low in reset.
        bench.check(bench.sdram_clean(), name + ": SDRAM model saw no fault before the reset");
        const size_t before = seen.size();
        bench.set_board_reset(true);
        host.phy.stop_clock();
        bench.run_for(round.hold_fs);
        bench.sdram = sdram::Model();
        bench.set_board_reset(false);
        const int64_t release_fs = bench.now();
        bench.run_for(round.restart_fs);
        host.phy.start_clock(bench.now());
        bench.run_for(40 * kUs);
        std::string listed;
        for (size_t index = before; index < seen.size(); index++)
            listed += (listed.empty() ? ": " : ", ") + seen[index].what + " " +
                      microseconds(seen[index].end_fs - release_fs) + " after the release";
        bench.check(seen.size() == before, name + ": " + std::to_string(seen.size() - before) +
                                               " frames left the image without a request" + listed);

        // Send a new request of each kind. Each must get one reply, and the pair is what the next reset finds answered.
        host.run_until([&] { return !host.phy.sending(); }, 20 * kUs);
        const size_t quiet = seen.size();
        const bool arp = host.stack.resolve(20 * kUs);
        host.run_until([&] { return !host.phy.sending(); }, 20 * kUs);
        bench.run_for(5 * kUs);
        const bool echo = host.stack.ping(2, 56, 20 * kUs);
        bench.run_for(5 * kUs);
        listed.clear();
        for (size_t index = quiet; index < seen.size(); index++)
            listed += (listed.empty() ? "" : ", ") + seen[index].what;
        bench.check(arp && echo && seen.size() == quiet + 2,
                    name + ": a new ARP and echo request get one reply each (" + listed + ")");
    }

    // The register protocol works after the last reset
    host.phy.check_in_reset = false;
    host.phy.on_frame = stack_frame;
    bench.check(host.reopen() && host.client.read_word(dovetail::reg::kIdentity) == dovetail::reg::kIdentityValue,
                "identity read in a new session after the board resets");
    summary(bench, host);
}

// ---------------------------------------------------------------- counters after a solve_clk reset

// 0x00068 after a solve_clk reset, with an even and then an odd count of good frames before it
void host_counter_after_reset(Bench& bench, HostBench& host) {
    if (!host.connect(false))
        return;

    // Every frame the PHY sends is good, so the count since the board reset is the PHY's own
    uint64_t counted_from = 0;
    for (const bool odd : {false, true}) {
        const std::string name = odd ? "odd count before the reset" : "even count before the reset";
        const uint32_t before = host.read(host.mac.good);
        bench.check(before == host.phy.counters.sent - counted_from,
                    name + ": 0x00068 reads " + std::to_string(before) + " before the reset, " +
                        std::to_string(host.phy.counters.sent - counted_from) + " frames sent");

        // A datagram to another port is good and gets no answer, so it sets the parity alone
        if (((host.phy.counters.sent + 1) & 1) != uint64_t(odd)) {
            Endpoint elsewhere = host.stack.image;
            elsewhere.port = kPortNumber + 1;
            host.stack.send_frame(udp_frame(host.stack.host, elsewhere, Bytes(16, 0), 20, true));
            host.run_until([&] { return !host.phy.sending(); }, 20 * kUs);
            bench.run_for(2 * kUs);
        }
        const uint64_t total = host.phy.counters.sent + 1;
        if (!reset_solve_domain(host))
            return;
        counted_from = host.phy.counters.sent;

        // Open a session and read 0x00068, whose own request is counted by then
        host.reopen();
        const uint32_t after = host.read(host.mac.good);
        const uint64_t frames = host.phy.counters.sent - counted_from;
        bench.check(after == frames, name + " (" + std::to_string(total) + " frames): 0x00068 reads " +
                                         std::to_string(after) + " for " + std::to_string(frames) +
                                         " frames since the solve_clk reset");
    }
    summary(bench, host);
}

}  // namespace

std::vector<HostScenario> eth_scenarios(const HostOptions&) {
    return {
        {"host_mdio_cut", host_mdio_cut},
        {"host_replies_after_reset", host_replies_after_reset},
        {"host_counter_after_reset", host_counter_after_reset},
    };
}

}  // namespace hosttb
