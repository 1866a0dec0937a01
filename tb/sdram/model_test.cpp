// SDRAM model checks on hand-made command sequences

#include "sdram_model.hpp"

#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

namespace {

constexpr uint64_t TCK_PS = 10000;

enum Code { NOP = 7, ACTIVE = 3, READ = 5, WRITE = 4, PRECHARGE = 2, REFRESH = 1, MODE = 0 };

class Driver {
public:
    explicit Driver(sdram::Model &model) : model_(model) {}

    void command(Code code, unsigned bank = 0, unsigned address = 0, uint64_t data = 0)
    {
        sdram::Pins pins;
        pins.cke = true;
        pins.cs_n = false;
        pins.ras_n = (code >> 2) & 1;
        pins.cas_n = (code >> 1) & 1;
        pins.we_n = code & 1;
        pins.dqm = !model_.initialized() && code != READ && code != WRITE;
        pins.ba = bank;
        pins.a = address;
        pins.dq = data;
        pins.fpga_drives = code == WRITE;
        model_.clock_edge(time_, pins);
        time_ += TCK_PS;
    }

    void nop(unsigned clocks)
    {
        for (unsigned i = 0; i < clocks; ++i) command(NOP);
    }

    // Power-up wait, PRECHARGE ALL, eight refreshes and the mode register with CAS latency 2
    void initialize(unsigned mode = 0x020)
    {
        nop(10001);
        command(PRECHARGE, 0, 0x400);
        nop(1);
        for (int i = 0; i < 8; ++i) {
            command(REFRESH);
            nop(6);
        }
        command(MODE, 0, mode);
        nop(1);
    }

    uint64_t time() const { return time_; }

private:
    sdram::Model &model_;
    uint64_t time_ = 0;
};

struct Case {
    const char *name;
    const char *expected;
    std::function<void(Driver &)> run;
};

bool contains(const sdram::Model &model, const char *text)
{
    for (const auto &line : model.errors())
        if (line.find(text) != std::string::npos) return true;
    return false;
}

}  // namespace

int main()
{
    const std::vector<Case> cases = {
        {"clean sequence", nullptr, [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 1, 77);
             d.nop(1);
             d.command(WRITE, 1, 5, 0x12345678);
             d.nop(1);
             d.command(PRECHARGE, 1);
             d.nop(1);
             d.command(ACTIVE, 1, 77);
             d.nop(1);
             d.command(READ, 1, 5);
             d.nop(3);
         }},
        {"tRCD one clock short", "tRCD", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             d.command(READ, 0, 0);
         }},
        {"tRP one clock short", "tRP", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             d.nop(5);
             d.command(PRECHARGE, 0);
             d.command(ACTIVE, 0, 2);
         }},
        {"tRAS three clocks", "tRAS", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             d.nop(2);
             d.command(PRECHARGE, 0);
         }},
        // At 10 ns tRAS and tRP already add up to tRC, so this one breaks tRP as well
        {"tRC five clocks", "tRC violated", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             d.nop(3);
             d.command(PRECHARGE, 0);
             d.command(ACTIVE, 0, 2);
         }},
        {"tRRD one clock", "tRRD", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             d.command(ACTIVE, 1, 1);
         }},
        {"tWR one clock", "tWR", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             d.nop(3);
             d.command(WRITE, 0, 0, 1);
             d.command(PRECHARGE, 0);
         }},
        {"tRFC six clocks", "tRFC", [](Driver &d) {
             d.initialize();
             d.command(PRECHARGE, 0, 0x400);
             d.nop(1);
             d.command(REFRESH);
             d.nop(5);
             d.command(ACTIVE, 0, 1);
         }},
        {"tMRD one clock", "tMRD", [](Driver &d) {
             d.nop(10001);
             d.command(PRECHARGE, 0, 0x400);
             d.nop(1);
             for (int i = 0; i < 2; ++i) {
                 d.command(REFRESH);
                 d.nop(6);
             }
             d.command(MODE, 0, 0x020);
             d.command(ACTIVE, 0, 1);
         }},
        {"power-up wait 50 us", "power-up", [](Driver &d) {
             d.nop(5000);
             d.command(PRECHARGE, 0, 0x400);
         }},
        {"mode register after one refresh", "AUTO REFRESH, 2 needed", [](Driver &d) {
             d.nop(10001);
             d.command(PRECHARGE, 0, 0x400);
             d.nop(1);
             d.command(REFRESH);
             d.nop(6);
             d.command(MODE, 0, 0x020);
         }},
        {"CAS latency 1", "CAS latency 1", [](Driver &d) { d.initialize(0x010); }},
        {"refresh stopped for 300 us", "refresh interval", [](Driver &d) {
             d.initialize();
             d.nop(30000);
         }},
        {"tRAS maximum", "tRAS maximum", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             for (int burst = 0; burst < 3; ++burst) {
                 d.nop(6000);
                 for (int i = 0; i < 8; ++i) d.command(NOP);
             }
         }},
        {"write three clocks after a read", "bus contention", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 0, 1);
             d.nop(1);
             d.command(READ, 0, 0);
             d.nop(2);
             d.command(WRITE, 0, 1, 5);
         }},
        {"read of a closed bank", "READ to closed bank", [](Driver &d) {
             d.initialize();
             d.command(READ, 2, 0);
         }},
        {"refresh with a bank open", "AUTO REFRESH with bank", [](Driver &d) {
             d.initialize();
             d.command(ACTIVE, 3, 1);
             d.nop(5);
             d.command(REFRESH);
         }},
    };

    int passed = 0, failed = 0;
    for (const auto &c : cases) {
        sdram::Model model;
        Driver driver(model);
        c.run(driver);
        bool ok = c.expected ? contains(model, c.expected) : model.error_count() == 0;
        std::printf("%s model: %s (%s)\n", ok ? "PASS" : "FAIL", c.name,
                    model.errors().empty() ? "no violation" : model.errors().front().c_str());
        (ok ? passed : failed)++;
    }

    // Stored words, upsets and the read window
    {
        sdram::Model model;
        Driver d(model);
        d.initialize();
        d.command(ACTIVE, 2, 9);
        d.nop(1);
        d.command(WRITE, 2, 3, 0xAB12345678ull);
        model.flip_bits(2, 9, 3, 1ull << 39);
        uint64_t read_edge = d.time();
        d.command(READ, 2, 3);
        uint64_t value = 0;
        // Clock delay 4.5 ns, one clock, tAC 5.4 ns and data delay 1.5 ns give 21.4 ns
        bool before = model.dq_output(read_edge + 21300, value) && value == 0x2B12345678ull;
        bool inside = model.dq_output(read_edge + 25000, value) && value == 0x2B12345678ull;
        bool after = model.dq_output(read_edge + 29100, value) && value == 0x2B12345678ull;
        bool ok = !before && inside && !after && model.error_count() == 0;
        std::printf("%s model: read word with an upset valid from 21.4 to 29.0 ns after its edge\n",
                    ok ? "PASS" : "FAIL");
        (ok ? passed : failed)++;
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
