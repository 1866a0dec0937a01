// Scope unit testbench

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vscope.h"
#include "verilated.h"
#ifdef SCOPE_TRACE
#include "verilated_vcd_c.h"
#endif

#ifndef SCOPE_ADDR_BITS
#define SCOPE_ADDR_BITS 14
#endif

namespace {

constexpr int kAddrBits = SCOPE_ADDR_BITS;
constexpr uint32_t kMemoryWords = 1u << kAddrBits;
constexpr uint64_t kSolvePeriod = 11111111;  // fs
constexpr uint64_t kMemPeriod = 10000000;    // fs
constexpr uint64_t kUs = 1000000000ull;      // fs

// Register addresses
constexpr uint32_t kCommand = 0x20, kStatus = 0x21, kNumber = 0x22, kDepth = 0x23, kLength = 0x24;
constexpr uint32_t kSelect = 0x25, kThreshold = 0x26, kMask = 0x27, kPosition = 0x28, kStart = 0x29;
constexpr uint32_t kWritten = 0x2A, kStep = 0x2B, kDropped = 0x2C, kSets = 0x2D;
constexpr uint32_t kProbe = 0x300;

uint32_t mix(uint32_t a, uint32_t b, uint32_t c)
{
    uint64_t x = (uint64_t(a) * 0x9E3779B97F4A7C15ull) ^ (uint64_t(b) * 0xC2B2AE3D27D4EB4Full) ^ (uint64_t(c) + 0x165667B19E3779F9ull);
    x ^= x >> 29;
    x *= 0xBF58476D1CE4E5B9ull;
    x ^= x >> 32;
    return uint32_t(x);
}

struct Probe {
    uint8_t source = 0;
    uint8_t shift = 0;
};

// Gate record of one pin: level, first and second edge index (60 for none), overflow
struct PinRecord {
    bool level = false;
    int first = 60;
    int second = 60;
    bool overflow = false;
    uint16_t bits() const { return uint16_t((overflow << 13) | (level << 12) | (first << 6) | second); }
};

// What the testbench expects a sample set to hold
struct SetSources {
    uint64_t substep = 0;
    uint64_t pass_cycle = 0;
    bool stepped = false;
    uint32_t step = 0;
    std::array<std::array<int32_t, 16>, 4> x{};
    std::array<std::array<uint8_t, 7>, 4> duty{};
    std::array<int32_t, 16> e{};
    std::array<PinRecord, 52> record{};
    std::array<int32_t, 64> node{};
    bool node_ok = true;
    bool fault = false;
    bool rise = false;
    bool fall = false;
};

int32_t source_value(const SetSources& s, int source)
{
    if (source < 64)
        return s.x[source >> 4][source & 15];
    if (source < 80)
        return s.e[source - 64];
    if (source < 108)
        return int32_t(s.duty[(source - 80) / 7][(source - 80) % 7]) << 16;
    if (source >= 128 && source < 192)
        return s.node_ok ? s.node[source - 128] : 0;
    if (source >= 192 && source < 244)
        return s.record[source - 192].level ? 0x10000 : 0;
    return 0;
}

uint16_t scale(int32_t value, int shift)
{
    if (shift > 16)
        shift = 16;
    int64_t moved = int64_t(value) >> (16 - shift);
    if (moved > 32767)
        return 0x7FFF;
    if (moved < -32768)
        return 0x8000;
    return uint16_t(moved);
}

// ---------------------------------------------------------------- bench

class Bench {
public:
    explicit Bench(uint32_t seed) : top_(new Vscope), seed_(seed), memory_(kMemoryWords, 0xDEADBEEF)
    {
        probes_.fill(Probe{});
#ifdef SCOPE_TRACE
        if (getenv("SCOPE_VCD")) {
            Verilated::traceEverOn(true);
            trace_.reset(new VerilatedVcdC);
            top_->trace(trace_.get(), 99);
            trace_->open(getenv("SCOPE_VCD"));
        }
#endif
        reset_inputs();
    }
    ~Bench()
    {
#ifdef SCOPE_TRACE
        if (trace_)
            trace_->close();
#endif
        top_->final();
    }

    // Sources that a test may replace
    std::function<int32_t(int, int, uint32_t)> state_of = [this](int e, int i, uint32_t n) {
        return int32_t(mix(seed_ + 1, e * 16 + i, n));
    };
    std::function<int32_t(int, uint32_t)> ext_of = [this](int p, uint32_t n) { return int32_t(mix(seed_ + 2, p, n)); };
    std::function<uint8_t(int, int, uint32_t)> duty_of = [this](int e, int l, uint32_t n) {
        return uint8_t(mix(seed_ + 6, e * 7 + l, n) % 61);
    };
    std::function<PinRecord(int, uint64_t)> record_of = [this](int g, uint64_t t) { return random_record(g, t); };
    std::function<int32_t(int, uint32_t)> node_of = [this](int r, uint32_t m) { return int32_t(mix(seed_ + 3, r, m)); };

    PinRecord random_record(int g, uint64_t t) const
    {
        uint32_t h = mix(seed_ + 4, g, uint32_t(t));
        PinRecord r;
        r.level = (mix(seed_ + 5, g, uint32_t(t / 7)) & 1) != 0;
        int kind = h % 8;
        if (kind >= 5) {
            int a = 1 + (h >> 8) % 59;
            int b = 1 + (h >> 16) % 59;
            if (kind == 5) {
                r.first = std::min(a, b);
            } else if (kind == 6 && a != b) {
                r.first = std::min(a, b);
                r.second = std::max(a, b);
            } else {
                r.first = 0;
                r.second = std::max(a, b);
            }
        }
        return r;
    }

    // Run settings
    bool running = true;
    int beat_phase = 14;
    int beat_phase_next = 14;
    uint32_t fault_status = 0;
    int stall_percent = 5;
    int accept_delay = 3;
    uint64_t blocked_until_fs = 0;
    bool contention = true;
    int errors = 0;

    Vscope* top() { return top_.get(); }
    uint64_t now() const { return now_; }
    std::array<Probe, 32>& probes() { return probes_; }
    const std::vector<uint32_t>& memory() const { return memory_; }
    const std::deque<SetSources>& sets() const { return sets_; }
    uint64_t sets_formed() const { return sets_base_ + sets_.size(); }
    const SetSources& set_at(uint64_t k) const { return sets_.at(k - sets_base_); }
    bool has_set(uint64_t k) const { return k >= sets_base_ && k < sets_base_ + sets_.size(); }

    void error(const std::string& text)
    {
        if (errors < 20)
            std::printf("  ERROR at %.3f us: %s\n", double(now_) / kUs, text.c_str());
        errors++;
    }

    void reset_inputs()
    {
        auto* t = top_.get();
        t->solve_clk = 0;
        t->mem_clk = 0;
        t->solve_rst = 1;
        t->mem_rst = 1;
        t->cmd_ready = 0;
        t->wr_ready = 0;
        t->check_valid = 0;
        t->bus_req = 0;
        t->export_valid = 0;
        t->node_valid = 0;
        t->eval();
    }

    // Advance to the next clock edge
    void step_edge()
    {
        uint64_t next_solve = solve_next_, next_mem = mem_next_;
        if (next_solve <= next_mem) {
            now_ = next_solve;
            solve_next_ += kSolvePeriod / 2;
            solve_high_ = !solve_high_;
            if (solve_high_) {
                pre_ack_ = top_->bus_ack;
                pre_rdata_ = top_->bus_rdata;
            }
            top_->solve_clk = solve_high_;
            top_->eval();
            if (solve_high_)
                after_solve_rise();
        } else {
            now_ = next_mem;
            mem_next_ += kMemPeriod / 2;
            mem_high_ = !mem_high_;
            if (mem_high_)
                sample_mem();
            top_->mem_clk = mem_high_;
            top_->eval();
            if (mem_high_)
                after_mem_rise();
        }
        top_->eval();
#ifdef SCOPE_TRACE
        if (trace_ && now_ < trace_limit_)
            trace_->dump(now_ / 1000);
#endif
    }

    void run_for(uint64_t fs)
    {
        uint64_t until = now_ + fs;
        while (now_ < until)
            step_edge();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit_fs, const std::string& what)
    {
        uint64_t until = now_ + limit_fs;
        while (!done()) {
            if (now_ >= until) {
                error("timed out waiting for " + what);
                return false;
            }
            step_edge();
        }
        return true;
    }

    void release_resets()
    {
        run_for(200 * 1000000ull);
        top_->solve_rst = 0;
        top_->mem_rst = 0;
        run_for(2 * kUs);
    }

    // Register bus
    uint32_t bus(bool write, uint32_t address, uint32_t data)
    {
        pending_write_ = write;
        pending_address_ = address;
        pending_data_ = data;
        bus_start_ = true;
        bus_done_ = false;
        run_until([&] { return bus_done_; }, 1 * kUs, "register ack");
        return bus_result_;
    }
    void write(uint32_t address, uint32_t data) { bus(true, address, data); }
    uint32_t read(uint32_t address) { return bus(false, address, 0); }

    void configure_probes()
    {
        for (int p = 0; p < 32; p++) {
            write(kProbe + 2 * p, probes_[p].source);
            write(kProbe + 2 * p + 1, probes_[p].shift);
        }
    }

    // Range check on the mem_clk side
    struct Check {
        bool ok = false;
        uint32_t address = 0;
    };
    Check check(uint32_t record, uint32_t offset, uint32_t words)
    {
        check_record_ = record;
        check_offset_ = offset;
        check_words_ = words;
        check_start_ = true;
        check_answered_ = false;
        run_until([&] { return check_answered_; }, 1 * kUs, "check answer");
        return check_result_;
    }

    uint16_t expected_probe(const SetSources& s, int p) const
    {
        return scale(source_value(s, probes_[p].source), probes_[p].shift);
    }

    // Compare record words with the sets they must hold, first set given by its formation index
    int compare_record(uint64_t first_set, uint32_t start_address, uint32_t offset_sets, uint32_t count_sets)
    {
        int mismatches = 0;
        if (getenv("SCOPE_DEBUG")) {
            for (int shift = -4; shift <= 4; shift++) {
                int64_t index = int64_t(first_set + offset_sets) + shift;
                if (!has_set(uint64_t(index)))
                    continue;
                const SetSources& s = set_at(uint64_t(index));
                int same = 0;
                for (int w = 0; w < 16; w++) {
                    uint32_t address = (start_address + offset_sets * 16 + w) % kMemoryWords;
                    for (int half = 0; half < 2; half++) {
                        uint16_t got = uint16_t(memory_[address] >> (16 * half));
                        same += got == expected_probe(s, 2 * w + half);
                    }
                }
                std::printf("  debug: set shift %d matches %d of 32 probes\n", shift, same);
            }
            const SetSources& s = set_at(first_set + offset_sets);
            for (int p = 0; p < 32; p++) {
                uint32_t address = (start_address + offset_sets * 16 + p / 2) % kMemoryWords;
                std::printf("  debug: probe %d source %d shift %d: memory %04x expected %04x\n", p, probes_[p].source,
                            probes_[p].shift, (memory_[address] >> (16 * (p % 2))) & 0xFFFF, expected_probe(s, p));
            }
        }
        for (uint32_t k = 0; k < count_sets; k++) {
            uint64_t index = first_set + offset_sets + k;
            if (!has_set(index)) {
                error("set " + std::to_string(index) + " is no longer kept by the testbench");
                return 1;
            }
            const SetSources& s = set_at(index);
            for (int w = 0; w < 16; w++) {
                uint32_t address = (start_address + (offset_sets + k) * 16 + w) % kMemoryWords;
                uint32_t want = expected_probe(s, 2 * w) | (uint32_t(expected_probe(s, 2 * w + 1)) << 16);
                if (memory_[address] != want) {
                    if (mismatches < 5) {
                        char text[200];
                        std::snprintf(text, sizeof text,
                                      "record set %u word %d (sub-step %llu, step %u%s): memory %08x, expected %08x",
                                      offset_sets + k, w, (unsigned long long)s.substep, s.step,
                                      s.stepped ? "" : ", idle", memory_[address], want);
                        error(text);
                    }
                    mismatches++;
                }
            }
        }
        return mismatches;
    }

    // Formation index of the newest set of a given step
    int64_t set_of_step(uint32_t step) const
    {
        for (size_t k = sets_.size(); k-- > 0;)
            if (sets_[k].stepped && sets_[k].step == step)
                return int64_t(sets_base_ + k);
        return -1;
    }

    void restart()
    {
        restart_request_ = true;
    }

    // First set whose pass starts after the last register request took effect
    uint64_t first_set_after_request() const
    {
        for (size_t k = 0; k < sets_.size(); k++)
            if (sets_[k].pass_cycle + 7 >= request_cycle_)
                return sets_base_ + k;
        return sets_base_ + sets_.size();
    }

    // First set whose last word is formed after the last register request took effect
    uint64_t first_set_ending_after_request() const
    {
        for (size_t k = 0; k < sets_.size(); k++)
            if (sets_[k].pass_cycle + 38 >= request_cycle_)
                return sets_base_ + k;
        return sets_base_ + sets_.size();
    }

    bool in_burst() const { return burst_left_ > 64; }
    uint64_t substep() const { return substep_; }
    uint32_t step_now() const { return next_step_; }
    uint64_t arbiter_commands = 0;
    uint64_t arbiter_words = 0;

private:
    // ------------------------------------------------------------ solve side
    void after_solve_rise()
    {
        auto* t = top_.get();
        solve_cycles_++;

        // Register bus: sample the ack, then raise a new request
        if (bus_outstanding_) {
            bus_wait_++;
            if (pre_ack_) {
                bus_result_ = pre_rdata_;
                bus_outstanding_ = false;
                bus_done_ = true;
                if (bus_wait_ > 4)
                    error("register ack after " + std::to_string(bus_wait_) + " cycles");
            } else if (bus_wait_ > 8) {
                error("no register ack");
                bus_outstanding_ = false;
                bus_done_ = true;
            }
        }
        t->bus_req = 0;
        if (bus_start_ && !t->solve_rst) {
            bus_start_ = false;
            bus_outstanding_ = true;
            bus_wait_ = 0;
            t->bus_req = 1;
            request_cycle_ = solve_cycles_ + 1;
            t->bus_we = pending_write_;
            t->bus_addr = pending_address_;
            t->bus_wdata = pending_data_;
        }

        if (t->solve_rst) {
            // The unit's solve side starts again: no set before, slow steps and node images unknown
            phase_ = 17;
            set_before_ = false;
            slow_count_ = 0;
            pin_end_ = rise_seen_ = fall_seen_ = false;
            node_known_.fill(false);
            stream_pending_.clear();
            t->export_valid = 0;
            t->node_valid = 0;
            return;
        }

        // Next phase; the sub-step's inputs change with phase 0
        phase_ = (phase_ + 1) % 18;
        if (phase_ == 0)
            start_substep();
        t->substep_phase = phase_;

        drive_streams();
        drive_nodes();
        t->fault_status = fault_status;

        // Model the snapshot at the end of the sub-step
        if (phase_ == 17)
            model_snapshot();
    }

    void start_substep()
    {
        auto* t = top_.get();
        substep_++;

        // Plan this sub-step's step, with a gap of four idle sub-steps for a restart
        bool valid = false;
        uint32_t n = 0;
        if (restart_request_) {
            restart_request_ = false;
            gap_ = 4;
            next_step_ = 0;
            stream_node_zero_ = true;
        }
        if (gap_ > 0) {
            gap_--;
        } else if (running) {
            valid = true;
            n = next_step_++;
        }
        step_valid_ = valid;
        step_ = n;
        t->step_valid = valid;
        t->step_index = n;
        t->step_restart = valid && n == 0;
        t->slow_offset = n % 50;

        // The engines stream step n one sub-step later; a new beat phase waits for a gap
        if (stream_pending_.empty())
            beat_phase = beat_phase_next;
        if (previous_valid_)
            stream_pending_.push_back({previous_step_, substep_});
        previous_valid_ = valid;
        previous_step_ = n;

        // External channels hold E(n) for the step of this sub-step
        if (valid)
            for (int p = 0; p < 16; p++)
                ext_now_[p] = ext_of(p, n);
        for (int p = 0; p < 16; p++)
            t->ext_value[p] = uint32_t(ext_now_[p]);

        // Gate record of this sub-step
        for (int w = 0; w < 23; w++)
            t->gate_record[w] = 0;
        for (int g = 0; g < 52; g++) {
            records_now_[g] = record_of(g, substep_);
            uint32_t bits = records_now_[g].bits();
            for (int b = 0; b < 14; b++)
                if ((bits >> b) & 1) {
                    int position = 14 * g + b;
                    t->gate_record[position / 32] |= 1u << (position % 32);
                }
        }

        // Node stream of slow step m at offset 3, and V(0) in a restart's gap
        if (stream_node_zero_ && gap_ == 1) {
            stream_node_zero_ = false;
            node_queue_.push_back(0);
        }
        if (valid && n % 50 == 3 && n >= 50)
            node_queue_.push_back(n / 50);
    }

    struct Stream {
        uint32_t step;
        uint64_t substep;
    };

    void drive_streams()
    {
        auto* t = top_.get();
        t->export_valid = 0;
        if (stream_pending_.empty())
            return;
        const Stream& s = stream_pending_.front();
        int offset = (substep_ - s.substep) * 18 + phase_ - beat_phase;
        if (offset < 0)
            return;
        int beat = offset;
        if (beat > 3) {
            error("stream beat " + std::to_string(beat) + " left over");
            stream_pending_.pop_front();
            return;
        }
        t->export_valid = 0xF;
        t->export_beat = uint8_t(beat * 0x55);
        for (int e = 0; e < 4; e++)
            for (int j = 0; j < 4; j++)
                t->export_word[e * 4 + j] = uint32_t(state_of(e, 4 * beat + j, s.step));

        // The leg duties of the step come with beat 0, 42 bits per engine
        for (int w = 0; w < 6; w++)
            t->export_duty[w] = 0;
        if (beat == 0)
            for (int e = 0; e < 4; e++)
                for (int l = 0; l < 7; l++) {
                    uint32_t value = duty_of(e, l, s.step);
                    for (int b2 = 0; b2 < 6; b2++)
                        if ((value >> b2) & 1) {
                            int position = 42 * e + 6 * l + b2;
                            t->export_duty[position / 32] |= 1u << (position % 32);
                        }
                }
        if (beat == 3)
            stream_pending_.pop_front();
    }

    void drive_nodes()
    {
        auto* t = top_.get();
        t->node_valid = 0;
        if (node_queue_.empty())
            return;
        uint32_t m = node_queue_.front();
        t->node_valid = 1;
        t->node_index = node_word_;
        t->node_value = uint32_t(node_of(node_word_, m));
        t->node_step = m;
        if (++node_word_ == 64) {
            node_word_ = 0;
            node_values_[m % 2] = m;
            node_known_[m % 2] = true;
            node_queue_.pop_front();
        }
    }

    void model_snapshot()
    {
        // Follow the slow step of the step in this sub-step
        uint32_t slow_now = slow_count_;
        if (step_valid_) {
            slow_now = step_ == 0 ? 0 : (step_ % 50 == 0 ? slow_count_ + 1 : slow_count_);
            slow_count_ = slow_now;
        }

        // Edges of the trigger pin in every record
        const PinRecord& r = records_now_[trigger_pin];
        bool early = r.first != 0 && r.first < 60, late = r.second != 0 && r.second < 60;
        bool rise = r.overflow || (r.level && !pin_end_) || (early && late) || ((early || late) && !r.level);
        bool fall = r.overflow || (!r.level && pin_end_) || (early && late) || ((early || late) && r.level);
        pin_end_ = r.level ^ early ^ late;
        rise_seen_ = rise_seen_ || rise;
        fall_seen_ = fall_seen_ || fall;

        bool form = !set_before_ && (!step_valid_ || (step_ % 2) == 0);
        set_before_ = form;
        if (!form)
            return;

        SetSources s;
        s.substep = substep_;
        s.pass_cycle = solve_cycles_ + 38;
        s.stepped = step_valid_;
        s.step = step_;
        if (step_valid_)
            for (int e = 0; e < 4; e++) {
                for (int i = 0; i < 16; i++)
                    engine_[e][i] = state_of(e, i, step_);
                for (int l = 0; l < 7; l++)
                    duty_[e][l] = duty_of(e, l, step_);
            }
        s.x = engine_;
        s.duty = duty_;
        s.e = ext_now_;
        s.record = records_now_;
        uint32_t offset = step_valid_ ? step_ % 50 : 0;
        uint32_t wanted = offset >= 24 ? slow_now : (slow_now == 0 ? 0 : slow_now - 1);
        s.node_ok = node_known_[wanted % 2] && node_values_[wanted % 2] == wanted;
        for (int r2 = 0; r2 < 64; r2++)
            s.node[r2] = node_of(r2, wanted);
        s.fault = (fault_status & fault_mask) != 0;
        s.rise = rise_seen_;
        s.fall = fall_seen_;
        rise_seen_ = fall_seen_ = false;
        sets_.push_back(s);
        while (sets_.size() > kKeptSets) {
            sets_.pop_front();
            sets_base_++;
        }
    }

    // ------------------------------------------------------------ mem side
    struct MemPorts {
        bool cmd_valid, cmd_ready, cmd_write, wr_valid, wr_ready, check_done, check_ok;
        uint32_t cmd_addr, cmd_words, wr_data, check_address;
    };
    MemPorts pre_{};

    // Take the port values of the cycle that ends at this edge
    void sample_mem()
    {
        auto* t = top_.get();
        pre_ = {bool(t->cmd_valid), bool(t->cmd_ready), bool(t->cmd_write), bool(t->wr_valid), bool(t->wr_ready),
                bool(t->check_done), bool(t->check_ok), t->cmd_addr, t->cmd_words, t->wr_data, t->check_address};
    }

    void after_mem_rise()
    {
        auto* t = top_.get();
        mem_cycles_++;

        // Range check answer
        if (check_outstanding_) {
            check_wait_++;
            if (pre_.check_done) {
                check_result_.ok = pre_.check_ok;
                check_result_.address = pre_.check_address;
                check_outstanding_ = false;
                check_answered_ = true;
                if (check_wait_ > 4)
                    error("check answered after " + std::to_string(check_wait_) + " cycles");
            } else if (check_wait_ > 8) {
                error("check not answered");
                check_outstanding_ = false;
                check_answered_ = true;
            }
        }
        t->check_valid = 0;
        if (check_start_) {
            check_start_ = false;
            check_outstanding_ = true;
            check_wait_ = 0;
            t->check_valid = 1;
            t->check_record = check_record_;
            t->check_offset = check_offset_;
            t->check_words = check_words_;
        }

        if (t->mem_rst) {
            t->cmd_ready = 0;
            t->wr_ready = 0;
            burst_left_ = 0;
            return;
        }

        // Arbiter port 0 stub: the handshakes of the cycle that just ended
        if (pre_.cmd_valid && pre_.cmd_ready) {
            if (burst_left_ != 0)
                error("command accepted during a burst");
            uint32_t words = pre_.cmd_words, address = pre_.cmd_addr;
            if (!pre_.cmd_write)
                error("capture port issued a read");
            if (words == 0 || words > 1024)
                error("burst length " + std::to_string(words));
            if ((address % 1024) + words > 1024)
                error("burst crosses a row at " + std::to_string(address));
            if (address >= kMemoryWords)
                error("address beyond the memory " + std::to_string(address));
            burst_address_ = address;
            burst_left_ = words;
            arbiter_commands++;
            accept_wait_ = 0;
        }
        bool burst_open = burst_left_ != 0;
        if (pre_.wr_valid && pre_.wr_ready) {
            if (burst_left_ == 0) {
                error("write data outside a burst");
            } else {
                memory_[burst_address_ % kMemoryWords] = pre_.wr_data;
                burst_address_++;
                burst_left_--;
                arbiter_words++;
            }
        }
        if (pre_.wr_valid && !burst_open)
            error("write data valid outside a burst");

        // Stand in for readout rows that take the bus now and then
        if (contention && mem_cycles_ % 3000 == 0)
            blocked_until_fs = std::max(blocked_until_fs, now_ + 1100 * kMemPeriod);

        bool blocked = now_ < blocked_until_fs;
        if (t->cmd_valid && burst_left_ == 0)
            accept_wait_++;
        t->cmd_ready = !blocked && burst_left_ == 0 && t->cmd_valid && accept_wait_ > accept_delay;
        uint32_t roll = mix(seed_ + 9, uint32_t(mem_cycles_), 0) % 100;
        t->wr_ready = burst_left_ != 0 && int(roll) >= stall_percent;
    }

public:
    int trigger_pin = 0;
    uint32_t fault_mask = 0;
    static constexpr size_t kKeptSets = 4096;

private:
    std::unique_ptr<Vscope> top_;
#ifdef SCOPE_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
    uint64_t trace_limit_ = 200 * kUs;
#endif
    uint32_t seed_;
    std::vector<uint32_t> memory_;
    std::array<Probe, 32> probes_;

    uint64_t now_ = 0;
    uint64_t solve_next_ = kSolvePeriod / 2;
    uint64_t mem_next_ = kMemPeriod / 2 + 3333333;
    bool solve_high_ = false, mem_high_ = false;
    uint64_t solve_cycles_ = 0, mem_cycles_ = 0;

    // bus
    bool bus_start_ = false, bus_outstanding_ = false, bus_done_ = false, pending_write_ = false;
    uint32_t pending_address_ = 0, pending_data_ = 0, bus_result_ = 0;
    int bus_wait_ = 0;
    uint64_t request_cycle_ = 0;
    bool pre_ack_ = false;
    uint32_t pre_rdata_ = 0;

    // check
    bool check_start_ = false, check_outstanding_ = false, check_answered_ = false;
    uint32_t check_record_ = 0, check_offset_ = 0, check_words_ = 0;
    int check_wait_ = 0;
    Check check_result_;

    // solve-side sources
    int phase_ = 17;
    uint64_t substep_ = 0;
    bool restart_request_ = true, stream_node_zero_ = true;
    int gap_ = 0;
    uint32_t next_step_ = 0;
    bool step_valid_ = false;
    uint32_t step_ = 0;
    bool previous_valid_ = false;
    uint32_t previous_step_ = 0;
    std::deque<Stream> stream_pending_;
    std::array<int32_t, 16> ext_now_{};
    std::array<PinRecord, 52> records_now_{};
    std::deque<uint32_t> node_queue_;
    int node_word_ = 0;
    std::array<uint32_t, 2> node_values_{};
    std::array<bool, 2> node_known_{};

    // model of the set formation
    bool set_before_ = false;
    uint32_t slow_count_ = 0;
    bool pin_end_ = false, rise_seen_ = false, fall_seen_ = false;
    std::array<std::array<int32_t, 16>, 4> engine_{};
    std::array<std::array<uint8_t, 7>, 4> duty_{};
    std::deque<SetSources> sets_;
    uint64_t sets_base_ = 0;

    // arbiter stub
    uint32_t burst_address_ = 0, burst_left_ = 0;
    int accept_wait_ = 0;
};

// ---------------------------------------------------------------- helpers

struct RecordView {
    uint32_t number = 0;
    uint32_t position = 0;
    uint32_t start = 0;
    uint32_t written = 0;
    uint32_t step = 0;
    uint32_t sets = 0;
    uint32_t status = 0;
    int64_t first_set = -1;
};

RecordView view(Bench& b)
{
    RecordView v;
    v.status = b.read(kStatus);
    v.number = b.read(kNumber);
    v.position = b.read(kPosition);
    v.start = b.read(kStart);
    v.written = b.read(kWritten);
    v.step = b.read(kStep);
    v.sets = b.read(kSets);
    int64_t trigger_set = b.set_of_step(v.step);
    v.first_set = trigger_set < 0 ? -1 : trigger_set - int64_t(v.position);
    return v;
}

bool wait_state(Bench& b, uint32_t state, uint64_t limit, const std::string& what)
{
    uint64_t until = b.now() + limit;
    while (b.now() < until) {
        if ((b.read(kStatus) & 3) == state)
            return true;
        b.run_for(2 * kUs);
    }
    b.error("timed out waiting for " + what);
    return false;
}

void mixed_probes(Bench& b)
{
    auto& p = b.probes();
    const uint8_t sources[32] = {0, 17, 34, 51, 63, 5, 64, 71, 79, 80, 86, 87, 93, 100, 107, 128,
                                 150, 191, 192, 210, 243, 108, 127, 244, 255, 9, 60, 66, 95, 160, 200, 40};
    const uint8_t shifts[32] = {0, 4, 8, 12, 16, 2, 0, 10, 16, 0, 0, 0, 0, 0, 0, 0,
                                3, 16, 0, 0, 0, 0, 0, 0, 0, 20, 7, 14, 5, 1, 0, 15};
    for (int i = 0; i < 32; i++)
        p[i] = {sources[i], shifts[i]};
}

// Arm, trigger from the host after some sets, wait for the hold and compare every set
bool capture_and_compare(Bench& b, uint32_t depth, uint32_t length, uint64_t trigger_after_fs, RecordView* out = nullptr)
{
    b.write(kDepth, depth);
    b.write(kLength, length);
    b.write(kSelect, 3);
    b.write(kCommand, 1);
    if (getenv("SCOPE_DEBUG"))
        for (int i = 0; i < 8; i++) {
            b.run_for(trigger_after_fs / 8);
            std::printf("  debug: status %03x written %u cmds %llu words %llu sets %llu\n", b.read(kStatus), b.read(kWritten),
                        (unsigned long long)b.arbiter_commands, (unsigned long long)b.arbiter_words,
                        (unsigned long long)b.sets_formed());
        }
    else
        b.run_for(trigger_after_fs);
    b.write(kCommand, 2);
    if (!wait_state(b, 3, 2000 * kUs, "held"))
        return false;
    RecordView v = view(b);
    if (out)
        *out = v;
    std::printf("  record %u held: trigger at set %u, %u sets, start word %u, %u words written\n", v.number,
                v.position, v.sets, v.start, v.written);
    if (v.first_set < 0) {
        b.error("trigger step " + std::to_string(v.step) + " not among the kept sets");
        return false;
    }
    if (v.written != v.sets * 16)
        b.error("written " + std::to_string(v.written) + " words for " + std::to_string(v.sets) + " sets");
    int bad = b.compare_record(uint64_t(v.first_set), v.start, 0, v.sets);
    std::printf("  compared %u sets word for word, %d mismatches\n", v.sets, bad);
    return bad == 0;
}

// ---------------------------------------------------------------- tests

bool test_sources(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    bool ok = capture_and_compare(b, 100, 300, 80 * kUs);
    b.write(kCommand, 4);
    return ok;
}

bool test_one_engine(Bench& b)
{
    for (int p = 0; p < 32; p++)
        b.probes()[p] = {uint8_t(32 + (p % 16)), uint8_t(p < 16 ? 0 : 16)};
    b.configure_probes();
    return capture_and_compare(b, 40, 200, 30 * kUs);
}

// Sets in a restart's gap show the states and duties of the last set with a step
bool test_restart_gap(Bench& b)
{
    for (int p = 0; p < 32; p++)
        b.probes()[p] = {uint8_t(p < 16 ? 32 + p : 80 + 2 * (p - 16)), uint8_t(p < 8 ? 0 : 16)};
    b.configure_probes();
    b.run_for(5 * kUs);
    std::printf("  restart with a gap of four sub-steps\n");
    b.restart();
    return capture_and_compare(b, 100, 200, 30 * kUs);
}

bool test_saturation(Bench& b)
{
    // Engine 1 state i carries edge cases of the shift window
    const int32_t values[16] = {0x7FFFFFFF, int32_t(0x80000000), 0x00007FFF, -0x8000, 0x00008000, -0x8001,
                                0x12345678, -0x12345678, 1, -1, 0x0000FFFF, 0x00010000, 0x3FFF8000, -0x3FFF8000,
                                0x40000000, 0x00000000};
    b.state_of = [&b, values](int e, int i, uint32_t n) {
        return e == 1 ? values[i] : int32_t(mix(7, e * 16 + i, n));
    };
    for (int p = 0; p < 32; p++)
        b.probes()[p] = {uint8_t(16 + (p % 16)), uint8_t(p < 16 ? (p % 17) : 16 - (p % 16))};
    b.configure_probes();
    return capture_and_compare(b, 10, 64, 20 * kUs);
}

bool test_beat_phases(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    bool ok = true;
    for (int phase : {1, 9, 17}) {
        b.beat_phase_next = phase;
        b.run_for(2 * kUs);
        std::printf("  stream beat 0 at phase %d\n", phase);
        ok = capture_and_compare(b, 20, 100, 20 * kUs) && ok;
        b.write(kCommand, 4);
        b.run_for(5 * kUs);
    }
    return ok;
}

// Fire a trigger and check that the trigger set is the first armed set that meets it
bool expect_trigger(Bench& b, uint32_t select, uint32_t threshold, const std::function<bool(const SetSources&, const SetSources&)>& meets,
                    uint64_t wait_fs)
{
    b.write(kDepth, 16);
    b.write(kLength, 64);
    b.write(kSelect, select);
    b.write(kThreshold, threshold);
    b.run_for(3 * kUs);
    b.write(kCommand, 1);
    b.run_for(1 * kUs);
    uint64_t armed_from = b.first_set_after_request();
    if (!wait_state(b, 3, wait_fs, "held after the trigger"))
        return false;
    RecordView v = view(b);
    int64_t want = -1;
    for (uint64_t k = armed_from; k < b.sets_formed(); k++)
        if (b.has_set(k) && b.has_set(k - 1) && meets(b.set_at(k), b.set_at(k - 1))) {
            want = int64_t(k);
            break;
        }
    int64_t got = b.set_of_step(v.step);
    std::printf("  trigger select %06x: design set of step %u (index %lld), expected index %lld\n", select, v.step,
                (long long)got, (long long)want);
    bool ok = want >= 0 && got == want;
    if (!ok)
        b.error("trigger set differs");
    if (v.first_set >= 0)
        ok = b.compare_record(uint64_t(v.first_set), v.start, 0, v.sets) == 0 && ok;
    b.write(kCommand, 4);
    b.run_for(2 * kUs);
    return ok;
}

bool test_trigger_probe(Bench& b)
{
    // Probe 5 shows engine 0 state 3, a triangle that crosses the threshold now and then
    b.state_of = [](int e, int i, uint32_t n) {
        if (e == 0 && i == 3) {
            int32_t phase = int32_t(n % 400);
            return (phase < 200 ? phase : 400 - phase) * 0x10000 - 100 * 0x10000;
        }
        return int32_t(mix(11, e * 16 + i, n));
    };
    mixed_probes(b);
    b.probes()[5] = {3, 0};
    b.probes()[30] = {3, 0};
    b.configure_probes();
    const int16_t threshold = 40;
    auto value = [&b](const SetSources& s, int p) { return int16_t(b.expected_probe(s, p)); };
    bool ok = true;
    for (int probe : {5, 30}) {
        uint32_t base = uint32_t(probe) << 8;
        ok = expect_trigger(b, base | 0x00, uint16_t(threshold), [&](const SetSources& s, const SetSources&) {
                 return value(s, probe) >= threshold; }, 400 * kUs) && ok;
        ok = expect_trigger(b, base | 0x10, uint16_t(threshold), [&](const SetSources& s, const SetSources&) {
                 return value(s, probe) < threshold; }, 400 * kUs) && ok;
        ok = expect_trigger(b, base | 0x20, uint16_t(threshold), [&](const SetSources& s, const SetSources& p) {
                 return value(s, probe) >= threshold && value(p, probe) < threshold; }, 400 * kUs) && ok;
        ok = expect_trigger(b, base | 0x30, uint16_t(threshold), [&](const SetSources& s, const SetSources& p) {
                 return value(s, probe) < threshold && value(p, probe) >= threshold; }, 400 * kUs) && ok;
        ok = expect_trigger(b, base | 0x40, uint16_t(threshold), [&](const SetSources& s, const SetSources& p) {
                 return (value(s, probe) >= threshold) != (value(p, probe) >= threshold); }, 400 * kUs) && ok;
    }
    return ok;
}

bool test_trigger_gate(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    bool ok = true;
    for (int pin : {7, 50}) {
        b.trigger_pin = pin;
        uint32_t base = (uint32_t(pin) << 16) | 1;
        auto level = [pin](const SetSources& s) { return s.record[pin].level; };
        ok = expect_trigger(b, base | 0x00, 0, [&](const SetSources& s, const SetSources&) { return level(s); }, 200 * kUs) && ok;
        ok = expect_trigger(b, base | 0x10, 0, [&](const SetSources& s, const SetSources&) { return !level(s); }, 200 * kUs) && ok;
        ok = expect_trigger(b, base | 0x20, 0, [](const SetSources& s, const SetSources&) { return s.rise; }, 200 * kUs) && ok;
        ok = expect_trigger(b, base | 0x30, 0, [](const SetSources& s, const SetSources&) { return s.fall; }, 200 * kUs) && ok;
        ok = expect_trigger(b, base | 0x40, 0, [](const SetSources& s, const SetSources&) { return s.rise || s.fall; }, 200 * kUs) && ok;
    }
    return ok;
}

bool test_trigger_fault(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    b.fault_mask = 0x0F00;
    b.write(kMask, b.fault_mask);
    b.fault_status = 0x1;  // a fault outside the mask must not fire
    bool ok = true;
    b.write(kDepth, 16);
    b.write(kLength, 64);
    b.write(kSelect, 0x22);
    b.run_for(2 * kUs);
    b.write(kCommand, 1);
    b.run_for(1 * kUs);
    uint64_t armed_from = b.first_set_after_request();
    b.run_for(20 * kUs);
    if ((b.read(kStatus) & 3) != 1) {
        b.error("a fault outside the mask fired the trigger");
        ok = false;
    }
    b.fault_status = 0x201;
    if (!wait_state(b, 3, 200 * kUs, "held after the fault"))
        return false;
    RecordView v = view(b);
    int64_t want = -1;
    for (uint64_t k = armed_from; k < b.sets_formed(); k++)
        if (b.has_set(k) && b.set_at(k).fault) {
            want = int64_t(k);
            break;
        }
    int64_t got = b.set_of_step(v.step);
    std::printf("  fault trigger: design set %lld, expected %lld\n", (long long)got, (long long)want);
    ok = ok && got == want && got >= 0;
    ok = b.compare_record(uint64_t(v.first_set), v.start, 0, v.sets) == 0 && ok;
    b.write(kCommand, 4);
    b.fault_status = 0;
    return ok;
}

bool test_trigger_host(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    b.write(kDepth, 8);
    b.write(kLength, 40);
    b.write(kSelect, 0x03);
    b.write(kCommand, 1);
    b.run_for(40 * kUs);
    bool ok = (b.read(kStatus) & 3) == 1;
    if (!ok)
        b.error("record left the armed state without a trigger");
    b.write(kCommand, 2);
    uint64_t before = b.first_set_ending_after_request();
    if (!wait_state(b, 3, 100 * kUs, "held after the host trigger"))
        return false;
    RecordView v = view(b);
    int64_t got = b.set_of_step(v.step);
    std::printf("  host trigger: design set %lld, first set after the command %llu, position %u\n", (long long)got,
                (unsigned long long)before, v.position);
    ok = ok && got == int64_t(before) && v.position == 8 && v.sets == 40;
    ok = b.compare_record(uint64_t(v.first_set), v.start, 0, v.sets) == 0 && ok;
    b.write(kCommand, 4);
    return ok;
}

bool test_pretrigger(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    RecordView v;
    bool ok = capture_and_compare(b, 150, 250, 100 * kUs, &v);
    ok = ok && v.position == 150 && v.sets == 250;
    b.write(kCommand, 4);
    b.run_for(3 * kUs);

    // Triggered early, the record keeps only the sets written since arming
    ok = capture_and_compare(b, 150, 250, 10 * kUs, &v) && ok;
    std::printf("  early trigger keeps %u pre-trigger sets\n", v.position);
    ok = ok && v.position > 15 && v.position < 40 && v.sets == v.position + 100;
    b.write(kCommand, 4);
    b.run_for(3 * kUs);

    // A depth at or above the length leaves one post-trigger set
    ok = capture_and_compare(b, 500, 60, 60 * kUs, &v) && ok;
    ok = ok && v.position == 59 && v.sets == 60;
    b.write(kCommand, 4);
    return ok;
}

bool test_arm_while_held(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    RecordView v;
    bool ok = capture_and_compare(b, 10, 80, 10 * kUs, &v);
    b.write(kCommand, 1);
    uint32_t status = b.read(kStatus);
    uint32_t number = b.read(kNumber);
    std::printf("  arm while held: status %03x, record %u\n", status, number);
    ok = ok && (status & 3) == 3 && (status & 0x10) && number == v.number;
    ok = ok && b.check(v.number, 0, 1024).ok;
    b.write(kCommand, 1 | 2);
    ok = ok && (b.read(kStatus) & 3) == 3;
    ok = b.compare_record(uint64_t(v.first_set), v.start, 0, v.sets) == 0 && ok;
    b.write(kCommand, 8);
    ok = ok && !(b.read(kStatus) & 0x10);
    b.write(kCommand, 4);
    b.write(kCommand, 1);
    uint32_t next = b.read(kNumber);
    ok = ok && next == v.number + 1 && (b.read(kStatus) & 0x13) == 1;
    ok = ok && !b.check(v.number, 0, 16).ok && !b.check(next, 0, 16).ok;
    std::printf("  after release and arm: record %u, old record refused %s\n", next, ok ? "yes" : "no");
    b.write(kCommand, 4);
    return ok;
}

bool test_ranges(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    bool ok = true;
    b.write(kDepth, 20);
    b.write(kLength, 600);
    b.write(kSelect, 3);
    b.write(kCommand, 1);
    b.run_for(12 * kUs);
    b.write(kCommand, 2);
    b.run_for(60 * kUs);
    uint32_t number = b.read(kNumber);
    uint32_t written = b.read(kWritten);
    std::printf("  triggered record %u, %u words written so far\n", number, written);
    ok = ok && (b.read(kStatus) & 3) == 2 && written >= 1024 && written < 600 * 16;
    auto expect = [&](bool want, uint32_t record, uint32_t offset, uint32_t words) {
        Bench::Check c = b.check(record, offset, words);
        std::printf("  check record %u offset %u words %u: %s, expected %s\n", record, offset, words,
                    c.ok ? "ok" : "refused", want ? "ok" : "refused");
        ok = ok && c.ok == want;
        return c;
    };
    expect(true, number, 0, 1024);
    expect(false, number, written / 16 * 16 + 4096, 16);
    expect(false, number + 1, 0, 16);
    expect(false, number, 0, 0);
    if (!wait_state(b, 3, 1000 * kUs, "held"))
        return false;
    RecordView v = view(b);
    expect(true, number, v.sets * 16 - 16, 16);
    expect(false, number, v.sets * 16 - 15, 16);
    expect(false, number, v.sets * 16, 1);
    Bench::Check last = expect(true, number, 100, 8);
    ok = ok && last.address == (v.start + 100) % kMemoryWords;
    std::printf("  unwritten and outside ranges refused: %s\n", ok ? "yes" : "no");
    b.write(kCommand, 4);
    b.run_for(1 * kUs);
    expect(false, number, 0, 16);
    return ok;
}

bool test_overwritten(Bench& b)
{
    // With a record longer than the memory, the ring overwrites its oldest part
    mixed_probes(b);
    b.configure_probes();
    uint32_t memory_sets = kMemoryWords / 16;
    uint32_t depth = memory_sets, length = memory_sets + memory_sets / 2;
    b.write(kDepth, depth);
    b.write(kLength, length);
    b.write(kSelect, 3);
    b.write(kCommand, 1);
    b.run_for(uint64_t(depth + 50) * 400 * 1000000ull);
    b.write(kCommand, 2);
    if (!wait_state(b, 3, uint64_t(length) * 1000 * 1000000ull, "held"))
        return false;
    RecordView v = view(b);
    uint32_t lost = v.sets * 16 - kMemoryWords;
    std::printf("  record of %u sets in a memory of %u sets: first %u words overwritten\n", v.sets, memory_sets, lost);
    bool ok = v.sets == length && v.position == depth && (v.status & 0x40);
    ok = !b.check(v.number, 0, 16).ok && ok;
    ok = !b.check(v.number, lost - 16, 32).ok && ok;
    ok = b.check(v.number, lost, 16).ok && ok;
    ok = b.check(v.number, v.sets * 16 - 1024, 1024).ok && ok;
    ok = b.compare_record(uint64_t(v.first_set), v.start, lost / 16, v.sets - lost / 16) == 0 && ok;
    b.write(kCommand, 4);
    return ok;
}

bool test_overflow(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    b.write(kDepth, 10);
    b.write(kLength, 400);
    b.write(kSelect, 3);
    b.write(kCommand, 1);
    b.run_for(10 * kUs);
    b.blocked_until_fs = b.now() + 120 * kUs;
    b.write(kCommand, 2);
    if (!wait_state(b, 3, 600 * kUs, "held after the stall"))
        return false;
    uint32_t status = b.read(kStatus), dropped = b.read(kDropped);
    std::printf("  arbiter held off for 120 us: status %03x, %u sets dropped\n", status, dropped);
    bool ok = (status & 0x20) && dropped >= 100 && dropped <= 300;
    b.write(kCommand, 4);
    b.write(kCommand, 1);
    ok = ok && !(b.read(kStatus) & 0x20) && b.read(kDropped) == 0;
    b.write(kCommand, 4);
    return ok;
}

bool test_solve_reset(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    b.write(kDepth, 10);
    b.write(kLength, 300);
    b.write(kSelect, 3);
    b.write(kCommand, 1);
    b.write(kCommand, 2);
    b.run_for(40 * kUs);
    uint32_t number = b.read(kNumber);

    // Reset the solve side while port 0 takes a burst, so the writer must finish it without data
    b.stall_percent = 60;
    b.run_until([&] { return b.in_burst(); }, 100 * kUs, "a burst on port 0");
    std::printf("  solve_clk reset during a burst\n");
    b.top()->solve_rst = 1;
    b.run_for(250 * 1000000ull);
    b.top()->solve_rst = 0;
    b.run_for(2 * kUs);
    uint32_t status = b.read(kStatus);
    b.stall_percent = 5;
    bool refused = !b.check(number, 0, 16).ok;
    std::printf("  solve_clk reset mid-record: status %03x, record %u refused %s\n", status, number, refused ? "yes" : "no");
    bool ok = (status & 3) == 0 && refused && b.read(kNumber) == number;
    RecordView v;
    ok = capture_and_compare(b, 20, 200, 20 * kUs, &v) && ok;
    ok = ok && v.number == number + 1;
    b.write(kCommand, 4);
    return ok;
}

bool test_resets(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();
    b.write(kDepth, 10);
    b.write(kLength, 100);
    b.write(kSelect, 3);
    b.write(kCommand, 1);
    b.write(kCommand, 2);
    b.run_for(20 * kUs);
    uint32_t number = b.read(kNumber);
    b.top()->mem_rst = 1;
    b.run_for(250 * 1000000ull);
    b.top()->mem_rst = 0;
    b.run_for(2 * kUs);
    uint32_t status = b.read(kStatus);
    std::printf("  mem_clk reset mid-record: status %03x\n", status);
    bool ok = (status & 3) == 0 && (status & 0x100) && !b.check(number, 0, 16).ok;
    b.write(kCommand, 8);
    RecordView v;
    ok = capture_and_compare(b, 10, 100, 10 * kUs, &v) && ok;
    ok = ok && v.number == number + 1;
    b.write(kCommand, 4);
    return ok;
}

bool test_reset_after_hold(Bench& b)
{
    mixed_probes(b);
    b.configure_probes();

    // Hold a record first, so that its end has crossed to the writer before the reset
    RecordView v;
    bool ok = capture_and_compare(b, 8, 40, 10 * kUs, &v);
    std::printf("  mem_clk reset with record %u held\n", v.number);
    b.top()->mem_rst = 1;
    b.run_for(250 * 1000000ull);
    b.top()->mem_rst = 0;
    b.run_for(2 * kUs);
    b.write(kCommand, 8);

    // Check that the first record after the reset is written to its last word
    ok = capture_and_compare(b, 8, 120, 6 * kUs, &v) && ok;
    std::printf("  first record after the mem_clk reset: %u sets, %u words written\n", v.sets, v.written);
    ok = ok && v.sets == 120 && v.written == 1920;

    // Repeat with a solve_clk reset after a release
    b.write(kCommand, 4);
    b.run_for(2 * kUs);
    std::printf("  solve_clk reset after record %u was released\n", v.number);
    b.top()->solve_rst = 1;
    b.run_for(250 * 1000000ull);
    b.top()->solve_rst = 0;
    b.run_for(2 * kUs);
    ok = capture_and_compare(b, 8, 120, 6 * kUs, &v) && ok;
    std::printf("  first record after the solve_clk reset: %u sets, %u words written\n", v.sets, v.written);
    ok = ok && v.sets == 120 && v.written == 1920;
    b.write(kCommand, 4);
    return ok;
}

// ---------------------------------------------------------------- scenarios

struct Outcome {
    std::vector<std::string> choices;
};

std::vector<std::string> split(const std::string& text, char by)
{
    std::vector<std::string> out;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, by)) {
        size_t a = item.find_first_not_of(" \t"), z = item.find_last_not_of(" \t");
        if (a != std::string::npos)
            out.push_back(item.substr(a, z - a + 1));
    }
    return out;
}

bool run_scenario(Bench& b, const std::string& path)
{
    std::ifstream file(path);
    if (!file) {
        b.error("cannot read " + path);
        return false;
    }
    std::vector<std::string> lines;
    std::string line;
    bool partial = false;
    while (std::getline(file, line)) {
        if (line.find("wait") != std::string::npos && line.find("samples=") != std::string::npos)
            partial = true;
        lines.push_back(line);
    }
    uint32_t depth = partial ? 64 : 0, length = 128 + depth;
    mixed_probes(b);
    b.configure_probes();
    b.write(kDepth, depth);
    b.write(kLength, length);
    b.write(kSelect, 3);

    std::map<std::string, uint32_t> records;
    std::map<uint32_t, RecordView> views;
    struct Queued {
        uint32_t record;
        uint32_t line;
        std::string record_name;
    };
    std::map<std::string, Queued> queued;
    bool ok = true;

    auto line_of = [&](const std::string& what) -> uint32_t {
        uint32_t lines_in = (length * 16 + 1023) / 1024;
        uint32_t number = b.read(kNumber);
        if (views.count(number) && views[number].sets)
            lines_in = (views[number].sets * 16 + 1023) / 1024;
        if (what == "first")
            return 0;
        if (what == "last")
            return lines_in - 1;
        if (what == "last-1")
            return lines_in - 2;
        return uint32_t(std::stoul(what));
    };

    auto remember = [&](uint32_t number) {
        uint32_t state = b.read(kStatus) & 3;
        if (b.read(kNumber) == number && (state == 2 || state == 3)) {
            RecordView v = view(b);
            if (state == 2)
                v.sets = 0;
            views[number] = v;
        }
    };

    auto readout = [&](uint32_t number, const std::string& record_name, uint32_t line_number, const std::string& expect) {
        remember(number);
        Bench::Check c = b.check(number, line_number * 1024, 1024);
        std::string got = "error";
        if (c.ok) {
            got = "ok data=" + record_name + ":" + std::to_string(line_number);
            if (!views.count(number) || views[number].first_set < 0) {
                b.error("no view of record " + std::to_string(number));
                return false;
            }
            const RecordView& v = views[number];
            if (b.compare_record(uint64_t(v.first_set), v.start, line_number * 64, 64) != 0)
                return false;
        }
        bool matched = false;
        for (const auto& choice : split(expect, '|')) {
            std::string want = choice;
            size_t colon = want.find(':');
            if (colon != std::string::npos) {
                std::string tail = want.substr(colon + 1);
                if (tail == "first" || tail == "last" || tail == "last-1")
                    want = want.substr(0, colon + 1) + std::to_string(line_of(tail));
            }
            if (want == got)
                matched = true;
        }
        std::printf("    readout record %u line %u: %s (expected %s)\n", number, line_number, got.c_str(), expect.c_str());
        if (!matched)
            b.error("readout outcome " + got + " against " + expect);
        return matched;
    };

    for (const std::string& raw : lines) {
        if (raw.empty() || raw[0] == '#')
            continue;
        std::string step = raw, expect;
        size_t arrow = raw.find("->");
        if (arrow != std::string::npos) {
            step = raw.substr(0, arrow);
            expect = raw.substr(arrow + 2);
        }
        std::vector<std::string> words = split(step, ' ');
        std::vector<std::string> expect_words = split(expect, ' ');
        if (words.empty())
            continue;
        std::printf("  step: %s\n", split(raw, '\n')[0].c_str());
        const std::string& op = words[0];
        if (op == "arm") {
            uint32_t before = b.read(kNumber);
            b.write(kCommand, 1);
            uint32_t status = b.read(kStatus), number = b.read(kNumber);
            bool accepted = (status & 3) == 1 && number != before;
            if (!expect_words.empty() && expect_words[0] == "ok") {
                if (!accepted) {
                    b.error("arming refused");
                    ok = false;
                }
                if (expect_words.size() > 1 && expect_words[1].rfind("record=", 0) == 0)
                    records[expect_words[1].substr(7)] = number;
            } else if (!expect_words.empty() && expect_words[0] == "refused") {
                if (accepted || !(status & 0x10)) {
                    b.error("arming was not refused");
                    ok = false;
                }
                b.write(kCommand, 8);
            }
        } else if (op == "trigger") {
            b.write(kCommand, 2);
        } else if (op == "release") {
            remember(b.read(kNumber));
            b.write(kCommand, 4);
        } else if (op == "wait" && words.size() > 1 && words[1] == "held") {
            uint64_t limit = 2000 * kUs;
            if (words.size() >= 5 && words[2] == "within")
                limit = std::stoull(words[3]) * kUs;
            ok = wait_state(b, 3, limit, "held") && ok;
            remember(b.read(kNumber));
        } else if (op == "wait" && words.size() > 1 && words[1].rfind("samples=", 0) == 0) {
            b.run_for(uint64_t(std::stoul(words[1].substr(8))) * 400 * 1000000ull + 800 * 1000000ull);
        } else if (op == "readout" && words.size() >= 4) {
            if (!records.count(words[2])) {
                b.error("unknown record " + words[2]);
                return false;
            }
            uint32_t number = records[words[2]];
            uint32_t line_number = line_of(words[3].substr(5));
            if (expect.empty())
                queued[words[1]] = {number, line_number, words[2]};
            else
                ok = readout(number, words[2], line_number, expect) && ok;
        } else if (op == "answer" && words.size() >= 2) {
            if (!queued.count(words[1])) {
                b.error("no queued readout " + words[1]);
                return false;
            }
            const Queued& q = queued[words[1]];
            ok = readout(q.record, q.record_name, q.line, expect) && ok;
        } else if (op == "mode" || op == "check") {
            std::printf("    arbiter step, outside this unit: the port stub is unchanged\n");
        } else {
            b.error("unknown step " + raw);
            return false;
        }
    }
    return ok && b.errors == 0;
}

// ---------------------------------------------------------------- full depth

bool test_fulldepth(Bench& b)
{
    // Every probe carries part of the step index, so each set of the record names its step
    b.state_of = [](int e, int i, uint32_t n) {
        if (e == 0 && i == 0)
            return int32_t(n & 0x7FFF);
        if (e == 0 && i == 1)
            return int32_t(n >> 15);
        return int32_t(mix(21, e * 16 + i, n));
    };
    b.record_of = [](int, uint64_t) { return PinRecord{}; };
    for (int p = 0; p < 32; p++)
        b.probes()[p] = {uint8_t(p % 2), 16};
    b.configure_probes();
    b.contention = true;
    uint32_t memory_sets = kMemoryWords / 16;
    uint32_t depth = memory_sets / 2 + 4096, length = memory_sets;
    b.write(kDepth, depth);
    b.write(kLength, length);
    b.write(kSelect, 3);
    b.write(kCommand, 1);
    uint64_t armed_for = uint64_t(memory_sets) * 400 * 1000000ull + 80000 * kUs;
    std::printf("  armed, running %.1f ms before the trigger\n", double(armed_for) / kUs / 1000);
    for (uint64_t done = 0; done < armed_for; done += 100000 * kUs) {
        b.run_for(std::min<uint64_t>(100000 * kUs, armed_for - done));
        std::printf("  %.0f ms, %llu words written\n", double(b.now()) / kUs / 1000, (unsigned long long)b.arbiter_words);
        std::fflush(stdout);
    }
    b.write(kCommand, 2);
    uint64_t post = uint64_t(length - depth) * 400 * 1000000ull + 1000 * kUs;
    for (uint64_t done = 0; done < post; done += 100000 * kUs) {
        b.run_for(std::min<uint64_t>(100000 * kUs, post - done));
        std::printf("  %.0f ms, state %u\n", double(b.now()) / kUs / 1000, b.read(kStatus) & 3);
        std::fflush(stdout);
    }
    if (!wait_state(b, 3, 10000 * kUs, "held"))
        return false;
    uint32_t status = b.read(kStatus), number = b.read(kNumber), position = b.read(kPosition);
    uint32_t start = b.read(kStart), written = b.read(kWritten), step = b.read(kStep), sets = b.read(kSets);
    uint32_t dropped = b.read(kDropped);
    double pre_ms = position * 0.0004, post_ms = (sets - position) * 0.0004;
    std::printf("  record %u: status %03x, trigger set %u, %u sets (%.1f ms pre, %.1f ms post, %.1f ms in all)\n", number,
                status, position, sets, pre_ms, post_ms, pre_ms + post_ms);
    std::printf("  start word %u, %u words written, trigger step %u, wrap %s, %u sets dropped\n", start, written, step,
                (status & 0x40) ? "yes" : "no", dropped);

    // Read the whole record back: each set must hold the step two after the one before
    uint32_t bad = 0, first_step = 0;
    for (uint32_t k = 0; k < sets; k++) {
        uint32_t base = (start + k * 16) % kMemoryWords;
        uint32_t word0 = b.memory()[base];
        uint32_t n = (word0 & 0x7FFF) | ((word0 >> 16) << 15);
        bool same = true;
        for (int w = 1; w < 16; w++)
            same = same && b.memory()[(base + w) % kMemoryWords] == word0;
        if (k == 0)
            first_step = n;
        uint32_t want = first_step + 2 * k;
        if (n != want || !same) {
            if (bad < 5)
                std::printf("  ERROR set %u holds step %u, expected %u\n", k, n, want);
            bad++;
        }
    }
    bool trigger_ok = first_step + 2 * position == step;
    std::printf("  read back %u sets: %u out of order, first step %u, trigger step %s\n", sets, bad, first_step,
                trigger_ok ? "matches the trigger position" : "DIFFERS");
    bool ok = bad == 0 && trigger_ok && dropped == 0 && sets == length && written == length * 16 && (status & 0x40) &&
              pre_ms + post_ms >= 800.0 && b.check(number, 0, 1024).ok && b.check(number, sets * 16 - 1024, 1024).ok;
    return ok;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s test [case file]\n", argv[0]);
        return 2;
    }
    std::string name = argv[1];
    uint32_t seed = 1;
    for (int i = 2; i < argc; i++)
        if (std::string(argv[i]).rfind("--seed=", 0) == 0)
            seed = uint32_t(std::stoul(std::string(argv[i]).substr(7)));
    Bench bench(seed);
    bench.release_resets();
    std::printf("%s: memory of %u words\n", name.c_str(), kMemoryWords);

    bool ok = false;
    if (name == "sources") ok = test_sources(bench);
    else if (name == "one_engine") ok = test_one_engine(bench);
    else if (name == "saturation") ok = test_saturation(bench);
    else if (name == "beat_phases") ok = test_beat_phases(bench);
    else if (name == "restart_gap") ok = test_restart_gap(bench);
    else if (name == "trigger_probe") ok = test_trigger_probe(bench);
    else if (name == "trigger_gate") ok = test_trigger_gate(bench);
    else if (name == "trigger_fault") ok = test_trigger_fault(bench);
    else if (name == "trigger_host") ok = test_trigger_host(bench);
    else if (name == "pretrigger") ok = test_pretrigger(bench);
    else if (name == "arm_while_held") ok = test_arm_while_held(bench);
    else if (name == "ranges") ok = test_ranges(bench);
    else if (name == "overwritten") ok = test_overwritten(bench);
    else if (name == "overflow") ok = test_overflow(bench);
    else if (name == "resets") ok = test_resets(bench);
    else if (name == "solve_reset") ok = test_solve_reset(bench);
    else if (name == "reset_after_hold") ok = test_reset_after_hold(bench);
    else if (name == "fulldepth") ok = test_fulldepth(bench);
    else if (name == "scenario" && argc >= 3) ok = run_scenario(bench, argv[2]);
    else {
        std::fprintf(stderr, "unknown test %s\n", name.c_str());
        return 2;
    }
    ok = ok && bench.errors == 0;
    std::printf("%s: %s (%d errors, %llu commands, %llu words on port 0)\n", name.c_str(), ok ? "PASS" : "FAIL",
                bench.errors, (unsigned long long)bench.arbiter_commands, (unsigned long long)bench.arbiter_words);
    return ok ? 0 : 1;
}
