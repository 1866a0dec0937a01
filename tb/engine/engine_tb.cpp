// Fast engine unit testbench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>

#include "Vfast_engine.h"
#include "Vfast_engine___024root.h"
#include "verilated.h"

#include "dovetail/model.hpp"

using namespace dovetail;

namespace {

constexpr int kStepCycles = 18;
constexpr int kTickToState = 27;
constexpr int kStateToTerminal = 7;
constexpr uint32_t kBankWindow = reg::kEngineBank;

struct Options {
    uint64_t seed = 1;
    int steps = 3000;
    int legs = 7;
    int links = 1;
    std::string scenario = "random";
    int corrupt = -1;
    int corrupt_export = -1;
    int corrupt_operand = -1;
    int corrupt_terminal = -1;
    int corrupt_held = -1;
    bool zero_terminal = false;
    bool skew_terminal = false;
};

struct Expectation {
    uint64_t cycle;
    std::array<int32_t, kStates> x;
    std::array<int32_t, kLegs> t;
    std::array<int32_t, 8> columns;
    uint64_t step;
    bool held = false;
    bool terminal_known = true;
};

struct PendingWrite {
    uint32_t address;
    uint32_t data;
};

template <size_t N>
void set_field(VlWide<N>& word, int lsb, int width, uint32_t value)
{
    for (int b = 0; b < width; ++b) {
        const int bit = lsb + b;
        const uint32_t mask = 1u << (bit & 31);
        if ((value >> b) & 1)
            word[bit >> 5] |= mask;
        else
            word[bit >> 5] &= ~mask;
    }
}

template <size_t N>
uint32_t get_word(const VlWide<N>& word, int index)
{
    return word[index];
}

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), rng_(options.seed)
    {
        model_.set_halt_on_fault(false);
    }

    int run();

private:
    // Clock and checks
    void clock();
    void check_outputs();
    void check_export(const Expectation* step);
    void fail(const char* what);

    // Host side
    void queue_plant(int variant, bool valid_map);
    void queue_other_engines();
    void drain_writes();
    void issue_write(const PendingWrite& w);
    void restart_both();
    void restart_rtl();
    void request_swap();

    // Stimulus
    bool refused_plant() const
    {
        return options_.scenario == "badlinks" || options_.scenario == "badrows"
               || options_.scenario == "badlinkrow" || options_.scenario == "badleglink";
    }
    GateRecord random_record();
    void tick();

    Options options_;
    std::mt19937_64 rng_;
    Vfast_engine top_;
    Model model_;

    uint64_t cycle_ = 0;
    uint64_t ticks_ = 0;
    int bank_ = 0;
    bool run_ = true;
    bool stopped_on_fault_ = false;
    bool expect_fault_ = false;
    uint64_t fault_deadline_ = 0;
    std::deque<Expectation> expected_;
    std::deque<Expectation> terminal_checks_;
    Expectation held_{};
    uint64_t held_since_fault_ = 0;
    int64_t held_expected_ = 0;
    std::deque<PendingWrite> writes_;
    uint64_t last_state_cycle_ = 0;

    uint64_t steps_checked_ = 0;
    uint64_t terminal_checked_ = 0;
    uint64_t faults_seen_ = 0;
    uint64_t swap_faults_ = 0;
    uint64_t streams_checked_ = 0;
    uint64_t operands_checked_ = 0;
    uint64_t initial_streams_ = 0;
    uint64_t duty_checked_ = 0;
    uint64_t held_checked_ = 0;
    std::array<int32_t, kStates> stream_x_{};
    int stream_beat_ = -1;
    bool initial_pending_ = false;
    std::array<int32_t, kStates> initial_x_{};
    uint64_t initial_deadline_ = 0;
    uint64_t swaps_ = 0;
    uint64_t restarts_ = 0;
    uint64_t back_to_back_ = 0;
    int passed_ = 0;
    int failed_ = 0;
};

void Bench::fail(const char* what)
{
    ++failed_;
    if (failed_ <= 20)
        std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, what);
}

void Bench::clock()
{
    top_.clk = 1;
    top_.eval();
    ++cycle_;
    check_outputs();
    top_.clk = 0;
    top_.eval();

    // Return the one-cycle strobes to idle
    top_.substep_tick = 0;
    top_.swap_at_tick = 0;
    top_.restart = 0;
    top_.coef_write = 0;
    top_.map_write = 0;
    top_.desc_write = 0;
}

// Every step streams X(n) in beats 0 to 3 from its state_valid cycle, and a restart streams X0 once
void Bench::check_export(const Expectation* step)
{
    const bool valid = top_.export_valid;
    const int beat = top_.export_beat;
    if (step && !(valid && beat == 0))
        fail("step without an export stream starting with it");
    if (stream_beat_ >= 0 && !(valid && beat == stream_beat_ + 1))
        fail("export stream broken before beat 3");
    if (valid && beat == 0) {
        if (stream_beat_ >= 0)
            fail("export stream restarted before its last beat");
        if (step) {
            stream_x_ = step->x;
            if (int64_t(step->step) == options_.corrupt_export)
                stream_x_[13] ^= 1 << 3;
        } else if (initial_pending_) {
            stream_x_ = initial_x_;
            initial_pending_ = false;
            ++initial_streams_;
        } else {
            fail("export stream without a step or a restart");
        }
        stream_beat_ = -1;
    }
    if (valid) {
        if (beat != stream_beat_ + 1)
            fail("export beats out of order");
        for (int j = 0; j < 4; ++j) {
            const int32_t got = int32_t(get_word(top_.export_word, j));
            const int32_t want = stream_x_[4 * (beat & 3) + j];
            if (got != want) {
                char text[160];
                std::snprintf(text, sizeof text, "export beat %d word %d = %d, model X%d = %d", beat, j, got,
                              4 * (beat & 3) + j, want);
                fail(text);
            }
        }
        if (bool(top_.export_last) != (beat == 3))
            fail("export_last not with beat 3");
        stream_beat_ = beat == 3 ? -1 : beat;
        if (beat == 3)
            ++streams_checked_;
    } else if (top_.export_last) {
        fail("export_last without export_valid");
    }
    if (initial_pending_ && cycle_ > initial_deadline_) {
        fail("no export of the initial state after a restart");
        initial_pending_ = false;
    }

    // Duty counts come with every step and never exceed the 60 samples
    if (top_.duty_valid) {
        if (!step)
            fail("duty_valid without a step");
        for (int l = 0; l < kLegs; ++l) {
            const uint32_t count = (top_.duty >> (6 * l)) & 0x3F;
            if (count > 60 || (l >= options_.legs && count != 0))
                fail("duty count out of range");
            if (step && step->held && count != 0)
                fail("duty count of a held step is not zero");
        }
        ++duty_checked_;
    } else if (step) {
        fail("step without duty_valid");
    }
}

void Bench::check_outputs()
{
    if (top_.tick_error)
        fail("tick_error asserted");
    if (!top_.state_valid)
        check_export(nullptr);

    if (top_.state_valid) {
        if (expected_.empty()) {
            fail("state_valid without an expected step");
        } else {
            const Expectation e = expected_.front();
            expected_.pop_front();
            check_export(&e);
            if (cycle_ != e.cycle) {
                char text[160];
                std::snprintf(text, sizeof text, "step %llu: state_valid at cycle %llu, expected %llu",
                              (unsigned long long)e.step, (unsigned long long)cycle_,
                              (unsigned long long)e.cycle);
                fail(text);
            }
            // The leg and link operands of the step are still in place when its states arrive
            for (int c = 0; c < 8 && !e.held; ++c) {
                const uint32_t field = (get_word(top_.rootp->fast_engine__DOT__column_operand, (18 * c) >> 5) >>
                                        ((18 * c) & 31)) |
                                       (((18 * c) & 31) > 14 ? get_word(top_.rootp->fast_engine__DOT__column_operand,
                                                                         ((18 * c) >> 5) + 1)
                                                                     << (32 - ((18 * c) & 31))
                                                               : 0u);
                const int32_t got = int32_t((field & 0x3FFFF) << 14) >> 14;
                if (got != e.columns[c]) {
                    char text[160];
                    std::snprintf(text, sizeof text, "step %llu: column %d operand = %d, model %d",
                                  (unsigned long long)e.step, 16 + c, got, e.columns[c]);
                    fail(text);
                }
            }
            if (e.held) {
                ++held_checked_;
                ++held_since_fault_;
            } else {
                ++operands_checked_;
                if (last_state_cycle_ != 0 && cycle_ - last_state_cycle_ == kStepCycles)
                    ++back_to_back_;
                last_state_cycle_ = cycle_;
                ++steps_checked_;
            }
            Expectation t = e;
            t.cycle = cycle_ + kStateToTerminal;
            if (e.terminal_known)
                terminal_checks_.push_back(t);
        }
    }

    while (!terminal_checks_.empty() && terminal_checks_.front().cycle == cycle_) {
        const Expectation& e = terminal_checks_.front();
        // Unused legs too, which a restart sets to zero whatever their T0
        for (int l = 0; l < kLegs; ++l) {
            const int32_t got = int32_t(get_word(top_.terminal, l));
            if (got != e.t[l]) {
                char text[160];
                std::snprintf(text, sizeof text, "step %llu: T%d = %d, model %d",
                              (unsigned long long)e.step, l, got, e.t[l]);
                fail(text);
            }
        }
        ++terminal_checked_;
        terminal_checks_.pop_front();
    }

    if (!expected_.empty() && cycle_ > expected_.front().cycle) {
        char text[160];
        std::snprintf(text, sizeof text, "step %llu: no state_valid at cycle %llu",
                      (unsigned long long)expected_.front().step,
                      (unsigned long long)expected_.front().cycle);
        fail(text);
        expected_.pop_front();
    }

    if (expect_fault_ && top_.plant_fault) {
        expect_fault_ = false;
        ++faults_seen_;
    }
    if (expect_fault_ && cycle_ > fault_deadline_) {
        fail("plant fault not raised");
        expect_fault_ = false;
    }
}

// Plant images

void Bench::queue_plant(int variant, bool valid_map)
{
    std::mt19937_64 plant(options_.seed * 7919 + uint64_t(variant));
    auto pick = [&](int low, int high) {
        return low + int(plant() % uint64_t(high - low + 1));
    };

    // Coefficients of every topology, row and lane
    for (int k = 0; k < kTopologies; ++k) {
        for (int row = 0; row < kStates; ++row) {
            for (int lane = 0; lane < 2; ++lane) {
                for (int word = 0; word < 16; ++word) {
                    uint32_t data = 0;
                    if (word < 14) {
                        const int magnitude = pick(0, 17);
                        int32_t value = int32_t(plant() % (uint64_t(1) << magnitude));
                        if (plant() & 1)
                            value = -value;
                        if (pick(0, 40) == 0)
                            value = (plant() & 1) ? 131071 : -131072;
                        data = uint32_t(value) & 0x3FFFF;
                    } else if (word == 14 && lane == 0) {
                        const int shift = pick(0, 9) == 0 ? pick(0, 31) : pick(18, 31);
                        const int term = pick(0, 4) == 0 ? 1 : 0;
                        data = uint32_t(shift | (term << 5));
                    }
                    const uint32_t local = uint32_t(row << 10 | lane << 9 | k << 4 | word);
                    writes_.push_back({kBankWindow + local, data});
                }
            }
        }
    }

    // Topology map, a few entries left without the valid bit
    for (int mask = 0; mask < kMasks; ++mask) {
        bool valid = valid_map || pick(0, 15) != 0;
        const uint32_t entry = (valid ? 0x20u : 0u) | uint32_t(pick(0, 31));
        writes_.push_back({kBankWindow + 0x4000 + uint32_t(mask), entry});
    }

    // Descriptor on the fixed rows, leg l in row l and link q in row 15 - q
    std::array<int, 9> rows{0, 1, 2, 3, 4, 5, 6, 15, 14};
    const bool late = variant >= 3;
    if (options_.scenario == "badrows" || (options_.scenario == "badswap" && late)) {
        // Move the current of the last used leg into a free row, which the engine must refuse
        rows[options_.legs - 1] = 9;
    } else if (options_.scenario == "badlinkrow") {
        // Move the voltage of the last used link into a free row
        rows[7 + options_.links - 1] = 13;
    } else if (options_.scenario == "unusedrows") {
        // Fill the fields of unused legs and links, which the engine must not check
        for (int l = options_.legs; l < kLegs; ++l)
            rows[l] = pick(0, 15);
        for (int q = options_.links; q < 2; ++q)
            rows[7 + q] = pick(0, 13);
    }
    std::array<uint32_t, 64> desc{};
    desc[0] = uint32_t(options_.legs) | uint32_t(options_.links) << 4;
    for (int l = 0; l < kLegs; ++l) {
        int link = options_.links == 2 ? (l % 2) : 0;

        // Put the last used leg on a link the descriptor does not have
        if (options_.scenario == "badleglink" && l == options_.legs - 1)
            link = options_.links;
        desc[1 + l] = uint32_t(rows[l]) | uint32_t(link) << 4;
    }
    desc[8] = uint32_t(rows[7]);
    desc[9] = uint32_t(rows[8]);
    for (int i = 0; i < kStates; ++i) {
        const int magnitude = pick(0, 30);
        int32_t value = int32_t(plant() % (uint64_t(1) << magnitude));
        desc[16 + i] = uint32_t((plant() & 1) ? -value : value);
    }

    // Initial terminal voltages, unused legs included, which the engine must load as zero
    for (int l = 0; l < kLegs && !options_.zero_terminal; ++l) {
        const int magnitude = pick(0, 30);
        int32_t value = int32_t(plant() % (uint64_t(1) << magnitude));
        desc[32 + l] = uint32_t((plant() & 1) ? -value : value);
    }
    for (int w = 0; w < 64; ++w)
        writes_.push_back({kBankWindow + 0x4100 + uint32_t(w), desc[w]});
}

// Give engines 1 to 3 of the model a valid map entry so they never fault
void Bench::queue_other_engines()
{
    for (int e = 1; e < kEngines; ++e)
        writes_.push_back({kBankWindow + reg::kEngineStride * uint32_t(e) + 0x4000, 0x20});
}

void Bench::drain_writes()
{
    while (!writes_.empty()) {
        if (!top_.write_ready) {
            clock();
            continue;
        }
        const PendingWrite w = writes_.front();
        writes_.pop_front();
        issue_write(w);
        clock();
    }
}

// Send one shadow write to the model and, for engine 0, to the RTL
void Bench::issue_write(const PendingWrite& w)
{
    if (!model_.write(w.address, w.data))
        fail("model held a write outside a swap");
    const uint32_t offset = w.address - kBankWindow;
    if (offset >= reg::kEngineStride)
        return;
    if (offset < 0x4000) {
        top_.coef_write = 1;
        top_.coef_offset = offset;
        top_.coef_data = w.data & 0x3FFFF;
    } else if (offset < 0x4100) {
        top_.map_write = 1;
        top_.map_index = offset - 0x4000;
        top_.map_data = w.data & 0x3F;
    } else {
        top_.desc_write = 1;
        top_.desc_index = offset - 0x4100;
        top_.desc_data = w.data;

        // Give the engine alone a wrong T0 of leg 0
        if (options_.skew_terminal && offset == 0x4100 + 32)
            top_.desc_data = ~w.data;
    }
}

void Bench::restart_both()
{
    model_.write(reg::kCommand, reg::kCommandRestart | reg::kCommandFaultClear);
    restart_rtl();
}

// Restart the RTL from the bank the model made active
void Bench::restart_rtl()
{
    if (model_.active_bank() != bank_) {
        bank_ = model_.active_bank();
        ++swaps_;
    }
    top_.bank = bank_;
    top_.restart = 1;

    // A restart ends any stream at once
    stream_beat_ = -1;
    initial_pending_ = false;
    clock();
    for (int i = 0; i < kStates; ++i)
        initial_x_[i] = int32_t(model_.read(reg::kEngineState + uint32_t(i)));
    initial_pending_ = true;
    initial_deadline_ = cycle_ + 2 * kStepCycles;
    expected_.clear();
    terminal_checks_.clear();
    expect_fault_ = false;
    stopped_on_fault_ = false;
    held_since_fault_ = 0;
    last_state_cycle_ = 0;
    ++restarts_;
}

void Bench::request_swap()
{
    if (model_.swap_pending())
        return;
    // A request before the first step after a restart joins that restart in the model
    model_.write(reg::kCommand, reg::kCommandSwap);
    if (model_.active_bank() != bank_)
        restart_rtl();
}

GateRecord Bench::random_record()
{
    GateRecord record{};
    for (int pin = 0; pin < kGatePins; ++pin) {
        PinRecord& p = record.pin[pin];
        p.level = uint8_t(rng_() & 1);
        const int kind = int(rng_() % 10);
        int edges = kind < 4 ? 0 : (kind < 8 ? 1 : 2);
        std::array<uint8_t, 2> e{uint8_t(rng_() % 60), uint8_t(rng_() % 60)};
        if (e[0] > e[1])
            std::swap(e[0], e[1]);
        if (edges == 1)
            e[0] = uint8_t(rng_() % 60);
        p.edge_count = uint8_t(edges);
        p.edge = e;
        p.overflow = (rng_() % 50) == 0;
    }

    // Switch a leg off for a whole step now and then, so legs open
    for (int leg = 0; leg < kLegs; ++leg) {
        if (rng_() % 3 == 0) {
            const int pair = leg_pair(0, leg);
            for (int side = 0; side < 2; ++side) {
                PinRecord& p = record.pin[2 * pair + side];
                p.level = 0;
                p.edge_count = 0;
            }
        }
    }
    record.compute_shoot_through();
    return record;
}

void Bench::tick()
{
    const bool steps = run_ && top_.ready && !top_.plant_fault && !stopped_on_fault_;
    GateRecord record = random_record();

    // A faulted engine streams its held states, with no duty, for every step that runs
    auto expect_held = [&](uint64_t step) {
        held_.cycle = cycle_ + kTickToState;
        held_.step = step;
        held_.held = true;
        expected_.push_back(held_);
        if (held_expected_++ == options_.corrupt_held)
            expected_.back().x[2] ^= 1 << 4;
    };

    if (steps && options_.scenario == "badlinks") {
        // The RTL must refuse this descriptor at its first step, whatever the model computes
        expect_fault_ = true;
        fault_deadline_ = cycle_ + kTickToState;
        stopped_on_fault_ = true;
        held_.x = initial_x_;
        held_.terminal_known = false;
        expect_held(0);
    } else if (run_ && top_.plant_fault) {
        expect_held(held_.step + 1);
    } else if (steps) {
        const StepResult& result = model_.step(record);
        if (model_.active_bank() != bank_) {
            bank_ = model_.active_bank();
            top_.swap_at_tick = 1;
            ++swaps_;
        }
        if (!result.stepped)
            fail("model did not step");
        const EngineView& view = result.engine[0];
        for (int q = 0; q < 4; ++q)
            set_field(top_.external, 18 * q, 18, uint32_t(result.e[q] >> 14) & 0x3FFFF);
        if (view.plant_fault) {
            if (result.n > 0)
                ++swap_faults_;
            expect_fault_ = true;
            fault_deadline_ = cycle_ + kTickToState;
            stopped_on_fault_ = true;
            held_.x = view.x;
            held_.t = view.t;
            held_.terminal_known = true;
            expect_held(result.n);
        } else {
            Expectation e;
            e.cycle = cycle_ + kTickToState;
            e.x = view.x;
            if (int64_t(result.n) == options_.corrupt)
                e.x[5] ^= 1 << 9;
            e.t = view.t;
            if (int64_t(result.n) == options_.corrupt_terminal)
                e.t[kLegs - 1] ^= 1;
            for (int c = 0; c < 8; ++c)
                e.columns[c] = view.operand[16 + c];
            if (int64_t(result.n) == options_.corrupt_operand)
                e.columns[7] ^= 1;
            e.step = result.n;
            expected_.push_back(e);
        }
    } else {
        for (int q = 0; q < 4; ++q)
            set_field(top_.external, 18 * q, 18, uint32_t(rng_()) & 0x3FFFF);
    }

    // Present the record in the gate capture format, 60 standing for no edge
    for (int leg = 0; leg < kLegs; ++leg) {
        const int pair = leg_pair(0, leg);
        for (int side = 0; side < 2; ++side) {
            const PinRecord& p = record.pin[2 * pair + side];
            const uint32_t e1 = p.edge_count >= 1 ? p.edge[0] : 60;
            const uint32_t e2 = p.edge_count >= 2 ? p.edge[1] : 60;
            const uint32_t field = uint32_t(p.overflow) << 13 | uint32_t(p.level & 1) << 12 | e1 << 6 | e2;
            set_field(top_.gate_record, 14 * (2 * leg + side), 14, field);
        }
    }

    top_.bank = bank_;
    top_.run = run_;
    top_.substep_tick = 1;
    ++ticks_;
    for (int c = 0; c < kStepCycles; ++c) {
        clock();
        if (!writes_.empty() && top_.write_ready && !model_.swap_pending() && c > 0
            && c < kStepCycles - 1) {
            // Write the shadow bank while the plant runs
            issue_write(writes_.front());
            writes_.pop_front();
        }
    }
}

int Bench::run()
{
    std::printf("engine_tb: scenario %s, seed %llu, %d legs, %d links, %d steps\n",
                options_.scenario.c_str(), (unsigned long long)options_.seed, options_.legs,
                options_.links, options_.steps);

    top_.clk = 0;
    top_.rst = 1;
    top_.bank = 0;
    top_.run = 0;
    top_.eval();
    for (int c = 0; c < 4; ++c)
        clock();
    top_.rst = 0;

    // Load both banks through the shadow and start from the first
    const bool faults = options_.scenario == "fault";
    std::printf("engine_tb: loading bank 1\n");
    queue_plant(1, !faults);
    queue_other_engines();
    drain_writes();
    model_.write(reg::kCommand, reg::kCommandSwap);
    restart_both();
    std::printf("engine_tb: loading bank 0\n");
    queue_plant(2, !faults);
    queue_other_engines();
    drain_writes();
    for (int p = 0; p < kChannels; ++p)
        model_.write(reg::kSource + uint32_t(p), uint32_t(rng_()));
    model_.write(reg::kControl, 1);

    // Wait for the first pass on the initial state
    for (int c = 0; c < 4 * kStepCycles && !top_.ready; ++c)
        clock();
    if (!top_.ready)
        fail("engine not ready after restart");

    int progress = std::max(1, options_.steps / 10);
    for (int s = 0; s < options_.steps; ++s) {
        if (options_.scenario != "capacity" && !refused_plant()) {
            // Stop, swap, restart and change sources now and then. A halt reaches the engine
            // only through run, which the sequencer drives with its planned step.
            const int dice = int(rng_() % 1000);
            if (dice < 25)
                run_ = !run_;
            else if (dice < 28)
                request_swap();
            else if (dice < 30 && !model_.swap_pending())
                queue_plant(3 + s, options_.scenario != "fault");
            else if (dice == 30)
                restart_both();
            if (dice > 990)
                model_.write(reg::kSource + uint32_t(rng_() % kChannels), uint32_t(rng_()));
            if (s % 200 == 199)
                run_ = true;
        }
        // Restart once the plan stops or two held streams have been compared, at any phase,
        // so that some restarts land in the cycle before a held stream would start
        if (stopped_on_fault_ && !expect_fault_ && (expected_.empty() || held_since_fault_ >= 2)
            && !refused_plant()) {
            for (int c = int(rng_() % kStepCycles); c > 0; --c)
                clock();
            restart_both();
            for (int c = 0; c < 4 * kStepCycles && !top_.ready; ++c)
                clock();
        }
        tick();
        if ((s + 1) % progress == 0)
            std::printf("engine_tb: %d/%d sub-steps, %llu steps checked, %d failures\n", s + 1,
                        options_.steps, (unsigned long long)steps_checked_, failed_);
    }
    for (int c = 0; c < 2 * kStepCycles; ++c)
        clock();

    std::printf("engine_tb: %llu steps and %llu terminal sets compared, %llu back to back, "
                "%llu swaps, %llu restarts, %llu plant faults\n",
                (unsigned long long)steps_checked_, (unsigned long long)terminal_checked_,
                (unsigned long long)back_to_back_, (unsigned long long)swaps_,
                (unsigned long long)restarts_, (unsigned long long)faults_seen_);
    std::printf("engine_tb: %llu steps of leg and link operands compared\n",
                (unsigned long long)operands_checked_);
    std::printf("engine_tb: %llu export streams compared, %llu of them initial states, %llu duty sets\n",
                (unsigned long long)streams_checked_, (unsigned long long)initial_streams_,
                (unsigned long long)duty_checked_);
    std::printf("engine_tb: %llu held streams of a faulted engine compared\n", (unsigned long long)held_checked_);
    if (streams_checked_ == 0 || initial_streams_ == 0)
        fail("export stream never compared");

    // Every step at full capacity completes in its own 18-cycle slot
    if (refused_plant()) {
        if (faults_seen_ == 0 || steps_checked_ != 0)
            fail("refused descriptor was not refused");
        steps_checked_ = 1;
    }
    if (options_.scenario == "capacity" && back_to_back_ + 1 < steps_checked_)
        fail("steps at full capacity did not follow each other every 18 cycles");
    if (steps_checked_ == 0)
        fail("no step was compared");
    if ((options_.scenario == "fault" || options_.scenario == "badswap") && faults_seen_ == 0)
        fail("fault scenario raised no plant fault");
    if ((options_.scenario == "fault" || options_.scenario == "badswap" || refused_plant()) && held_checked_ == 0)
        fail("no held stream of a faulted engine compared");
    if (options_.scenario == "badswap") {
        std::printf("engine_tb: %llu faults at a step after the first\n", (unsigned long long)swap_faults_);
        if (swap_faults_ == 0)
            fail("no swap into a refused bank faulted");
    }

    passed_ = failed_ == 0 ? 1 : 0;
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return failed_ == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            if (arg == name && i + 1 < argc)
                return argv[++i];
            return nullptr;
        };
        if (const char* v = value("--seed"))
            options.seed = std::strtoull(v, nullptr, 0);
        else if (const char* v = value("--steps"))
            options.steps = std::atoi(v);
        else if (const char* v = value("--legs"))
            options.legs = std::atoi(v);
        else if (const char* v = value("--links"))
            options.links = std::atoi(v);
        else if (const char* v = value("--scenario"))
            options.scenario = v;
        else if (const char* v = value("--corrupt-operand"))
            options.corrupt_operand = std::atoi(v);
        else if (const char* v = value("--corrupt-terminal"))
            options.corrupt_terminal = std::atoi(v);
        else if (const char* v = value("--corrupt-held"))
            options.corrupt_held = std::atoi(v);
        else if (const char* v = value("--corrupt-export"))
            options.corrupt_export = std::atoi(v);
        else if (const char* v = value("--corrupt"))
            options.corrupt = std::atoi(v);
        else if (arg == "--zero-terminal")
            options.zero_terminal = true;
        else if (arg == "--skew-terminal")
            options.skew_terminal = true;
        else if (arg.rfind("+verilator", 0) == 0)
            continue;
        else {
            std::fprintf(stderr, "engine_tb: unknown argument %s\n", arg.c_str());
            return 2;
        }
    }
    Bench bench(options);
    return bench.run();
}
