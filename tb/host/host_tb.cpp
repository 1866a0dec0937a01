// Host port unit testbench

#include "Vhost_port.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr uint64_t SOLVE_PERIOD = 11111;  // ps, 90 MHz
constexpr uint64_t MEM_PERIOD = 10000;    // ps, 100 MHz, changed by up to 0.3% with the seed
constexpr uint64_t BYTE_TIME = 8000;      // ps per byte at 1 Gb/s
constexpr int CYCLES_PER_US = 90;
constexpr int FRAME_WORDS = 364;

struct Failure {
    std::string text;
};

[[noreturn]] void fail(const std::string& text) { throw Failure{text}; }

std::string hex(uint64_t value) {
    char buffer[32];
    std::snprintf(buffer, sizeof buffer, "0x%llx", static_cast<unsigned long long>(value));
    return buffer;
}

// SDRAM contents are a function of the address
uint32_t sdram_word(uint32_t address) { return (address * 2654435761u) ^ 0x5A5A0000u ^ address; }

struct Frame {
    std::vector<uint32_t> words;
    uint64_t mac = 0;
    uint32_t ip = 0;
    uint16_t port = 0;
    uint64_t done_ps = 0;
    uint64_t wire_start = 0, wire_end = 0;

    uint8_t opcode() const { return (words[0] >> 8) & 0xFF; }
    uint8_t status() const { return words[0] & 0xFF; }
    uint16_t session() const { return words[1] >> 16; }
    uint16_t sequence() const { return words[1] & 0xFFFF; }
    uint32_t argument() const { return words[2]; }
    uint16_t count() const { return words[3] >> 16; }
};

// Register block and plant, as the host sees them
struct Plant {
    bool run = false, running = false, pending = false, bank = false, refused = false;
    uint32_t step = 0, last_swap = 0, commit_at = 0, timeout = 0, faults = 0;
    int phase = 0;
    uint32_t swap_step_m = 0;
    std::map<uint32_t, uint32_t> words;
    uint64_t transactions = 0, jtag_transactions = 0, shadow_writes = 0, shadow_refused = 0;

    void reset() {
        run = running = pending = bank = refused = false;
        step = last_swap = commit_at = timeout = faults = 0;
        phase = 0;
        words.clear();
    }

    uint32_t offset() const { return step % 50; }

    uint32_t status() const {
        return (running ? 1u : 0u) | (pending ? 2u : 0u) | (bank ? 4u : 0u) | (running ? 0u : 8u) | 0x30u |
               (refused ? 0x40u : 0u);
    }

    void tick(bool host_timeout) {
        if (host_timeout) {
            faults |= 0x20;
            running = false;
        }
        if (!running) return;
        if (++phase < 18) return;
        phase = 0;
        ++step;
        if (pending && step == commit_at) {
            pending = false;
            bank = !bank;
            last_swap = step;
        }
    }

    uint32_t access(bool write, uint32_t address, uint32_t data, bool host_timeout) {
        ++transactions;
        // The JTAG stand-in alone uses 0x0001F
        if (address == 0x1F) ++jtag_transactions;
        if (address >= 0x10000 && address <= 0x3FFFF) {
            if (!write) return 0;
            if (pending) {
                refused = true;
                ++shadow_refused;
            } else {
                ++shadow_writes;
                words[address] = data;
            }
            return 0;
        }
        if (!write) {
            switch (address) {
            case 0: return 0x44564831;
            case 1: return run ? 1 : 0;
            case 3: return status();
            case 4: return faults;
            case 6: return step;
            case 7: return last_swap;
            case 8: return timeout;
            default: return words.count(address) ? words[address] : 0;
            }
        }
        switch (address) {
        case 1: run = data & 1; break;
        case 2:
            if (data & 8) refused = false;
            if (data & 4) faults = host_timeout ? 0x20 : 0;
            if ((data & 2) && !pending) {
                pending = true;
                swap_step_m = step / 50;
                commit_at = running ? (offset() < 20 ? 50 * (step / 50 + 1) : 50 * (step / 50 + 2)) : 0;
            }
            if ((data & 1) && run && faults == 0) {
                running = true;
                step = 0;
                phase = 0;
                if (pending) {
                    pending = false;
                    bank = !bank;
                    last_swap = 0;
                }
            }
            break;
        case 8: timeout = data; break;
        default: words[address] = data; break;
        }
        return 0;
    }
};

// Record manager of the scope
struct Record {
    uint32_t number = 1;
    bool readable_state = true;
    uint32_t base = 0x1F0000;  // wraps the top of the SDRAM for long ranges
    uint32_t low = 0, high = 1u << 24;
    double advance = 0, low_exact = 0;
    std::set<uint32_t> uncorrectable;
    std::map<uint32_t, bool> readable_at_read;

    // The ring overwrites the oldest words at the capture rate
    void tick() {
        if (advance == 0) return;
        low_exact += advance;
        low = static_cast<uint32_t>(low_exact);
    }

    bool ok(uint32_t record, uint32_t offset, uint32_t words) const {
        return record == number && readable_state && offset >= low && offset + words <= high;
    }
};

struct Request {
    std::vector<uint32_t> words;
    uint16_t length = 0;  // rx_length to claim, 0 for the true length
    uint16_t session = 0, sequence = 0;
    uint8_t opcode = 0;
    uint32_t argument = 0;
};

class Bench {
public:
    // Seeds 2 and 3 run mem_clk 0.3% slow and fast, so the crossings see every phase
    explicit Bench(uint32_t seed) : random_(seed), mem_period_(MEM_PERIOD + (seed % 3 == 2 ? 30 : 0) - (seed % 3 == 0 ? 30 : 0)) {
        dut_.solve_clk = 0;
        dut_.mem_clk = 0;
        dut_.solve_rst = 1;
        dut_.mem_rst = 1;
        dut_.rx_valid = 0;
        dut_.tx_ready = 0;
        dut_.jtag_req = 0;
        dut_.bus_ack = 0;
        dut_.check_done = 0;
        dut_.cmd_ready = 0;
        dut_.rd_valid = 0;
        dut_.wr_ready = 0;
        dut_.swap_pending = 0;
        dut_.watchdog_timeout = 0;
        dut_.eval();
        reset_left_ = 20;
        run_cycles(20);
        dut_.mem_rst = 0;
        run_cycles(4);
    }

    ~Bench() { dut_.final(); }

    Plant plant;
    Record record;
    std::deque<Frame> frames;
    bool line_rate = false;
    int stall_percent = 20;
    int lose_data_frame = -1;
    int data_frames_seen = 0;
    bool capture_load = false;
    uint64_t solve_cycle = 0, mem_cycle = 0;
    uint64_t last_alive = 0, last_disarmed = 0, timeout_rise = 0;
    uint64_t rx_last_taken = 0, alive_after_last = 0;
    bool jtag_enabled = false;

    // Register transfers made for the host port alone
    uint64_t host_transactions() const { return plant.transactions - plant.jtag_transactions; }

    uint64_t now() const { return time_; }
    bool in_reset() const { return dut_.solve_rst; }
    bool timeout_level() const { return dut_.host_timeout; }

    // Stand in for the screen at the receive FIFO, which pulses request_arrived a few cycles
    // after a datagram with a good header and the open session arrives
    void send(const Request& request) {
        pending_rx_.push_back(request);
        if (dut_.solve_rst || request.words.size() < 2) return;
        uint32_t head = request.words[0];
        uint32_t code = (head >> 8) & 0xFF;
        bool header = (head >> 16) == 0x4448 && code >= 1 && code <= 4;
        bool session = code == 1 || (dut_.session_open && (request.words[1] >> 16) == dut_.session_number);
        if (header && session) arrivals_.push_back(solve_cycle + 3);
    }
    bool rx_idle() const { return pending_rx_.empty() && rx_words_.empty(); }

    void solve_reset(int cycles) { reset_left_ = cycles; }
    void mem_reset(int cycles) { mem_reset_left_ = cycles; }
    bool mem_in_reset() const { return dut_.mem_rst; }

    // Present the next datagram in the first cycle after the reset ends
    void send_at_release(const Request& request) { release_rx_ = request; }

    void run_until(uint64_t ps) {
        while (time_ < ps) step();
    }
    void run_cycles(uint64_t cycles) { run_until(time_ + cycles * SOLVE_PERIOD); }

    template <typename Condition>
    bool run_while_not(Condition condition, uint64_t limit_ps) {
        uint64_t end = time_ + limit_ps;
        while (time_ < end) {
            if (condition()) return true;
            step();
        }
        return condition();
    }

private:
    Vhost_port dut_;
    std::mt19937 random_;
    uint64_t mem_period_;
    uint64_t time_ = 0, next_solve_ = 0, next_mem_ = 0;

    // Receive driver
    std::deque<Request> pending_rx_;
    std::deque<uint64_t> arrivals_;
    std::deque<uint32_t> rx_words_;
    Request release_rx_;
    size_t rx_sent_ = 0;
    int reset_left_ = 0, mem_reset_left_ = 0;

    // Register slave
    int bus_countdown_ = 0;
    bool bus_we_ = false;
    uint32_t bus_addr_ = 0, bus_wdata_ = 0;

    // Record manager
    int check_countdown_ = 0;
    bool check_answer_ = false;
    uint32_t check_base_ = 0;

    // SDRAM arbiter stub
    uint64_t bus_free_at_ = 0, next_refresh_ = 6250;
    double capture_words_ = 0;
    bool last_was_capture_ = false;
    uint32_t open_row_ = 0xFFFFFFFF;
    std::deque<std::pair<uint64_t, uint32_t>> read_data_;

    // Transmit sink
    Frame current_;
    bool in_frame_ = false;
    uint16_t current_length_ = 0;
    std::deque<std::pair<uint32_t, Frame*>> fifo_frames_;
    uint32_t fifo_bytes_ = 0;
    uint64_t wire_free_at_ = 0;

    void step() {
        uint64_t next = std::min(next_solve_, next_mem_);
        time_ = next;
        if (next_solve_ == next) {
            solve_edge();
            next_solve_ += SOLVE_PERIOD;
        }
        if (next_mem_ == next) {
            mem_edge();
            next_mem_ += mem_period_;
        }
        wire();
    }

    void solve_edge() {
        dut_.solve_clk = 0;
        dut_.eval();

        // Sample before the edge
        bool rx_taken = dut_.rx_valid && dut_.rx_ready;
        bool req = dut_.bus_req, we = dut_.bus_we;
        uint32_t addr = dut_.bus_addr, wdata = dut_.bus_wdata;
        bool alive = dut_.host_alive;
        bool disarmed = dut_.watchdog_timeout == 0;
        bool timeout = dut_.host_timeout;
        bool jtag_ack = dut_.jtag_ack;
        uint32_t jtag_rdata = dut_.jtag_rdata;
        if (rx_taken && dut_.rx_last) rx_last_taken = solve_cycle + 1;

        dut_.solve_clk = 1;
        dut_.eval();
        ++solve_cycle;

        if (alive) {
            last_alive = solve_cycle;
            alive_after_last = solve_cycle - rx_last_taken;
        }
        if (disarmed) last_disarmed = solve_cycle;
        if (!timeout && dut_.host_timeout) timeout_rise = solve_cycle;

        // Domain reset
        bool was_reset = dut_.solve_rst;
        if (reset_left_ > 0) {
            dut_.solve_rst = 1;
            --reset_left_;
            plant.reset();
            bus_countdown_ = 0;
        } else {
            dut_.solve_rst = 0;
        }

        // Register slave with the register block's ack time
        dut_.bus_ack = 0;
        if (bus_countdown_ > 0 && --bus_countdown_ == 0) {
            dut_.bus_ack = 1;
            dut_.bus_rdata = plant.access(bus_we_, bus_addr_, bus_wdata_, timeout);
        }
        if (req && !was_reset) {
            if (bus_countdown_ != 0) fail("register request before the ack of the previous one");
            bus_we_ = we;
            bus_addr_ = addr;
            bus_wdata_ = wdata;
            // Most registers ack in 2 cycles, a scaler read waits up to 21
            bus_countdown_ = (random_() % 8 == 0) ? 2 + random_() % 4 : (random_() % 32 == 0) ? 21 : 2;
        }
        jtag(jtag_ack, jtag_rdata, was_reset);
        dut_.request_arrived = !arrivals_.empty() && arrivals_.front() <= solve_cycle;
        if (dut_.request_arrived) arrivals_.pop_front();
        if (dut_.solve_rst) arrivals_.clear();
        plant.tick(timeout);
        dut_.swap_pending = plant.pending;
        dut_.watchdog_timeout = plant.timeout;

        // Receive driver, which drops datagrams while the domain is in reset as the MAC/IP unit does
        if (rx_taken) {
            rx_words_.pop_front();
            ++rx_sent_;
        }
        if (dut_.solve_rst) {
            rx_words_.clear();
            pending_rx_.clear();
        } else if (was_reset && !release_rx_.words.empty()) {
            start_datagram(release_rx_);
            release_rx_ = Request{};
        } else if (rx_words_.empty() && !pending_rx_.empty() && release_rx_.words.empty()) {
            start_datagram(pending_rx_.front());
            pending_rx_.pop_front();
        }
        drive_rx();
        dut_.eval();
    }

    // JTAG bridge stand-in, reading the identity and writing a source register
    bool jtag_waiting_ = false, jtag_read_ = false;
    uint32_t jtag_count_ = 0;

    void jtag(bool ack, uint32_t rdata, bool was_reset) {
        dut_.jtag_req = 0;
        if (dut_.solve_rst || was_reset) {
            jtag_waiting_ = false;
            return;
        }
        if (ack) {
            if (!jtag_waiting_) fail("JTAG ack without a request");
            if (jtag_read_ && rdata != jtag_count_) fail("JTAG read returned " + hex(rdata));
            jtag_waiting_ = false;
        }
        if (jtag_enabled && !jtag_waiting_ && random_() % 6 == 0) {
            jtag_read_ = jtag_count_ != 0 && random_() % 2;
            dut_.jtag_req = 1;
            dut_.jtag_we = !jtag_read_;
            dut_.jtag_addr = 0x1F;
            if (!jtag_read_) ++jtag_count_;
            dut_.jtag_wdata = jtag_count_;
            jtag_waiting_ = true;
        }
    }

    void start_datagram(const Request& request) {
        rx_words_.assign(request.words.begin(), request.words.end());
        rx_sent_ = 0;
        dut_.rx_length = request.length ? request.length : static_cast<uint16_t>(request.words.size() * 4);
        dut_.rx_src_mac = 0x020000C0FFEEULL;
        dut_.rx_src_ip = 0xC0A80A02;
        dut_.rx_src_port = 40000;
    }

    void drive_rx() {
        if (rx_words_.empty()) {
            dut_.rx_valid = 0;
            return;
        }
        dut_.rx_valid = 1;
        dut_.rx_data = rx_words_.front();
        dut_.rx_first = rx_sent_ == 0;
        dut_.rx_last = rx_words_.size() == 1;
        dut_.rx_bytes = 0;
    }

    void mem_edge() {
        dut_.mem_clk = 0;
        dut_.eval();

        bool check = dut_.check_valid;
        uint32_t check_record = dut_.check_record, check_offset = dut_.check_offset,
                 check_words = dut_.check_words;
        bool cmd = dut_.cmd_valid && dut_.cmd_ready;
        uint32_t cmd_addr = dut_.cmd_addr, cmd_words = dut_.cmd_words;
        bool tx = dut_.tx_valid && dut_.tx_ready;
        uint32_t tx_data = dut_.tx_data;
        bool tx_first = dut_.tx_first, tx_last = dut_.tx_last;
        uint64_t tx_mac = dut_.tx_dst_mac;
        uint32_t tx_ip = dut_.tx_dst_ip;
        uint16_t tx_port = dut_.tx_dst_port, tx_length = dut_.tx_length;

        dut_.mem_clk = 1;
        dut_.eval();
        ++mem_cycle;

        // Domain reset, which also ends a frame that the MAC/IP unit was taking
        if (mem_reset_left_ > 0) {
            --mem_reset_left_;
            dut_.mem_rst = 1;
            in_frame_ = false;
            read_data_.clear();
            check_countdown_ = 0;
            tx = false;
            cmd = false;
            check = false;
        } else {
            dut_.mem_rst = 0;
        }

        // Record manager, answering 2 to 4 cycles after the check
        dut_.check_done = 0;
        if (check_countdown_ > 0 && --check_countdown_ == 0) {
            dut_.check_done = 1;
            dut_.check_ok = check_answer_;
            dut_.check_base = check_base_;
        }
        if (check) {
            if (check_countdown_ != 0) fail("record check before the answer of the previous one");
            check_answer_ = record.ok(check_record, check_offset, check_words);
            check_base_ = record.base;
            check_countdown_ = 2 + random_() % 3;
        }

        record.tick();

        // SDRAM arbiter: refresh first, then capture rows, then readout commands
        arbiter(cmd, cmd_addr, cmd_words);

        // Transmit sink
        if (tx) take_word(tx_data, tx_first, tx_last, tx_mac, tx_ip, tx_port, tx_length);
        // The MAC/IP unit's FIFO holds two whole 1,514-byte frames, Ethernet, IPv4 and UDP headers included
        if (line_rate)
            dut_.tx_ready = fifo_bytes_ + 4 + (dut_.tx_valid && dut_.tx_first ? 42 : 0) <= 2 * 1514;
        else
            dut_.tx_ready = static_cast<int>(random_() % 100) >= stall_percent;
        dut_.eval();
    }

    void arbiter(bool cmd, uint32_t cmd_addr, uint32_t cmd_words) {
        if (capture_load) capture_words_ += 0.4;
        if (cmd) {
            if (cmd_words == 0 || cmd_words > 1024 || (cmd_addr & 1023) + cmd_words > 1024)
                fail("read command crosses a row or has a bad length: " + hex(cmd_addr) + " " +
                     std::to_string(cmd_words));
            if (dut_.cmd_write) fail("the readout port wrote");
            uint32_t row = cmd_addr >> 10;
            uint64_t latency = 3;  // CAS latency
            if (row != open_row_) latency += 2 + 2;  // tRP and tRCD
            if (last_was_capture_) latency += 2;  // tWR before the precharge
            open_row_ = row;
            last_was_capture_ = false;
            for (uint32_t i = 0; i < cmd_words; ++i) {
                uint32_t address = (cmd_addr + i) & 0x1FFFFFF;
                read_data_.push_back({mem_cycle + latency + i, address});
                record.readable_at_read[address] =
                    record.ok(record.number, (address - record.base) & 0x1FFFFFF, 1);
            }
            bus_free_at_ = mem_cycle + latency + cmd_words;
        }
        dut_.rd_valid = 0;
        dut_.rd_uncorrectable = 0;
        dut_.rd_corrected = 0;
        if (!read_data_.empty() && read_data_.front().first <= mem_cycle) {
            if (read_data_.front().first < mem_cycle) fail("read data late in the stub");
            uint32_t address = read_data_.front().second;
            dut_.rd_valid = 1;
            dut_.rd_data = sdram_word(address);
            dut_.rd_uncorrectable = record.uncorrectable.count((address - record.base) & 0x1FFFFFF) != 0;
            read_data_.pop_front();
        }

        dut_.cmd_ready = 0;
        if (mem_cycle < bus_free_at_) return;
        if (capture_load && mem_cycle >= next_refresh_) {
            bus_free_at_ = mem_cycle + 65;
            next_refresh_ += 6250;
            open_row_ = 0xFFFFFFFF;
            return;
        }
        if (capture_load && capture_words_ >= 1024) {
            capture_words_ -= 1024;
            bus_free_at_ = mem_cycle + 1024 + 6 + (last_was_capture_ ? 0 : 4);
            last_was_capture_ = true;
            open_row_ = 0xFFFFFFFF;
            return;
        }
        dut_.cmd_ready = 1;
    }

    void take_word(uint32_t data, bool first, bool last, uint64_t mac, uint32_t ip, uint16_t port,
                   uint16_t length) {
        if (first) {
            if (in_frame_) fail("tx_first inside a frame");
            in_frame_ = true;
            current_ = Frame{};
            current_.mac = mac;
            current_.ip = ip;
            current_.port = port;
            current_length_ = length;
            fifo_bytes_ += 42;
        } else if (!in_frame_) {
            fail("transmit word outside a frame");
        }
        current_.words.push_back(data);
        fifo_bytes_ += 4;
        if (!last) return;
        in_frame_ = false;
        if (current_length_ != current_.words.size() * 4)
            fail("tx_length " + std::to_string(current_length_) + " for " +
                 std::to_string(current_.words.size()) + " words");
        current_.done_ps = time_;
        bool lost = false;
        if (current_.opcode() == 0x85) {
            if (data_frames_seen++ == lose_data_frame) lost = true;
        }
        frames.push_back(current_);
        Frame* kept = &frames.back();
        if (lost) {
            frames.pop_back();
            kept = nullptr;
        }
        fifo_frames_.push_back({static_cast<uint32_t>(current_.words.size() * 4 + 42), kept});
    }

    // The MAC sends each whole frame at line rate, with FCS, preamble and gap
    void wire() {
        free_sent();
        if (fifo_frames_.empty() || time_ < wire_free_at_) return;
        auto [bytes, frame] = fifo_frames_.front();
        uint64_t start = std::max(wire_free_at_, time_);
        uint64_t on_wire = std::max<uint32_t>(bytes, 60) + 4 + 8 + 12;
        wire_free_at_ = start + on_wire * BYTE_TIME;
        if (frame) {
            frame->wire_start = start;
            frame->wire_end = wire_free_at_;
        }
        fifo_frames_.pop_front();
        pending_free_.push_back({wire_free_at_, bytes});
        free_sent();
    }

    std::deque<std::pair<uint64_t, uint32_t>> pending_free_;

    void free_sent() {
        while (!pending_free_.empty() && pending_free_.front().first <= time_) {
            fifo_bytes_ -= pending_free_.front().second;
            pending_free_.pop_front();
        }
    }

public:
    void settle_wire() { free_sent(); }
};

// Scenario runner

struct Named {
    Request request;
    bool has_answer = false;
    Frame answer;
};

class Runner {
public:
    Runner(Bench& bench, bool verbose) : bench_(bench), verbose_(verbose) {}

    void run_file(const std::string& path) {
        std::ifstream file(path);
        if (!file) fail("cannot open " + path);
        std::string line;
        int number = 0;
        while (std::getline(file, line)) {
            ++number;
            if (line.empty() || line[0] == '#') continue;
            try {
                step(line);
            } catch (Failure& failure) {
                fail("line " + std::to_string(number) + ": " + line + ": " + failure.text);
            }
            // The port answers BUSY itself, so the register block never refuses a shadow write
            if (bench_.plant.shadow_refused != 0) fail("line " + std::to_string(number) + ": a shadow write was refused");
            bench_.settle_wire();
        }
    }

private:
    Bench& bench_;
    bool verbose_;
    std::map<std::string, Named> named_;
    std::map<std::string, uint16_t> sessions_;
    std::map<std::string, uint16_t> next_sequence_;
    size_t seen_ = 0;

    static std::vector<std::string> split(const std::string& text) {
        std::istringstream stream(text);
        std::vector<std::string> words;
        std::string word;
        while (stream >> word) words.push_back(word);
        return words;
    }

    static uint32_t number(const std::string& text) { return static_cast<uint32_t>(std::stoul(text, nullptr, 0)); }

    static std::string trim(const std::string& text) {
        size_t first = text.find_first_not_of(" \t");
        if (first == std::string::npos) return "";
        size_t last = text.find_last_not_of(" \t");
        return text.substr(first, last - first + 1);
    }

    static Request build(uint8_t opcode, uint16_t session, uint16_t sequence, uint32_t argument,
                         const std::vector<uint32_t>& data, uint16_t count) {
        Request request;
        request.opcode = opcode;
        request.session = session;
        request.sequence = sequence;
        request.argument = argument;
        request.words = {0x44480000u | (uint32_t(opcode) << 8), (uint32_t(session) << 16) | sequence, argument,
                         uint32_t(count) << 16};
        request.words.insert(request.words.end(), data.begin(), data.end());
        return request;
    }

    Request operation(uint16_t session, uint16_t sequence, const std::vector<std::string>& words, size_t at) {
        const std::string& op = words.at(at);
        if (op == "read") return build(2, session, sequence, number(words.at(at + 1)), {}, words.size() > at + 2 ? number(words[at + 2]) : 1);
        if (op == "write" || op == "shadow") {
            std::vector<uint32_t> data;
            for (size_t i = at + 2; i < words.size(); ++i) data.push_back(number(words[i]));
            uint32_t address = number(words.at(at + 1));
            if (op == "shadow" && (address < 0x10000 || address > 0x3FFFF)) fail("shadow address outside the banks");
            return build(3, session, sequence, address, data, static_cast<uint16_t>(data.size()));
        }
        if (op == "block") {
            // block A N: N consecutive words of a pattern
            std::vector<uint32_t> data;
            uint32_t address = number(words.at(at + 1)), count = number(words.at(at + 2));
            for (uint32_t i = 0; i < count; ++i) data.push_back(0xB0000000u + address + i);
            return build(3, session, sequence, address, data, static_cast<uint16_t>(count));
        }
        if (op == "command") return build(3, session, sequence, 2, {number(words.at(at + 1))}, 1);
        if (op == "readout")
            return build(4, session, sequence, number(words.at(at + 1)),
                         {number(words.at(at + 2)), number(words.at(at + 3))}, 2);
        if (op == "raw" || op == "rawlength") {
            // raw W0 W1 ...: send words as they are, for malformed datagrams.
            // rawlength L W0 W1 ...: the same with rx_length L, as from a MAC/IP unit in error.
            Request request;
            size_t first = at + 1;
            if (op == "rawlength") request.length = static_cast<uint16_t>(number(words.at(first++)));
            for (size_t i = first; i < words.size(); ++i) request.words.push_back(number(words[i]));
            request.opcode = (request.words[0] >> 8) & 0xFF;
            request.session = request.words[1] >> 16;
            request.sequence = request.words[1] & 0xFFFF;
            return request;
        }
        fail("unknown operation " + op);
    }

    // Wait for an answer to this request, or 100 us when none is expected
    bool wait_answer(const Request& request, Frame& answer, uint64_t limit_ps) {
        uint8_t want = request.opcode | 0x80;
        bool found = bench_.run_while_not(
            [&] {
                for (; seen_ < bench_.frames.size(); ++seen_) {
                    const Frame& frame = bench_.frames[seen_];
                    if (frame.opcode() == 0x85) continue;
                    if (frame.opcode() == want && frame.sequence() == request.sequence &&
                        (request.opcode == 1 ? frame.argument() == request.argument
                                             : frame.session() == request.session)) {
                        answer = frame;
                        ++seen_;
                        return true;
                    }
                    fail("unexpected answer: opcode " + hex(frame.opcode()) + " session " +
                         std::to_string(frame.session()) + " sequence " + std::to_string(frame.sequence()));
                }
                return false;
            },
            limit_ps);
        return found;
    }

    uint32_t value(const std::string& text) {
        if (text.size() > 1 && text[0] == 'N' && isdigit(text[1])) {
            std::string name = "r" + text.substr(1);
            if (!named_.count(name) || !named_[name].has_answer) fail("no answer of " + name);
            return named_[name].answer.words.at(4);
        }
        if (text.rfind("50(m+", 0) == 0) {
            // m is the slow step in which the swap of the latest command 0x2 was registered
            uint32_t extra = number(text.substr(5, text.size() - 6));
            return 50 * (last_swap_m_ + extra);
        }
        return number(text);
    }

    uint32_t last_swap_m_ = 0;

    void expect(const std::string& name, const Request& request, const std::string& outcome_text) {
        std::vector<std::string> outcome = split(outcome_text);
        if (outcome.empty()) fail("no outcome");
        uint64_t transactions = bench_.host_transactions();
        Frame answer;
        if (outcome[0] == "none" || outcome[0] == "cut") {
            // cut: a datagram shorter than its count, whose first words may have been written
            if (wait_answer(request, answer, 100'000'000)) fail("answered, expected none");
            if (outcome[0] == "none" && bench_.host_transactions() != transactions && !bench_.in_reset())
                fail("a dropped request reached the register bus");
            return;
        }
        if (!wait_answer(request, answer, 2'000'000'000)) fail("no answer within 2 ms");
        if (verbose_)
            std::printf("    answer status %u session %u sequence %u\n", answer.status(), answer.session(),
                        answer.sequence());
        if (answer.mac != 0x020000C0FFEEULL || answer.ip != 0xC0A80A02 || answer.port != 40000)
            fail("answer not sent to the source of the request");
        const std::string& kind = outcome[0];
        if (kind == "open") {
            if (answer.status() != 0) fail("open answered with status " + std::to_string(answer.status()));
            for (size_t i = 1; i < outcome.size(); ++i) {
                auto equals = outcome[i].find('=');
                std::string key = outcome[i].substr(0, equals), text = outcome[i].substr(equals + 1);
                if (key == "session") {
                    if (sessions_.count(text)) {
                        if (sessions_[text] != answer.session()) fail("session " + text + " changed");
                    } else {
                        for (auto& [other, number_] : sessions_)
                            if (number_ == answer.session()) fail("session number reused for " + text);
                        sessions_[text] = answer.session();
                    }
                } else if (key == "first") {
                    if (answer.sequence() != number(text)) fail("first sequence differs");
                }
            }
            if (answer.argument() != request.argument) fail("tag not returned");
        } else if (kind == "ok" || kind == "busy" || kind == "stale" || kind == "error") {
            uint8_t want = kind == "ok" ? 0 : kind == "busy" ? 1 : kind == "stale" ? 2 : 3;
            if (answer.status() != want)
                fail("status " + std::to_string(answer.status()) + ", expected " + kind);
            if (kind != "ok" && kind != "error" && bench_.host_transactions() != transactions)
                fail("a " + kind + " request reached the register bus");
            if (kind == "ok" && request.opcode == 2) {
                if (answer.count() != (request.words[3] >> 16) || answer.words.size() != 4u + answer.count())
                    fail("read answer has the wrong number of words");
            } else if (answer.words.size() != 4 || answer.count() != 0) {
                fail("answer carries words");
            }
            for (size_t i = 1; i < outcome.size(); ++i) {
                const std::string& check = outcome[i];
                if (check.rfind("data=N", 0) == 0 && "r" + check.substr(6) == name) {
                    // the answer's own data names the value for later steps
                } else if (check.rfind("data=", 0) == 0) {
                    if (answer.words.at(4) != value(check.substr(5)))
                        fail("data " + hex(answer.words[4]) + ", expected " + check.substr(5));
                } else if (check.rfind("data>", 0) == 0) {
                    if (!(answer.words.at(4) > value(check.substr(5))))
                        fail("data " + hex(answer.words[4]) + " not above " + check.substr(5));
                } else if (check.rfind("bit", 0) == 0) {
                    auto equals = check.find('=');
                    int bit = std::stoi(check.substr(3, equals - 3));
                    uint32_t want_bit = number(check.substr(equals + 1));
                    if (((answer.words.at(4) >> bit) & 1) != want_bit)
                        fail("bit " + std::to_string(bit) + " of " + hex(answer.words[4]) + " is not " +
                             std::to_string(want_bit));
                } else if (check.rfind("words=", 0) == 0) {
                    // words=base: each word of a block read equals its pattern
                    uint32_t address = request.argument;
                    for (size_t w = 4; w < answer.words.size(); ++w)
                        if (answer.words[w] != 0xB0000000u + address + (w - 4)) fail("block read word " + std::to_string(w - 4));
                } else {
                    fail("check not understood: " + check);
                }
            }
        } else if (kind == "replay") {
            if (outcome.size() != 2 || !named_.count(outcome[1]) || !named_[outcome[1]].has_answer)
                fail("replay of a frame without an answer");
            if (answer.words != named_[outcome[1]].answer.words) fail("replay differs from the stored answer");
            if (bench_.host_transactions() != transactions) fail("a replayed request was executed again");
        } else {
            fail("outcome not understood: " + kind);
        }
        if (!name.empty() && (kind == "ok" || kind == "open" || kind == "error")) {
            named_[name].has_answer = true;
            named_[name].answer = answer;
        }
        if (request.opcode == 3 && request.argument == 2 && request.words.size() > 4 && (request.words[4] & 2) &&
            kind == "ok")
            last_swap_m_ = bench_.plant.swap_step_m;
    }

    uint16_t session_of(const std::string& name) {
        if (!sessions_.count(name)) fail("session " + name + " never opened");
        return sessions_[name];
    }

    uint16_t sequence_of(const std::string& session, const std::string& text) {
        std::string value_text = text.substr(4);
        uint16_t sequence = value_text == "next" ? next_sequence_[session] : static_cast<uint16_t>(number(value_text));
        next_sequence_[session] = sequence + 1;
        return sequence;
    }

    void step(const std::string& line) {
        std::string left = line, outcome;
        auto arrow = line.find("->");
        if (arrow != std::string::npos) {
            left = line.substr(0, arrow);
            outcome = trim(line.substr(arrow + 2));
        }
        std::vector<std::string> words = split(left);
        const std::string& verb = words.at(0);
        bool at_release = !words.empty() && words.back() == "at-release";
        if (at_release) words.pop_back();

        if (verb == "open") {
            size_t at = 1;
            std::string name;
            if (words.size() > 1 && words[1].find('=') == std::string::npos) name = words[at++];
            uint32_t tag = number(words.at(at).substr(4));
            uint16_t first = static_cast<uint16_t>(number(words.at(at + 1).substr(6)));
            Request request = build(1, 0, first, tag, {}, 0);
            if (!name.empty()) named_[name].request = request;
            dispatch(request, at_release);
            expect(name, request, outcome);
        } else if (verb == "send") {
            const std::string& name = words.at(1);
            uint16_t session = session_of(words.at(2));
            uint16_t sequence = sequence_of(words[2], words.at(3));
            Request request = operation(session, sequence, words, 4);
            named_[name].request = request;
            dispatch(request, at_release);
            expect(name, request, outcome);
        } else if (verb == "again") {
            const std::string& name = words.at(1);
            if (!named_.count(name)) fail("unknown frame " + name);
            Request request = named_[name].request;
            dispatch(request, at_release);
            expect("", request, outcome);
        } else if (verb == "repeat") {
            uint32_t count = number(words.at(1));
            uint16_t session = session_of(words.at(3));
            for (uint32_t i = 0; i < count; ++i) {
                uint16_t sequence = sequence_of(words[3], words.at(4));
                Request request = operation(session, sequence, words, 5);
                bench_.send(request);
                Frame answer;
                if (!wait_answer(request, answer, 2'000'000'000)) fail("no answer in repeat " + std::to_string(i));
                if (answer.status() != 0) fail("repeat answer not ok");
                if (verbose_ && i % 8192 == 0) std::printf("    repeat %u of %u\n", i, count);
            }
        } else if (verb == "wait") {
            if (words.at(1) == "offset") {
                uint32_t offset = number(words.at(2));
                if (!bench_.run_while_not([&] { return bench_.plant.running && bench_.plant.offset() == offset; },
                                          200'000'000))
                    fail("offset never reached");
            } else if (words.at(1) == "boundary") {
                uint32_t step_now = bench_.plant.step;
                uint32_t target = 50 * (step_now / 50 + 1);
                if (!bench_.run_while_not([&] { return bench_.plant.step >= target; }, 200'000'000))
                    fail("boundary never reached");
                bench_.run_cycles(2);
            } else if (words.at(1) == "reset") {
                if (!bench_.run_while_not([&] { return !bench_.in_reset(); }, 10'000'000)) fail("reset did not end");
            } else if (words.at(1) == "frames") {
                wait_frames(words.at(2), outcome);
            } else {
                double amount = std::stod(words.at(1));
                bench_.run_until(bench_.now() + static_cast<uint64_t>(amount * 1e6));
            }
        } else if (verb == "reset" && words.at(1) == "mem_clk") {
            // 21 mem_clk cycles, 8 sup_clk cycles at 38.75 MHz
            bench_.mem_reset(21);
            bench_.run_cycles(1);
        } else if (verb == "reset") {
            if (words.at(1) != "solve_clk") fail("reset of an unknown domain");
            // reset solve_clk [in N cycles]: 19 solve_clk cycles, 8 sup_clk cycles at 38.75 MHz
            if (words.size() >= 4 && words[2] == "in") {
                uint64_t delay = number(words[3]);
                uint64_t start = bench_.solve_cycle + delay;
                pending_reset_ = start;
            } else {
                bench_.solve_reset(19);
                bench_.run_cycles(1);
            }
        } else if (verb == "frames") {
            wait_frames(words.at(1), outcome);
        } else if (verb == "record") {
            // record N low=A high=B [state=held|idle]
            bench_.record.number = number(words.at(1));
            bench_.record.advance = 0;
            for (size_t i = 2; i < words.size(); ++i) {
                auto equals = words[i].find('=');
                std::string key = words[i].substr(0, equals), text = words[i].substr(equals + 1);
                if (key == "low") bench_.record.low = number(text), bench_.record.low_exact = bench_.record.low;
                else if (key == "high") bench_.record.high = number(text);
                else if (key == "state") bench_.record.readable_state = text == "held" || text == "triggered";
                else if (key == "base") bench_.record.base = number(text);
                else if (key == "advance") bench_.record.advance = std::stod(text);
                else fail("record field " + key);
            }
        } else if (verb == "jtag") {
            bench_.jtag_enabled = words.at(1) == "on";
        } else if (verb == "capture") {
            bench_.capture_load = words.at(1) == "on";
        } else if (verb == "uncorrectable") {
            bench_.record.uncorrectable.insert(number(words.at(1)));
        } else if (verb == "lose") {
            // lose data frame K counted from the next readout
            bench_.lose_data_frame = bench_.data_frames_seen + static_cast<int>(number(words.at(1)));
        } else if (verb == "check") {
            check(words);
        } else {
            fail("unknown step " + verb);
        }
    }

    uint64_t pending_reset_ = 0;
    uint32_t any_ok_ = 0, any_error_ = 0;

    void dispatch(const Request& request, bool at_release) {
        if (at_release) {
            bench_.send_at_release(request);
            return;
        }
        if (pending_reset_) {
            bench_.send(request);
            bench_.run_while_not([&] { return bench_.solve_cycle >= pending_reset_; }, 100'000'000);
            bench_.solve_reset(19);
            pending_reset_ = 0;
            return;
        }
        bench_.send(request);
    }

    // frames NAME -> ok,error,...: the data frames of a readout in order, each checked word for word
    void wait_frames(const std::string& name, const std::string& outcome) {
        if (!named_.count(name)) fail("unknown readout " + name);
        const Request& request = named_[name].request;
        uint32_t offset = request.words.at(4), length = request.words.at(5);
        std::vector<std::string> expected;
        std::stringstream list(outcome);
        std::string item;
        while (std::getline(list, item, ',')) expected.push_back(trim(item));
        size_t want = (length + FRAME_WORDS - 1) / FRAME_WORDS;
        size_t lost = 0;
        for (auto& text : expected) lost += text == "lost";
        bool partial = expected.size() == 1 && expected[0] == "partial";

        std::vector<Frame> got;
        bench_.run_while_not(
            [&] {
                for (auto& frame : bench_.frames)
                    if (frame.opcode() == 0x85 && frame.session() == request.session &&
                        frame.sequence() == request.sequence && frame.done_ps != 0) {
                        got.push_back(frame);
                        frame.done_ps = 0;
                    }
                return got.size() + lost >= want;
            },
            partial ? 300'000'000 : 2'000'000'000);
        bench_.run_cycles(2000);
        for (auto& frame : bench_.frames)
            if (frame.opcode() == 0x85 && frame.session() == request.session && frame.sequence() == request.sequence &&
                frame.done_ps != 0)
                fail("more data frames than the range needs: offset " + hex(frame.argument()) + " status " +
                     std::to_string(frame.status()) + " after " + std::to_string(got.size()));
        if (partial) {
            // A prefix of the frames arrives, every one OK, and at least one is missing
            if (got.empty() || got.size() >= want) fail(std::to_string(got.size()) + " of " + std::to_string(want) + " frames");
            expected.assign(want, "lost");
            for (size_t k = 0; k < got.size(); ++k) expected[k] = "ok";
            std::printf("    %zu of %zu frames before the reset\n", got.size(), want);
        }
        bool any = expected.size() == 1 && expected[0] == "any";
        if (any) expected.assign(want, "any");
        if (expected.size() != want) fail("case lists " + std::to_string(expected.size()) + " frames, range has " + std::to_string(want));
        size_t at = 0;
        for (size_t k = 0; k < want; ++k) {
            if (expected[k] == "lost") continue;
            if (at >= got.size()) fail("frame " + std::to_string(k) + " missing");
            const Frame& frame = got[at++];
            uint32_t frame_offset = offset + FRAME_WORDS * k;
            uint32_t words = std::min<uint32_t>(FRAME_WORDS, offset + length - frame_offset);
            if (frame.argument() != frame_offset)
                fail("frame " + std::to_string(k) + " offset " + hex(frame.argument()) + ", expected " + hex(frame_offset));
            uint8_t status = expected[k] == "ok" ? 0 : expected[k] == "error" ? 3 : expected[k] == "uncorrectable" ? 4 : 99;
            if (expected[k] == "any") {
                status = frame.status();
                if (status != 0 && status != 3) fail("frame " + std::to_string(k) + " status " + std::to_string(status));
                ++(status == 0 ? any_ok_ : any_error_);
            }
            if (status == 99) fail("frame status " + expected[k] + " not understood");
            if (frame.status() != status)
                fail("frame " + std::to_string(k) + " status " + std::to_string(frame.status()) + ", expected " + expected[k]);
            uint32_t carried = status == 3 ? 0 : words;
            if (frame.count() != carried || frame.words.size() != 4 + carried)
                fail("frame " + std::to_string(k) + " carries " + std::to_string(frame.words.size() - 4) + " words");
            for (uint32_t i = 0; i < carried; ++i) {
                uint32_t address = (bench_.record.base + frame_offset + i) & 0x1FFFFFF;
                if (frame.words[4 + i] != sdram_word(address))
                    fail("frame " + std::to_string(k) + " word " + std::to_string(i) + " differs");
                // The status must hold at the read command of every word
                if (!bench_.record.readable_at_read[address])
                    fail("frame " + std::to_string(k) + " word " + std::to_string(i) +
                         " was not readable when its read command was issued");
            }
        }
        if (any) std::printf("    %u frames ok, %u error\n", any_ok_, any_error_);
        if (verbose_) std::printf("    %zu data frames as listed\n", want);
    }

    void check(const std::vector<std::string>& words) {
        if (words.at(1) == "timeout=0") {
            if (bench_.timeout_level()) fail("host_timeout raised");
        } else if (words.at(1) == "timeout=1") {
            if (!bench_.timeout_level()) fail("host_timeout not raised");
            if (words.size() == 4 && words[2] == "after") {
                // check timeout=1 after T: raised exactly 90 T + 1 cycles after the last host_alive, or after
                // the last cycle in which 0x00008 still read 0 when the watchdog was armed later than that
                uint64_t start = std::max(bench_.last_alive, bench_.last_disarmed);
                uint64_t expected = start + CYCLES_PER_US * number(words[3]) + 1;
                if (bench_.timeout_rise != expected)
                    fail("host_timeout rose " + std::to_string(bench_.timeout_rise - start) +
                         " cycles after the start of the count, expected " + std::to_string(expected - start));
                // Both counts are from the cycle in which the earlier signal is high
                std::printf("    host_alive %llu cycles after the last header word, host_timeout first high %llu "
                            "solve_clk cycles after host_alive and %llu after the start of the count\n",
                            static_cast<unsigned long long>(bench_.alive_after_last),
                            static_cast<unsigned long long>(bench_.timeout_rise - bench_.last_alive + 1),
                            static_cast<unsigned long long>(bench_.timeout_rise - start + 1));
            }
        } else if (words.at(1) == "fault5=1") {
            if (!(bench_.plant.faults & 0x20)) fail("fault bit 5 not latched");
        } else if (words.at(1) == "shadow") {
            // check shadow writes=N
            uint64_t want = number(words.at(2).substr(7));
            if (bench_.plant.shadow_writes != want)
                fail(std::to_string(bench_.plant.shadow_writes) + " shadow writes, expected " + std::to_string(want));
        } else {
            fail("check not understood");
        }
    }
};

// Readout throughput at line rate against capture and refresh on the SDRAM
int throughput(uint32_t frames_wanted, uint32_t seed) {
    Bench bench(seed);
    bench.line_rate = true;
    bench.capture_load = true;
    bench.record.base = 0x1FF000 + 17;
    auto make = [](uint8_t opcode, uint16_t session, uint16_t sequence, uint32_t argument,
                   std::vector<uint32_t> data, uint16_t count) {
        Request request;
        request.opcode = opcode;
        request.session = session;
        request.sequence = sequence;
        request.argument = argument;
        request.words = {0x44480000u | (uint32_t(opcode) << 8), (uint32_t(session) << 16) | sequence, argument,
                         uint32_t(count) << 16};
        request.words.insert(request.words.end(), data.begin(), data.end());
        return request;
    };

    bench.send(make(1, 0, 0, 0x1234, {}, 0));
    if (!bench.run_while_not([&] { return !bench.frames.empty(); }, 100'000'000)) fail("no open answer");
    uint16_t session = bench.frames.back().session();
    uint32_t words = frames_wanted * FRAME_WORDS;
    std::printf("throughput: readout of %u words (%u frames) with capture at 40%% and refresh\n", words, frames_wanted);
    bench.send(make(4, session, 0, 1, {5, words}, 2));

    // Register reads sent while the frames stream must be answered before the readout ends
    uint32_t data_frames = 0, register_answers = 0;
    uint64_t register_sent = 0, last_register = 0;
    size_t seen = 0;
    bench.run_while_not(
        [&] {
            for (; seen < bench.frames.size(); ++seen) {
                const Frame& frame = bench.frames[seen];
                if (frame.opcode() == 0x85) {
                    ++data_frames;
                    if (frame.status() != 0) fail("data frame status " + std::to_string(frame.status()));
                } else if (frame.opcode() == 0x82) {
                    ++register_answers;
                    last_register = frame.done_ps;
                }
            }
            if (data_frames == frames_wanted / 2 && register_sent == 0) {
                register_sent = bench.now();
                for (uint16_t q = 1; q <= 4; ++q) bench.send(make(2, session, q, 0, {}, 1));
            }
            return data_frames >= frames_wanted;
        },
        uint64_t(frames_wanted) * 20'000'000);
    bench.run_cycles(20000);
    bench.settle_wire();
    if (data_frames != frames_wanted) fail("only " + std::to_string(data_frames) + " data frames");

    const Frame* first = nullptr;
    const Frame* last = nullptr;
    uint64_t payload = 0;
    for (auto& frame : bench.frames)
        if (frame.opcode() == 0x85) {
            if (!first) first = &frame;
            last = &frame;
            payload += frame.words.size() - 4;
            for (uint32_t i = 0; i < frame.count(); ++i)
                if (frame.words[4 + i] != sdram_word((bench.record.base + frame.argument() + i) & 0x1FFFFFF))
                    fail("data word differs");
        }
    if (payload != words) fail("payload words " + std::to_string(payload));

    // Gaps on the wire between data frames
    uint64_t previous_end = 0, gap_total = 0, gap_largest = 0;
    uint32_t gaps = 0;
    for (auto& frame : bench.frames) {
        if (frame.opcode() != 0x85) continue;
        if (previous_end && frame.wire_start > previous_end) {
            uint64_t gap = frame.wire_start - previous_end;
            ++gaps;
            gap_total += gap;
            gap_largest = std::max(gap_largest, gap);
        }
        previous_end = frame.wire_end;
    }
    std::printf("throughput: %u gaps between data frames on the wire, %.1f us in all, the largest %.2f us\n", gaps,
                gap_total * 1e-6, gap_largest * 1e-6);
    double seconds = (last->wire_end - first->wire_start) * 1e-12;
    double rate = payload * 32 / seconds / 1e6;
    std::printf("throughput: %llu payload words on the wire in %.1f us, %.1f Mb/s of record data (target 900)\n",
                static_cast<unsigned long long>(payload), seconds * 1e6, rate);
    std::printf("throughput: 4 register reads sent at %.1f us, %u answered, the last %.1f us later, "
                "readout ended on the wire at %.1f us\n",
                register_sent * 1e-6, register_answers, (last_register - register_sent) * 1e-6, last->wire_end * 1e-6);
    if (register_answers != 4) fail("register requests behind the readout were not all answered");
    if (last_register >= last->wire_start) fail("register answers waited for the end of the readout");
    if (rate < 900.0) fail("readout below 900 Mb/s");
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string mode = argc > 1 ? argv[1] : "";
    try {
        if (mode == "--throughput") {
            uint32_t frames = argc > 2 ? static_cast<uint32_t>(std::stoul(argv[2])) : 200;
            throughput(frames, 7);
            std::printf("PASS throughput\n");
            return 0;
        }
        if (mode != "--case" || argc < 3) {
            std::fprintf(stderr, "usage: host_tb --case FILE [--seed N] [--verbose] | --throughput [FRAMES]\n");
            return 2;
        }
        uint32_t seed = 1;
        bool verbose = false;
        for (int i = 3; i < argc; ++i) {
            std::string option = argv[i];
            if (option == "--seed" && i + 1 < argc) seed = static_cast<uint32_t>(std::stoul(argv[++i]));
            if (option == "--verbose") verbose = true;
        }
        Bench bench(seed);
        Runner runner(bench, verbose);
        runner.run_file(argv[2]);
        std::printf("PASS %s\n", argv[2]);
        return 0;
    } catch (Failure& failure) {
        std::printf("FAIL %s: %s\n", argc > 2 ? argv[2] : mode.c_str(), failure.text.c_str());
        return 1;
    }
}
