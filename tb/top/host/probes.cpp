// Expected scope samples from the model

#include "probes.hpp"

#include <algorithm>
#include <cstdio>

namespace hosttb {

std::vector<std::pair<uint32_t, uint32_t>> probe_writes(const ProbeSetup& setup) {
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    for (int probe = 0; probe < kProbes; probe++) {
        writes.push_back({0x00300u + 2 * probe, setup.source[probe]});
        writes.push_back({0x00301u + 2 * probe, setup.shift[probe] & 0x1Fu});
    }
    return writes;
}

uint16_t probe_word(int32_t value, int shift) {
    shift = std::clamp(shift, 0, 16);
    const int64_t kept = int64_t(value) >> (16 - shift);
    return uint16_t(int16_t(dovetail::sat(kept, 16)));
}

std::array<uint32_t, kSetWords> SampleSet::words() const {
    std::array<uint32_t, kSetWords> packed{};
    for (int word = 0; word < kSetWords; word++)
        packed[word] = uint32_t(probe[2 * word]) | uint32_t(probe[2 * word + 1]) << 16;
    return packed;
}

void ProbeExpect::step(uint64_t sequence, const dovetail::StepResult& result, const dovetail::Model& model) {
    if (!result.stepped || (result.n & 1))
        return;
    SampleSet set;
    set.sequence = sequence;
    set.n = result.n;
    for (int probe = 0; probe < kProbes; probe++)
        set.probe[probe] = probe_word(model.source_value(setup.source[probe]), setup.shift[probe]);
    sets_[sequence] = set;
    while (sets_.size() > keep)
        sets_.erase(sets_.begin());
}

ProbeMatch ProbeExpect::compare(const std::vector<uint32_t>& words, int64_t first_sequence) const {
    ProbeMatch match;
    if (words.empty() || words.size() % kSetWords != 0) {
        match.problem = std::to_string(words.size()) + " record words are not whole sample sets";
        return match;
    }
    const size_t count = words.size() / kSetWords;
    match.sets = count;

    // Every set from a start must equal the words, in order of sequence
    auto fits = [&](std::map<uint64_t, SampleSet>::const_iterator start, std::string* why) {
        auto it = start;
        for (size_t set = 0; set < count; set++, ++it) {
            if (it == sets_.end()) {
                if (why)
                    *why = "the model has no sample set for record set " + std::to_string(set);
                return false;
            }
            const auto expected = it->second.words();
            for (int word = 0; word < kSetWords; word++)
                if (expected[word] != words[set * kSetWords + word]) {
                    if (why) {
                        char text[200];
                        std::snprintf(text, sizeof text,
                                      "set %zu (n = %llu) word %d: record %08x, model %08x (probes %d and %d)", set,
                                      (unsigned long long)it->second.n, word, words[set * kSetWords + word],
                                      expected[word], 2 * word, 2 * word + 1);
                        *why = text;
                    }
                    return false;
                }
        }
        return true;
    };

    if (first_sequence >= 0) {
        auto start = sets_.find(uint64_t(first_sequence));
        if (start == sets_.end()) {
            match.problem = "no sample set at model step " + std::to_string(first_sequence);
            return match;
        }
        match.ok = fits(start, &match.problem);
        match.alignments = match.ok ? 1 : 0;
        match.first_sequence = first_sequence;
        match.first_n = start->second.n;
        match.words_compared = match.ok ? words.size() : 0;
        return match;
    }

    // Search the start among the sets equal to the first record set
    std::array<uint32_t, kSetWords> first{};
    std::copy(words.begin(), words.begin() + kSetWords, first.begin());
    std::string closest;
    for (auto start = sets_.begin(); start != sets_.end(); ++start) {
        if (start->second.words() != first)
            continue;
        std::string why;
        if (!fits(start, &why)) {
            if (closest.empty())
                closest = why;
            continue;
        }
        if (match.alignments++ == 0) {
            match.first_sequence = int64_t(start->first);
            match.first_n = start->second.n;
        }
    }
    if (match.alignments == 1) {
        match.ok = true;
        match.words_compared = words.size();
    } else if (match.alignments == 0) {
        match.problem = closest.empty() ? "the first record set matches no model sample set" : closest;
    } else {
        match.problem = "the record fits " + std::to_string(match.alignments) + " starts, so it cannot be placed";
    }
    return match;
}

}  // namespace hosttb
