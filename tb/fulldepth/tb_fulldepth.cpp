// Scope full-depth capture through the SDRAM controller

#include "Vtb_fulldepth.h"
#include "sdram_model.hpp"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace {

constexpr uint32_t kMemoryWords = 1u << 25;
constexpr uint64_t kMemHalf = 5000;       // ps
constexpr uint64_t kSolvePeriod = 11111;  // ps
constexpr uint64_t kUs = 1000000;         // ps
constexpr uint64_t kMs = 1000 * kUs;
constexpr double kSetUs = 36 * kSolvePeriod / 1e6;

// Scope registers
constexpr uint32_t kCommand = 0x20, kStatus = 0x21, kNumber = 0x22, kDepth = 0x23, kLength = 0x24;
constexpr uint32_t kSelect = 0x25, kPosition = 0x28, kStart = 0x29, kWritten = 0x2A, kStep = 0x2B;
constexpr uint32_t kDropped = 0x2C, kSets = 0x2D, kProbe = 0x300;

// SDRAM registers
constexpr uint32_t kClear = 0x41, kCorrected = 0x42, kUncorrectable = 0x43, kOccupied = 0x46;
constexpr uint32_t kWindow = 0x47, kRefreshBursts = 0x48, kInitDone = 0x49;

// Hsiao columns of data bits 0 to 31
constexpr uint8_t kColumns[32] = {0x07, 0x0b, 0x13, 0x83, 0x0d, 0x15, 0x25, 0x45, 0x89, 0x51, 0xa1,
                                  0xc1, 0x0e, 0x16, 0x26, 0x2a, 0x4a, 0x32, 0xa2, 0xc2, 0x1c, 0x34,
                                  0x64, 0xc4, 0x38, 0x58, 0x98, 0x68, 0xc8, 0xb0, 0xd0, 0xe0};

uint8_t check_byte(uint32_t data)
{
    uint8_t check = 0;
    for (int bit = 0; bit < 32; bit++)
        if ((data >> bit) & 1)
            check ^= kColumns[bit];
    return check;
}

uint32_t mix(uint32_t a, uint32_t b, uint32_t c)
{
    uint64_t x = (uint64_t(a) * 0x9E3779B97F4A7C15ull) ^ (uint64_t(b) * 0xC2B2AE3D27D4EB4Full) ^ (uint64_t(c) + 0x165667B19E3779F9ull);
    x ^= x >> 29;
    x *= 0xBF58476D1CE4E5B9ull;
    x ^= x >> 32;
    return uint32_t(x);
}

// Engine 0 states 0 and 1 carry the step index, so every set names its step
int32_t state_of(int engine, int index, uint32_t step)
{
    if (engine == 0 && index == 0)
        return int32_t(step & 0x7FFF);
    if (engine == 0 && index == 1)
        return int32_t(step >> 15);
    return int32_t(mix(21, engine * 16 + index, step));
}

uint32_t step_of(uint32_t word) { return (word & 0x7FFF) | ((word >> 16) << 15); }

struct Results {
    int passed = 0;
    int failed = 0;

    bool record(bool ok, const std::string& text)
    {
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", text.c_str());
        std::fflush(stdout);
        (ok ? passed : failed)++;
        return ok;
    }
};

class Bench {
public:
    Bench()
    {
        top_.solve_clk = 0;
        top_.mem_clk = 0;
        top_.solve_rst = 1;
        top_.mem_rst = 1;
        top_.eval();
        wall_start_ = std::chrono::steady_clock::now();
    }

    ~Bench() { top_.final(); }

    sdram::Model& model() { return model_; }
    uint64_t now() const { return now_; }
    uint64_t capture_words() const { return capture_words_; }
    uint64_t capture_commands() const { return capture_commands_; }
    int bus_errors = 0;

    double wall_seconds() const
    {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    }

    // ------------------------------------------------------------ time

    void step()
    {
        uint64_t change = model_.next_change(now_);
        uint64_t t = std::min({next_mem_, next_solve_, change});
        now_ = t;
        bool mem_edge = t == next_mem_;
        bool solve_edge = t == next_solve_;
        bool mem_rising = mem_edge && !top_.mem_clk;
        bool solve_rising = solve_edge && !top_.solve_clk;

        if (mem_rising)
            before_mem_rising();

        if (mem_edge) {
            top_.mem_clk = !top_.mem_clk;
            next_mem_ += kMemHalf;
        }
        if (solve_edge) {
            top_.solve_clk = !top_.solve_clk;
            next_solve_ += top_.solve_clk ? kSolvePeriod - kSolvePeriod / 2 : kSolvePeriod / 2;
        }
        drive_dq();
        top_.eval();

        if (mem_rising)
            after_mem_rising();
        if (solve_rising)
            after_solve_rising();
        if (mem_rising || solve_rising) {
            drive_dq();
            top_.eval();
        }

        // sdram_clk rises with the falling edge of mem_clk
        if (mem_edge && !top_.mem_clk) {
            sdram::Pins pins;
            pins.cke = top_.sdram_cke;
            pins.cs_n = top_.sdram_cs_n;
            pins.ras_n = top_.sdram_ras_n;
            pins.cas_n = top_.sdram_cas_n;
            pins.we_n = top_.sdram_we_n;
            pins.dqm = top_.sdram_dqm;
            pins.ba = top_.sdram_ba;
            pins.a = top_.sdram_a;
            pins.dq = top_.dq_pins;
            pins.fpga_drives = top_.fpga_drives;
            model_.clock_edge(t, pins);
        }
    }

    void run_for(uint64_t duration)
    {
        uint64_t end = now_ + duration;
        while (now_ < end)
            step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit)
    {
        uint64_t end = now_ + limit;
        while (!done()) {
            if (now_ >= end)
                return false;
            step();
        }
        return true;
    }

    // Run in slices and print the progress of each
    void run_reporting(uint64_t duration, uint64_t slice, const char* phase)
    {
        for (uint64_t done = 0; done < duration; done += slice) {
            run_for(std::min(slice, duration - done));
            std::printf("  %s: %.1f ms simulated, %.0f s wall, %llu words written, %llu refreshes, %llu model faults\n",
                        phase, double(now_) / kMs, wall_seconds(), (unsigned long long)model_.counts().writes,
                        (unsigned long long)model_.counts().refreshes, (unsigned long long)model_.error_count());
            std::fflush(stdout);
        }
    }

    void release_resets()
    {
        run_for(200000);
        top_.solve_rst = 0;
        top_.mem_rst = 0;
        run_for(2 * kUs);
    }

    // ------------------------------------------------------------ register buses

    uint32_t bus(bool sdram, bool write, uint32_t address, uint32_t data)
    {
        bus_sdram_ = sdram;
        bus_write_ = write;
        bus_address_ = address;
        bus_data_ = data;
        bus_start_ = true;
        bus_done_ = false;
        if (!run_until([&] { return bus_done_; }, 2 * kUs) || bus_late_) {
            std::printf("  bus error: no ack within 4 cycles for address 0x%05x\n", address);
            bus_errors++;
            bus_late_ = false;
        }
        return bus_result_;
    }

    void scope_write(uint32_t address, uint32_t data) { bus(false, true, address, data); }
    uint32_t scope_read(uint32_t address) { return bus(false, false, address, 0); }
    void sdram_write(uint32_t address, uint32_t data) { bus(true, true, address, data); }
    uint32_t sdram_read(uint32_t address) { return bus(true, false, address, 0); }

    // ------------------------------------------------------------ readout port

    struct ReadWord {
        uint32_t data;
        bool corrected;
        bool uncorrectable;
    };

    // Read one row-bounded burst through port 1
    std::vector<ReadWord> readout(uint32_t address, unsigned words)
    {
        read_words_.clear();
        read_address_ = address;
        read_count_ = words;
        read_pending_ = true;
        if (!run_until([&] { return read_words_.size() >= words; }, 100 * kUs))
            std::printf("  readout: %zu of %u words arrived\n", read_words_.size(), words);
        return read_words_;
    }

private:
    void drive_dq()
    {
        uint64_t value;
        top_.model_drives = model_.dq_output(now_, value);
        top_.model_dq = value;
    }

    // ------------------------------------------------------------ mem side

    void before_mem_rising()
    {
        if (top_.capture_cmd_valid && top_.capture_cmd_ready) {
            capture_commands_++;
            capture_address_ = top_.capture_cmd_addr;
        }
        if (top_.capture_wr_valid && top_.capture_wr_ready)
            capture_words_++;
        read_fire_ = top_.readout_cmd_valid && top_.readout_cmd_ready;
    }

    void after_mem_rising()
    {
        if (top_.readout_rd_valid && background_busy_)
            background_word();
        else if (top_.readout_rd_valid)
            read_words_.push_back({top_.readout_rd_data, bool(top_.readout_rd_corrected),
                                   bool(top_.readout_rd_uncorrectable)});
        if (read_fire_) {
            read_fire_ = false;
            top_.readout_cmd_valid = 0;
        }
        if (background_period_ && !background_busy_ && !read_pending_ && !top_.readout_cmd_valid &&
            now_ >= background_next_ && capture_words_ > 16 * 1024) {
            background_next_ = now_ + background_period_;
            background_busy_ = true;
            background_address_ = ((capture_address_ & ~1023u) + kMemoryWords - 8 * 1024) % kMemoryWords;
            background_left_ = 1024;
            background_rows++;

            // Upset one word late in the row before its READ reaches it, and repair it once read
            if (plant_background && planted_address_ == kNone && background_rows == 2) {
                planted_address_ = background_address_ + 1000;
                model_.flip_bits((planted_address_ >> 10) & 3, planted_address_ >> 12, planted_address_ & 1023, 0x3);
                std::printf("  planted: bits 0 and 1 of word %u flipped before its background read\n", planted_address_);
            }
            top_.readout_cmd_valid = 1;
            top_.readout_cmd_addr = background_address_;
            top_.readout_cmd_words = 1024;
        } else if (read_pending_ && !background_busy_) {
            read_pending_ = false;
            top_.readout_cmd_valid = 1;
            top_.readout_cmd_addr = read_address_;
            top_.readout_cmd_words = read_count_;
        }
    }

    // Compare a background word with the array, eight rows behind the writer
    void background_word()
    {
        uint32_t address = background_address_++;
        uint64_t word = model_.peek((address >> 10) & 3, address >> 12, address & 1023);
        background_words++;
        if (top_.readout_rd_corrected || top_.readout_rd_uncorrectable || top_.readout_rd_data != uint32_t(word)) {
            if (background_errors < 5)
                std::printf("  background read of word %u: %08x flags %d%d, array %010llx\n", address,
                            top_.readout_rd_data, top_.readout_rd_corrected, top_.readout_rd_uncorrectable,
                            (unsigned long long)word);
            background_errors++;
        }
        if (address == planted_address_) {
            model_.flip_bits((address >> 10) & 3, address >> 12, address & 1023, 0x3);
            planted_address_ = kDone;
        }
        if (--background_left_ == 0)
            background_busy_ = false;
    }

public:
    uint64_t background_rows = 0, background_words = 0, background_errors = 0;
    bool plant_background = false;

    void background_reads(uint64_t period)
    {
        background_period_ = period;
        background_next_ = now_ + period;
    }

    bool background_idle() const { return !background_busy_ && !top_.readout_cmd_valid; }

private:
    // ------------------------------------------------------------ solve side

    void after_solve_rising()
    {
        bus_cycle();
        if (top_.solve_rst)
            return;

        // Sub-step phases, a new step every sub-step
        phase_ = (phase_ + 1) % 18;
        if (phase_ == 0)
            start_substep();
        top_.substep_phase = phase_;
        drive_stream();
    }

    void bus_cycle()
    {
        if (top_.scope_req || top_.sdram_req) {
            top_.scope_req = 0;
            top_.sdram_req = 0;
            bus_wait_ = 0;
            bus_waiting_ = true;
        }
        if (bus_waiting_) {
            bus_wait_++;
            bool ack = bus_sdram_ ? top_.sdram_ack : top_.scope_ack;
            if (ack) {
                bus_waiting_ = false;
                bus_done_ = true;
                bus_result_ = bus_sdram_ ? top_.sdram_rdata : top_.scope_rdata;
                if (bus_wait_ > 4)
                    bus_late_ = true;
            } else if (bus_wait_ > 8) {
                bus_waiting_ = false;
                bus_done_ = true;
                bus_late_ = true;
            }
            return;
        }
        if (bus_start_ && !top_.solve_rst) {
            bus_start_ = false;
            (bus_sdram_ ? top_.sdram_req : top_.scope_req) = 1;
            top_.bus_we = bus_write_;
            top_.bus_addr = bus_address_;
            top_.bus_wdata = bus_data_;
        }
    }

    void start_substep()
    {
        uint32_t n = next_step_++;
        top_.step_valid = 1;
        top_.step_index = n;
        top_.step_restart = n == 0;
        top_.slow_offset = n % 50;

        // The engines stream step n one sub-step later
        substep_++;
        if (previous_valid_)
            streams_.push_back({previous_step_, substep_});
        previous_valid_ = true;
        previous_step_ = n;
    }

    struct Stream {
        uint32_t step;
        uint64_t substep;
    };

    void drive_stream()
    {
        top_.export_valid = 0;
        if (streams_.empty())
            return;
        const Stream& stream = streams_.front();
        int beat = int(substep_ - stream.substep) * 18 + phase_ - kBeatPhase;
        if (beat < 0)
            return;
        top_.export_valid = 0xF;
        top_.export_beat = uint8_t(beat * 0x55);
        for (int engine = 0; engine < 4; engine++)
            for (int j = 0; j < 4; j++)
                top_.export_word[engine * 4 + j] = uint32_t(state_of(engine, 4 * beat + j, stream.step));
        if (beat == 3)
            streams_.pop_front();
    }

    static constexpr int kBeatPhase = 14;

    Vtb_fulldepth top_;
    sdram::Model model_;
    uint64_t now_ = 0;
    uint64_t next_mem_ = kMemHalf;
    uint64_t next_solve_ = kSolvePeriod / 2;
    std::chrono::steady_clock::time_point wall_start_;

    int phase_ = 17;
    uint32_t next_step_ = 0;
    uint64_t substep_ = 0;
    bool previous_valid_ = false;
    uint32_t previous_step_ = 0;
    std::deque<Stream> streams_;

    bool bus_start_ = false, bus_sdram_ = false, bus_write_ = false, bus_done_ = false;
    bool bus_waiting_ = false, bus_late_ = false;
    uint32_t bus_address_ = 0, bus_data_ = 0, bus_result_ = 0;
    int bus_wait_ = 0;

    uint64_t capture_words_ = 0, capture_commands_ = 0;
    uint32_t capture_address_ = 0;
    uint64_t background_period_ = 0, background_next_ = 0;
    bool background_busy_ = false;
    uint32_t background_address_ = 0;
    static constexpr uint32_t kNone = 0xFFFFFFFF, kDone = 0xFFFFFFFE;
    uint32_t planted_address_ = kNone;
    unsigned background_left_ = 0;
    bool read_pending_ = false, read_fire_ = false;
    uint32_t read_address_ = 0;
    unsigned read_count_ = 0;
    std::vector<ReadWord> read_words_;
};

// ---------------------------------------------------------------- record check

uint64_t stored(const sdram::Model& model, uint32_t address)
{
    return model.peek((address >> 10) & 3, address >> 12, address & 1023);
}

struct RecordCheck {
    uint32_t bad_sets = 0;
    uint32_t bad_check_bytes = 0;
    uint32_t first_step = 0;
    uint32_t first_bad = 0;
};

// Walk the record in order: every set holds 16 equal words of its step, two steps after the set before
RecordCheck check_record(const sdram::Model& model, uint32_t start, uint32_t sets, bool report)
{
    RecordCheck result;
    for (uint32_t k = 0; k < sets; k++) {
        uint32_t base = (start + k * 16) % kMemoryWords;
        uint64_t word0 = stored(model, base);
        uint32_t data0 = uint32_t(word0);
        if (k == 0)
            result.first_step = step_of(data0);
        uint32_t want_step = result.first_step + 2 * k;
        uint32_t want = (want_step & 0x7FFF) | ((want_step >> 15) << 16);
        int bad_word = -1;
        for (int w = 0; w < 16; w++) {
            uint64_t word = stored(model, (base + w) % kMemoryWords);
            uint32_t data = uint32_t(word);
            uint8_t check = uint8_t(word >> 32);
            if (check != check_byte(data))
                result.bad_check_bytes++;
            if ((check != check_byte(data) || data != want) && bad_word < 0)
                bad_word = w;
        }
        if (bad_word >= 0) {
            if (result.bad_sets == 0)
                result.first_bad = k;
            if (report && result.bad_sets < 5) {
                uint32_t address = (base + bad_word) % kMemoryWords;
                uint64_t word = stored(model, address);
                std::printf("  set %u word %d at %u holds %010llx, expected step %u as %08x with check byte %02x\n", k,
                            bad_word, address, (unsigned long long)word, want_step, want, check_byte(want));
            }
            result.bad_sets++;
        }
    }
    return result;
}

struct Options {
    double armed_ms = -1;
    uint32_t length = kMemoryWords / 16;
    uint32_t depth = 0;
    std::string plant = "none";
    double readout_us = 0;
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t size = std::strlen(name);
            return argument.compare(0, size, name) == 0 ? argv[i] + size : nullptr;
        };
        if (const char* text = value("--armed-ms="))
            options.armed_ms = std::atof(text);
        else if (const char* text = value("--length="))
            options.length = uint32_t(std::strtoul(text, nullptr, 0));
        else if (const char* text = value("--depth="))
            options.depth = uint32_t(std::strtoul(text, nullptr, 0));
        else if (const char* text = value("--readout-us="))
            options.readout_us = std::atof(text);
        else if (const char* text = value("--plant="))
            options.plant = text;
        else {
            std::fprintf(stderr, "unknown argument %s\n", argv[i]);
            return 2;
        }
    }
    if (options.depth == 0)
        options.depth = options.length / 2 + 4096;
    if (options.armed_ms < 0)
        options.armed_ms = options.length * kSetUs / 1000 + 80;
    if (options.plant != "none" && options.plant != "trigger" && options.plant != "flip" &&
        options.plant != "background") {
        std::fprintf(stderr, "unknown planted fault %s\n", options.plant.c_str());
        return 2;
    }

    Results results;
    Bench bench;
    bench.plant_background = options.plant == "background";
    bench.release_resets();

    // Wait for the SDRAM initialization
    bool ready = bench.run_until([&] { return bench.model().initialized(); }, 200 * kUs);
    bench.run_for(2 * kUs);
    ready = ready && (bench.sdram_read(kInitDone) & 1);
    results.record(ready, "SDRAM initialized at " + std::to_string(bench.now() / kUs) + " us");
    uint64_t init_refreshes = bench.model().counts().refreshes;
    bench.sdram_write(kClear, 3);

    // Probe 2p shows state 0 and probe 2p + 1 state 1 of engine 0, unscaled
    for (int p = 0; p < 32; p++) {
        bench.scope_write(kProbe + 2 * p, p % 2);
        bench.scope_write(kProbe + 2 * p + 1, 16);
    }

    // Arm with a host trigger
    bench.scope_write(kDepth, options.depth);
    bench.scope_write(kLength, options.length);
    bench.scope_write(kSelect, 3);
    bench.scope_write(kCommand, 1);
    uint64_t armed_at = bench.now();
    std::printf("  armed: depth %u sets, length %u sets, %.1f ms before the trigger\n", options.depth,
                options.length, options.armed_ms);
    if (options.readout_us > 0) {
        std::printf("  reading one row through port 1 every %.1f us\n", options.readout_us);
        bench.background_reads(uint64_t(options.readout_us * kUs));
    }
    std::fflush(stdout);
    uint64_t slice = 50 * kMs;
    bench.run_reporting(uint64_t(options.armed_ms * kMs), slice, "armed");

    // Trigger and fill the rest of the record
    bench.scope_write(kCommand, 2);
    uint64_t triggered_at = bench.now();
    uint64_t post = uint64_t((options.length - options.depth) * kSetUs * kUs) + kMs;
    bench.run_reporting(post, slice, "triggered");
    bool held = bench.run_until([&] { return (bench.scope_read(kStatus) & 3) == 3; }, 10 * kMs);
    results.record(held, "record held " + std::to_string((bench.now() - triggered_at) / kUs) + " us after the trigger");
    bench.background_reads(0);
    bench.run_until([&] { return bench.background_idle(); }, 100 * kUs);
    bench.run_for(10 * kUs);
    if (options.readout_us > 0)
        results.record(bench.background_rows > 0 && bench.background_errors == 0 &&
                           bench.background_words == bench.background_rows * 1024,
                       std::to_string(bench.background_rows) + " rows read during the capture, " +
                           std::to_string(bench.background_words) + " words, " +
                           std::to_string(bench.background_errors) + " differ from the array or flagged");

    // Record registers
    uint32_t status = bench.scope_read(kStatus), number = bench.scope_read(kNumber);
    uint32_t position = bench.scope_read(kPosition), start = bench.scope_read(kStart);
    uint32_t written = bench.scope_read(kWritten), trigger_step = bench.scope_read(kStep);
    uint32_t sets = bench.scope_read(kSets), dropped = bench.scope_read(kDropped);
    double pre_ms = position * kSetUs / 1000, post_ms = (sets - position) * kSetUs / 1000;
    bool wrap = (status & 0x40) != 0;
    std::printf("  record %u: status %03x, trigger set %u, %u sets (%.1f ms pre, %.1f ms post, %.1f ms in all)\n",
                number, status, position, sets, pre_ms, post_ms, pre_ms + post_ms);
    std::printf("  start word %u, %u words written, trigger step %u, wrap %s, %u sets dropped\n", start, written,
                trigger_step, wrap ? "yes" : "no", dropped);
    results.record(sets == options.length && written == options.length * 16,
                   "record of " + std::to_string(sets) + " sets, " + std::to_string(written) + " words");
    results.record(pre_ms + post_ms >= 800.0 || options.length < kMemoryWords / 16,
                   "record spans " + std::to_string(pre_ms + post_ms) + " ms");
    results.record(dropped == 0, std::to_string(dropped) + " sets dropped");
    bool wraps = start + uint64_t(sets) * 16 > kMemoryWords;
    results.record(wrap == wraps && (wrap || options.length < kMemoryWords / 16),
                   std::string("wrap bit ") + (wrap ? "set" : "clear") + ", record " +
                       (wraps ? "passes" : "stays below") + " the top of memory");

    // Every word that left the writer reached the devices
    const sdram::Counts& counts = bench.model().counts();
    results.record(counts.writes == bench.capture_words(),
                   std::to_string(bench.capture_words()) + " words accepted on port 0, " +
                       std::to_string(counts.writes) + " WRITE commands at the devices");

    // SDRAM counters
    uint32_t occupied = bench.sdram_read(kOccupied), window = bench.sdram_read(kWindow);
    uint32_t bursts = bench.sdram_read(kRefreshBursts);
    uint64_t refreshes = counts.refreshes - init_refreshes;
    std::printf("  SDRAM: occupancy %u of %u cycles (%.2f%%), %u refresh bursts, %llu AUTO REFRESH after init\n",
                occupied, window, 100.0 * occupied / std::max(window, 1u), bursts, (unsigned long long)refreshes);
    double needed = double(bench.now() - armed_at) / (64 * kMs) * 8192;
    results.record(refreshes + 16 * 8 >= uint64_t(needed) && refreshes <= uint64_t(bursts + 1) * 8 &&
                       refreshes + 8 >= uint64_t(bursts) * 8,
                   std::to_string(refreshes) + " AUTO REFRESH in " + std::to_string(bursts) + " bursts, " +
                       std::to_string(uint64_t(needed)) + " needed at 8,192 in 64 ms");

    // Read back through port 1 the rows of the start, the trigger, the end and both sides of the top of memory
    bool readback_ok = true;
    uint32_t trigger_word = (start + position * 16) % kMemoryWords;
    uint32_t last_word = (start + sets * 16 - 1) % kMemoryWords;
    std::vector<uint32_t> rows = {start & ~1023u, trigger_word & ~1023u, last_word & ~1023u};
    if (wraps) {
        rows.push_back(kMemoryWords - 1024);
        rows.push_back(0);
    }
    std::sort(rows.begin(), rows.end());
    rows.erase(std::unique(rows.begin(), rows.end()), rows.end());
    for (uint32_t address : rows) {
        uint32_t row = address & ~1023u;
        auto words = bench.readout(row, 1024);
        bool ok = words.size() == 1024;
        for (size_t c = 0; ok && c < words.size(); c++)
            ok = words[c].data == uint32_t(stored(bench.model(), row + c)) && !words[c].corrected &&
                 !words[c].uncorrectable;
        readback_ok = readback_ok && ok;
        std::printf("  readout of row at word %u: %zu words, %s\n", row, words.size(), ok ? "as stored" : "DIFFERS");
    }
    bench.run_for(2 * kUs);
    uint32_t corrected = bench.sdram_read(kCorrected), uncorrectable = bench.sdram_read(kUncorrectable);
    results.record(readback_ok && corrected == 0 && uncorrectable == 0,
                   std::to_string(rows.size()) + " rows read back through port 1, " + std::to_string(corrected) + " corrected, " +
                       std::to_string(uncorrectable) + " uncorrectable");

    // Planted faults given on the command line go into the main check
    uint32_t expected_position = position;
    if (options.plant == "trigger") {
        expected_position = position + 1;
        std::printf("  planted: expected trigger position moved to %u\n", expected_position);
    }
    uint32_t flipped = (start + (sets / 3) * 16 + 5) % kMemoryWords;
    if (options.plant == "flip") {
        bench.model().flip_bits((flipped >> 10) & 3, flipped >> 12, flipped & 1023, 0x3);
        std::printf("  planted: bits 0 and 1 of word %u flipped in the array\n", flipped);
    }

    // Whole record in order
    std::printf("  checking %u sets from the array\n", sets);
    std::fflush(stdout);
    RecordCheck record = check_record(bench.model(), start, sets, true);
    results.record(record.bad_sets == 0, std::to_string(sets) + " sets read from the array, " +
                                             std::to_string(record.bad_sets) + " wrong or out of order, " +
                                             std::to_string(record.bad_check_bytes) + " bad check bytes, first step " +
                                             std::to_string(record.first_step));
    results.record(record.first_step + 2 * expected_position == trigger_step,
                   "trigger step " + std::to_string(trigger_step) + " at set " + std::to_string(expected_position) +
                       " of the record");

    // Timing and refresh faults seen by the model
    const auto& faults = bench.model().errors();
    for (size_t i = 0; i < faults.size() && i < 5; i++)
        std::printf("  model: %s\n", faults[i].c_str());
    results.record(bench.model().error_count() == 0,
                   "SDRAM model reports " + std::to_string(bench.model().error_count()) + " timing or refresh faults");
    results.record(bench.bus_errors == 0, std::to_string(bench.bus_errors) + " register bus errors");

    // Planted faults in the same run: both must be caught
    if (options.plant == "none") {
        bool caught = record.first_step + 2 * (position + 1) != trigger_step;
        results.record(caught, "planted trigger position off by one caught");

        bench.model().flip_bits((flipped >> 10) & 3, flipped >> 12, flipped & 1023, 0x3);
        RecordCheck bad = check_record(bench.model(), start, sets, false);
        auto words = bench.readout(flipped & ~1023u, 1024);
        bool flagged = words.size() == 1024 && words[flipped & 1023].uncorrectable;
        results.record(bad.bad_sets == 1 && bad.first_bad == sets / 3 && flagged,
                       "planted double-bit flip at word " + std::to_string(flipped) + " caught in set " +
                           std::to_string(bad.first_bad) + " and flagged uncorrectable by port 1");
        bench.model().flip_bits((flipped >> 10) & 3, flipped >> 12, flipped & 1023, 0x3);
    }

    std::printf("fulldepth-sdram: %.1f ms simulated, %llu capture commands, %llu words, %.0f s wall\n",
                double(bench.now()) / kMs, (unsigned long long)bench.capture_commands(),
                (unsigned long long)bench.capture_words(), bench.wall_seconds());
    std::printf("%d passed, %d failed\n", results.passed, results.failed);
    return results.failed == 0 ? 0 : 1;
}
