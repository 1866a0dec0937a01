// SDR SDRAM behavioural model

#include "sdram_model.hpp"

#include <cmath>
#include <cstdio>
#include <limits>

namespace sdram {

namespace {

constexpr size_t ERROR_KEEP = 64;

// Pattern driven outside the valid window, so a capture at the wrong time reads it
constexpr uint64_t INVALID_WORD = 0xA5'5A5A'A55AULL;

uint64_t ps(double ns) { return uint64_t(std::llround(ns * 1000.0)); }

}  // namespace

Model::Model(const Timing &timing) : timing_(timing), rows_(BANKS * ROWS) {}

void Model::error(uint64_t time_ps, const std::string &text)
{
    ++error_count_;
    if (errors_.size() < ERROR_KEEP) {
        char stamp[32];
        std::snprintf(stamp, sizeof stamp, "%.1f ns: ", time_ps / 1000.0);
        errors_.push_back(stamp + text);
    }
}

void Model::check_since(uint64_t time_ps, int64_t since_ps, double minimum_ns, const char *name)
{
    if (since_ps < 0) return;
    double elapsed = (int64_t(time_ps) - since_ps) / 1000.0;
    if (elapsed + 1e-6 < minimum_ns) {
        char text[96];
        std::snprintf(text, sizeof text, "%s violated: %.1f ns against %.1f ns", name, elapsed, minimum_ns);
        error(time_ps, text);
    }
}

uint64_t *Model::row_words(unsigned bank, unsigned row, bool create)
{
    auto &slot = rows_[bank * ROWS + row];
    if (!slot && create) {
        slot.reset(new uint64_t[COLUMNS]);
        for (unsigned c = 0; c < COLUMNS; ++c) slot[c] = 0;
    }
    return slot.get();
}

uint64_t Model::peek(unsigned bank, unsigned row, unsigned column) const
{
    const auto &slot = rows_[bank * ROWS + row];
    return slot ? (slot[column] & WORD_MASK) : 0;
}

bool Model::written(unsigned bank, unsigned row, unsigned column) const
{
    const auto &slot = rows_[bank * ROWS + row];
    return slot && (slot[column] >> 63);
}

void Model::poke(unsigned bank, unsigned row, unsigned column, uint64_t word)
{
    row_words(bank, row, true)[column] = (word & WORD_MASK) | (uint64_t(1) << 63);
}

void Model::flip_bits(unsigned bank, unsigned row, unsigned column, uint64_t mask)
{
    uint64_t *words = row_words(bank, row, true);
    words[column] ^= (mask & WORD_MASK);
}

bool Model::driving(uint64_t time_ps) const
{
    for (const auto &burst : bursts_)
        if (time_ps >= burst.drive_start && time_ps < burst.drive_end) return true;
    return false;
}

bool Model::dq_output(uint64_t time_ps, uint64_t &value) const
{
    bool driven = false;
    value = INVALID_WORD;
    for (const auto &burst : bursts_) {
        if (time_ps >= burst.valid_start && time_ps < burst.valid_end) {
            value = burst.word;
            return true;
        }
        if (time_ps >= burst.drive_start && time_ps < burst.drive_end) driven = true;
    }
    return driven;
}

uint64_t Model::next_change(uint64_t time_ps) const
{
    uint64_t next = std::numeric_limits<uint64_t>::max();
    for (const auto &burst : bursts_)
        for (uint64_t edge : {burst.drive_start, burst.valid_start, burst.valid_end, burst.drive_end})
            if (edge > time_ps && edge < next) next = edge;
    return next;
}

void Model::check_refresh(uint64_t time_ps)
{
    if (refresh_start_ps_ < 0) return;
    double elapsed = (int64_t(time_ps) - refresh_start_ps_) / 1000.0;
    int64_t due = int64_t(std::floor(elapsed / timing_.refresh_interval_ns)) - timing_.refresh_backlog;
    if (due > int64_t(refreshes_since_start_)) {
        char text[128];
        std::snprintf(text, sizeof text, "refresh interval violated: %llu refreshes in %.1f us, %lld due",
                      (unsigned long long)refreshes_since_start_, elapsed / 1000.0, (long long)due);
        error(time_ps, text);
        // Count the shortfall once
        refreshes_since_start_ = uint64_t(due);
    }
}

void Model::clock_edge(uint64_t time_ps, const Pins &pins)
{
    if (last_edge_ps_ >= 0) {
        uint64_t period = time_ps - uint64_t(last_edge_ps_);
        if (tck_ps_ == 0 || period < tck_ps_) tck_ps_ = period;
    }
    last_edge_ps_ = int64_t(time_ps);

    // Drop bursts that are over
    size_t kept = 0;
    for (const auto &burst : bursts_)
        if (burst.drive_end > time_ps) bursts_[kept++] = burst;
    bursts_.resize(kept);

    if (!pins.cke) {
        if (cke_high_ps_ >= 0) error(time_ps, "CKE low after initialization, power-down is not modelled");
        return;
    }
    if (cke_high_ps_ < 0) cke_high_ps_ = int64_t(time_ps);

    check_refresh(time_ps);
    for (unsigned b = 0; b < BANKS; ++b) {
        Bank &bank = banks_[b];
        if (bank.open && !bank.reported && (int64_t(time_ps) - bank.activate_ps) / 1000.0 > timing_.tras_max_ns) {
            char text[64];
            std::snprintf(text, sizeof text, "tRAS maximum violated: bank %u open too long", b);
            error(time_ps, text);
            bank.reported = true;
        }
    }

    decode(time_ps, pins);
}

void Model::decode(uint64_t time_ps, const Pins &pins)
{
    if (pins.cs_n) return;
    unsigned code = (pins.ras_n << 2) | (pins.cas_n << 1) | pins.we_n;
    if (code == 7) return;

    char text[128];
    unsigned bank = pins.ba & 3;
    Bank &target = banks_[bank];

    check_since(time_ps, cke_high_ps_, timing_.init_wait_ns, "power-up wait of 100 us");
    check_since(time_ps, last_refresh_ps_, timing_.trfc_ns, "tRFC");
    if (last_mode_ps_ >= 0 && tck_ps_ > 0 &&
        (int64_t(time_ps) - last_mode_ps_) < int64_t(timing_.tmrd_clocks * tck_ps_) - int64_t(tck_ps_ / 4))
        error(time_ps, "tMRD violated");

    switch (code) {
    case 3: {  // ACTIVE
        ++counts_.activates;
        if (!mode_set_) error(time_ps, "ACTIVE before the mode register is set");
        if (target.open) error(time_ps, "ACTIVE to an open bank");
        check_since(time_ps, target.precharge_ps, timing_.trp_ns, "tRP");
        check_since(time_ps, target.activate_ps, timing_.trc_ns, "tRC");
        check_since(time_ps, last_activate_ps_, timing_.trrd_ns, "tRRD");
        target.open = true;
        target.reported = false;
        target.row = pins.a & (ROWS - 1);
        target.activate_ps = int64_t(time_ps);
        last_activate_ps_ = int64_t(time_ps);
        break;
    }
    case 5:    // READ
    case 4: {  // WRITE
        bool write = code == 4;
        unsigned column = pins.a & (COLUMNS - 1);
        if (!target.open) {
            std::snprintf(text, sizeof text, "%s to closed bank %u", write ? "WRITE" : "READ", bank);
            error(time_ps, text);
            break;
        }
        if (pins.a & 0x400) error(time_ps, "auto precharge is not expected");
        if (pins.dqm) error(time_ps, "DQM high during a column command");
        check_since(time_ps, target.activate_ps, timing_.trcd_ns, "tRCD");
        if (write) {
            ++counts_.writes;
            if (!pins.fpga_drives) error(time_ps, "WRITE without data driven by the FPGA");
            // The FPGA starts to drive half a clock before this edge, through the same output delay
            uint64_t fpga_start = time_ps - tck_ps_ / 2 + ps(timing_.clock_delay_ns);
            for (const auto &burst : bursts_)
                if (fpga_start < burst.drive_end)
                    error(time_ps, "bus contention: WRITE while read data is on the bus (tHZ)");
            poke(bank, target.row, column, pins.dq);
            target.write_ps = int64_t(time_ps);
        } else {
            ++counts_.reads;
            if (!written(bank, target.row, column)) ++counts_.unwritten_reads;
            uint64_t word = peek(bank, target.row, column);
            uint64_t device_edge = time_ps + ps(timing_.clock_delay_ns);
            uint64_t last_edge = device_edge + uint64_t(cas_latency_ - 1) * tck_ps_;
            Burst burst;
            burst.drive_start = last_edge + ps(timing_.tlz_ns + timing_.data_delay_ns);
            burst.valid_start = last_edge + ps(timing_.tac_ns + timing_.data_delay_ns);
            burst.valid_end = last_edge + tck_ps_ + ps(timing_.toh_ns + timing_.data_delay_ns);
            burst.drive_end = last_edge + tck_ps_ + ps(timing_.thz_ns + timing_.data_delay_ns);
            burst.word = word;
            bursts_.push_back(burst);
        }
        break;
    }
    case 2: {  // PRECHARGE
        ++counts_.precharges;
        bool all = pins.a & 0x400;
        for (unsigned b = 0; b < BANKS; ++b) {
            if (!all && b != bank) continue;
            Bank &closing = banks_[b];
            if (closing.open) {
                check_since(time_ps, closing.activate_ps, timing_.tras_min_ns, "tRAS");
                check_since(time_ps, closing.write_ps, timing_.twr_ns, "tWR");
                double open_ns = (int64_t(time_ps) - closing.activate_ps) / 1000.0;
                if (open_ns > timing_.tras_max_ns && !closing.reported) {
                    std::snprintf(text, sizeof text, "tRAS maximum violated: bank %u open %.1f us", b,
                                  open_ns / 1000.0);
                    error(time_ps, text);
                }
            }
            closing.open = false;
            closing.reported = false;
            closing.precharge_ps = int64_t(time_ps);
        }
        if (all && !mode_set_) precharged_all_ = true;
        break;
    }
    case 1: {  // AUTO REFRESH
        ++counts_.refreshes;
        for (unsigned b = 0; b < BANKS; ++b) {
            if (banks_[b].open) {
                std::snprintf(text, sizeof text, "AUTO REFRESH with bank %u open", b);
                error(time_ps, text);
            }
            check_since(time_ps, banks_[b].precharge_ps, timing_.trp_ns, "tRP before AUTO REFRESH");
        }
        if (!mode_set_) {
            if (!precharged_all_) error(time_ps, "AUTO REFRESH before PRECHARGE ALL in initialization");
            ++init_refreshes_;
        } else {
            ++refreshes_since_start_;
        }
        last_refresh_ps_ = int64_t(time_ps);
        break;
    }
    case 0: {  // LOAD MODE REGISTER
        ++counts_.mode_sets;
        for (unsigned b = 0; b < BANKS; ++b)
            if (banks_[b].open) error(time_ps, "LOAD MODE REGISTER with a bank open");
        if (init_refreshes_ < timing_.init_refreshes) {
            std::snprintf(text, sizeof text, "LOAD MODE REGISTER after %d AUTO REFRESH, %d needed",
                          init_refreshes_, timing_.init_refreshes);
            error(time_ps, text);
        }
        unsigned burst_length = pins.a & 7;
        unsigned latency = (pins.a >> 4) & 7;
        if (burst_length != 0) error(time_ps, "burst length other than 1 is not modelled");
        if (pins.a & 8) error(time_ps, "interleaved burst type is not modelled");
        if (latency != 2 && latency != 3) {
            std::snprintf(text, sizeof text, "CAS latency %u is not supported", latency);
            error(time_ps, text);
        }
        double tck_ns = tck_ps_ / 1000.0;
        double minimum = latency == 2 ? timing_.tck_min_cl2_ns : timing_.tck_min_cl3_ns;
        if (tck_ns + 1e-6 < minimum) {
            std::snprintf(text, sizeof text, "CAS latency %u needs tCK of %.1f ns, clock is %.1f ns", latency,
                          minimum, tck_ns);
            error(time_ps, text);
        }
        cas_latency_ = int(latency);
        if (!mode_set_) refresh_start_ps_ = int64_t(time_ps);
        mode_set_ = true;
        last_mode_ps_ = int64_t(time_ps);
        break;
    }
    default:
        std::snprintf(text, sizeof text, "unexpected command %u", code);
        error(time_ps, text);
        break;
    }
}

}  // namespace sdram
