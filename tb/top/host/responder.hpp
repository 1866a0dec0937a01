// Host port stand-in for the self test
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "host_client.hpp"
#include "rgmii_phy.hpp"

namespace hosttb {

class Responder {
public:
    Responder(RgmiiPhy& phy, Endpoint self);

    std::function<int64_t()> clock;

    // Plant time and the register-domain reset
    void update(int64_t now_fs);
    void reset_register_domain(int64_t now_fs, int64_t duration_fs = 206 * kFsPerNs);
    bool in_reset(int64_t now_fs) const { return now_fs < reset_until_fs_; }
    uint64_t step_index() const { return last_step_; }
    bool running() const { return running_; }
    int64_t next_step_fs() const { return next_step_fs_; }

    // Capture record served by readout
    struct Record {
        uint32_t number = 0;
        std::vector<uint32_t> words;
        uint32_t readable_from = 0;
        uint32_t readable_to = 0;
        std::set<uint32_t> uncorrectable;
    } record;
    std::set<uint64_t> lose_data_frames;             // indices of data frames to lose, counted from 0

    std::map<uint32_t, uint32_t> shadow;          // shadow-bank words written
    uint64_t executed = 0;
    uint64_t replayed = 0;
    uint64_t busy = 0;
    uint64_t stale = 0;
    uint64_t dropped = 0;
    uint64_t data_frames = 0;
    std::vector<std::string> problems;            // frames from the host that break a rule

private:
    struct Slot {
        bool used = false;
        uint16_t sequence = 0;
        Bytes answer;
    };

    void on_frame(const SeenFrame& frame);
    void on_datagram(const Endpoint& from, const Bytes& payload);
    void answer(const Endpoint& to, const Message& message);
    Message execute(const Endpoint& from, const Message& request);
    uint32_t read_register(uint32_t address);
    void write_register(uint32_t address, uint32_t data);
    void restart();
    void clear_registers();

    RgmiiPhy& phy_;
    Endpoint self_;
    uint16_t identification_ = 0x100;

    // session
    bool open_ = false;
    uint32_t tag_ = 0;
    uint16_t session_counter_ = 0;
    uint16_t session_ = 0;
    uint16_t expected_ = 0;
    Bytes open_answer_;
    std::array<Slot, 4> slots_{};
    int64_t reset_until_fs_ = 0;

    // plant
    uint32_t control_ = 0;
    bool running_ = false;
    bool started_ = false;
    uint64_t last_step_ = 0;
    uint64_t next_run_ = 0;                       // index of the next step to run
    int64_t next_step_fs_ = 0;
    bool swap_pending_ = false;
    uint64_t swap_at_ = 0;
    int active_bank_ = 0;
    uint32_t last_swap_ = 0;
    bool refused_ = false;
    std::map<uint32_t, uint32_t> registers_;
};

}  // namespace hosttb
