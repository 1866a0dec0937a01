// RGMII PHY model

#include "rgmii_phy.hpp"

#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>

#ifndef HOSTTB_PLANT
#define HOSTTB_PLANT 0
#endif

namespace hosttb {

RgmiiPhy::RgmiiPhy(std::string phy_name, double ppm, int64_t phase_fs, int64_t skew_fs)
    : name(std::move(phy_name)), ppm_(ppm), origin_fs_(phase_fs), skew_fs_(skew_fs) {
    half_fs_ = 4.0L * kFsPerNs * (1.0L + ppm * 1e-6L);
    if (skew_fs_ <= 0 || skew_fs_ >= half_fs_)
        skew_fs_ = 2 * kFsPerNs;
    if (origin_fs_ < skew_fs_)
        origin_fs_ += 8 * kFsPerNs;
}

int64_t RgmiiPhy::edge_time(uint64_t edge) const {
    return std::llround(origin_fs_ + (long double)edge * half_fs_);
}

void RgmiiPhy::set_drift(double ppm) {
    // Keep the next edge where it is and change the period from there
    const int64_t next = edge_time(edge_);
    ppm_ = ppm;
    half_fs_ = 4.0L * kFsPerNs * (1.0L + ppm * 1e-6L);
    origin_fs_ = next - (long double)edge_ * half_fs_;
}

int64_t RgmiiPhy::next_event_fs() const {
    if (stopped_)
        return INT64_MAX;
    const int64_t edge = edge_time(edge_);
    return data_done_ ? edge : edge - skew_fs_;
}

void RgmiiPhy::advance(int64_t now_fs) {
    while (next_event_fs() <= now_fs) {
        const bool rising = (edge_ & 1) == 0;

        // A rising edge whose data is already out is dropped too, so no edge follows stop_clock
        if (rising && stopping_) {
            stopping_ = false;
            stopped_ = true;
            data_done_ = false;
            cycle_open_ = false;
            rxd_ = idle_nibble;
            rx_ctl_ = false;
            break;
        }
        if (!data_done_) {
            // Present the data of the coming edge
            if (rising) {
                if (!symbols_.empty() && !reset_) {
                    current_ = symbols_.front();
                    symbols_.pop_front();
                    cycle_open_ = true;
                } else {
                    current_ = {uint8_t(idle_nibble | idle_nibble << 4), false, false};
                    cycle_open_ = false;
                }
                rxd_ = current_.byte & 0xF;
                rx_ctl_ = current_.valid;
            } else {
                rxd_ = current_.byte >> 4;
                rx_ctl_ = current_.valid != current_.error;
                cycle_open_ = false;
            }
            data_done_ = true;
            continue;
        }
        rxc_ = rising;
        edge_++;
        data_done_ = false;
    }
}

void RgmiiPhy::start_clock(int64_t now_fs) {
    stopping_ = false;
    if (!stopped_)
        return;
    stopped_ = false;
    data_done_ = false;
    origin_fs_ = (long double)(now_fs + 8 * kFsPerNs) - (long double)edge_ * half_fs_;
}

void RgmiiPhy::send(const Bytes& frame, const SendOptions& options) {
    Bytes bytes(size_t(std::max(0, options.preamble)), 0x55);
    bytes.push_back(0xD5);
    const size_t body = bytes.size();
    bytes.insert(bytes.end(), frame.begin(), frame.end());

    // Append the FCS, flipped when asked for a bad one
#if HOSTTB_PLANT == 2
    // Planted fault: the FCS leaves out the last byte of the frame
    uint32_t fcs = crc32(frame.data(), frame.empty() ? 0 : frame.size() - 1);
#else
    uint32_t fcs = crc32(frame.data(), frame.size());
#endif
    if (options.bad_fcs)
        fcs ^= 0x00000100;
    for (int index = 0; index < 4; index++)
        bytes.push_back(uint8_t(fcs >> (8 * index)));

    for (size_t index = 0; index < bytes.size(); index++) {
        const bool error = options.rx_error_at >= 0 && index == body + size_t(options.rx_error_at);
        symbols_.push_back({bytes[index], true, error});
    }
    for (int index = 0; index < options.gap; index++)
        symbols_.push_back({uint8_t(idle_nibble | idle_nibble << 4), false, false});
    counters.sent++;
}

void RgmiiPhy::sample(int64_t now_fs, bool txc, uint8_t txd, bool tx_ctl) {
    if (reset_ && !check_in_reset) {
        txc_known_ = false;
        in_frame_ = false;
        seen_any_ = false;
        return;
    }
    if (!txc_known_) {
        txc_known_ = true;
        txc_ = txc;
        return;
    }
    if (txc == txc_)
        return;
    txc_ = txc;
    if (txc) {
        low_nibble_ = txd & 0xF;
        enable_ = tx_ctl;
        return;
    }
    cycle(now_fs, uint8_t(low_nibble_ | (txd & 0xF) << 4), enable_, tx_ctl != enable_);
}

void RgmiiPhy::cycle(int64_t now_fs, uint8_t byte, bool enable, bool error) {
    if (!in_frame_) {
        if (enable) {
            in_frame_ = true;
            raw_.assign(1, byte);
            frame_error_ = error;
            frame_start_fs_ = now_fs;
            frame_in_reset_ = reset_;
            return;
        }
        if (error)
            counters.false_carrier++;
        idle_cycles_++;
        return;
    }
    if (enable) {
        raw_.push_back(byte);
        frame_error_ |= error;
        return;
    }
    finish_frame(now_fs);
    idle_cycles_ = 1;
    if (error)
        counters.false_carrier++;
}

void RgmiiPhy::finish_frame(int64_t now_fs) {
    in_frame_ = false;
    SeenFrame frame;
    frame.start_fs = frame_start_fs_;
    frame.end_fs = now_fs;
    frame.tx_error = frame_error_;
    frame.phy_in_reset = frame_in_reset_;

    // Preamble and SFD
    size_t index = 0;
    while (index < raw_.size() && raw_[index] == 0x55)
        index++;
    frame.preamble = int(index);
    frame.sfd_ok = index < raw_.size() && raw_[index] == 0xD5;
    if (frame.preamble != 7 || !frame.sfd_ok) {
        frame.problems.push_back("preamble of " + std::to_string(frame.preamble) + " bytes" +
                                 (frame.sfd_ok ? "" : " without SFD"));
        counters.bad_preamble++;
    }
    Bytes body(raw_.begin() + std::min(raw_.size(), index + 1), raw_.end());

    // Length and FCS
    frame.length_ok = body.size() >= size_t(kMinFrame) && body.size() <= size_t(kMaxFrame);
    if (body.size() < size_t(kMinFrame)) {
        frame.problems.push_back("short frame of " + std::to_string(body.size()) + " bytes");
        counters.short_frames++;
    } else if (body.size() > size_t(kMaxFrame)) {
        frame.problems.push_back("long frame of " + std::to_string(body.size()) + " bytes");
        counters.long_frames++;
    }
    if (body.size() >= 4) {
        const size_t length = body.size() - 4;
        uint32_t fcs = 0;
        for (int byte = 0; byte < 4; byte++)
            fcs |= uint32_t(body[length + byte]) << (8 * byte);
        frame.fcs_ok = crc32(body.data(), length) == fcs;
        body.resize(length);
    }
    if (!frame.fcs_ok) {
        frame.problems.push_back("FCS wrong");
        counters.bad_fcs++;
    }
    if (frame.tx_error) {
        frame.problems.push_back("TX_ER during the frame");
        counters.tx_errors++;
    }

    // Inter-frame gap, 96 bit times at 1000 Mb/s
    if (seen_any_) {
        frame.gap = idle_cycles_;
        counters.min_gap = std::min(counters.min_gap, idle_cycles_);
        if (idle_cycles_ < 12) {
            frame.gap_ok = false;
            frame.problems.push_back("gap of " + std::to_string(idle_cycles_) + " cycles before the frame");
            counters.short_gaps++;
        }
    }
    seen_any_ = true;
    frame.data = std::move(body);
    counters.seen++;
    if (!frame.good())
        counters.seen_bad++;
    if (on_frame)
        on_frame(frame);
}

// ---------------------------------------------------------------- MDIO

MdioPhy::MdioPhy(int phy_address) : address(phy_address) {
    reset();
}

void MdioPhy::reset() {
    registers.fill(0);
    registers[0] = 0x1140;
    registers[1] = 0x796D;
    drive_ = false;
    level_ = true;
    ones_ = 0;
    bits_ = 0;
}

void MdioPhy::sample(int64_t now_fs, bool mdc, bool level, bool image_drives, bool phy_reset) {
    if (phy_reset) {
        reset();
        mdc_ = mdc;
        return;
    }
    if (drive_ && image_drives)
        contention++;
    const bool rising = mdc && !mdc_;
    mdc_ = mdc;
    if (!rising)
        return;
    rising_edges++;

    // Look for 32 ones and the first start bit
    if (bits_ == 0) {
        if (level) {
            ones_++;
        } else if (ones_ >= 32) {
            bits_ = 1;
            shift_ = 0;
            answer_ = false;
            frame_start_fs_ = now_fs;
        } else {
            ones_ = 0;
        }
        return;
    }
    shift_ = shift_ << 1 | uint32_t(level);
    bits_++;

    // A second start bit of 0 is no clause 22 frame
    if (bits_ == 2 && !level) {
        bits_ = 0;
        ones_ = 0;
        return;
    }
    if (bits_ == 14)
        answer_ = (shift_ >> 10 & 3) == 2 && int(shift_ >> 5 & 31) == address;

    // Turnaround and read data, each bit set up after the rising edge before it
    if (answer_ && bits_ >= 15 && bits_ < 32) {
        drive_ = true;
        level_ = bits_ == 15 ? false : (registers[shift_ >> (bits_ - 14) & 31] >> (31 - bits_)) & 1;
        return;
    }
    if (bits_ < 32)
        return;

    // Frame complete
    drive_ = false;
    level_ = true;
    Frame frame;
    frame.start_fs = frame_start_fs_;
    frame.operation = int(shift_ >> 28) & 3;
    frame.phy = int(shift_ >> 23) & 31;
    frame.reg = int(shift_ >> 18) & 31;
    frame.turnaround = int(shift_ >> 16) & 3;
    frame.data = uint16_t(shift_);
    frames.push_back(frame);
    if (frame.operation == 1 && frame.phy == address && !(read_only >> frame.reg & 1))
        registers[size_t(frame.reg)] = frame.data;
    if (log) {
        char text[120];
        std::snprintf(text, sizeof text, "MDIO %s PHY %d register %d, turnaround %d%d, data %04x",
                      frame.operation == 2 ? "read" : frame.operation == 1 ? "write" : "frame with operation 00 or 11",
                      frame.phy, frame.reg, frame.turnaround >> 1, frame.turnaround & 1, frame.data);
        log(text);
    }
    bits_ = 0;
    ones_ = 0;
}

}  // namespace hosttb
