// Testbench port of the register bus
#pragma once

#include <deque>
#include <memory>

#include "bench.hpp"

namespace tb {

// Drives the register block directly, one request at a time, for the checks that need the bus
// timing of a single cycle. Only the build with TB_DIRECT_REGISTERS has this port.
class DirectPort : public RegisterPort {
public:
    explicit DirectPort(Bench& bench);
    ~DirectPort() override;

    uint32_t read(uint32_t address, bool* ok) override;
    bool write(uint32_t address, const std::vector<uint32_t>& words, Apply apply) override;
    bool write_block(const std::vector<std::pair<uint32_t, uint32_t>>& writes, Apply apply) override;
    std::shared_ptr<Access> post(bool write, uint32_t address, uint32_t data, Apply apply, int64_t ack_fs) override;
    std::vector<std::shared_ptr<Access>> post_words(uint32_t address, const std::vector<uint32_t>& words, Apply apply,
                                                    int64_t ack_fs) override;
    void settle() override {}
    int64_t latency(bool) const override { return 0; }

private:
    void drive();
    bool wait(const std::shared_ptr<Access>& access, const std::string& what);

    Bench& bench_;
    std::deque<std::shared_ptr<Access>> queue_;
    std::shared_ptr<Access> outstanding_;
    int outstanding_cycles_ = 0;
    bool request_high_ = false;
};

}  // namespace tb
