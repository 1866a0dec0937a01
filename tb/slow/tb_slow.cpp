// Slow unit testbench
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vtb_slow_harness.h"
#include "dovetail/model.hpp"

namespace {

using dovetail::GateRecord;
using dovetail::Model;
using dovetail::RegisterWrite;

constexpr uint32_t kCommand = 0x00002;
constexpr uint32_t kControl = 0x00001;
constexpr uint32_t kSource = 0x00010;

struct Stream {
    uint64_t start = 0;
    std::array<std::array<int32_t, 16>, 4> words{};
};

struct DeferredWrite {
    int64_t step = -1;  // -1 until the next plan edge names the step
    RegisterWrite write;
};

class Bench {
public:
    Bench(const std::string& root, int beat_phase, bool verbose)
        : root_(root), beat_phase_(beat_phase), verbose_(verbose)
    {
        top_ = std::make_unique<Vtb_slow_harness>();
        records_ = make_records();
        top_->solve_rst = 1;
        for (int i = 0; i < 8; ++i)
            cycle();
        top_->solve_rst = 0;
        schedule_initial(20);
    }

    // ------------------------------------------------------------------ clocking

    void cycle()
    {
        drive_streams();
        top_->solve_clk = 0;
        top_->eval();
        top_->solve_clk = 1;
        top_->eval();
        ++now_;
        top_->restart_cmd = 0;
        top_->swap_cmd = 0;
        top_->source_write = 0;
        top_->bus_req = 0;
        observe();
    }

    void run_cycles(uint64_t count)
    {
        for (uint64_t i = 0; i < count; ++i)
            cycle();
    }

    int phase() const { return int(top_->substep_phase); }

    void wait_phase(int target)
    {
        while (phase() != target)
            cycle();
    }

    // Run until the sequencer plans a step at this offset, then stop in phase 1 of that sub-step
    void wait_plan(int offset)
    {
        for (int guard = 0; guard < 200000; ++guard) {
            cycle();
            if (phase() == 1 && top_->next_valid && !top_->next_restart && int(top_->next_offset) == offset)
                return;
        }
        fail("plan of offset " + std::to_string(offset) + " never came");
    }

    void run_steps(uint64_t count)
    {
        const uint64_t target = steps_run_ + count;
        for (uint64_t guard = 0; steps_run_ < target; ++guard) {
            cycle();
            if (guard > 40 * count + 100000) {
                fail("steps stopped");
                return;
            }
        }
    }

    // ------------------------------------------------------------------ register traffic

    // A slow-bank write goes through the bus slave; the model takes every write at once
    void bus_write(uint32_t address, uint32_t data)
    {
        const bool accepted = model_.write(address, data);
        if (address < 0x30000 || address > 0x3FFFF)
            return;
        top_->bus_req = 1;
        top_->bus_we = 1;
        top_->bus_addr = address;
        top_->bus_wdata = data;
        cycle();
        int guard = 0;
        while (!top_->bus_ack) {
            cycle();
            if (++guard > 4) {
                fail("no ack within 4 cycles");
                return;
            }
        }
        const bool refused = top_->bus_refused;
        if (refused == accepted) {
            fail("shadow write " + hex(address) + (refused ? " refused" : " taken") + ", model " +
                 (accepted ? "took it" : "refused it"));
        } else {
            ++checked_writes_;
        }
        if (refused)
            ++refused_writes_;
    }

    void load_image(const std::string& plant)
    {
        const auto writes = dovetail::read_load_image(root_ + "/build/plants/" + plant + ".load");
        std::printf("  loading %s: %zu writes\n", plant.c_str(), writes.size());
        std::fflush(stdout);
        for (const auto& write : writes)
            bus_write(write.address, write.data);
    }

    // Commands reach the sequencer in one cycle; a restart reaches the model at once,
    // a swap request at the step that the sequencer plans next
    void command(uint32_t bits)
    {
        top_->restart_cmd = (bits & 1) != 0;
        top_->swap_cmd = (bits & 2) != 0;
        if (bits & 1) {
            model_.write(kCommand, bits);
            ++model_epoch_;
            standing_ = false;
        } else {
            deferred_.push_back({-1, {kCommand, bits}});
        }
        cycle();
    }

    void set_run(bool on)
    {
        top_->run = on;
        model_.write(kControl, on ? 1 : 0);
    }

    // Source writes land in phase 5 and count from the step planned at the next plan edge
    void source_write(int channel, uint32_t value)
    {
        wait_phase(4);
        top_->source_write = 1;
        top_->source_channel = channel;
        top_->source_data = value;
        deferred_.push_back({-1, {kSource + uint32_t(channel), value}});
        cycle();
    }

    // ------------------------------------------------------------------ results

    void fail(const std::string& what)
    {
        ++failures_;
        if (failures_ <= 20 || verbose_)
            std::printf("  FAIL cycle %llu: %s\n", (unsigned long long)now_, what.c_str());
    }

    int failures() const { return failures_; }
    uint64_t steps_run() const { return steps_run_; }
    uint64_t operands_checked() const { return operands_checked_; }
    uint64_t nodes_checked() const { return nodes_checked_; }
    uint64_t solutions_checked() const { return solutions_checked_; }
    uint64_t refused_writes() const { return refused_writes_; }
    Model& model() { return model_; }
    Vtb_slow_harness& top() { return *top_; }

    // Compare the node streams that are still waiting for the model
    void finish()
    {
        for (const auto& [key, values] : rtl_nodes_) {
            if (model_nodes_.count(key) == 0 || values.size() != 64)
                continue;
            compare_nodes(key, values);
        }
        if (top_->slow_late)
            fail("slow_late is set");
    }

    // Bits [first + width - 1 : first] of a wide Verilator signal
    template <typename Wide>
    static uint32_t bits(const Wide& wide, int first, int width)
    {
        uint64_t value = 0;
        for (int i = 0; i < width; ++i)
            value |= uint64_t((wide[(first + i) / 32] >> ((first + i) % 32)) & 1) << i;
        return uint32_t(value);
    }

    static std::string hex(uint32_t value)
    {
        char text[16];
        std::snprintf(text, sizeof text, "0x%05X", value);
        return text;
    }

private:
    using Key = std::pair<int, uint32_t>;

    std::vector<GateRecord> make_records()
    {
        std::vector<GateRecord> records;
        const auto stimulus = dovetail::read_stimulus(root_ + "/build/plants/coupled.stim");
        dovetail::GateWaveform wave(stimulus.gates);
        dovetail::GateCapture capture(4);
        const int count = 4000;
        for (uint64_t sample = 0; records.size() < size_t(count); ++sample) {
            capture.sample(wave.at(sample));
            while (capture.ready())
                records.push_back(capture.pop());
        }
        return records;
    }

    void schedule_initial(uint64_t delay)
    {
        Stream stream;
        stream.start = now_ + delay;
        for (int e = 0; e < 4; ++e)
            for (int i = 0; i < 16; ++i)
                stream.words[e][i] = int32_t(model_.read(0x00400 + 32 * e + i));
        streams_.push_back(stream);
    }

    void drive_streams()
    {
        top_->export_valid = 0;
        top_->export_last = 0;
        if (streams_.empty() || now_ < streams_.front().start)
            return;
        const Stream& stream = streams_.front();
        const int beat = int(now_ - stream.start);
        top_->export_valid = 0xF;
        top_->export_last = (beat == 3) ? 0xF : 0;
        top_->export_beat = 0;
        for (int e = 0; e < 4; ++e) {
            top_->export_beat |= uint32_t(beat) << (2 * e);
            for (int j = 0; j < 4; ++j)
                top_->export_word[4 * e + j] = uint32_t(stream.words[e][4 * beat + j]);
        }
        if (beat == 3)
            streams_.pop_front();
    }

    void observe()
    {
        // A restart of the engines streams their initial state once they have loaded it
        if (top_->engine_restart) {
            ++rtl_epoch_;
            schedule_initial(20);
        }

        if (phase() == 0) {
            if (top_->step_valid)
                take_step();
            else if (standing_)
                check_standing();
            if (top_->next_valid)
                for (auto& deferred : deferred_)
                    if (deferred.step < 0)
                        deferred.step = int64_t(top_->next_index);
        }

        if (top_->node_valid) {
            const Key key{rtl_epoch_, top_->node_step};
            auto& values = rtl_nodes_[key];
            if (values.size() != size_t(top_->node_index))
                fail("node stream out of order at node " + std::to_string(top_->node_index));
            values.push_back(int32_t(top_->node_value));
            if (values.size() == 64 && model_nodes_.count(key))
                compare_nodes(key, values);
        }
    }

    void take_step()
    {
        const uint64_t n = top_->step_index;

        // Apply the writes that the design takes from this step on
        for (auto it = deferred_.begin(); it != deferred_.end();) {
            if (it->step == int64_t(n)) {
                model_.write(it->write.address, it->write.data);
                it = deferred_.erase(it);
            } else {
                ++it;
            }
        }

        if (n == 0)
            model_nodes_[{model_epoch_, 0}] = model_.slow_voltages();

        const auto& result = model_.step(records_[n % records_.size()]);
        ++steps_run_;
        if (!result.stepped || result.n != n) {
            fail("model did not run step " + std::to_string(n));
            return;
        }

        // E_p(n) and the operand the engines latch at this tick
        last_e_ = result.e;
        standing_ = true;
        for (int p = 0; p < 16; ++p) {
            const int32_t expected = result.e[p];
            const int32_t value = int32_t(top_->ext_value[p]);
            const uint32_t operand = bits(top_->ext_operand, 18 * p, 18);
            if (value != expected || operand != (uint32_t(expected) >> 14)) {
                fail("step " + std::to_string(n) + " E_" + std::to_string(p) + " is " +
                     std::to_string(value) + ", model " + std::to_string(expected));
            }
            ++operands_checked_;
        }

        if (result.slow_solved) {
            const Key key{model_epoch_, uint32_t(n / 50)};
            model_nodes_[key] = model_.slow_voltages();
            auto found = rtl_nodes_.find(key);
            if (found != rtl_nodes_.end() && found->second.size() == 64)
                compare_nodes(key, found->second);
        }

        // The engines export X(n+1) in the next sub-step
        Stream stream;
        stream.start = now_ + 18 + uint64_t(beat_phase_);
        for (int e = 0; e < 4; ++e)
            for (int i = 0; i < 16; ++i)
                stream.words[e][i] = result.engine[e].x[i];
        streams_.push_back(stream);
    }

    // While no step runs, E_p stays at the value of the last step, as the model keeps it
    void check_standing()
    {
        for (int p = 0; p < 16; ++p) {
            const int32_t value = int32_t(top_->ext_value[p]);
            if (value != last_e_[p])
                fail("standing after step " + std::to_string(top_->step_index) + " E_" + std::to_string(p) +
                     " is " + std::to_string(value) + ", last step " + std::to_string(last_e_[p]));
            ++operands_checked_;
        }
    }

    void compare_nodes(const Key& key, const std::vector<int32_t>& values)
    {
        if (compared_.count(key))
            return;
        compared_[key] = true;
        const auto& expected = model_nodes_[key];
        int wrong = 0;
        for (int r = 0; r < 64; ++r) {
            if (values[r] != expected[r]) {
                if (++wrong <= 3 || verbose_)
                    fail("V(" + std::to_string(key.second) + ") node " + std::to_string(r) + " is " +
                         std::to_string(values[r]) + ", model " + std::to_string(expected[r]));
            }
            ++nodes_checked_;
        }
        ++solutions_checked_;
    }

    std::string root_;
    int beat_phase_;
    bool verbose_;
    std::unique_ptr<Vtb_slow_harness> top_;
    Model model_;
    std::vector<GateRecord> records_;
    uint64_t now_ = 0;
    std::deque<Stream> streams_;
    std::vector<DeferredWrite> deferred_;
    int failures_ = 0;
    uint64_t steps_run_ = 0;
    uint64_t operands_checked_ = 0;
    uint64_t nodes_checked_ = 0;
    uint64_t solutions_checked_ = 0;
    uint64_t checked_writes_ = 0;
    uint64_t refused_writes_ = 0;
    int rtl_epoch_ = 0;
    int model_epoch_ = 0;
    bool standing_ = false;
    std::array<int32_t, 16> last_e_{};
    std::map<Key, std::vector<int32_t>> rtl_nodes_;
    std::map<Key, std::array<int32_t, 64>> model_nodes_;
    std::map<Key, bool> compared_;
};

// ---------------------------------------------------------------------- scenarios

void start_plant(Bench& bench, const std::string& plant)
{
    bench.load_image(plant);
    bench.set_run(true);
    bench.command(0x3);
}

// Write the unused channels with values near the limits, so the hand-over saturates
void stir_sources(Bench& bench, std::mt19937& random, int rounds)
{
    for (int i = 0; i < rounds; ++i) {
        const int channel = 8 + int(random() % 8);
        uint32_t value = random();
        if (i % 3 == 0)
            value = 0x7FFF0000u + (random() & 0xFFFF);
        else if (i % 3 == 1)
            value = 0x80000000u + (random() & 0xFFFF);
        bench.source_write(channel, value);
        bench.run_steps(7 + random() % 30);
    }
}

bool check_counts(Bench& bench, uint64_t min_solutions)
{
    bench.finish();
    std::printf("  %llu steps, %llu operands and %llu node voltages of %llu solutions compared, %llu shadow "
                "writes refused\n",
                (unsigned long long)bench.steps_run(), (unsigned long long)bench.operands_checked(),
                (unsigned long long)bench.nodes_checked(), (unsigned long long)bench.solutions_checked(),
                (unsigned long long)bench.refused_writes());
    if (bench.solutions_checked() < min_solutions)
        bench.fail("only " + std::to_string(bench.solutions_checked()) + " solutions compared");
    return bench.failures() == 0;
}

bool scenario_coupled(Bench& bench, int length)
{
    std::mt19937 random(7);
    start_plant(bench, "coupled");
    stir_sources(bench, random, length / 40);
    bench.run_steps(length / 2);
    return check_counts(bench, uint64_t(length / 50) - 1);
}

bool scenario_full_size(Bench& bench, int length)
{
    start_plant(bench, "full_size");
    bench.run_steps(length);
    return check_counts(bench, uint64_t(length / 50) - 1);
}

// Swap to the other plant with a request at offset 19, which commits at the next
// boundary, and back to the coupled plant with one at offset 20, which waits a slow step
std::string other_plant = "full_size";
int hold_substeps = 0;

bool scenario_swap(Bench& bench, int length)
{
    start_plant(bench, "coupled");
    bench.run_steps(150);
    bench.load_image(other_plant);

    bench.wait_plan(18);
    bench.wait_phase(5);
    const uint64_t before = bench.top().next_index;
    bench.command(0x2);
    bench.wait_phase(2);
    const uint64_t commit = bench.top().swap_commit_index;
    std::printf("  request registered at offset 19 (step %llu) commits at step %llu\n",
                (unsigned long long)(before + 1), (unsigned long long)commit);
    if (commit != (before + 1) / 50 * 50 + 50)
        bench.fail("offset 19 request commits at " + std::to_string(commit));

    // A shadow write while the swap is pending is refused by both
    bench.run_steps(3);
    bench.wait_phase(6);
    bench.bus_write(0x30005, 0x1234);
    bench.run_steps(length / 2);

    bench.load_image("coupled");
    bench.wait_plan(19);
    bench.wait_phase(5);
    const uint64_t late = bench.top().next_index;
    bench.command(0x2);
    bench.wait_phase(2);
    const uint64_t deferred = bench.top().swap_commit_index;
    std::printf("  request registered at offset 20 (step %llu) commits at step %llu\n",
                (unsigned long long)(late + 1), (unsigned long long)deferred);
    if (deferred != (late + 1) / 50 * 50 + 100)
        bench.fail("offset 20 request commits at " + std::to_string(deferred));
    bench.run_steps(3);
    bench.wait_phase(6);
    bench.bus_write(0x31400, 0x55);
    bench.run_steps(length / 2);
    return check_counts(bench, uint64_t(length / 50));
}

// A restart while a swap is pending commits the swap and loads the new bank
bool scenario_restart_swap(Bench& bench, int length)
{
    start_plant(bench, "coupled");
    bench.run_steps(120);
    bench.load_image(other_plant);
    bench.wait_plan(30);
    bench.wait_phase(5);
    bench.command(0x2);
    bench.run_steps(12);
    if (!bench.top().swap_pending)
        bench.fail("swap not pending before the restart");
    bench.wait_phase(7);
    bench.command(0x1);
    bench.run_steps(length);
    if (bench.model().active_bank() != 0)
        bench.fail("model did not take the new bank");
    return check_counts(bench, uint64_t(length / 50) - 1);
}

// A slow network with an AC source, so the sine table is read in every quadrant over a period
bool scenario_slow_ac(Bench& bench, int length)
{
    start_plant(bench, "slow_ac_check");
    bench.run_steps(length);
    return check_counts(bench, uint64_t(length / 50) - 1);
}

// The full-size network with all 16 ports enabled on distinct nodes, eight column lanes
// taking two ports each, so the port rows take two groups
bool scenario_ports16(Bench& bench, int length)
{
    bench.load_image("full_size");
    for (int p = 0; p < 16; ++p) {
        const uint32_t node = uint32_t(p);
        const uint32_t state = (p % 4 == 0) ? 0 : uint32_t(p % 4);
        bench.bus_write(0x31300 + 4 * uint32_t(p), 1u | (node << 8) | (state << 16) | (12u << 24));
        bench.bus_write(0x31301 + 4 * uint32_t(p), 0x3F000);
        bench.bus_write(0x31302 + 4 * uint32_t(p), 0x00400);
    }
    bench.set_run(true);
    bench.command(0x3);

    // Optionally stop the plant for a few sub-steps after each boundary, which gives the
    // port rows the time that they need with 16 ports
    while (bench.steps_run() < uint64_t(length)) {
        bench.wait_plan(1);
        if (hold_substeps > 0) {
            bench.top().run = 0;
            bench.run_cycles(18 * uint64_t(hold_substeps));
            bench.top().run = 1;
        }
    }
    return check_counts(bench, uint64_t(length / 50) - 1);
}

// Stop the plant after a step at each offset of the slow step in turn, for 15 sub-steps in the
// first round and for one in the second, and write an unused source in the first sub-step
// without a plan. A stop after offset 48 leaves E of step 50m + 49 out of the port sums unless
// the sums wait for it, and a stop after offset 1 misses the write unless the hand-over is
// staged again.
void stop_at_every_offset(Bench& bench, std::mt19937& random, int length)
{
    int offset = 48;
    for (int pause = 0; pause < length; ++pause) {
        bench.wait_plan(offset);
        bench.top().run = 0;
        bench.run_cycles(18);
        bench.source_write(10 + pause % 2 + 4 * (pause / 2 % 2), random());
        bench.run_cycles(18 * uint64_t(pause < 50 ? 14 : 0));
        bench.top().run = 1;
        if (pause % 10 == 9) {
            std::printf("  %d stops, %llu steps\n", pause + 1, (unsigned long long)bench.steps_run());
            std::fflush(stdout);
        }
        offset = (offset + 23) % 50;
    }
    bench.run_steps(120);
}

// Stops on the coupled plant, a restart while it stands after step 50m + 1, then stops on the
// full-size plant, whose port rows end last
bool scenario_pauses(Bench& bench, int length)
{
    std::mt19937 random(11);
    start_plant(bench, "coupled");
    bench.run_steps(60);
    stop_at_every_offset(bench, random, length);

    // Restart with the staging of the hand-over under way, which must end before the restart pass
    bench.wait_plan(1);
    bench.top().run = 0;
    bench.run_cycles(18);
    bench.source_write(14, random());
    bench.command(0x1);
    bench.run_cycles(18 * 4);
    bench.top().run = 1;
    bench.run_steps(120);

    start_plant(bench, "full_size");
    bench.run_steps(60);
    stop_at_every_offset(bench, random, length);
    return check_counts(bench, bench.steps_run() / 50 - 6);
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string root = ".";
    std::vector<std::string> names;
    int length = 0;
    int beat_phase = 9;
    bool verbose = std::getenv("TB_VERBOSE") != nullptr;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--root" && i + 1 < argc)
            root = argv[++i];
        else if (arg == "--length" && i + 1 < argc)
            length = std::atoi(argv[++i]);
        else if (arg == "--beat-phase" && i + 1 < argc)
            beat_phase = std::atoi(argv[++i]);
        else if (arg == "--other" && i + 1 < argc)
            other_plant = argv[++i];
        else if (arg == "--hold" && i + 1 < argc)
            hold_substeps = std::atoi(argv[++i]);
        else if (arg[0] != '+')
            names.push_back(arg);
    }

    const std::map<std::string, std::pair<std::function<bool(Bench&, int)>, int>> scenarios = {
        {"coupled", {scenario_coupled, 1000}},
        {"full_size", {scenario_full_size, 400}},
        {"swap", {scenario_swap, 400}},
        {"restart_swap", {scenario_restart_swap, 300}},
        {"ports16", {scenario_ports16, 300}},
        {"pauses", {scenario_pauses, 100}},
        {"slow_ac", {scenario_slow_ac, 20000}},
        {"slow_ac_period", {scenario_slow_ac, 100000}},
    };
    if (names.empty())
        for (const auto& entry : scenarios)
            if (entry.first != "ports16" && entry.first != "slow_ac_period")
                names.push_back(entry.first);

    int passed = 0, failed = 0;
    for (const auto& name : names) {
        const auto found = scenarios.find(name);
        if (found == scenarios.end()) {
            std::printf("%s: unknown scenario\n", name.c_str());
            ++failed;
            continue;
        }
        std::printf("%s: running (stream beats from phase %d)\n", name.c_str(), beat_phase);
        std::fflush(stdout);
        bool ok = false;
        try {
            Bench bench(root, beat_phase, verbose);
            ok = found->second.first(bench, length > 0 ? length : found->second.second);
            if (!ok)
                std::printf("  %d failures\n", bench.failures());
        } catch (const std::exception& error) {
            std::printf("  FAIL %s\n", error.what());
        }
        std::printf("%s: %s\n", name.c_str(), ok ? "passed" : "FAILED");
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
