// Long-run driver for the bit-exact model
#include <charconv>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <stdexcept>
#include <string>
#include <vector>

#include "dovetail/model.hpp"

using namespace dovetail;

namespace {

const char* kUsage =
    "usage: hilmodel --image FILE [--image FILE] --stimulus FILE --out DIR\n"
    "                [--substeps N] [--every N] [--no-states] [--continue-on-fault]\n"
    "The first image is made active and restarted before sub-step 0; a second\n"
    "image is then loaded into the shadow bank for a swap in the stimulus.\n";

class CsvFile {
public:
    CsvFile() = default;
    CsvFile(const CsvFile&) = delete;
    ~CsvFile() { close(); }

    void open(const std::string& path)
    {
        file_ = std::fopen(path.c_str(), "w");
        if (!file_)
            throw std::runtime_error(path + ": cannot create");
        path_ = path;
    }

    bool is_open() const { return file_ != nullptr; }

    void text(const char* value)
    {
        separate();
        append(value, std::strlen(value));
    }

    void number(int64_t value)
    {
        separate();
        char digits[24];
        const auto end = std::to_chars(digits, digits + sizeof digits, value).ptr;
        append(digits, size_t(end - digits));
    }

    void end_row()
    {
        append("\n", 1);
        first_ = true;
        if (buffer_.size() > (1u << 20))
            drain();
    }

    void close()
    {
        if (!file_)
            return;
        drain();
        if (std::fclose(file_) != 0)
            throw std::runtime_error(path_ + ": write failed");
        file_ = nullptr;
    }

private:
    void separate()
    {
        if (!first_)
            append(",", 1);
        first_ = false;
    }

    void append(const char* data, size_t length) { buffer_.insert(buffer_.end(), data, data + length); }

    void drain()
    {
        if (!buffer_.empty() && std::fwrite(buffer_.data(), 1, buffer_.size(), file_) != buffer_.size())
            throw std::runtime_error(path_ + ": write failed");
        buffer_.clear();
    }

    std::FILE* file_ = nullptr;
    std::string path_;
    std::vector<char> buffer_;
    bool first_ = true;
};

struct Options {
    std::vector<std::string> images;
    std::string stimulus;
    std::string out;
    int64_t substeps = -1;
    int64_t every = 1;
    bool states = true;
    bool continue_on_fault = false;
};

Options parse_options(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::runtime_error(arg + " needs a value");
            return argv[++i];
        };
        if (arg == "--image")
            options.images.push_back(value());
        else if (arg == "--stimulus")
            options.stimulus = value();
        else if (arg == "--out")
            options.out = value();
        else if (arg == "--substeps")
            options.substeps = std::stoll(value());
        else if (arg == "--every")
            options.every = std::stoll(value());
        else if (arg == "--no-states")
            options.states = false;
        else if (arg == "--continue-on-fault")
            options.continue_on_fault = true;
        else
            throw std::runtime_error("unknown option " + arg);
    }
    if (options.images.empty() || options.images.size() > 2 || options.stimulus.empty() ||
        options.out.empty())
        throw std::runtime_error("missing or extra arguments");
    if (options.every < 1)
        throw std::runtime_error("--every must be at least 1");
    return options;
}

void write_all(Model& model, const std::vector<RegisterWrite>& writes)
{
    for (const RegisterWrite& write : writes)
        model.write(write.address, write.data);
}

int run(const Options& options)
{
    // Read inputs
    std::vector<std::vector<RegisterWrite>> images;
    for (const std::string& path : options.images) {
        images.push_back(read_load_image(path));
        std::fprintf(stderr, "hilmodel: %s, %zu writes\n", path.c_str(), images.back().size());
    }
    const Stimulus stimulus = read_stimulus(options.stimulus);
    const int64_t substeps = options.substeps >= 0 ? options.substeps : stimulus.substeps;
    if (substeps < 0)
        throw std::runtime_error("no run length: give --substeps or an E line");
    std::fprintf(stderr, "hilmodel: %s, %zu gate events, %zu writes, %lld sub-steps\n",
                 options.stimulus.c_str(), stimulus.gates.size(), stimulus.writes.size(),
                 (long long)substeps);

    // Make the first plant active and restart it
    Model model;
    model.set_halt_on_fault(!options.continue_on_fault);
    write_all(model, images[0]);
    model.write(reg::kCommand, reg::kCommandSwap | reg::kCommandRestart);
    model.write(reg::kControl, 1);
    if (images.size() > 1)
        write_all(model, images[1]);

    // Open outputs
    CsvFile states, outputs, channels, slow, events;
    if (options.states)
        states.open(options.out + "/states.csv");
    outputs.open(options.out + "/outputs.csv");
    channels.open(options.out + "/channels.csv");
    slow.open(options.out + "/slow.csv");
    events.open(options.out + "/events.csv");

    if (states.is_open()) {
        states.text("n");
        for (int e = 0; e < kEngines; ++e) {
            char name[32];
            for (int i = 0; i < kStates; ++i) {
                std::snprintf(name, sizeof name, "e%d_x%d", e, i);
                states.text(name);
            }
            for (int l = 0; l < kLegs; ++l) {
                std::snprintf(name, sizeof name, "e%d_t%d", e, l);
                states.text(name);
            }
            std::snprintf(name, sizeof name, "e%d_open_mask", e);
            states.text(name);
            std::snprintf(name, sizeof name, "e%d_topology", e);
            states.text(name);
        }
        states.end_row();
    }
    outputs.text("n");
    for (int c = 0; c < kOutputs; ++c)
        outputs.text(("y" + std::to_string(c)).c_str());
    outputs.end_row();
    channels.text("n");
    for (int p = 0; p < kChannels; ++p)
        channels.text(("e" + std::to_string(p)).c_str());
    channels.end_row();
    slow.text("m");
    slow.text("n");
    for (int r = 0; r < kNodes; ++r)
        slow.text(("v" + std::to_string(r)).c_str());
    slow.end_row();
    for (const char* name : {"n", "event", "engine", "leg", "value"})
        events.text(name);
    events.end_row();

    auto event = [&](int64_t n, const char* kind, int engine, int leg, int64_t value) {
        events.number(n);
        events.text(kind);
        events.number(engine);
        events.number(leg);
        events.number(value);
        events.end_row();
    };

    // Step through the run
    GateCapture capture(model.deglitch());
    GateWaveform waveform(stimulus.gates);
    size_t next_write = 0;
    uint64_t sample = 0;
    std::array<std::array<LegMode, kLegs>, kEngines> modes;
    for (auto& engine : modes)
        engine.fill(LegMode::Open);
    uint32_t faults_seen = 0;
    int64_t stepped = 0;
    const auto start = std::chrono::steady_clock::now();
    const int64_t report = substeps >= 10 ? substeps / 10 : 1;

    for (int64_t n = 0; n < substeps; ++n) {
        while (next_write < stimulus.writes.size() && stimulus.writes[next_write].substep == uint64_t(n)) {
            const RegisterWrite& write = stimulus.writes[next_write++].write;
            if (write.address == reg::kCommand && (write.data & reg::kCommandSwap))
                event(n, "swap_request", -1, -1, int64_t(write.data));
            if (!model.write(write.address, write.data))
                event(n, "write_refused", -1, -1, int64_t(write.address));
        }
        capture.set_deglitch(model.deglitch());
        while (!capture.ready())
            capture.sample(waveform.at(sample++));
        const GateRecord record = capture.pop();

        const StepResult& result = model.step(record);
        if (result.swap_committed)
            event(n, "swap", -1, -1, int64_t(result.n));
        if (result.new_faults & ~faults_seen)
            event(n, "fault", -1, -1, int64_t(result.new_faults));
        faults_seen |= result.new_faults;
        if (!result.stepped) {
            if (!model.running() && (model.faults() && !options.continue_on_fault)) {
                std::fprintf(stderr, "hilmodel: plant halted by fault 0x%05x at sub-step %lld\n",
                             model.faults(), (long long)n);
                break;
            }
            continue;
        }
        ++stepped;

        // Follow a restart from the stimulus
        if (result.n == 0)
            for (auto& engine : modes)
                engine.fill(LegMode::Open);

        if (result.slow_solved) {
            slow.number(int64_t(result.n / kStepsPerSlow));
            slow.number(int64_t(result.n));
            for (int32_t v : model.slow_voltages())
                slow.number(v);
            slow.end_row();
        }
        for (int e = 0; e < kEngines; ++e) {
            const EngineView& view = result.engine[e];
            if (view.plant_fault)
                event(n, "plant_fault", e, -1, view.mask);
            for (int l = 0; l < kLegs; ++l) {
                if (view.mode[l] != modes[e][l])
                    event(n, view.mode[l] == LegMode::Open ? "open" : "cond", e, l, view.pref[l]);
                modes[e][l] = view.mode[l];
            }
        }

        if (n % options.every == 0) {
            if (states.is_open()) {
                states.number(int64_t(result.n));
                for (const EngineView& view : result.engine) {
                    for (int32_t x : view.x)
                        states.number(x);
                    for (int32_t t : view.t)
                        states.number(t);
                    states.number(view.mask);
                    states.number(view.topology);
                }
                states.end_row();
            }
            outputs.number(int64_t(result.n));
            for (int16_t y : result.y)
                outputs.number(y);
            outputs.end_row();
            channels.number(int64_t(result.n));
            for (int32_t e : result.e)
                channels.number(e);
            channels.end_row();
        }

        if ((n + 1) % report == 0)
            std::fprintf(stderr, "hilmodel: %lld / %lld sub-steps\n", (long long)(n + 1), (long long)substeps);
    }

    for (CsvFile* file : {&states, &outputs, &channels, &slow, &events})
        file->close();
    const double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::fprintf(stderr, "hilmodel: %lld sub-steps stepped (%lld engine steps) in %.2f s, %.2f M engine steps/min\n",
                 (long long)stepped, (long long)(stepped * kEngines), seconds,
                 seconds > 0 ? stepped * kEngines * 60.0 / seconds / 1e6 : 0.0);
    std::fprintf(stderr, "hilmodel: faults 0x%05x, outputs in %s\n", model.faults(), options.out.c_str());
    return model.faults() && !options.continue_on_fault ? 2 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        return run(parse_options(argc, argv));
    } catch (const std::exception& error) {
        std::fprintf(stderr, "hilmodel: error: %s\n%s", error.what(), kUsage);
        return 1;
    }
}
