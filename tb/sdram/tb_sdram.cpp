// SDRAM unit testbench

#include "Vtb_sdram.h"
#include "sdram_model.hpp"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

constexpr uint64_t MEM_HALF_PS = 5000;
constexpr uint64_t SOLVE_PERIOD_PS = 11111;
constexpr uint32_t REG_BASE = 0x00040;

// Register offsets
enum : uint32_t {
    REG_MODE = 0x00, REG_CLEAR = 0x01, REG_CORRECTED = 0x02, REG_UNCORRECTABLE = 0x03,
    REG_LAST_CORRECTED = 0x04, REG_LAST_UNCORRECTABLE = 0x05, REG_OCCUPANCY = 0x06, REG_WINDOW = 0x07,
    REG_REFRESH = 0x08, REG_STATUS = 0x09, REG_HOST_ADDRESS = 0x0a, REG_HOST_DATA = 0x0b,
    REG_HOST_COMMAND = 0x0c, REG_HOST_STATUS = 0x0d, REG_HOST_READ = 0x0e
};

uint32_t pattern(uint32_t address, uint32_t seed) { return (address * 2654435761u) ^ (seed * 0x9E3779B9u) ^ 0x5bd1e995u; }

unsigned address_bank(uint32_t address) { return (address >> 10) & 3; }
unsigned address_row(uint32_t address) { return address >> 12; }
unsigned address_column(uint32_t address) { return address & 1023; }

struct Command {
    bool write;
    uint32_t address;
    unsigned words;
};

struct ReadWord {
    uint32_t address;
    int port;
};

struct Port {
    std::deque<Command> commands;
    std::deque<uint32_t> write_words;
    std::deque<uint32_t> write_addresses;
    std::deque<uint32_t> expected;
    uint64_t words_read = 0;
    uint64_t words_written = 0;
};

class Bench {
public:
    explicit Bench(const sdram::Timing &timing) : model_(timing)
    {
        top_.mem_clk = 0;
        top_.solve_clk = 0;
        top_.mem_rst = 1;
        top_.solve_rst = 1;
        next_mem_ = MEM_HALF_PS;
        next_solve_ = SOLVE_PERIOD_PS / 2;
        top_.eval();
    }

    ~Bench() { top_.final(); }

    // ------------------------------------------------------------ results

    void check(bool ok, const std::string &name)
    {
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", name.c_str());
        std::fflush(stdout);
        (ok ? passed_ : failed_)++;
    }

    int passed() const { return passed_; }
    int failed() const { return failed_; }
    uint64_t now() const { return now_; }
    uint64_t mem_cycles() const { return mem_cycles_; }
    sdram::Model &model() { return model_; }
    uint64_t data_errors() const { return data_errors_; }
    uint64_t flag_errors() const { return flag_errors_; }

    bool model_clean(const std::string &name)
    {
        bool ok = model_.error_count() == 0;
        for (size_t i = 0; i < model_.errors().size() && i < 5; ++i)
            std::printf("  model: %s\n", model_.errors()[i].c_str());
        check(ok, name + ": model reports no violation (" + std::to_string(model_.error_count()) + " found)");
        return ok;
    }

    // ------------------------------------------------------------ time

    void release_resets()
    {
        run_ps(50000);
        top_.mem_rst = 0;
        top_.solve_rst = 0;
    }

    void step()
    {
        uint64_t change = model_.next_change(now_);
        uint64_t t = std::min({next_mem_, next_solve_, change});
        now_ = t;
        bool mem_edge = t == next_mem_;
        bool solve_edge = t == next_solve_;
        bool mem_rising = mem_edge && !top_.mem_clk;
        bool solve_rising = solve_edge && !top_.solve_clk;

        if (mem_rising) before_mem_rising();

        if (mem_edge) {
            top_.mem_clk = !top_.mem_clk;
            next_mem_ += MEM_HALF_PS;
        }
        if (solve_edge) {
            top_.solve_clk = !top_.solve_clk;
            next_solve_ += top_.solve_clk ? SOLVE_PERIOD_PS - SOLVE_PERIOD_PS / 2 : SOLVE_PERIOD_PS / 2;
        }
        drive_dq();
        top_.eval();

        if (mem_rising) {
            ++mem_cycles_;
            after_mem_rising();
        }
        if (solve_rising) after_solve_rising();
        if (mem_rising || solve_rising) top_.eval();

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

    void run_ps(uint64_t duration)
    {
        uint64_t end = now_ + duration;
        while (now_ < end) step();
    }

    bool run_until(const std::function<bool()> &done, uint64_t timeout_ps)
    {
        uint64_t end = now_ + timeout_ps;
        while (!done()) {
            if (now_ >= end) return false;
            step();
        }
        return true;
    }

    // ------------------------------------------------------------ register bus

    bool reg_access(bool write, uint32_t offset, uint32_t wdata, uint32_t &rdata)
    {
        reg_request_ = true;
        reg_we_ = write;
        reg_addr_ = REG_BASE + offset;
        reg_wdata_ = wdata;
        reg_done_ = false;
        bool ok = run_until([&] { return reg_done_; }, 200000);
        rdata = reg_rdata_;
        if (!ok || reg_late_) {
            check(false, "register access to offset " + std::to_string(offset) + " acked within 4 cycles");
            reg_late_ = false;
            return false;
        }
        return true;
    }

    void reg_write(uint32_t offset, uint32_t value)
    {
        uint32_t ignored;
        reg_access(true, offset, value, ignored);
    }

    uint32_t reg_read(uint32_t offset)
    {
        uint32_t value = 0;
        reg_access(false, offset, 0, value);
        return value;
    }

    // ------------------------------------------------------------ master ports

    void queue_write(int port, uint32_t address, unsigned words, uint32_t seed)
    {
        ports_[port].commands.push_back({true, address, words});
        for (unsigned i = 0; i < words; ++i) {
            ports_[port].write_words.push_back(pattern(address + i, seed));
            ports_[port].write_addresses.push_back(address + i);
        }
    }

    void queue_read(int port, uint32_t address, unsigned words)
    {
        ports_[port].commands.push_back({false, address, words});
    }

    bool ports_idle() const
    {
        for (const auto &port : ports_)
            if (!port.commands.empty() || !port.write_words.empty() || !port.expected.empty() ||
                port_busy_[&port - ports_])
                return false;
        return true;
    }

    // Let the last commands of a burst reach the devices before the caller touches the array
    bool wait_ports(uint64_t timeout_ps)
    {
        bool done = run_until([&] { return ports_idle(); }, timeout_ps);
        run_ps(100000);
        return done;
    }

    // Expected word and flags at an address, from the writes the bench has issued
    void expect_flags(uint32_t address, int flags) { flags_[address] = flags; }
    void forget_flags() { flags_.clear(); }

    // ------------------------------------------------------------ probes

    uint64_t grants(int port) const { return grants_[port]; }
    const std::vector<int> &grant_order() const { return grant_order_; }
    void clear_grant_order() { grant_order_.clear(); }
    bool host_hold_broken() const { return host_hold_broken_; }

    uint64_t occupied_cycles() const { return occupied_cycles_; }
    void restart_occupied_count() { occupied_cycles_ = 0; occupied_window_ = 0; }
    uint64_t occupied_window() const { return occupied_window_; }

    void arm_race() { race_armed_ = true; race_hit_ = false; race_count_ = 0; race_seen_ = false; }
    bool race_hit() const { return race_hit_; }
    bool race_seen() const { return race_seen_; }
    uint64_t race_count() const { return race_count_; }
    uint64_t corrected_seen() const { return corrected_seen_; }

    // Writer and reader hooks for the full-rate run, called once per mem_clk cycle
    std::function<void()> on_cycle;

    Port &port(int index) { return ports_[index]; }

private:
    void drive_dq()
    {
        uint64_t value;
        bool driven = model_.dq_output(now_, value);
        top_.model_drives = driven;
        top_.model_dq = value;
    }

    void before_mem_rising()
    {
        // Handshakes of the cycle that ends now
        for (int p = 0; p < 2; ++p) {
            cmd_fire_[p] = ((top_.cmd_valid >> p) & 1) && ((top_.cmd_ready >> p) & 1);
            wr_fire_[p] = ((top_.wr_valid >> p) & 1) && ((top_.wr_ready >> p) & 1);
        }
        unsigned valid = top_.probe_cmd_valid;
        unsigned ready = top_.probe_cmd_ready;
        for (int p = 0; p < 3; ++p) {
            if ((valid >> p) & (ready >> p) & 1) {
                ++grants_[p];
                grant_order_.push_back(p);
                if (p == 2 && (ports_[0].commands.size() + port_busy_[0] > 0) &&
                    (ports_[1].commands.size() + port_busy_[1] > 0) && (valid & 3) == 3)
                    host_hold_broken_ = true;
            }
        }

        if (top_.probe_occupied) ++occupied_cycles_;
        ++occupied_window_;

        bool clear = top_.probe_clear_errors;
        bool corrected = top_.probe_corrected;
        if (corrected) ++corrected_seen_;
        if (race_armed_ && clear) {
            race_seen_ = true;
            race_hit_ = corrected;
            race_armed_ = false;
        }
        if (race_seen_ && corrected) ++race_count_;
    }

    void after_mem_rising()
    {
        for (int p = 0; p < 2; ++p) {
            Port &port = ports_[p];
            if (cmd_fire_[p]) {
                Command command = port.commands.front();
                port.commands.pop_front();
                if (!command.write)
                    for (unsigned i = 0; i < command.words; ++i) port.expected.push_back(command.address + i);
                port_busy_[p] = command.write;
            }
            if (wr_fire_[p]) {
                shadow_[port.write_addresses.front()] = port.write_words.front();
                port.write_words.pop_front();
                port.write_addresses.pop_front();
                ++port.words_written;
                if (port.write_words.empty()) port_busy_[p] = false;
            }

            // Read data in order, with its flags
            if ((top_.rd_valid >> p) & 1) {
                if (port.expected.empty()) {
                    ++data_errors_;
                    report("port %d: read word without a read command", p);
                } else {
                    uint32_t address = port.expected.front();
                    port.expected.pop_front();
                    ++port.words_read;
                    uint32_t data = p ? top_.rd_data_1 : top_.rd_data_0;
                    bool corrected = (top_.rd_corrected >> p) & 1;
                    bool uncorrectable = (top_.rd_uncorrectable >> p) & 1;
                    auto flag = flags_.find(address);
                    int want = flag == flags_.end() ? 0 : flag->second;
                    if (corrected != (want == 1) || uncorrectable != (want == 2)) {
                        ++flag_errors_;
                        report("port %d address 0x%07x: flags corrected %d uncorrectable %d, expected %d", p,
                               address, corrected, uncorrectable, want);
                    }
                    auto stored = shadow_.find(address);
                    if (want != 2 && stored != shadow_.end() && stored->second != data) {
                        ++data_errors_;
                        report("port %d address 0x%07x: read 0x%08x, expected 0x%08x", p, address, data,
                               stored->second);
                    }
                }
            }
        }

        if (on_cycle) on_cycle();

        // Present the next command and write word of each port
        unsigned cmd_valid = 0, cmd_write = 0, wr_valid = 0;
        for (int p = 0; p < 2; ++p) {
            Port &port = ports_[p];
            bool can_command = !port.commands.empty();
            if (can_command) {
                const Command &command = port.commands.front();
                cmd_valid |= 1u << p;
                cmd_write |= unsigned(command.write) << p;
                (p ? top_.cmd_addr_1 : top_.cmd_addr_0) = command.address;
                (p ? top_.cmd_words_1 : top_.cmd_words_0) = command.words;
            }
            if (!port.write_words.empty()) {
                wr_valid |= 1u << p;
                (p ? top_.wr_data_1 : top_.wr_data_0) = port.write_words.front();
            }
        }
        top_.cmd_valid = cmd_valid;
        top_.cmd_write = cmd_write;
        top_.wr_valid = wr_valid;
    }

    void after_solve_rising()
    {
        if (top_.reg_req) {
            top_.reg_req = 0;
            reg_wait_ = 0;
            reg_waiting_ = true;
        }
        if (reg_waiting_) {
            ++reg_wait_;
            if (top_.reg_ack) {
                reg_waiting_ = false;
                reg_done_ = true;
                reg_rdata_ = top_.reg_rdata;
                if (reg_wait_ > 4) reg_late_ = true;
            } else if (reg_wait_ > 8) {
                reg_waiting_ = false;
                reg_done_ = true;
                reg_late_ = true;
            }
            return;
        }
        if (reg_request_) {
            reg_request_ = false;
            top_.reg_req = 1;
            top_.reg_we = reg_we_;
            top_.reg_addr = reg_addr_;
            top_.reg_wdata = reg_wdata_;
        }
    }

    void report(const char *format, ...) __attribute__((format(printf, 2, 3)))
    {
        if (reports_++ >= 20) return;
        va_list arguments;
        va_start(arguments, format);
        std::printf("  ");
        std::vprintf(format, arguments);
        std::printf("\n");
        va_end(arguments);
    }

    Vtb_sdram top_;
    sdram::Model model_;
    uint64_t now_ = 0;
    uint64_t next_mem_ = 0, next_solve_ = 0;
    uint64_t mem_cycles_ = 0;

    Port ports_[2];
    bool port_busy_[2] = {false, false};
    bool cmd_fire_[2] = {false, false};
    bool wr_fire_[2] = {false, false};
    std::unordered_map<uint32_t, uint32_t> shadow_;
    std::unordered_map<uint32_t, int> flags_;
    uint64_t data_errors_ = 0;
    uint64_t flag_errors_ = 0;
    int reports_ = 0;

    bool reg_request_ = false, reg_we_ = false, reg_done_ = false, reg_waiting_ = false, reg_late_ = false;
    uint32_t reg_addr_ = 0, reg_wdata_ = 0, reg_rdata_ = 0;
    int reg_wait_ = 0;

    uint64_t grants_[3] = {0, 0, 0};
    std::vector<int> grant_order_;
    bool host_hold_broken_ = false;
    uint64_t occupied_cycles_ = 0;
    uint64_t occupied_window_ = 0;
    bool race_armed_ = false, race_hit_ = false, race_seen_ = false;
    uint64_t race_count_ = 0;
    uint64_t corrected_seen_ = 0;

    int passed_ = 0;
    int failed_ = 0;
};

// ------------------------------------------------------------ scenarios

bool initialize(Bench &bench)
{
    bench.release_resets();
    bool done = bench.run_until([&] { return bench.model().initialized(); }, 130000000);
    bench.run_ps(1000000);
    uint32_t status = bench.reg_read(REG_STATUS);
    bench.check(done && (status & 1), "init: the mode register is set and status bit 0 reads 1 within 130 us");
    return done;
}

uint32_t host_access(Bench &bench, bool write, uint32_t address, uint32_t data, uint32_t &status)
{
    bench.reg_write(REG_HOST_ADDRESS, address);
    if (write) bench.reg_write(REG_HOST_DATA, data);
    bench.reg_write(REG_HOST_COMMAND, write ? 3 : 1);
    status = 0;
    for (int poll = 0; poll < 200 && !(status & 1); ++poll) status = bench.reg_read(REG_HOST_STATUS);
    return bench.reg_read(REG_HOST_READ);
}

void scenario_rows(Bench &bench)
{
    std::printf("rows: writes and reads of whole and partial rows on both ports\n");
    for (uint32_t row = 0; row < 5; ++row) bench.queue_write(0, row * 1024, 1024, 1);
    bench.queue_write(1, 1019, 5, 2);
    bench.queue_write(1, 77777, 1, 2);
    bench.queue_write(1, 0x1ABC000 + 300, 300, 2);
    bench.check(bench.wait_ports(2000000000), "rows: writes complete");
    for (uint32_t row = 0; row < 5; ++row) bench.queue_read(1, row * 1024, 1024);
    bench.queue_read(0, 1019, 5);
    bench.queue_read(0, 77777, 1);
    bench.queue_read(0, 0x1ABC000 + 300, 300);
    bench.check(bench.wait_ports(2000000000), "rows: reads complete");

    // Both ports at once on separate rows
    for (uint32_t row = 8; row < 16; ++row) bench.queue_write(0, row * 1024, 1024, 3);
    for (uint32_t row = 0; row < 4; ++row) bench.queue_read(1, row * 1024, 1024);
    bench.check(bench.wait_ports(2000000000), "rows: concurrent capture writes and readout reads complete");
    for (uint32_t row = 8; row < 16; ++row) bench.queue_read(1, row * 1024, 1024);
    bench.check(bench.wait_ports(2000000000), "rows: read back of the concurrent writes completes");
    bench.check(bench.data_errors() == 0 && bench.flag_errors() == 0,
                "rows: every word read equals the word written, no error flag");
}

void scenario_host(Bench &bench)
{
    std::printf("host: single-word access through the registers\n");
    uint32_t status;
    host_access(bench, true, 0x0123456, 0xCAFEF00D, status);
    bench.check(status & 1, "host: write completes");
    uint32_t value = host_access(bench, false, 0x0123456, 0, status);
    bench.check((status & 7) == 1 && value == 0xCAFEF00D, "host: read returns the word written, no flag");
    value = host_access(bench, false, 2 * 1024 + 17, 0, status);
    bench.check((status & 1) && value == pattern(2 * 1024 + 17, 1), "host: read of a word written on port 0");

    // Held while capture and readout both have work, in both modes
    for (int round_robin = 0; round_robin < 2; ++round_robin) {
        const char *mode = round_robin ? "round-robin" : "fixed";
        bench.reg_write(REG_MODE, round_robin);
        for (uint32_t row = 0; row < 6; ++row) bench.queue_write(0, 0x100000 + row * 1024, 1024, 4);
        for (uint32_t row = 0; row < 6; ++row) bench.queue_read(1, row * 1024, 1024);
        bench.run_ps(2000000);
        uint64_t host_grants = bench.grants(2);
        bench.reg_write(REG_HOST_ADDRESS, 0x0123456);
        bench.reg_write(REG_HOST_COMMAND, 1);
        bench.run_ps(20000000);
        bool waited = bench.grants(2) == host_grants;
        bench.check(bench.wait_ports(2000000000), std::string("host: ") + mode + " streams complete");
        bench.run_ps(2000000);
        status = bench.reg_read(REG_HOST_STATUS);
        bench.check(waited && (status & 1) && !bench.host_hold_broken(),
                    std::string("host: ") + mode + " access waits while capture and readout both run, then completes");
    }
    bench.reg_write(REG_MODE, 0);
}

void scenario_arbiter(Bench &bench, bool round_robin)
{
    const char *mode = round_robin ? "round-robin" : "fixed";
    std::printf("arbiter: grant order in %s mode\n", mode);
    bench.reg_write(REG_MODE, round_robin);
    bench.run_ps(200000);
    bench.clear_grant_order();
    // Writes on port 0 against reads on port 1, so a write grant can follow a read grant
    for (int i = 0; i < 3; ++i) {
        bench.queue_write(0, 0x40000 + i * 1024, 1024, 10);
        bench.queue_read(1, 0x80000 + i * 1024, 1024);
    }
    bench.check(bench.wait_ports(2000000000), std::string("arbiter: ") + mode + " grants complete");
    std::string order;
    for (int port : bench.grant_order()) order += char('0' + port);
    bool ok = round_robin ? (order == "010101" || order == "101010") : order == "000111";
    bench.check(ok, std::string("arbiter: ") + mode + " grant order " + order);
}

void scenario_errors(Bench &bench, bool round_robin)
{
    const char *mode = round_robin ? "round-robin" : "fixed";
    std::printf("errors: single and double errors in %s mode\n", mode);
    bench.reg_write(REG_MODE, round_robin);
    bench.reg_write(REG_CLEAR, 1);
    uint32_t base = round_robin ? 0x0400000 : 0x0200000;
    bench.queue_write(0, base, 64, 5);
    bench.check(bench.wait_ports(100000000), std::string("errors: ") + mode + " write of 64 words");

    // Single data bit, single check bit, two data bits, a data and a check bit
    struct Upset { uint32_t offset; uint64_t mask; int flag; };
    const Upset upsets[] = {{3, 1ull << 5, 1}, {7, 1ull << 35, 1}, {11, (1ull << 2) | (1ull << 17), 2},
                            {13, (1ull << 1) | (1ull << 38), 2}};
    for (const auto &upset : upsets) {
        uint32_t address = base + upset.offset;
        bench.model().flip_bits(address_bank(address), address_row(address), address_column(address), upset.mask);
        bench.expect_flags(address, upset.flag);
    }

    // Read on both ports at once, so the errors meet the other stream
    bench.queue_read(1, base, 64);
    bench.queue_read(0, base, 32);
    bench.check(bench.wait_ports(100000000), std::string("errors: ") + mode + " reads complete");
    bench.check(bench.data_errors() == 0 && bench.flag_errors() == 0,
                std::string("errors: ") + mode + " singles corrected, doubles flagged uncorrectable, others clean");
    bench.run_ps(2000000);
    uint32_t corrected = bench.reg_read(REG_CORRECTED);
    uint32_t uncorrectable = bench.reg_read(REG_UNCORRECTABLE);
    uint32_t last_corrected = bench.reg_read(REG_LAST_CORRECTED);
    uint32_t last_uncorrectable = bench.reg_read(REG_LAST_UNCORRECTABLE);
    char text[200];
    std::snprintf(text, sizeof text,
                  "errors: %s counts %u corrected, %u uncorrectable (4, 4 expected), last 0x%08x and 0x%08x",
                  mode, corrected, uncorrectable, last_corrected, last_uncorrectable);
    // Port 1 reads every word, port 0 the first 32, which hold all four upsets
    bool ok = corrected == 4 && uncorrectable == 4;
    uint32_t last_c = 0x80000000u | (base + 7), last_u = 0x80000000u | (base + 13);
    ok = ok && last_corrected == last_c && last_uncorrectable == last_u;
    bench.check(ok, text);

    // Host read of a corrected word
    uint32_t status;
    uint32_t value = host_access(bench, false, base + 3, 0, status);
    bench.check((status & 7) == 3 && value == pattern(base + 3, 5),
                std::string("errors: ") + mode + " host read of a single error returns the corrected word and flag");
    value = host_access(bench, false, base + 11, 0, status);
    bench.check((status & 7) == 5, std::string("errors: ") + mode + " host read of a double error is flagged");
    bench.forget_flags();
}

void scenario_clear_race(Bench &bench)
{
    std::printf("clear: counter clear against an increment in the same cycle\n");
    uint32_t base = 0x0600000;
    bench.queue_write(0, base, 1024, 6);
    bench.check(bench.wait_ports(100000000), "clear: row written");
    for (uint32_t i = 0; i < 1024; ++i) {
        uint32_t address = base + i;
        bench.model().flip_bits(address_bank(address), address_row(address), address_column(address), 1ull << (i % 40));
        bench.expect_flags(address, 1);
    }
    bench.reg_write(REG_CLEAR, 1);
    bench.run_ps(2000000);

    bench.queue_read(1, base, 1024);
    uint64_t seen = bench.corrected_seen();
    bench.run_until([&] { return bench.corrected_seen() > seen + 100; }, 100000000);
    bench.arm_race();
    bench.reg_write(REG_CLEAR, 1);
    bench.check(bench.wait_ports(100000000), "clear: read of the row completes");
    bench.run_ps(2000000);
    uint32_t count = bench.reg_read(REG_CORRECTED);
    char text[160];
    std::snprintf(text, sizeof text, "clear: the clear met an increment in its cycle (%s), count %u, %llu expected",
                  bench.race_hit() ? "yes" : "no", count, (unsigned long long)bench.race_count());
    bench.check(bench.race_seen() && bench.race_hit() && count == bench.race_count(), text);
    bench.forget_flags();
}

void scenario_occupancy(Bench &bench)
{
    std::printf("occupancy: counters against the cycles the bench counts\n");
    bench.reg_write(REG_CLEAR, 2);
    bench.run_ps(3000000);
    bench.restart_occupied_count();
    bench.reg_write(REG_CLEAR, 2);
    for (uint32_t row = 0; row < 8; ++row) bench.queue_read(1, row * 1024, 1024);
    bench.check(bench.wait_ports(2000000000), "occupancy: reads complete");
    bench.run_ps(20000000);
    uint32_t occupancy = bench.reg_read(REG_OCCUPANCY);
    uint32_t window = bench.reg_read(REG_WINDOW);
    uint64_t counted = bench.occupied_cycles();
    uint64_t cycles = bench.occupied_window();
    char text[200];
    // The register copy may be up to 1 us (100 cycles) old when it is read
    std::snprintf(text, sizeof text,
                  "occupancy: register %u of %u cycles, bench %llu of %llu, the copy at most 100 cycles old",
                  occupancy, window, (unsigned long long)counted, (unsigned long long)cycles);
    int64_t age = int64_t(cycles) - int64_t(window);
    bool ok = occupancy >= 8192 && occupancy <= window && age >= 0 && age <= 100 &&
              std::llabs(int64_t(occupancy) - int64_t(counted)) <= 100;
    bench.check(ok, text);
}

void scenario_refresh(Bench &bench, uint64_t duration_ps)
{
    std::printf("refresh: %.1f ms with traffic\n", duration_ps / 1e9);
    bench.reg_write(REG_CLEAR, 2);
    uint64_t start = bench.now();
    uint32_t row = 0;
    while (bench.now() - start < duration_ps) {
        if (bench.port(0).commands.size() < 2) bench.queue_write(0, 0x0800000 + (row % 64) * 1024, 1024, 7);
        if (bench.port(1).commands.size() < 2) bench.queue_read(1, (row % 5) * 1024, 1024);
        ++row;
        bench.run_ps(100000000);
    }
    bench.wait_ports(2000000000);
    uint64_t elapsed = bench.now() - start;
    uint32_t bursts = bench.reg_read(REG_REFRESH);
    double expected = elapsed / 62500000.0;
    char text[160];
    std::snprintf(text, sizeof text, "refresh: %u bursts in %.3f ms, %.1f expected", bursts, elapsed / 1e9, expected);
    bench.check(std::abs(double(bursts) - expected) <= 1.5, text);
    const auto &counts = bench.model().counts();
    std::printf("  model: %llu refreshes, %llu activates, %llu reads, %llu writes\n",
                (unsigned long long)counts.refreshes, (unsigned long long)counts.activates,
                (unsigned long long)counts.reads, (unsigned long long)counts.writes);
    bench.check(bench.data_errors() == 0 && bench.flag_errors() == 0, "refresh: data intact across the run");
}

// Capture writer at 1.28 Gb/s and readout reader at 900 Mb/s for one arbiter mode
void scenario_fullrate(Bench &bench, bool round_robin, uint64_t duration_ps, FILE *record)
{
    const char *mode = round_robin ? "round-robin" : "fixed";
    std::printf("fullrate: %s mode, %.1f ms\n", mode, duration_ps / 1e9);
    bench.reg_write(REG_MODE, round_robin);

    const size_t buffer_words = 2048;
    uint64_t buffered = 0, peak = 0, overflow = 0;
    uint32_t write_address = 0x1000000, read_address = 0x1000000;
    uint64_t write_rows = 0, read_rows = 0;
    double credit = 0.0;
    uint64_t cycle = 0;
    double worst_credit = 0.0;
    uint64_t measured_reads = 0, measured_writes = 0;
    uint64_t reads_at_start = 0, writes_at_start = 0;
    uint64_t read_words_start = 0, write_words_start = 0;

    bench.on_cycle = [&] {
        ++cycle;
        // 16 words of one sample set every 40 cycles
        // The writer's buffer holds the words not yet granted and those of its queued row
        Port &writer = bench.port(0);
        if (cycle % 40 == 0) {
            buffered += 16;
            uint64_t held = buffered + writer.write_words.size();
            if (held > buffer_words) {
                overflow += held - buffer_words;
                buffered -= held - buffer_words;
            }
        }
        if (buffered + writer.write_words.size() > peak) peak = buffered + writer.write_words.size();

        // A whole row once it is buffered
        if (writer.commands.empty() && writer.write_words.size() == 0 && buffered >= 1024) {
            bench.queue_write(0, write_address, 1024, 8);
            buffered -= 1024;
            write_address += 1024;
            ++write_rows;
        }

        // Reader at 28.125 words per 100 cycles, one row at a time, behind the writer
        Port &reader = bench.port(1);
        credit += 0.28125;
        if (credit > worst_credit) worst_credit = credit;
        if (reader.commands.empty() && reader.expected.size() < 1024 && credit >= 1024 && read_rows + 2 < write_rows) {
            bench.queue_read(1, read_address, 1024);
            read_address += 1024;
            credit -= 1024;
            ++read_rows;
        }
    };

    // Let both streams settle, then measure
    bench.run_ps(200000000);
    bench.reg_write(REG_CLEAR, 2);
    reads_at_start = read_rows;
    writes_at_start = write_rows;
    read_words_start = bench.port(1).words_read;
    write_words_start = bench.port(0).words_written;
    uint64_t overflow_start = overflow;
    peak = 0;
    worst_credit = credit;
    uint64_t start = bench.now();
    bench.run_ps(duration_ps);
    uint32_t occupancy = bench.reg_read(REG_OCCUPANCY);
    uint32_t window = bench.reg_read(REG_WINDOW);
    uint32_t bursts = bench.reg_read(REG_REFRESH);
    double elapsed_s = (bench.now() - start) / 1e12;
    measured_reads = bench.port(1).words_read - read_words_start;
    measured_writes = bench.port(0).words_written - write_words_start;
    bench.on_cycle = nullptr;
    bench.wait_ports(2000000000);

    double share = 100.0 * occupancy / window;
    // Both streams move in rows, so allow one row in the window
    double write_rate = (measured_writes + 1024) * 32.0 / elapsed_s / 1e9;
    double read_rate = (measured_reads + 1024) * 32.0 / elapsed_s / 1e9;
    char text[240];
    std::snprintf(text, sizeof text, "fullrate: %s occupancy %.2f%% (%u of %u cycles) against 70%%", mode, share,
                  occupancy, window);
    bench.check(share < 70.0, text);
    std::snprintf(text, sizeof text, "fullrate: %s no capture overflow (%llu words lost, peak buffer %llu of %zu)",
                  mode, (unsigned long long)(overflow - overflow_start), (unsigned long long)peak, buffer_words);
    bench.check(overflow == overflow_start, text);
    std::snprintf(text, sizeof text, "fullrate: %s capture %.3f Gb/s, readout %.3f Gb/s within one row (1.28 and 0.90 wanted)", mode,
                  write_rate, read_rate);
    bench.check(write_rate >= 1.28 && read_rate >= 0.90, text);
    bench.check(bench.data_errors() == 0 && bench.flag_errors() == 0,
                std::string("fullrate: ") + mode + " every word read back intact");
    if (record)
        std::fprintf(record, "%s,%.4f,%u,%u,%u,%.4f,%.4f,%llu,%llu,%llu,%llu\n", mode, elapsed_s * 1e3, occupancy,
                     window, bursts, write_rate, read_rate, (unsigned long long)(overflow - overflow_start),
                     (unsigned long long)peak, (unsigned long long)(write_rows - writes_at_start),
                     (unsigned long long)(read_rows - reads_at_start));
}

void scenario_delay(Bench &bench, double shift_ns, bool expect_pass)
{
    std::printf("delay: read capture with the board delay %.2f ns off its assumed value\n", shift_ns);
    for (uint32_t row = 0; row < 2; ++row) bench.queue_write(0, 0x0300000 + row * 1024, 1024, 9);
    bench.wait_ports(100000000);
    for (uint32_t row = 0; row < 2; ++row) bench.queue_read(1, 0x0300000 + row * 1024, 1024);
    bool done = bench.wait_ports(100000000);
    bool clean = done && bench.data_errors() == 0 && bench.flag_errors() == 0;
    char text[160];
    std::snprintf(text, sizeof text, "delay: %+.2f ns %s (%s expected)", shift_ns,
                  clean ? "reads every word" : "misreads", expect_pass ? "read" : "misread");
    bench.check(clean == expect_pass, text);
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    std::string scenario = "unit";
    double shift_ns = 0.0;
    double duration_ms = 2.0;
    const char *record_path = nullptr;
    bool expect_pass = true;
    for (int i = 1; i < argc; ++i) {
        if (!std::strncmp(argv[i], "--scenario=", 11)) scenario = argv[i] + 11;
        else if (!std::strncmp(argv[i], "--delay-shift=", 14)) shift_ns = std::atof(argv[i] + 14);
        else if (!std::strncmp(argv[i], "--ms=", 5)) duration_ms = std::atof(argv[i] + 5);
        else if (!std::strncmp(argv[i], "--record=", 9)) record_path = argv[i] + 9;
        else if (!std::strcmp(argv[i], "--expect-misread")) expect_pass = false;
    }

    // Move the read window against the mem_clk sample by changing the assumed data delay
    sdram::Timing timing;
    timing.data_delay_ns += shift_ns;
    Bench bench(timing);
    std::printf("tb_sdram: scenario %s, board delay %+.2f ns off its assumed value\n", scenario.c_str(), shift_ns);
    uint64_t duration_ps = uint64_t(duration_ms * 1e9);

    if (initialize(bench)) {
        if (scenario == "unit") {
            scenario_rows(bench);
            scenario_host(bench);
            scenario_arbiter(bench, false);
            scenario_arbiter(bench, true);
            scenario_errors(bench, false);
            scenario_errors(bench, true);
            scenario_clear_race(bench);
            scenario_occupancy(bench);
            scenario_refresh(bench, duration_ps);
        } else if (scenario == "fullrate") {
            FILE *record = record_path ? std::fopen(record_path, "w") : nullptr;
            if (record)
                std::fprintf(record, "mode,ms,occupied,window,refresh_bursts,capture_gbps,readout_gbps,"
                                     "overflow_words,peak_buffer,capture_rows,readout_rows\n");
            scenario_fullrate(bench, false, duration_ps, record);
            scenario_fullrate(bench, true, duration_ps, record);
            if (record) std::fclose(record);
        } else if (scenario == "delay") {
            scenario_delay(bench, shift_ns, expect_pass);
        } else if (scenario == "timing") {
            scenario_rows(bench);
        } else {
            bench.check(false, "unknown scenario " + scenario);
        }
    }
    if (scenario != "delay" || expect_pass) bench.model_clean(scenario);
    std::printf("%d passed, %d failed\n", bench.passed(), bench.failed());
    return bench.failed() == 0 ? 0 : 1;
}
