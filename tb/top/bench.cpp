// Top-level bench

#include "bench.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

#include "Vtb_harness.h"
#include "verilated.h"

namespace tb {

namespace {

// gate_clk and solve_clk halves are 3 and 5 of these, so 200 ns is exactly 180
constexpr long double kVcoUnit = 200.0L * kNs / 180.0L;
constexpr int64_t kWordBits = 16;
constexpr int64_t kBitFs = 5 * kNs;

// A step reaches the first bit of a word 607 to 617 ns after its tick (states
// 300 ns, state export and scaler 256 ns, crossing 31 to 41 ns, frame builder
// 20 ns). The window is wider on both sides, and the newest step older than it
// is tried as well.
constexpr int64_t kWordEarliest = 300 * kNs;
constexpr int64_t kWordLatest = 700 * kNs;

// Edge indices 0..59 in order, 60 for none, and an overflow only with two edges
bool well_formed(uint16_t pin) {
    const int first = (pin >> 6) & 63, second = pin & 63;
    if (first > 60 || second > 60 || (first == 60 && second != 60) || (second != 60 && first >= second))
        return false;
    return !(pin & 0x2000) || second != 60;
}

bool informative(const std::array<uint16_t, 52>& record) {
    for (uint16_t pin : record)
        if ((pin & 0x1000) || ((pin >> 6) & 63) != 60)
            return true;
    return false;
}

}  // namespace

Bench::Bench(const std::string& bench_name) : name(bench_name) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vtb_harness>(context_.get());

    clocks_[kGate].half_fs = 3 * kVcoUnit;
    clocks_[kSolve].half_fs = 5 * kVcoUnit;
    clocks_[kMem].half_fs = 5.0L * kNs;
    clocks_[kEth].half_fs = 4.0L * kNs;
    clocks_[kEthTxc].half_fs = 4.0L * kNs;
    clocks_[kSup].half_fs = 1000.0L * kNs / 38.75L / 2.0L;

    // Start mem_clk and the free-running clocks at an arbitrary phase
    clocks_[kMem].origin = 1.3L * kNs;
    clocks_[kEth].origin = 0.7L * kNs;
    // RGMII transmit clock, 90 degrees after the data clock as PLL B's CLKOS2 gives it
    clocks_[kEthTxc].origin = 2.7L * kNs;
    clocks_[kSup].origin = 2.1L * kNs;
    for (auto& clock : clocks_)
        clock.next = std::llround(clock.origin + clock.half_fs);

    for (int offset = 0; offset < 30; offset++)
        candidates_[offset] = std::make_unique<dovetail::GateCapture>(deglitch_);

    decoder_ = std::make_unique<LinkDecoder>(
        [this](const ReceivedFrame& frame) { on_frame(frame); },
        [this](const std::string& what) { error("link: " + what); });

    top_->reset_n = 0;
    top_->pll_a_lock = 0;
    top_->pll_b_lock = 0;
    top_->gate_in = 0;
    top_->eval();

    // Release the board reset, then lock both PLLs
    run_for(300 * kNs);
    top_->reset_n = 1;
    run_for(300 * kNs);
    top_->pll_a_lock = 1;
    top_->pll_b_lock = 1;
    run_for(2 * kUs);
}

Bench::~Bench() {
    top_->final();
#if VM_COVERAGE
    // Write each bench's own coverage, to be merged by verilator_coverage
    static int count = 0;
    if (const char* folder = std::getenv("TB_COVERAGE_DIR"))
        context_->coveragep()->write((std::string(folder) + "/bench" + std::to_string(count++) + ".dat").c_str());
#endif
    // Keep the model and its context alive until the process ends: deleting them once hung in
    // VerilatedContextImp::scopeErase on the context mutex (Verilator 5.046), which stalls a whole run
    static_cast<void>(top_.release());
    static_cast<void>(context_.release());
}

void Bench::check(bool ok, const std::string& what) {
    if (ok) {
        passed_++;
        std::printf("  PASS %s\n", what.c_str());
    } else {
        if (first_failure.empty())
            first_failure = what;
        failed_++;
        std::printf("  FAIL %s\n", what.c_str());
    }
    std::fflush(stdout);
}

void Bench::absorb(const Bench& other) {
    passed_ += other.passed_;
    failed_ += other.failed_;
    if (first_failure.empty())
        first_failure = other.first_failure;
}

void Bench::error(const std::string& what) {
    if (first_failure.empty())
        first_failure = what;
    failed_++;
    static const bool verbose = std::getenv("TB_VERBOSE") != nullptr;
    if (errors_reported_++ < 20 || verbose)
        std::printf("  FAIL at %.3f us: %s\n", double(now_) / kUs, what.c_str());
    else if (errors_reported_ == 21)
        std::printf("  (further failures counted, not printed)\n");
    std::fflush(stdout);
}

// ---------------------------------------------------------------- time and clocks

void Bench::run_for(int64_t duration_fs) {
    const int64_t end = now_ + duration_fs;
    while (now_ < end)
        step_clocks();
}

void Bench::run_until(const std::function<bool()>& done, int64_t limit_fs, const std::string& what) {
    const int64_t end = now_ + limit_fs;
    while (!done()) {
        if (now_ >= end) {
            error("timed out waiting for " + what);
            return;
        }
        step_clocks();
    }
}

void Bench::set_drift(Clock clock, double ppm) {
    std::vector<Clock> group{clock};
    if (clock == kGate || clock == kSolve)
        group = {kGate, kSolve};
    if (clock == kEth || clock == kEthTxc)
        group = {kEth, kEthTxc};
    for (Clock member : group) {
        ClockState& state = clocks_[member];
        state.origin = state.origin + state.edges * state.half_fs * state.scale;
        state.edges = 0;
        state.scale = 1.0L + ppm * 1e-6L;
        state.next = std::llround(state.origin + state.half_fs * state.scale);
    }
}

void Bench::shift_phase(Clock clock, int64_t delta_fs) {
    // Move the RGMII transmit clock with eth_clk, to keep its 90 degrees
    std::vector<Clock> group{clock};
    if (clock == kEth || clock == kEthTxc)
        group = {kEth, kEthTxc};
    for (Clock member : group) {
        ClockState& state = clocks_[member];
        state.origin += delta_fs;
        state.next = std::llround(state.origin + (state.edges + 1) * state.half_fs * state.scale);
    }
}

void Bench::stop_clock(Clock clock) {
    clocks_[clock].stop_pending = true;
}

void Bench::start_clock(Clock clock) {
    ClockState& state = clocks_[clock];
    state.running = true;
    state.stop_pending = false;
    state.level = false;
    state.edges = 0;
    state.origin = now_;
    state.next = std::llround(state.origin + state.half_fs * state.scale);
}

void Bench::set_lock(bool pll_a, bool locked) {
    if (pll_a)
        top_->pll_a_lock = locked;
    else
        top_->pll_b_lock = locked;
}

void Bench::set_board_reset(bool asserted) {
    top_->reset_n = !asserted;
}

void Bench::step_clocks() {
    int64_t next = INT64_MAX;
    for (auto& clock : clocks_)
        if (clock.running)
            next = std::min(next, clock.next);
    if (next == INT64_MAX)
        throw std::runtime_error("every clock is stopped");
    if (phy_next_fs)
        next = std::min(next, phy_next_fs());

    // Apply pin changes up to and including this instant
    while (gate_next_ < gate_events_.size() && gate_events_[gate_next_].time_fs <= next) {
        const auto& event = gate_events_[gate_next_++];
        if (event.level)
            pins_ |= uint64_t(1) << event.pin;
        else
            pins_ &= ~(uint64_t(1) << event.pin);
    }
    top_->gate_in = pins_;
    now_ = next;
    context_->time(uint64_t(now_ / 1000));

    std::array<int, kClockCount> edge{};
    for (int index = 0; index < kClockCount; index++) {
        ClockState& clock = clocks_[index];
        if (!clock.running || clock.next != next)
            continue;
        if (clock.stop_pending && !clock.level) {
            clock.running = false;
            continue;
        }
        clock.level = !clock.level;
        clock.edges++;
        clock.next = std::llround(clock.origin + (clock.edges + 1) * clock.half_fs * clock.scale);
        edge[index] = clock.level ? 1 : -1;
    }

    top_->gate_clk = clocks_[kGate].level;
    top_->solve_clk = clocks_[kSolve].level;
    top_->mem_clk = clocks_[kMem].level;
    top_->eth_clk = clocks_[kEth].level;
    top_->eth_txc_clk = clocks_[kEthTxc].level;
    top_->sup_clk = clocks_[kSup].level;
    if (phy_drive)
        phy_drive(now_, *top_);
    uint64_t dq = 0;
    top_->sdram_model_drives = sdram.dq_output(uint64_t(now_ / 1000), dq);
    top_->sdram_model_dq = dq;
    top_->eval();
    if (phy_sample)
        phy_sample(now_, *top_);

    // Clock the SDRAM model on sdram_clk rising, which is mem_clk falling
    if (edge[kMem] < 0) {
        sdram::Pins pins;
        pins.cke = top_->sdram_cke;
        pins.cs_n = top_->sdram_cs_n;
        pins.ras_n = top_->sdram_ras_n;
        pins.cas_n = top_->sdram_cas_n;
        pins.we_n = top_->sdram_we_n;
        pins.dqm = top_->sdram_dqm;
        pins.ba = top_->sdram_ba;
        pins.a = top_->sdram_a;
        pins.dq = top_->sdram_dq_pins;
        pins.fpga_drives = top_->sdram_fpga_drives;
        sdram.clock_edge(uint64_t(now_ / 1000), pins);
    }

    if (edge[kGate])
        on_gate_edge();
    if (edge[kSolve] > 0)
        on_solve_rise();
    if (edge[kMem])
        on_mem_edge();
    if (edge[kSup] > 0 && top_->trip_n != 3 && first_trip_fs < 0)
        first_trip_fs = now_;
    if (edge_hook)
        for (int index = 0; index < kClockCount; index++)
            if (edge[index])
                edge_hook(Clock(index), edge[index]);
}

// ---------------------------------------------------------------- gate pins and alignment

void Bench::schedule_gates(const std::vector<dovetail::GateEvent>& events, int64_t offset_fs) {
    std::vector<dovetail::GateEvent> merged(gate_events_.begin() + gate_next_, gate_events_.end());
    for (auto event : events) {
        event.time_fs += offset_fs;
        if (event.time_fs > now_)
            merged.push_back(event);
    }
    std::stable_sort(merged.begin(), merged.end(),
                     [](const auto& a, const auto& b) { return a.time_fs < b.time_fs; });
    gate_events_ = std::move(merged);
    gate_next_ = 0;
}

void Bench::set_pin(int pin, int level) {
    dovetail::GateEvent event;
    event.time_fs = now_ + 1;
    event.pin = pin;
    event.level = level;
    schedule_gates({event}, 0);
}

void Bench::clear_gate_events() {
    gate_events_.clear();
    gate_next_ = 0;
}

int64_t Bench::next_gate_event() const {
    return gate_next_ < gate_events_.size() ? gate_events_[gate_next_].time_fs : -1;
}

void Bench::on_gate_edge() {
    const uint64_t sample = samples_++;
    sample_fs_.push_back(now_);

    // Hand a new D to the captures during the record before the one that takes it
    if (deglitch_record_ >= 0 && locked_offset_ >= 0 &&
        int64_t(sample) >= 2 * locked_offset_ + 60 * (deglitch_record_ - 1)) {
        for (auto& capture : candidates_)
            capture->set_deglitch(deglitch_next_);
        deglitch_ = deglitch_next_;
        deglitch_record_ = -1;
    }

    // Feed every candidate record phase; candidate k starts at sample 2k
    for (int offset = 0; offset < 30; offset++) {
        if (sample < uint64_t(2 * offset))
            continue;
        auto& capture = *candidates_[offset];
        capture.sample(pins_);
        while (capture.ready()) {
            dovetail::GateRecord record = capture.pop();
            auto& store = candidate_records_[offset];
            const uint64_t number = store.empty() ? 0 : store.rbegin()->first + 1;
            store[number] = encode(record);
            model_records_[offset][number] = record;
            if (store.size() > 64) {
                store.erase(store.begin());
                model_records_[offset].erase(model_records_[offset].begin());
            }
        }
    }
}

std::array<uint16_t, 52> Bench::encode(const dovetail::GateRecord& record) {
    std::array<uint16_t, 52> result{};
    for (int pin = 0; pin < 52; pin++) {
        const auto& p = record.pin[pin];
        const int first = p.edge_count > 0 ? p.edge[0] : 60;
        const int second = p.edge_count > 1 ? p.edge[1] : 60;
        result[pin] = uint16_t((p.overflow ? 1 << 13 : 0) | (p.level ? 1 << 12 : 0) | (first << 6) | second);
    }
    return result;
}

std::array<uint16_t, 52> Bench::design_record() const {
    std::array<uint16_t, 52> result{};
    // The 52 x 14 bit record arrives as 23 words of 32 bits
    for (int pin = 0; pin < 52; pin++) {
        uint32_t value = 0;
        for (int bit = 0; bit < 14; bit++) {
            const int index = pin * 14 + bit;
            if ((top_->probe_gate_record[index >> 5] >> (index & 31)) & 1)
                value |= 1u << bit;
        }
        result[pin] = uint16_t(value);
    }
    return result;
}

void Bench::set_deglitch(int deglitch) {
    deglitch_ = deglitch;
    write(dovetail::reg::kDeglitch, uint32_t(deglitch));
    for (auto& capture : candidates_)
        capture->set_deglitch(deglitch);
}

int64_t Bench::change_deglitch(int deglitch, int phase) {
    if (!aligned())
        throw std::runtime_error("a change of D needs aligned records");

    // The register block sends D at the next tick, and the captures must know the record that takes
    // it before the host's answer comes back
    int64_t record = -1;
    auto access = phase < 0 ? port->post(true, dovetail::reg::kDeglitch, uint32_t(deglitch), Apply::kNextStep, 0)
                            : post_in_phase(true, dovetail::reg::kDeglitch, uint32_t(deglitch), Apply::kNextStep, phase);
    access->on_ack = [this, deglitch, &record](Access& acked) {
        deglitch_next_ = deglitch;
        deglitch_record_ = int64_t(acked.ticks) + 1 + deglitch_ticks + locked_shift_;
        record = deglitch_record_;
    };
    run_until([&] { return access->done; }, 20 * kUs, "deglitch write on the register bus");
    access->on_ack = nullptr;
    return record;
}

int64_t Bench::sample_time(uint64_t sample) const {
    if (sample < sample_fs_.size())
        return sample_fs_[sample];
    // Extrapolate from the gate clock, which keeps its origin unless stopped
    const ClockState& clock = clocks_[kGate];
    const uint64_t ahead = sample - (sample_fs_.size() - 1);
    return sample_fs_.back() + std::llround(ahead * clock.half_fs * clock.scale);
}

int64_t Bench::record_start_fs(uint64_t record) const {
    return sample_time(uint64_t(2 * locked_offset_) + 60 * record);
}

uint64_t Bench::current_record() const {
    const uint64_t start = uint64_t(2 * locked_offset_);
    return samples_ > start ? (samples_ - start) / 60 : 0;
}

// Drive a burst of pulses with the plant stopped and find the record phase and
// the record that the design presents at each tick.
void Bench::calibrate() {
    std::printf("  aligning records to pin samples\n");
    locked_offset_ = -1;
    alignment_.clear();
    informative_ = 0;

    std::vector<dovetail::GateEvent> burst;
    uint32_t seed = 12345;
    int64_t time = now_ + 400 * kNs;
    for (int pulse = 0; pulse < 24; pulse++) {
        seed = seed * 1103515245u + 12345u;
        const int pin = int((seed >> 8) % 52);
        const int64_t width = (20 + (seed >> 16) % 70) * 10 * kNs / 3;
        burst.push_back({time, pin, 1});
        burst.push_back({time + width, pin, 0});
        time += width + (30 + (seed >> 20) % 40) * 10 * kNs / 3;
    }
    schedule_gates(burst, 0);
    // Let the whole burst pass even when the alignment is found early, so no pulse reaches a running plant
    run_until([this] { return gate_next_ >= gate_events_.size(); }, 20 * kUs, "record alignment burst");
    run_for(400 * kNs);
    check(locked_offset_ >= 0, "records aligned to the pin samples (phase " +
                                   std::to_string(2 * locked_offset_) + ", record shift " +
                                   std::to_string(locked_shift_) + ")");
}

// ---------------------------------------------------------------- register bus

std::shared_ptr<Access> Bench::post(bool is_write, uint32_t address, uint32_t data, Apply apply, int timeout_cycles) {
    request_timeout_cycles = timeout_cycles;
    return port->post(is_write, address, data, apply, 0);
}

uint32_t Bench::read(uint32_t address, int timeout_cycles) {
    request_timeout_cycles = timeout_cycles;
    bool ok = false;
    return port->read(address, &ok);
}

bool Bench::write(uint32_t address, uint32_t data, Apply apply, int timeout_cycles) {
    request_timeout_cycles = timeout_cycles;
    return port->write(address, {data}, apply);
}

std::shared_ptr<Access> Bench::post_in_phase(bool is_write, uint32_t address, uint32_t data, Apply apply, int phase,
                                             int substeps_ahead) {
    int ahead = substeps_ahead;
    if (ahead < 0) {
        ahead = 0;
        while (phase_time(phase, ahead) - port->latency(is_write) < now_ + solve_cycle_fs())
            ahead++;
    }
    return port->post(is_write, address, data, apply, phase_time(phase, ahead));
}

void Bench::load_image(const std::vector<dovetail::RegisterWrite>& image) {
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    for (const auto& entry : image)
        writes.push_back({entry.address, entry.data});
    const int64_t start = now_;
    port->write_block(writes, Apply::kNextStep);
    std::printf("  %zu words loaded in %.1f us\n", writes.size(), double(now_ - start) / kUs);
}

std::shared_ptr<Access> Bench::expect(bool is_write, uint32_t address, uint32_t data, Apply apply) {
    auto access = std::make_shared<Access>();
    access->write = is_write;
    access->address = address;
    access->data = data;
    access->apply = apply;
    expected_.push_back(access);
    return access;
}

void Bench::forget(const std::shared_ptr<Access>& access) {
    expected_.erase(std::remove(expected_.begin(), expected_.end(), access), expected_.end());
}

int64_t Bench::solve_cycle_fs() const {
    return std::llround(2.0L * clocks_[kSolve].half_fs * clocks_[kSolve].scale);
}

int64_t Bench::phase_time(int phase, int substeps_ahead) const {
    // Sub-steps follow the last tick every 18 solve_clk cycles
    return last_tick_fs_ + (int64_t(substeps_ahead) * 18 + phase) * solve_cycle_fs();
}

// Follow the register bus: the arbiter raises req for one cycle and holds the rest until the ack
void Bench::observe_bus() {
    if (top_->probe_solve_rst) {
        transfer_open_ = false;
        return;
    }
    if (top_->probe_bus_req) {
        transfer_ = Transfer();
        transfer_.write = top_->probe_bus_we;
        transfer_.address = top_->probe_bus_addr;
        transfer_.data = top_->probe_bus_wdata;
        transfer_.request_fs = now_;
        transfer_open_ = true;
    }
    if (!top_->probe_bus_ack || !transfer_open_)
        return;
    transfer_open_ = false;
    transfer_.result = top_->probe_bus_rdata;
    transfer_.ack_fs = now_;
    transfer_.phase = top_->probe_phase;
    transfers.push_back(transfer_);
    if (transfers.size() > 4096)
        transfers.pop_front();

    // Hand an expected write to the model at the step the design applies it
    for (auto it = expected_.begin(); it != expected_.end(); ++it) {
        Access& access = **it;
        if (access.write != transfer_.write || access.address != transfer_.address ||
            (access.write && access.data != transfer_.data))
            continue;
        access.done = true;
        access.acked = true;
        if (!access.issued_fs)
            access.issued_fs = transfer_.request_fs;
        access.acked_fs = now_;
        access.result = transfer_.result;
        access.phase = transfer_.phase;
        access.ticks = ticks;
        access.step = top_->probe_step_valid ? int64_t(top_->probe_step_index) : -1;
        if (access.write)
            model_write(access.address, access.data, access.apply);
        auto keep = *it;
        expected_.erase(it);
        if (keep->on_ack)
            keep->on_ack(*keep);
        return;
    }
}

// ---------------------------------------------------------------- solve side

void Bench::on_solve_rise() {
    solve_cycles_++;

    // Count the start of each domain reset; every one lasts several solve_clk cycles
    const std::array<bool, 3> in_reset{bool(top_->probe_gate_rst), bool(top_->probe_solve_rst), bool(top_->probe_mem_rst)};
    for (int domain = 0; domain < 3; domain++) {
        if (in_reset[domain] && !reset_seen_[domain])
            reset_pulses[domain]++;
        reset_seen_[domain] = in_reset[domain];
    }

    if (top_->probe_gate_rst || top_->probe_solve_rst) {
        if (locked_offset_ >= 0)
            std::printf("  domain reset seen, records must be aligned again\n");
        locked_offset_ = -1;
        alignment_.clear();
        informative_ = 0;
    }

    if (top_->probe_tick)
        on_tick();

    if (top_->probe_state_valid && previous_tick_step != 0)
        last_states_sequence = previous_tick_step;

    // Compare engine states when they become valid, one sub-step after their tick
    for (int engine = 0; engine < 4 && model_checks; engine++) {
        if (!((top_->probe_state_valid >> engine) & 1) || previous_tick_step == 0)
            continue;
        state_pulses_[engine]++;
        const uint64_t step = previous_tick_step;
        auto found = states.find(step);
        if (found == states.end() || step < checks_from_sequence)
            continue;
        states_compared++;
        for (int state = 0; state < 16; state++) {
            const int32_t design = int32_t(top_->probe_state[engine * 16 + state]);
            if (design != found->second[engine][state]) {
                char text[200];
                std::snprintf(text, sizeof text, "engine %d state %d after step %llu: design %d, model %d",
                              engine, state, (unsigned long long)step_index[step], design,
                              found->second[engine][state]);
                error(text);
                break;
            }
        }
    }

    // Check that each engine delivers one state per sub-step
    for (int engine = 0; engine < 4; engine++) {
        const bool done = (top_->probe_step_done >> engine) & 1;
        if (done && top_->probe_step_valid) {
            if (last_done_cycle_[engine] >= 0) {
                const int interval = int(solve_cycles_ - uint64_t(last_done_cycle_[engine]));
                step_interval_max = std::max(step_interval_max, interval);
                step_interval_min = std::min(step_interval_min, interval);
                step_intervals++;
            }
            last_done_cycle_[engine] = int(solve_cycles_);
        } else if (!top_->probe_step_valid) {
            last_done_cycle_[engine] = -1;
        }
        if ((top_->probe_tick_error >> engine) & 1)
            error("engine " + std::to_string(engine) + " raised its tick error");
    }

    observe_bus();
    if (bus_master)
        bus_master();
}

void Bench::apply_model_writes(bool restart_step) {
    std::vector<PendingWrite> keep;
    for (const auto& pending : model_writes_) {
        const bool due = pending.at_restart ? restart_step : pending.sequence <= sequence + 1;
        if (!due) {
            keep.push_back(pending);
            continue;
        }
        model.write(pending.address, pending.data);
    }
    model_writes_ = std::move(keep);
}

void Bench::on_tick() {
    ticks++;

    // Each engine must have delivered exactly one state for the step two ticks back
    if (previous_tick_step != 0 && model_checks && previous_tick_step >= checks_from_sequence && !expect_safe) {
        for (int engine = 0; engine < 4; engine++)
            if (state_pulses_[engine] != 1)
                error("engine " + std::to_string(engine) + " gave " + std::to_string(state_pulses_[engine]) +
                      " states for step " + std::to_string(step_index[previous_tick_step]));
    }
    state_pulses_.fill(0);
    previous_tick_step = this_tick_step;
    this_tick_step = 0;
    last_tick_fs_ = now_;
    const auto record = design_record();

    // Search the record phase and shift until one pair fits every informative record
    if (locked_offset_ < 0) {
        if (!informative(record))
            return;
        std::set<std::pair<int, int64_t>> fits;
        for (int offset = 0; offset < 30; offset++)
            for (const auto& [number, candidate] : candidate_records_[offset])
                if (candidate == record)
                    fits.insert({offset, int64_t(number) - int64_t(ticks)});
        if (informative_ == 0) {
            alignment_ = fits;
        } else {
            std::set<std::pair<int, int64_t>> both;
            std::set_intersection(alignment_.begin(), alignment_.end(), fits.begin(), fits.end(),
                                  std::inserter(both, both.begin()));
            alignment_ = both;
        }
        informative_++;
        if (alignment_.empty()) {
            error("design record at tick " + std::to_string(ticks) + " fits no record of the pin samples");
            informative_ = 0;
        } else if (informative_ >= 4 && alignment_.size() == 1) {
            locked_offset_ = alignment_.begin()->first;
            locked_shift_ = alignment_.begin()->second;
        }
        return;
    }

    // Compare the design's record with the model's capture of the same samples
    const int64_t wanted = int64_t(ticks) + locked_shift_;
    auto& store = candidate_records_[locked_offset_];
    auto found = store.find(uint64_t(wanted));
    if (found == store.end()) {
        error("model record " + std::to_string(wanted) + " is not complete at its tick");
        return;
    }
    records_checked++;
    for (int pin = 0; pin < 52; pin++)
        if (!well_formed(record[pin])) {
            char text[120];
            std::snprintf(text, sizeof text, "gate record %lld pin %d is malformed: %04x", (long long)wanted, pin, record[pin]);
            error(text);
            break;
        }
    if (found->second != record) {
        for (int pin = 0; pin < 52; pin++)
            if (found->second[pin] != record[pin]) {
                char text[160];
                std::snprintf(text, sizeof text, "gate record %lld pin %d: design %04x, model %04x",
                              (long long)wanted, pin, record[pin], found->second[pin]);
                error(text);
                break;
            }
    }

    if (!top_->probe_step_valid)
        return;

    // Step the model with its own record
    const uint64_t n = top_->probe_step_index;
    const bool restart_step = top_->probe_step_restart;
    apply_model_writes(restart_step);
    if (restart_step && resume_at_restart) {
        resume_at_restart = false;
        model_checks = true;
        checks_from_sequence = sequence + 1;
    }
    const auto& model_record = model_records_[locked_offset_].at(uint64_t(wanted));
    const auto& result = model.step(model_record);
    sequence++;
    if (step_hook)
        step_hook(sequence, result);
    this_tick_step = sequence;
    if (!result.stepped && model.faults() && expect_safe) {
        // The model halts after the step that raised a fault, the design once the supervisor acts
        steps_after_halt++;
        return;
    }
    if (!result.stepped || result.n != n) {
        error("model step " + std::to_string(result.n) + (result.stepped ? "" : " (not stepped)") +
              " against design step " + std::to_string(n));
    }
    steps_compared++;

    // A fault that the model raises must bring the safe state within 10 us
    if (result.new_faults && !expect_safe) {
        std::printf("  model raised faults %x at step %llu\n", result.new_faults, (unsigned long long)result.n);
        expect_safe_state(true);
    }
    step_tick_fs[sequence] = now_;
    step_index[sequence] = n;
    std::array<int16_t, 32> y{};
    for (int channel = 0; channel < 32; channel++)
        y[channel] = result.y[channel];
    outputs[sequence] = y;
    auto& x = states[sequence];
    for (int engine = 0; engine < 4; engine++)
        for (int state = 0; state < 16; state++)
            x[engine][state] = result.engine[engine].x[state];

    // Trim old history
    while (outputs.size() > 4096) {
        outputs.erase(outputs.begin());
        step_tick_fs.erase(step_tick_fs.begin());
        step_index.erase(step_index.begin());
        states.erase(states.begin());
    }
}

// ---------------------------------------------------------------- link side

void Bench::on_mem_edge() {
    // The frame count starts again at 0 after a mem_clk reset, so find it again from the double marker
    if (top_->probe_mem_rst)
        frame_count_known_.fill(false);
    decoder_->bit(now_, top_->link_data, top_->link_frame, top_->link_clk, top_->link_enabled);
}

void Bench::on_frame(const ReceivedFrame& frame) {
    frames_checked++;
    if (!frame.crc_ok)
        error("CRC error on pair " + std::to_string(frame.pair));

    // Frame count, the double marker and the safe-value nibble
    const int pair = frame.pair;
    if (frame_count_known_[pair]) {
        const int expected = (frame_count_[pair] + 1) & 15;
        if ((expected & 7) != frame.count)
            error("frame count " + std::to_string(frame.count) + " on pair " + std::to_string(pair) +
                  ", expected " + std::to_string(expected & 7));
        if (frame.double_marker != (expected == 0))
            error("double frame marker out of place on pair " + std::to_string(pair));
        frame_count_[pair] = expected;
    } else if (frame.double_marker) {
        if (frame.count != 0)
            error("double marker with frame count " + std::to_string(frame.count));
        frame_count_[pair] = 0;
        frame_count_known_[pair] = true;
    }
    if (frame_count_known_[pair] && safe_values_written_fs >= 0 && frame.start_fs > safe_values_written_fs + 10 * kUs) {
        const int aux = safe_table.aux_nibble(pair, uint32_t(frame_count_[pair]));
        if (aux != frame.aux)
            error("auxiliary nibble " + std::to_string(frame.aux) + " on pair " + std::to_string(pair) +
                  " frame " + std::to_string(frame_count_[pair]) + ", expected " + std::to_string(aux));
    }

    if (frame.safe) {
        if (first_safe_frame_fs < 0)
            first_safe_frame_fs = frame.end_fs;
        for (int slot = 0; slot < 4; slot++) {
            const int channel = 4 * pair + slot;
            const uint16_t value = uint16_t(frame.sample[slot]);
            const bool settling = frame.start_fs <= safe_due_fs[channel] && value == safe_before[channel];
            if (value != safe_table.safe_value(channel) && !settling)
                error("safe frame channel " + std::to_string(channel) + " carries " + std::to_string(value));
        }
        if (!expect_safe && frame.start_fs > safe_cleared_fs + 10 * kUs)
            error("safe flag set on pair " + std::to_string(pair) + " without a fault");
        return;
    }
    if (expect_safe && safe_from_fs >= 0 && frame.start_fs > safe_from_fs + 10 * kUs)
        error("pair " + std::to_string(pair) + " still not in safe state 10 us after the fault");
    last_good_frame_fs = frame.end_fs;

    for (int slot = 0; slot < 4; slot++) {
        Word word;
        word.channel = 4 * pair + slot;
        word.start_fs = frame.start_fs + slot * kWordBits * kBitFs;
        word.end_fs = word.start_fs + (kWordBits - 1) * kBitFs;
        word.value = frame.sample[slot];
        if (model_checks)
            check_word(word);
        words.push_back(word);
        if (words.size() > 100000)
            words.erase(words.begin(), words.begin() + 50000);
    }
}

void Bench::check_word(const Word& word) {
    const int channel = word.channel;
    uint64_t newest = 0, oldest = 0;
    bool have_newest = false, have_oldest = false;
    for (auto it = step_tick_fs.rbegin(); it != step_tick_fs.rend(); ++it) {
        if (!have_newest && it->second + kWordEarliest <= word.start_fs) {
            newest = it->first;
            have_newest = true;
        }
        if (it->second + kWordLatest <= word.start_fs) {
            oldest = it->first;
            have_oldest = true;
            break;
        }
    }
    if (!have_newest) {
        words_unchecked++;
        return;
    }
    if (!have_oldest)
        oldest = step_tick_fs.begin()->first;
    if (oldest < checks_from_sequence) {
        words_unchecked++;
        return;
    }
    oldest = std::max(oldest, last_sequence_[channel]);

    for (uint64_t s = oldest; s <= newest; s++) {
        auto found = outputs.find(s);
        if (found != outputs.end() && found->second[channel] == word.value) {
            last_sequence_[channel] = s;
            words_checked++;
            return;
        }
    }
    // Without a step 700 ns old the word may still hold the set from before the run
    if (!have_oldest) {
        words_unchecked++;
        return;
    }

    // List the window and the two steps before it, with their age at the word
    std::string values;
    for (uint64_t s = oldest >= 2 ? oldest - 2 : 0; s <= newest; s++)
        if (outputs.count(s))
            values += " " + std::to_string(step_index[s]) + ":" + std::to_string(outputs[s][channel]) + "@" +
                      std::to_string((word.start_fs - step_tick_fs[s]) / kNs);
    char text[200];
    std::snprintf(text, sizeof text, "channel %d word %d at %.3f us matches no y(n) for steps %llu..%llu (%s)",
                  channel, word.value, double(word.start_fs) / kUs, (unsigned long long)step_index[oldest],
                  (unsigned long long)step_index[newest], values.c_str());
    error(text);
}

// ---------------------------------------------------------------- plant control

void Bench::start_plant(const std::vector<dovetail::RegisterWrite>& image) {
    if (!check_start)
        model_checks = false;
    load_image(image);

    // The safe frames end at the fault clear, about two host round trips before the run bit
    expect_safe_state(false);
    write(dovetail::reg::kCommand, dovetail::reg::kCommandFaultClear);
    write(dovetail::reg::kCommand, dovetail::reg::kCommandSwap | dovetail::reg::kCommandRestart);
    write(dovetail::reg::kControl, 1);
    expect_safe_state(false);

    // Restart once more and check from there, so that a fault in the start
    // itself does not hide every later check
    run_for(2 * kUs);
    resume_at_restart = true;
    restart_plant();
    run_until([this] { return !resume_at_restart; }, 10 * kUs, "restart step");
}

void Bench::configure_outputs(const std::vector<std::pair<int, int>>& sources, int gain) {
    std::vector<std::pair<uint32_t, uint32_t>> scaler, safe;
    for (int channel = 0; channel < 32; channel++) {
        const auto [select, offset] = sources[size_t(channel) % sources.size()];
        scaler.push_back({0x100u + 4 * channel, uint32_t(select)});
        scaler.push_back({0x101u + 4 * channel, uint32_t(gain) & 0x3ffff});
        scaler.push_back({0x102u + 4 * channel, uint32_t(offset) & 0xffff});
        scaler.push_back({0x103u + 4 * channel, 0});
        safe.push_back({0x200u + channel, uint32_t(0x0800 + 0x0111 * channel)});
    }

    // Note the new safe values before they go out, because the design shows each one as soon as it
    // takes it, and hold the nibble check off until the last one has gone out
    for (int channel = 0; channel < 32; channel++)
        note_safe_value(channel, uint16_t(safe[size_t(channel)].second), INT64_MAX);
    safe_values_written_fs = INT64_MAX / 2;
    port->write_block(scaler, Apply::kNextStep);
    port->write_block(safe, Apply::kNextStep);

    // Accept the old safe values until 2.2 us after the last ack, since safe frames run from the reset on
    for (int channel = 0; channel < 32; channel++)
        safe_due_fs[channel] = now_ + 2200 * kNs;
    safe_values_written_fs = now_;
}

void Bench::note_safe_value(int channel, uint16_t value, int64_t due_fs) {
    safe_before[channel] = safe_table.safe_value(channel);
    safe_table.set_safe_value(channel, value);
    safe_due_fs[channel] = due_fs;
    safe_values_written_fs = now_;
}

void Bench::expect_safe_state(bool safe) {
    expect_safe = safe;
    if (safe)
        safe_from_fs = now_;
    else
        safe_cleared_fs = now_;
}

void Bench::model_write(uint32_t address, uint32_t data, Apply apply) {
    if (apply == Apply::kNever)
        return;
    PendingWrite pending{sequence + 1, apply == Apply::kAtRestart, address, data};
    if (apply == Apply::kPlanned && top_->probe_step_valid)
        pending.sequence = sequence + 2;
    model_writes_.push_back(pending);
}

void Bench::restart_plant() {
    write(dovetail::reg::kCommand, dovetail::reg::kCommandRestart, Apply::kAtRestart);
}

bool Bench::sdram_clean(int shown) {
    const auto& list = sdram.errors();
    for (size_t index = 0; index < list.size() && index < size_t(shown); index++)
        std::printf("  SDRAM model: %s\n", list[index].c_str());
    return sdram.error_count() == 0;
}

}  // namespace tb
