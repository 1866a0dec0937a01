// Top-level testbench

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "Vtb_harness.h"
#include "bench.hpp"
#include "verilated.h"
#include "host_bench.hpp"
#ifdef TB_DIRECT_REGISTERS
#include "direct_port.hpp"
#endif

using namespace tb;
using dovetail::RegisterWrite;
namespace reg = dovetail::reg;

namespace {

struct Options {
    std::string plants = "build/plants";
    std::string known = "tb/top/known_failures.txt";
    bool full = false;
    std::vector<std::string> only;
};

// The specification's limit without the 4 ns pad, which the bench does not model
constexpr int64_t kLatencyLimit = 1453200 * kNs / 1000;

Options options;
int total_passed = 0;
int total_failed = 0;

// The host side on a bench's pins, with the bench's register access routed through it
struct HostAttachment {
    explicit HostAttachment(Bench& attached) : bench(attached), host(attached) {
        bench.phy_next_fs = [this] { return host.next_event_fs(); };
        bench.phy_drive = [this](int64_t now, Vtb_harness& top) {
            host.before_eval(now);
            top.rgmii_rxc = host.phy.rxc();
            top.rgmii_rxd = host.phy.rxd();
            top.rgmii_rx_ctl = host.phy.rx_ctl();
        };
        bench.phy_sample = [this](int64_t now, const Vtb_harness& top) {
            host.after_eval(now, top.rgmii_txc, top.rgmii_txd, top.rgmii_tx_ctl, top.phy_reset_n);
        };
        bench.step_hook = [this](uint64_t sequence, const dovetail::StepResult& result) { host.on_step(sequence, result); };
        bench.port = &host;
        host.solve_reset = [this] { return bool(bench.top()->probe_solve_rst); };
        host.tick_step = [this] {
            return bench.top()->probe_tick && bench.top()->probe_step_valid ? int64_t(bench.top()->probe_step_index) : -1;
        };
        host.tripped = [this] { return bench.top()->trip_n != 3; };
#ifdef TB_SCOPE_ADDR_BITS
        host.memory_words = 1u << TB_SCOPE_ADDR_BITS;
#endif
        host.alive = [this] { return bool(bench.top()->probe_host_alive); };
        host.timed_out = [this] { return bool(bench.top()->probe_host_timeout); };
        host.flip_sdram_bits = [this](unsigned bank, unsigned row, unsigned column, uint64_t mask) {
            bench.sdram.flip_bits(bank, row, column, mask);
        };
    }
    ~HostAttachment() {
        bench.phy_next_fs = nullptr;
        bench.phy_drive = nullptr;
        bench.phy_sample = nullptr;
        bench.step_hook = nullptr;
        bench.edge_hook = nullptr;
        bench.port = nullptr;
    }
    Bench& bench;
    hosttb::HostBench host;
};

std::vector<RegisterWrite> image(const std::string& plant, bool slow_bank = true) {
    // Without the slow-network bank both sides take external inputs from the source registers
    std::vector<RegisterWrite> writes;
    for (const auto& write : dovetail::read_load_image(options.plants + "/" + plant + ".load"))
        if (slow_bank || write.address < reg::kSlowBank)
            writes.push_back(write);
    return writes;
}

dovetail::Stimulus stimulus(const std::string& plant) {
    return dovetail::read_stimulus(options.plants + "/" + plant + ".stim");
}

// Scaler channel c reads state c mod 16 of the given engines, at a quarter of full scale
std::vector<std::pair<int, int>> state_sources(std::vector<int> engines) {
    std::vector<std::pair<int, int>> sources;
    for (int channel = 0; channel < 32; channel++) {
        const int engine = engines[size_t(channel / 16) % engines.size()];
        sources.push_back({16 * engine + channel % 16, 0});
    }
    return sources;
}

void summary(Bench& bench) {
    std::printf("  %llu records, %llu steps, %llu frames, %llu words compared (%llu not compared: before the first checked step)\n",
                (unsigned long long)bench.records_checked, (unsigned long long)bench.steps_compared,
                (unsigned long long)bench.frames_checked, (unsigned long long)bench.words_checked,
                (unsigned long long)bench.words_unchecked);
    bench.check(bench.records_checked > 0 && bench.words_checked > 0, "records and words were compared");
}

constexpr int kSourcePhase = 5;
constexpr uint32_t kDomainResetFault = 1u << 17;

hosttb::HostClient& host_client(Bench& bench) {
    return static_cast<hosttb::HostBench*>(bench.port)->client;
}

// Wait until the design's step index sits at the given offset in its slow step
void wait_offset(Bench& bench, int offset) {
    bench.run_until([&] {
        return bench.top()->probe_tick && bench.top()->probe_step_valid &&
               bench.top()->probe_step_index % 50 == uint32_t(offset);
    }, 40 * kUs, "slow-step offset " + std::to_string(offset));
}

// Stop both sides and compare the state registers
void compare_states(Bench& bench, std::vector<int> engines) {
    bench.write(reg::kControl, 0, Apply::kPlanned);
    bench.run_substeps(4);
    // The register holds the index of the last step; the model's register counts the steps taken
    const uint32_t design_n = bench.read(reg::kSubstep);
    const uint64_t last = bench.step_index[bench.sequence];
    bench.check(design_n == last, "stopped after step " + std::to_string(design_n) + ", model after step " +
                                      std::to_string(last) + " (model register " +
                                      std::to_string(bench.model.read(reg::kSubstep)) + ")");
    int mismatches = 0;
    for (int engine : engines)
        for (int state = 0; state < 16; state++) {
            const uint32_t address = reg::kEngineState + 32 * engine + state;
            if (bench.read(address) != bench.model.read(address))
                mismatches++;
        }
    bench.check(mismatches == 0, "state registers equal the model (" + std::to_string(mismatches) + " differ)");
}

// Have a source write acked early in a sub-step, so that the snapshot of phase 12 takes it for the
// step planned at the end of that sub-step, as the model does
void write_source(Bench& bench, int channel, uint32_t value) {
    auto access = bench.post_in_phase(true, reg::kSource + uint32_t(channel), value, Apply::kPlanned, kSourcePhase);
    bench.run_until([&] { return access->done; }, 20 * kUs, "source write on the register bus");
    if (access->done && (access->phase < 2 || access->phase > 9))
        bench.error("source " + std::to_string(channel) + " written in phase " + std::to_string(access->phase) +
                    ", outside phases 2 to 9");
}

// Compare the states, then check the link frames and the step spacing of the whole run
void finish_run(Bench& bench, const std::vector<int>& engines) {
    compare_states(bench, engines);
    bench.check(bench.link_interruptions() == 0, "link kept its frames (" + std::to_string(bench.link_interruptions()) + " interruptions)");
    bench.check(bench.step_intervals > 0 && bench.step_interval_min == 18 && bench.step_interval_max == 18,
                "every engine step took 18 cycles (" + std::to_string(bench.step_intervals) + " intervals, " +
                    std::to_string(bench.step_interval_min) + ".." + std::to_string(bench.step_interval_max) + ")");
    summary(bench);
}

// ---------------------------------------------------------------- scenarios

void plant_run(Bench& bench, const std::string& plant, const std::string& second, int substeps,
               std::vector<int> engines, bool sources) {
    bench.calibrate();
    bench.configure_outputs(state_sources(engines), 0x4000);
    bench.start_plant(image(plant));
    const int64_t start = bench.now();
    auto stim = stimulus(plant);
    bench.schedule_gates(stim.gates, start);

    // Drive the external channels from their source registers
    auto drive_sources = [&](int round) {
        if (!sources)
            return;
        for (int channel = 0; channel < 16; channel++)
            write_source(bench, channel, uint32_t(0x30000000 + channel * 0x01000000 + round * 0x00400000));
        bench.port->settle();
    };
    drive_sources(0);

    std::printf("  running %s for %d sub-steps\n", plant.c_str(), substeps / 2);
    bench.run_substeps(substeps / 2);
    drive_sources(1);

    // Load the second plant into the shadow bank and swap mid-run
    if (!second.empty()) {
        std::printf("  loading %s into the shadow bank\n", second.c_str());
        bench.load_image(image(second));
        wait_offset(bench, 5);
        bench.write(reg::kCommand, reg::kCommandSwap);
        bench.run_until([&] { return bench.top()->probe_swap_pending; }, 1 * kUs, "swap pending");
        bench.run_until([&] { return !bench.top()->probe_swap_pending; }, 30 * kUs, "swap commit");
        bench.run_substeps(2);
        const uint32_t index = bench.read(reg::kLastSwap);
        bench.check(index == bench.model.read(reg::kLastSwap) && index % 50 == 0,
                    "swap committed at step " + std::to_string(index) + ", model " +
                        std::to_string(bench.model.read(reg::kLastSwap)));
    }
    std::printf("  running for %d more sub-steps\n", substeps / 2);
    bench.run_substeps(substeps / 2);
    drive_sources(2);
    bench.run_substeps(60);

    finish_run(bench, engines);
}

// Start as the data formats page says: swap and restart in one command
void scenario_start(Bench& bench) {
    bench.check_start = true;
    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    bench.start_plant(image("inverter_rl"));
    bench.run_substeps(20);
    compare_states(bench, {0, 1, 2, 3});
    summary(bench);
}

void scenario_inverter(Bench& bench) {
    plant_run(bench, "inverter_rl", "buck_boost", options.full ? 20000 : 600, {0, 1}, false);
}

void scenario_buck_boost(Bench& bench) {
    plant_run(bench, "buck_boost", "inverter_rl", options.full ? 20000 : 400, {0, 1}, false);
}

void scenario_coupled(Bench& bench) {
    plant_run(bench, "coupled", "", options.full ? 20000 : 400, {0, 1}, true);
}

void scenario_full_size(Bench& bench) {
    plant_run(bench, "full_size", "coupled", 10000, {0, 1, 2, 3}, true);
}

// Swap requests on both sides of the cutoff, with the slow network in the image
void scenario_swap_cutoff(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0, 1}), 0x4000);
    bench.start_plant(image("coupled"));
    const int64_t start = bench.now();
    bench.schedule_gates(stimulus("coupled").gates, start);
    bench.run_substeps(60);

    for (int offset : {19, 20}) {
        bench.load_image(image("coupled"));
        // A request acked while step n runs reaches the step planned next, n + 2. Send it early enough
        // to be acked in the sub-step of step offset - 2.
        const int ahead = int(bench.port->latency(true) / (200 * kNs)) + 2;
        wait_offset(bench, offset - 2 - ahead);
        auto request = bench.post_in_phase(true, reg::kCommand, reg::kCommandSwap, Apply::kPlanned, kSourcePhase, ahead);
        bench.run_until([&] { return request->done; }, 20 * kUs, "swap request on the register bus");
        const uint32_t step = uint32_t(request->step + 2);
        bench.check(request->step >= 0 && request->step % 50 == offset - 2,
                    "swap request acked in phase " + std::to_string(request->phase) + " of step " +
                        std::to_string(request->step));
        bench.port->settle();
        bench.run_until([&] { return bench.top()->probe_swap_pending; }, 1 * kUs, "swap pending");
        bench.run_until([&] { return !bench.top()->probe_swap_pending; }, 30 * kUs, "swap commit");
        bench.run_substeps(2);
        const uint32_t index = bench.read(reg::kLastSwap);
        const uint32_t boundary = (step / 50 + (offset < 20 ? 1 : 2)) * 50;
        bench.check(index == bench.model.read(reg::kLastSwap) && index == boundary,
                    "swap requested at offset " + std::to_string(offset) + ", reaching step " +
                        std::to_string(step) + " committed at step " + std::to_string(index) + ", model " +
                        std::to_string(bench.model.read(reg::kLastSwap)) + ", expected " + std::to_string(boundary));
        bench.run_substeps(120);
    }
    compare_states(bench, {0, 1});
    summary(bench);
}

// Trace points seen by one bench around one gate edge
struct LatencyTrace {
    int64_t edge = 0;
    std::vector<std::pair<int64_t, uint16_t>> closes;   // gate-side record close, pin 0's record
    std::vector<std::pair<int64_t, uint16_t>> reads;    // tick, pin 0's record
    std::vector<std::pair<int64_t, int32_t>> states;    // engine 0 state_valid, leg A current
    std::vector<std::pair<int64_t, int16_t>> sets;      // scaled set published, channel 0
    std::vector<std::pair<int64_t, int16_t>> takes;     // scaled set taken on mem_clk, channel 0
    std::map<std::pair<int, int64_t>, int16_t> words;   // channel and start -> value
};

struct LatencyPoint {
    std::string condition;
    bool restart = true;
    int position = 0;               // sample of the record just after the edge
    int64_t frame_shift = 0;        // mem_clk phase step before the point
};

// Stage times of one point, in femtoseconds
struct LatencyStages {
    int64_t close = 0, read = 0, state = 0, set = 0, take = 0, word_start = 0, first = 0, last = 0;
    int stamp = -1;
    int channels = 0;
    int64_t state_change = 0;
    uint32_t changed = 0;           // channels whose words differ, one bit each
};

void watch_strobes(Bench& bench, LatencyTrace& trace) {
    Vtb_harness* top = bench.top();
    auto previous_take = std::make_shared<bool>(false);
    bench.edge_hook = [&bench, &trace, top, previous_take](Clock clock, int direction) {
        if (direction < 0)
            return;
        const int64_t now = bench.now();
        if (clock == kGate && top->probe_record_close)
            trace.closes.push_back({now, uint16_t(top->probe_close_pin0)});
        if (clock == kSolve) {
            if (top->probe_tick)
                trace.reads.push_back({now, uint16_t(top->probe_gate_record[0] & 0x3fff)});
            if (top->probe_state_valid & 1)
                trace.states.push_back({now, int32_t(top->probe_state[0])});
            if (top->probe_set_done)
                trace.sets.push_back({now, int16_t(top->probe_set_word0)});
        }
        if (clock == kMem) {
            if (bool(top->probe_set_taken) != *previous_take)
                trace.takes.push_back({now, int16_t(top->probe_live_word0)});
            *previous_take = top->probe_set_taken;
        }
    };
}

// Hold legs A and B of engine 0 conducting and, in one of two otherwise equal
// benches, open pin 0 just before the given sample of a record. Every point
// starts from a restart, so the two benches hold equal states up to the edge.
void latency_script(Bench& bench, bool with_edge, const std::vector<LatencyPoint>& plan,
                    const std::function<void(size_t, LatencyTrace&)>& done,
                    const std::vector<std::pair<int, int>>& sources = {{0, 0}}) {
    LatencyTrace trace;
    watch_strobes(bench, trace);
    const auto plant = image("inverter_rl");

    bench.set_deglitch(15);
    bench.calibrate();
    bench.configure_outputs(sources, 0x1ffff);
    bench.start_plant(plant);

    std::string condition = plan.front().condition;
    for (size_t index = 0; index < plan.size(); index++) {
        const LatencyPoint& point = plan[index];

        // Reset gate_clk or solve_clk alone; each halts the plant
        if (point.condition != condition) {
            condition = point.condition;
            const int domain = condition == "gate_clk reset" ? 0 : condition == "solve_clk reset" ? 1 : -1;
            if (domain >= 0) {
                // Words stop following the model while the domain is in reset; start_plant compares again
                bench.model_checks = false;
                bench.expect_safe_state(true);
                bench.write(0x00009, 1u << domain, Apply::kNever);
                bench.run_substeps(30);
                bench.calibrate();
                if (domain == 1) {
                    // The registers are back at their reset values and the plant must be loaded again
                    bench.model = dovetail::Model();
                    bench.set_deglitch(15);
                    bench.configure_outputs(sources, 0x1ffff);
                    bench.start_plant(plant);
                } else {
                    // The active bank still holds the plant, so a fault clear and restart bring it back
                    bench.expect_safe_state(false);
                    bench.resume_at_restart = true;
                    bench.write(reg::kCommand, reg::kCommandFaultClear);
                    bench.restart_plant();
                    bench.run_until([&] { return !bench.resume_at_restart; }, 10 * kUs, "restart step");
                }
                bench.run_substeps(20);
            }
        }

        // Step the frame phase in small steps, so that every word stays inside its window
        for (int64_t left = point.frame_shift; left > 0; left -= 20 * kNs) {
            bench.shift_phase(kMem, std::min<int64_t>(left, 20 * kNs));
            bench.run_substeps(1);
        }

        // Place the edge a few steps after the restart step, which waits for the slow unit's load
        if (point.restart) {
            bench.restart_plant();
            bench.run_until([&] { return bench.top()->probe_tick && bench.top()->probe_step_valid &&
                                         bench.top()->probe_step_restart; }, 10 * kUs, "restart step");
            bench.run_substeps(4);
        }
        bench.set_pin(0, 1);
        bench.set_pin(3, 1);
        bench.run_substeps(10);

        trace = LatencyTrace();
        const int64_t sample_fs = 10 * kNs / 3;
        // Open the pin just after the previous sample, the latest time that the sample still catches
        const int64_t edge = bench.record_start_fs(bench.current_record() + 2) + point.position * sample_fs - 3 * kNs;
        trace.edge = edge;
        if (with_edge)
            bench.schedule_gates({{edge, 0, 0}}, 0);
        bench.run_until([&] { return bench.now() >= edge + 2500 * kNs; }, 5 * kUs, "end of the latency window");

        for (const auto& word : bench.words)
            if (word.start_fs >= edge)
                trace.words[{word.channel, word.start_fs}] = word.value;
        done(index, trace);

        bench.set_pin(0, 0);
        bench.set_pin(3, 0);
        bench.run_substeps(2);
    }
    bench.edge_hook = nullptr;
}

// Follow the edge from the pin to the last bit of the last affected word
LatencyStages trace_latency(const LatencyTrace& with, const LatencyTrace& without) {
    LatencyStages stages;
    const int64_t edge = with.edge;
    auto has_edge = [](uint16_t pin) { return ((pin >> 6) & 63) != 60; };

    for (const auto& [time, pin] : with.closes)
        if (time > edge && has_edge(pin)) {
            stages.close = time;
            stages.stamp = (pin >> 6) & 63;
            break;
        }
    for (const auto& [time, pin] : with.reads)
        if (stages.close && time > stages.close && has_edge(pin)) {
            stages.read = time;
            break;
        }
    // Take the first state, set and taken set that differ from the bench without the edge
    auto first_change = [](const auto& with_list, const auto& without_list, int64_t after) -> int64_t {
        std::map<int64_t, int32_t> reference;
        for (const auto& [time, value] : without_list)
            reference[time] = value;
        for (const auto& [time, value] : with_list) {
            auto match = reference.find(time);
            if (after && time > after && match != reference.end() && match->second != value)
                return time;
        }
        return 0;
    };
    stages.state = first_change(with.states, without.states, stages.read);
    for (const auto& [time, value] : with.states)
        if (time == stages.state)
            for (const auto& [other_time, other] : without.states)
                if (other_time == time)
                    stages.state_change = int64_t(value) - other;
    stages.set = first_change(with.sets, without.sets, stages.state);
    stages.take = first_change(with.takes, without.takes, stages.set);

    // The first word of each channel that differs from the bench without the edge
    std::array<int64_t, 32> changed{};
    for (const auto& [key, value] : with.words) {
        auto match = without.words.find(key);
        if (match != without.words.end() && match->second != value && changed[key.first] == 0)
            changed[key.first] = key.second;
    }
    stages.first = INT64_MAX;
    for (int channel = 0; channel < 32; channel++) {
        const int64_t start = changed[channel];
        if (start > 0) {
            stages.changed |= 1u << channel;
            stages.channels++;
            stages.word_start = std::max(stages.word_start, start);
            stages.first = std::min(stages.first, start + 16 * 5 * kNs - edge);
            stages.last = std::max(stages.last, start + 16 * 5 * kNs - edge);
        }
    }
    if (!stages.channels)
        stages.first = 0;
    return stages;
}

std::vector<LatencyPoint> latency_plan(bool full) {
    std::vector<LatencyPoint> plan;
    plan.push_back({"cold start", false, 0, 0});
    for (const char* condition : {"restart", "gate_clk reset", "solve_clk reset"}) {
        if (!full) {
            // Both ends of the sub-step, and the first sample again a third of a frame later
            plan.push_back({condition, true, 0, 0});
            plan.push_back({condition, true, 59, 0});
            plan.push_back({condition, true, 0, 140 * kNs});
            continue;
        }
        // Every sample of the sub-step at four frame phases, then the first sample at 80 frame phases.
        // The 5.1 ns step also moves mem_clk against solve_clk within a cycle.
        for (int phase = 0; phase < 4; phase++)
            for (int position = 0; position < 60; position++)
                plan.push_back({condition, true, position, position == 0 && phase > 0 ? 100 * kNs : 0});
        for (int phase = 0; phase < 80; phase++)
            plan.push_back({condition, true, 0, 5100000});
    }
    return plan;
}

void scenario_latency(Bench& bench) {
    const auto plan = latency_plan(options.full);
    std::printf("  %zu edge positions at D = 15\n", plan.size());

    std::printf("  run without the edges\n");
    Bench reference("latency reference");
    std::vector<LatencyTrace> without(plan.size());
    {
        HostAttachment attachment(reference);
        attachment.host.connect(false);
        latency_script(reference, false, plan, [&](size_t index, LatencyTrace& trace) { without[index] = std::move(trace); });
    }
    bench.absorb(reference);

    std::printf("  run with the edges\n");
    struct Worst { int64_t latency = 0; size_t index = 0; LatencyStages stages; int count = 0; int64_t least = INT64_MAX; };
    std::map<std::string, Worst> worst;
    int bad = 0;
    latency_script(bench, true, plan, [&](size_t index, LatencyTrace& trace) {
        const LatencyPoint& point = plan[index];
        if (trace.edge != without[index].edge) {
            bench.error("edge times differ between the benches at point " + std::to_string(index));
            return;
        }
        const LatencyStages stages = trace_latency(trace, without[index]);
        auto ns = [&](int64_t from, int64_t to) { return from && to ? double(to - from) / kNs : -1.0; };
        const bool traced = stages.close && stages.read && stages.state && stages.set && stages.take;
        const bool ok = stages.channels == 32 && traced && stages.stamp == point.position && stages.last < kLatencyLimit;
        char text[320];
        std::snprintf(text, sizeof text,
                      "%s sample %d: close %.1f, read %.1f, states %.1f, set %.1f, taken %.1f, last word starts %.1f, "
                      "first word ends %.1f, last of %d %.1f ns (stamp %d, leg A current %+lld)",
                      point.condition.c_str(), point.position, ns(trace.edge, stages.close), ns(stages.close, stages.read),
                      ns(stages.read, stages.state), ns(stages.state, stages.set), ns(stages.set, stages.take),
                      ns(stages.take, stages.word_start), double(stages.first) / kNs, stages.channels,
                      double(stages.last) / kNs, stages.stamp, (long long)stages.state_change);
        if (!ok) {
            bad++;
            bench.error(std::string("latency ") + text);
        } else {
            std::printf("  latency %s\n", text);
        }
        Worst& entry = worst[point.condition];
        entry.count++;
        entry.least = std::min(entry.least, stages.last);
        if (stages.last >= entry.latency) {
            entry.latency = stages.last;
            entry.index = index;
            entry.stages = stages;
        }
    });

    for (const char* condition : {"cold start", "restart", "gate_clk reset", "solve_clk reset"}) {
        const Worst& entry = worst[condition];
        const LatencyPoint& point = plan[entry.index];
        char text[240];
        std::snprintf(text, sizeof text,
                      "latency after a %s at D = 15 over %d points: %.1f to %.1f ns, worst at sample %d, limit 1453.2 ns",
                      condition, entry.count, double(entry.least) / kNs, double(entry.latency) / kNs, point.position);
        bench.check(entry.count > 0 && entry.latency > 0 && entry.latency < kLatencyLimit, text);
    }
    bench.check(bad == 0, "every point traced, stamped at its sample and below 1453.2 ns (" + std::to_string(bad) + " not)");
    summary(bench);
}

void scenario_solve_stop(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    bench.start_plant(image("inverter_rl"));
    bench.schedule_gates(stimulus("inverter_rl").gates, bench.now());
    bench.run_substeps(100);

    std::printf("  stopping solve_clk\n");
    const int64_t stop = bench.now();
    bench.expect_safe_state(true);
    bench.first_safe_frame_fs = -1;
    bench.first_trip_fs = -1;
    bench.model_checks = false;
    bench.stop_clock(kSolve);
    bench.run_for(15 * kUs);

    const double safe = bench.first_safe_frame_fs < 0 ? -1 : double(bench.first_safe_frame_fs - stop) / kNs;
    const double trip = bench.first_trip_fs < 0 ? -1 : double(bench.first_trip_fs - stop) / kNs;
    bench.check(safe > 0 && safe <= 10000, "first safe frame " + std::to_string(safe) + " ns after solve_clk stopped, limit 10000 ns");
    bench.check(trip > 0 && trip <= 10000, "trip asserted " + std::to_string(trip) + " ns after solve_clk stopped, limit 10000 ns");
    summary(bench);
}

void scenario_pll_b(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    bench.start_plant(image("inverter_rl"));
    bench.schedule_gates(stimulus("inverter_rl").gates, bench.now());
    bench.run_substeps(100);

    std::printf("  unlocking PLL B\n");
    const int64_t unlock = bench.now();
    bench.first_trip_fs = -1;
    bench.expect_safe_state(true);
    bench.set_lock(false, false);
    bench.run_for(15 * kUs);

    const int64_t last = bench.last_good_frame_fs;
    const double loss = double(std::max<int64_t>(last, unlock) - unlock) / kNs;
    const double trip = bench.first_trip_fs < 0 ? -1 : double(bench.first_trip_fs - unlock) / kNs;
    bench.check(loss <= 10000, "last frame ended " + std::to_string(loss) + " ns after PLL B unlocked, limit 10000 ns");
    bench.check(bench.last_good_frame_fs < unlock + 10 * kUs, "no frame after the loss of frame");
    bench.check(trip > 0 && trip <= 10000, "trip asserted " + std::to_string(trip) + " ns after PLL B unlocked, limit 10000 ns");
    summary(bench);
}

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%05x", value);
    return text;
}

void scenario_errors(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    auto plant = image("inverter_rl");
    bench.start_plant(plant);
    bench.run_substeps(20);

    // Register bus errors
    bench.check(bench.read(reg::kIdentity) == reg::kIdentityValue, "identity reads 0x44564831");
    bench.check(bench.read(0x0000f) == 0 && bench.read(0x0f000) == 0, "unused addresses read 0");
    bench.write(reg::kIdentity, 0x12345678, Apply::kNever);
    bench.check(bench.read(reg::kIdentity) == reg::kIdentityValue, "write to a read-only register is ignored");

    // A shadow write right behind a swap request is answered BUSY by the host port and never reaches the bus
    bench.load_image(plant);
    wait_offset(bench, 3);
    auto swap = bench.post(true, reg::kCommand, reg::kCommandSwap, Apply::kNextStep, 0);
    auto refused = bench.post(true, reg::kEngineBank + 0x4000 + 0x7f, 0x20, Apply::kNextStep, 0);
    bench.port->settle();
    bench.check(swap->acked && !refused->done && refused->answer == hosttb::kBusy,
                std::string("shadow write one datagram behind a swap request answered ") +
                    (refused->answer >= 0 ? hosttb::status_name(refused->answer) : "nothing") +
                    (refused->done ? ", and it reached the register bus" : ", and it never reached the register bus"));
    const uint32_t flagged = bench.read(reg::kStatus);
    bench.check((flagged & reg::kStatusSwapPending) && !(flagged & reg::kStatusRefused) &&
                    !(bench.model.read(reg::kStatus) & reg::kStatusRefused),
                "status " + hex(flagged) + " shows the pending swap and no refused write, as the model does");

    // A block write to the shadow bank while the swap waits is answered BUSY, sent again and taken after the commit
    std::printf("  shadow bank load during a pending swap\n");
    const uint32_t before = bench.read(reg::kLastSwap);
    const uint64_t busy_before = host_client(bench).busy_answers;
    bench.load_image(plant);
    const uint32_t after = bench.read(reg::kLastSwap);
    bench.check(host_client(bench).busy_answers > busy_before && after != before && after == bench.model.read(reg::kLastSwap) &&
                    !bench.top()->probe_swap_pending,
                std::to_string(host_client(bench).busy_answers - busy_before) + " BUSY answers while the swap was pending, "
                    "the load taken after the commit at step " + std::to_string(after));
    bench.write(reg::kCommand, reg::kCommandRefusedClear);
    bench.run_substeps(2);
    bench.check((bench.read(reg::kStatus) & reg::kStatusRefused) == 0 &&
                    (bench.model.read(reg::kStatus) & reg::kStatusRefused) == 0,
                "status bit 6 stays clear in the design and the model");

    // Take away the map entry of the all-conducting mask in the shadow bank, swap it in
    std::printf("  invalid topology map entry\n");
    bench.write(reg::kEngineBank + 0x4000 + 0, 0x00, Apply::kNextStep);
    wait_offset(bench, 3);
    bench.write(reg::kCommand, reg::kCommandSwap);
    bench.set_pin(0, 1);
    bench.set_pin(3, 1);
    bench.set_pin(5, 1);
    bench.run_substeps(100);
    const uint32_t faults = bench.read(reg::kFaults);
    bench.check((faults >> dovetail::fault::kPlantShift) & 1, "plant fault of engine 0 latched (faults " + std::to_string(faults) + ")");
    bench.check((bench.model.faults() >> dovetail::fault::kPlantShift) & 1, "model latched the same plant fault");
    bench.check((bench.read(reg::kStatus) & 8) != 0, "status shows the safe state");
    std::printf("  the design took %llu steps after the model halted on the fault\n",
                (unsigned long long)bench.steps_after_halt);
    summary(bench);
}

// Writes that the register block must not hold, through the host port: a shadow write while a swap
// waits on a stopped plant, shadow writes timed around the commit, and safe values right after a
// mem_clk reset and after PLL B was lost
void scenario_held_writes(Bench& bench) {
    constexpr uint32_t kShadowWord = reg::kEngineBank + 0x4000 + 0x7d;
    const int64_t cycle = bench.solve_cycle_fs();

    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    auto plant = image("inverter_rl");
    bench.start_plant(plant);
    bench.schedule_gates(stimulus("inverter_rl").gates, bench.now());
    bench.run_substeps(20);

    // A swap on a stopped plant waits for the restart, and the host port answers a shadow write BUSY at once
    std::printf("  shadow write while a swap waits on a stopped plant\n");
    bench.load_image(plant);
    bench.write(reg::kControl, 0, Apply::kPlanned);
    bench.run_substeps(4);
    bench.write(reg::kCommand, reg::kCommandSwap);
    bench.run_substeps(60);
    const int64_t sent_fs = bench.now();
    auto stuck = bench.post(true, kShadowWord, 0x20, Apply::kNextStep, 0);
    bench.port->settle();
    const uint32_t waiting = bench.read(reg::kStatus);
    bench.check(!stuck->done && stuck->answer == hosttb::kBusy && (waiting & reg::kStatusSwapPending) &&
                    !(waiting & reg::kStatusRefused),
                "shadow write during a swap on a stopped plant answered " +
                    std::string(stuck->answer >= 0 ? hosttb::status_name(stuck->answer) : "nothing") + " within " +
                    std::to_string((bench.now() - sent_fs) / kNs) + " ns, " +
                    (stuck->done ? "and it reached the register bus" : "without reaching the register bus") +
                    " (status " + hex(waiting) + ")");
    bench.resume_at_restart = true;
    bench.model_checks = false;
    bench.write(reg::kControl, 1);
    bench.write(reg::kCommand, reg::kCommandRestart, Apply::kAtRestart);
    // The slow unit's restart load takes about 13 sub-steps before the restart step
    bench.run_substeps(20);
    const uint32_t restarted = bench.read(reg::kStatus);
    bench.check((restarted & reg::kStatusSwapPending) == 0 && (restarted & reg::kStatusRefused) == 0 &&
                    (bench.model.read(reg::kStatus) & reg::kStatusRefused) == 0,
                "the restart committed the swap, and bit 6 is clear in the design and the model (status " +
                    hex(restarted) + ")");
    bench.write(kShadowWord, 0x20);
    bench.run_substeps(2);
    bench.check((bench.read(reg::kStatus) & reg::kStatusRefused) == 0 &&
                    (bench.model.read(reg::kStatus) & reg::kStatusRefused) == 0,
                "after the commit the same write is taken");

    // Shadow writes timed for acks 3 cycles apart from 5 cycles before to 31 cycles after the first cycle
    // of the commit step. The host port judges a request before it reaches the bus, so one timed for the
    // first cycles after the commit is still answered BUSY, and no shadow write may reach the bus before it.
    std::printf("  shadow writes timed around the commit\n");
    int busy = 0, taken = 0, early = 0;
    int earliest_taken = 99;
    const int ahead = int(bench.port->latency(true) / (200 * kNs)) + 2;
    for (int offset = -5; offset <= 31; offset += 3) {
        wait_offset(bench, 3);
        bench.write(reg::kCommand, reg::kCommandSwap);
        const uint32_t commit = (bench.top()->probe_step_index / 50 + 1) * 50;
        bench.run_until([&] {
            return bench.top()->probe_tick && bench.top()->probe_step_valid && bench.top()->probe_step_index == commit - ahead;
        }, 15 * kUs, "step " + std::to_string(commit - ahead));
        const int64_t target = bench.phase_time(0, ahead) + offset * cycle;
        int64_t tick_fs = -1;
        bench.edge_hook = [&](Clock clock, int direction) {
            if (clock == kSolve && direction > 0 && tick_fs < 0 && bench.top()->probe_tick &&
                bench.top()->probe_step_index == commit)
                tick_fs = bench.now();
        };
        auto access = bench.port->post(true, kShadowWord, 0x20, Apply::kNextStep, target);
        bench.port->settle();
        bench.edge_hook = nullptr;
        bench.run_substeps(2);
        const bool refused = bench.read(reg::kStatus) & reg::kStatusRefused;
        const bool model_refused = bench.model.read(reg::kStatus) & reg::kStatusRefused;
        const int acked = access->done ? int(std::llround(double(access->acked_fs - tick_fs) / double(cycle))) : 99;
        if (access->done) {
            taken++;
            earliest_taken = std::min(earliest_taken, acked);
            early += acked < 0;
        } else if (access->answer == hosttb::kBusy) {
            busy++;
        }
        bench.check(tick_fs > 0 && !refused && !model_refused && (access->done || access->answer == hosttb::kBusy) &&
                        (!access->done || acked >= 0),
                    "shadow write timed " + std::to_string(offset) + " cycles from the commit step: " +
                        (access->done ? "taken, acked " + std::to_string(acked) + " cycles from it"
                                      : std::string("answered ") +
                                            (access->answer >= 0 ? hosttb::status_name(access->answer) : "nothing")) +
                        ", bit 6 " + (refused ? "set" : "clear") + " in the design and " + (model_refused ? "set" : "clear") +
                        " in the model");
    }
    bench.check(busy > 0 && taken > 0 && early == 0,
                std::to_string(busy) + " writes answered BUSY and " + std::to_string(taken) +
                    " taken, the earliest " + std::to_string(earliest_taken) + " cycles after the commit step began");
    compare_states(bench, {0});

    // Safe values one datagram behind a mem_clk reset request
    std::printf("  safe-value writes right after a mem_clk reset\n");
    bench.expect_safe_state(true);
    bench.model_checks = false;
    int64_t rise_fs = -1, release_fs = -1;
    bench.edge_hook = [&](Clock clock, int direction) {
        if (clock != kSolve || direction < 0)
            return;
        if (rise_fs < 0 && bench.top()->probe_mem_rst)
            rise_fs = bench.now();
        if (rise_fs >= 0 && release_fs < 0 && !bench.top()->probe_mem_rst)
            release_fs = bench.now();
    };
    std::vector<uint32_t> values;
    for (int round = 0; round < 8; round++)
        values.push_back(uint32_t(0x9000 + 0x0123 * round));
    for (size_t index = 0; index < values.size(); index++)
        bench.note_safe_value(int(index) + 1, uint16_t(values[index]), INT64_MAX);
    bench.safe_values_written_fs = INT64_MAX / 2;
    auto reset = bench.port->post(true, 0x00009, 1u << 2, Apply::kNever, 0);
    auto safe = bench.port->post_words(0x200 + 1, values, Apply::kNever, 0);
    bench.port->settle();
    bench.edge_hook = nullptr;
    int slow_acks = 0, in_reset = 0;
    int64_t last_ack = 0;
    for (const auto& transfer : bench.transfers)
        if (transfer.write && transfer.address > 0x200 && transfer.address <= 0x208 && transfer.ack_fs >= reset->acked_fs) {
            slow_acks += transfer.ack_fs - transfer.request_fs > 6 * cycle;
            in_reset += transfer.ack_fs >= rise_fs && transfer.ack_fs < release_fs;
            last_ack = std::max(last_ack, transfer.ack_fs);
        }
    const bool all_acked = std::all_of(safe.begin(), safe.end(), [](const auto& access) { return access->done; });
    for (size_t index = 0; index < values.size(); index++)
        bench.safe_due_fs[index + 1] = last_ack + 2200 * kNs;
    bench.safe_values_written_fs = last_ack;
    bench.check(all_acked && slow_acks == 0 && rise_fs > 0 && release_fs > rise_fs,
                std::to_string(values.size()) + " safe-value writes from " +
                    std::to_string((safe.front()->acked_fs - reset->acked_fs) / kNs) +
                    " ns after the reset request, " + std::to_string(slow_acks) + " without an ack within 6 cycles, " +
                    std::to_string(in_reset) + " in the reset (" + std::to_string((rise_fs - reset->acked_fs) / kNs) +
                    " to " + std::to_string((release_fs - reset->acked_fs) / kNs) + " ns after the request)");
    bench.run_until([&] { return bench.now() >= last_ack + 2200 * kNs; }, 10 * kUs, "2.2 us after the last safe value");
    bench.first_safe_frame_fs = -1;
    bench.run_for(3 * kUs);
    int read_back = 0;
    for (size_t index = 0; index < values.size(); index++)
        read_back += bench.read(0x200 + 1 + uint32_t(index)) == values[index];
    bench.check(bench.first_safe_frame_fs > last_ack && read_back == int(values.size()),
                "safe frames 2.2 us after the last ack carry the new values, and " + std::to_string(read_back) + " of " +
                    std::to_string(values.size()) + " read back");

    // With PLL B lost the MAC holds the PHY in reset, so a request waits in the PHY until the lock
    std::printf("  host request while PLL B is lost\n");
    bench.set_lock(false, false);
    bench.run_until([&] { return bench.top()->probe_mem_rst; }, 5 * kUs, "mem_clk reset from PLL B");
    bench.run_for(2 * kUs);
    bench.note_safe_value(7, 0x5a5a, INT64_MAX);
    bench.safe_values_written_fs = INT64_MAX / 2;
    auto lost = bench.port->post(true, 0x200 + 7, 0x5a5a, Apply::kNever, 0);
    bench.run_for(10 * kUs);
    const bool executed = lost->done;
    bench.set_lock(false, true);
    const int64_t lock_fs = bench.now();
    bench.run_until([&] { return !bench.top()->probe_mem_rst; }, 10 * kUs, "mem_clk release after PLL B lock");
    bench.port->settle();
    bench.safe_due_fs[7] = lost->acked_fs + 2200 * kNs;
    bench.safe_values_written_fs = lost->acked_fs;
    const uint32_t seven = bench.read(0x200 + 7);
    bench.check(!executed && lost->done && seven == 0x5a5a,
                std::string("a safe-value write sent while PLL B was lost ") +
                    (executed ? "reached the register bus during the loss"
                              : "reached the register bus " + std::to_string(double(lost->acked_fs - lock_fs) / kUs) +
                                    " us after the lock") +
                    " (channel 7 reads " + hex(seven) + ")");
    bench.write(reg::kCommand, reg::kCommandFaultClear, Apply::kNever);
    bench.run_for(2200 * kNs);
    bench.first_safe_frame_fs = -1;
    bench.run_for(5 * kUs);
    bench.check(bench.first_safe_frame_fs > 0, "safe frames again after PLL B locked, with channel 7 at 0x5a5a");
    summary(bench);
}

#ifdef TB_DIRECT_REGISTERS
// Writes that the design used to hold without an ack: a shadow write while a swap waits on a
// stopped plant, shadow writes acked around the commit, and safe values during a mem_clk reset
// and while PLL B is lost
void scenario_direct_held_writes(Bench& bench) {
    constexpr uint32_t kShadowWord = reg::kEngineBank + 0x4000 + 0x7d;
    const int64_t cycle = 200 * kNs / 18;

    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    auto plant = image("inverter_rl");
    bench.start_plant(plant);
    bench.schedule_gates(stimulus("inverter_rl").gates, bench.now());
    bench.run_substeps(20);

    // A swap on a stopped plant waits for the restart, and the refused write leaves the bus free for it
    std::printf("  shadow write while a swap waits on a stopped plant\n");
    bench.load_image(plant);
    bench.write(reg::kControl, 0, Apply::kPlanned);
    bench.run_substeps(4);
    bench.write(reg::kCommand, reg::kCommandSwap);
    bench.run_substeps(60);
    auto stuck = bench.post(true, kShadowWord, 0x20, Apply::kNextStep, 20);
    bench.run_until([&] { return stuck->done; }, 2 * kUs, "shadow write on a stopped plant");
    const uint32_t waiting = bench.read(reg::kStatus);
    bench.check(stuck->acked && (waiting & reg::kStatusSwapPending) && (waiting & reg::kStatusRefused),
                std::string("shadow write during a swap on a stopped plant ") +
                    (stuck->acked ? "acked in " + std::to_string((stuck->acked_fs - stuck->issued_fs) / kNs) + " ns"
                                  : "not acked") + " and refused (status " + hex(waiting) + ")");
    bench.resume_at_restart = true;
    bench.model_checks = false;
    bench.write(reg::kControl, 1);
    bench.write(reg::kCommand, reg::kCommandRestart, Apply::kAtRestart);
    // The slow unit's restart load takes about 13 sub-steps before the restart step
    bench.run_substeps(20);
    const uint32_t restarted = bench.read(reg::kStatus);
    bench.check((restarted & reg::kStatusSwapPending) == 0 && (restarted & reg::kStatusRefused) &&
                    (bench.model.read(reg::kStatus) & reg::kStatusRefused),
                "the restart committed the swap, and bit 6 stays set in the design and the model (status " +
                    hex(restarted) + ")");
    bench.write(reg::kCommand, reg::kCommandRefusedClear);
    bench.write(kShadowWord, 0x20);
    bench.run_substeps(2);
    bench.check((bench.read(reg::kStatus) & reg::kStatusRefused) == 0 &&
                    (bench.model.read(reg::kStatus) & reg::kStatusRefused) == 0,
                "after the clear the same write is taken");

    // Acks from 4 cycles before to 4 cycles after the first cycle of the commit step's sub-step
    std::printf("  shadow writes acked around the commit\n");
    std::map<int, int> outcomes;
    for (int phase = 10; phase <= 19; phase++) {
        wait_offset(bench, 3);
        bench.write(reg::kCommand, reg::kCommandSwap);
        const uint32_t commit = (bench.top()->probe_step_index / 50 + 1) * 50;
        const int post_phase = phase % 18;
        const uint32_t post_step = phase < 18 ? commit - 1 : commit;
        int64_t tick_fs = -1;
        auto watch_tick = [&] {
            if (tick_fs < 0 && bench.top()->probe_tick && bench.top()->probe_step_index == commit)
                tick_fs = bench.now();
        };
        bench.run_until([&] {
            watch_tick();
            return bench.top()->solve_clk && bench.top()->probe_step_index == post_step &&
                   bench.top()->probe_phase == post_phase;
        }, 15 * kUs, "phase " + std::to_string(phase));
        auto access = bench.post(true, kShadowWord, 0x20, Apply::kNextStep, 20);
        bench.run_until([&] {
            watch_tick();
            return access->done && tick_fs >= 0;
        }, 2 * kUs, "write around the commit");
        const int offset = int(std::llround(double(access->acked_fs - tick_fs) / double(cycle)));
        bench.run_substeps(2);
        const bool design = bench.read(reg::kStatus) & reg::kStatusRefused;
        const bool model = bench.model.read(reg::kStatus) & reg::kStatusRefused;
        bench.check(access->acked && design == model && design == (offset < 0),
                    "shadow write acked " + std::to_string(offset) + " cycles from the commit step: design " +
                        (design ? "refused" : "took") + " it, model " + (model ? "refused" : "took") + " it");
        outcomes[offset] = design;
        bench.write(reg::kCommand, reg::kCommandRefusedClear);
    }
    bench.check(outcomes.count(-1) && outcomes.count(0), "acks in the last cycle before the commit and in its first cycle were tried (" +
                                                              std::to_string(outcomes.size()) + " offsets)");
    compare_states(bench, {0});

    // Safe values written all through a mem_clk reset, up to its last cycles
    std::printf("  safe-value writes during a mem_clk reset\n");
    bench.expect_safe_state(true);
    bench.model_checks = false;
    bench.write(0x00009, 1u << 2, Apply::kNever);
    bench.run_until([&] { return bench.top()->probe_mem_rst; }, 5 * kUs, "mem_clk reset");
    std::vector<std::pair<int, uint16_t>> written;
    int slow_acks = 0;
    int64_t last_in_reset = -1;
    for (int round = 0; bench.top()->probe_mem_rst && round < 32; round++) {
        const int channel = (5 * round + 1) % 32;
        const uint16_t value = uint16_t(0x9000 + 0x0123 * round);
        auto access = bench.post(true, 0x200 + channel, value, Apply::kNever, 12);
        bench.run_until([&] { return access->done; }, 1 * kUs, "safe-value write");
        if (!access->acked || access->acked_fs - access->issued_fs > 6 * cycle)
            slow_acks++;
        if (access->acked && bench.top()->probe_mem_rst)
            last_in_reset = access->acked_fs;
        written.push_back({channel, value});
    }
    bench.run_until([&] { return !bench.top()->probe_mem_rst; }, 5 * kUs, "mem_clk release");
    const int64_t release_fs = bench.now();
    for (const auto& [channel, value] : written)
        bench.note_safe_value(channel, value, release_fs + 2200 * kNs);
    bench.check(slow_acks == 0 && written.size() >= 2,
                std::to_string(written.size()) + " safe-value writes during the mem_clk reset, " +
                    std::to_string(slow_acks) + " without an ack within 6 cycles, " +
                    (last_in_reset < 0 ? std::string("none acked in the reset")
                                       : "the last one acked " + std::to_string((release_fs - last_in_reset) / kNs) +
                                             " ns before the release"));
    bench.run_for(2200 * kNs);
    bench.first_safe_frame_fs = -1;
    bench.run_for(3 * kUs);
    int read_back = 0;
    for (const auto& [channel, value] : written)
        read_back += bench.read(0x200 + uint32_t(channel)) == bench.safe_table.safe_value(channel);
    bench.check(bench.first_safe_frame_fs > release_fs && read_back == int(written.size()),
                "safe frames 2.2 us after the release carry the values written in the reset, and " +
                    std::to_string(read_back) + " of " + std::to_string(written.size()) + " read back");

    // With PLL B lost the mem_clk domain stays in reset; safe values and reads must still get their ack
    std::printf("  safe-value write while PLL B is lost\n");
    bench.set_lock(false, false);
    bench.run_until([&] { return bench.top()->probe_mem_rst; }, 5 * kUs, "mem_clk reset from PLL B");
    bench.run_for(2 * kUs);
    auto lost = bench.post(true, 0x200 + 7, 0x5a5a, Apply::kNever, 20);
    bench.run_until([&] { return lost->done; }, 2 * kUs, "safe-value write without PLL B");
    const uint32_t identity = bench.read(reg::kIdentity, 20);
    const uint32_t seven = bench.read(0x200 + 7, 20);
    bench.check(lost->acked && bench.top()->probe_mem_rst && identity == reg::kIdentityValue && seven == 0x5a5a,
                "with PLL B lost a safe-value write and two reads were acked (channel 7 reads " + hex(seven) + ")");
    bench.set_lock(false, true);
    bench.run_until([&] { return !bench.top()->probe_mem_rst; }, 10 * kUs, "mem_clk release after PLL B lock");
    bench.note_safe_value(7, 0x5a5a, bench.now() + 2200 * kNs);
    bench.write(reg::kCommand, reg::kCommandFaultClear, Apply::kNever);
    bench.run_for(2200 * kNs);
    bench.first_safe_frame_fs = -1;
    bench.run_for(5 * kUs);
    bench.check(bench.first_safe_frame_fs > 0, "safe frames again after PLL B locked, with channel 7 at 0x5a5a");
    summary(bench);
}

#endif

// Reset each domain alone while host traffic runs, then clear the fault one datagram behind a second
// reset request and bring the plant back
void scenario_resets(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    auto plant = image("inverter_rl");
    bench.start_plant(plant);
    bench.run_substeps(20);

    for (int domain : {0, 2, 1}) {
        const char* name = domain == 0 ? "gate_clk" : domain == 1 ? "solve_clk" : "mem_clk";
        std::printf("  reset of %s alone during traffic\n", name);
        bench.expect_safe_state(true);
        bench.model_checks = false;

        // Keep reads of the identity register and safe-value writes going through the reset
        int good = 0, bad = 0;
        const auto pulses_before = bench.reset_pulses;
        bench.first_trip_fs = -1;
        bench.first_safe_frame_fs = -1;
        const int failures_before = bench.failed();
        auto request = bench.port->post(true, 0x00009, 1u << domain, Apply::kNever, 0);
        bench.run_until([&] { return request->done; }, 20 * kUs, std::string(name) + " reset request");
        const int64_t reset_fs = request->acked_fs;
        for (int round = 0; bench.now() < reset_fs + 12 * kUs; round++) {
            const uint32_t identity = bench.read(reg::kIdentity);
            bench.write(0x200 + uint32_t(round % 32), bench.safe_table.safe_value(round % 32), Apply::kNever);
            identity == reg::kIdentityValue ? good++ : bad++;
        }
        const double trip = bench.first_trip_fs < 0 ? -1 : double(bench.first_trip_fs - reset_fs) / kNs;
        bench.check(trip > 0 && trip <= 10000, std::string(name) + " reset: trip asserted " + std::to_string(trip) +
                                                   " ns after the reset request, limit 10000 ns");
        if (domain != 1)
            bench.check((bench.read(reg::kStatus) & 1) == 0, std::string(name) + " reset halted the plant");

        std::string others;
        for (int other = 0; other < 3; other++)
            others += " " + std::to_string(bench.reset_pulses[other] - pulses_before[other]);
        bench.check(bench.reset_pulses[domain] - pulses_before[domain] == 1 &&
                        bench.reset_pulses[0] + bench.reset_pulses[1] + bench.reset_pulses[2] ==
                            pulses_before[0] + pulses_before[1] + pulses_before[2] + 1,
                    std::string(name) + " reset alone (gate_clk, solve_clk and mem_clk resets:" + others + ")");
        bench.check(bad == 0 && good > 0 && bench.failed() == failures_before,
                    std::string(name) + " reset: " + std::to_string(good) + " host reads good, " + std::to_string(bad) +
                        " wrong, every safe-value write answered" + (domain == 1 ? " after the session was opened again" : ""));

        // A fault clear one datagram behind a second reset request removes the fault
        int64_t rise_fs = -1, release_fs = -1;
        auto in_reset = [&] {
            return domain == 0 ? bench.top()->probe_gate_rst : domain == 1 ? bench.top()->probe_solve_rst : bench.top()->probe_mem_rst;
        };
        bench.edge_hook = [&](Clock clock, int direction) {
            if (clock != kSolve || direction < 0)
                return;
            if (rise_fs < 0 && in_reset())
                rise_fs = bench.now();
            if (rise_fs >= 0 && release_fs < 0 && !in_reset())
                release_fs = bench.now();
        };
        if (domain == 2)
            bench.set_drift(kSup, 1e6 / 0.85 - 1e6);
        auto second = bench.port->post(true, 0x00009, 1u << domain, Apply::kNever, 0);
        auto clear = bench.port->post(true, reg::kCommand, reg::kCommandFaultClear, Apply::kNever, 0);
        bench.run_until([&] { return clear->done || bench.now() > second->issued_fs + 50 * kUs; }, 60 * kUs, "fault clear");
        bench.port->settle();
        bench.edge_hook = nullptr;
        bench.set_drift(kSup, 0);
        bench.run_for(1 * kUs);
        const uint32_t left = bench.read(reg::kFaults);
        if (domain == 1) {
            // The clear was sent in the old session, which the reset ended, so it must not have run
            bench.check(!clear->done && left == kDomainResetFault,
                        "a fault clear one datagram behind the solve_clk reset request was " +
                            std::string(clear->done ? "executed" : "not executed") + " (faults " + hex(left) + ")");
            bench.write(reg::kCommand, reg::kCommandFaultClear, Apply::kNever);
            bench.run_for(1 * kUs);
            const uint32_t cleared = bench.read(reg::kFaults);
            bench.check(cleared == 0, "a fault clear in the new session leaves no fault (faults " + hex(cleared) + ")");
            bench.model = dovetail::Model();
            bench.configure_outputs(state_sources({0}), 0x4000);
        } else {
            bench.check(clear->done && rise_fs > 0 && release_fs > rise_fs && clear->acked_fs > release_fs && left == 0,
                        std::string("fault clear acked ") + std::to_string((clear->acked_fs - second->acked_fs) / kNs) +
                            " ns after the " + name + " reset request and " +
                            std::to_string((clear->acked_fs - release_fs) / kNs) + " ns after the release" +
                            (domain == 2 ? " with sup_clk 15% slow" : "") + " leaves no fault (faults " + hex(left) + ")");
        }

        // Drop what is left of the previous stimulus, so that the pins are idle for the alignment burst
        bench.clear_gate_events();
        for (int pin = 0; pin < 52; pin++)
            bench.set_pin(pin, 0);
        bench.run_substeps(2);

        // Bring the plant back; the safe state may end only with the fault clear and restart
        bench.calibrate();
        if (domain == 1)
            bench.start_plant(plant);
        else {
            // The design may take a step after the reset that the model never takes, so compare again from the restart step
            bench.resume_at_restart = true;
            bench.expect_safe_state(false);
            bench.write(reg::kCommand, reg::kCommandFaultClear);
            bench.write(reg::kCommand, reg::kCommandRestart, Apply::kAtRestart);
        }
        const uint64_t steps_before = bench.steps_compared;
        const uint64_t words_before = bench.words_checked;
        bench.schedule_gates(stimulus("inverter_rl").gates, bench.now() + 10 * kNs);
        bench.run_substeps(75);
        const uint64_t steps = bench.steps_compared - steps_before;
        const uint64_t words = bench.words_checked - words_before;
        bench.check(steps >= 50 && words >= 700, std::string("after the ") + name + " reset the model compared " +
                                                      std::to_string(steps) + " steps and " + std::to_string(words) + " words");
    }
    summary(bench);
}

#ifdef TB_DIRECT_REGISTERS
// Reset each domain alone while register traffic runs, and issue a request in
// the first cycle after the reset ends
void scenario_direct_resets(Bench& bench) {

    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    auto plant = image("inverter_rl");
    bench.start_plant(plant);
    bench.run_substeps(20);

    for (int domain : {0, 2, 1}) {
        const char* name = domain == 0 ? "gate_clk" : domain == 1 ? "solve_clk" : "mem_clk";
        std::printf("  reset of %s alone during traffic\n", name);
        bench.expect_safe_state(true);
        bench.model_checks = false;

        // Keep reads of the identity register and safe-value writes going through the reset
        int good = 0, bad = 0, lost = 0;
        const auto pulses_before = bench.reset_pulses;
        const int64_t reset_fs = bench.now();
        bench.first_trip_fs = -1;
        bench.first_safe_frame_fs = -1;
        bench.write(0x00009, 1u << domain, Apply::kNever);
        for (int round = 0; round < 200 && bench.now() < reset_fs + 12 * kUs; round++) {
            auto access = bench.post(false, reg::kIdentity, 0, Apply::kNever, 100);
            auto safe = bench.post(true, 0x200 + round % 32, bench.safe_table.safe_value(round % 32), Apply::kNever, 3000);
            bench.run_until([&] { return access->done && safe->done; }, 80 * kUs, "traffic");
            if (!access->acked || !safe->acked)
                lost++;
            else if (access->result == reg::kIdentityValue)
                good++;
            else
                bad++;
        }
        bench.run_until([&] { return bench.now() >= reset_fs + 12 * kUs; }, 20 * kUs, "12 us after the reset");
        const double trip = bench.first_trip_fs < 0 ? -1 : double(bench.first_trip_fs - reset_fs) / kNs;
        bench.check(trip > 0 && trip <= 10000, std::string(name) + " reset: trip asserted " + std::to_string(trip) +
                                                   " ns after the reset request, limit 10000 ns");
        if (domain != 1)
            bench.check((bench.read(reg::kStatus) & 1) == 0, std::string(name) + " reset halted the plant");

        std::string others;
        for (int other = 0; other < 3; other++)
            others += " " + std::to_string(bench.reset_pulses[other] - pulses_before[other]);
        bench.check(bench.reset_pulses[domain] - pulses_before[domain] == 1 &&
                        bench.reset_pulses[0] + bench.reset_pulses[1] + bench.reset_pulses[2] ==
                            pulses_before[0] + pulses_before[1] + pulses_before[2] + 1,
                    std::string(name) + " reset alone (gate_clk, solve_clk and mem_clk resets:" + others + ")");

        bench.check(bad == 0 && (domain == 1 || lost == 0),
                    std::string(name) + " reset: " + std::to_string(good) + " reads good, " + std::to_string(bad) +
                        " wrong, " + std::to_string(lost) + " dropped");

        if (domain != 1) {
            auto in_reset = [&] { return domain == 0 ? bench.top()->probe_gate_rst : bench.top()->probe_mem_rst; };

            // A clear issued while the domain is still in reset leaves bit 17 latched
            bench.write(0x00009, 1u << domain, Apply::kNever);
            bench.run_until([&] { return in_reset(); }, 5 * kUs, std::string(name) + " reset");
            bench.write(reg::kCommand, reg::kCommandFaultClear, Apply::kNever);
            const bool cleared_in_reset = in_reset();
            bench.run_until([&] { return !in_reset(); }, 5 * kUs, std::string(name) + " release");
            bench.run_for(1 * kUs);
            const uint32_t kept = bench.read(reg::kFaults);
            bench.check(cleared_in_reset && kept == kDomainResetFault,
                        std::string("fault clear during the ") + name + " reset leaves bit 17 latched (faults " +
                            hex(kept) + ")");

            // A clear issued at the first solve_clk edge after the reset ends removes it
            bench.write(0x00009, 1u << domain, Apply::kNever);
            bench.run_until([&] { return in_reset(); }, 5 * kUs, std::string(name) + " reset");
            bench.run_until([&] { return !in_reset(); }, 5 * kUs, std::string(name) + " release");
            const int64_t release_fs = bench.now();
            auto clear = bench.post(true, reg::kCommand, reg::kCommandFaultClear, Apply::kNever, 50);
            bench.run_until([&] { return clear->done; }, 2 * kUs, "fault clear after the release");
            const double issued = double(clear->issued_fs - release_fs) / kNs;
            bench.run_for(1 * kUs);
            const uint32_t left = bench.read(reg::kFaults);
            bench.check(clear->acked && issued < 12 && left == 0,
                        std::string("fault clear issued ") + std::to_string(issued) + " ns after the " + name +
                            " reset ended leaves no fault (faults " + hex(left) + ")");
        }

        // A clear written 0.5 us after the reset request removes it even with sup_clk 15% slow. Only
        // mem_clk takes this fourth reset, so that the solve_clk reset follows an odd number of gate_clk
        // resets and would replay one if the requests were lost in it.
        if (domain == 2) {
            bench.set_drift(kSup, 1e6 / 0.85 - 1e6);
            bench.write(0x00009, 1u << 2, Apply::kNever);
            bench.run_for(500 * kNs);
            bench.write(reg::kCommand, reg::kCommandFaultClear, Apply::kNever);
            bench.run_for(1 * kUs);
            const uint32_t late = bench.read(reg::kFaults);
            bench.set_drift(kSup, 0);
            bench.check(late == 0, "fault clear 0.5 us after the mem_clk reset request at sup_clk -15% leaves no fault (faults " +
                                       hex(late) + ")");
        }

        if (domain == 1) {
            bench.write(0x00009, 1u << 1, Apply::kNever, 50);
            bench.run_until([&] { return bench.top()->probe_solve_rst; }, 5 * kUs, "solve_clk reset");
            // Queue the requests during the reset, so the read goes out at the first edge without it
            auto first = bench.post(false, reg::kIdentity, 0, Apply::kNever, 50);
            auto clear = bench.post(true, reg::kCommand, reg::kCommandFaultClear, Apply::kNever, 50);
            bench.run_until([&] { return !bench.top()->probe_solve_rst; }, 5 * kUs, "solve_clk release");
            const int64_t release_fs = bench.now();
            bench.run_until([&] { return first->done && clear->done; }, 2 * kUs, "requests after the release");
            bench.check(first->acked && first->result == reg::kIdentityValue && first->issued_fs == release_fs,
                        "read issued at the first solve_clk edge after the reset ended returns the identity");
            bench.run_for(1 * kUs);
            const uint32_t left = bench.read(reg::kFaults);
            bench.check(clear->acked && left == 0,
                        "fault clear right after the solve_clk reset leaves no fault (faults " + hex(left) + ")");
            bench.model = dovetail::Model();
            bench.configure_outputs(state_sources({0}), 0x4000);
        }

        // Drop what is left of the previous stimulus, so that the pins are idle for the alignment burst
        bench.clear_gate_events();
        for (int pin = 0; pin < 52; pin++)
            bench.set_pin(pin, 0);
        bench.run_substeps(2);

        // Bring the plant back; the safe state may end only with the fault clear and restart
        bench.calibrate();
        if (domain == 1)
            bench.start_plant(plant);
        else {
            // The design may take a step after the reset that the model never takes, so compare again from the restart step
            bench.resume_at_restart = true;
            bench.write(reg::kCommand, reg::kCommandFaultClear);
            bench.write(reg::kCommand, reg::kCommandRestart, Apply::kAtRestart);
            bench.expect_safe_state(false);
        }
        const uint64_t steps_before = bench.steps_compared;
        const uint64_t words_before = bench.words_checked;
        bench.schedule_gates(stimulus("inverter_rl").gates, bench.now() + 10 * kNs);
        bench.run_substeps(75);
        const uint64_t steps = bench.steps_compared - steps_before;
        const uint64_t words = bench.words_checked - words_before;
        bench.check(steps >= 50 && words >= 700, std::string("after the ") + name + " reset the model compared " +
                                                      std::to_string(steps) + " steps and " + std::to_string(words) + " words");
    }
    summary(bench);
}

#endif

// Restart, then request a swap after a range of delays: during the drain, between the drain and the
// restart step, and after the restart step. The two banks start from different initial states.
void scenario_restart_swap(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0, 1}), 0x4000);
    bench.start_plant(image("inverter_rl"));
    bench.load_image(image("coupled"));
    bench.run_substeps(20);

    // Note the first restart step after each restart request
    int64_t restart_step_fs = -1;
    bench.edge_hook = [&](Clock clock, int direction) {
        if (clock == kSolve && direction > 0 && restart_step_fs < 0 && bench.top()->probe_tick &&
            bench.top()->probe_step_valid && bench.top()->probe_step_restart)
            restart_step_fs = bench.now();
    };

    // Find where the restart step falls, since the slow unit's load sets it
    auto probe = bench.post(true, reg::kCommand, reg::kCommandRestart, Apply::kAtRestart, 0);
    bench.run_until([&] { return probe->done; }, 20 * kUs, "restart request");
    restart_step_fs = -1;
    bench.run_until([&] { return restart_step_fs >= 0; }, 10 * kUs, "restart step");
    const int restart_ns = int((restart_step_fs - probe->acked_fs) / kNs);
    std::printf("  restart step %d ns after the restart request\n", restart_ns);
    bench.port->settle();
    bench.run_substeps(20);

    // The swap request follows the restart request on the wire, so the shortest delay is one datagram
    const int64_t latency = bench.port->latency(true);
    auto swap_after = [&](int64_t delay_fs, std::shared_ptr<Access>& restart) {
        const int64_t restart_ack = bench.now() + latency + 2 * kUs;
        restart = bench.port->post(true, reg::kCommand, reg::kCommandRestart, Apply::kAtRestart, restart_ack);
        restart_step_fs = -1;
        return bench.port->post(true, reg::kCommand, reg::kCommandSwap, Apply::kNextStep, delay_fs ? restart_ack + delay_fs : 0);
    };

    // Step by 200 ns, and by one solve_clk cycle around the restart step
    std::vector<int> delays = {0};
    for (int delay = 1000; delay <= restart_ns + 600; delay += 200)
        delays.push_back(delay);
    for (int delay = restart_ns - 50; delay <= restart_ns + 150; delay += 11)
        delays.push_back(delay);
    int shortest = -1;
    for (int delay : delays) {
        const uint64_t steps_before = bench.steps_compared;
        const uint64_t states_before = bench.states_compared;
        std::shared_ptr<Access> restart;
        auto swap = swap_after(int64_t(delay) * kNs, restart);
        bench.run_until([&] { return swap->done && restart->done; }, 20 * kUs, "restart and swap requests");
        const int64_t swap_fs = swap->acked_fs;
        const int64_t restart_fs = restart->acked_fs;
        if (delay == 0) {
            shortest = int((swap_fs - restart_fs) / kNs);
            std::printf("  shortest delay from restart to swap request over the pins: %d ns\n", shortest);
        }

        // A swap before the restart step joins it, a later one commits at step 50
        bench.run_until([&] { return bench.now() >= swap_fs + 400 * kNs; }, 1 * kUs, "swap request");
        bench.run_until([&] { return !bench.top()->probe_swap_pending; }, 30 * kUs, "swap commit");
        bench.run_substeps(30);
        bench.port->settle();
        const bool joined = restart_step_fs < 0 || restart_step_fs > swap_fs;
        const uint32_t index = bench.read(reg::kLastSwap);
        const uint32_t model_index = bench.model.read(reg::kLastSwap);
        bench.check(index == model_index && index == (joined ? 0u : 50u) && bench.steps_compared - steps_before >= 10 &&
                        bench.states_compared - states_before >= 10,
                    "swap acked " + std::to_string((swap_fs - restart_fs) / kNs) + " ns after the restart request, " +
                        (joined ? "before" : "after") + " the restart step, committed at step " +
                        std::to_string(index) + ", model " + std::to_string(model_index) + ", " +
                        std::to_string(bench.steps_compared - steps_before) + " steps compared");
    }
    bench.edge_hook = nullptr;
    compare_states(bench, {0, 1});
    summary(bench);
}

// Change D while the gates move: the plant's PWM on engine 0, and short pulses and runs that
// end at the last samples before each change on the upper pins of engines 2 and 3, which no
// plant uses. A restart can move a fall up to 14 samples
// later, to sample 0 of the next record, so a pulse starts at least 75 samples after the last
// one to keep every record below the overflow. One pin of a pair never shoots through.
void scenario_deglitch(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    bench.start_plant(image("inverter_rl"));
    const int64_t start = bench.now();
    bench.schedule_gates(stimulus("inverter_rl").gates, start);

    const int64_t sample_fs = 10 * kNs / 3;
    std::vector<dovetail::GateEvent> pulses;
    uint32_t seed = 20261221;
    auto draw = [&](uint32_t range) {
        seed = seed * 1103515245u + 12345u;
        return int64_t((seed >> 8) % range);
    };

    // Every change of parity in the short run; 240 random settings, 0 included, in the long run
    std::vector<int> settings = {15, 1, 8, 2, 15, 6, 3, 12, 4, 9, 14, 5};
    if (options.full) {
        settings.clear();
        for (int index = 0; index < 240; index++)
            settings.push_back(int(draw(16)));
    }
    const int64_t span = int64_t(settings.size() + 2) * 2 * kUs;
    for (int pin = 24; pin < 44; pin += 2)
        for (int64_t time = start + 200 * kNs + draw(60) * sample_fs; time < start + span;) {
            const int64_t width = (1 + draw(30)) * sample_fs + draw(3000000);
            pulses.push_back({time, pin, 1});
            pulses.push_back({time + width, pin, 0});
            time += width + (75 + draw(40)) * sample_fs;
        }
    bench.schedule_gates(pulses, 0);

    // Note the gate phase at which each new D reaches gate capture; it is taken at phase 27
    std::vector<int> arrivals;
    int previous = -1;
    bench.edge_hook = [&](Clock clock, int direction) {
        if (clock != kGate || direction < 0)
            return;
        const int value = bench.top()->probe_deglitch_gate;
        if (previous >= 0 && value != previous)
            arrivals.push_back(bench.top()->probe_gate_phase);
        previous = value;
    };

    // Write each setting at another phase of the sub-step
    for (size_t index = 0; index < settings.size(); index++) {
        bench.run_substeps(9);
        const uint64_t before = bench.records_checked;
        const int old_length = std::max(1, index ? settings[index - 1] : 4);
        const int phase = int(index % 12) * 3 / 2;
        const int64_t boundary = bench.record_start_fs(uint64_t(bench.change_deglitch(settings[index], phase)));

        // Complete a run of the old D at the last sample before the change on pin 44, and one sample earlier on pin 46
        for (const auto& [pin, first] : {std::pair<int, int>{44, old_length}, {46, old_length + 1}}) {
            const int64_t rise = boundary - first * sample_fs - 3 * kNs;
            bench.schedule_gates({{rise, pin, 1}, {rise + 40 * sample_fs, pin, 0}}, 0);
        }
        bench.run_substeps(1);
        std::printf("  D = %d written for phase %d, %llu records compared so far\n", settings[index], phase,
                    (unsigned long long)before);
    }
    bench.run_substeps(10);
    bench.edge_hook = nullptr;
    size_t changes = 0;
    for (size_t index = 0; index < settings.size(); index++)
        changes += settings[index] != (index ? settings[index - 1] : 4);
    const int latest = arrivals.empty() ? 99 : *std::max_element(arrivals.begin(), arrivals.end());
    const int earliest = arrivals.empty() ? 99 : *std::min_element(arrivals.begin(), arrivals.end());
    bench.check(arrivals.size() == changes && latest <= 25,
                std::to_string(arrivals.size()) + " of " + std::to_string(changes) +
                    " new settings reached gate capture in gate phases " + std::to_string(earliest) + " to " +
                    std::to_string(latest) + ", at least two cycles before phase 27");
    bench.check(bench.model.read(dovetail::reg::kDeglitch) == uint32_t(settings.back()) &&
                    bench.read(dovetail::reg::kDeglitch) == uint32_t(settings.back()),
                "deglitch register reads " + std::to_string(settings.back()));
    compare_states(bench, {0});
    summary(bench);
}

void scenario_drift(Bench& bench) {
    bench.set_drift(kMem, 300);
    bench.set_drift(kEth, -250);
    bench.set_drift(kSup, 900);
    bench.calibrate();
    bench.configure_outputs(state_sources({0, 1}), 0x4000);
    bench.start_plant(image("inverter_rl"));
    bench.schedule_gates(stimulus("inverter_rl").gates, bench.now());
    for (int round = 0; round < 6; round++) {
        bench.run_substeps(60);
        bench.shift_phase(kMem, 1700000 + round * 900000);
    }
    summary(bench);
}

// Every link channel on the states of engine 0, word for word with the model. Only the full-size
// plant fills all 16 rows, so the long run takes it.
void scenario_export_link(Bench& bench) {
    if (options.full)
        plant_run(bench, "full_size", "", 2000, {0}, true);
    else
        plant_run(bench, "inverter_rl", "", 400, {0}, false);
}

// Gate-to-analog latency with every link channel on the states of engine 0, traced as in the latency scenario
void scenario_export_latency(Bench& bench) {
    const auto plan = latency_plan(false);
    const auto sources = state_sources({0});
    std::printf("  %zu edge positions at D = 15, channel c on state c mod 16 of engine 0\n", plan.size());

    std::printf("  run without the edges\n");
    Bench reference("export latency reference");
    std::vector<LatencyTrace> without(plan.size());
    {
        HostAttachment attachment(reference);
        attachment.host.connect(false);
        latency_script(reference, false, plan, [&](size_t index, LatencyTrace& trace) { without[index] = std::move(trace); },
                       sources);
    }
    bench.absorb(reference);

    std::printf("  run with the edges\n");
    int64_t worst = 0, best = INT64_MAX;
    int bad = 0;
    uint32_t changed = 0;
    latency_script(bench, true, plan, [&](size_t index, LatencyTrace& trace) {
        const LatencyPoint& point = plan[index];
        if (trace.edge != without[index].edge) {
            bench.error("edge times differ between the benches at point " + std::to_string(index));
            return;
        }
        const LatencyStages stages = trace_latency(trace, without[index]);
        const bool traced = stages.close && stages.read && stages.state && stages.set && stages.take;

        // Find the earliest word that differs, which must leave after the changed set was taken
        int64_t earliest_start = INT64_MAX;
        int earliest_channel = -1;
        for (const auto& [key, value] : trace.words) {
            auto match = without[index].words.find(key);
            if (match != without[index].words.end() && match->second != value && key.second < earliest_start) {
                earliest_start = key.second;
                earliest_channel = key.first;
            }
        }
        const bool causal = earliest_channel >= 0 && stages.take && earliest_start > stages.take;

        // Channels 0 and 16 read leg A current, which the edge changes in the first step after it
        const bool ok = traced && causal && (stages.changed & 0x10001) == 0x10001 && stages.stamp == point.position &&
                        stages.last < kLatencyLimit;
        char text[280];
        std::snprintf(text, sizeof text,
                      "%s sample %d: %d channels changed (mask %08x), earliest channel %d from %.1f ns, set taken at %.1f ns, "
                      "first word ends %.1f, last %.1f ns",
                      point.condition.c_str(), point.position, stages.channels, stages.changed, earliest_channel,
                      double(earliest_start - trace.edge) / kNs, double(stages.take - trace.edge) / kNs,
                      double(stages.first) / kNs, double(stages.last) / kNs);
        if (!ok) {
            bad++;
            bench.error(std::string("export latency ") + text);
        } else {
            std::printf("  latency %s\n", text);
        }
        changed |= stages.changed;
        worst = std::max(worst, stages.last);
        best = std::min(best, stages.last);
    }, sources);
    char text[200];
    std::snprintf(text, sizeof text, "latency with 32 channels on engine 0 over %zu points: %.1f to %.1f ns, limit 1453.2 ns",
                  plan.size(), double(best) / kNs, double(worst) / kNs);
    bench.check(bad == 0 && worst > 0 && worst < kLatencyLimit, text);
    std::printf("  channels changed by an edge in some point: mask %08x\n", changed);
    summary(bench);
}

// Every link channel on a node of the coupled plant's slow network, word for word with the model
void scenario_export_nodes(Bench& bench) {
    std::vector<std::pair<int, int>> nodes;
    for (int channel = 0; channel < 32; channel++)
        nodes.push_back({128 + channel % 7, 0});
    bench.calibrate();
    bench.configure_outputs(nodes, 0x4000);
    bench.start_plant(image("coupled", true));
    bench.schedule_gates(stimulus("coupled").gates, bench.now());
    const int substeps = options.full ? 4000 : 400;
    std::printf("  running coupled with its slow network for %d sub-steps, channel c on node c mod 7\n", substeps);
    bench.run_substeps(substeps);
    bench.check(bench.link_interruptions() == 0,
                "link kept its frames (" + std::to_string(bench.link_interruptions()) + " interruptions)");
    summary(bench);
}

constexpr uint32_t kSnapshotNodes = 2;
constexpr uint32_t kSnapshotStatus = 0x00410;
constexpr uint32_t kSnapshotSlowStep = 0x00411;
constexpr uint32_t kNodeRegisters = 0x00480;
constexpr uint32_t kScopeFaultMask = 0x00027;
constexpr uint32_t kScopeTriggerFault = 2;

std::string word_hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "%08x", value);
    return text;
}

// The model's node solutions by slow step, kept for as long as this object lives
struct Solutions {
    explicit Solutions(Bench& watched) : bench(watched), host_hook(watched.step_hook) {
        bench.step_hook = [this](uint64_t sequence, const dovetail::StepResult& result) {
            if (host_hook)
                host_hook(sequence, result);
            if (result.slow_solved)
                voltages[result.n / 50] = bench.model.slow_voltages();
        };
    }
    ~Solutions() { bench.step_hook = host_hook; }
    Solutions(const Solutions&) = delete;
    Solutions& operator=(const Solutions&) = delete;

    Bench& bench;
    std::function<void(uint64_t, const dovetail::StepResult&)> host_hook;
    std::map<uint64_t, std::array<int32_t, dovetail::kNodes>> voltages;
};

// Clear run so that the last step sits at the given offset of its slow step, and check that the design
// and the model stand after the same step. The run bit reaches the step planned at the end of the
// sub-step of its ack, so the ack is placed in the sub-step of offset - 1. With own_words the bench
// stops comparing link words before the last step can reach the link, and the scenario compares them.
uint32_t pause_at(Bench& bench, int offset, bool own_words = false) {
    const int ahead = int(bench.port->latency(true) / (200 * kNs)) + 2;
    wait_offset(bench, (offset + 49 - ahead) % 50);
    auto request = bench.post_in_phase(true, reg::kControl, 0, Apply::kPlanned, kSourcePhase, ahead);
    bench.run_until([&] { return request->done; }, 20 * kUs, "run bit cleared on the register bus");
    const uint32_t last = uint32_t(request->step + 1);
    bench.run_until([&] { return bench.step_index.count(bench.sequence) && bench.step_index[bench.sequence] == last; },
                    1 * kUs, "step " + std::to_string(last));
    if (own_words) {
        bench.run_for(300 * kNs);
        bench.model_checks = false;
    }
    bench.port->settle();
    bench.run_substeps(2);

    const uint32_t design = bench.read(reg::kSubstep);
    const uint64_t model = bench.step_index[bench.sequence];
    bench.check(request->step % 50 == (offset + 49) % 50 && design == last && model == last,
                "run cleared in phase " + std::to_string(request->phase) + " of step " + std::to_string(request->step) +
                    ", the design stands after step " + std::to_string(design) + ", the model after step " +
                    std::to_string(model));
    return design;
}

// Stop the coupled plant after step 50m + 47, 49 and 48 in turn, stand still for 30 us and resume. The
// solution V(m + 1) and every step after it must equal the model, as without the stop. Offset 48 comes
// last, because a wrong solution spoils every later step.
void scenario_pause_solution(Bench& bench) {
    bench.calibrate();
    bench.configure_outputs(state_sources({0, 1}), 0x4000);
    bench.start_plant(image("coupled"));
    bench.schedule_gates(stimulus("coupled").gates, bench.now());
    Solutions solutions(bench);
    bench.run_substeps(60);

    for (int offset : {47, 49, 48}) {
        // Ask for a node snapshot before the stop, so that the buffer takes the next stream, V(m + 1)
        wait_offset(bench, 25);
        bench.write(reg::kEngineState, kSnapshotNodes, Apply::kNever);
        const uint32_t last = pause_at(bench, offset);
        const uint64_t next = last / 50 + 1;
        std::printf("  standing still after step %u for 30 us\n", last);
        bench.run_for(30 * kUs);

        // Read the nodes before the bench compares the steps that use them, so that a wrong solution
        // is the first failure
        bench.model_checks = false;
        bench.write(reg::kControl, 1);
        uint32_t status = 0;
        for (int poll = 0; poll < 30 && !(status & 2); poll++)
            status = bench.read(kSnapshotStatus);
        const uint32_t slow = bench.read(kSnapshotSlowStep);
        std::vector<uint32_t> nodes;
        host_client(bench).read(kNodeRegisters, dovetail::kNodes, &nodes);

        // Compare every node of the snapshot with the model's solution
        const auto found = solutions.voltages.find(next);
        int differ = 0;
        std::string first;
        for (size_t node = 0; found != solutions.voltages.end() && node < nodes.size(); node++) {
            const uint32_t model = uint32_t(found->second[node]);
            if (nodes[node] == model)
                continue;
            if (differ++ == 0)
                first = ", first node " + std::to_string(node) + " reads " + word_hex(nodes[node]) + ", model " +
                        word_hex(model);
        }
        bench.check((status & 2) && slow == next && found != solutions.voltages.end() &&
                        nodes.size() == dovetail::kNodes && differ == 0,
                    "nodes of slow step " + std::to_string(next) + " after a stop at step " + std::to_string(last) +
                        ", offset " + std::to_string(offset) + ": snapshot of slow step " + std::to_string(slow) +
                        " (status " + hex(status) + "), " + std::to_string(differ) + " of " +
                        std::to_string(nodes.size()) + " differ from the model" + first);

        // Compare every step again from the next one on
        bench.checks_from_sequence = bench.sequence + 1;
        bench.model_checks = true;
        const uint64_t states_before = bench.states_compared;
        bench.run_substeps(100);
        bench.check(bench.states_compared - states_before >= 90,
                    std::to_string(bench.states_compared - states_before) + " engine states compared after the resume");
    }
    compare_states(bench, {0, 1});
    summary(bench);
}

// Halt the plant with the host watchdog between the plan of a step and its tick. The halt is timed
// for the middle of the sub-step of an odd step k, so that the step planned before it, k + 1, is even
// and would form a scope set. The register 0x00006, the state registers and the scope record must
// all show step k as the last one run.
void scenario_watchdog_halt(Bench& bench) {
    auto& host = *static_cast<hosttb::HostBench*>(bench.port);
    bench.calibrate();
    bench.configure_outputs(state_sources({0}), 0x4000);
    bench.start_plant(image("inverter_rl"));
    bench.schedule_gates(stimulus("inverter_rl").gates, bench.now());

    // Check that 0x00006 names the last step whose states the engines delivered, and that the state
    // registers hold the model's states after it
    auto check_last_step = [&](const std::string& when) {
        const uint32_t design_n = bench.read(reg::kSubstep);
        const uint32_t ran = uint32_t(bench.step_index[bench.last_states_sequence]);
        std::vector<uint32_t> registers;
        host_client(bench).read(reg::kEngineState, 16, &registers);
        int64_t held_states = -1;
        for (auto it = bench.states.rbegin(); it != bench.states.rend() && bench.step_index[it->first] + 8 > ran; ++it) {
            bool same = registers.size() == 16;
            for (size_t state = 0; same && state < 16; state++)
                same = int32_t(registers[state]) == it->second[0][state];
            if (same) {
                held_states = int64_t(bench.step_index[it->first]);
                break;
            }
        }
        bench.check(design_n == ran && held_states == int64_t(ran),
                    "0x00006 reads " + std::to_string(design_n) + " " + when +
                        ", the engines last delivered states for step " + std::to_string(ran) +
                        ", and the state registers equal the model after step " + std::to_string(held_states));
        return ran;
    };

    // Try the check on a plain stop first
    bench.run_substeps(40);
    bench.write(reg::kControl, 0, Apply::kPlanned);
    bench.run_substeps(4);
    check_last_step("after run was cleared");
    bench.write(reg::kControl, 1);

    // Probe the states of engine 0 at shifts 0 and 12
    hosttb::ProbeSetup probes;
    for (int probe = 0; probe < hosttb::kProbes; probe++) {
        probes.source[probe] = uint8_t(probe % 16);
        probes.shift[probe] = probe < 16 ? 0 : 12;
    }
    host.configure_probes(probes);

    // Trigger on the watchdog fault, with 20 of 50 sets before it
    bench.write(host.scope.pretrigger, 20, Apply::kNever);
    bench.write(host.scope.length, 50, Apply::kNever);
    bench.write(host.scope.trigger_select, kScopeTriggerFault, Apply::kNever);
    bench.write(kScopeFaultMask, dovetail::fault::kWatchdog, Apply::kNever);
    host.scope_command(host.scope.arm);
    bench.check(host.scope_state() == host.scope.armed, "scope armed on the watchdog fault");
    bench.run_substeps(40);

    // Note the last host_alive, the rise of host_timeout and the trip, each with its step and phase
    struct Mark {
        int64_t fs = -1;
        uint32_t step = 0;
        int phase = -1;
        bool valid = false;
    };
    Mark alive, timeout, trip;
    auto mark = [&](Mark& at) {
        at.fs = bench.now();
        at.step = bench.top()->probe_step_index;
        at.phase = bench.top()->probe_phase;
        at.valid = bench.top()->probe_step_valid;
    };
    bench.edge_hook = [&](Clock clock, int direction) {
        if (clock != kSolve || direction < 0)
            return;
        if (bench.top()->probe_host_alive)
            mark(alive);
        if (bench.top()->probe_host_timeout && timeout.fs < 0)
            mark(timeout);
        if (bench.top()->trip_n != 3 && trip.fs < 0)
            mark(trip);
    };

    // Measure how long a read's ack follows its host_alive
    const int64_t cycle = bench.solve_cycle_fs();
    auto first = bench.post_in_phase(false, reg::kIdentity, 0, Apply::kNever, 9);
    bench.run_until([&] { return first->done; }, 20 * kUs, "identity read on the register bus");
    bench.port->settle();
    const int lead = int(std::llround(double(first->acked_fs - alive.fs) / double(cycle)));
    std::printf("  a read is acked %d cycles after its host_alive\n", lead);

    // host_timeout rises 90 T + 2 = 272 cycles (15 sub-steps and 2 cycles) after the last host_alive.
    // A read after the timeout write places that host_alive in phase 0 of an even step, so that the
    // timeout rises in phase 2 of an odd step and the halt follows within the same sub-step.
    bench.write(reg::kWatchdog, 3, Apply::kNever);
    const int ahead = int(bench.port->latency(false) / (200 * kNs)) + 2 + lead / 18;
    bench.run_until([&] {
        return bench.top()->probe_tick && bench.top()->probe_step_valid &&
               (bench.top()->probe_step_index + uint32_t(ahead - lead / 18)) % 2 == 0;
    }, 1 * kUs, "a tick of the right parity");
    auto last = bench.post_in_phase(false, reg::kIdentity, 0, Apply::kNever, lead % 18, ahead);
    bench.run_until([&] { return last->done; }, 20 * kUs, "identity read on the register bus");
    bench.expect_safe_state(true);
    bench.model_checks = false;
    bench.port->settle();

    // Send nothing until the trip
    bench.run_until([&] { return trip.fs >= 0; }, 10 * kUs, "watchdog trip");
    bench.edge_hook = nullptr;
    std::printf("  host_alive in phase %d of step %u, host_timeout in phase %d of step %u, trip in phase %d of step %u\n",
                alive.phase, alive.step, timeout.phase, timeout.step, trip.phase, trip.step);
    bench.check(trip.valid && trip.step % 2 == 1 && trip.phase >= 1 && trip.phase <= 14,
                "trip seen in phase " + std::to_string(trip.phase) + " of step " + std::to_string(trip.step) +
                    ", so the halt reaches the sequencer after the plan of step " + std::to_string(trip.step + 1) +
                    " and before its tick");

    // Let the record fill, then read the step count and the states
    const bool held = host.wait_scope(host.scope.held, 40 * kUs);
    const uint32_t ran = check_last_step("after the halt");

    // Every set from the trigger on repeats the last set that had a step
    const uint32_t trigger_n = bench.read(host.scope.trigger_step);
    const uint32_t position = bench.read(host.scope.position);
    const uint32_t record = bench.read(host.scope.record);
    const hosttb::Readout readout = host_client(bench).readout(record, 0, 50 * hosttb::kSetWords);
    const uint64_t wanted = ran & ~1u;
    std::map<uint64_t, std::array<uint32_t, hosttb::kSetWords>> model_sets;
    for (const auto& [sequence, set] : host.probes.sets())
        if (set.n + 16 > wanted)
            model_sets[set.n] = set.words();
    int stale = 0;
    std::string seen;
    for (uint32_t set = position; readout.complete && set < 50; set++) {
        std::array<uint32_t, hosttb::kSetWords> got{};
        std::copy_n(readout.words.begin() + set * hosttb::kSetWords, hosttb::kSetWords, got.begin());
        if (model_sets.count(wanted) && got == model_sets[wanted])
            continue;
        if (stale++ == 0) {
            seen = "matches no model set";
            for (const auto& [n, expected] : model_sets)
                if (expected == got)
                    seen = "equals the set of step " + std::to_string(n);
            seen = ", the first other one (offset " + std::to_string(set) + ") " + seen;
        }
    }
    bench.check(held && readout.complete && trigger_n <= ran && position < 50 && stale == 0,
                "record " + std::to_string(record) + (held ? " held" : " not held") + ", trigger set of step " +
                    std::to_string(trigger_n) + " at offset " + std::to_string(position) + ", " +
                    std::to_string(stale) + " of the sets from it on differ from the set of step " +
                    std::to_string(wanted) + seen + readout.problem);
    summary(bench);
}

// Swap into a bank whose engine 0 descriptor is refused, with the scope armed on the plant fault. From
// the set of the commit step on, engine 0's probe words must be its held states and engine 1's its own.
void scenario_plant_fault_record(Bench& bench) {
    auto& host = *static_cast<hosttb::HostBench*>(bench.port);
    constexpr uint32_t kPretrigger = 10;
    constexpr uint32_t kLength = 20;
    constexpr uint32_t kRefusedDescriptor = 0x33;
    constexpr uint32_t kRising = 2u << 4;
    const uint32_t plant_fault = 1u << dovetail::fault::kPlantShift;

    // Keep the model stepping with the fault latched. The design runs one or two steps after the fault
    // step, and engine 1 steps in them, so their states and sets can then be compared as well.
    bench.model.set_halt_on_fault(false);

    // Start coupled on engines 0 and 1 with constant gates
    bench.calibrate();
    for (int pin : {0, 3, 5, 12, 15})
        bench.set_pin(pin, 1);
    bench.configure_outputs(state_sources({0, 1}), 0x4000);
    const auto plant = image("coupled", false);
    bench.start_plant(plant);
    bench.run_substeps(20);

    // Load the same plant into the shadow bank, then refuse its engine 0 descriptor
    std::printf("  loading coupled into the shadow bank, engine 0 descriptor %#x\n", kRefusedDescriptor);
    bench.load_image(plant);
    bench.write(reg::kEngineBank + 0x4100, kRefusedDescriptor);

    // Probe states 0 to 15 of engine 0 and of engine 1
    hosttb::ProbeSetup probes;
    for (int probe = 0; probe < hosttb::kProbes; probe++)
        probes.source[probe] = uint8_t(probe);
    host.configure_probes(probes);

    // Trigger on the rise of engine 0's plant fault
    bench.write(host.scope.pretrigger, kPretrigger, Apply::kNever);
    bench.write(host.scope.length, kLength, Apply::kNever);
    bench.write(host.scope.trigger_select, kScopeTriggerFault | kRising, Apply::kNever);
    bench.write(kScopeFaultMask, plant_fault, Apply::kNever);
    host.scope_command(host.scope.arm);
    bench.check(host.scope_state() == host.scope.armed, "scope armed on the plant fault of engine 0");
    bench.run_substeps(2 * kPretrigger + 4);

    // Request the swap and wait for the record
    std::printf("  swap request\n");
    bench.write(reg::kCommand, reg::kCommandSwap);
    const bool held = host.wait_scope(host.scope.held, 60 * kUs);
    const uint32_t swap_step = bench.read(reg::kLastSwap);
    const uint32_t faults = bench.read(reg::kFaults);
    bench.check(swap_step == bench.model.read(reg::kLastSwap) && faults == plant_fault &&
                    bench.model.faults() == plant_fault,
                "swap committed at step " + std::to_string(swap_step) + ", model " +
                    std::to_string(bench.model.read(reg::kLastSwap)) + ", faults " + hex(faults) + ", model " +
                    hex(bench.model.faults()));

    // Compare 0x00006 and the state registers after the halt
    const uint32_t last = bench.read(reg::kSubstep);
    const uint64_t model_last = bench.step_index[bench.sequence];
    int differ = 0;
    std::string first;
    for (int engine = 0; engine < 4; engine++) {
        std::vector<uint32_t> registers;
        host_client(bench).read(reg::kEngineState + 32 * engine, 16, &registers);
        registers.resize(16, 0xdeadbeef);
        for (int state = 0; state < 16; state++) {
            const uint32_t model = bench.model.read(reg::kEngineState + 32 * engine + state);
            if (registers[size_t(state)] != model && differ++ == 0)
                first = ", first engine " + std::to_string(engine) + " state " + std::to_string(state) + ": " +
                        word_hex(registers[size_t(state)]) + ", model " + word_hex(model);
        }
    }
    bench.check(last == model_last && last > swap_step && differ == 0,
                "halted after step " + std::to_string(last) + ", model after step " + std::to_string(model_last) +
                    ", " + std::to_string(differ) + " state registers differ from the model" + first);

    // Read the record back
    const uint32_t record = bench.read(host.scope.record);
    const uint32_t trigger_n = bench.read(host.scope.trigger_step);
    const uint32_t position = bench.read(host.scope.position);
    const uint32_t sets = bench.read(host.scope.sets);
    const hosttb::Readout readout = host_client(bench).readout(record, 0, sets * hosttb::kSetWords);
    bench.check(held && readout.complete && trigger_n >= swap_step && trigger_n <= last && position == kPretrigger &&
                    sets == kLength,
                "record " + std::to_string(record) + (held ? " held" : " not held") + ", trigger set at offset " +
                    std::to_string(position) + " with step index " + std::to_string(trigger_n) + ", " +
                    std::to_string(sets) + " sets" + readout.problem);
    if (!readout.complete || sets != kLength || position != kPretrigger || trigger_n < swap_step || trigger_n > last)
        return;

    // Place the record by its registers. An odd trigger index marks a set without a step after the
    // halt, which follows the set of the step before it.
    const uint64_t anchor_step = trigger_n & ~1u;
    const int64_t anchor_offset = int64_t(position) - int64_t(trigger_n & 1);
    auto step_of = [&](uint32_t offset) { return int64_t(anchor_step) + 2 * (int64_t(offset) - anchor_offset); };

    // Take the model's sets by step index, the latest restart winning. A set without a step repeats
    // the engine states of the last set with one.
    std::map<uint64_t, std::array<uint32_t, hosttb::kSetWords>> model_sets;
    for (const auto& [sequence, set] : host.probes.sets())
        model_sets[set.n] = set.words();
    auto expected = [&](uint32_t offset) -> const std::array<uint32_t, hosttb::kSetWords>* {
        const int64_t n = std::min<int64_t>(step_of(offset), int64_t(last & ~1u));
        const auto found = model_sets.find(uint64_t(std::max<int64_t>(n, 0)));
        return n < 0 || found == model_sets.end() ? nullptr : &found->second;
    };

    // Engine words of a state vector, probes 16e to 16e + 15 at shift 0
    auto engine_words = [](const std::array<int32_t, 16>& x) {
        std::array<uint32_t, 8> words{};
        for (int word = 0; word < 8; word++)
            words[size_t(word)] = uint32_t(hosttb::probe_word(x[size_t(2 * word)], 0)) |
                                  uint32_t(hosttb::probe_word(x[size_t(2 * word + 1)], 0)) << 16;
        return words;
    };

    // Find the latest step before the fault after which engine 0's states give these words
    auto states_of = [&](const uint32_t* words) -> int64_t {
        for (auto it = bench.states.rbegin(); it != bench.states.rend(); ++it) {
            const auto index = bench.step_index.find(it->first);
            if (index != bench.step_index.end() && index->second < swap_step &&
                std::equal(words, words + 8, engine_words(it->second[0]).begin()))
                return int64_t(index->second);
        }
        return -1;
    };
    auto relative = [&](int64_t step) {
        if (step < 0)
            return std::string("of no step");
        const int64_t delta = step - int64_t(swap_step);
        return "after step n_s " + std::string(delta < 0 ? "- " : "+ ") + std::to_string(std::llabs(delta)) +
               " (" + std::to_string(step) + ")";
    };

    // Compare every word, split into the sets before the fault step and each engine's words after it
    int before_sets = 0, before_differ = 0, after_sets = 0, engine1_differ = 0, engine0_differ = 0;
    std::string before_first, engine1_first, engine0_first;
    for (uint32_t offset = 0; offset < sets; offset++) {
        const auto* want = expected(offset);
        const uint32_t* got = readout.words.data() + offset * hosttb::kSetWords;
        const int64_t n = step_of(offset);
        const bool before = n < int64_t(swap_step);
        (before ? before_sets : after_sets)++;
        bool engine0_seen = false;
        for (int word = 0; word < hosttb::kSetWords; word++) {
            const uint32_t model_word = want ? (*want)[size_t(word)] : 0xdeadbeef;
            if (got[word] == model_word)
                continue;
            const std::string where = "offset " + std::to_string(offset) + " (" +
                                      (n <= int64_t(last) ? "step " + std::to_string(n) : std::string("no step")) +
                                      ") word " + std::to_string(word) + ": record " + word_hex(got[word]) +
                                      ", model " + word_hex(model_word);
            if (before) {
                if (before_differ++ == 0)
                    before_first = ", first " + where;
            } else if (word >= 8) {
                if (engine1_differ++ == 0)
                    engine1_first = ", first " + where;
            } else if (!engine0_seen) {
                engine0_seen = true;
                if (engine0_differ++ == 0)
                    engine0_first = ", first " + where + ". The record's engine 0 words are its states " +
                                    relative(states_of(got)) + ", the model's its states " +
                                    relative(want ? states_of(want->data()) : -1);
            }
        }
    }
    bench.check(before_sets > 0 && before_differ == 0,
                std::to_string(before_differ) + " words of the " + std::to_string(before_sets) +
                    " sets before the fault step differ from the model" + before_first);
    bench.check(engine1_differ == 0, std::to_string(engine1_differ) + " engine 1 words of the " +
                                         std::to_string(after_sets) + " sets from the fault step on differ from the model" +
                                         engine1_first);

    // The last check can tell the held states from older ones only if they give other words
    const auto* held_set = expected(position);
    const int64_t held_after = held_set ? states_of(held_set->data()) : -1;
    bool distinct = false;
    for (auto it = bench.states.rbegin(); held_set && it != bench.states.rend(); ++it) {
        const auto index = bench.step_index.find(it->first);
        if (index != bench.step_index.end() && index->second == swap_step - 4) {
            distinct = !std::equal(held_set->begin(), held_set->begin() + 8, engine_words(it->second[0]).begin());
            break;
        }
    }
    bench.check(held_after == int64_t(swap_step) - 1 && distinct,
                "the model holds engine 0 at its states " + relative(held_after) + ", whose words " +
                    (distinct ? "differ" : "do not differ") + " from those after step n_s - 4");
    bench.check(engine0_differ == 0, std::to_string(engine0_differ) + " of the " + std::to_string(after_sets) +
                                         " sets from the fault step on carry engine 0 words other than its held states" +
                                         engine0_first);
    summary(bench);
}

// Stop the coupled plant after step 50m + 23, 25 and 24 in turn. While it stands still, the link must
// repeat the model's set of the last step, whose node channels show V(m) from offset 24 on. Channels 0 to
// 15 read nodes 0 to 3 at unit gain, less 32768, and channels 16 to 31 the states of engine 0.
void scenario_pause_nodes(Bench& bench) {
    constexpr int kNodeGain = 0x10000;
    constexpr int kNodeOffset = -32768;
    std::vector<std::pair<int, int>> sources;
    for (int channel = 0; channel < 32; channel++)
        sources.push_back(channel < 16 ? std::pair<int, int>{128 + channel % 4, kNodeOffset}
                                       : std::pair<int, int>{channel % 16, 0});
    bench.calibrate();
    bench.configure_outputs(sources, 0x4000);
    std::vector<std::pair<uint32_t, uint32_t>> gains;
    for (int channel = 0; channel < 16; channel++)
        gains.push_back({reg::kScaler + 1 + 4u * channel, uint32_t(kNodeGain)});
    bench.port->write_block(gains, Apply::kNextStep);
    bench.start_plant(image("coupled"));
    bench.schedule_gates(stimulus("coupled").gates, bench.now());
    Solutions solutions(bench);
    bench.run_substeps(60);

    // The word that a node channel carries for a set of node values
    auto node_word = [&](uint64_t m, int channel) -> int {
        const auto found = solutions.voltages.find(m);
        if (found == solutions.voltages.end())
            return -99999;
        const int64_t a = dovetail::asr(found->second[size_t(channel % 4)], 14);
        return dovetail::sat16(dovetail::asr(a * kNodeGain, 16) + kNodeOffset);
    };

    for (int offset : {23, 25, 24}) {
        const uint32_t last = pause_at(bench, offset, true);
        const uint64_t sequence = bench.sequence;
        const uint64_t m = last / 50;
        const int64_t from = bench.step_tick_fs[sequence] + 700 * kNs;
        std::printf("  standing still after step %u for 5 us\n", last);
        bench.run_for(5 * kUs);

        // Every word of the held frames against the model's set of the last step
        int node_words = 0, state_words = 0, node_differ = 0, state_differ = 0;
        std::string first;
        for (const auto& word : bench.words) {
            if (word.start_fs < from)
                continue;
            const bool node = word.channel < 16;
            (node ? node_words : state_words)++;
            const int expected = bench.outputs[sequence][word.channel];
            if (word.value == expected)
                continue;
            (node ? node_differ : state_differ)++;
            if (!first.empty())
                continue;
            first = ", first channel " + std::to_string(word.channel) + " with " + std::to_string(word.value) +
                    ", model " + std::to_string(expected);
            if (node)
                first += " (V(" + std::to_string(m) + ") gives " + std::to_string(node_word(m, word.channel)) +
                         ", V(" + std::to_string(m - 1) + ") " + std::to_string(node_word(m - 1, word.channel)) + ")";
        }
        bench.check(node_words > 0 && state_words > 0 && node_differ == 0 && state_differ == 0,
                    "standing after step " + std::to_string(last) + ", offset " + std::to_string(offset) + " of slow step " +
                        std::to_string(m) + ": " + std::to_string(node_differ) + " of " +
                        std::to_string(node_words) + " node words and " + std::to_string(state_differ) + " of " +
                        std::to_string(state_words) + " state words differ from the model" + first);

        // Resume, and compare every word and step again
        bench.checks_from_sequence = bench.sequence + 1;
        bench.model_checks = true;
        bench.write(reg::kControl, 1);
        bench.run_substeps(100);
    }
    compare_states(bench, {0, 1});
    summary(bench);
}

// Write source 0 while coupled stands still after step 50m + 0, 50m + 49 and 50m + 1, run 20 steps and
// stop again. Both sides take the external inputs from the source registers, and the model takes the
// write at the next hand-over (offset 2). Channels 0 to 15 read the states of engine 0 and channels 16
// to 31 read E_0. Offset 1 comes last and is repeated after a restart, because a late hand-over leaves
// the two sides apart.
void scenario_pause_source(Bench& bench) {
    constexpr uint32_t kHighSource = 0x32000000;    // 800 V
    constexpr uint32_t kLowSource = 0x2e000000;     // 736 V
    constexpr int kGain = 0x4000;
    std::vector<std::pair<int, int>> sources;
    for (int channel = 0; channel < 32; channel++)
        sources.push_back({channel < 16 ? channel : 64, 0});
    bench.calibrate();
    bench.configure_outputs(sources, kGain);
    bench.write(reg::kSource + 0, kHighSource);
    bench.write(reg::kSource + 4, kHighSource);
    bench.start_plant(image("coupled", false));
    bench.schedule_gates(stimulus("coupled").gates, bench.now());
    bench.run_substeps(120);

    // Keep the states that engine 0 delivers for each model step
    std::map<uint64_t, std::array<int32_t, 16>> delivered;
    bench.edge_hook = [&](Clock clock, int direction) {
        if (clock != kSolve || direction < 0 || !(bench.top()->probe_state_valid & 1) || !bench.previous_tick_step)
            return;
        auto& x = delivered[bench.previous_tick_step];
        for (int state = 0; state < 16; state++)
            x[size_t(state)] = int32_t(bench.top()->probe_state[state]);
    };
    auto word = [&](uint32_t value) {
        return int(dovetail::sat16(dovetail::asr(dovetail::asr(int32_t(value), 14) * kGain, 16)));
    };

    uint32_t source = kHighSource;
    for (int offset : {0, 49, 1, 1}) {
        const uint32_t last = pause_at(bench, offset);
        const uint32_t handover = last / 50 * 50 + (offset < 2 ? 2 : 52);

        // Write the new value while the plant stands still, then run 20 steps with the bench's checks off
        const uint32_t old = source;
        source = source == kHighSource ? kLowSource : kHighSource;
        bench.model_checks = false;
        bench.write(reg::kSource + 0, source, Apply::kPlanned);
        std::printf("  source 0 written while standing after step %u, offset %d\n", last, offset);
        const uint64_t first = bench.sequence + 1;
        bench.write(reg::kControl, 1);
        const uint32_t end = pause_at(bench, (offset + 20) % 50);
        bench.run_for(3 * kUs);

        // Find the first step whose states differ from the model
        int64_t apart_from = -1;
        int missing = 0;
        for (uint64_t sequence = first; sequence <= bench.sequence && apart_from < 0; sequence++) {
            const auto got = delivered.find(sequence);
            const auto wanted = bench.states.find(sequence);
            if (got == delivered.end() || wanted == bench.states.end())
                missing++;
            else if (!std::equal(got->second.begin(), got->second.end(), wanted->second[0].begin()))
                apart_from = int64_t(bench.step_index[sequence]);
        }

        // Compare the E_0 words of the held frames with the model's y of the last step
        const int64_t from = bench.step_tick_fs[bench.sequence] + 700 * kNs;
        const int expected = bench.outputs[bench.sequence][16];
        int held = 0, wrong = 0, seen = expected;
        for (const auto& link_word : bench.words) {
            if (link_word.start_fs < from || link_word.channel < 16)
                continue;
            held++;
            if (link_word.value != expected && wrong++ == 0)
                seen = link_word.value;
        }

        // Read the state registers of engines 0 and 1
        int registers = 0, registers_differ = 0;
        for (int engine = 0; engine < 2; engine++) {
            std::vector<uint32_t> words;
            const uint32_t address = reg::kEngineState + 32u * uint32_t(engine);
            host_client(bench).read(address, 16, &words);
            for (size_t state = 0; state < words.size(); state++, registers++)
                registers_differ += words[state] != bench.model.read(address + uint32_t(state));
        }

        const bool apart = apart_from >= 0;
        std::string states = "engine 0 states equal the model at every step";
        if (apart)
            states = "engine 0 states differ from the model from " +
                     (apart_from == handover ? "the hand-over at offset 2" : "step " + std::to_string(apart_from)) + " on";
        const std::string link = seen == word(old) && seen != expected ? "E_0 on the link holds the old source value"
                                                                       : "E_0 on the link holds " + std::to_string(seen);
        const bool ok = !apart && missing == 0 && held > 0 && wrong == 0 && expected != word(old) && registers == 32 &&
                        registers_differ == 0;
        bench.check(ok,
                    "source 0 written while standing at offset " + std::to_string(offset) + ": " + states + ", " + link +
                        " (stop after step " + std::to_string(last) + ", hand-over at step " + std::to_string(handover) +
                        ", stop again after step " + std::to_string(end) + ", " + std::to_string(wrong) + " of " +
                        std::to_string(held) + " E_0 words differ from the model's " + std::to_string(expected) +
                        ", old source gives " + std::to_string(word(old)) + ", " + std::to_string(registers_differ) +
                        " of " + std::to_string(registers) + " state registers differ, " + std::to_string(missing) +
                        " steps without states)");

        // Resume and compare every step again, through a restart where the two sides parted
        bench.write(reg::kControl, 1);
        if (!ok) {
            bench.resume_at_restart = true;
            bench.restart_plant();
            bench.run_until([&] { return !bench.resume_at_restart; }, 10 * kUs, "restart step");
        } else {
            bench.checks_from_sequence = bench.sequence + 1;
            bench.model_checks = true;
        }
        bench.run_substeps(100);
    }
    bench.edge_hook = nullptr;
    compare_states(bench, {0, 1});
    summary(bench);
}

// ---------------------------------------------------------------- seventh legs

constexpr int kLegDuty = 80;        // select of the duty count of engine e, leg l: 80 + 7 e + l
constexpr int kGateLevel = 192;     // select of the level of pin g: 192 + g

// Place the compiled blocks of engines 0 and 1 on engines 2 and 3 as well. The compiler refuses seven
// legs on engines 2 and 3, but their descriptors take them, so only a rewritten image reaches them.
std::vector<RegisterWrite> copied_to_engines_2_and_3(const std::vector<RegisterWrite>& compiled) {
    const uint32_t upper = reg::kEngineBank + 2 * reg::kEngineStride;
    std::vector<RegisterWrite> writes, copies;
    for (const auto& write : compiled) {
        if (write.address >= upper && write.address < reg::kSlowBank)
            continue;
        writes.push_back(write);
        if (write.address >= reg::kEngineBank && write.address < upper)
            copies.push_back({write.address + 2 * reg::kEngineStride, write.data});
    }
    writes.insert(writes.end(), copies.begin(), copies.end());
    return writes;
}

// Link channels of the seventh-leg runs
std::vector<std::pair<int, int>> seventh_leg_sources() {
    std::vector<std::pair<int, int>> sources;

    // Channels 0 to 15: leg currents and link voltage of engines 0 and 1
    for (int engine : {0, 1}) {
        for (int leg = 0; leg < 7; leg++)
            sources.push_back({16 * engine + leg, 0});
        sources.push_back({16 * engine + 15, 0});
    }

    // Channels 16 to 27: leg 6 duty counts, levels of pins 48 to 51, leg 0 duty counts
    for (int engine = 0; engine < 4; engine++)
        sources.push_back({kLegDuty + 7 * engine + 6, 0});
    for (int pin = 48; pin < 52; pin++)
        sources.push_back({kGateLevel + pin, 0});
    for (int engine = 0; engine < 4; engine++)
        sources.push_back({kLegDuty + 7 * engine, 0});

    // Channels 28 to 31: currents of legs 5 and 6 of engines 2 and 3
    for (int engine : {2, 3})
        for (int leg : {5, 6})
            sources.push_back({16 * engine + leg, 0});
    return sources;
}

// Words seen on each link channel since a given time, and how many of them were not zero
struct ChannelCounts {
    std::array<int64_t, 32> last_start{};
    std::array<int, 32> words{};
    std::array<int, 32> nonzero{};

    explicit ChannelCounts(int64_t from) { last_start.fill(from); }

    // Words of one channel arrive in time order, so the newest start seen marks where to go on
    void scan(const std::vector<Word>& received) {
        for (const auto& word : received) {
            if (word.start_fs <= last_start[size_t(word.channel)])
                continue;
            last_start[size_t(word.channel)] = word.start_fs;
            words[size_t(word.channel)]++;
            nonzero[size_t(word.channel)] += word.value != 0;
        }
    }
};

// seven_legs with its stimulus on all 52 pins, every word and every step compared with the model. With
// copies set, engines 2 and 3 run seven-leg copies of engines 0 and 1, whose leg 6 has no gate pins.
void seventh_leg_run(Bench& bench, bool copies, int substeps) {
    const auto compiled = image("seven_legs");
    const auto plant = copies ? copied_to_engines_2_and_3(compiled) : compiled;
    bench.calibrate();
    bench.configure_outputs(seventh_leg_sources(), 0x4000);
    bench.start_plant(plant);
    const int64_t start = bench.now();
    bench.schedule_gates(stimulus("seven_legs").gates, start);

    // Count the words in slices of 100 sub-steps, well inside what the bench keeps of them
    ChannelCounts counts(start);
    std::printf("  running seven_legs%s for %d sub-steps\n", copies ? " with engines 2 and 3 as copies" : "",
                substeps);
    for (int done = 0; done < substeps; done += 100) {
        bench.run_substeps(100);
        counts.scan(bench.words);
    }
    bench.run_substeps(60);
    counts.scan(bench.words);

    // Show what reached the ports
    auto listed = [&](int first, int count) {
        std::string text;
        for (int channel = first; channel < first + count; channel++)
            text += " " + std::to_string(counts.nonzero[size_t(channel)]) + "/" + std::to_string(counts.words[size_t(channel)]);
        return text;
    };
    std::printf("  nonzero words of leg 6 duty, pins 48 to 51, leg 0 duty, legs 5 and 6 of engines 2 and 3:%s |%s |%s |%s\n",
                listed(16, 4).c_str(), listed(20, 4).c_str(), listed(24, 4).c_str(), listed(28, 4).c_str());

    // Check leg 6 of engines 0 and 1 gated, and pins 48 to 51 at both levels
    for (int engine : {0, 1})
        bench.check(counts.nonzero[size_t(16 + engine)] > 0,
                    "leg 6 of engine " + std::to_string(engine) + " shows a duty count in " +
                        std::to_string(counts.nonzero[size_t(16 + engine)]) + " words");
    for (int pin = 48; pin < 52; pin++) {
        const size_t channel = size_t(20 + pin - 48);
        bench.check(counts.nonzero[channel] > 0 && counts.nonzero[channel] < counts.words[channel],
                    "pin " + std::to_string(pin) + " high in " + std::to_string(counts.nonzero[channel]) + " of " +
                        std::to_string(counts.words[channel]) + " words");
    }

    // Check leg 6 of engines 2 and 3 idle. In the copies it has no pins and its terminal stays between the
    // rails, so it never conducts, and leg 5 then has no return path.
    int idle_nonzero = counts.nonzero[18] + counts.nonzero[19];
    for (size_t channel = 28; channel < 32; channel++)
        idle_nonzero += counts.nonzero[channel];
    bench.check(idle_nonzero == 0 && counts.words[18] > 0 && counts.words[28] > 0,
                "leg 6 of engines 2 and 3 never conducted (" + std::to_string(idle_nonzero) +
                    " nonzero duty and current words)");
    if (copies)
        bench.check(counts.nonzero[26] > 0 && counts.nonzero[27] > 0,
                    "leg 0 of engines 2 and 3 gated in the copies (" + std::to_string(counts.nonzero[26]) + " and " +
                        std::to_string(counts.nonzero[27]) + " nonzero duty words)");

    finish_run(bench, copies ? std::vector<int>{0, 1, 2, 3} : std::vector<int>{0, 1});
}

void scenario_seventh_leg(Bench& bench) {
    seventh_leg_run(bench, false, options.full ? 20000 : 1500);
}

void scenario_seventh_leg_ungated(Bench& bench) {
    seventh_leg_run(bench, true, options.full ? 20000 : 1500);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    for (int index = 1; index < argc; index++) {
        if (!std::strcmp(argv[index], "--plants") && index + 1 < argc)
            options.plants = argv[++index];
        else if (!std::strcmp(argv[index], "--known") && index + 1 < argc)
            options.known = argv[++index];
        else if (!std::strcmp(argv[index], "--full"))
            options.full = true;
        else if (argv[index][0] != '+')
            options.only.push_back(argv[index]);
    }

    // The full-size image takes minutes to compile, so only the long runs use it
    const std::vector<std::pair<std::string, std::function<void(Bench&)>>> scenarios = {
        {"start", scenario_start},
        {"inverter", scenario_inverter},
        {"buck_boost", scenario_buck_boost},
        {"coupled", scenario_coupled},
        {"full_size", scenario_full_size},
        {"swap_cutoff", scenario_swap_cutoff},
        {"latency", scenario_latency},
        {"solve_stop", scenario_solve_stop},
        {"pll_b", scenario_pll_b},
        {"errors", scenario_errors},
        {"held_writes", scenario_held_writes},
        {"resets", scenario_resets},
        {"restart_swap", scenario_restart_swap},
        {"deglitch", scenario_deglitch},
        {"drift", scenario_drift},
        {"export_link", scenario_export_link},
        {"export_latency", scenario_export_latency},
        {"export_nodes", scenario_export_nodes},
        {"pause_solution", scenario_pause_solution},
        {"watchdog_halt", scenario_watchdog_halt},
        {"plant_fault_record", scenario_plant_fault_record},
        {"pause_nodes", scenario_pause_nodes},
        {"pause_source", scenario_pause_source},
        {"seventh_leg", scenario_seventh_leg},
        {"seventh_leg_ungated", scenario_seventh_leg_ungated},
    };

    // Scenarios through the host port, each on a bench with the PHY on its pins
    hosttb::HostOptions host_options;
    host_options.plants = options.plants;
    host_options.full = options.full;
    std::vector<std::pair<std::string, std::function<void(Bench&)>>> all;
#ifdef TB_DIRECT_REGISTERS
    // Checks of the register block that need the timing of a single bus cycle, on the testbench port
    const std::vector<std::pair<std::string, std::function<void(Bench&)>>> direct_scenarios = {
        {"direct_held_writes", scenario_direct_held_writes},
        {"direct_resets", scenario_direct_resets},
    };
    for (const auto& [name, body] : direct_scenarios)
        all.push_back({name, [body = body](Bench& bench) {
            DirectPort direct(bench);
            body(bench);
        }});
#else
    for (const auto& [name, body] : scenarios)
        all.push_back({name, [body = body](Bench& bench) {
            HostAttachment attachment(bench);
            attachment.host.connect(false);
            body(bench);
            bench.port->settle();
        }});
    for (const auto& host_scenario : hosttb::host_scenarios(host_options)) {
        if (host_scenario.full_only && !options.full)
            continue;
#ifndef TB_SCOPE_ADDR_BITS
        // A record passes the top of memory only on the build with a small scope ring
        if (host_scenario.name == "host_overwritten")
            continue;
#endif
        auto body = host_scenario.body;
        all.push_back({host_scenario.name, [body](Bench& bench) {
            HostAttachment attachment(bench);
            body(bench, attachment.host);
            bench.check(bench.sdram_clean(), "SDRAM model saw no timing or command fault (" +
                                                 std::to_string(bench.sdram.error_count()) + " found)");
        }});
    }

#endif

    // Each known failure names a scenario and a piece of the text of its first failure
    std::map<std::string, std::string> known;
    if (!options.known.empty()) {
        FILE* file = std::fopen(options.known.c_str(), "r");
        if (!file) {
            std::printf("cannot open %s\n", options.known.c_str());
            return 1;
        }
        char line[512];
        while (std::fgets(line, sizeof line, file)) {
            std::string text(line);
            while (!text.empty() && (text.back() == '\n' || text.back() == '\r'))
                text.pop_back();
            if (text.empty() || text[0] == '#')
                continue;
            const size_t bar = text.find('|');
            if (bar == std::string::npos) {
                std::printf("%s: no '|' in \"%s\"\n", options.known.c_str(), text.c_str());
                return 1;
            }
            known[text.substr(0, bar)] = text.substr(bar + 1);
        }
        std::fclose(file);
    }
    int unexpected = 0;
    int known_failed = 0;
    std::vector<std::string> known_seen;

    for (const auto& [name, body] : all) {
        if (!options.only.empty() && std::find(options.only.begin(), options.only.end(), name) == options.only.end())
            continue;
        if (name == "full_size" && !options.full && options.only.empty())
            continue;
        const auto begin = std::chrono::steady_clock::now();
        std::printf("%s\n", name.c_str());
        std::fflush(stdout);
        try {
            Bench bench(name);
            body(bench);
            total_passed += bench.passed();
            auto entry = known.find(name);
            if (bench.failed() > 0) {
                if (entry != known.end() && bench.first_failure.find(entry->second) != std::string::npos) {
                    std::printf("  known failure: %s\n", entry->second.c_str());
                    known_seen.push_back(name);
                    known_failed += bench.failed();
                } else {
                    total_failed += bench.failed();
                    std::printf("  new failure: %s\n", bench.first_failure.c_str());
                    unexpected++;
                }
            } else if (entry != known.end()) {
                std::printf("  FAIL listed as a known failure but passed, remove it from %s\n", options.known.c_str());
                total_failed++;
                unexpected++;
            }
            const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
            std::printf("  %s: %d passed, %d failed, %.1f us simulated in %.1f s\n", name.c_str(), bench.passed(),
                        bench.failed(), double(bench.now()) / kUs, seconds);
        } catch (const std::exception& caught) {
            std::printf("  FAIL %s stopped: %s\n", name.c_str(), caught.what());
            total_failed++;
            unexpected++;
        }
        std::fflush(stdout);
    }

    std::printf("%zu scenarios fail as listed in %s (%d checks), %d fail otherwise\n", known_seen.size(),
                options.known.c_str(), known_failed, unexpected);
    std::printf("%d passed, %d failed\n", total_passed, total_failed);
    return unexpected == 0 && total_passed > 0 ? 0 : 1;
}
