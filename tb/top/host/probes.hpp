// Expected scope samples from the model
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "dovetail/model.hpp"

namespace hosttb {

constexpr int kProbes = 32;
constexpr int kSetWords = 16;

struct ProbeSetup {
    std::array<uint8_t, kProbes> source{};
    std::array<uint8_t, kProbes> shift{};
};

// Register writes of a setup: 0x00300 + 2p source, 0x00301 + 2p shift
std::vector<std::pair<uint32_t, uint32_t>> probe_writes(const ProbeSetup& setup);

// Bits (31-s)..(16-s) of the value, saturated when the dropped bits are not a sign extension
uint16_t probe_word(int32_t value, int shift);

struct SampleSet {
    uint64_t sequence = 0;            // model steps since the bench started, never reset
    uint64_t n = 0;                   // sub-step index since the restart
    std::array<uint16_t, kProbes> probe{};
    std::array<uint32_t, kSetWords> words() const;
};

struct ProbeMatch {
    bool ok = false;
    int64_t first_sequence = -1;
    uint64_t first_n = 0;
    size_t sets = 0;
    size_t words_compared = 0;
    size_t alignments = 0;            // start sets that fit every word
    std::string problem;
};

class ProbeExpect {
public:
    ProbeSetup setup;

    // Call after every model step; the values come from the model's own source select
    void step(uint64_t sequence, const dovetail::StepResult& result, const dovetail::Model& model);
    void clear() { sets_.clear(); }
    const std::map<uint64_t, SampleSet>& sets() const { return sets_; }

    // Compare record words (16 per set) with consecutive sets. With first_sequence < 0 the start
    // is searched and must be unique.
    ProbeMatch compare(const std::vector<uint32_t>& words, int64_t first_sequence = -1) const;

    size_t keep = 1 << 20;            // sets kept, oldest dropped first

private:
    std::map<uint64_t, SampleSet> sets_;
};

}  // namespace hosttb
