// Host side of the register protocol
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "net.hpp"
#include "rgmii_phy.hpp"

namespace hosttb {

constexpr uint16_t kMagic = 0x4448;
constexpr uint16_t kPortNumber = 17750;
constexpr int kWindow = 4;
constexpr int kMaxWords = 256;
constexpr int kFrameWords = 364;
constexpr int64_t kUsFs = 1000 * kFsPerNs;

enum Opcode : uint8_t { kOpen = 0x01, kRead = 0x02, kWrite = 0x03, kReadout = 0x04, kData = 0x85 };
enum Status : uint8_t { kOk = 0, kBusy = 1, kStale = 2, kError = 3, kUncorrectable = 4 };

const char* status_name(int status);

struct Message {
    uint8_t opcode = 0;
    uint8_t status = 0;
    uint16_t session = 0;
    uint16_t sequence = 0;
    uint32_t argument = 0;
    uint16_t count = 0;
    uint16_t reserved = 0;
    std::vector<uint32_t> words;
};

// A read request carries no words, every other datagram exactly count words
Bytes encode_message(const Message& message);
bool decode_message(const Bytes& payload, Message& out, std::string* why = nullptr);

// Moves UDP payloads between the client and the image, and lets simulated time pass
class HostTransport {
public:
    virtual ~HostTransport() = default;
    virtual void send(const Bytes& payload) = 0;
    virtual int64_t now_fs() const = 0;
    // Run until done() holds or limit_fs has passed; false on the time-out
    virtual bool run_until(const std::function<bool()>& done, int64_t limit_fs) = 0;
};

// Host network stack on one PHY: ARP, ICMP echo and UDP to the image's port
class HostStack : public HostTransport {
public:
    HostStack(RgmiiPhy& phy, Endpoint host, Endpoint image);

    void send(const Bytes& payload) override;
    void send_frame(const Bytes& frame, const SendOptions& options = SendOptions());
    bool resolve(int64_t limit_fs);                       // ARP for the image's MAC
    bool ping(uint16_t sequence, size_t length, int64_t limit_fs);

    // Set by the owner of the simulation loop
    std::function<int64_t()> clock;
    std::function<bool(const std::function<bool()>&, int64_t)> runner;
    int64_t now_fs() const override { return clock(); }
    bool run_until(const std::function<bool()>& done, int64_t limit_fs) override { return runner(done, limit_fs); }

    std::function<void(const Bytes&, int64_t)> on_datagram;
    bool udp_checksum = true;

    Endpoint host;
    Endpoint image;
    uint64_t bad_frames = 0;          // frames from the image with a line, FCS or header fault
    uint64_t stray_frames = 0;        // well-formed frames that are not for the host
    uint64_t arp_replies = 0;
    uint64_t echo_replies = 0;
    std::vector<std::string> problems;

private:
    void on_frame(const SeenFrame& frame);

    RgmiiPhy& phy_;
    uint16_t identification_ = 1;
    uint16_t echo_expected_ = 0;
    Bytes echo_data_;
    bool echo_ok_ = false;
};

struct Answer {
    bool received = false;
    Message message;
    Bytes raw;
    int64_t time_fs = 0;
    bool ok() const { return received && message.status == kOk; }
};

struct Readout {
    std::vector<uint32_t> words;
    std::vector<uint8_t> status;      // per word: kOk, kError, kUncorrectable, or 0xFF when never received
    int frames = 0;
    int requests = 0;
    int resent_ranges = 0;
    bool complete = false;
    std::string problem;
};

class HostClient {
public:
    explicit HostClient(HostTransport& transport);

    int64_t answer_timeout_fs = 30 * kUsFs;
    int retries = 4;
    int64_t busy_limit_fs = 40 * kUsFs;   // two slow steps and margin
    int64_t frame_quiet_fs = 60 * kUsFs;  // no data frame for this long ends a readout pass

    // Datagrams from the transport
    void receive(const Bytes& payload, int64_t time_fs);
    const std::vector<Answer>& inbox() const { return inbox_; }

    // Raw requests, for the replay and window cases
    Bytes request(uint8_t opcode, uint16_t session, uint16_t sequence, uint32_t argument, uint16_t count,
                  const std::vector<uint32_t>& words = {}) const;
    void send_raw(const Bytes& payload) { transport_.send(payload); }
    // First answer to (session, sequence, opcode) that arrived at or after from_index
    Answer find_answer(uint16_t session, uint16_t sequence, uint8_t opcode, size_t from_index) const;
    Answer wait_answer(uint16_t session, uint16_t sequence, uint8_t opcode, size_t from_index, int64_t limit_fs);
    Answer wait_open(uint32_t tag, size_t from_index, int64_t limit_fs);
    size_t mark() const { return inbox_.size(); }

    // Session
    uint32_t new_tag();
    void seed_tags(uint32_t seed) { tag_seed_ = seed ? seed : 1; }
    Answer open(uint16_t first_sequence = 0);
    Answer open_with(uint32_t tag, uint16_t first_sequence);
    bool session_open() const { return open_; }
    uint16_t session() const { return session_; }
    uint16_t next_sequence() const { return next_; }
    uint32_t tag() const { return tag_; }

    // Sequenced requests; BUSY and STALE come back to the caller
    Answer read(uint32_t address, uint16_t count, std::vector<uint32_t>* words = nullptr);
    uint32_t read_word(uint32_t address, bool* ok = nullptr);
    Answer write(uint32_t address, const std::vector<uint32_t>& words);
    Answer command(uint32_t bits) { return write(0x00002, {bits}); }
    // One sequenced request sent once without waiting, its sequence returned. Its answer is left in
    // the inbox; rewind to its sequence if it was not executed.
    uint16_t post(uint8_t opcode, uint32_t argument, uint16_t count, const std::vector<uint32_t>& words = {});
    void rewind(uint16_t sequence) { next_ = sequence; }

    // Block writes of (address, data) pairs, grouped into runs of consecutive
    // addresses, with up to kWindow requests outstanding; BUSY waits for the commit
    bool write_blocks(const std::vector<std::pair<uint32_t, uint32_t>>& writes, std::string* why = nullptr);

    // Readout of a record range with resend of missing ranges
    Readout readout(uint32_t record, uint32_t offset, uint32_t length, int passes = 4);
    // Readout request alone; its answer, and the data frames through data_frames()
    Answer readout_request(uint32_t record, uint32_t offset, uint32_t length, uint16_t* sequence = nullptr);
    std::vector<Answer> data_frames(uint16_t session, uint16_t sequence, size_t from_index) const;

    // Counters
    uint64_t sent = 0;
    uint64_t resends = 0;
    uint64_t busy_answers = 0;
    uint64_t stale_answers = 0;
    uint64_t dropped_datagrams = 0;   // not a valid protocol datagram
    std::function<void(const std::string&)> log;

private:
    Answer sequenced(uint8_t opcode, uint32_t argument, uint16_t count, const std::vector<uint32_t>& words);
    void note(const std::string& text) {
        if (log)
            log(text);
    }

    HostTransport& transport_;
    std::vector<Answer> inbox_;
    bool open_ = false;
    uint16_t session_ = 0;
    uint16_t next_ = 0;
    uint32_t tag_ = 0;
    uint32_t tag_seed_ = 0x2545F491u;
};

}  // namespace hosttb
