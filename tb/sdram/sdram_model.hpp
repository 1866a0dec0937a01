// SDR SDRAM behavioural model

#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

namespace sdram {

// Every figure is assumed, typical of a -7E class 256 Mb x8 SDR SDRAM, and not taken from a data sheet
struct Timing {
    double tck_min_cl2_ns = 7.5;
    double tck_min_cl3_ns = 7.0;
    double trcd_ns = 15.0;
    double trp_ns = 15.0;
    double tras_min_ns = 37.0;
    double tras_max_ns = 120000.0;
    double trc_ns = 60.0;
    double trrd_ns = 14.0;
    double twr_ns = 14.0;
    double trfc_ns = 66.0;
    int tmrd_clocks = 2;
    double tac_ns = 5.4;
    double toh_ns = 3.0;
    double tlz_ns = 1.0;
    double thz_ns = 5.4;
    double init_wait_ns = 100000.0;
    int init_refreshes = 2;
    double refresh_interval_ns = 7812.5;
    int refresh_backlog = 16;

    // Board and FPGA pad delays, also assumed
    double clock_delay_ns = 4.5;
    double data_delay_ns = 1.5;
};

struct Pins {
    bool cke = false;
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    bool dqm = true;
    unsigned ba = 0;
    unsigned a = 0;
    uint64_t dq = 0;
    bool fpga_drives = false;
};

struct Counts {
    uint64_t activates = 0;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t precharges = 0;
    uint64_t refreshes = 0;
    uint64_t mode_sets = 0;
    uint64_t unwritten_reads = 0;
};

class Model {
public:
    static constexpr unsigned BANKS = 4;
    static constexpr unsigned ROWS = 8192;
    static constexpr unsigned COLUMNS = 1024;
    static constexpr uint64_t WORD_MASK = (uint64_t(1) << 40) - 1;

    explicit Model(const Timing &timing = Timing());

    // Call at every rising edge of sdram_clk at the FPGA pins, with the pins of that edge
    void clock_edge(uint64_t time_ps, const Pins &pins);

    // What the devices drive on DQ at the FPGA input at time_ps; false when they release it
    bool dq_output(uint64_t time_ps, uint64_t &value) const;

    // The first time after time_ps at which dq_output changes, or UINT64_MAX
    uint64_t next_change(uint64_t time_ps) const;

    // Stored words, 32 data bits and 8 check bits
    uint64_t peek(unsigned bank, unsigned row, unsigned column) const;
    bool written(unsigned bank, unsigned row, unsigned column) const;
    void poke(unsigned bank, unsigned row, unsigned column, uint64_t word);

    // Flip stored bits, as an upset in the array would
    void flip_bits(unsigned bank, unsigned row, unsigned column, uint64_t mask);

    const std::vector<std::string> &errors() const { return errors_; }
    uint64_t error_count() const { return error_count_; }
    const Counts &counts() const { return counts_; }
    bool initialized() const { return mode_set_; }
    int cas_latency() const { return cas_latency_; }

private:
    struct Bank {
        bool open = false;
        bool reported = false;
        unsigned row = 0;
        int64_t activate_ps = -1;
        int64_t precharge_ps = -1;
        int64_t write_ps = -1;
    };

    struct Burst {
        uint64_t drive_start;
        uint64_t valid_start;
        uint64_t valid_end;
        uint64_t drive_end;
        uint64_t word;
    };

    void error(uint64_t time_ps, const std::string &text);
    void check_since(uint64_t time_ps, int64_t since_ps, double minimum_ns, const char *name);
    void decode(uint64_t time_ps, const Pins &pins);
    void check_refresh(uint64_t time_ps);
    uint64_t *row_words(unsigned bank, unsigned row, bool create);
    bool driving(uint64_t time_ps) const;

    Timing timing_;
    std::vector<std::unique_ptr<uint64_t[]>> rows_;
    Bank banks_[BANKS];
    std::vector<Burst> bursts_;
    std::vector<std::string> errors_;
    uint64_t error_count_ = 0;
    Counts counts_;

    int64_t last_edge_ps_ = -1;
    int64_t cke_high_ps_ = -1;
    int64_t last_activate_ps_ = -1;
    int64_t last_refresh_ps_ = -1;
    int64_t last_mode_ps_ = -1;
    int64_t mode_clocks_ = 0;
    int64_t refresh_start_ps_ = -1;
    uint64_t refreshes_since_start_ = 0;
    uint64_t tck_ps_ = 0;
    bool precharged_all_ = false;
    int init_refreshes_ = 0;
    bool mode_set_ = false;
    int cas_latency_ = 0;
};

}  // namespace sdram
