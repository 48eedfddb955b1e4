// Replay of one capture folder on ec_subsystem alone, with behavioral memories
#include "Vec_subsystem.h"
#include "verilated.h"

#include "gdg_model.hpp"
#include "replay_capture.hpp"

#include <array>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

using replay::Capture;
using replay::FormatError;
using replay::Response;
using replay::Source;

namespace {

constexpr int EXIT_MISMATCH = 1;
constexpr int EXIT_UNDECIDED = 2;
constexpr uint64_t MAX_LEAD_IN = 10000000;
constexpr int64_t HK_DIVIDE = 50;

struct Mismatch {
    uint64_t cycle = 0;
    std::string what;
};

struct Options {
    std::string folder;
    std::string name;
    unsigned shift = 0;
    uint64_t corrupt_read_beat = 0;
    int wrong_model_word = -1;
};

struct ReadRequest {
    uint32_t beat_address = 0;
    unsigned beats = 0;
    uint64_t order = 0;
};

struct Burst {
    bool active = false;
    unsigned tag = 0;
    bool err = false;
    ReadRequest request;
    unsigned beat = 0;
};

struct WriteBurst {
    bool active = false;
    uint32_t beat_address = 0;
    unsigned beats = 0;
    unsigned tag = 0;
    unsigned beat = 0;
};

struct Message {
    bool active = false;
    uint32_t address = 0;
    unsigned length = 0;
    unsigned id = 0;
    unsigned beat = 0;
    unsigned bytes = 0;
};

struct Record {
    uint64_t cycle = 0;
    gdg::CompletionWords words{};
    bool acknowledged = false;
    uint16_t acknowledgement = 0;
};

// What the model knows of a request's record before the replay
struct Expected {
    uint8_t tag = 0;
    gdg::Status status = gdg::Status::SUCCESS;
    std::vector<uint32_t> checksums;
};

uint32_t field(uint64_t value, unsigned low, unsigned width) {
    return uint32_t(value >> low) & uint32_t((uint64_t(1) << width) - 1);
}

bool probe_bit(uint32_t probe, unsigned bit) { return (probe >> bit) & 1; }

class Bench {
public:
    Bench(const Options& options, const Capture& capture)
        : options_(options), capture_(capture), dut_(new Vec_subsystem) {
        for (const replay::MemoryLine& line : capture_.memory) memory_.write(line.address, line.bytes.data(), line.bytes.size());
        index_responses();
        expand_runs();
        run_model();
    }

    ~Bench() { dut_->final(); }

    void run();

    // Results for the summary line
    uint64_t cycles() const { return capture_.cycles; }
    unsigned read_bursts = 0;
    unsigned write_bursts = 0;
    unsigned messages = 0;
    unsigned overtakes = 0;
    uint64_t bytes_checked = 0;
    std::vector<Record> records;

private:
    void index_responses();
    void expand_runs();
    uint32_t probe_at(int64_t cycle) const;
    void reset();
    void drive(int64_t cycle, uint64_t compare_cycle);
    void compare(uint64_t cycle, uint32_t probe);
    void observe(uint64_t cycle);
    void finish();
    void run_model();
    void check_byte(uint64_t cycle, int port, uint32_t address, uint8_t value, const std::string& signal);
    void check_outputs();
    void check_records();
    [[noreturn]] void mismatch(uint64_t cycle, const std::string& what);
    [[noreturn]] void undecided(uint64_t cycle, const std::string& what);

    const Response* response_at(Source source, unsigned unit, int64_t cycle) const;

    Options options_;
    const Capture& capture_;
    std::unique_ptr<Vec_subsystem> dut_;
    gdg::SparseMemory memory_{gdg::HOST_BYTES};

    std::vector<uint32_t> probes_;
    std::map<std::tuple<int, unsigned, uint64_t>, const Response*> responses_;
    std::set<const Response*> used_responses_;

    size_t descriptor_index_ = 0;
    size_t ack_index_ = 0;
    std::array<Burst, 2> bursts_;
    std::array<WriteBurst, 2> writes_;
    std::array<Message, 2> outgoing_;
    std::array<std::map<unsigned, std::deque<ReadRequest>>, 2> open_reads_;
    std::array<std::multiset<unsigned>, 2> open_writes_;
    std::array<std::multiset<unsigned>, 2> open_messages_;
    gdg::CompletionWords head_words_{};
    bool head_read_ = false;
    int read_index_ = -1;   // cpl_word_index driven in this cycle
    int shown_index_ = -1;  // index whose word cpl_word shows in this cycle
    uint64_t head_cycle_ = 0;
    unsigned head_wait_ = 0;
    bool asserted_ = false;
    uint64_t assertion_cycle_ = 0;
    uint64_t read_order_ = 0;
    uint64_t read_beats_ = 0;
    unsigned inject_value_ = 0;
    bool injected_ = false;

    struct Region {
        int port;  // -1 for host memory
        uint64_t first;
        uint64_t length;
        size_t request;
        uint64_t written;
    };
    gdg::Model model_;
    std::vector<unsigned> model_status_;
    std::vector<Expected> expected_;
    std::vector<Region> regions_;
};

void Bench::index_responses() {
    for (const Response& response : capture_.responses) {
        auto key = std::make_tuple(int(response.source), response.unit, response.cycle);
        if (!responses_.emplace(key, &response).second)
            undecided(response.cycle, "two response entries of one source in cycle, line " +
                                          std::to_string(response.line));
        if (response.cycle >= capture_.cycles)
            undecided(response.cycle, "response entry after the last run, line " + std::to_string(response.line));
    }
}

void Bench::expand_runs() {
    probes_.reserve(capture_.cycles);
    for (const replay::Run& run : capture_.runs) probes_.insert(probes_.end(), run.length, run.probe);

    uint32_t first = probes_[0];
    if (!probe_bit(first, replay::PROBE_DESC_VALID) || !probe_bit(first, replay::PROBE_DESC_READY))
        undecided(0, "the first run does not start with a descriptor word accepted");
}

// Cycles before the trigger hold the first run's levels with every valid low
uint32_t Bench::probe_at(int64_t cycle) const {
    if (cycle >= 0) return probes_[size_t(cycle)];
    uint32_t levels = (1u << replay::PROBE_MEM_REQ_READY0) | (1u << replay::PROBE_MEM_REQ_READY1) |
                      (1u << replay::PROBE_MSG_READY0) | (1u << replay::PROBE_MSG_READY1) |
                      (3u << replay::PROBE_LINK_UP);
    return probes_[0] & levels;
}

const Response* Bench::response_at(Source source, unsigned unit, int64_t cycle) const {
    if (cycle < 0) return nullptr;
    auto found = responses_.find(std::make_tuple(int(source), unit, uint64_t(cycle)));
    return found == responses_.end() ? nullptr : found->second;
}

void Bench::mismatch(uint64_t cycle, const std::string& what) {
    std::string after = asserted_ ? ", after an RTL assertion failed in cycle " + std::to_string(assertion_cycle_) : "";
    throw Mismatch{cycle, what + after};
}

void Bench::undecided(uint64_t cycle, const std::string& what) {
    throw FormatError("cycle " + std::to_string(cycle) + ": " + what);
}

void Bench::reset() {
    dut_->clk = 0;
    dut_->rst = 1;
    dut_->hk_tick = 0;
    dut_->eval();
    for (int i = 0; i < 4; ++i) {
        dut_->clk = 1;
        dut_->eval();
        dut_->clk = 0;
        dut_->eval();
    }
    dut_->rst = 0;
    dut_->eval();
}

// Inputs of one cycle. 'cycle' is the capture cycle whose inputs are driven,
// which trails the compared cycle by the shift option.
void Bench::drive(int64_t cycle, uint64_t compare_cycle) {
    uint32_t probe = probe_at(cycle);

    // descriptor words
    dut_->desc_valid = probe_bit(probe, replay::PROBE_DESC_VALID);
    if (dut_->desc_valid) {
        if (descriptor_index_ >= capture_.descriptor_words.size())
            undecided(compare_cycle, "desc_valid with no descriptor word left in inputs.txt");
        dut_->desc_data = capture_.descriptor_words[descriptor_index_];
        dut_->desc_last = descriptor_index_ % replay::DESCRIPTOR_WORDS == replay::DESCRIPTOR_WORDS - 1;
    } else {
        dut_->desc_data = 0;
        dut_->desc_last = 0;
    }

    // completion acknowledgements
    dut_->cpl_ack_valid = probe_bit(probe, replay::PROBE_CPL_ACK_VALID);
    if (dut_->cpl_ack_valid) {
        if (ack_index_ >= capture_.acks.size())
            undecided(compare_cycle, "cpl_ack_valid with no acknowledgement left in inputs.txt");
        dut_->cpl_ack_sequence = capture_.acks[ack_index_];
    }
    dut_->cpl_word_index = read_index_ >= 0 ? unsigned(read_index_) : 0;

    // memory channels
    dut_->mem_req_ready = (probe_bit(probe, replay::PROBE_MEM_REQ_READY0) ? 1 : 0) |
                          (probe_bit(probe, replay::PROBE_MEM_REQ_READY1) ? 2 : 0);

    unsigned rd_valid = 0;
    unsigned rd_last = 0;
    unsigned rd_err = 0;
    unsigned rd_tag = 0;
    for (unsigned c = 0; c < 2; ++c) {
        Burst& burst = bursts_[c];
        bool valid = probe_bit(probe, replay::PROBE_MEM_RD_VALID + c);
        const Response* start = response_at(Source::READ, c, cycle);

        if (start) {
            used_responses_.insert(start);
            if (!valid) undecided(compare_cycle, "read response entry without mem_rd_valid");
            if (burst.active)
                mismatch(compare_cycle, "channel " + std::to_string(c) + " read burst tag " + std::to_string(start->tag) +
                                            " starts while tag " + std::to_string(burst.tag) + " has " +
                                            std::to_string(burst.request.beats - burst.beat) + " beats left");
            auto open = open_reads_[c].find(start->tag);
            if (open == open_reads_[c].end() || open->second.empty())
                mismatch(compare_cycle, "channel " + std::to_string(c) + " read data for tag " + std::to_string(start->tag) +
                                            ", which the subsystem has not requested");
            // a burst that overtakes an older read still open on the other channel
            for (const auto& [other_tag, queue] : open_reads_[1 - c]) {
                if (!queue.empty() && queue.front().order < open->second.front().order) {
                    ++overtakes;
                    break;
                }
            }

            burst.active = true;
            burst.tag = start->tag;
            burst.err = start->status & 1;
            burst.request = open->second.front();
            burst.beat = 0;
            open->second.pop_front();
            ++read_bursts;
        }

        if (valid && !burst.active) undecided(compare_cycle, "mem_rd_valid with no read burst under way");
        if (!valid && burst.active)
            mismatch(compare_cycle, "channel " + std::to_string(c) + " read burst tag " + std::to_string(burst.tag) +
                                        " ends after " + std::to_string(burst.beat) + " of " +
                                        std::to_string(burst.request.beats) + " beats");

        for (unsigned w = 0; w < 4; ++w) dut_->mem_rd_data[4 * c + w] = 0;
        if (valid) {
            uint8_t beat[16];
            uint32_t beat_address = burst.request.beat_address + burst.beat;
            for (unsigned i = 0; i < 16; ++i) beat[i] = memory_.read8(replay::host_address(c, beat_address, i));

            // a flipped bit in every byte of one beat, to see the byte check fail
            if (++read_beats_ == options_.corrupt_read_beat) {
                for (uint8_t& byte : beat) byte ^= 1;
            }
            for (unsigned w = 0; w < 4; ++w) {
                uint32_t word;
                std::memcpy(&word, beat + 4 * w, 4);
                dut_->mem_rd_data[4 * c + w] = word;
            }
            rd_valid |= 1u << c;
            rd_tag |= burst.tag << (6 * c);
            rd_err |= unsigned(burst.err) << c;
            ++burst.beat;
            if (burst.beat == burst.request.beats) {
                rd_last |= 1u << c;
                burst.active = false;
            }
        }
    }
    dut_->mem_rd_valid = rd_valid;
    dut_->mem_rd_last = rd_last;
    dut_->mem_rd_err = rd_err;
    dut_->mem_rd_tag = rd_tag;

    unsigned wr_valid = 0;
    unsigned wr_tag = 0;
    unsigned wr_err = 0;
    for (unsigned c = 0; c < 2; ++c) {
        bool valid = probe_bit(probe, replay::PROBE_MEM_WR_RESP_VALID + c);
        const Response* response = response_at(Source::WRITE, c, cycle);
        if (valid != (response != nullptr))
            undecided(compare_cycle, "mem_wr_resp_valid and the write response entries disagree");
        if (!response) continue;
        used_responses_.insert(response);
        auto open = open_writes_[c].find(response->tag);
        if (open == open_writes_[c].end())
            mismatch(compare_cycle, "channel " + std::to_string(c) + " write response for tag " +
                                        std::to_string(response->tag) + " with no write burst of that tag finished");
        open_writes_[c].erase(open);
        wr_valid |= 1u << c;
        wr_tag |= response->tag << (6 * c);
        wr_err |= (response->status & 1) << c;
    }
    dut_->mem_wr_resp_valid = wr_valid;
    dut_->mem_wr_resp_tag = wr_tag;
    dut_->mem_wr_resp_err = wr_err;

    // Ethernet ports
    dut_->msg_ready = (probe_bit(probe, replay::PROBE_MSG_READY0) ? 1 : 0) |
                      (probe_bit(probe, replay::PROBE_MSG_READY1) ? 2 : 0);

    unsigned conf_valid = 0;
    unsigned conf_id = 0;
    unsigned conf_status = 0;
    for (unsigned p = 0; p < 2; ++p) {
        bool valid = probe_bit(probe, replay::PROBE_MSG_CONF_VALID + p);
        const Response* response = response_at(Source::CONF, p, cycle);
        if (valid != (response != nullptr))
            undecided(compare_cycle, "msg_conf_valid and the confirmation entries disagree");
        if (!response) continue;
        used_responses_.insert(response);
        auto open = open_messages_[p].find(response->tag);
        if (open == open_messages_[p].end())
            mismatch(compare_cycle, "port " + std::to_string(p) + " confirmation for message id " +
                                        std::to_string(response->tag) + ", which the subsystem has not sent");
        open_messages_[p].erase(open);
        conf_valid |= 1u << p;
        conf_id |= response->tag << (6 * p);
        conf_status |= response->status << (3 * p);
    }
    dut_->msg_conf_valid = conf_valid;
    dut_->msg_conf_id = conf_id;
    dut_->msg_conf_status = conf_status;

    dut_->link_up = (probe >> replay::PROBE_LINK_UP) & 3;

    // ECC_INJECT holds the last value written, and the arm is a one-cycle pulse
    const Response* inject = response_at(Source::INJECT, 0, cycle);
    if (inject) {
        used_responses_.insert(inject);
        inject_value_ = inject->tag;
        injected_ = true;
    }
    dut_->ecc_inject = inject_value_;
    dut_->ecc_inject_arm = inject != nullptr;
}

// Output handshakes against the probe vector
void Bench::compare(uint64_t cycle, uint32_t probe) {
    struct Output {
        const char* name;
        unsigned bit;
        unsigned value;
    };
    const Output outputs[] = {
        {"desc_ready", replay::PROBE_DESC_READY, dut_->desc_ready},
        {"cpl_ack_ready", replay::PROBE_CPL_ACK_READY, dut_->cpl_ack_ready},
        {"mem_req_valid[0]", replay::PROBE_MEM_REQ_VALID0, dut_->mem_req_valid & 1u},
        {"mem_req_valid[1]", replay::PROBE_MEM_REQ_VALID1, (dut_->mem_req_valid >> 1) & 1u},
        {"msg_valid[0]", replay::PROBE_MSG_VALID0, dut_->msg_valid & 1u},
        {"msg_valid[1]", replay::PROBE_MSG_VALID1, (dut_->msg_valid >> 1) & 1u},
    };
    for (const Output& output : outputs) {
        unsigned expected = probe_bit(probe, output.bit);
        if (output.value != expected)
            mismatch(cycle, std::string(output.name) + " is " + std::to_string(output.value) + ", the capture has " +
                                std::to_string(expected));
    }
}

// Transfers of the cycle, taken before the clock edge
void Bench::observe(uint64_t cycle) {
    if (dut_->desc_valid && dut_->desc_ready) ++descriptor_index_;
    // The bench reads the head record through cpl_word_index, which the trace does not
    // record and which changes nothing else, one word a cycle from the cycle after
    // cpl_count shows it. A word appears on cpl_word in the cycle after its index.
    if (dut_->cpl_ack_valid && dut_->cpl_ack_ready) {
        ++ack_index_;
        if (head_read_) {
            records.push_back({head_cycle_, head_words_, true, uint16_t(dut_->cpl_ack_sequence)});
        } else if (read_index_ >= 0 || shown_index_ >= 0) {
            undecided(cycle, "a completion record acknowledged before the bench could read all of it");
        }
        head_read_ = false;
        read_index_ = -1;
        shown_index_ = -1;
        head_wait_ = 3;
    }

    if (shown_index_ >= 0) {
        head_words_[size_t(shown_index_)] = dut_->cpl_word;
        head_read_ = shown_index_ == int(gdg::CPL_WORDS) - 1;
    }
    shown_index_ = read_index_;
    if (read_index_ >= 0) read_index_ = read_index_ + 1 < int(gdg::CPL_WORDS) ? read_index_ + 1 : -1;

    // After an acknowledgement the old head can still be on cpl_word, so wait it out
    if (head_wait_ != 0) {
        --head_wait_;
    } else if (dut_->cpl_count != 0 && !head_read_ && read_index_ < 0 && shown_index_ < 0) {
        read_index_ = 0;
        head_cycle_ = cycle;
    }

    for (unsigned c = 0; c < 2; ++c) {
        if (!((dut_->mem_req_valid >> c) & 1) || !((dut_->mem_req_ready >> c) & 1)) continue;
        uint32_t address = field(dut_->mem_req_addr, 22 * c, 22);
        unsigned beats = field(dut_->mem_req_beats, 4 * c, 4) + 1;
        unsigned tag = field(dut_->mem_req_tag, 6 * c, 6);
        bool write = (dut_->mem_req_write >> c) & 1;
        bool last = (dut_->mem_req_last >> c) & 1;
        WriteBurst& burst = writes_[c];

        if (!burst.active && !write) {
            if (!last) mismatch(cycle, "channel " + std::to_string(c) + " read request without mem_req_last");
            open_reads_[c][tag].push_back({address, beats, read_order_++});
            continue;
        }
        if (!burst.active) {
            burst.active = true;
            burst.beat_address = address;
            burst.beats = beats;
            burst.tag = tag;
            burst.beat = 0;
        } else if (!write) {
            mismatch(cycle, "channel " + std::to_string(c) + " read request inside a write burst");
        }

        uint32_t strobes = field(dut_->mem_req_strb, 16 * c, 16);
        for (unsigned i = 0; i < 16; ++i) {
            if (!((strobes >> i) & 1)) continue;
            uint32_t word = dut_->mem_req_data[4 * c + i / 4];
            check_byte(cycle, -1, replay::host_address(c, burst.beat_address + burst.beat, i), uint8_t(word >> (8 * (i % 4))),
                       "mem_req_data[" + std::to_string(c) + "] lane " + std::to_string(i));
        }
        ++burst.beat;
        if (last != (burst.beat == burst.beats))
            mismatch(cycle, "channel " + std::to_string(c) + " write burst tag " + std::to_string(burst.tag) +
                                " has mem_req_last at beat " + std::to_string(burst.beat) + " of " +
                                std::to_string(burst.beats));
        if (last) {
            burst.active = false;
            open_writes_[c].insert(burst.tag);
            ++write_bursts;
        }
    }

    for (unsigned p = 0; p < 2; ++p) {
        if (!((dut_->msg_valid >> p) & 1) || !((dut_->msg_ready >> p) & 1)) continue;
        Message& message = outgoing_[p];
        if (!message.active) {
            message.active = true;
            message.address = uint32_t(dut_->msg_addr >> (32 * p));
            message.length = field(dut_->msg_len, 11 * p, 11);
            message.id = field(dut_->msg_id, 6 * p, 6);
            message.beat = 0;
            message.bytes = 0;
        }
        uint32_t strobes = field(dut_->msg_strb, 16 * p, 16);
        uint32_t base = (message.address & ~15u) + 16 * message.beat;
        for (unsigned i = 0; i < 16; ++i) {
            if (!((strobes >> i) & 1)) continue;
            uint32_t word = dut_->msg_data[4 * p + i / 4];
            check_byte(cycle, int(p), base + i, uint8_t(word >> (8 * (i % 4))),
                       "msg_data[" + std::to_string(p) + "] lane " + std::to_string(i));
            ++message.bytes;
        }
        ++message.beat;
        if ((dut_->msg_last >> p) & 1) {
            if (message.bytes != message.length)
                mismatch(cycle, "port " + std::to_string(p) + " message id " + std::to_string(message.id) + " has " +
                                    std::to_string(message.bytes) + " bytes strobed and msg_len " +
                                    std::to_string(message.length));
            message.active = false;
            open_messages_[p].insert(message.id);
            ++messages;
        }
    }
}

void Bench::run() {
    reset();

    // The trace unit's cycle counter starts with the core reset, so the start
    // entry gives the idle cycles between reset and trigger. A very long wait
    // is cut short, keeping the housekeeping tick's phase.
    uint64_t lead_in = capture_.start_cycle;
    if (lead_in > MAX_LEAD_IN) lead_in = MAX_LEAD_IN - HK_DIVIDE + capture_.start_cycle % HK_DIVIDE;
    if (lead_in < 2) undecided(0, "start cycle " + std::to_string(lead_in) + " is inside the reset");

    for (int64_t cycle = -int64_t(lead_in); cycle < int64_t(capture_.cycles); ++cycle) {
        int64_t driven = cycle - int64_t(options_.shift);
        uint64_t compared = cycle < 0 ? 0 : uint64_t(cycle);
        int64_t since_reset = driven + int64_t(lead_in);

        dut_->clk = 0;
        dut_->hk_tick = since_reset >= HK_DIVIDE && since_reset % HK_DIVIDE == 0;
        drive(driven, compared);
        dut_->eval();
        if (cycle >= 0) compare(compared, probes_[size_t(cycle)]);
        observe(compared);
        dut_->clk = 1;
        dut_->eval();
        if (!asserted_ && Verilated::threadContextp()->errorCount() != 0) {
            asserted_ = true;
            assertion_cycle_ = compared;
        }
    }
    finish();
}

void Bench::finish() {
    uint64_t end = capture_.cycles;
    if (asserted_) mismatch(assertion_cycle_, "an RTL assertion failed (printed above)");
    if (head_read_) records.push_back({head_cycle_, head_words_, false, 0});
    else if (read_index_ >= 0 || shown_index_ >= 0)
        undecided(end, "the trace ends while the bench reads a completion record");

    std::string full = capture_.trace_status & 0x4 ? " (the trace memory filled)" : "";
    if (descriptor_index_ != capture_.descriptor_words.size())
        undecided(end, std::to_string(capture_.descriptor_words.size() - descriptor_index_) +
                           " descriptor words of inputs.txt were never taken" + full);
    if (ack_index_ != capture_.acks.size())
        undecided(end, std::to_string(capture_.acks.size() - ack_index_) + " acknowledgements of inputs.txt were never taken" + full);
    if (used_responses_.size() != capture_.responses.size())
        undecided(end, "response entries that no cycle used");

    size_t requests = capture_.descriptor_words.size() / replay::DESCRIPTOR_WORDS;
    if (records.size() != requests)
        mismatch(end, std::to_string(requests) + " requests posted and " + std::to_string(records.size()) +
                          " completion records seen within the trace" + full);

    // completion status against the host's
    std::istringstream results(capture_.parameters.at("result"));
    std::vector<unsigned> expected;
    std::string item;
    while (results >> item) {
        unsigned status = 0;
        if (!replay::parse_status(item, &status)) undecided(end, "unreadable result " + item + " in case.txt");
        expected.push_back(status);
    }
    if (expected.size() != records.size())
        undecided(end, "case.txt gives " + std::to_string(expected.size()) + " results for " +
                           std::to_string(records.size()) + " completions");
    for (size_t i = 0; i < records.size(); ++i) {
        unsigned status = field(records[i].words[0], 8, 8);
        if (status != expected[i])
            mismatch(records[i].cycle, std::string("completion status ") + replay::status_name(status) +
                                           ", the host saw " + replay::status_name(expected[i]));
    }

    // A single-bit error shows only in the count, so it must be the host's
    auto corrected = capture_.parameters.find("ecc_corrected");
    if (corrected == capture_.parameters.end()) {
        if (injected_) undecided(end, "an ECC_INJECT entry, and no ecc_corrected in case.txt");
    } else if (corrected->second != std::to_string(dut_->ecc_corrected_count)) {
        mismatch(end, "ECC_CORRECTED is " + std::to_string(dut_->ecc_corrected_count) + ", the host read " +
                          corrected->second);
    }

    check_outputs();
    check_records();
}

// The reference model runs every posted request on the captured memory image
// before the replay, so each byte can be checked in the cycle it leaves.
void Bench::run_model() {
    for (const replay::MemoryLine& line : capture_.memory) model_.host().write(line.address, line.bytes.data(), line.bytes.size());
    model_.set_link(0, probe_bit(probes_[0], replay::PROBE_LINK_UP));
    model_.set_link(1, probe_bit(probes_[0], replay::PROBE_LINK_UP + 1));

    size_t requests = capture_.descriptor_words.size() / replay::DESCRIPTOR_WORDS;
    for (size_t r = 0; r < requests; ++r) {
        gdg::DescriptorWords words;
        std::copy_n(capture_.descriptor_words.begin() + r * replay::DESCRIPTOR_WORDS, replay::DESCRIPTOR_WORDS,
                    words.begin());
        gdg::Status status = model_.run(words);
        model_status_.push_back(unsigned(status));
        expected_.push_back({model_.last_request().tag, status, model_.last_checksums()});
        if (status != gdg::Status::SUCCESS) continue;
        const gdg::Request& request = model_.last_request();
        for (const gdg::Element& element : request.outputs)
            regions_.push_back({request.to_peer() ? int(request.peer_port()) : -1, element.address, element.length, r, 0});
    }
}

void Bench::check_byte(uint64_t cycle, int port, uint32_t address, uint8_t value, const std::string& signal) {
    char hex[16];
    std::snprintf(hex, sizeof hex, "0x%08X", address);
    std::string where = port < 0 ? " host byte " : " remote byte ";
    Region* region = nullptr;
    for (Region& candidate : regions_) {
        uint64_t offset = (uint64_t(address) - candidate.first) & 0xFFFFFFFFu;
        if (candidate.port == port && offset < candidate.length) region = &candidate;
    }
    if (!region) mismatch(cycle, signal + where + hex + " is outside every output element");
    uint8_t expected = port < 0 ? model_.host().read8(address) : model_.peer(unsigned(port)).read8(address);
    if (value != expected)
        mismatch(cycle, signal + where + hex + " is " + std::to_string(value) + ", the model has " +
                            std::to_string(expected));
    ++region->written;
    ++bytes_checked;
}

// Completion status against the model's dispatch checks, and whole outputs
void Bench::check_outputs() {
    uint64_t end = capture_.cycles;
    for (size_t r = 0; r < records.size(); ++r) {
        unsigned hardware = field(records[r].words[0], 8, 8);
        bool ran = (records[r].words[0] >> 18) & 1;
        unsigned model = model_status_[r];
        if (model != 0 && (hardware != model || ran))
            mismatch(records[r].cycle, std::string("completion status ") + replay::status_name(hardware) +
                                           ", the model rejects the request with " + replay::status_name(model));
    }
    for (const Region& region : regions_) {
        bool success = field(records[region.request].words[0], 8, 8) == 0;
        if (success && region.written != region.length)
            mismatch(end, "output element at " + std::to_string(region.first) + " got " +
                              std::to_string(region.written) + " of its " + std::to_string(region.length) + " bytes");
    }
}

// Every word of every record against the model's record of the same tag. The status is
// the one already checked against the host's, since the model cannot see errors that
// arise while a request runs, and that status decides the checksum words. The engine
// is left out, and the sequence number must be the one the host acknowledged.
void Bench::check_records() {
    // the host's checksum words, one item per record in the order it read them
    auto host = capture_.parameters.find("checksums");
    if (host == capture_.parameters.end()) undecided(capture_.cycles, "no checksums in case.txt");
    std::istringstream items(host->second);
    std::vector<std::string> host_items;
    std::string item;
    while (items >> item) host_items.push_back(item);
    if (host_items.size() != records.size())
        undecided(capture_.cycles, "case.txt gives " + std::to_string(host_items.size()) + " checksum lists for " +
                                       std::to_string(records.size()) + " completions");

    for (const Record& record : records) {
        unsigned tag = field(record.words[0], 0, 8);
        const Expected* request = nullptr;
        for (const Expected& candidate : expected_) {
            if (candidate.tag != tag) continue;
            if (request) undecided(record.cycle, "two posted requests have tag " + std::to_string(tag));
            request = &candidate;
        }
        if (!request) mismatch(record.cycle, "completion record with tag " + std::to_string(tag) + ", which no posted request has");

        // A LINK_DOWN can come at dispatch or while the request runs, and only the
        // hardware knows which
        gdg::Status status = gdg::Status(field(record.words[0], 8, 8));
        bool ran = request->status == gdg::Status::SUCCESS;
        if (ran && status == gdg::Status::LINK_DOWN) ran = (record.words[0] >> 18) & 1;
        gdg::CompletionWords model = gdg::make_completion(request->tag, status, ran, 0, record.acknowledgement);
        gdg::fill_checksum_words(model, status, request->checksums);
        if (options_.wrong_model_word >= 0) model[size_t(options_.wrong_model_word)] ^= 0x100;

        char text[128];
        for (unsigned w = 0; w < gdg::CPL_WORDS; ++w) {
            uint32_t actual = record.words[w];
            bool matches = w == 1 && !record.acknowledged ? actual >> 16 == 0
                                                          : gdg::completion_word_matches(w, model[w], actual);
            if (!matches) {
                std::snprintf(text, sizeof text, "completion word %u of tag %u is 0x%08X, the model has 0x%08X", w, tag,
                              actual, model[w]);
                mismatch(record.cycle, text);
            }
        }

        // The replay agrees with the model, so a difference here is the board's
        const std::string& listed = host_items[size_t(&record - records.data())];
        std::vector<uint32_t> checksums;
        bool success = false;
        if (!replay::parse_checksums(listed, &checksums, &success))
            undecided(record.cycle, "unreadable checksums item " + listed + " in case.txt");
        if (success != (status == gdg::Status::SUCCESS) || (success && checksums.size() != request->checksums.size()))
            undecided(record.cycle, "checksums item " + listed + " in case.txt does not fit a " +
                                        replay::status_name(unsigned(status)) + " record with k = " +
                                        std::to_string(request->checksums.size()));
        for (size_t i = 0; i < checksums.size(); ++i) {
            if (record.words[2 + i] != checksums[i]) {
                std::snprintf(text, sizeof text, "completion word %zu of tag %u is 0x%08X, the host read 0x%08X", 2 + i,
                              tag, record.words[2 + i], checksums[i]);
                mismatch(record.cycle, text);
            }
        }
    }
}

[[noreturn]] void usage() {
    std::fprintf(stderr, "usage: replay_bench [--shift N] [--corrupt-read-beat N] [--wrong-model-word WORD] [--name NAME] "
                         "CAPTURE_FOLDER\n");
    std::exit(EXIT_UNDECIDED);
}

Options parse_options(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--shift" && i + 1 < argc) options.shift = unsigned(std::atoi(argv[++i]));
        else if (argument == "--corrupt-read-beat" && i + 1 < argc) options.corrupt_read_beat = std::atoll(argv[++i]);
        else if (argument == "--wrong-model-word" && i + 1 < argc) options.wrong_model_word = std::atoi(argv[++i]);
        else if (argument == "--name" && i + 1 < argc) options.name = argv[++i];
        else if (!argument.empty() && argument[0] == '+') continue;  // simulator plusargs
        else if (options.folder.empty() && argument[0] != '-') options.folder = argument;
        else usage();
    }
    if (options.folder.empty() || options.wrong_model_word >= int(gdg::CPL_WORDS)) usage();
    if (options.name.empty()) {
        std::string folder = options.folder;
        while (folder.size() > 1 && folder.back() == '/') folder.pop_back();
        size_t slash = folder.rfind('/');
        options.name = slash == std::string::npos ? folder : folder.substr(slash + 1);
    }
    return options;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);

    // A failed RTL assertion counts and the replay goes on, so the first boundary
    // difference is still found. Verilator would otherwise stop without a verdict.
    Verilated::errorLimit(1 << 30);
    Options options = parse_options(argc, argv);
    auto start = std::chrono::steady_clock::now();
    auto seconds = [&] {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    };

    Capture capture;
    try {
        capture = replay::read_capture(options.folder);
    } catch (const FormatError& error) {
        std::printf("UNDECIDED %s: %s\n", options.name.c_str(), error.what());
        return EXIT_UNDECIDED;
    }

    try {
        Bench bench(options, capture);
        bench.run();
        unsigned status = bench.records.empty() ? 0 : field(bench.records[0].words[0], 8, 8);
        std::printf("PASS %s cycles %llu entries %u reads %u writes %u messages %u overtakes %u bytes %llu status %s "
                    "seconds %.1f\n",
                    options.name.c_str(), (unsigned long long)bench.cycles(), capture.entries, bench.read_bursts,
                    bench.write_bursts, bench.messages, bench.overtakes, (unsigned long long)bench.bytes_checked,
                    replay::status_name(status), seconds());
        return 0;
    } catch (const Mismatch& mismatch) {
        std::printf("MISMATCH %s cycle %llu: %s (entries %u, seconds %.1f)\n", options.name.c_str(),
                    (unsigned long long)mismatch.cycle, mismatch.what.c_str(), capture.entries, seconds());
        return EXIT_MISMATCH;
    } catch (const FormatError& error) {
        std::printf("UNDECIDED %s: %s\n", options.name.c_str(), error.what());
        return EXIT_UNDECIDED;
    } catch (const std::exception& error) {
        std::printf("UNDECIDED %s: %s\n", options.name.c_str(), error.what());
        return EXIT_UNDECIDED;
    }
}
