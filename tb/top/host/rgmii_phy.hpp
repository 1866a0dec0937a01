// RGMII PHY model
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "net.hpp"

namespace hosttb {

constexpr int64_t kFsPerNs = 1000000;

struct SendOptions {
    bool bad_fcs = false;
    int preamble = 7;                 // 0x55 bytes before the SFD
    int rx_error_at = -1;             // byte after the SFD that carries RX_ER, -1 for none
    int gap = 12;                     // idle cycles after the frame
};

// One frame seen on the transmit pins, with what was wrong with it
struct SeenFrame {
    Bytes data;                       // destination to payload, FCS removed
    int preamble = 0;
    bool sfd_ok = false;
    bool fcs_ok = false;
    bool length_ok = false;
    bool gap_ok = true;
    int gap = -1;                     // idle cycles before it, -1 for the first frame
    bool tx_error = false;
    bool phy_in_reset = false;        // started while phy_reset_n was low
    int64_t start_fs = 0;
    int64_t end_fs = 0;
    std::vector<std::string> problems;
    bool good() const { return problems.empty(); }
};

struct PhyCounters {
    uint64_t sent = 0;
    uint64_t seen = 0;
    uint64_t seen_bad = 0;
    uint64_t bad_fcs = 0;
    uint64_t bad_preamble = 0;
    uint64_t short_frames = 0;
    uint64_t long_frames = 0;
    uint64_t short_gaps = 0;
    uint64_t tx_errors = 0;
    uint64_t false_carrier = 0;
    int min_gap = 1 << 30;
};

class RgmiiPhy {
public:
    // rxc runs at 125 MHz x (1 + ppm), its first rising edge at phase_fs; data changes skew_fs before each edge
    RgmiiPhy(std::string name, double ppm = 0.0, int64_t phase_fs = 0, int64_t skew_fs = 2 * kFsPerNs);

    void set_drift(double ppm);
    double drift() const { return ppm_; }
    uint8_t idle_nibble = 0xD;        // in-band status between frames: link up, 1000 Mb/s, full duplex

    // Receive pins, driven by the model
    bool rxc() const { return rxc_; }
    uint8_t rxd() const { return rxd_; }
    bool rx_ctl() const { return rx_ctl_; }
    int64_t next_event_fs() const;
    void advance(int64_t now_fs);

    // Transmit pins, sampled on both edges of txc
    void sample(int64_t now_fs, bool txc, uint8_t txd, bool tx_ctl);

    // While the reset pin is asserted the model sends idle, holds its queue and ignores the transmit pins
    void set_reset(bool asserted) { reset_ = asserted; }
    bool in_reset() const { return reset_; }
    bool check_in_reset = false;      // check the transmit pins in reset too

    // Stop rxc low before its next rising edge, and start it again with a rising edge 8 ns after now_fs
    void stop_clock() { stopping_ = true; }
    void start_clock(int64_t now_fs);
    bool clock_stopped() const { return stopped_; }

    // Queue a frame without FCS for the receive pins
    void send(const Bytes& frame, const SendOptions& options = SendOptions());
    bool sending() const { return !symbols_.empty() || cycle_open_; }
    size_t queued_cycles() const { return symbols_.size(); }

    std::function<void(const SeenFrame&)> on_frame;
    PhyCounters counters;
    std::string name;

private:
    struct Symbol {
        uint8_t byte;
        bool valid;
        bool error;
    };

    int64_t edge_time(uint64_t edge) const;
    void finish_frame(int64_t now_fs);
    void cycle(int64_t now_fs, uint8_t byte, bool enable, bool error);

    // receive generator
    double ppm_;
    long double origin_fs_;
    long double half_fs_;
    uint64_t edge_ = 0;               // next clock edge, even edges rise
    bool data_done_ = false;          // data of edge_ already applied
    int64_t skew_fs_;
    std::deque<Symbol> symbols_;
    Symbol current_{0, false, false};
    bool cycle_open_ = false;
    bool rxc_ = false;
    uint8_t rxd_ = 0;
    bool rx_ctl_ = false;
    bool stopping_ = false;
    bool stopped_ = false;

    bool reset_ = false;

    // transmit checker
    bool txc_known_ = false;
    bool txc_ = false;
    uint8_t low_nibble_ = 0;
    bool enable_ = false;
    bool in_frame_ = false;
    Bytes raw_;
    bool frame_error_ = false;
    int64_t frame_start_fs_ = 0;
    int idle_cycles_ = 0;
    bool seen_any_ = false;
    bool frame_in_reset_ = false;
};

// Clause 22 management side of the PHY. A frame is taken bit by bit on the rising edges of MDC after
// 32 preamble ones, and a frame that stops part way is continued by whatever bits come next.
class MdioPhy {
public:
    explicit MdioPhy(int address = 1);

    // Pins after every change, and the PHY's own reset
    void sample(int64_t now_fs, bool mdc, bool level, bool image_drives, bool phy_reset);
    bool drives() const { return drive_; }
    bool level() const { return level_; }

    // Registers and framing back to their state after a PHY reset
    void reset();

    struct Frame {
        int64_t start_fs = 0;
        int operation = 0;            // 2 read, 1 write, others taken by no PHY
        int phy = 0;
        int reg = 0;
        int turnaround = 0;
        uint16_t data = 0;
    };
    std::vector<Frame> frames;        // every whole frame, for any address
    std::array<uint16_t, 32> registers{};
    uint32_t read_only = 0xE;         // registers 1 to 3
    int address;
    uint64_t rising_edges = 0;
    uint64_t contention = 0;          // cycles in which the image and the PHY both drive MDIO
    std::function<void(const std::string&)> log;

private:
    bool mdc_ = false;
    bool drive_ = false;
    bool level_ = true;
    int ones_ = 0;
    int bits_ = 0;                    // bits of the frame so far, 0 while looking for a preamble
    uint32_t shift_ = 0;
    bool answer_ = false;             // a read of this PHY
    int64_t frame_start_fs_ = 0;
};

}  // namespace hosttb
