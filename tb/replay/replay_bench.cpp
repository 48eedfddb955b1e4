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
    uint32_t word0 = 0;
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
    uint32_t head_word0_ = 0;
    uint64_t head_cycle_ = 0;
    unsigned head_wait_ = 0;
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

void Bench::mismatch(uint64_t cycle, const std::string& what) { throw Mismatch{cycle, what}; }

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
    dut_->cpl_word_index = 0;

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
    if (dut_->cpl_ack_valid && dut_->cpl_ack_ready) {
        ++ack_index_;
        if (head_word0_ != 0) records.push_back({head_cycle_, head_word0_});
        head_word0_ = 0;
        head_wait_ = 3;
    }

    // The head record's word 0 is shown a cycle after it is counted. After an
    // acknowledgement the old word can still be on cpl_word, so wait it out.
    if (head_wait_ != 0) {
        --head_wait_;
    } else if (dut_->cpl_count != 0 && dut_->cpl_word != 0 && head_word0_ == 0) {
        head_word0_ = dut_->cpl_word;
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
    }
    finish();
}

void Bench::finish() {
    uint64_t end = capture_.cycles;
    if (head_word0_ != 0) records.push_back({head_cycle_, head_word0_});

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
        unsigned status = field(records[i].word0, 8, 8);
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
        unsigned hardware = field(records[r].word0, 8, 8);
        bool ran = (records[r].word0 >> 18) & 1;
        unsigned model = model_status_[r];
        if (model != 0 && (hardware != model || ran))
            mismatch(records[r].cycle, std::string("completion status ") + replay::status_name(hardware) +
                                           ", the model rejects the request with " + replay::status_name(model));
    }
    for (const Region& region : regions_) {
        bool success = field(records[region.request].word0, 8, 8) == 0;
        if (success && region.written != region.length)
            mismatch(end, "output element at " + std::to_string(region.first) + " got " +
                              std::to_string(region.written) + " of its " + std::to_string(region.length) + " bytes");
    }
}

Options parse_options(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--shift" && i + 1 < argc) options.shift = unsigned(std::atoi(argv[++i]));
        else if (argument == "--corrupt-read-beat" && i + 1 < argc) options.corrupt_read_beat = std::atoll(argv[++i]);
        else if (argument == "--name" && i + 1 < argc) options.name = argv[++i];
        else if (!argument.empty() && argument[0] == '+') continue;  // simulator plusargs
        else if (options.folder.empty() && argument[0] != '-') options.folder = argument;
        else {
            std::fprintf(stderr, "usage: replay_bench [--shift N] [--corrupt-read-beat N] [--name NAME] CAPTURE_FOLDER\n");
            std::exit(EXIT_UNDECIDED);
        }
    }
    if (options.folder.empty()) {
        std::fprintf(stderr, "usage: replay_bench [--shift N] [--corrupt-read-beat N] [--name NAME] CAPTURE_FOLDER\n");
        std::exit(EXIT_UNDECIDED);
    }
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
        unsigned status = bench.records.empty() ? 0 : field(bench.records[0].word0, 8, 8);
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
