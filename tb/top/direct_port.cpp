// Testbench port of the register bus

#include "direct_port.hpp"

#include "Vtb_harness.h"

namespace tb {

DirectPort::DirectPort(Bench& bench) : bench_(bench) {
    bench_.top()->reg_req = 0;
    bench_.bus_master = [this] { drive(); };
    bench_.port = this;
}

DirectPort::~DirectPort() {
    bench_.bus_master = nullptr;
    bench_.port = nullptr;
}

std::shared_ptr<Access> DirectPort::post(bool is_write, uint32_t address, uint32_t data, Apply apply, int64_t) {
    auto access = bench_.expect(is_write, address, data, apply);
    access->timeout_cycles = bench_.request_timeout_cycles;
    queue_.push_back(access);
    return access;
}

std::vector<std::shared_ptr<Access>> DirectPort::post_words(uint32_t address, const std::vector<uint32_t>& words,
                                                            Apply apply, int64_t ack_fs) {
    std::vector<std::shared_ptr<Access>> accesses;
    for (size_t index = 0; index < words.size(); index++)
        accesses.push_back(post(true, address + uint32_t(index), words[index], apply, ack_fs));
    return accesses;
}

bool DirectPort::wait(const std::shared_ptr<Access>& access, const std::string& what) {
    bench_.run_until([&] { return access->done; }, int64_t(access->timeout_cycles + 100) * 12 * kNs + 20 * kUs, what);
    if (!access->acked)
        bench_.error("no ack for a " + what);
    return access->acked;
}

uint32_t DirectPort::read(uint32_t address, bool* ok) {
    auto access = post(false, address, 0, Apply::kNever, 0);
    const bool acked = wait(access, "read of " + std::to_string(address));
    if (ok)
        *ok = acked;
    return access->result;
}

bool DirectPort::write(uint32_t address, const std::vector<uint32_t>& words, Apply apply) {
    bool acked = true;
    for (size_t index = 0; index < words.size(); index++)
        acked &= wait(post(true, address + uint32_t(index), words[index], apply, 0),
                      "write of " + std::to_string(address + index));
    return acked;
}

bool DirectPort::write_block(const std::vector<std::pair<uint32_t, uint32_t>>& writes, Apply apply) {
    std::shared_ptr<Access> last;
    for (const auto& [address, data] : writes)
        last = post(true, address, data, apply, 0);
    bench_.run_until([this] { return !outstanding_ && queue_.empty(); }, int64_t(writes.size()) * 200 * kNs + 100 * kUs,
                     "block write on the testbench port");
    return !last || last->acked;
}

// One request at a time: req for one cycle, then wait for the ack that the bench saw on the bus.
// No request goes out while the solve_clk reset probe is high.
void DirectPort::drive() {
    Vtb_harness& top = *bench_.top();
    if (request_high_) {
        top.reg_req = 0;
        request_high_ = false;
    }
    if (outstanding_) {
        if (outstanding_->done) {
            outstanding_.reset();
        } else if (++outstanding_cycles_ > outstanding_->timeout_cycles) {
            bench_.forget(outstanding_);
            outstanding_->done = true;
            outstanding_.reset();
        }
    }
    if (!outstanding_ && !queue_.empty() && !top.probe_solve_rst) {
        outstanding_ = queue_.front();
        queue_.pop_front();
        outstanding_->issued_fs = bench_.now();
        outstanding_cycles_ = 0;
        top.reg_req = 1;
        top.reg_we = outstanding_->write;
        top.reg_addr = outstanding_->address;
        top.reg_wdata = outstanding_->data;
        request_high_ = true;
    }
}

}  // namespace tb
