// Plant model
#include <algorithm>
#include <cmath>

#include "dovetail/model.hpp"

namespace dovetail {

namespace {

constexpr int kFullCount = kSamplesPerStep;

struct EngineBank {
    std::array<std::array<std::array<int32_t, kColumns>, kStates>, kTopologies> coef{};
    std::array<std::array<uint8_t, kStates>, kTopologies> shift{};
    std::array<std::array<uint8_t, kStates>, kTopologies> term{};
    std::array<uint32_t, kMasks> map{};
    std::array<uint32_t, 64> desc{};

    int legs() const { return int(desc[0] & 7); }
    int links() const { return int((desc[0] >> 4) & 7); }
    int leg_current(int leg) const { return int(desc[1 + leg] & 15); }
    int leg_link(int leg) const { return int((desc[1 + leg] >> 4) & 7); }
    int link_voltage(int link) const { return int(desc[8 + link] & 15); }
    int32_t initial(int state) const { return int32_t(desc[16 + state]); }
    int32_t initial_terminal(int leg) const { return leg < legs() ? int32_t(desc[32 + leg]) : 0; }

    // Refuse a descriptor outside the two-link datapath or off the fixed rows
    bool refused() const
    {
        if (links() > 2 || legs() + links() > 8)
            return true;
        for (int l = 0; l < legs(); ++l) {
            if (leg_link(l) > 1 || (leg_link(l) == 1 && legs() == 7) || leg_link(l) >= links())
                return true;
            if (leg_current(l) != l)
                return true;
        }
        for (int q = 0; q < links(); ++q) {
            if (link_voltage(q) != kStates - 1 - q)
                return true;
        }
        return false;
    }
};

struct SlowBank {
    std::array<std::array<int32_t, kNodes>, kNodes> inverse{};
    std::array<uint8_t, kNodes> row_shift{};
    std::array<std::array<uint32_t, 4>, kBranches> branch{};
    std::array<std::array<uint32_t, 4>, kPorts> port{};
    std::array<int32_t, kNodes> initial_voltage{};
    std::array<int32_t, kBranches> initial_state{};

    bool port_enabled(int p) const { return port[p][0] & 1; }
    int port_node(int p) const { return int((port[p][0] >> 8) & 63); }
    int port_state(int p) const { return int((port[p][0] >> 16) & 15); }
};

enum BranchType { kNone = 0, kInductor = 1, kCapacitor = 2, kSourceBranch = 3 };

// Quarter-wave sine ROM, sin_tab(j) = round(131071 sin(2 pi (j + 1/2) / 4096))
const std::array<int32_t, 1024>& sine_quarter()
{
    static const std::array<int32_t, 1024> table = [] {
        std::array<int32_t, 1024> values{};
        const double pi = std::acos(-1.0);
        for (int i = 0; i < 1024; ++i)
            values[i] = int32_t(std::lround(131071.0 * std::sin(pi * (2 * i + 1) / 4096.0)));
        return values;
    }();
    return table;
}

int32_t sine_table(uint32_t j)
{
    const auto& quarter = sine_quarter();
    const uint32_t i = j & 1023;
    switch ((j >> 10) & 3) {
    case 0: return quarter[i];
    case 1: return quarter[1023 - i];
    case 2: return -quarter[i];
    default: return -quarter[1023 - i];
    }
}

bool in_shadow_window(uint32_t address)
{
    return address >= reg::kEngineBank && address <= 0x3FFFF;
}

}  // namespace

int32_t slow_sine(uint32_t j) { return sine_table(j & 4095); }

struct EngineState {
    std::array<int32_t, kStates> x{};
    std::array<int32_t, kStates> x1{};
    std::array<int32_t, kStates> x2{};
    std::array<int32_t, kLegs> t{};
    std::array<int32_t, kLegs> t1{};
    std::array<LegMode, kLegs> mode{};
    std::array<LegMode, kLegs> mode_before{};
    std::array<uint8_t, kLegs> pref{};
    int decide_bank = 0;
};

struct Channel {
    int32_t previous = 0;
    int32_t current = 0;
    int32_t e = 0;
    int64_t increment = 0;
};

struct Model::Impl {
    std::array<std::array<EngineBank, 2>, kEngines> engine_bank;
    std::array<SlowBank, 2> slow_bank;
    int active = 0;

    // Registers
    uint32_t control = 0;
    uint32_t deglitch = 4;
    uint32_t watchdog = 0;
    std::array<uint32_t, kChannels> source{};
    std::array<uint32_t, kOutputs> scaler_source{};
    std::array<uint32_t, kOutputs> scaler_gain{};
    std::array<uint32_t, kOutputs> scaler_offset{};
    std::array<uint32_t, kOutputs> safe{};

    // Run state
    uint64_t n = 0;
    bool halted = false;
    bool halt_on_fault = true;
    uint32_t faults = 0;
    bool swap_pending = false;
    bool fresh_restart = false;
    uint64_t swap_at = 0;
    uint64_t last_swap = 0;
    bool refused = false;

    std::array<EngineState, kEngines> engine;
    std::array<Channel, kChannels> channel;

    // Slow network
    std::array<int32_t, kNodes> voltage{};
    std::array<int32_t, kNodes> node_view{};
    GateRecord last_record;
    std::array<int32_t, kBranches> branch_state{};
    std::array<int32_t, kNodes> injection{};
    std::array<int64_t, kNodes> history_sum{};
    std::array<int64_t, kPorts> current_sum{};
    std::array<int64_t, kPorts> voltage_sum{};

    StepResult result;

    bool running() const { return (control & 1) && !halted; }
    void apply(uint32_t address, uint32_t data);
    void request_swap();
    void commit(uint64_t index);
    void restart();
    void load_channels();
    void write_engine_bank(uint32_t address, uint32_t data);
    void write_slow_bank(uint32_t address, uint32_t data);

    void solve_slow(const SlowBank& bank);
    void update_branches(const SlowBank& bank);
    void sum_history(const SlowBank& bank);
    void step_channels(int offset);
    void step_engine(int index, const GateRecord& record);
    int32_t source_value(uint32_t select) const;
    void step_scaler();
    const StepResult& step(const GateRecord& record);
};

// Register bus

void Model::Impl::apply(uint32_t address, uint32_t data)
{
    if (address == reg::kControl) {
        control = data & 1;
    } else if (address == reg::kCommand) {
        // Clear faults, then request the swap, then restart, so that one write
        // of all three bits restarts a healthy plant from the new bank.
        if (data & reg::kCommandRefusedClear)
            refused = false;
        if (data & reg::kCommandFaultClear)
            faults = 0;
        if (data & reg::kCommandSwap)
            request_swap();
        if (data & reg::kCommandRestart)
            restart();
    } else if (address == reg::kDeglitch) {
        deglitch = data & 15;
    } else if (address == reg::kWatchdog) {
        watchdog = data;
    } else if (address >= reg::kSource && address < reg::kSource + kChannels) {
        source[address - reg::kSource] = data;
    } else if (address >= reg::kScaler && address < reg::kScaler + 4 * kOutputs) {
        const int c = int(address - reg::kScaler) >> 2;
        switch ((address - reg::kScaler) & 3) {
        case 0: scaler_source[c] = data & 0xFF; break;
        case 1: scaler_gain[c] = data & 0x3FFFF; break;
        case 2: scaler_offset[c] = data & 0xFFFF; break;
        default: break;
        }
    } else if (address >= reg::kSafeValue && address < reg::kSafeValue + kOutputs) {
        safe[address - reg::kSafeValue] = data & 0xFFFF;
    } else if (address >= reg::kEngineBank && address < reg::kSlowBank) {
        write_engine_bank(address, data);
    } else if (address >= reg::kSlowBank && address <= 0x3FFFF) {
        write_slow_bank(address, data);
    }
}

void Model::Impl::write_engine_bank(uint32_t address, uint32_t data)
{
    const uint32_t offset = address - reg::kEngineBank;
    const int e = int(offset / reg::kEngineStride);
    const uint32_t local = offset % reg::kEngineStride;
    EngineBank& bank = engine_bank[e][1 - active];

    if (local < 0x4000) {
        const int row = int(local >> 10);
        const int lane = int((local >> 9) & 1);
        const int k = int((local >> 4) & 31);
        const int word = int(local & 15);
        if (word < 14)
            bank.coef[k][row][2 * word + lane] = sext(data, 18);
        else if (word == 14 && lane == 0) {
            bank.shift[k][row] = uint8_t(data & 31);
            bank.term[k][row] = uint8_t((data >> 5) & 1);
        }
    } else if (local >= 0x4000 && local < 0x4000 + kMasks) {
        bank.map[local - 0x4000] = data & 0x3F;
    } else if (local >= 0x4100 && local < 0x4140) {
        bank.desc[local - 0x4100] = data;
    }
}

void Model::Impl::write_slow_bank(uint32_t address, uint32_t data)
{
    const uint32_t local = address - reg::kSlowBank;
    SlowBank& bank = slow_bank[1 - active];

    if (local < 0x1000)
        bank.inverse[local >> 6][local & 63] = sext(data, 18);
    else if (local >= 0x1000 && local < 0x1000 + kNodes)
        bank.row_shift[local - 0x1000] = uint8_t(data & 31);
    else if (local >= 0x1100 && local < 0x1100 + 4 * kBranches)
        bank.branch[(local - 0x1100) >> 2][(local - 0x1100) & 3] = data;
    else if (local >= 0x1300 && local < 0x1300 + 4 * kPorts)
        bank.port[(local - 0x1300) >> 2][(local - 0x1300) & 3] = data;
    else if (local >= 0x1400 && local < 0x1400 + kNodes)
        bank.initial_voltage[local - 0x1400] = int32_t(data);
    else if (local >= 0x1500 && local < 0x1500 + kBranches)
        bank.initial_state[local - 0x1500] = int32_t(data);
}

void Model::Impl::request_swap()
{
    // A second request while one is pending changes nothing
    if (swap_pending)
        return;

    // Before the first step after a restart the request joins the restart
    if (fresh_restart) {
        swap_pending = true;
        restart();
        return;
    }

    const uint64_t m = n / kStepsPerSlow;
    const int offset = int(n % kStepsPerSlow);
    swap_at = kStepsPerSlow * (offset < kSwapCutoff ? m + 1 : m + 2);
    swap_pending = true;
}

void Model::Impl::commit(uint64_t index)
{
    active = 1 - active;
    last_swap = index;
    swap_pending = false;
}

void Model::Impl::restart()
{
    if (swap_pending)
        commit(0);
    n = 0;

    // Engines from the initial state
    for (int e = 0; e < kEngines; ++e) {
        const EngineBank& bank = engine_bank[e][active];
        EngineState& state = engine[e];
        for (int i = 0; i < kStates; ++i)
            state.x[i] = state.x1[i] = state.x2[i] = bank.initial(i);
        for (int l = 0; l < kLegs; ++l)
            state.t[l] = state.t1[l] = bank.initial_terminal(l);
        state.mode.fill(LegMode::Open);
        state.mode_before.fill(LegMode::Open);
        state.pref.fill(0);
        state.decide_bank = active;
    }

    // Slow network and channels
    const SlowBank& bank = slow_bank[active];
    voltage = bank.initial_voltage;
    node_view = voltage;
    branch_state = bank.initial_state;
    injection.fill(0);
    history_sum.fill(0);
    current_sum.fill(0);
    voltage_sum.fill(0);
    load_channels();
    fresh_restart = true;

    halted = faults != 0;
}

void Model::Impl::load_channels()
{
    const SlowBank& bank = slow_bank[active];
    for (int p = 0; p < kChannels; ++p) {
        const int32_t value = bank.port_enabled(p) ? voltage[bank.port_node(p)] : int32_t(source[p]);
        channel[p] = Channel{value, value, value, 0};
    }
}

// Slow network

void Model::Impl::solve_slow(const SlowBank& bank)
{
    std::array<int64_t, kPorts> operand{};
    std::array<int, kPorts> node{};
    int ports = 0;
    for (int p = 0; p < kPorts; ++p) {
        if (!bank.port_enabled(p))
            continue;
        const int32_t ci = sext(bank.port[p][1], 18);
        const int32_t cv = sext(bank.port[p][2], 18);
        const int shift = int((bank.port[p][0] >> 24) & 31);
        const int64_t sum = int64_t(ci) * asr(current_sum[p], 20) + int64_t(cv) * asr(voltage_sum[p], 20);
        const int32_t q = sat32(rnd_sh(sum, shift));
        operand[ports] = sat18(rnd_sh(q, 14));
        node[ports] = bank.port_node(p);
        ++ports;
    }

    for (int r = 0; r < kNodes; ++r) {
        int64_t sum = history_sum[r];
        for (int i = 0; i < ports; ++i)
            sum += int64_t(bank.inverse[r][node[i]]) * operand[i];
        voltage[r] = sat32(rnd_sh(sum, bank.row_shift[r]));
    }

    current_sum.fill(0);
    voltage_sum.fill(0);
}

void Model::Impl::update_branches(const SlowBank& bank)
{
    std::array<int64_t, kNodes> total{};
    for (int k = 0; k < kBranches; ++k) {
        const uint32_t word = bank.branch[k][0];
        const int type = int(word & 3);
        if (type == kNone)
            continue;
        const int a = int((word >> 4) & 127);
        const int b = int((word >> 12) & 127);
        const int shift = int((word >> 24) & 31);
        const int32_t coefficient = sext(bank.branch[k][1], 18);

        int32_t injected;
        if (type == kSourceBranch) {
            const uint32_t phase = uint32_t(branch_state[k]) + bank.branch[k][3];
            branch_state[k] = int32_t(phase);
            const int64_t product = int64_t(coefficient) * sine_table(phase >> 20);
            injected = sat32(int64_t(int32_t(bank.branch[k][2])) + rnd_sh(product, shift));
        } else {
            const int64_t va = (a & 64) ? 0 : voltage[a];
            const int64_t vb = (b & 64) ? 0 : voltage[b];
            const int vshift = int((word >> 20) & 15);
            const int64_t term = rnd_sh(int64_t(coefficient) * sat18(rnd_sh(int64_t(va) - vb, vshift)), shift);
            const int64_t previous = type == kInductor ? branch_state[k] : -int64_t(branch_state[k]);
            branch_state[k] = sat32(previous + term);
            injected = branch_state[k];
        }

        if (!(a & 64))
            total[a] += injected;
        if (!(b & 64))
            total[b] -= injected;
    }
    for (int c = 0; c < kNodes; ++c)
        injection[c] = sat32(total[c]);
}

void Model::Impl::sum_history(const SlowBank& bank)
{
    std::array<int64_t, kNodes> operand;
    for (int c = 0; c < kNodes; ++c)
        operand[c] = sat18(rnd_sh(injection[c], 14));
    for (int r = 0; r < kNodes; ++r) {
        int64_t sum = 0;
        for (int c = 0; c < kNodes; ++c)
            sum += int64_t(bank.inverse[r][c]) * operand[c];
        history_sum[r] = sum;
    }
}

// External channels

void Model::Impl::step_channels(int offset)
{
    const SlowBank& bank = slow_bank[active];
    for (int p = 0; p < kChannels; ++p) {
        Channel& c = channel[p];
        if (offset == 2) {
            c.previous = c.current;
            c.current = bank.port_enabled(p) ? voltage[bank.port_node(p)] : int32_t(source[p]);
            c.increment = asr((int64_t(c.current) - c.previous) * 1311, 16);
            c.e = sat32(int64_t(c.current) + 2 * c.increment);
        } else {
            c.e = sat32(int64_t(c.e) + c.increment);
        }
        result.e[p] = c.e;

        // Accumulate the port sums with the state at the start of the step
        current_sum[p] += engine[p >> 2].x[bank.port_state(p)];
        voltage_sum[p] += c.e;
    }
}

// Fast engine

void Model::Impl::step_engine(int index, const GateRecord& record)
{
    const EngineBank& bank = engine_bank[index][active];
    EngineState& state = engine[index];

    // The swap step still reads its leg currents and link voltages through the old descriptor
    const EngineBank& decide = engine_bank[index][state.decide_bank];
    EngineView& view = result.engine[index];
    const int legs = bank.legs();
    const int links = bank.links();

    // Decide leg modes from record n, X(n-1), X(n-2) and T(n-1)
    std::array<LegMode, kLegs> mode = state.mode;
    std::array<uint8_t, kLegs> pref = state.pref;
    std::array<uint64_t, kLegs> upper{}, lower{};
    uint8_t mask = 0;
    for (int l = 0; l < legs; ++l) {
        const int pair = leg_pair(index, l);
        if (pair >= 0) {
            upper[l] = record.wave(2 * pair);
            lower[l] = record.wave(2 * pair + 1);
        }
        const uint64_t on = upper[l] | lower[l];
        const int current = decide.leg_current(l);
        if (on) {
            mode[l] = LegMode::Cond;
            if (state.mode[l] == LegMode::Open) {
                const int first = __builtin_ctzll(on);
                const bool upper_first = (upper[l] >> first) & 1;
                pref[l] = upper_first ? 0 : 1;
            }
        } else if (state.mode[l] == LegMode::Open) {
            const int32_t terminal = state.t1[l];
            const int32_t rail = state.x1[decide.link_voltage(decide.leg_link(l))];
            if (terminal > rail) {
                mode[l] = LegMode::Cond;
                pref[l] = 1;
            } else if (terminal < 0) {
                mode[l] = LegMode::Cond;
                pref[l] = 0;
            }
        } else {
            const int32_t a = state.x2[current];
            const int32_t b = state.x1[current];
            const bool settled = state.mode_before[l] == LegMode::Cond;
            if ((a > 0 && b <= 0) || (a < 0 && b >= 0) || (a == 0 && b == 0 && settled))
                mode[l] = LegMode::Open;
        }
        if (mode[l] == LegMode::Open)
            mask |= uint8_t(1u << l);
    }

    view.mask = mask;
    view.mode = mode;
    view.pref = pref;
    const uint32_t entry = bank.map[mask];
    if (!((entry >> 5) & 1) || bank.refused()) {
        // Hold the engine in a plant fault
        view.plant_fault = true;
        view.x = state.x;
        view.t = state.t;
        view.mode = state.mode;
        view.pref = state.pref;
        result.new_faults |= 1u << (fault::kPlantShift + index);
        return;
    }
    const int k = int(entry & 31);
    view.topology = uint8_t(k);

    // State operands
    std::array<int64_t, kColumns> operand{};
    for (int j = 0; j < kStates; ++j)
        operand[j] = asr(state.x[j], 14);

    // Leg and link operands from the gate counts
    std::array<int64_t, 8> link_sum{};
    for (int l = 0; l < legs; ++l) {
        const int current = bank.leg_current(l);
        const int link = bank.leg_link(l);
        const int rail = bank.link_voltage(link);
        const uint64_t on = upper[l] | lower[l];
        const int count_upper = __builtin_popcountll(upper[l]);
        const int count_lower = __builtin_popcountll(lower[l]);
        const int first = on ? __builtin_ctzll(on) : kFullCount;
        const bool entering = state.mode[l] == LegMode::Open && mode[l] == LegMode::Cond;
        const int p0 = (entering && on) ? first : 0;
        const int z = std::max(0, kFullCount - count_upper - count_lower - p0);
        const int32_t x_current = state.x[current];
        const bool diode_upper = x_current < 0 || (x_current == 0 && pref[l] == 1);
        const bool conducting = mode[l] == LegMode::Cond;
        const int64_t nu = conducting ? count_upper + (diode_upper ? z : 0) : 0;
        const int64_t np = conducting ? p0 : 0;
        view.duty[l] = uint8_t(nu);

        const int64_t v_rail = sat32(int64_t(state.x[rail]) + asr(int64_t(state.x[rail]) - state.x1[rail], 1));
        const int64_t i_leg = sat32(int64_t(x_current) + asr(int64_t(x_current) - state.x1[current], 1));
        operand[16 + l] = sat18(asr(nu * v_rail + np * int64_t(state.t[l]), 20));
        link_sum[link] += nu * i_leg;
    }
    for (int q = 0; q < links; ++q)
        operand[23 - q] = sat18(asr(link_sum[q], 20));

    // External operands
    for (int q = 0; q < 4; ++q)
        operand[24 + q] = asr(channel[4 * index + q].e, 14);

    // Diode polarity of legs with no gate on in the record
    std::array<int8_t, kStates> blocking{};
    for (int l = 0; l < legs; ++l) {
        const int current = bank.leg_current(l);
        if (mode[l] != LegMode::Cond || (upper[l] | lower[l]) != 0)
            continue;
        const int32_t x_current = state.x[current];
        const bool diode_upper = x_current < 0 || (x_current == 0 && pref[l] == 1);
        blocking[current] = diode_upper ? 1 : -1;
    }

    // Multiply and update
    std::array<int32_t, kStates> next;
    std::array<int32_t, kLegs> terminal = state.t;
    const auto& coef = bank.coef[k];
    for (int i = 0; i < kStates; ++i) {
        int64_t acc = 0;
        for (int j = 0; j < kColumns; ++j)
            acc += int64_t(coef[i][j]) * operand[j];
        const int64_t d = rnd_sh(acc, bank.shift[k][i]);
        if (bank.term[k][i]) {
            next[i] = 0;
            for (int l = 0; l < legs; ++l) {
                if (bank.leg_current(l) == i) {
                    terminal[l] = sat32(d);
                    break;
                }
            }
        } else {
            next[i] = sat32(int64_t(state.x[i]) + d);
            // A diode blocks a current that would cross zero
            if (blocking[i] > 0 && next[i] > 0)
                next[i] = 0;
            else if (blocking[i] < 0 && next[i] < 0)
                next[i] = 0;
        }
    }

    for (int j = 0; j < kColumns; ++j)
        view.operand[j] = int32_t(operand[j]);
    state.x2 = state.x1;
    state.x1 = state.x;
    state.x = next;
    state.t1 = state.t;
    state.t = terminal;
    state.decide_bank = active;
    state.mode_before = state.mode;
    state.mode = mode;
    state.pref = pref;
    view.x = next;
    view.t = terminal;
}

// Scaler

void Model::Impl::step_scaler()
{
    for (int c = 0; c < kOutputs; ++c) {
        const int64_t a = asr(source_value(scaler_source[c]), 14);
        const int64_t gain = sext(scaler_gain[c], 18);
        const int64_t offset = sext(scaler_offset[c], 16);
        result.y[c] = sat16(asr(a * gain, 16) + offset);
    }
}

// Value of an 8-bit source select of the scaler and the scope, as of step n
int32_t Model::Impl::source_value(uint32_t select) const
{
    if (select < 64)
        return engine[select >> 4].x[select & 15];
    if (select < 80)
        return channel[select - 64].e;
    if (select >= 80 && select < 80 + kEngines * kLegs)
        return int32_t(uint32_t(result.engine[(select - 80) / kLegs].duty[(select - 80) % kLegs]) << 16);
    if (select >= 128 && select < 128 + kNodes)
        return node_view[select - 128];
    if (select >= 192 && select < 192 + kGatePins)
        return last_record.pin[select - 192].level ? 0x10000 : 0;
    return 0;
}

const StepResult& Model::Impl::step(const GateRecord& record)
{
    result = StepResult{};
    result.n = n;
    if (!running()) {
        result.faults = faults;
        return result;
    }

    // Commit a due swap
    bool committed = false;
    if (swap_pending && n == swap_at) {
        commit(n);
        committed = true;
    }
    result.swap_committed = committed;
    result.n = n;
    if (!running()) {
        result.faults = faults;
        return result;
    }
    result.stepped = true;
    const uint64_t m = n / kStepsPerSlow;
    const int offset = int(n % kStepsPerSlow);

    // Take the channel values of a restart at its first step, as the RTL
    // samples them there; source writes made after the command still count.
    if (fresh_restart) {
        load_channels();
        fresh_restart = false;
    }

    // Solve at the boundary and update the branches for the next one
    if (offset == 0) {
        if (n > 0) {
            solve_slow(slow_bank[active]);
            result.slow_solved = true;
        }
        update_branches(slow_bank[active]);
    }

    // Fix the bank of the next solution at the cutoff
    if (offset == kSwapCutoff) {
        const bool next_swaps = swap_pending && swap_at == kStepsPerSlow * (m + 1);
        sum_history(slow_bank[next_swaps ? 1 - active : active]);
    }

    if (offset == kNodeViewOffset)
        node_view = voltage;

    step_channels(offset);
    for (int e = 0; e < kEngines; ++e)
        step_engine(e, record);
    last_record = record;

    // Gate faults
    for (int pair = 0; pair < kLegPairs; ++pair)
        if ((record.shoot_through >> pair) & 1)
            result.new_faults |= 1u << (fault::kShootThroughShift + pair_engine(pair));
    if (record.any_overflow())
        result.new_faults |= fault::kGateOverflow;

    step_scaler();

    faults |= result.new_faults;
    if (result.new_faults && halt_on_fault)
        halted = true;
    result.faults = faults;
    ++n;
    return result;
}

// Public interface

Model::Model() : impl_(std::make_unique<Impl>()) { impl_->restart(); }
Model::~Model() = default;
Model::Model(const Model& other) : impl_(std::make_unique<Impl>(*other.impl_)) {}

Model& Model::operator=(const Model& other)
{
    if (this != &other)
        *impl_ = *other.impl_;
    return *this;
}

bool Model::write(uint32_t address, uint32_t data)
{
    address &= 0xFFFFF;
    Impl& m = *impl_;
    if (m.swap_pending && in_shadow_window(address)) {
        m.refused = true;
        return false;
    }
    m.apply(address, data);
    return true;
}

uint32_t Model::read(uint32_t address) const
{
    const Impl& m = *impl_;
    address &= 0xFFFFF;
    switch (address) {
    case reg::kIdentity: return reg::kIdentityValue;
    case reg::kControl: return m.control;
    case reg::kStatus:
        return uint32_t(m.running()) | (uint32_t(m.swap_pending) << 1) | (uint32_t(m.active) << 2) |
               (uint32_t(m.halted) << 3) | (1u << 4) | (1u << 5) | (m.refused ? reg::kStatusRefused : 0);
    case reg::kFaults: return m.faults;
    case reg::kDeglitch: return m.deglitch;
    case reg::kSubstep: return m.n > 0 ? uint32_t(m.n - 1) : 0;
    case reg::kLastSwap: return uint32_t(m.last_swap);
    case reg::kWatchdog: return m.watchdog;
    default: break;
    }
    if (address >= reg::kSource && address < reg::kSource + kChannels)
        return m.source[address - reg::kSource];
    if (address >= reg::kScaler && address < reg::kScaler + 4 * kOutputs) {
        const int c = int(address - reg::kScaler) >> 2;
        switch ((address - reg::kScaler) & 3) {
        case 0: return m.scaler_source[c];
        case 1: return m.scaler_gain[c];
        case 2: return m.scaler_offset[c];
        default: return 0;
        }
    }
    if (address >= reg::kSafeValue && address < reg::kSafeValue + kOutputs)
        return m.safe[address - reg::kSafeValue];
    if (address >= reg::kEngineState && address < reg::kEngineState + 32 * kEngines) {
        const int e = int(address - reg::kEngineState) >> 5;
        const int i = int(address - reg::kEngineState) & 31;
        return i < kStates ? uint32_t(m.engine[e].x[i]) : 0;
    }
    return 0;
}

const StepResult& Model::step(const GateRecord& record) { return impl_->step(record); }
const StepResult& Model::last() const { return impl_->result; }

void Model::raise_fault(uint32_t bits)
{
    impl_->faults |= bits;
    if (bits && impl_->halt_on_fault)
        impl_->halted = true;
}

void Model::set_halt_on_fault(bool halt) { impl_->halt_on_fault = halt; }
bool Model::running() const { return impl_->running(); }
uint64_t Model::substep() const { return impl_->n; }
uint64_t Model::slow_step() const { return impl_->n / kStepsPerSlow; }
bool Model::swap_pending() const { return impl_->swap_pending; }
uint64_t Model::swap_index() const { return impl_->swap_at; }
int Model::active_bank() const { return impl_->active; }
uint32_t Model::faults() const { return impl_->faults; }
int Model::deglitch() const { return impl_->deglitch == 0 ? 1 : int(impl_->deglitch); }
const std::array<int32_t, kNodes>& Model::slow_voltages() const { return impl_->voltage; }
int32_t Model::source_value(uint32_t select) const { return impl_->source_value(select & 0xFF); }
int16_t Model::safe_value(int channel) const { return int16_t(impl_->safe[channel]); }

}  // namespace dovetail
