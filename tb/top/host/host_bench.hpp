// Host port on the pins of the top-level bench
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "bench.hpp"
#include "host_client.hpp"
#include "probes.hpp"
#include "rgmii_phy.hpp"

namespace hosttb {

// Scope registers in 0x00020..0x0003F
struct ScopeMap {
    uint32_t command = 0x00020;
    uint32_t status = 0x00021;
    uint32_t record = 0x00022;
    uint32_t pretrigger = 0x00023;            // sets before the trigger
    uint32_t length = 0x00024;                // sets in all, the pre-trigger sets included
    uint32_t trigger_select = 0x00025;
    uint32_t position = 0x00028;              // pre-trigger sets kept
    uint32_t start = 0x00029;                 // SDRAM word address of offset 0
    uint32_t words = 0x0002A;                 // words of the record written
    uint32_t trigger_step = 0x0002B;          // step index of the trigger set
    uint32_t sets = 0x0002D;
    uint32_t arm = 1, trigger = 2, release = 4, clear_flags = 8;
    uint32_t state_mask = 0x3, refused = 1u << 4;
    uint32_t idle = 0, armed = 1, triggered = 2, held = 3;
};

// SDRAM controller and arbiter registers in 0x00040..0x0005F
struct MemoryMap {
    uint32_t mode = 0x00040;
    uint32_t clear = 0x00041;
    uint32_t corrected = 0x00042;
    uint32_t uncorrectable = 0x00043;
    uint32_t last_corrected = 0x00044;
    uint32_t last_uncorrectable = 0x00045;
    uint32_t status = 0x00049;                // bit 0 initialization done
    uint32_t fixed = 0, round_robin = 1;
};

// MAC registers in 0x00060..0x0007F
struct MacMap {
    uint32_t clear = 0x00066;
    uint32_t good = 0x00068;
    uint32_t fcs_error = 0x00069;
    uint32_t short_frames = 0x0006A;
    uint32_t long_frames = 0x0006B;
    uint32_t rx_error = 0x0006C;
    uint32_t dropped = 0x0006D;
};

// Bank, row and column of a 25-bit SDRAM word address: column 9..0, bank 11..10, row 24..12
struct SdramLocation {
    unsigned bank, row, column;
};
SdramLocation sdram_location(uint32_t word_address);

class HostBench : public tb::RegisterPort {
public:
    explicit HostBench(tb::Bench& bench, double phy_ppm = 100.0, int64_t phy_phase_fs = 1300000);

    // Called by the bench: the PHY's next pin change, the pins before eval, the transmit pins after it,
    // and every model step
    int64_t next_event_fs() const { return phy.next_event_fs(); }
    void before_eval(int64_t now_fs) { phy.advance(now_fs); }
    void after_eval(int64_t now_fs, bool txc, uint8_t txd, bool tx_ctl, bool phy_reset_n = true) {
        phy.set_reset(!phy_reset_n);
        phy.sample(now_fs, txc, txd, tx_ctl);
    }
    void on_step(uint64_t sequence, const dovetail::StepResult& result);

    // Set by the bench: a bit flip in the SDRAM model (bank, row, column, 40-bit mask); the SDRAM word
    // address of a record offset, -1 if unknown; the solve_clk reset probe; the design's step index in
    // a cycle with a tick and a step, else -1; the trip outputs
    std::function<void(unsigned, unsigned, unsigned, uint64_t)> flip_sdram_bits;
    std::function<int64_t(uint32_t)> record_address;          // optional, the scope's record start otherwise
    std::function<bool()> solve_reset;
    std::function<int64_t()> tick_step;
    std::function<bool()> tripped;
    std::function<bool()> alive;              // host_alive in this solve_clk cycle
    std::function<bool()> timed_out;          // host_timeout

    // Host operations through the pins. A write reaches the model when the register bus acks it.
    bool connect(bool echo = true);
    bool write(uint32_t address, const std::vector<uint32_t>& words, tb::Apply apply = tb::Apply::kNextStep) override;
    bool write_block(const std::vector<std::pair<uint32_t, uint32_t>>& writes,
                     tb::Apply apply = tb::Apply::kNextStep) override;
    uint32_t read(uint32_t address, bool* ok = nullptr) override;
    std::shared_ptr<tb::Access> post(bool write, uint32_t address, uint32_t data, tb::Apply apply, int64_t ack_fs) override;
    std::vector<std::shared_ptr<tb::Access>> post_words(uint32_t address, const std::vector<uint32_t>& words, tb::Apply apply,
                                                        int64_t ack_fs) override;
    int64_t latency(bool write) const override { return latency_fs[write] > 0 ? latency_fs[write] : 1000 * tb::kNs; }
    int64_t latency_words(size_t words) const;
    void settle() override;
    bool reopen();
    // Time from handing a one-word request to the PHY to its ack on the register bus, read and write
    int64_t latency_fs[2] = {0, 0};
    bool load_image(const std::vector<dovetail::RegisterWrite>& image);
    bool start_plant(const std::vector<dovetail::RegisterWrite>& image);
    bool configure_outputs(const std::vector<std::pair<int, int>>& sources, int gain);
    bool configure_probes(const ProbeSetup& setup);

    // Flip one or two data bits of the stored word of a record offset; its SDRAM address, or -1
    int64_t flip_record_bits(uint32_t offset, int bits);

    // Capture
    bool scope_command(uint32_t bits) { return write(scope.command, {bits}, tb::Apply::kNever); }
    bool capture(uint32_t pretrigger_sets, uint32_t length_sets, uint32_t* record, int64_t limit_fs);
    // Model step of record offset 0, from the trigger step and position registers, -1 if not found
    int64_t record_start_sequence();
    uint32_t scope_state();
    bool wait_scope(uint32_t state, int64_t limit_fs);

    // Runs the bench without its time-out error, false when limit_fs passed
    bool run_until(const std::function<bool()>& done, int64_t limit_fs);
    // Runs to just after a rise of rgmii_rxc, so that a frame queued on an idle PHY starts 6 ns later
    bool after_rxc_rise();

    tb::Bench& bench;
    RgmiiPhy phy;
    HostStack stack;
    HostClient client;
    ProbeExpect probes;
    ScopeMap scope;
    MemoryMap memory;
    MacMap mac;
    uint64_t model_sequence = 0;              // last model step seen
    uint32_t memory_words = 1u << 25;         // scope ring, smaller in a build with fewer address bits

private:
    struct Posted {
        uint16_t sequence = 0;
        uint8_t opcode = 0;
        size_t from = 0;
        int64_t sent_fs = 0;
        Bytes request;
        std::vector<std::shared_ptr<tb::Access>> accesses;
    };
    std::map<size_t, int64_t> write_latency_;
    void finish(std::vector<std::shared_ptr<tb::Access>>& accesses, bool answered_ok, const std::string& what);
    void learn(const Posted& item);
    std::vector<Posted> posted_;
};

struct HostScenario {
    std::string name;
    std::function<void(tb::Bench&, HostBench&)> body;
    bool full_only = false;
};

struct HostOptions {
    std::string plants = "build/plants";
    std::string cases = "tests/cases/protocol";
    bool full = false;
};

std::vector<HostScenario> host_scenarios(const HostOptions& options);

}  // namespace hosttb
