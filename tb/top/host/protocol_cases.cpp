// Replay of the host protocol cases

#include "protocol_cases.hpp"

#include <deque>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace hosttb {

namespace {

struct Frame {
    Bytes bytes;
    bool open = false;
    uint32_t tag = 0;
    uint16_t session = 0;
    uint16_t sequence = 0;
    uint8_t opcode = 0;
};

std::vector<std::string> split(const std::string& text) {
    std::istringstream stream(text);
    std::vector<std::string> words;
    for (std::string word; stream >> word;)
        words.push_back(word);
    return words;
}

std::string trim(const std::string& text) {
    const size_t first = text.find_first_not_of(" \t");
    const size_t last = text.find_last_not_of(" \t\r\n");
    return first == std::string::npos ? "" : text.substr(first, last - first + 1);
}

bool number(const std::string& text, uint64_t& value) {
    if (text.empty())
        return false;
    try {
        size_t used = 0;
        value = std::stoull(text, &used, 0);
        return used == text.size();
    } catch (...) {
        return false;
    }
}

// Value of key=value in a list of words, or the empty string
std::string field(const std::vector<std::string>& words, const std::string& key) {
    for (const auto& word : words)
        if (word.rfind(key + "=", 0) == 0)
            return word.substr(key.size() + 1);
    return "";
}

class Runner {
public:
    Runner(HostClient& client, CaseTarget& target, const std::function<void(const std::string&)>& log, CaseResult& result)
        : client_(client), target_(target), log_(log), result_(result) {}

    void line(int number_in_file, const std::string& text);

private:
    void fail(const std::string& text) {
        result_.failed++;
        result_.failures.push_back("line " + std::to_string(line_) + ": " + text);
        log_("  FAIL " + result_.name + " line " + std::to_string(line_) + ": " + text);
    }
    void pass() { result_.passed++; }

    bool operation(const std::vector<std::string>& words, size_t at, uint16_t session, uint16_t sequence, Frame& frame);
    void expect(const std::string& name, const Frame& frame, size_t from, const std::string& outcome);
    bool expect_one(const Answer& answer, const std::string& outcome, std::string& why);
    bool value_of(const std::string& text, uint64_t& value);
    void repeat(uint64_t count, const std::vector<std::string>& words, const std::string& outcome);

    HostClient& client_;
    CaseTarget& target_;
    const std::function<void(const std::string&)>& log_;
    CaseResult& result_;
    int line_ = 0;
    std::map<std::string, uint16_t> sessions_;
    std::map<std::string, uint16_t> last_sequence_;
    std::map<std::string, Frame> frames_;
    std::map<std::string, Answer> answers_;
    uint64_t slow_step_ = 0;
    uint16_t last_session_ = 0;
    uint16_t last_sent_ = 0;
};

bool Runner::operation(const std::vector<std::string>& words, size_t at, uint16_t session, uint16_t sequence,
                       Frame& frame) {
    if (at >= words.size())
        return false;
    const std::string& op = words[at];
    uint64_t address = 0, data = 0;
    frame.session = session;
    frame.sequence = sequence;
    if (op == "read" && at + 1 < words.size() && number(words[at + 1], address)) {
        frame.opcode = kRead;
        frame.bytes = client_.request(kRead, session, sequence, uint32_t(address), 1);
        return true;
    }
    if ((op == "write" || op == "shadow") && at + 2 < words.size() && number(words[at + 1], address) &&
        number(words[at + 2], data)) {
        frame.opcode = kWrite;
        frame.bytes = client_.request(kWrite, session, sequence, uint32_t(address), 1, {uint32_t(data)});
        return true;
    }
    if (op == "command" && at + 1 < words.size() && number(words[at + 1], data)) {
        frame.opcode = kWrite;
        frame.bytes = client_.request(kWrite, session, sequence, 0x00002, 1, {uint32_t(data)});
        return true;
    }
    return false;
}

bool Runner::value_of(const std::string& text, uint64_t& value) {
    if (number(text, value))
        return true;
    if (text.size() > 1 && text[0] == 'N') {
        auto found = answers_.find("r" + text.substr(1));
        if (found == answers_.end() || found->second.message.words.empty())
            return false;
        value = found->second.message.words[0];
        return true;
    }
    if (text == "50(m+1)" || text == "50(m+2)") {
        value = 50 * (slow_step_ + (text == "50(m+1)" ? 1 : 2));
        return true;
    }
    return false;
}

// One outcome of a frame just sent; the text may hold alternatives a | b
void Runner::expect(const std::string& name, const Frame& frame, size_t from, const std::string& outcome) {
    if (outcome.empty()) {
        pass();
        return;
    }
    std::vector<std::string> choices;
    std::string rest = outcome;
    for (size_t bar; (bar = rest.find('|')) != std::string::npos; rest = rest.substr(bar + 1))
        choices.push_back(trim(rest.substr(0, bar)));
    choices.push_back(trim(rest));

    // Wait for an answer, or the full time when none may come
    bool allows_none = false;
    for (const auto& choice : choices)
        allows_none |= choice == "none";
    Answer answer;
    if (frame.open)
        answer = client_.wait_open(frame.tag, from, allows_none ? target_.none_wait_fs : target_.answer_wait_fs);
    else
        answer = client_.wait_answer(frame.session, frame.sequence, frame.opcode, from,
                                     allows_none ? target_.none_wait_fs : target_.answer_wait_fs);
    if (!name.empty() && answer.received && !answers_.count(name))
        answers_[name] = answer;

    std::string why, reasons;
    for (const auto& choice : choices) {
        if (choice == "none") {
            if (!answer.received) {
                pass();
                return;
            }
            reasons += " [none: an answer came with status " + std::string(status_name(answer.message.status)) + "]";
            continue;
        }
        if (!answer.received) {
            reasons += " [" + choice + ": no answer]";
            continue;
        }
        if (expect_one(answer, choice, why)) {
            pass();
            return;
        }
        reasons += " [" + choice + ": " + why + "]";
    }
    fail((name.empty() ? std::string("request") : name) + " ->" + reasons);
}

bool Runner::expect_one(const Answer& answer, const std::string& outcome, std::string& why) {
    const auto words = split(outcome);
    const Message& message = answer.message;
    if (words.empty()) {
        why = "no outcome";
        return false;
    }
    const std::string& kind = words[0];

    if (kind == "open") {
        if (message.opcode != (kOpen | 0x80) || message.status != kOk) {
            why = "open answer with status " + std::string(status_name(message.status));
            return false;
        }
        uint64_t first = 0;
        const std::string first_text = field(words, "first");
        if (!first_text.empty() && (!number(first_text, first) || message.sequence != first)) {
            why = "first sequence " + std::to_string(message.sequence);
            return false;
        }
        const std::string name = field(words, "session");
        auto known = sessions_.find(name);
        if (known != sessions_.end()) {
            if (known->second != message.session) {
                why = "session " + std::to_string(message.session) + ", " + name + " is " + std::to_string(known->second);
                return false;
            }
            return true;
        }
        for (const auto& [other, session] : sessions_)
            if (session == message.session) {
                why = "session " + std::to_string(message.session) + " is " + other + " again";
                return false;
            }
        sessions_[name] = message.session;
        return true;
    }
    if (kind == "replay") {
        auto stored = words.size() > 1 ? answers_.find(words[1]) : answers_.end();
        if (stored == answers_.end()) {
            why = "no stored answer to compare";
            return false;
        }
        if (stored->second.raw != answer.raw) {
            why = "answer differs from the stored one";
            return false;
        }
        return true;
    }

    const int wanted = kind == "ok" ? kOk : kind == "busy" ? kBusy : kind == "stale" ? kStale : -1;
    if (wanted < 0) {
        why = "outcome not understood";
        return false;
    }
    if (message.status != wanted) {
        why = "status " + std::string(status_name(message.status));
        return false;
    }
    for (size_t index = 1; index < words.size(); index++) {
        const std::string& check = words[index];
        const size_t mark = check.find_first_of("=>");
        if (mark == std::string::npos) {
            why = "check not understood: " + check;
            return false;
        }
        const std::string key = check.substr(0, mark), text = check.substr(mark + 1);
        uint64_t value = 0;
        if (!value_of(text, value)) {
            why = "value not understood: " + text;
            return false;
        }
        if (message.words.empty()) {
            why = "answer without data";
            return false;
        }
        const uint32_t data = message.words[0];
        bool good = false;
        if (key == "data")
            good = check[mark] == '=' ? data == uint32_t(value) : data > uint32_t(value);
        else if (key.size() > 3 && key.rfind("bit", 0) == 0 && check[mark] == '=')
            good = ((data >> std::stoi(key.substr(3))) & 1) == value;
        else {
            why = "check not understood: " + check;
            return false;
        }
        if (!good) {
            why = check + " against data " + std::to_string(data);
            return false;
        }
    }
    return true;
}

void Runner::repeat(uint64_t count, const std::vector<std::string>& words, const std::string& outcome) {
    // repeat N send S seq=next op
    if (words.size() < 5 || words[2] != "send" || !sessions_.count(words[3]) || field(words, "seq") != "next") {
        fail("repeat step not understood");
        return;
    }
    const std::string session_name = words[3];
    const uint16_t session = sessions_[session_name];
    uint16_t sequence = uint16_t(last_sequence_[session_name] + 1);
    if (trim(outcome) != "ok") {
        fail("repeat supports the outcome ok only");
        return;
    }
    log_("  " + std::to_string(count) + " requests from sequence " + std::to_string(sequence));

    // Keep up to a window of requests in flight, oldest first
    std::deque<std::pair<Frame, size_t>> flight;
    uint64_t sent = 0, answered = 0;
    while (answered < count) {
        while (sent < count && flight.size() < size_t(kWindow)) {
            Frame frame;
            if (!operation(words, 5, session, sequence, frame)) {
                fail("repeat operation not understood");
                return;
            }
            flight.push_back({frame, client_.mark()});
            client_.send_raw(frame.bytes);
            sent++;
            sequence++;
        }
        const auto& [frame, from] = flight.front();
        const Answer answer = client_.wait_answer(frame.session, frame.sequence, frame.opcode, from, target_.answer_wait_fs);
        if (!answer.ok()) {
            fail("repeat request " + std::to_string(answered) + " (sequence " + std::to_string(frame.sequence) + ") " +
                 (answer.received ? std::string("answered ") + status_name(answer.message.status) : "not answered"));
            return;
        }
        flight.pop_front();
        answered++;
        if (answered % 8192 == 0)
            log_("  " + std::to_string(answered) + " answered");
    }
    last_sequence_[session_name] = uint16_t(sequence - 1);
    pass();
}

void Runner::line(int number_in_file, const std::string& text) {
    line_ = number_in_file;
    const std::string body = trim(text);
    if (body.empty() || body[0] == '#')
        return;
    std::string step = body, outcome;
    const size_t arrow = body.find("->");
    if (arrow != std::string::npos) {
        step = trim(body.substr(0, arrow));
        outcome = trim(body.substr(arrow + 2));
    }
    const auto words = split(step);
    if (words.size() > 1 && words[0] == "send" && target_.outcomes.count(words[1])) {
        log_("  " + words[1] + ": outcome " + target_.outcomes.at(words[1]) + " instead of " + outcome);
        outcome = target_.outcomes.at(words[1]);
    }
    result_.steps++;
    const std::string& kind = words[0];

    if (kind == "open") {
        // open [name] tag=T first=Q
        std::string name = (words.size() > 1 && words[1].find('=') == std::string::npos) ? words[1] : "";
        uint64_t tag = 0, first = 0;
        if (!number(field(words, "tag"), tag) || !number(field(words, "first"), first)) {
            fail("open without tag or first");
            return;
        }
        Frame frame;
        frame.open = true;
        frame.tag = uint32_t(tag);
        frame.opcode = kOpen;
        frame.sequence = uint16_t(first);
        frame.bytes = client_.request(kOpen, 0, uint16_t(first), uint32_t(tag), 0);
        if (!name.empty())
            frames_[name] = frame;
        const size_t from = client_.mark();
        client_.send_raw(frame.bytes);
        expect(name, frame, from, outcome);
        return;
    }
    if (kind == "send") {
        // send name S seq=Q op
        if (words.size() < 5 || !sessions_.count(words[2])) {
            fail("send of a session that no open named");
            return;
        }
        uint64_t sequence = 0;
        if (!number(field(words, "seq"), sequence)) {
            fail("send without seq");
            return;
        }
        Frame frame;
        if (!operation(words, 4, sessions_[words[2]], uint16_t(sequence), frame)) {
            fail("operation not understood");
            return;
        }
        frames_[words[1]] = frame;
        last_sequence_[words[2]] = uint16_t(sequence);
        last_session_ = frame.session;
        last_sent_ = frame.sequence;
        const size_t from = client_.mark();
        client_.send_raw(frame.bytes);
        expect(words[1], frame, from, outcome);
        return;
    }
    if (kind == "again") {
        if (words.size() < 2 || !frames_.count(words[1])) {
            fail("again of a frame that was never sent");
            return;
        }
        const Frame frame = frames_[words[1]];
        const size_t from = client_.mark();
        client_.send_raw(frame.bytes);
        expect("", frame, from, outcome);
        return;
    }
    if (kind == "repeat") {
        uint64_t count = 0;
        if (words.size() < 2 || !number(words[1], count)) {
            fail("repeat without a count");
            return;
        }
        repeat(count, words, outcome);
        return;
    }
    if (kind == "wait") {
        uint64_t value = 0;
        if (words.size() == 3 && words[2] == "us" && number(words[1], value)) {
            target_.wait(int64_t(value) * kUsFs);
            pass();
        } else if (words.size() == 3 && words[1] == "offset" && number(words[2], value)) {
            if (target_.wait_offset(int(value), &slow_step_))
                pass();
            else
                fail("offset " + std::to_string(value) + " never came");
        } else if (words.size() == 2 && words[1] == "boundary") {
            if (target_.wait_boundary())
                pass();
            else
                fail("no slow-step boundary");
        } else if (words.size() == 3 && words[1] == "reset" && words[2] == "released") {
            if (target_.wait_reset_released())
                pass();
            else
                fail("the reset did not end");
        } else {
            fail("wait step not supported here: " + step);
        }
        return;
    }
    if (kind == "reset" && words.size() == 2 && words[1] == "solve_clk") {
        if (target_.reset_register_domain(last_session_, uint16_t(last_sent_ + 1)))
            pass();
        else
            fail("the solve_clk reset did not start");
        return;
    }
    fail("step not supported by the host replay: " + step);
}

}  // namespace

std::map<std::string, std::string> pin_outcomes(const std::string& case_name) {
    // A request needs at least 0.67 us on the wire and a solve_clk reset lasts 206 ns, so the request
    // sent after the reset pulse can reach the port after the reset and be answered STALE
    if (case_name == "host_register_reset.txt")
        return {{"r3", "none | stale"}};
    return {};
}

CaseResult run_case(const std::string& path, HostClient& client, CaseTarget& target,
                    const std::function<void(const std::string&)>& log) {
    CaseResult result;
    std::ifstream file(path);
    if (!file) {
        result.name = path;
        result.failed = 1;
        result.failures.push_back("cannot open " + path);
        log("  FAIL cannot open " + path);
        return result;
    }
    std::vector<std::string> lines;
    for (std::string text; std::getline(file, text);)
        lines.push_back(text);
    result.name = path.substr(path.find_last_of('/') + 1);
    if (!lines.empty() && lines[0].rfind("# ", 0) == 0)
        log("  " + result.name + ": " + lines[0].substr(2));
    Runner runner(client, target, log, result);
    for (size_t index = 0; index < lines.size(); index++)
        runner.line(int(index + 1), lines[index]);
    if (result.steps == 0) {
        result.failed++;
        result.failures.push_back("no steps");
    }
    return result;
}

}  // namespace hosttb
