// Host port unit testbench

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <functional>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Veth_port.h"
#include "verilated.h"

namespace {

using Bytes = std::vector<uint8_t>;

constexpr uint64_t kOurMac = 0x024456480001ull;
constexpr uint32_t kOurIp = 0xC0A80132u;
constexpr uint64_t kHostMac = 0x0A0B0C0D0E0Full;
constexpr uint32_t kHostIp = 0xC0A80101u;
constexpr uint16_t kPort = 17750;
constexpr int kPhyResetCycles = 256;

// Counter registers, word address 0x00068 + index
enum Counter { GOOD, FCS, SHORT, LONG, RX_ERROR, DROPPED, OVERFLOW, UDP_IN, ARP_OUT, ICMP_OUT, UDP_OUT, REFUSED, COUNTERS };
const char* kCounterName[COUNTERS] = {"good", "fcs", "short", "long", "rx_er", "dropped", "overflow",
                                      "udp received", "arp answers", "icmp answers", "udp sent", "refused"};

int failures = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...)
{
    va_list args;
    va_start(args, format);
    std::printf("ERROR: ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    ++failures;
}

// Frame building

uint32_t crc32(const Bytes& data, size_t begin = 0, size_t end = SIZE_MAX)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = begin; i < std::min(end, data.size()); ++i) {
        crc ^= data[i];
        for (int b = 0; b < 8; ++b) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

uint16_t ones_sum(const Bytes& data, size_t begin, size_t end)
{
    uint32_t sum = 0;
    for (size_t i = begin; i < end; i += 2) {
        sum += uint32_t(data[i]) << 8;
        if (i + 1 < end) sum += data[i + 1];
    }
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(sum);
}

void put16(Bytes& b, uint16_t v) { b.push_back(v >> 8); b.push_back(v & 0xFF); }
void put32(Bytes& b, uint32_t v) { put16(b, v >> 16); put16(b, v & 0xFFFF); }
void put48(Bytes& b, uint64_t v) { put16(b, v >> 32); put32(b, uint32_t(v)); }
uint16_t get16(const Bytes& b, size_t i) { return uint16_t(b[i] << 8 | b[i + 1]); }
uint32_t get32(const Bytes& b, size_t i) { return uint32_t(get16(b, i)) << 16 | get16(b, i + 2); }
uint64_t get48(const Bytes& b, size_t i) { return uint64_t(get16(b, i)) << 32 | get32(b, i + 2); }

Bytes ethernet(uint64_t dst, uint64_t src, uint16_t type)
{
    Bytes b;
    put48(b, dst);
    put48(b, src);
    put16(b, type);
    return b;
}

void ipv4(Bytes& b, uint32_t src, uint32_t dst, uint8_t protocol, size_t payload, uint16_t flags = 0x4000)
{
    const size_t start = b.size();
    b.push_back(0x45);
    b.push_back(0);
    put16(b, uint16_t(20 + payload));
    put16(b, 0x1234);
    put16(b, flags);
    b.push_back(64);
    b.push_back(protocol);
    put16(b, 0);
    put32(b, src);
    put32(b, dst);
    const uint16_t sum = ~ones_sum(b, start, start + 20);
    b[start + 10] = sum >> 8;
    b[start + 11] = sum & 0xFF;
}

Bytes udp_frame(const Bytes& payload, uint16_t src_port = 40000, uint16_t dst_port = kPort,
                uint64_t dst_mac = kOurMac, uint32_t dst_ip = kOurIp)
{
    Bytes b = ethernet(dst_mac, kHostMac, 0x0800);
    ipv4(b, kHostIp, dst_ip, 17, 8 + payload.size());
    put16(b, src_port);
    put16(b, dst_port);
    put16(b, uint16_t(8 + payload.size()));
    put16(b, 0);
    b.insert(b.end(), payload.begin(), payload.end());
    return b;
}

Bytes icmp_frame(const Bytes& data, uint8_t type = 8)
{
    Bytes b = ethernet(kOurMac, kHostMac, 0x0800);
    ipv4(b, kHostIp, kOurIp, 1, 8 + data.size());
    const size_t start = b.size();
    b.push_back(type);
    b.push_back(0);
    put16(b, 0);
    put16(b, 0x0777);
    put16(b, 0x0001);
    b.insert(b.end(), data.begin(), data.end());
    const uint16_t sum = ~ones_sum(b, start, b.size());
    b[start + 2] = sum >> 8;
    b[start + 3] = sum & 0xFF;
    return b;
}

Bytes arp_frame(uint32_t target_ip, uint64_t dst_mac = 0xFFFFFFFFFFFFull, uint16_t operation = 1)
{
    Bytes b = ethernet(dst_mac, kHostMac, 0x0806);
    put16(b, 1);
    put16(b, 0x0800);
    b.push_back(6);
    b.push_back(4);
    put16(b, operation);
    put48(b, kHostMac);
    put32(b, kHostIp);
    put48(b, 0);
    put32(b, target_ip);
    return b;
}

// Pad to 60 bytes unless told otherwise, then append the FCS
Bytes finish(Bytes b, bool pad = true)
{
    while (pad && b.size() < 60) b.push_back(0);
    const uint32_t fcs = crc32(b);
    for (int i = 0; i < 4; ++i) b.push_back(uint8_t(fcs >> (8 * i)));
    return b;
}

Bytes random_bytes(std::mt19937& rng, size_t length)
{
    Bytes b(length);
    for (auto& v : b) v = uint8_t(rng());
    return b;
}

// One RGMII receive symbol per PHY clock cycle
struct Symbol {
    uint8_t data;
    bool valid;
    bool error;
};

struct Datagram {
    Bytes payload;
    uint64_t mac;
    uint32_t ip;
    uint16_t port;
    int length = -1;
};

struct SentFrame {
    Bytes bytes;
    double start_ps;
    double end_ps;
    int gap_before;
};

class Bench {
public:
    Veth_port top;
    double now = 0;

    // Clock periods in ps
    double phy_period = 8000;
    double phy_phase = 0;
    const double tx_period = 8000;
    const double solve_period = 100000.0 / 9.0;
    const double mem_period = 10000;

    std::deque<Symbol> rx_symbols;
    std::vector<SentFrame> sent;
    std::deque<Datagram> received;
    std::deque<Datagram> to_send;
    bool rx_hold = false;
    bool rxc_stopped = false;
    int tx_words_sent = 0;

    explicit Bench(double ppm, double phase_ns)
    {
        phy_period = 8000.0 * (1.0 + ppm * 1e-6);
        phy_phase = phase_ns * 1000.0;
        top.eth_tx_clk = top.eth_txc_clk = top.solve_clk = top.mem_clk = top.rgmii_rxc = 0;

        // Raise eth_reset after the first evaluation, because Verilator runs an asynchronous set only on an
        // edge, and the device sets the reset synchronizers from the level even while rgmii_rxc is stopped
        top.eth_reset = 0;
        top.eval();
        top.eth_reset = 1;
        top.solve_rst = 1;
        top.mem_rst = 1;
        top.rgmii_rx_ctl = 0;
        top.rgmii_rxd = 0;
        top.bus_req = 0;
        top.rx_ready = 0;
        top.tx_valid = 0;
        top.session_state = 0x5E55;
        top.mdio_in = 1;
        top.eval();
        next_tx = 0;
        next_txc = 2000;
        next_solve = 0;
        next_mem = 0;
        next_phy = phy_phase;
    }

    // Advance to the next clock or data event
    void step()
    {
        double t = std::min({next_tx, next_txc, next_solve, next_mem, next_phy});
        now = t;
        if (t == next_phy) phy_event();
        if (t == next_tx) {
            top.eth_tx_clk = !top.eth_tx_clk;
            next_tx += tx_period / 2;
            top.eval();
        }
        if (t == next_txc) {
            top.eth_txc_clk = !top.eth_txc_clk;
            next_txc += tx_period / 2;
            top.eval();
            sample_tx(top.eth_txc_clk);
        }
        if (t == next_solve) {
            if (!top.solve_clk) solve_edge();
            else { top.solve_clk = 0; top.eval(); }
            next_solve += solve_period / 2;
        }
        if (t == next_mem) {
            if (!top.mem_clk) mem_edge();
            else { top.mem_clk = 0; top.eval(); }
            next_mem += mem_period / 2;
        }
    }

    void run_ns(double ns)
    {
        const double end = now + ns * 1000;
        while (now < end) step();
    }

    void run_until(const std::function<bool()>& done, double limit_us, const char* what)
    {
        const double end = now + limit_us * 1e6;
        while (!done()) {
            if (now > end) {
                fail("timed out after %.0f us waiting for %s", limit_us, what);
                return;
            }
            step();
        }
    }

    void solve_cycles(int n) { run_ns(n * solve_period / 1000.0); }

    // Send one frame with preamble, then idle symbols for the gap
    void send(const Bytes& frame, int gap = 12, int preamble = 7, int error_at = -1)
    {
        for (int i = 0; i < preamble; ++i) rx_symbols.push_back({0x55, true, false});
        rx_symbols.push_back({0xD5, true, false});
        for (size_t i = 0; i < frame.size(); ++i) rx_symbols.push_back({frame[i], true, int(i) == error_at});
        for (int i = 0; i < gap; ++i) rx_symbols.push_back({0x00, false, false});
    }

    void wait_rx_idle()
    {
        run_until([&] { return rx_symbols.empty(); }, 5000, "the receive queue");
        run_ns(2000);
    }

    // Register bus master
    uint32_t bus(bool write, uint32_t address, uint32_t data = 0)
    {
        bus_pending = true;
        bus_write = write;
        bus_address = address;
        bus_data = data;
        bus_done = false;
        run_until([&] { return bus_done; }, 50, "a register ack");
        return bus_result;
    }
    uint32_t read(uint32_t address) { return bus(false, address); }
    void write(uint32_t address, uint32_t data) { bus(true, address, data); }

    // PHY management registers and the bus state
    uint16_t phy_registers[32] = {0x1140, 0x796D, 0x001C, 0xC916};
    int mdio_errors = 0;
    int bus_latency_max = 0;
    double mdc_period_min = 1e12;
    double mdc_rise = -1;
    bool mdc_level = false;

private:
    double next_tx, next_txc, next_solve, next_mem, next_phy;
    bool phy_high = false;
    Symbol phy_symbol{0, false, false};

    // The ack register holds its power-up value until the first edge
    long solve_edges = 0;
    bool bus_pending = false, bus_write = false, bus_done = false, bus_waiting = false;
    uint32_t bus_address = 0, bus_data = 0, bus_result = 0;
    int bus_wait = 0;

    // Transmit capture state
    bool tx_active = false;
    Bytes tx_bytes;
    uint8_t tx_low = 0;
    bool tx_en_rise = false;
    double tx_start = 0;
    int tx_idle = 1000;

    // Receive datagram assembly
    Datagram rx_current;
    size_t rx_length = 0;

    // MDIO slave state
    int mdio_ones = 0, mdio_bits = 0;
    uint32_t mdio_shift = 0;
    bool mdio_drive = false, mdio_value = true, mdio_in_frame = false, mdio_read = false;
    int mdio_phy = 0, mdio_register = 0;
    bool last_mdc = false;

    // The PHY launches data 2 ns before each RXC edge, as its internal delay shifts RXC into the data eye
    void phy_event()
    {
        const double launch = phy_period / 2 - 2000;

        // Hold RXC low and send nothing while stopped, as a PHY in reset does
        if (rxc_stopped && !phy_high && !phy_launch_done) {
            top.rgmii_rx_ctl = 0;
            top.eval();
            next_phy += phy_period / 2;
            return;
        }

        if (!phy_launch_done) {
            if (!phy_high) {
                if (!rx_symbols.empty()) {
                    phy_symbol = rx_symbols.front();
                    rx_symbols.pop_front();
                } else {
                    phy_symbol = {0, false, false};
                }
                top.rgmii_rxd = phy_symbol.data & 0xF;
                top.rgmii_rx_ctl = phy_symbol.valid;
            } else {
                top.rgmii_rxd = phy_symbol.data >> 4;
                top.rgmii_rx_ctl = phy_symbol.valid ^ phy_symbol.error;
            }
            top.eval();
            phy_launch_done = true;
            next_phy += 2000;
        } else {
            phy_high = !phy_high;
            top.rgmii_rxc = phy_high;
            top.eval();
            phy_launch_done = false;
            next_phy += launch;
        }
    }
    bool phy_launch_done = false;

    void sample_tx(bool rising)
    {
        const uint8_t nibble = top.rgmii_txd & 0xF;
        const bool ctl = top.rgmii_tx_ctl;
        if (rising) {
            tx_low = nibble;
            tx_en_rise = ctl;
            return;
        }
        if (ctl != tx_en_rise) fail("TX_ER asserted at %.1f ns", now / 1000);
        if (tx_en_rise) {
            if (!tx_active) {
                tx_active = true;
                tx_bytes.clear();
                tx_start = now;
            }
            tx_bytes.push_back(uint8_t(nibble << 4 | tx_low));
        } else {
            if (tx_active) {
                sent.push_back({tx_bytes, tx_start, now, tx_idle});
                tx_active = false;
                tx_idle = 0;
            }
            ++tx_idle;
        }
    }

    void mdio_edge(bool mdc)
    {
        const bool line = top.mdio_oe ? bool(top.mdio_out) : (mdio_drive ? mdio_value : true);
        if (top.mdio_oe && mdio_drive) ++mdio_errors;
        const bool rising = mdc && !last_mdc;
        last_mdc = mdc;
        if (rising && !mdio_in_frame) {
            if (line) ++mdio_ones;
            else {
                if (mdio_ones >= 32) { mdio_in_frame = true; mdio_bits = 1; mdio_shift = 0; }
                mdio_ones = 0;
            }
        } else if (rising) {
            mdio_bit();
        }
        top.mdio_in = top.mdio_oe ? bool(top.mdio_out) : (mdio_drive ? mdio_value : true);
    }

    void mdio_bit()
    {
        const bool line = top.mdio_oe ? bool(top.mdio_out) : (mdio_drive ? mdio_value : true);
        ++mdio_bits;
        mdio_shift = mdio_shift << 1 | line;
        if (mdio_bits == 14) {
            mdio_read = ((mdio_shift >> 10) & 3) == 2;
            mdio_phy = (mdio_shift >> 5) & 31;
            mdio_register = mdio_shift & 31;
        }
        if (mdio_read && mdio_bits >= 15 && mdio_bits <= 31) {
            // Drive 0 in the second turnaround bit, then the data, each after a rising edge
            mdio_drive = true;
            mdio_value = mdio_bits == 15 ? false : (phy_registers[mdio_register] >> (31 - mdio_bits)) & 1;
        }
        if (mdio_bits == 32) {
            if (!mdio_read) {
                if (mdio_phy == 1) phy_registers[mdio_register] = mdio_shift & 0xFFFF;
            }
            mdio_drive = false;
            mdio_in_frame = false;
        }
    }

    void solve_edge()
    {
        const bool ack = top.bus_ack;
        const uint32_t rdata = top.bus_rdata;
        const bool rx_take = top.rx_valid && top.rx_ready;
        const uint32_t rx_data = top.rx_data;
        const bool rx_first = top.rx_first, rx_last = top.rx_last;
        const int rx_bytes = top.rx_bytes ? top.rx_bytes : 4;
        top.solve_clk = 1;
        top.eval();
        ++solve_edges;
        if (top.solve_rst) rx_length = 0;
        if (top.mdc && !mdc_level) {
            if (mdc_rise >= 0) mdc_period_min = std::min(mdc_period_min, now - mdc_rise);
            mdc_rise = now;
        }
        mdc_level = top.mdc;

        // Bus transfer
        top.bus_req = 0;
        if (bus_waiting) {
            ++bus_wait;
            if (ack) {
                bus_result = rdata;
                bus_done = true;
                bus_waiting = false;
                bus_latency_max = std::max(bus_latency_max, bus_wait);
            } else if (bus_wait > 4) {
                fail("no ack within 4 cycles for address 0x%05x", bus_address);
                bus_done = true;
                bus_waiting = false;
            }
        } else if (ack && solve_edges > 1) {
            fail("ack without a request");
        }
        if (bus_pending) {
            top.bus_req = 1;
            top.bus_we = bus_write;
            top.bus_addr = bus_address;
            top.bus_wdata = bus_data;
            bus_pending = false;
            bus_waiting = true;
            bus_wait = 0;
        }

        // Receive stream
        if (rx_take) {
            if (rx_first) {
                if (rx_length) fail("rx_first inside a datagram");
                rx_current = {{}, top.rx_src_mac, top.rx_src_ip, uint16_t(top.rx_src_port)};
                rx_length = top.rx_length;
            } else if (!rx_length) {
                fail("payload word without rx_first");
            }
            const int count = rx_last ? rx_bytes : 4;
            for (int i = 0; i < count; ++i) rx_current.payload.push_back(uint8_t(rx_data >> (24 - 8 * i)));
            if (rx_last) {
                if (rx_current.payload.size() != rx_length)
                    fail("datagram of %zu bytes, rx_length %zu", rx_current.payload.size(), rx_length);
                received.push_back(rx_current);
                rx_length = 0;
            }
        }
        top.rx_ready = !rx_hold;
        mdio_edge(top.mdc);
        top.eval();
    }

    // Transmit stream: one word per cycle while tx_ready
    size_t tx_offset = 0;
    void mem_edge()
    {
        const bool take = top.tx_valid && top.tx_ready;
        top.mem_clk = 1;
        top.eval();
        if (top.mem_rst) tx_offset = 0;
        if (take) {
            ++tx_words_sent;
            tx_offset += 4;
            if (tx_offset >= to_send.front().payload.size()) {
                to_send.pop_front();
                tx_offset = 0;
            }
        }
        top.tx_valid = 0;
        if (!to_send.empty()) {
            const Datagram& d = to_send.front();
            uint32_t word = 0;
            for (int i = 0; i < 4; ++i)
                word |= uint32_t(tx_offset + i < d.payload.size() ? d.payload[tx_offset + i] : 0) << (24 - 8 * i);
            const size_t left = d.payload.size() - tx_offset;
            top.tx_valid = 1;
            top.tx_data = word;
            top.tx_first = tx_offset == 0;
            top.tx_last = left <= 4;
            top.tx_bytes = left <= 4 ? left & 3 : 0;
            top.tx_dst_mac = d.mac;
            top.tx_dst_ip = d.ip;
            top.tx_dst_port = d.port;
            top.tx_length = uint16_t(d.length >= 0 ? d.length : int(d.payload.size()));
        }
        top.eval();
    }
};

// Checks of a transmitted frame

struct Parsed {
    enum Kind { BAD, ARP, ICMP, UDP } kind = BAD;
    Bytes payload;
    uint64_t dst_mac = 0;
    uint32_t dst_ip = 0;
    uint16_t dst_port = 0;
};

Parsed parse_sent(const SentFrame& frame, int index)
{
    Parsed p;
    const Bytes& b = frame.bytes;
    if (b.size() < 8 + 64) { fail("frame %d: %zu bytes with preamble", index, b.size()); return p; }
    for (int i = 0; i < 7; ++i)
        if (b[i] != 0x55) { fail("frame %d: preamble byte %d is 0x%02x", index, i, b[i]); return p; }
    if (b[7] != 0xD5) { fail("frame %d: no SFD", index); return p; }
    const Bytes f(b.begin() + 8, b.end());
    if (f.size() > 1518) fail("frame %d: %zu bytes", index, f.size());
    if (crc32(f, 0, f.size() - 4) != (uint32_t(f[f.size() - 4]) | f[f.size() - 3] << 8 | f[f.size() - 2] << 16 |
                                      uint32_t(f[f.size() - 1]) << 24)) {
        fail("frame %d: bad FCS", index);
        return p;
    }
    if (frame.gap_before < 12) fail("frame %d: gap of %d byte times", index, frame.gap_before);
    p.dst_mac = get48(f, 0);
    if (get48(f, 6) != kOurMac) fail("frame %d: source MAC %012llx", index, (unsigned long long)get48(f, 6));
    const uint16_t type = get16(f, 12);
    if (type == 0x0806) {
        const Bytes expect_head = {0, 1, 8, 0, 6, 4, 0, 2};
        if (!std::equal(expect_head.begin(), expect_head.end(), f.begin() + 14)) fail("frame %d: ARP header", index);
        if (get48(f, 22) != kOurMac || get32(f, 28) != kOurIp) fail("frame %d: ARP sender", index);
        p.dst_ip = get32(f, 38);
        if (get48(f, 32) != p.dst_mac) fail("frame %d: ARP target MAC", index);
        if (f.size() != 64) fail("frame %d: ARP reply of %zu bytes", index, f.size());
        p.kind = Parsed::ARP;
        return p;
    }
    if (type != 0x0800) { fail("frame %d: type 0x%04x", index, type); return p; }
    if (f[14] != 0x45 || get16(f, 20) != 0x4000 || f[22] != 64) fail("frame %d: IP header fields", index);
    if (ones_sum(f, 14, 34) != 0xFFFF) fail("frame %d: IP header checksum", index);
    if (get32(f, 26) != kOurIp) fail("frame %d: source IP", index);
    p.dst_ip = get32(f, 30);
    const size_t total = get16(f, 16);
    const size_t end = 14 + total;
    if (end > f.size() - 4) { fail("frame %d: IP length %zu beyond the frame", index, total); return p; }
    if (std::max<size_t>(end, 60) != f.size() - 4) fail("frame %d: padding to %zu for IP end %zu", index, f.size(), end);
    for (size_t i = end; i < f.size() - 4; ++i)
        if (f[i]) { fail("frame %d: pad byte %zu is not 0", index, i); break; }
    if (f[23] == 17) {
        if (get16(f, 34) != kPort) fail("frame %d: source port %u", index, get16(f, 34));
        if (get16(f, 38) != total - 20 || get16(f, 40) != 0) fail("frame %d: UDP length or checksum", index);
        p.dst_port = get16(f, 36);
        p.payload.assign(f.begin() + 42, f.begin() + end);
        p.kind = Parsed::UDP;
    } else if (f[23] == 1) {
        if (f[34] != 0 || f[35] != 0) fail("frame %d: ICMP type %u", index, f[34]);
        if (ones_sum(f, 34, end) != 0xFFFF) fail("frame %d: ICMP checksum", index);
        if (get16(f, 38) != 0x0777 || get16(f, 40) != 0x0001) fail("frame %d: ICMP identifier or sequence", index);
        p.payload.assign(f.begin() + 42, f.begin() + end);
        p.kind = Parsed::ICMP;
    } else {
        fail("frame %d: protocol %u", index, f[23]);
    }
    return p;
}

// Expected counts, kept beside the bench
struct Expected {
    uint32_t count[COUNTERS] = {};
};

void check_counters(Bench& bench, const Expected& expected)
{
    for (int i = 0; i < COUNTERS; ++i) {
        const uint32_t value = bench.read(0x68 + i);
        if (value != expected.count[i])
            fail("counter %s reads %u, expected %u", kCounterName[i], value, expected.count[i]);
        else
            std::printf("  counter %-13s %u\n", kCounterName[i], value);
    }
}

void start(Bench& bench)
{
    bench.run_ns(100);
    bench.top.eth_reset = 0;
    bench.top.solve_rst = 0;
    bench.top.mem_rst = 0;
    bench.run_ns(500);
}

// Scenarios

void scenario_receive(Bench& bench, std::mt19937& rng)
{
    Expected e;
    std::vector<Datagram> expect;
    auto udp = [&](size_t length, int gap = 12) {
        Datagram d{random_bytes(rng, length), kHostMac, kHostIp, uint16_t(40000 + length)};
        bench.send(finish(udp_frame(d.payload, d.port)), gap);
        expect.push_back(d);
        ++e.count[GOOD];
        ++e.count[UDP_IN];
    };

    std::printf("receive: registers after reset\n");
    if (bench.read(0x60) != (kOurMac >> 32) || bench.read(0x61) != uint32_t(kOurMac) || bench.read(0x62) != kOurIp)
        fail("address registers do not hold their reset values");
    if (bench.read(0x78) != 0x5E55) fail("session state read-back");

    std::printf("receive: UDP datagrams of 1 to 18 bytes, 1471 and 1472 bytes\n");
    for (size_t n = 1; n <= 18; ++n) udp(n);
    udp(1471);
    udp(1472);

    std::printf("receive: 40 datagrams back to back at the minimum gap\n");
    for (int i = 0; i < 40; ++i) udp(1 + rng() % 200, 12);
    for (int i = 0; i < 6; ++i) udp(1472, 12);

    std::printf("receive: shortened preamble\n");
    {
        Datagram d{random_bytes(rng, 30), kHostMac, kHostIp, 40030};
        bench.send(finish(udp_frame(d.payload, d.port)), 12, 3);
        expect.push_back(d);
        ++e.count[GOOD];
        ++e.count[UDP_IN];
    }
    bench.wait_rx_idle();

    std::printf("receive: bad FCS, short, runt, long, jumbo and RX_ER frames\n");
    {
        Bytes f = finish(udp_frame(random_bytes(rng, 100)));
        f[50] ^= 0x10;
        bench.send(f);
        ++e.count[FCS];
        Bytes g = finish(udp_frame(random_bytes(rng, 100)));
        g.back() ^= 0x80;
        bench.send(g);
        ++e.count[FCS];
        bench.send(finish(udp_frame(random_bytes(rng, 10)), false));  // 56 bytes with FCS
        ++e.count[SHORT];
        bench.send(Bytes(random_bytes(rng, 20)));  // runt
        ++e.count[SHORT];
        Bytes exact = finish(udp_frame(random_bytes(rng, 1)), false);
        exact.resize(63);
        bench.send(exact);
        ++e.count[SHORT];
        Bytes longest = ethernet(kOurMac, kHostMac, 0x88B5);  // 1,518 with FCS, not IP
        const Bytes filler = random_bytes(rng, 1500);
        longest.insert(longest.end(), filler.begin(), filler.end());
        longest = finish(longest);
        if (longest.size() != 1518) fail("model: long frame of %zu bytes", longest.size());
        bench.send(longest);
        ++e.count[GOOD];
        ++e.count[DROPPED];
        bench.send(finish(udp_frame(random_bytes(rng, 1473))));  // 1,519
        ++e.count[LONG];
        bench.send(finish(udp_frame(random_bytes(rng, 8958))));  // jumbo
        ++e.count[LONG];
        bench.send(finish(udp_frame(random_bytes(rng, 100))), 12, 7, 70);
        ++e.count[RX_ERROR];
        bench.send(finish(udp_frame(random_bytes(rng, 10))), 12, 7, 5);
        ++e.count[RX_ERROR];
    }

    std::printf("receive: frames that are not for this port\n");
    {
        auto dropped = [&](const Bytes& f) { bench.send(finish(f)); ++e.count[GOOD]; ++e.count[DROPPED]; };
        dropped(udp_frame(random_bytes(rng, 20), 40000, kPort, 0x024456480002ull));
        dropped(udp_frame(random_bytes(rng, 20), 40000, kPort, 0xFFFFFFFFFFFFull));
        dropped(udp_frame(random_bytes(rng, 20), 40000, kPort + 1));
        dropped(udp_frame(random_bytes(rng, 20), 40000, kPort, kOurMac, kOurIp + 1));
        Bytes bad_sum = udp_frame(random_bytes(rng, 20));
        bad_sum[25] ^= 1;
        dropped(bad_sum);
        Bytes options = udp_frame(random_bytes(rng, 20));
        options[14] = 0x46;
        dropped(options);
        Bytes fragment = ethernet(kOurMac, kHostMac, 0x0800);
        ipv4(fragment, kHostIp, kOurIp, 17, 28, 0x2000);
        put16(fragment, 1);
        put16(fragment, kPort);
        put16(fragment, 28);
        put16(fragment, 0);
        for (int i = 0; i < 20; ++i) fragment.push_back(i);
        dropped(fragment);
        Bytes tcp = ethernet(kOurMac, kHostMac, 0x0800);
        ipv4(tcp, kHostIp, kOurIp, 6, 20);
        for (int i = 0; i < 20; ++i) tcp.push_back(0);
        dropped(tcp);
        dropped(ethernet(kOurMac, kHostMac, 0x86DD));
        dropped(udp_frame({}));
        dropped(arp_frame(kOurIp + 1));
        dropped(arp_frame(kOurIp, 0xFFFFFFFFFFFFull, 2));
        Bytes bad_icmp = icmp_frame(random_bytes(rng, 32));
        bad_icmp[40] ^= 0x01;
        dropped(bad_icmp);
        dropped(icmp_frame(random_bytes(rng, 32), 13));
    }
    bench.wait_rx_idle();

    std::printf("receive: %zu datagrams expected\n", expect.size());
    bench.run_until([&] { return bench.received.size() >= expect.size(); }, 200, "the datagrams");
    bench.run_ns(5000);
    if (bench.received.size() != expect.size())
        fail("%zu datagrams received, %zu expected", bench.received.size(), expect.size());
    for (size_t i = 0; i < std::min(expect.size(), bench.received.size()); ++i) {
        const Datagram& r = bench.received[i];
        const Datagram& x = expect[i];
        if (r.payload != x.payload || r.mac != x.mac || r.ip != x.ip || r.port != x.port) {
            fail("datagram %zu: %zu bytes from port %u, expected %zu bytes from port %u", i, r.payload.size(),
                 r.port, x.payload.size(), x.port);
            break;
        }
    }

    std::printf("receive: overflow with the reader held\n");
    bench.received.clear();
    bench.rx_hold = true;
    std::vector<Bytes> held;
    for (int i = 0; i < 5; ++i) {
        held.push_back(random_bytes(rng, 1472));
        bench.send(finish(udp_frame(held.back())));
        ++e.count[GOOD];
    }
    e.count[UDP_IN] += 2;
    e.count[OVERFLOW] += 3;
    bench.wait_rx_idle();
    bench.rx_hold = false;
    bench.run_until([&] { return bench.received.size() >= 2; }, 100, "the held datagrams");
    bench.run_ns(20000);
    if (bench.received.size() != 2 || bench.received[0].payload != held[0] || bench.received[1].payload != held[1])
        fail("after overflow: %zu datagrams, expected the first 2", bench.received.size());

    std::printf("receive: counters\n");
    check_counters(bench, e);
    std::printf("receive: counter clear\n");
    bench.write(0x66, 1);
    check_counters(bench, Expected{});
}

void scenario_replies(Bench& bench, std::mt19937& rng)
{
    Expected e;
    std::printf("replies: ARP request\n");
    bench.send(finish(arp_frame(kOurIp)));
    bench.send(finish(arp_frame(kOurIp, kOurMac)));
    e.count[GOOD] += 2;
    e.count[ARP_OUT] += 2;
    bench.wait_rx_idle();
    bench.run_ns(5000);

    std::printf("replies: ICMP echo of 0, 1, 56, 1000 and 1472 bytes\n");
    std::vector<Bytes> echo;
    for (size_t n : {0, 1, 56, 1000, 1472}) {
        echo.push_back(random_bytes(rng, n));
        bench.send(finish(icmp_frame(echo.back())));
        ++e.count[GOOD];
        ++e.count[ICMP_OUT];
        bench.wait_rx_idle();
        bench.run_ns(15000);
    }

    std::printf("replies: echo request while the previous reply is pending\n");
    echo.push_back(random_bytes(rng, 1472));
    bench.send(finish(icmp_frame(echo.back())), 12);
    bench.send(finish(icmp_frame(random_bytes(rng, 1472))), 12);
    e.count[GOOD] += 2;
    ++e.count[ICMP_OUT];
    ++e.count[OVERFLOW];
    bench.wait_rx_idle();
    bench.run_ns(30000);

    size_t arp = 0, icmp = 0;
    for (size_t i = 0; i < bench.sent.size(); ++i) {
        const Parsed p = parse_sent(bench.sent[i], int(i));
        if (p.dst_mac != kHostMac || p.dst_ip != kHostIp) fail("reply %zu: destination", i);
        if (p.kind == Parsed::ARP) ++arp;
        if (p.kind == Parsed::ICMP) {
            if (icmp < echo.size() && p.payload != echo[icmp]) fail("echo reply %zu: payload differs", icmp);
            ++icmp;
        }
    }
    std::printf("replies: %zu ARP and %zu ICMP replies\n", arp, icmp);
    if (arp != 2 || icmp != echo.size()) fail("expected 2 ARP and %zu ICMP replies", echo.size());
    check_counters(bench, e);
}

void scenario_transmit(Bench& bench, std::mt19937& rng)
{
    Expected e;
    std::printf("transmit: datagrams of 1 to 9 bytes and 1472 bytes\n");
    std::vector<Datagram> expect;
    auto queue = [&](size_t length) {
        Datagram d{random_bytes(rng, length), kHostMac, kHostIp, uint16_t(50000 + length)};
        bench.to_send.push_back(d);
        expect.push_back(d);
        ++e.count[UDP_OUT];
    };
    for (size_t n = 1; n <= 9; ++n) queue(n);
    queue(1472);
    bench.run_until([&] { return bench.sent.size() >= expect.size(); }, 200, "the first datagrams");

    std::printf("transmit: refused datagrams\n");
    bench.run_ns(2000);
    for (auto [bytes, length] : {std::pair<int, int>{1, 0}, {1, 0}, {1473, 1473}, {100, 50}, {50, 100}, {9, 10},
                                 {1, 0}}) {
        bench.to_send.push_back({Bytes(bytes, 0xAA), kHostMac, kHostIp, 1, length});
        ++e.count[REFUSED];
    }
    bench.run_until([&] { return bench.to_send.empty(); }, 100, "the refused datagrams");
    bench.run_ns(20000);

    std::printf("transmit: 40 datagrams of 1472 bytes at line rate\n");
    const size_t first = bench.sent.size();
    const size_t count = 40;
    for (size_t i = 0; i < count; ++i) queue(1472);
    bench.run_until([&] { return bench.sent.size() >= first + count; }, 1000, "the bulk datagrams");
    bench.run_ns(2000);

    for (size_t i = 0; i < bench.sent.size(); ++i) {
        const Parsed p = parse_sent(bench.sent[i], int(i));
        if (i >= expect.size()) { fail("frame %zu not expected", i); break; }
        if (p.kind != Parsed::UDP || p.payload != expect[i].payload || p.dst_mac != expect[i].mac ||
            p.dst_ip != expect[i].ip || p.dst_port != expect[i].port)
            fail("frame %zu: does not carry datagram %zu (%zu bytes)", i, i, expect[i].payload.size());
    }
    const double span = bench.sent[first + count - 1].start_ps - bench.sent[first].start_ps;
    const double rate = (count - 1) * 1472 * 8 / span * 1e6;
    int gap_min = 1 << 30;
    for (size_t i = first + 1; i < first + count; ++i) gap_min = std::min(gap_min, bench.sent[i].gap_before);
    std::printf("transmit: UDP payload rate %.2f Mb/s over %zu frames, smallest gap %d byte times\n", rate, count,
                gap_min);
    if (rate < 956.5) fail("payload rate %.2f Mb/s is below 956.5 Mb/s", rate);
    if (gap_min != 12) fail("smallest gap %d, expected 12", gap_min);

    std::printf("transmit: replies between bulk datagrams\n");
    const size_t before = bench.sent.size();
    for (size_t i = 0; i < 12; ++i) queue(1472);
    bench.run_ns(15000);
    for (int i = 0; i < 3; ++i) {
        bench.send(finish(arp_frame(kOurIp)));
        bench.send(finish(icmp_frame(random_bytes(rng, 64))));
        e.count[GOOD] += 2;
        ++e.count[ARP_OUT];
        ++e.count[ICMP_OUT];
        bench.run_ns(25000);
    }
    bench.run_until([&] { return bench.sent.size() >= before + 18; }, 1000, "bulk and replies");
    bench.run_ns(5000);
    std::vector<int> kinds;
    for (size_t i = before; i < bench.sent.size(); ++i) kinds.push_back(parse_sent(bench.sent[i], int(i)).kind);
    int replies = 0;
    for (size_t i = 0; i < kinds.size(); ++i) {
        const bool reply = kinds[i] != Parsed::UDP;
        replies += reply;
        const bool udp_later = std::find(kinds.begin() + i, kinds.end(), int(Parsed::UDP)) != kinds.end();
        if (reply && i + 1 < kinds.size() && kinds[i + 1] != Parsed::UDP && udp_later)
            fail("frames %zu and %zu: two replies in a row while datagrams wait", before + i, before + i + 1);
    }
    if (replies != 6) fail("%d replies among the bulk frames, expected 6", replies);
    std::printf("transmit: %zu frames with %d replies\n", bench.sent.size() - before, replies);
    check_counters(bench, e);
}

void scenario_management(Bench& bench, std::mt19937&)
{
    std::printf("management: PHY reset after the Ethernet reset\n");
    if (!(bench.read(0x63) & 1)) fail("PHY reset not reported at start");
    bench.run_until([&] { return bench.top.phy_reset_n; }, 20, "the PHY reset release");
    bench.solve_cycles(8);
    if (bench.read(0x63) & 1) fail("PHY reset still reported");

    std::printf("management: MDIO read of registers 2, 3 and 1\n");
    for (int reg : {2, 3, 1}) {
        bench.write(0x64, (1u << 21) | (reg << 16));
        if (!(bench.read(0x65) & 0x10000)) fail("MDIO busy not set");
        bench.run_until([&] { return !(bench.read(0x65) & 0x10000); }, 100, "the MDIO read");
        const uint32_t value = bench.read(0x65) & 0xFFFF;
        std::printf("  register %d reads 0x%04x\n", reg, value);
        if (value != bench.phy_registers[reg]) fail("MDIO read of %d gave 0x%04x", reg, value);
    }
    std::printf("management: MDIO write of register 4, read back\n");
    bench.write(0x64, (1u << 26) | (1u << 21) | (4u << 16) | 0x01E1);
    bench.run_until([&] { return !(bench.read(0x65) & 0x10000); }, 100, "the MDIO write");
    if (bench.phy_registers[4] != 0x01E1) fail("PHY register 4 is 0x%04x", bench.phy_registers[4]);
    bench.write(0x64, (1u << 21) | (4u << 16));
    bench.run_until([&] { return !(bench.read(0x65) & 0x10000); }, 100, "the MDIO read back");
    if ((bench.read(0x65) & 0xFFFF) != 0x01E1) fail("read back of register 4");

    auto mdio_wait = [&](const char* what) {
        bench.run_until([&] { return !(bench.read(0x65) & 0x10000); }, 100, what);
    };
    std::printf("management: MDIO writes cut by a solve_clk reset, each followed at once by a read and a write\n");
    for (int cut_us : {3, 15, 21, 26}) {
        const uint16_t first = uint16_t(0x20A4 + cut_us), second = uint16_t(~first), third = uint16_t(0x5A00 + cut_us);
        bench.write(0x64, (1u << 26) | (1u << 21) | (9u << 16) | first);
        mdio_wait("the first write");
        bench.write(0x64, (1u << 26) | (1u << 21) | (9u << 16) | second);
        bench.run_ns(cut_us * 1000.0);
        bench.top.solve_rst = 1;
        bench.solve_cycles(6);
        bench.top.solve_rst = 0;
        bench.solve_cycles(2);
        if (bench.read(0x65) & 0x10000) fail("MDIO busy after a solve_clk reset at %d us", cut_us);
        bench.write(0x64, (1u << 21) | (1u << 16));
        if (!(bench.read(0x65) & 0x10000)) fail("MDIO read after a reset at %d us not taken", cut_us);
        mdio_wait("the read after the reset");
        const uint16_t status = uint16_t(bench.read(0x65));
        bench.write(0x64, (1u << 26) | (1u << 21) | (10u << 16) | third);
        mdio_wait("the write after the reset");
        std::printf("  cut at %2d us: register 9 holds 0x%04x, register 1 reads 0x%04x, register 10 holds 0x%04x\n",
                    cut_us, bench.phy_registers[9], status, bench.phy_registers[10]);
        if (bench.phy_registers[9] != first && bench.phy_registers[9] != second)
            fail("register 9 holds 0x%04x after writes of 0x%04x and 0x%04x", bench.phy_registers[9], first, second);
        if (status != bench.phy_registers[1]) fail("read of register 1 after the reset gave 0x%04x", status);
        if (bench.phy_registers[10] != third) fail("register 10 holds 0x%04x, 0x%04x written", bench.phy_registers[10], third);
    }
    if (bench.mdio_errors) fail("MDIO driven by both sides in %d cycles", bench.mdio_errors);

    std::printf("management: MDC period\n");
    std::printf("  shortest MDC period %.1f ns\n", bench.mdc_period_min / 1000);
    if (bench.mdc_period_min < 400000 - 1) fail("MDC faster than 2.5 MHz");

    std::printf("management: PHY reset on request\n");
    bench.write(0x63, 1);
    bench.run_until([&] { return !bench.top.phy_reset_n; }, 2, "the PHY reset");
    const double low = bench.now;
    bench.run_until([&] { return bench.top.phy_reset_n; }, 20, "the PHY reset release");
    std::printf("  held for %.0f ns\n", (bench.now - low) / 1000);
    if (bench.now - low < kPhyResetCycles * 8000.0) fail("PHY reset too short");

    std::printf("management: no PHY reset from a solve_clk reset after a request\n");
    bench.top.solve_rst = 1;
    bench.solve_cycles(6);
    bench.top.solve_rst = 0;
    bool phy_reset_seen = false;
    const double watch_end = bench.now + 5e6;
    bench.run_until([&] { phy_reset_seen |= !bench.top.phy_reset_n; return bench.now > watch_end; }, 10,
                    "the end of the watch");
    if (phy_reset_seen) fail("PHY reset asserted by a solve_clk reset");

    std::printf("management: address registers\n");
    bench.write(0x62, 0xC0A80133);
    bench.write(0x60, 0xFFFF0244);
    if (bench.read(0x62) != 0xC0A80133 || bench.read(0x60) != 0x0244) fail("address write");
    bench.write(0x62, kOurIp);
    std::printf("management: bus latency at most %d cycles\n", bench.bus_latency_max);
}

// Resets of each side while traffic runs
void scenario_resets(Bench& bench, std::mt19937& rng)
{
    std::printf("resets: solve_clk reset during receive\n");
    for (int i = 0; i < 6; ++i) bench.send(finish(udp_frame(random_bytes(rng, 1472))));
    bench.run_ns(20000);
    bench.top.solve_rst = 1;
    bench.run_ns(40);
    if (bench.top.rx_valid) fail("rx_valid during a solve_clk reset");
    bench.solve_cycles(10);
    if (bench.top.rx_valid || bench.top.bus_ack) fail("receive or bus active in reset");
    bench.top.solve_rst = 0;
    bench.wait_rx_idle();
    bench.run_ns(40000);
    std::printf("resets: %zu datagrams after the reset\n", bench.received.size());
    for (const Datagram& d : bench.received)
        if (d.payload.size() != 1472) fail("partial datagram of %zu bytes after a reset", d.payload.size());

    std::printf("resets: mem_clk reset during transmit\n");
    for (int i = 0; i < 6; ++i) bench.to_send.push_back({random_bytes(rng, 1472), kHostMac, kHostIp, 7});
    bench.run_ns(15000);
    bench.top.mem_rst = 1;
    bench.run_ns(20);
    if (bench.top.tx_ready) fail("tx_ready during a mem_clk reset");
    bench.run_ns(200);
    bench.to_send.clear();
    bench.top.tx_valid = 0;
    bench.top.mem_rst = 0;
    bench.run_ns(50000);

    std::printf("resets: Ethernet side reset after a counter clear\n");
    bench.write(0x66, 1);
    bench.to_send.push_back({random_bytes(rng, 100), kHostMac, kHostIp, 8});
    bench.top.eth_reset = 1;
    bench.run_ns(300);
    if (bench.top.tx_ready) fail("tx_ready during an Ethernet reset");
    bench.top.eth_reset = 0;
    bench.run_until([&] { return bench.to_send.empty(); }, 100, "a datagram after the reset");
    bench.run_ns(20000);
    int broken = 0, whole = 0;
    for (const SentFrame& f : bench.sent) {
        const Bytes body(f.bytes.begin() + 8, f.bytes.end());
        const bool fcs_ok = body.size() >= 64 && crc32(body, 0, body.size() - 4) ==
            (uint32_t(body[body.size() - 4]) | body[body.size() - 3] << 8 | body[body.size() - 2] << 16 |
             uint32_t(body[body.size() - 1]) << 24);
        if (fcs_ok) {
            ++whole;
            parse_sent(f, whole);
        } else {
            ++broken;
        }
    }
    std::printf("resets: %d whole frames, %d cut or marked bad\n", whole, broken);
    if (broken > 2) fail("%d bad frames around two resets", broken);
    bench.send(finish(arp_frame(kOurIp)));
    bench.wait_rx_idle();
    bench.run_ns(5000);
    if (bench.sent.empty() || parse_sent(bench.sent.back(), 0).kind != Parsed::ARP) fail("no ARP reply after resets");
    Expected e;
    e.count[GOOD] = e.count[ARP_OUT] = e.count[UDP_OUT] = 1;
    check_counters(bench, e);
}

// Replies across Ethernet resets with RXC stopped, from power-up on
void scenario_stopped(Bench& bench, std::mt19937& rng)
{
    std::printf("stopped: RXC stopped from power-up to 20 us after the reset\n");
    bench.run_ns(20000);
    bench.rxc_stopped = false;
    bench.run_ns(20000);

    // Skip what the transmit pins show before the first eth_tx_clk edge, when they hold their power-up values
    auto power_up = [](const SentFrame& frame) { return frame.start_ps < 100000; };
    bench.sent.erase(std::remove_if(bench.sent.begin(), bench.sent.end(), power_up), bench.sent.end());
    if (!bench.sent.empty()) fail("%zu frames sent before any request", bench.sent.size());

    std::printf("stopped: ARP and echo requests answered\n");
    bench.send(finish(arp_frame(kOurIp)));
    bench.send(finish(icmp_frame(random_bytes(rng, 56))));
    bench.wait_rx_idle();
    bench.run_ns(10000);
    if (bench.sent.size() != 2) fail("%zu replies to two requests", bench.sent.size());

    for (double stopped_ns : {2000.0, 8000.0}) {
        std::printf("stopped: Ethernet reset with RXC stopped through it and %.0f us after\n", stopped_ns / 1000);
        const size_t before = bench.sent.size();
        bench.rxc_stopped = true;
        bench.top.eth_reset = 1;
        bench.run_ns(1000 + stopped_ns / 4);
        bench.top.eth_reset = 0;
        bench.run_ns(stopped_ns);
        bench.rxc_stopped = false;
        bench.run_ns(30000);
        if (bench.sent.size() != before)
            fail("%zu frames after the reset without a request", bench.sent.size() - before);
    }

    std::printf("stopped: a new ARP request answered\n");
    bench.send(finish(arp_frame(kOurIp)));
    bench.wait_rx_idle();
    bench.run_ns(5000);
    if (bench.sent.size() != 3 || parse_sent(bench.sent.back(), 2).kind != Parsed::ARP)
        fail("%zu frames, expected the two replies and one ARP reply", bench.sent.size());
    Expected e;
    e.count[GOOD] = 3;
    e.count[ARP_OUT] = 2;
    e.count[ICMP_OUT] = 1;
    check_counters(bench, e);
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string scenario = "receive";
    double ppm = 0, phase = 0;
    unsigned seed = 1;
    for (int i = 1; i < argc; ++i) {
        const std::string a = argv[i];
        if (a.rfind("+scenario=", 0) == 0) scenario = a.substr(10);
        if (a.rfind("+ppm=", 0) == 0) ppm = std::atof(a.c_str() + 5);
        if (a.rfind("+phase=", 0) == 0) phase = std::atof(a.c_str() + 7);
        if (a.rfind("+seed=", 0) == 0) seed = unsigned(std::atoi(a.c_str() + 6));
    }
    std::printf("eth_tb: scenario %s, PHY clock %+.0f ppm, phase %.2f ns, seed %u\n", scenario.c_str(), ppm, phase,
                seed);
    std::mt19937 rng(seed);
    Bench bench(ppm, phase);
    bench.rxc_stopped = scenario == "stopped";
    start(bench);

    if (scenario == "receive") scenario_receive(bench, rng);
    else if (scenario == "replies") scenario_replies(bench, rng);
    else if (scenario == "transmit") scenario_transmit(bench, rng);
    else if (scenario == "management") scenario_management(bench, rng);
    else if (scenario == "resets") scenario_resets(bench, rng);
    else if (scenario == "stopped") scenario_stopped(bench, rng);
    else fail("unknown scenario %s", scenario.c_str());

    std::printf("eth_tb: %s at %.1f us, %d errors\n", failures ? "FAIL" : "PASS", bench.now / 1e6, failures);
    return failures ? 1 : 0;
}
