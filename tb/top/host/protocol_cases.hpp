// Replay of the host protocol cases
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "host_client.hpp"

namespace hosttb {

// What a case needs from the simulation besides the client
struct CaseTarget {
    std::function<void(int64_t)> wait;                    // let time pass
    std::function<bool(int, uint64_t*)> wait_offset;      // wait for offset s, give the slow step m
    std::function<bool()> wait_boundary;
    // Start a solve_clk domain reset; given the session and the sequence after the last request sent
    std::function<bool(uint16_t, uint16_t)> reset_register_domain;
    std::function<bool()> wait_reset_released;
    int64_t none_wait_fs = 100 * kUsFs;                   // how long a step waits when no answer is expected
    int64_t answer_wait_fs = 100 * kUsFs;
    std::map<std::string, std::string> outcomes;          // outcome to use instead, by frame name
};

struct CaseResult {
    std::string name;
    int steps = 0;
    int passed = 0;
    int failed = 0;
    std::vector<std::string> failures;
};

// Outcomes that a case cannot meet on the pins, by frame name
std::map<std::string, std::string> pin_outcomes(const std::string& case_name);

// Run one case file of host steps; capture steps are refused
CaseResult run_case(const std::string& path, HostClient& client, CaseTarget& target,
                    const std::function<void(const std::string&)>& log);

}  // namespace hosttb
