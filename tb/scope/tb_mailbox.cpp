// Mailbox testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vcdc_mailbox.h"
#include "verilated.h"

namespace {

constexpr uint64_t kNs = 1000;

struct Side {
    uint64_t period;
    uint64_t next;
    bool high = false;
    bool in_reset = true;
    uint64_t reset_until = 0;
    uint64_t next_reset = 0;
};

struct Word {
    uint32_t sequence;
    uint64_t accepted_at;
};

class Bench {
public:
    Bench(uint32_t seed, uint64_t src_period, uint64_t dst_period) : random_(seed)
    {
        top_ = std::make_unique<Vcdc_mailbox>();
        src_.period = src_period;
        dst_.period = dst_period;
        src_.next = src_period / 2;
        dst_.next = dst_period / 3;
        top_->src_clk = 0;
        top_->dst_clk = 0;
        top_->src_rst = 1;
        top_->dst_rst = 1;
        top_->src_valid = 0;
        top_->src_data = 0;
        top_->dst_take = 0;
        top_->eval();
        src_.reset_until = 200 * kNs;
        dst_.reset_until = 200 * kNs;
        src_.next_reset = schedule();
        dst_.next_reset = schedule();
    }

    void run(uint64_t until, bool busy)
    {
        busy_ = busy;
        while (now_ < until) {
            if (src_.next <= dst_.next)
                source_edge();
            else
                destination_edge();
        }
    }

    // Require every accepted word delivered
    int finish()
    {
        for (const Word& word : waiting_) {
            if (errors_ < 10)
                std::printf("  ERROR word %u accepted at %.1f ns never delivered\n", word.sequence,
                            double(word.accepted_at) / kNs);
            errors_++;
        }
        return errors_;
    }

    uint64_t accepted() const { return accepted_; }
    uint64_t delivered() const { return delivered_; }
    uint64_t source_resets() const { return source_resets_; }
    uint64_t destination_resets() const { return destination_resets_; }

private:
    uint64_t schedule() { return now_ + std::uniform_int_distribution<uint64_t>(300, 3000)(random_) * kNs; }

    void next_reset(Side& side, uint64_t& count)
    {
        if (!busy_ || now_ < side.next_reset || side.in_reset)
            return;
        int cycles = std::uniform_int_distribution<int>(3, 40)(random_);
        side.in_reset = true;
        side.reset_until = now_ + uint64_t(cycles) * side.period;
        side.next_reset = schedule();
        count++;
        // Reset both sides together now and then
        if (std::uniform_int_distribution<int>(0, 7)(random_) == 0) {
            Side& other = (&side == &src_) ? dst_ : src_;
            if (!other.in_reset) {
                other.in_reset = true;
                other.reset_until = side.reset_until;
            }
        }
    }

    void update_reset(Side& side)
    {
        if (side.in_reset && now_ >= side.reset_until)
            side.in_reset = false;
    }

    void source_edge()
    {
        now_ = src_.next;
        src_.next += src_.period / 2;
        src_.high = !src_.high;
        if (!src_.high) {
            top_->src_clk = 0;
            top_->eval();
            return;
        }

        // Take the word the mailbox accepts at this edge
        bool in_reset = top_->src_rst;
        if (top_->src_sent && !in_reset) {
            waiting_.push_back(Word{sequence_, now_});
            sequence_++;
            accepted_++;
            hold_data_ = 1;
        }
        top_->src_clk = 1;
        top_->eval();

        // Keep the data a cycle after the send, as the spread form requires. A source in reset
        // shows other data and offers a new word afterwards, as a reset sender does.
        if (hold_data_ > 0) {
            hold_data_--;
        } else if (in_reset) {
            if (!abandoned_)
                sequence_++;
            abandoned_ = true;
            top_->src_data = 0xBAD00000u;
        } else {
            abandoned_ = false;
            top_->src_data = sequence_;
        }
        next_reset(src_, source_resets_);
        update_reset(src_);
        top_->src_rst = src_.in_reset;
        top_->src_valid = busy_ && std::uniform_int_distribution<int>(0, 9)(random_) < 7;
        top_->eval();
    }

    void destination_edge()
    {
        now_ = dst_.next;
        dst_.next += dst_.period / 2;
        dst_.high = !dst_.high;
        if (!dst_.high) {
            top_->dst_clk = 0;
            top_->eval();
            return;
        }
        top_->dst_clk = 1;
        top_->eval();

        // Check that the word delivered at this edge is the next one accepted
        if (top_->dst_new) {
            uint32_t sequence = top_->dst_data;
            if (waiting_.empty()) {
                error("word " + std::to_string(sequence) + " delivered with no word waiting");
            } else if (sequence != waiting_.front().sequence) {
                error("word " + std::to_string(sequence) + " delivered, word " + std::to_string(waiting_.front().sequence)
                      + " expected");
            } else {
                waiting_.pop_front();
                delivered_++;
            }
        }

        next_reset(dst_, destination_resets_);
        update_reset(dst_);
        top_->dst_rst = dst_.in_reset;
        top_->dst_take = std::uniform_int_distribution<int>(0, 9)(random_) < 6;
        top_->eval();
    }

    void error(const std::string& text)
    {
        if (errors_ < 10)
            std::printf("  ERROR at %.1f ns: %s\n", double(now_) / kNs, text.c_str());
        errors_++;
    }

    std::unique_ptr<Vcdc_mailbox> top_;
    std::mt19937_64 random_;
    Side src_;
    Side dst_;
    uint64_t now_ = 0;
    bool busy_ = true;
    uint32_t sequence_ = 0;
    int hold_data_ = 0;
    bool abandoned_ = false;
    std::deque<Word> waiting_;
    uint64_t accepted_ = 0;
    uint64_t delivered_ = 0;
    uint64_t source_resets_ = 0;
    uint64_t destination_resets_ = 0;
    int errors_ = 0;
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    int failed = 0;
    int passed = 0;

    // Run each direction of the 90 and 100 MHz pair on three seeds
    const uint64_t periods[2][2] = {{11111, 10000}, {10000, 11111}};
    for (const auto& pair : periods) {
        for (uint32_t seed = 1; seed <= 3; seed++) {
            Bench bench(seed, pair[0], pair[1]);
            // Stop sending and resetting for the last microsecond, so every word can arrive
            bench.run(2000 * 1000 * kNs, true);
            bench.run(2001 * 1000 * kNs, false);
            int errors = bench.finish();
            std::printf("mailbox: source %.2f ns, receiver %.2f ns, seed %u: %llu words accepted, %llu delivered, "
                        "%llu receiver resets, %llu source resets, %d errors\n",
                        double(pair[0]) / kNs, double(pair[1]) / kNs, seed, (unsigned long long)bench.accepted(),
                        (unsigned long long)bench.delivered(), (unsigned long long)bench.destination_resets(),
                        (unsigned long long)bench.source_resets(), errors);
            std::fflush(stdout);
            bool ok = errors == 0 && bench.delivered() > 1000 && bench.destination_resets() > 100
                   && bench.source_resets() > 100;
            passed += ok;
            failed += !ok;
        }
    }
    std::printf("mailbox: %s\n%d passed, %d failed\n", failed == 0 ? "PASS" : "FAIL", passed, failed);
    return failed == 0 ? 0 : 1;
}
