// Gate capture and records
#include <algorithm>
#include <limits>

#include "dovetail/model.hpp"

namespace dovetail {

namespace {
constexpr uint64_t kFullWave = (uint64_t(1) << kSamplesPerStep) - 1;
constexpr uint64_t kPinMask = (uint64_t(1) << kGatePins) - 1;
}  // namespace

uint64_t GateRecord::wave(int pin_index) const
{
    const PinRecord& record = pin[pin_index];
    uint64_t wave = record.level ? kFullWave : 0;
    for (int i = 0; i < record.edge_count && i < 2; ++i) {
        const int index = record.edge[i];
        if (index > 0 && index < kSamplesPerStep)
            wave ^= kFullWave & ~((uint64_t(1) << index) - 1);
    }
    return wave;
}

void GateRecord::compute_shoot_through()
{
    shoot_through = 0;
    for (int pair = 0; pair < kLegPairs; ++pair)
        if (wave(2 * pair) & wave(2 * pair + 1))
            shoot_through |= 1u << pair;
}

bool GateRecord::any_overflow() const
{
    for (const PinRecord& record : pin)
        if (record.overflow)
            return true;
    return false;
}

int pair_engine(int pair)
{
    if (pair < 24)
        return pair / 6;
    return pair == 24 ? 0 : (pair == 25 ? 1 : -1);
}

int pair_leg(int pair)
{
    if (pair < 24)
        return pair % 6;
    return pair < kLegPairs ? 6 : -1;
}

int leg_pair(int engine, int leg)
{
    if (leg < 6)
        return 6 * engine + leg;
    if (leg == 6 && engine < 2)
        return 24 + engine;
    return -1;
}

GateCapture::GateCapture(int deglitch)
{
    deglitch_ = std::clamp(deglitch, 1, 15);
    last_change_.fill(std::numeric_limits<int64_t>::min() / 4);
}

void GateCapture::set_deglitch(int deglitch)
{
    pending_deglitch_ = std::clamp(deglitch, 1, 15);
}

void GateCapture::sample(uint64_t raw)
{
    raw &= kPinMask;
    const int64_t k = int64_t(next_sample_);

    // Note raw changes
    uint64_t changed = raw ^ raw_;
    while (changed) {
        const int pin = __builtin_ctzll(changed);
        changed &= changed - 1;
        last_change_[pin] = k;
    }
    raw_ = raw;

    // Change D at the last sample of a record: that sample accepts no level, and every run
    // is counted again from sample 0 of the next record with the new D
    if (pending_deglitch_ && k % kSamplesPerStep == kSamplesPerStep - 1) {
        if (pending_deglitch_ != deglitch_) {
            deglitch_ = pending_deglitch_;
            last_change_.fill(k + 1);
        }
        pending_deglitch_ = 0;
    }

    // Accept levels held for D samples
    uint64_t differ = raw ^ level_;
    while (differ) {
        const int pin = __builtin_ctzll(differ);
        differ &= differ - 1;
        if (k - last_change_[pin] + 1 < deglitch_)
            continue;
        level_ ^= uint64_t(1) << pin;
        edges_[pin].push_back(k - deglitch_ + 1);
        waiting_ |= uint64_t(1) << pin;
    }
    ++next_sample_;

    // Close records that no later stamp can reach
    while (k >= int64_t(next_record_) * kSamplesPerStep + kSamplesPerStep - 1 + deglitch_ - 1)
        finalize();
}

void GateCapture::finalize()
{
    const int64_t base = int64_t(next_record_) * kSamplesPerStep;
    GateRecord record;

    for (int pin = 0; pin < kGatePins; ++pin) {
        PinRecord& out = record.pin[pin];
        out.level = (stamped_ >> pin) & 1;
        if (!((waiting_ >> pin) & 1))
            continue;

        std::vector<int64_t>& list = edges_[pin];
        size_t used = 0;
        int count = 0;
        while (used < list.size() && list[used] < base + kSamplesPerStep) {
            const int index = int(list[used] - base);
            if (count < 2)
                out.edge[count] = uint8_t(index);
            else
                out.overflow = true;
            ++count;
            if (index == 0)
                out.level ^= 1;
            stamped_ ^= uint64_t(1) << pin;
            ++used;
        }
        out.edge_count = uint8_t(std::min(count, 2));
        list.erase(list.begin(), list.begin() + long(used));
        if (list.empty())
            waiting_ &= ~(uint64_t(1) << pin);
    }

    record.compute_shoot_through();
    done_.push_back(record);
    ++next_record_;
}

GateRecord GateCapture::pop()
{
    GateRecord record = done_.at(done_head_++);
    if (done_head_ == done_.size()) {
        done_.clear();
        done_head_ = 0;
    }
    return record;
}

GateWaveform::GateWaveform(std::vector<GateEvent> events) : events_(std::move(events)) {}

uint64_t GateWaveform::at(uint64_t sample)
{
    // Sample k is at k*10/3 ns, compared in femtoseconds times three
    const int64_t limit = int64_t(sample) * 10000000;
    while (next_ < events_.size() && 3 * events_[next_].time_fs <= limit) {
        const GateEvent& event = events_[next_++];
        const uint64_t bit = uint64_t(1) << event.pin;
        levels_ = event.level ? (levels_ | bit) : (levels_ & ~bit);
    }
    return levels_;
}

}  // namespace dovetail
