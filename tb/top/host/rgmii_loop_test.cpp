// PHY model against the I/O primitive models

#include <algorithm>
#include <cstdio>
#include <deque>
#include <memory>
#include <vector>

#include "Vrgmii_loop.h"
#include "rgmii_phy.hpp"
#include "verilated.h"

using namespace hosttb;

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    auto context = std::make_unique<VerilatedContext>();
    auto loop = std::make_unique<Vrgmii_loop>(context.get());
    int passed = 0, failed = 0;
    auto check = [&](bool ok, const std::string& what) {
        (ok ? passed : failed)++;
        std::printf("  %s %s\n", ok ? "PASS" : "FAIL", what.c_str());
    };

    // The loop sends on rxc, and its txc comes 2 ns after every rxc edge
    RgmiiPhy phy("loop", 100.0, 1100000);
    std::vector<SeenFrame> seen;
    phy.on_frame = [&](const SeenFrame& frame) { seen.push_back(frame); };
    std::deque<std::pair<int64_t, bool>> txc_edges;
    bool txc_clock = false;
    int64_t now = 0;
    auto step = [&] {
        const int64_t next_txc = txc_edges.empty() ? INT64_MAX : txc_edges.front().first;
        now = std::min(phy.next_event_fs(), next_txc);
        const bool before = phy.rxc();
        phy.advance(now);
        if (phy.rxc() != before)
            txc_edges.push_back({now + 2 * kFsPerNs, phy.rxc()});
        while (!txc_edges.empty() && txc_edges.front().first <= now) {
            txc_clock = txc_edges.front().second;
            txc_edges.pop_front();
        }
        loop->rxc = phy.rxc();
        loop->rxd = phy.rxd();
        loop->rx_ctl = phy.rx_ctl();
        loop->txc_clk = txc_clock;
        context->time(uint64_t(now / 1000));
        loop->eval();
        phy.sample(now, loop->txc, loop->txd, loop->tx_ctl);
    };

    // Frames of every length class, one with RX_ER, at the minimum gap
    std::printf("PHY model through IDDRX1F and ODDRX1F\n");
    std::vector<Bytes> sent;
    for (int index = 0; index < 24; index++) {
        Bytes frame;
        const size_t length = 60 + size_t(index * 61) % 1455;
        for (size_t byte = 0; byte < length; byte++)
            frame.push_back(uint8_t(byte * 29 + index));
        SendOptions options;
        if (index == 7)
            options.rx_error_at = 33;
        phy.send(frame, options);
        sent.push_back(frame);
    }
    while (phy.sending() || now < 2 * 1000 * kFsPerNs)
        step();
    for (int index = 0; index < 200; index++)
        step();

    bool intact = seen.size() == sent.size();
    for (size_t index = 0; intact && index < sent.size(); index++)
        intact &= seen[index].data == sent[index] && seen[index].fcs_ok && seen[index].preamble == 7 &&
                  seen[index].tx_error == (index == 7);
    check(intact, std::to_string(seen.size()) + " of " + std::to_string(sent.size()) +
                      " frames came back through the primitives bit for bit, RX_ER returned as TX_ER in frame 7 only");
    check(phy.counters.min_gap == 12, "gap of " + std::to_string(phy.counters.min_gap) + " cycles kept through the loop");
    check(phy.counters.false_carrier == 0, "no error indication between frames");
    loop->final();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
