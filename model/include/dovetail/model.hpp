// Bit-exact plant model
#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "dovetail/arith.hpp"

namespace dovetail {

// Sizes
constexpr int kEngines = 4;
constexpr int kStates = 16;
constexpr int kLegs = 7;
constexpr int kColumns = 28;
constexpr int kTopologies = 32;
constexpr int kMasks = 128;
constexpr int kChannels = 16;
constexpr int kOutputs = 32;
constexpr int kGatePins = 52;
constexpr int kLegPairs = 26;
constexpr int kSamplesPerStep = 60;
constexpr int kStepsPerSlow = 50;
constexpr int kSwapCutoff = 20;
constexpr int kNodes = 64;
// Readers of the node stream (scaler, scope, register bus) see V(m) from this offset of slow step m on
constexpr int kNodeViewOffset = 24;
constexpr int kBranches = 128;
constexpr int kPorts = 16;
constexpr int kLinkPairs = 8;

// Register addresses
namespace reg {
constexpr uint32_t kIdentity = 0x00000;
constexpr uint32_t kControl = 0x00001;
constexpr uint32_t kCommand = 0x00002;
constexpr uint32_t kStatus = 0x00003;
constexpr uint32_t kFaults = 0x00004;
constexpr uint32_t kDeglitch = 0x00005;
constexpr uint32_t kSubstep = 0x00006;
constexpr uint32_t kLastSwap = 0x00007;
constexpr uint32_t kWatchdog = 0x00008;
constexpr uint32_t kSource = 0x00010;
constexpr uint32_t kScaler = 0x00100;
constexpr uint32_t kSafeValue = 0x00200;
constexpr uint32_t kEngineState = 0x00400;
constexpr uint32_t kEngineBank = 0x10000;
constexpr uint32_t kEngineStride = 0x08000;
constexpr uint32_t kSlowBank = 0x30000;
constexpr uint32_t kIdentityValue = 0x44564831;

constexpr uint32_t kCommandRestart = 1u << 0;
constexpr uint32_t kCommandSwap = 1u << 1;
constexpr uint32_t kCommandFaultClear = 1u << 2;
constexpr uint32_t kCommandRefusedClear = 1u << 3;

constexpr uint32_t kStatusSwapPending = 1u << 1;
constexpr uint32_t kStatusRefused = 1u << 6;
}  // namespace reg

// Latched fault bits (register 0x00004)
namespace fault {
constexpr uint32_t kPllALost = 1u << 0;
constexpr uint32_t kPllBLost = 1u << 1;
constexpr uint32_t kGateClockStopped = 1u << 2;
constexpr uint32_t kSolveClockStopped = 1u << 3;
constexpr uint32_t kMemClockStopped = 1u << 4;
constexpr uint32_t kWatchdog = 1u << 5;
constexpr uint32_t kPlantShift = 8;
constexpr uint32_t kShootThroughShift = 12;
constexpr uint32_t kGateOverflow = 1u << 16;
}  // namespace fault

// Gate record

struct PinRecord {
    uint8_t level = 0;
    uint8_t edge_count = 0;
    std::array<uint8_t, 2> edge{};
    bool overflow = false;
};

// A record holds the stamped level at sample 0 and the first two edges.
// An edge stamped at sample 0 is already in the level, so the waveform
// toggles only at edges with index 1..59.
struct GateRecord {
    std::array<PinRecord, kGatePins> pin{};
    uint32_t shoot_through = 0;

    uint64_t wave(int pin_index) const;
    void compute_shoot_through();
    bool any_overflow() const;
};

// Engine and gate pin of a leg pair, -1 when the pair has no leg
int pair_engine(int pair);
int pair_leg(int pair);
int leg_pair(int engine, int leg);

class GateCapture {
public:
    explicit GateCapture(int deglitch = 4);

    // D takes effect from the first record whose last sample is still to come, 1..15
    void set_deglitch(int deglitch);
    int deglitch() const { return deglitch_; }

    // Feed one 300 Msample/s sample, bit g is the raw level of pin g
    void sample(uint64_t raw);

    bool ready() const { return !done_.empty(); }
    GateRecord pop();
    uint64_t samples() const { return next_sample_; }
    uint64_t records() const { return next_record_; }

private:
    void finalize();

    int deglitch_;
    int pending_deglitch_ = 0;
    uint64_t next_sample_ = 0;
    uint64_t next_record_ = 0;
    uint64_t raw_ = 0;
    uint64_t level_ = 0;
    uint64_t stamped_ = 0;
    uint64_t waiting_ = 0;
    std::array<int64_t, kGatePins> last_change_{};
    std::array<std::vector<int64_t>, kGatePins> edges_{};
    std::vector<GateRecord> done_;
    size_t done_head_ = 0;
};

// Per-step results

enum class LegMode : uint8_t { Cond = 0, Open = 1 };

struct EngineView {
    std::array<int32_t, kStates> x{};       // X(n+1)
    std::array<int32_t, kLegs> t{};         // T(n+1)
    std::array<LegMode, kLegs> mode{};      // mode(n)
    std::array<uint8_t, kLegs> pref{};
    std::array<int32_t, kColumns> operand{};
    std::array<uint8_t, kLegs> duty{};      // upper conduction count of step n, 0..60
    uint8_t mask = 0;
    uint8_t topology = 0;
    bool plant_fault = false;
};

struct StepResult {
    uint64_t n = 0;
    bool stepped = false;
    bool swap_committed = false;
    bool slow_solved = false;
    std::array<EngineView, kEngines> engine{};
    std::array<int32_t, kChannels> e{};     // E(n)
    std::array<int16_t, kOutputs> y{};      // y(n)
    uint32_t new_faults = 0;
    uint32_t faults = 0;
};

// Model

class Model {
public:
    Model();
    ~Model();
    Model(const Model& other);
    Model& operator=(const Model& other);

    // Register bus. A shadow-bank write while a swap is pending is refused:
    // it returns false, writes nothing and sets status bit 6.
    bool write(uint32_t address, uint32_t data);
    uint32_t read(uint32_t address) const;

    // Advance one sub-step with gate record n
    const StepResult& step(const GateRecord& record);
    const StepResult& last() const;

    // Faults raised outside the plant (clock loss, watchdog)
    void raise_fault(uint32_t bits);
    void set_halt_on_fault(bool halt);

    bool running() const;
    uint64_t substep() const;
    uint64_t slow_step() const;
    bool swap_pending() const;
    uint64_t swap_index() const;
    int active_bank() const;
    uint32_t faults() const;
    int deglitch() const;

    // Slow network V(m) of the latest solution, and the output registers
    const std::array<int32_t, kNodes>& slow_voltages() const;
    // Value of a scaler or probe source select after the last step (source select coding of the scaler)
    int32_t source_value(uint32_t select) const;
    int16_t safe_value(int channel) const;

    struct Impl;

private:
    std::unique_ptr<Impl> impl_;
};

// Slow-network sine table, j = 0..4095
int32_t slow_sine(uint32_t j);

// Analog link

struct Frame {
    std::array<uint8_t, 10> byte{};
    bool bit(int index) const { return (byte[index >> 3] >> (7 - (index & 7))) & 1; }
};

uint8_t crc8(const uint8_t* data, size_t length);

class FrameBuilder {
public:
    void set_safe_value(int channel, uint16_t value) { safe_[channel] = value; }
    uint16_t safe_value(int channel) const { return safe_[channel]; }

    uint8_t aux_nibble(int pair, uint32_t frame_count) const;
    Frame build(int pair, const std::array<int16_t, kOutputs>& samples, bool safe,
                uint32_t frame_count) const;
    std::array<Frame, kLinkPairs> build_all(const std::array<int16_t, kOutputs>& samples,
                                            bool safe, uint32_t frame_count) const;

    // Level of the frame pair during bit 0..79
    static bool frame_marker(uint32_t frame_count, int bit);

private:
    std::array<uint16_t, kOutputs> safe_{};
};

// Files

struct RegisterWrite {
    uint32_t address = 0;
    uint32_t data = 0;
};

struct GateEvent {
    int64_t time_fs = 0;
    int pin = 0;
    int level = 0;
};

struct WriteEvent {
    uint64_t substep = 0;
    RegisterWrite write;
};

struct Stimulus {
    std::vector<GateEvent> gates;
    std::vector<WriteEvent> writes;
    int64_t substeps = -1;
};

// Both throw std::runtime_error naming the file and line
std::vector<RegisterWrite> read_load_image(const std::string& path);
Stimulus read_stimulus(const std::string& path);
Stimulus parse_stimulus(const std::string& text, const std::string& name);
std::vector<RegisterWrite> parse_load_image(const std::string& text, const std::string& name);

// Raw pin levels per sample; sample k at k*10/3 ns sees every edge at or
// before that time. Samples must be asked for in increasing order.
class GateWaveform {
public:
    explicit GateWaveform(std::vector<GateEvent> events);
    uint64_t at(uint64_t sample);

private:
    std::vector<GateEvent> events_;
    size_t next_ = 0;
    uint64_t levels_ = 0;
};

}  // namespace dovetail
