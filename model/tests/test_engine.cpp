// Engine, extrapolator and scaler tests
#include "check.hpp"

using namespace dovetail;

namespace {

constexpr int32_t kRail = 1 << 24;
constexpr int kLinkRow = 15;
constexpr uint64_t kAll = (uint64_t(1) << 60) - 1;

uint64_t from(int sample) { return kAll & ~((uint64_t(1) << sample) - 1); }
uint64_t until(int sample) { return (uint64_t(1) << sample) - 1; }

// One leg on engine 0: state 0 is the leg current, state 15 the link voltage.
// The open topology makes row 0 a terminal row with T = gain * (X15 >>> 14).
void one_leg(Model& model, int32_t current, int32_t terminal_gain, bool map_open = true)
{
    bench::idle_engines(model);
    bench::descriptor(model, 0, 0, 1 | 1 << 4);
    bench::descriptor(model, 0, 1, 0);
    bench::descriptor(model, 0, 8, kLinkRow);
    bench::descriptor(model, 0, 16, uint32_t(current));
    bench::descriptor(model, 0, 16 + kLinkRow, uint32_t(kRail));
    if (map_open)
        bench::topology(model, 0, 1, 1);
    bench::row_control(model, 0, 1, 0, true, 0);
    bench::coefficient(model, 0, 1, 0, kLinkRow, terminal_gain);
}

GateRecord upper(uint64_t wave) { return bench::record({{0, wave}}); }
GateRecord lower(uint64_t wave) { return bench::record({{1, wave}}); }

}  // namespace

TEST(rounding)
{
    EXPECT_EQ(rnd_sh(5, 1), 3);
    EXPECT_EQ(rnd_sh(-5, 1), -2);
    EXPECT_EQ(rnd_sh(-6, 2), -1);
    EXPECT_EQ(rnd_sh(6, 2), 2);
    EXPECT_EQ(rnd_sh(7, 0), 7);
    EXPECT_EQ(asr(-1, 14), -1);
    EXPECT_EQ(asr(-16384, 14), -1);
    EXPECT_EQ(asr(-16385, 14), -2);
}

TEST(saturation)
{
    EXPECT_EQ(sat32(int64_t(1) << 31), 2147483647);
    EXPECT_EQ(sat32(-(int64_t(1) << 31) - 1), -2147483647 - 1);
    EXPECT_EQ(sat18(200000), 131071);
    EXPECT_EQ(sat18(-200000), -131072);
    EXPECT_EQ(sat16(-40000), -32768);
    EXPECT_EQ(sext(0x3FFFF, 18), -1);
    EXPECT_EQ(sext(0x1FFFF, 18), 131071);
    EXPECT_EQ(sext(0xFFFB, 16), -5);
}

TEST(state_saturates_at_32_bits)
{
    Model model;
    bench::idle_engines(model);
    bench::descriptor(model, 0, 16, 0x7FFFFF00);
    bench::coefficient(model, 0, 0, 0, 24, 1);
    bench::write(model, reg::kSource, 1 << 30);
    bench::activate(model);
    model.step(bench::quiet());
    EXPECT_EQ(model.last().engine[0].x[0], 2147483647);
}

TEST(half_step_prediction)
{
    // Link voltage rises by E >>> 14 = 65536 per step
    for (int sign : {1, -1}) {
        Model model;
        one_leg(model, 0, 20000);
        bench::coefficient(model, 0, 0, kLinkRow, 24, 1);
        bench::write(model, reg::kSource, uint32_t(sign * (1 << 30)));
        bench::activate(model);
        EXPECT_EQ(model.step(upper(kAll)).engine[0].operand[16], 960);
        const int32_t expected = sign > 0 ? 965 : 954;
        EXPECT_EQ(model.step(upper(kAll)).engine[0].operand[16], expected);
    }
}

TEST(dcm_turn_on_with_p0)
{
    Model model;
    one_leg(model, 0, 20000);
    bench::activate(model);

    const StepResult& first = model.step(bench::quiet());
    EXPECT_EQ(int(first.engine[0].mode[0]), int(LegMode::Open));
    EXPECT_EQ(first.engine[0].topology, 1);
    EXPECT_EQ(first.engine[0].t[0], 20480000);
    model.step(bench::quiet());

    // U = 40, P0 = F = 20, NU = 40, NP = 20
    const StepResult& on = model.step(upper(from(20)));
    EXPECT_EQ(int(on.engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(on.engine[0].pref[0], 0);
    EXPECT_EQ(on.engine[0].topology, 0);
    EXPECT_EQ(on.engine[0].operand[16], 1030);
}

TEST(diode_choice_at_zero_current)
{
    // Lower first from open sets pref, so the 50 both-off samples use the upper diode
    Model lower_first;
    one_leg(lower_first, 0, 0);
    bench::activate(lower_first);
    const StepResult& a = lower_first.step(lower(until(10)));
    EXPECT_EQ(a.engine[0].pref[0], 1);
    EXPECT_EQ(a.engine[0].operand[16], 800);

    Model upper_first;
    one_leg(upper_first, 0, 0);
    bench::activate(upper_first);
    const StepResult& b = upper_first.step(upper(until(10)));
    EXPECT_EQ(b.engine[0].pref[0], 0);
    EXPECT_EQ(b.engine[0].operand[16], 160);
}

TEST(rail_test_entering_conduction)
{
    // T = gain * 1024 against the 2^24 rail, seen one step late
    struct Case {
        int32_t gain;
        LegMode mode;
        int pref;
        int32_t operand;
    };
    for (const Case& c : {Case{20000, LegMode::Cond, 1, 960}, Case{-20000, LegMode::Cond, 0, 0},
                          Case{10000, LegMode::Open, 0, 0}}) {
        Model model;
        one_leg(model, 0, c.gain);
        bench::activate(model);
        EXPECT_EQ(int(model.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Open));
        EXPECT_EQ(int(model.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Open));
        const StepResult& third = model.step(bench::quiet());
        EXPECT_EQ(int(third.engine[0].mode[0]), int(c.mode));
        EXPECT_EQ(third.engine[0].pref[0], c.pref);
        EXPECT_EQ(third.engine[0].operand[16], c.operand);
    }
}

TEST(restart_loads_initial_terminal)
{
    // T0 above the rail or below zero conducts from step 0, T0 between them stays open
    struct Case {
        int32_t initial;
        LegMode mode;
        int pref;
        int32_t operand;
    };
    for (const Case& c : {Case{kRail + 1, LegMode::Cond, 1, 960}, Case{-1, LegMode::Cond, 0, 0},
                          Case{kRail, LegMode::Open, 0, 0}}) {
        Model model;
        one_leg(model, 0, 0);
        bench::descriptor(model, 0, 32, uint32_t(c.initial));
        bench::descriptor(model, 0, 33, uint32_t(-1));
        bench::activate(model);
        const StepResult& first = model.step(bench::quiet());
        EXPECT_EQ(int(first.engine[0].mode[0]), int(c.mode));
        EXPECT_EQ(first.engine[0].pref[0], c.pref);
        EXPECT_EQ(first.engine[0].operand[16], c.operand);
        EXPECT_EQ(first.engine[0].t[1], 0);
        if (c.mode == LegMode::Cond)
            EXPECT_EQ(first.engine[0].t[0], c.initial);
    }

    // A restart loads T0 again after an open step has cleared T
    Model model;
    one_leg(model, 0, 0);
    bench::descriptor(model, 0, 32, uint32_t(kRail + 1));
    bench::activate(model);
    int open_step = -1;
    for (int n = 0; n < 8 && open_step < 0; ++n) {
        const StepResult& result = model.step(bench::quiet());
        if (result.engine[0].mode[0] == LegMode::Open) {
            open_step = n;
            EXPECT_EQ(result.engine[0].t[0], 0);
        }
    }
    EXPECT_EQ(open_step, 2);
    bench::write(model, reg::kCommand, reg::kCommandRestart);
    const StepResult& again = model.step(bench::quiet());
    EXPECT_EQ(int(again.engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(again.engine[0].pref[0], 1);
}

TEST(initial_terminal_at_refusal_and_swap)
{
    // A refused bank still loads T0 and holds it with X0
    Model refused;
    one_leg(refused, 0, 0);
    bench::descriptor(refused, 0, 1, 2);
    bench::descriptor(refused, 0, 32, 12345);
    bench::activate(refused);
    const StepResult& fault = refused.step(bench::quiet());
    EXPECT_EQ(fault.engine[0].plant_fault, true);
    EXPECT_EQ(fault.engine[0].t[0], 12345);

    // A swap keeps T, and the new bank's T0 waits for the next restart
    Model model;
    one_leg(model, 0, 0);
    bench::descriptor(model, 0, 32, uint32_t(kRail / 2));
    bench::activate(model);
    one_leg(model, 0, 0);
    bench::descriptor(model, 0, 32, uint32_t(kRail + 1));
    while (model.substep() < 10)
        model.step(bench::quiet());
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    while (model.substep() < 50)
        model.step(bench::quiet());
    const StepResult& swap = model.step(bench::quiet());
    EXPECT_EQ(swap.swap_committed, true);
    EXPECT_EQ(int(swap.engine[0].mode[0]), int(LegMode::Open));
    EXPECT_EQ(swap.engine[0].t[0], 0);
    bench::write(model, reg::kCommand, reg::kCommandRestart);
    const StepResult& again = model.step(bench::quiet());
    EXPECT_EQ(int(again.engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(again.engine[0].pref[0], 1);
}

TEST(zero_cross_entering_open)
{
    // Current falls by 60 per step from 100 and crosses zero in step 1
    Model model;
    one_leg(model, 100, 20000);
    bench::coefficient(model, 0, 0, 0, 24, 1);
    bench::write(model, reg::kSource, uint32_t(-60 * 16384));
    bench::activate(model);

    // The lower diode blocks the crossing, so the current stops at zero
    EXPECT_EQ(model.step(upper(kAll)).engine[0].x[0], 40);
    EXPECT_EQ(model.step(bench::quiet()).engine[0].x[0], 0);
    const StepResult& late = model.step(bench::quiet());
    EXPECT_EQ(int(late.engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(late.engine[0].x[0], 0);
    const StepResult& open = model.step(bench::quiet());
    EXPECT_EQ(int(open.engine[0].mode[0]), int(LegMode::Open));
    EXPECT_EQ(open.engine[0].topology, 1);
    EXPECT_EQ(open.engine[0].x[0], 0);

    // Zero current opens the leg, but only once it conducted in step n-2
    Model zero;
    one_leg(zero, 0, 20000);
    bench::activate(zero);
    EXPECT_EQ(int(zero.step(upper(kAll)).engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(int(zero.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(int(zero.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Open));
}

TEST(diode_entry_waits_for_current)
{
    // Rail entry in step 2 keeps the leg one more step, then no current opens it
    Model model;
    one_leg(model, 0, 20000);
    bench::activate(model);
    model.step(bench::quiet());
    model.step(bench::quiet());
    EXPECT_EQ(int(model.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(int(model.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Cond));
    EXPECT_EQ(int(model.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Open));

    // A current built through the upper diode keeps it conducting
    Model driven;
    one_leg(driven, 0, 20000);
    bench::coefficient(driven, 0, 0, 0, 24, 1);
    bench::write(driven, reg::kSource, uint32_t(-5 * 16384));
    bench::activate(driven);
    driven.step(bench::quiet());
    driven.step(bench::quiet());
    EXPECT_EQ(driven.step(bench::quiet()).engine[0].x[0], -5);
    for (int n = 3; n < 8; ++n)
        EXPECT_EQ(int(driven.step(bench::quiet()).engine[0].mode[0]), int(LegMode::Cond));
}

TEST(diode_blocks_reverse_current)
{
    // The upper diode, chosen at rail entry, blocks a positive current
    Model model;
    one_leg(model, 0, 20000);
    bench::coefficient(model, 0, 0, 0, 24, 1);
    bench::write(model, reg::kSource, 5 * 16384);
    bench::activate(model);
    model.step(bench::quiet());
    model.step(bench::quiet());
    const StepResult& entry = model.step(bench::quiet());
    EXPECT_EQ(entry.engine[0].pref[0], 1);
    EXPECT_EQ(entry.engine[0].x[0], 0);

    // A gate in the record lifts the clamp
    EXPECT_EQ(model.step(upper(kAll)).engine[0].x[0], 5);
}

TEST(overlap_clamps_z_and_trips)
{
    Model model;
    one_leg(model, 0, 0);
    bench::activate(model);
    const StepResult& result = model.step(bench::record({{0, kAll}, {1, until(30)}}));
    EXPECT_EQ(result.engine[0].pref[0], 0);
    EXPECT_EQ(result.engine[0].operand[16], 960);
    EXPECT_EQ(result.new_faults, 1u << 12);
    EXPECT_EQ(model.running(), false);
    EXPECT_EQ((model.read(reg::kStatus) >> 3) & 1, 1);
}

TEST(topology_map_fault)
{
    Model model;
    one_leg(model, 0, 0, false);
    bench::activate(model);
    const StepResult& result = model.step(bench::quiet());
    EXPECT_EQ(result.engine[0].plant_fault, true);
    EXPECT_EQ(result.new_faults, 1u << 8);
    EXPECT_EQ(model.read(reg::kFaults), 1u << 8);
    EXPECT_EQ(model.running(), false);
    EXPECT_EQ(model.step(bench::quiet()).stepped, false);

    // Clear and restart runs again until the same fault
    bench::write(model, reg::kCommand, reg::kCommandFaultClear | reg::kCommandRestart);
    EXPECT_EQ(model.running(), true);
    EXPECT_EQ(model.step(bench::quiet()).stepped, true);
}

TEST(refused_descriptor_faults)
{
    // Each bank is refused at step 0 and holds X0, with every map entry valid
    struct Case {
        const char* name;
        std::vector<std::pair<int, uint32_t>> words;
        bool refused;
    };
    std::vector<std::pair<int, uint32_t>> seven_legs = {{0, 7 | 1 << 4}};
    for (int l = 0; l < 7; ++l)
        seven_legs.push_back({1 + l, uint32_t(l)});
    auto seven_on_link_one = seven_legs;
    seven_on_link_one[0].second = 7 | 1 << 4;
    seven_on_link_one.push_back({7, 6 | 1 << 4});
    auto seven_with_two_links = seven_legs;
    seven_with_two_links[0].second = 7 | 2 << 4;
    seven_with_two_links.push_back({9, kLinkRow - 1});

    const std::vector<Case> cases = {
        {"leg current off its row", {{1, 2}}, true},
        {"link voltage off its row", {{8, 1}}, true},
        {"three links", {{0, 1 | 3 << 4}, {9, kLinkRow - 1}, {10, kLinkRow - 2}}, true},
        {"leg on link 2", {{0, 1 | 2 << 4}, {1, 2 << 4}, {9, kLinkRow - 1}}, true},
        {"seven legs and two links", seven_with_two_links, true},
        {"seventh leg beside a leg on link 1", seven_on_link_one, true},
        {"leg on link 1 with one link", {{0, 2 | 1 << 4}, {2, 1 | 1 << 4}}, true},
        {"unused fields", {{2, 9 | 5 << 4}, {9, 3}}, false},
        {"seven legs on one link", seven_legs, false},
    };
    for (const Case& c : cases) {
        Model model;
        one_leg(model, 0, 0);
        bench::topology(model, 0, 127, 1);
        for (const auto& [word, value] : c.words)
            bench::descriptor(model, 0, word, value);
        bench::activate(model);
        const StepResult& result = model.step(bench::quiet());
        if (result.engine[0].plant_fault != c.refused)
            throw check::Failure(std::string(c.name) + ": plant fault " +
                                 (c.refused ? "missing" : "raised"));
        EXPECT_EQ(result.new_faults, c.refused ? 1u << 8 : 0u);
        EXPECT_EQ(result.engine[0].x[kLinkRow], kRail);
        EXPECT_EQ(model.running(), !c.refused);
    }
}

TEST(refused_bank_faults_at_swap_step)
{
    // State 2 counts the steps, so the fault step shows as a count that stops
    Model model;
    bench::write(model, reg::kSource, 1 << 14);
    one_leg(model, 0, 0);
    bench::coefficient(model, 0, 1, 2, 24, 1);
    bench::activate(model);
    one_leg(model, 0, 0);
    bench::coefficient(model, 0, 1, 2, 24, 1);
    bench::descriptor(model, 0, 1, 2);

    while (model.substep() < 10)
        model.step(bench::quiet());
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    while (model.substep() < 50)
        EXPECT_EQ(model.step(bench::quiet()).engine[0].plant_fault, false);
    EXPECT_EQ(model.last().engine[0].x[2], 50);

    const StepResult& swap = model.step(bench::quiet());
    EXPECT_EQ(swap.swap_committed, true);
    EXPECT_EQ(swap.engine[0].plant_fault, true);
    EXPECT_EQ(swap.new_faults, 1u << 8);
    EXPECT_EQ(swap.engine[0].x[2], 50);
    EXPECT_EQ(model.read(reg::kEngineState + 2), 50);
    EXPECT_EQ(model.running(), false);
}

TEST(refused_rows_image)
{
    // The committed one-leg image off the fixed rows faults, the fixed one runs
    for (const char* name : {"refused_rows", "one_leg"}) {
        Model model;
        for (const auto& w : read_load_image(std::string("tests/cases/model/") + name + ".img"))
            bench::write(model, w.address, w.data);
        bench::activate(model);
        const bool refused = std::string(name) == "refused_rows";
        const StepResult& result = model.step(bench::quiet());
        EXPECT_EQ(result.engine[0].plant_fault, refused);
        EXPECT_EQ(model.read(reg::kFaults), refused ? 1u << 8 : 0u);
        EXPECT_EQ(result.engine[0].x[refused ? 1 : kLinkRow], kRail);
    }
}

TEST(extrapolator_sequence)
{
    Model model;
    bench::idle_engines(model);
    bench::activate(model);

    std::vector<int32_t> e;
    for (int n = 0; n < 60; ++n) {
        if (n == 1)
            bench::write(model, reg::kSource, 1 << 20);
        if (n == 52)
            bench::write(model, reg::kSource, (1 << 20) - 1000);
        e.push_back(model.step(bench::quiet()).e[0]);
    }
    EXPECT_EQ(e[0], 0);
    EXPECT_EQ(e[1], 0);
    EXPECT_EQ(e[2], 1090528);
    EXPECT_EQ(e[3], 1111504);
    EXPECT_EQ(e[49], 2076400);
    EXPECT_EQ(e[51], 2118352);
    EXPECT_EQ(e[52], 1047534);
    EXPECT_EQ(e[53], 1047513);
}

TEST(scaler_saturation)
{
    Model model;
    bench::idle_engines(model);
    bench::descriptor(model, 0, 16, uint32_t(-3 * 16384));
    bench::write(model, reg::kSource + 0, 0x7FFFFFFF);
    bench::write(model, reg::kSource + 1, 1000 * 16384);
    const uint32_t settings[4][3] = {{64, 0x1FFFF, 0}, {64, 0x20000, 0}, {65, 65536, 0xFFFB}, {0, 1, 0}};
    for (int c = 0; c < 4; ++c)
        for (int f = 0; f < 3; ++f)
            bench::write(model, reg::kScaler + 4 * uint32_t(c) + uint32_t(f), settings[c][f]);
    bench::activate(model);
    const StepResult& result = model.step(bench::quiet());
    EXPECT_EQ(result.y[0], 32767);
    EXPECT_EQ(result.y[1], -32768);
    EXPECT_EQ(result.y[2], 995);
    EXPECT_EQ(result.y[3], -1);
}

TEST(restart_samples_sources_at_first_step)
{
    // A source written between the restart command and step 0 is the restart value
    Model model;
    bench::idle_engines(model);
    bench::activate(model);
    bench::write(model, reg::kSource + 3, 12345);
    EXPECT_EQ(model.step(bench::quiet()).e[3], 12345);
    EXPECT_EQ(model.step(bench::quiet()).e[3], 12345);
    EXPECT_EQ(model.step(bench::quiet()).e[3], 12345);
}
