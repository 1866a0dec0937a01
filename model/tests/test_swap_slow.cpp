// Plant swap and slow network tests
#include "check.hpp"

using namespace dovetail;

namespace {

constexpr uint32_t kGround = 64;

uint32_t branch_word(int type, uint32_t a, uint32_t b, int voltage_shift, int shift)
{
    return uint32_t(type) | a << 4 | b << 12 | uint32_t(voltage_shift) << 20 | uint32_t(shift) << 24;
}

void slow(Model& model, uint32_t offset, uint32_t data) { bench::write(model, reg::kSlowBank + offset, data); }

// Engine 0 state 0 grows by `rate` per step from E0 = 2^14
void counter_plant(Model& model, int32_t rate)
{
    bench::idle_engines(model);
    bench::coefficient(model, 0, 0, 0, 24, rate);
}

// Node 0 fed by a DC source of 2^20, V = rnd_sh(gain * 64, 0)
void source_network(Model& model, int32_t gain)
{
    bench::idle_engines(model);
    slow(model, 0x0000, uint32_t(gain));
    slow(model, 0x1100, branch_word(3, 0, kGround, 0, 0));
    slow(model, 0x1102, 1 << 20);
}

void run_to(Model& model, uint64_t n)
{
    while (model.substep() < n)
        model.step(bench::quiet());
}

}  // namespace

TEST(swap_at_step_index)
{
    Model model;
    bench::write(model, reg::kSource, 1 << 14);
    counter_plant(model, 1);
    bench::activate(model);
    counter_plant(model, 2);

    // Request at offset 19 commits at 50
    run_to(model, 19);
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    EXPECT_EQ(model.swap_index(), 50);
    EXPECT_EQ((model.read(reg::kStatus) >> 1) & 1, 1);

    // A shadow write is refused and flagged, other writes go through
    EXPECT_EQ(model.write(bench::engine_base(0) + (24 >> 1), 3), false);
    EXPECT_EQ((model.read(reg::kStatus) >> 6) & 1, 1);
    EXPECT_EQ(model.write(reg::kSource + 5, 77), true);
    EXPECT_EQ(model.read(reg::kSource + 5), 77);

    run_to(model, 50);
    EXPECT_EQ(model.last().engine[0].x[0], 50);
    const StepResult& swap = model.step(bench::quiet());
    EXPECT_EQ(swap.swap_committed, true);
    EXPECT_EQ(swap.engine[0].x[0], 52);
    EXPECT_EQ(model.read(reg::kLastSwap), 50);
    EXPECT_EQ(model.active_bank(), 0);

    // The flag stays until command bit 3 clears it
    EXPECT_EQ((model.read(reg::kStatus) >> 6) & 1, 1);
    bench::write(model, reg::kCommand, reg::kCommandRefusedClear);
    EXPECT_EQ((model.read(reg::kStatus) >> 6) & 1, 0);

    // Written again after the commit, the write goes to the new shadow bank
    bench::write(model, bench::engine_base(0) + (24 >> 1), 3);
    run_to(model, 60);
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    run_to(model, 100);
    const int32_t before = model.last().engine[0].x[0];
    EXPECT_EQ(model.step(bench::quiet()).engine[0].x[0] - before, 3);
}

TEST(refused_shadow_write_is_dropped)
{
    Model model;
    bench::write(model, reg::kSource, 1 << 14);
    counter_plant(model, 1);
    bench::activate(model);
    counter_plant(model, 2);
    run_to(model, 10);
    bench::write(model, reg::kCommand, reg::kCommandSwap);

    // Refused in the last sub-step before the commit and in both bank windows
    run_to(model, 50);
    EXPECT_EQ(model.write(bench::engine_base(0) + (24 >> 1), 3), false);
    EXPECT_EQ(model.write(reg::kSlowBank + 0x1400, 5), false);
    EXPECT_EQ(model.step(bench::quiet()).swap_committed, true);

    // The old bank comes back with its own rate of 1
    run_to(model, 60);
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    run_to(model, 100);
    const int32_t before = model.last().engine[0].x[0];
    EXPECT_EQ(model.step(bench::quiet()).engine[0].x[0] - before, 1);
    EXPECT_EQ((model.read(reg::kStatus) >> 6) & 1, 1);
}

TEST(refused_write_on_stopped_plant)
{
    // With run 0 the swap waits for the restart, and the restart is still taken
    Model model;
    bench::write(model, reg::kSource, 1 << 14);
    counter_plant(model, 1);
    bench::activate(model);
    counter_plant(model, 2);
    run_to(model, 30);
    bench::write(model, reg::kControl, 0);
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    for (int i = 0; i < 200; ++i)
        model.step(bench::quiet());
    EXPECT_EQ(model.swap_pending(), true);
    EXPECT_EQ(model.write(bench::engine_base(0) + (24 >> 1), 3), false);
    bench::write(model, reg::kControl, 1);
    bench::write(model, reg::kCommand, reg::kCommandRestart | reg::kCommandRefusedClear);
    EXPECT_EQ(model.swap_pending(), false);
    EXPECT_EQ(model.read(reg::kStatus) & (reg::kStatusRefused | reg::kStatusSwapPending), 0);
    bench::write(model, bench::engine_base(0) + (24 >> 1), 3);
    EXPECT_EQ(model.step(bench::quiet()).engine[0].x[0], 2);
}

TEST(swap_cutoff_deferral)
{
    for (uint64_t request : {20u, 49u, 69u, 70u}) {
        Model model;
        bench::write(model, reg::kSource, 1 << 14);
        counter_plant(model, 1);
        bench::activate(model);
        counter_plant(model, 2);
        run_to(model, request);
        bench::write(model, reg::kCommand, reg::kCommandSwap);
        const uint64_t expected = request == 69 ? 100 : (request == 70 ? 150 : 100);
        EXPECT_EQ(model.swap_index(), expected);
        uint64_t committed = 0;
        while (model.substep() < 200) {
            const StepResult& result = model.step(bench::quiet());
            if (result.swap_committed)
                committed = result.n;
        }
        EXPECT_EQ(committed, expected);
    }
}

TEST(slow_swap_uses_new_bank_from_cutoff)
{
    // Bank A solves V = 64, bank B V = 128
    for (uint64_t request : {19u, 20u}) {
        Model model;
        source_network(model, 1);
        bench::activate(model);
        source_network(model, 2);
        run_to(model, request);
        bench::write(model, reg::kCommand, reg::kCommandSwap);
        run_to(model, 51);
        EXPECT_EQ(model.slow_voltages()[0], request < 20 ? 128 : 64);
        run_to(model, 101);
        EXPECT_EQ(model.slow_voltages()[0], 128);
    }
}

TEST(restart_commits_pending_swap)
{
    Model model;
    bench::write(model, reg::kSource, 1 << 14);
    counter_plant(model, 1);
    bench::activate(model);
    counter_plant(model, 2);
    run_to(model, 30);
    bench::write(model, reg::kCommand, reg::kCommandSwap | reg::kCommandRestart);
    EXPECT_EQ(model.swap_pending(), false);
    EXPECT_EQ(model.substep(), 0);
    EXPECT_EQ(model.read(reg::kLastSwap), 0);
    EXPECT_EQ(model.step(bench::quiet()).engine[0].x[0], 2);
}

TEST(slow_inductor_and_capacitor_update)
{
    // v = 2^20, ov = 65536, g ov >>> 2 = -1638400, J rounds to -100 in both
    for (int type : {1, 2}) {
        Model model;
        bench::idle_engines(model);
        slow(model, 0x0000, 3);
        slow(model, 0x1000, 1);
        slow(model, 0x1100, branch_word(type, 0, kGround, 4, 2));
        slow(model, 0x1101, uint32_t(-100) & 0x3FFFF);
        slow(model, 0x1400, 1 << 20);
        slow(model, 0x1500, 1000);
        bench::activate(model);
        run_to(model, 51);
        EXPECT_EQ(model.slow_voltages()[0], -150);
    }
}

TEST(slow_port_injection_and_hand_over)
{
    Model model;
    bench::idle_engines(model);
    bench::descriptor(model, 0, 16, 1 << 20);
    slow(model, 0x0000, 3);
    slow(model, 0x1000, 1);
    slow(model, 0x1300, 1);
    slow(model, 0x1301, 16384);
    slow(model, 0x1302, uint32_t(-4096) & 0x3FFFF);
    slow(model, 0x1400, 1 << 21);
    bench::activate(model);

    // Q = 16384 * 50 - 4096 * 100, V(1) = rnd_sh(3 * 25, 1)
    std::vector<int32_t> e;
    while (model.substep() < 53)
        e.push_back(model.step(bench::quiet()).e[0]);
    EXPECT_EQ(e[0], 1 << 21);
    EXPECT_EQ(e[51], 1 << 21);
    EXPECT_EQ(model.slow_voltages()[0], 38);
    EXPECT_EQ(e[52], -83866);
}

TEST(slow_sine_table)
{
    int64_t sum = 0;
    for (uint32_t j = 0; j < 1024; ++j)
        sum += slow_sine(j);
    EXPECT_EQ(sum, 85445004);
    EXPECT_EQ(slow_sine(0), 101);
    EXPECT_EQ(slow_sine(511), 92610);
    EXPECT_EQ(slow_sine(1024), 131071);
    EXPECT_EQ(slow_sine(2048), -101);
    EXPECT_EQ(slow_sine(4095), -101);
}

TEST(slow_source_phase)
{
    // Quarter-turn steps: phase 2^30 per slow step reads sin_tab(1024 k)
    Model model;
    bench::idle_engines(model);
    slow(model, 0x0000, 1);
    slow(model, 0x1100, branch_word(3, 0, kGround, 0, 0));
    slow(model, 0x1101, 16384);
    slow(model, 0x1103, 1u << 30);
    bench::activate(model);
    run_to(model, 51);
    EXPECT_EQ(model.slow_voltages()[0], 131071);
    run_to(model, 101);
    EXPECT_EQ(model.slow_voltages()[0], -101);
}

TEST(swap_before_first_step_joins_restart)
{
    Model model;
    bench::write(model, reg::kSource, 1 << 14);
    counter_plant(model, 1);
    bench::activate(model);
    counter_plant(model, 2);
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    EXPECT_EQ(model.swap_pending(), false);
    EXPECT_EQ(model.read(reg::kLastSwap), 0);
    EXPECT_EQ(model.step(bench::quiet()).engine[0].x[0], 2);

    // After the first step a request waits for its boundary again
    bench::write(model, reg::kCommand, reg::kCommandSwap);
    EXPECT_EQ(model.swap_index(), 50);
}

TEST(source_select_node_view_and_gate_level)
{
    Model model;
    source_network(model, 5);
    bench::activate(model);

    // V(1) reaches the readers at offset 24 of slow step 1, not at the boundary
    run_to(model, 50 + kNodeViewOffset);
    EXPECT_EQ(model.slow_voltages()[0], 5 * 64);
    EXPECT_EQ(model.source_value(128), 0);
    model.step(bench::quiet());
    EXPECT_EQ(model.source_value(128), 5 * 64);
    EXPECT_EQ(model.source_value(127), 0);

    // A gate level reads as bit 16, a leg duty of an idle engine as 0
    GateRecord record = bench::quiet();
    record.pin[3].level = 1;
    model.step(record);
    EXPECT_EQ(model.source_value(192 + 3), 0x10000);
    EXPECT_EQ(model.source_value(192 + 4), 0);
    EXPECT_EQ(model.source_value(80), 0);
}
