// Unit test harness
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

#include "dovetail/model.hpp"

namespace check {

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct Case {
    const char* name;
    void (*body)();
};

std::vector<Case>& cases();
bool mutated();

struct Register {
    Register(const char* name, void (*body)()) { cases().push_back({name, body}); }
};

template <typename A, typename B>
void expect_equal(const A& actual, const B& expected, const char* text, const char* file, int line)
{
    // With MODEL_TEST_MUTATE set every expectation is off by one, so every
    // test must fail; this shows that each check can fail.
    const int64_t want = int64_t(expected) + (mutated() ? 1 : 0);
    if (int64_t(actual) != want)
        throw Failure(std::string(file) + ":" + std::to_string(line) + ": " + text + " is " +
                      std::to_string(int64_t(actual)) + ", expected " + std::to_string(want));
}

}  // namespace check

#define TEST(name)                                          \
    static void name();                                     \
    static check::Register register_##name(#name, name);    \
    static void name()

#define EXPECT_EQ(actual, expected) \
    check::expect_equal((actual), (expected), #actual, __FILE__, __LINE__)

// Plant building helpers shared by the tests
namespace bench {

using namespace dovetail;

inline void write(Model& model, uint32_t address, uint32_t data)
{
    if (!model.write(address, data))
        throw check::Failure("write refused unexpectedly");
}

inline uint32_t engine_base(int engine) { return reg::kEngineBank + reg::kEngineStride * uint32_t(engine); }

inline void coefficient(Model& model, int engine, int k, int row, int column, int32_t value)
{
    const uint32_t local = uint32_t(row << 10 | (column & 1) << 9 | k << 4 | column >> 1);
    write(model, engine_base(engine) + local, uint32_t(value) & 0x3FFFF);
}

inline void row_control(Model& model, int engine, int k, int row, bool terminal, int shift)
{
    const uint32_t local = uint32_t(row << 10 | k << 4 | 14);
    write(model, engine_base(engine) + local, (terminal ? 32u : 0u) | uint32_t(shift));
}

inline void topology(Model& model, int engine, int mask, int k)
{
    write(model, engine_base(engine) + 0x4000 + uint32_t(mask), 0x20u | uint32_t(k));
}

inline void descriptor(Model& model, int engine, int word, uint32_t value)
{
    write(model, engine_base(engine) + 0x4100 + uint32_t(word), value);
}

// Give every engine a valid all-zero topology for mask 0
inline void idle_engines(Model& model)
{
    for (int e = 0; e < kEngines; ++e)
        topology(model, e, 0, 0);
}

// Load into the shadow bank, swap it in and start
inline void activate(Model& model)
{
    write(model, reg::kCommand, reg::kCommandSwap | reg::kCommandRestart);
    write(model, reg::kControl, 1);
}

// Build a record from 60-sample masks per pin (bit j = sample j)
GateRecord record(const std::vector<std::pair<int, uint64_t>>& waves);
GateRecord quiet();

}  // namespace bench
