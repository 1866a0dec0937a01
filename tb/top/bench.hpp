// Top-level bench
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "dovetail/model.hpp"
#include "link_decoder.hpp"
#include "sdram_model.hpp"

class Vtb_harness;
class VerilatedContext;

namespace tb {

constexpr int64_t kNs = 1000000;      // femtoseconds
constexpr int64_t kUs = 1000 * kNs;

enum Clock { kGate, kSolve, kMem, kEth, kSup, kEthTxc, kClockCount };

struct ClockState {
    long double half_fs = 0;          // nominal half period
    long double scale = 1.0;          // 1 + drift
    long double origin = 0;
    uint64_t edges = 0;
    bool running = true;
    bool stop_pending = false;
    bool level = false;
    int64_t next = 0;
};

// When a write reaches the model, relative to the design's steps
enum class Apply {
    kNextStep,      // before the step after the one in which the design took it
    kPlanned,       // run bit or source register: the step planned at the end of this sub-step
    kAtRestart,     // before the next restart step of the design
    kNever,         // the model does not take it
};

struct Access {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    Apply apply = Apply::kNextStep;
    int timeout_cycles = 400;
    bool done = false;
    bool acked = false;
    uint32_t result = 0;
    int64_t issued_fs = 0;
    int64_t acked_fs = 0;
    int phase = -1;                   // sub-step phase of the ack
    uint64_t ticks = 0;               // ticks seen up to the ack
    int answer = -1;                  // status of the host's answer, once collected
    int64_t step = -1;                // design step index at the ack, while the plant runs
    std::function<void(Access&)> on_ack;
};

// One request and ack on the register bus behind the host port's arbiter
struct Transfer {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    uint32_t result = 0;
    int64_t request_fs = 0;
    int64_t ack_fs = 0;
    int phase = -1;
};

// A master of the register bus for the scenarios: the host port on the pins, or the testbench port
class RegisterPort {
public:
    virtual ~RegisterPort() = default;
    virtual uint32_t read(uint32_t address, bool* ok) = 0;
    virtual bool write(uint32_t address, const std::vector<uint32_t>& words, Apply apply) = 0;
    virtual bool write_block(const std::vector<std::pair<uint32_t, uint32_t>>& writes, Apply apply) = 0;
    // Send one request without waiting for its answer, timed for an ack at ack_fs when that is given.
    // The access is done at the ack on the register bus.
    virtual std::shared_ptr<Access> post(bool write, uint32_t address, uint32_t data, Apply apply, int64_t ack_fs) = 0;
    // Several consecutive words in one request, the first timed for an ack at ack_fs
    virtual std::vector<std::shared_ptr<Access>> post_words(uint32_t address, const std::vector<uint32_t>& words,
                                                            Apply apply, int64_t ack_fs) = 0;
    // Time from handing a one-word request to the PHY to its ack on the register bus
    virtual int64_t latency(bool write) const = 0;
    // Wait for the answers of the posted requests
    virtual void settle() = 0;
};

struct PendingWrite {
    uint64_t sequence;                // model step sequence before which it applies
    bool at_restart;
    uint32_t address;
    uint32_t data;
};

struct Word {
    int channel;
    int64_t start_fs;
    int64_t end_fs;
    int16_t value;
};

class Bench {
public:
    explicit Bench(const std::string& name);
    ~Bench();

    // Results
    void check(bool ok, const std::string& what);
    void error(const std::string& what);
    int passed() const { return passed_; }
    int failed() const { return failed_; }
    std::string first_failure;
    void absorb(const Bench& other);

    // Time
    int64_t now() const { return now_; }
    void run_for(int64_t duration_fs);
    void run_until(const std::function<bool()>& done, int64_t limit_fs, const std::string& what);
    void run_substeps(int count) { run_for(int64_t(count) * 200 * kNs); }

    // Clocks
    void set_drift(Clock clock, double ppm);
    void shift_phase(Clock clock, int64_t delta_fs);
    void stop_clock(Clock clock);
    void start_clock(Clock clock);
    void set_lock(bool pll_a, bool locked);
    void set_board_reset(bool asserted);

    // Register access through the port that the scenario runs on; the time-out counts for the
    // testbench port only
    RegisterPort* port = nullptr;
    int request_timeout_cycles = 400;
    uint32_t read(uint32_t address, int timeout_cycles = 400);
    bool write(uint32_t address, uint32_t data, Apply apply = Apply::kNextStep, int timeout_cycles = 400);
    std::shared_ptr<Access> post(bool write, uint32_t address, uint32_t data, Apply apply, int timeout_cycles);
    // Acked in the given phase of the first sub-step that the host can reach, or of the sub-step the
    // given number of sub-steps after the last tick
    std::shared_ptr<Access> post_in_phase(bool write, uint32_t address, uint32_t data, Apply apply, int phase,
                                          int substeps_ahead = -1);
    void load_image(const std::vector<dovetail::RegisterWrite>& image);
    // Called at every solve_clk rise after the bus is observed, for a master on the testbench port
    std::function<void()> bus_master;

    // Register bus as the host port drives it; an expected access reaches the model at its ack
    std::shared_ptr<Access> expect(bool write, uint32_t address, uint32_t data, Apply apply);
    void forget(const std::shared_ptr<Access>& access);
    std::deque<Transfer> transfers;
    int64_t phase_time(int phase, int substeps_ahead) const;
    int64_t solve_cycle_fs() const;

    // Gate pins
    void schedule_gates(const std::vector<dovetail::GateEvent>& events, int64_t offset_fs);
    void set_pin(int pin, int level);
    void clear_gate_events();
    uint64_t pins() const { return pins_; }
    int64_t next_gate_event() const;

    // Alignment of pin samples to the design's sub-steps
    void calibrate();
    bool aligned() const { return locked_offset_ >= 0; }
    int64_t sample_time(uint64_t sample) const;
    int64_t record_start_fs(uint64_t record) const;
    uint64_t current_record() const;

    // Plant control shared with the model
    void set_deglitch(int deglitch);
    // Write D while the plant runs; the model captures take it from the record that the design uses,
    // whose number is returned
    int64_t change_deglitch(int deglitch, int phase = -1);
    int deglitch_ticks = 2;              // record read this many ticks after the tick that sends D
    void start_plant(const std::vector<dovetail::RegisterWrite>& image);
    void configure_outputs(const std::vector<std::pair<int, int>>& sources, int gain);
    void restart_plant();

    // Called after every clock edge, with the clock and +1 for a rising edge or -1 for a falling one
    std::function<void(Clock, int)> edge_hook;

    // Host PHY: its next pin change, its pins before eval, the transmit pins after eval
    std::function<int64_t()> phy_next_fs;
    std::function<void(int64_t, Vtb_harness&)> phy_drive;
    std::function<void(int64_t, const Vtb_harness&)> phy_sample;
    // Every model step
    std::function<void(uint64_t, const dovetail::StepResult&)> step_hook;
    // A write that reached the design another way, handed to the model as the bus would
    void model_write(uint32_t address, uint32_t data, Apply apply);

    // Checks that run all the time
    bool model_checks = true;
    bool check_start = false;            // compare the steps of the start itself
    bool resume_at_restart = false;
    uint64_t checks_from_sequence = 0;
    bool expect_safe = true;
    int64_t safe_cleared_fs = 0;
    void expect_safe_state(bool safe);
    int64_t safe_from_fs = -1;
    int64_t first_safe_frame_fs = -1;
    int64_t first_trip_fs = -1;
    int64_t last_good_frame_fs = -1;

    dovetail::Model model;
    sdram::Model sdram;
    bool sdram_clean(int shown = 5);
    dovetail::FrameBuilder safe_table;
    std::vector<Word> words;
    std::map<uint64_t, int64_t> step_tick_fs;            // sequence -> tick time
    std::map<uint64_t, std::array<int16_t, 32>> outputs; // sequence -> y(n)
    std::map<uint64_t, uint64_t> step_index;             // sequence -> n
    std::map<uint64_t, std::array<std::array<int32_t, 16>, 4>> states; // sequence -> X(n+1)
    uint64_t states_compared = 0;
    uint64_t last_states_sequence = 0;  // model step of the last state pulse, compared or not
    uint64_t previous_tick_step = 0;     // sequence stepped at the previous tick, 0 if none
    uint64_t this_tick_step = 0;
    uint64_t sequence = 0;                                // model steps so far
    uint64_t ticks = 0;
    uint64_t records_checked = 0;
    uint64_t words_checked = 0;
    uint64_t words_unchecked = 0;
    uint64_t frames_checked = 0;
    uint64_t steps_compared = 0;
    uint64_t steps_after_halt = 0;
    int step_interval_max = 0;
    int step_interval_min = 1 << 30;
    uint64_t step_intervals = 0;
    int64_t safe_values_written_fs = -1;

    // A safe frame may carry a channel's value from before its last write until the due time
    std::array<uint16_t, 32> safe_before{};
    std::array<int64_t, 32> safe_due_fs{};
    void note_safe_value(int channel, uint16_t value, int64_t due_fs);

    std::array<uint64_t, 3> reset_pulses{};             // gate_clk, solve_clk, mem_clk resets seen to start

    uint64_t link_interruptions() const { return decoder_->sync_losses(); }
    Vtb_harness* top() { return top_.get(); }
    std::string name;

private:
    void step_clocks();
    void on_gate_edge();
    void on_solve_rise();
    void on_mem_edge();
    void on_tick();
    void on_frame(const ReceivedFrame& frame);
    void check_word(const Word& word);
    void apply_model_writes(bool restart_step);
    std::array<uint16_t, 52> design_record() const;
    static std::array<uint16_t, 52> encode(const dovetail::GateRecord& record);

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_harness> top_;
    std::array<ClockState, kClockCount> clocks_{};
    int64_t now_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    int errors_reported_ = 0;

    std::vector<PendingWrite> model_writes_;
    std::deque<std::shared_ptr<Access>> expected_;
    Transfer transfer_;
    bool transfer_open_ = false;
    void observe_bus();

    // pins and samples
    std::vector<dovetail::GateEvent> gate_events_;
    size_t gate_next_ = 0;
    uint64_t pins_ = 0;
    uint64_t samples_ = 0;
    std::vector<int64_t> sample_fs_;
    std::array<std::unique_ptr<dovetail::GateCapture>, 30> candidates_;
    std::array<std::map<uint64_t, std::array<uint16_t, 52>>, 30> candidate_records_;
    std::array<std::map<uint64_t, dovetail::GateRecord>, 30> model_records_;
    std::set<std::pair<int, int64_t>> alignment_;
    int informative_ = 0;
    int locked_offset_ = -1;
    int64_t locked_shift_ = 0;
    int deglitch_ = 4;
    int deglitch_next_ = 0;
    int64_t deglitch_record_ = -1;       // record of the locked phase that takes deglitch_next_

    // link
    std::unique_ptr<LinkDecoder> decoder_;
    std::array<int, 8> frame_count_{};
    std::array<bool, 8> frame_count_known_{};
    std::array<uint64_t, 32> last_sequence_{};
    int64_t last_tick_fs_ = 0;
    int last_done_cycle_[4] = {-1, -1, -1, -1};
    std::array<int, 4> state_pulses_{};
    uint64_t solve_cycles_ = 0;
    std::array<bool, 3> reset_seen_{};
};

}  // namespace tb
