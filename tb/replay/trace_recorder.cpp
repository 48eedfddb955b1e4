// Capture folders of one request on the subsystem and the trace unit, without the prototype
#include "Vrecorder_top.h"
#include "verilated.h"

#include "gdg_model.hpp"
#include "replay_capture.hpp"

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <sys/stat.h>
#include <vector>

namespace {

struct Options {
    std::string folder;
    unsigned k = 2;
    unsigned m = 1;
    unsigned destination = 0;
    uint64_t lost_mask = 0;  // 0 for an encode
    bool split = false;
    unsigned seed = 1;
    unsigned latency[2] = {12, 12};
    unsigned stall_percent[2] = {0, 0};
    unsigned confirm_latency = 300;
    unsigned idle_before = 20;
    std::string rtl = "unknown";
    unsigned read_error = 0;   // the n-th read burst returns with err, 0 for none
    unsigned write_error = 0;  // the same for write responses
    unsigned conf_error = 0;   // the n-th confirmation gets conf_status
    unsigned conf_status = 0;
    int link_drop_port = -1;   // port whose link drops link_drop_cycle cycles after posting
    uint64_t link_drop_cycle = 0;
};

struct ReadBurst {
    uint64_t due;
    unsigned tag;
    uint32_t beat_address;
    unsigned beats;
    bool err;
};

struct Answer {
    uint64_t due;
    unsigned tag;
    unsigned status;
};

class Recorder {
public:
    explicit Recorder(const Options& options)
        : options_(options), random_(options.seed), dut_(new Vrecorder_top) {}

    int run();

private:
    void build_request();
    std::vector<gdg::Element> place(uint32_t base, uint32_t length, unsigned pieces);
    void tick();
    void drive();
    void observe();
    bool posting_cycle_reached() const;

    Options options_;
    std::mt19937 random_;
    std::unique_ptr<Vrecorder_top> dut_;
    gdg::Model model_;
    gdg::DescriptorWords words_{};
    std::vector<gdg::Element> sources_;
    uint64_t cycle_ = 0;

    // stimulus state
    size_t desc_index_ = 0;
    bool posting_ = false;
    bool acking_ = false;
    uint16_t ack_sequence_ = 0;
    uint64_t ack_due_ = 0;
    std::vector<uint16_t> acks_;
    unsigned completions_ = 0;
    unsigned result_ = 0xFF;
    gdg::CompletionWords record_{};
    int read_index_ = -1;   // cpl_word_index driven in this cycle
    int shown_index_ = -1;  // index whose word cpl_word shows in this cycle

    std::array<std::deque<ReadBurst>, 2> reads_;
    std::array<std::deque<Answer>, 2> write_answers_;
    std::array<unsigned, 2> sending_{};
    std::array<ReadBurst, 2> current_{};
    std::array<bool, 2> in_write_{};
    std::array<unsigned, 2> write_tag_{};
    std::array<bool, 2> ready_{};
    std::array<std::deque<Answer>, 2> confirmations_;
    std::array<bool, 2> in_message_{};
    std::array<unsigned, 2> message_id_{};
    std::array<bool, 2> msg_ready_{};
    unsigned reads_seen_ = 0;
    unsigned writes_seen_ = 0;
    unsigned messages_seen_ = 0;
    uint64_t post_cycle_ = 0;
    std::array<bool, 2> link_{true, true};
};

// Splits a range into pieces at random points and moves each piece up by a
// small gap, so elements start and end anywhere in a beat.
std::vector<gdg::Element> Recorder::place(uint32_t base, uint32_t length, unsigned pieces) {
    std::vector<gdg::Element> elements;
    if (!options_.split || pieces <= 1) {
        elements.push_back({base, length});
        return elements;
    }
    std::vector<uint32_t> cuts;
    for (unsigned i = 1; i < pieces; ++i) cuts.push_back(1 + random_() % (length - 1));
    std::sort(cuts.begin(), cuts.end());
    cuts.erase(std::unique(cuts.begin(), cuts.end()), cuts.end());
    uint32_t start = 0;
    uint32_t address = base + random_() % 16;
    cuts.push_back(length);
    for (uint32_t cut : cuts) {
        elements.push_back({address, cut - start});
        address += cut - start + random_() % 200;
        start = cut;
    }
    return elements;
}

void Recorder::build_request() {
    unsigned stripe = options_.k + options_.m;
    std::vector<uint32_t> strip_address(stripe);
    for (unsigned s = 0; s < stripe; ++s) strip_address[s] = 0x200000 + s * 0x5000;

    // data strips with random bytes
    for (unsigned s = 0; s < options_.k; ++s) {
        for (uint32_t i = 0; i < gdg::STRIP_BYTES; ++i) model_.host().write8(strip_address[s] + i, uint8_t(random_()));
    }

    gdg::DescriptorBuilder builder;
    unsigned pieces_per_source = options_.split ? std::min(6u, std::max(1u, 64u / options_.k)) : 1;
    unsigned pieces_per_output = options_.split ? std::min(4u, std::max(1u, 16u / options_.m)) : 1;
    std::vector<unsigned> strips;

    if (options_.lost_mask != 0) {
        // parity of the stripe first, then the recovery of the lost strips
        gdg::DescriptorBuilder encode;
        encode.begin(1, gdg::OPCODE_ENCODE, options_.k, options_.m, 0);
        encode.set_cauchy();
        for (unsigned s = 0; s < options_.k; ++s) encode.add_source(strip_address[s], gdg::STRIP_BYTES);
        for (unsigned r = 0; r < options_.m; ++r) encode.add_output(strip_address[options_.k + r], gdg::STRIP_BYTES);
        if (model_.run(encode.words()) != gdg::Status::SUCCESS) throw std::runtime_error("stripe encode failed");

        gdg::RecoveryPlan plan;
        if (!gdg::recovery_plan(options_.k, options_.m, options_.lost_mask, &plan))
            throw std::runtime_error("mask refused");
        builder.begin(0x5A, gdg::OPCODE_RECOVER, options_.k, options_.m, options_.destination);
        builder.set_recovery(options_.m, options_.lost_mask);
        strips = plan.sources;
    } else {
        builder.begin(0x3C, gdg::OPCODE_ENCODE, options_.k, options_.m, options_.destination);
        builder.set_cauchy();
        for (unsigned s = 0; s < options_.k; ++s) strips.push_back(s);
    }

    // The source elements get an area of their own, 4 MB up, holding the source strips in order
    for (unsigned strip : strips) {
        std::vector<uint8_t> bytes(gdg::STRIP_BYTES);
        model_.host().read(strip_address[strip], bytes.data(), bytes.size());
        size_t offset = 0;
        for (gdg::Element piece : place(strip_address[strip] + 0x400000, gdg::STRIP_BYTES, pieces_per_source)) {
            builder.add_source(piece.address, piece.length);
            model_.host().write(piece.address, bytes.data() + offset, piece.length);
            offset += piece.length;
            sources_.push_back(piece);
        }
    }

    unsigned outputs = options_.lost_mask != 0 ? unsigned(__builtin_popcountll(options_.lost_mask)) : options_.m;
    uint32_t output_base = options_.destination == 0 ? 0x1000000 : 0x40000000;
    for (unsigned r = 0; r < outputs; ++r) {
        for (const gdg::Element& piece : place(output_base + r * 0x5000, gdg::STRIP_BYTES, pieces_per_output))
            builder.add_output(piece.address, piece.length);
    }
    words_ = builder.words();
}

bool Recorder::posting_cycle_reached() const {
    return post_cycle_ != 0 && cycle_ >= post_cycle_ + options_.link_drop_cycle;
}

void Recorder::drive() {
    Vrecorder_top& dut = *dut_;

    // descriptor words, back to back once posting starts
    dut.desc_valid = posting_ && desc_index_ < gdg::DESC_WORDS;
    dut.desc_data = dut.desc_valid ? words_[desc_index_] : 0;
    dut.desc_last = desc_index_ == gdg::DESC_WORDS - 1;

    dut.cpl_word_index = read_index_ >= 0 ? unsigned(read_index_) : 0;
    dut.cpl_ack_valid = acking_ && cycle_ >= ack_due_ && read_index_ < 0 && shown_index_ < 0;
    dut.cpl_ack_sequence = ack_sequence_;

    // Channel ready is registered, as the arbiter's grants are, and held
    // through a write burst.
    unsigned ready = 0;
    for (unsigned c = 0; c < 2; ++c) {
        if (ready_[c]) ready |= 1u << c;
    }
    dut.mem_req_ready = ready;

    unsigned rd_valid = 0;
    unsigned rd_last = 0;
    unsigned rd_tag = 0;
    unsigned rd_err = 0;
    for (unsigned c = 0; c < 2; ++c) {
        for (unsigned w = 0; w < 4; ++w) dut.mem_rd_data[4 * c + w] = 0;
        if (sending_[c] == 0 && !reads_[c].empty() && reads_[c].front().due <= cycle_) {
            current_[c] = reads_[c].front();
            reads_[c].pop_front();
            sending_[c] = current_[c].beats;
        }
        if (sending_[c] != 0) {
            unsigned beat = current_[c].beats - sending_[c];
            for (unsigned w = 0; w < 4; ++w) {
                uint32_t word = 0;
                for (unsigned b = 0; b < 4; ++b)
                    word |= uint32_t(model_.host().read8(replay::host_address(c, current_[c].beat_address + beat, 4 * w + b)))
                            << (8 * b);
                dut.mem_rd_data[4 * c + w] = word;
            }
            rd_valid |= 1u << c;
            rd_tag |= current_[c].tag << (6 * c);
            rd_err |= unsigned(current_[c].err) << c;
            if (sending_[c] == 1) rd_last |= 1u << c;
        }
    }
    dut.mem_rd_valid = rd_valid;
    dut.mem_rd_last = rd_last;
    dut.mem_rd_tag = rd_tag;
    dut.mem_rd_err = rd_err;

    unsigned wr_valid = 0;
    unsigned wr_tag = 0;
    unsigned wr_err = 0;
    for (unsigned c = 0; c < 2; ++c) {
        if (!write_answers_[c].empty() && write_answers_[c].front().due <= cycle_) {
            wr_valid |= 1u << c;
            wr_tag |= write_answers_[c].front().tag << (6 * c);
            wr_err |= write_answers_[c].front().status << c;
        }
    }
    dut.mem_wr_resp_valid = wr_valid;
    dut.mem_wr_resp_tag = wr_tag;
    dut.mem_wr_resp_err = wr_err;

    // a port that goes down confirms every open message with link down at once
    for (unsigned p = 0; p < 2; ++p) {
        if (int(p) == options_.link_drop_port && posting_cycle_reached() && link_[p]) {
            link_[p] = false;
            for (Answer& answer : confirmations_[p]) {
                answer.due = cycle_;
                answer.status = 1;
            }
        }
    }

    unsigned conf_valid = 0;
    unsigned conf_id = 0;
    unsigned conf_status = 0;
    for (unsigned p = 0; p < 2; ++p) {
        if (!confirmations_[p].empty() && confirmations_[p].front().due <= cycle_) {
            conf_valid |= 1u << p;
            conf_id |= confirmations_[p].front().tag << (6 * p);
            conf_status |= confirmations_[p].front().status << (3 * p);
        }
    }
    dut.msg_conf_valid = conf_valid;
    dut.msg_conf_id = conf_id;
    dut.msg_conf_status = conf_status;
    dut.msg_ready = (msg_ready_[0] ? 1 : 0) | (msg_ready_[1] ? 2 : 0);
    dut.link_up = (link_[0] ? 1 : 0) | (link_[1] ? 2 : 0);
}

void Recorder::observe() {
    Vrecorder_top& dut = *dut_;

    if (dut.desc_valid && dut.desc_ready) {
        ++desc_index_;
        if (desc_index_ == gdg::DESC_WORDS) posting_ = false;
    }
    if (dut.cpl_ack_valid && dut.cpl_ack_ready) {
        acks_.push_back(ack_sequence_);
        acking_ = false;
        ++completions_;
    }
    // The rest of the record is read one word a cycle while the acknowledgement waits
    if (shown_index_ >= 0) record_[size_t(shown_index_)] = dut.cpl_word;
    shown_index_ = read_index_;
    if (read_index_ >= 0) read_index_ = read_index_ + 1 < int(gdg::CPL_WORDS) ? read_index_ + 1 : -1;
    if (!acking_ && completions_ == 0 && dut.cpl_count != 0 && dut.cpl_word != 0) {
        result_ = (dut.cpl_word >> 8) & 0xFF;
        record_[0] = dut.cpl_word;
        read_index_ = 1;
        acking_ = true;
        ack_sequence_ = 0;
        ack_due_ = cycle_ + 40 + random_() % 40;
    }

    for (unsigned c = 0; c < 2; ++c) {
        bool valid = (dut.mem_req_valid >> c) & 1;
        if (valid && ready_[c]) {
            bool write = (dut.mem_req_write >> c) & 1;
            bool last = (dut.mem_req_last >> c) & 1;
            unsigned tag = (dut.mem_req_tag >> (6 * c)) & 0x3F;
            uint32_t address = uint32_t(dut.mem_req_addr >> (22 * c)) & 0x3FFFFF;
            unsigned beats = ((dut.mem_req_beats >> (4 * c)) & 0xF) + 1;
            if (!in_write_[c] && !write) {
                bool err = ++reads_seen_ == options_.read_error;
                reads_[c].push_back({cycle_ + options_.latency[c] + random_() % 8, tag, address, beats, err});
            } else {
                if (!in_write_[c]) write_tag_[c] = tag;
                in_write_[c] = !last;
                if (last) {
                    unsigned err = ++writes_seen_ == options_.write_error ? 1 : 0;
                    write_answers_[c].push_back({cycle_ + options_.latency[c] / 2 + 4, write_tag_[c], err});
                }
            }
        }
        if (sending_[c] != 0) --sending_[c];
        if ((dut.mem_wr_resp_valid >> c) & 1) write_answers_[c].pop_front();

        // next cycle's ready
        bool stall = options_.stall_percent[c] != 0 && random_() % 100 < options_.stall_percent[c];
        if (in_write_[c]) ready_[c] = true;
        else if (valid && ready_[c]) ready_[c] = false;
        else ready_[c] = valid && !stall;
    }

    for (unsigned p = 0; p < 2; ++p) {
        bool valid = (dut.msg_valid >> p) & 1;
        if (valid && msg_ready_[p]) {
            if (!in_message_[p]) message_id_[p] = (dut.msg_id >> (6 * p)) & 0x3F;
            bool last = (dut.msg_last >> p) & 1;
            in_message_[p] = !last;
            if (last) {
                unsigned status = ++messages_seen_ == options_.conf_error ? options_.conf_status : 0;
                if (!link_[p]) status = 1;
                uint64_t due = link_[p] ? cycle_ + options_.confirm_latency + random_() % 64 : cycle_ + 1;
                confirmations_[p].push_back({due, message_id_[p], status});
            }
            msg_ready_[p] = !last;
        } else if (!in_message_[p]) {
            // A port that is down still admits whole messages and confirms each with link down.
            msg_ready_[p] = valid && (!link_[p] || random_() % 4 == 0);
        }
        if ((dut.msg_conf_valid >> p) & 1) confirmations_[p].pop_front();
    }
}

void Recorder::tick() {
    dut_->clk = 0;
    drive();
    dut_->eval();
    observe();
    dut_->clk = 1;
    dut_->eval();
    ++cycle_;
}

int Recorder::run() {
    build_request();
    model_.set_link(0, true);
    model_.set_link(1, true);

    dut_->trace_control_write = 0;
    dut_->trace_read_addr_write = 0;
    dut_->rst = 1;
    for (int i = 0; i < 4; ++i) {
        dut_->clk = 0;
        dut_->eval();
        dut_->clk = 1;
        dut_->eval();
    }
    dut_->rst = 0;

    // arm on the first descriptor word, then post
    for (unsigned i = 0; i < options_.idle_before; ++i) tick();
    dut_->trace_control_write = 1;
    dut_->trace_control_wdata = 0x5;
    tick();
    dut_->trace_control_write = 0;
    for (unsigned i = 0; i < 3 + random_() % 5; ++i) tick();
    posting_ = true;
    post_cycle_ = cycle_;

    const uint64_t limit = 400000;
    while (completions_ == 0 && cycle_ < limit) tick();
    if (completions_ == 0) {
        std::fprintf(stderr, "trace_recorder: no completion after %llu cycles\n", (unsigned long long)limit);
        return 1;
    }
    for (unsigned i = 0; i < 64; ++i) tick();

    // trace readout through the read address and data ports
    uint32_t status = dut_->trace_status;
    unsigned used = status >> 16;
    std::vector<uint64_t> entries;
    for (unsigned i = 0; i < used; ++i) {
        dut_->trace_read_addr_write = 1;
        dut_->trace_read_addr_wdata = i;
        tick();
        dut_->trace_read_addr_write = 0;
        tick();
        entries.push_back(dut_->trace_read_data);
    }

    std::string path;
    for (size_t slash = 0; slash != std::string::npos;) {
        slash = options_.folder.find('/', slash + 1);
        path = options_.folder.substr(0, slash);
        ::mkdir(path.c_str(), 0775);
    }
    replay::CaptureWriter writer{options_.folder};
    writer.write_trace(status, entries);
    std::vector<uint32_t> words(words_.begin(), words_.end());
    writer.write_inputs(words, acks_);

    std::vector<replay::MemoryLine> lines;
    for (const gdg::Element& element : sources_) {
        for (uint32_t offset = 0; offset < element.length; offset += 64) {
            replay::MemoryLine line;
            line.address = element.address + offset;
            line.bytes.resize(std::min<uint32_t>(64, element.length - offset));
            model_.host().read(line.address, line.bytes.data(), line.bytes.size());
            lines.push_back(std::move(line));
        }
    }
    writer.write_memory(lines);

    static const char* const DESTINATIONS[] = {"host", "peer0", "peer1"};
    char pattern[32];
    if (options_.lost_mask != 0) std::snprintf(pattern, sizeof pattern, "0x%03llx", (unsigned long long)options_.lost_mask);
    else std::snprintf(pattern, sizeof pattern, "encode");
    writer.write_case({{"pattern", pattern},
                       {"k", std::to_string(options_.k)},
                       {"m", std::to_string(options_.m)},
                       {"destination", DESTINATIONS[options_.destination]},
                       {"netlist", "0"},
                       {"rtl", options_.rtl},
                       {"entries", std::to_string(entries.size())},
                       {"result", replay::status_name(result_)},
                       {"checksums", replay::checksums_text(record_, options_.k)}});
    std::printf("recorded %s: %zu entries, %llu cycles, result %s\n", options_.folder.c_str(), entries.size(),
                (unsigned long long)cycle_, replay::status_name(result_));
    return 0;
}

[[noreturn]] void usage() {
    std::fprintf(stderr,
                 "usage: trace_recorder --out FOLDER [--k N] [--m N] [--destination host|peer0|peer1]\n"
                 "       [--lost MASK] [--split] [--seed N] [--latency A B] [--stall A B] [--idle N] [--rtl TEXT]\n"
                 "       [--read-error N] [--write-error N] [--conf-error N STATUS] [--link-drop PORT CYCLES]\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        auto next = [&]() -> std::string {
            if (i + 1 >= argc) usage();
            return argv[++i];
        };
        if (argument == "--out") options.folder = next();
        else if (argument == "--k") options.k = unsigned(std::stoul(next()));
        else if (argument == "--m") options.m = unsigned(std::stoul(next()));
        else if (argument == "--destination") {
            std::string name = next();
            if (name == "host") options.destination = 0;
            else if (name == "peer0") options.destination = 1;
            else if (name == "peer1") options.destination = 2;
            else usage();
        } else if (argument == "--lost") options.lost_mask = std::stoull(next(), nullptr, 16);
        else if (argument == "--split") options.split = true;
        else if (argument == "--seed") options.seed = unsigned(std::stoul(next()));
        else if (argument == "--latency") {
            options.latency[0] = unsigned(std::stoul(next()));
            options.latency[1] = unsigned(std::stoul(next()));
        } else if (argument == "--stall") {
            options.stall_percent[0] = unsigned(std::stoul(next()));
            options.stall_percent[1] = unsigned(std::stoul(next()));
        } else if (argument == "--idle") options.idle_before = unsigned(std::stoul(next()));
        else if (argument == "--rtl") options.rtl = next();
        else if (argument == "--read-error") options.read_error = unsigned(std::stoul(next()));
        else if (argument == "--write-error") options.write_error = unsigned(std::stoul(next()));
        else if (argument == "--conf-error") {
            options.conf_error = unsigned(std::stoul(next()));
            options.conf_status = unsigned(std::stoul(next()));
        } else if (argument == "--link-drop") {
            options.link_drop_port = std::stoi(next());
            options.link_drop_cycle = std::stoull(next());
        }
        else if (argument[0] == '+') continue;
        else usage();
    }
    if (options.folder.empty()) usage();
    try {
        Recorder recorder(options);
        return recorder.run();
    } catch (const std::exception& error) {
        std::fprintf(stderr, "trace_recorder: %s\n", error.what());
        return 2;
    }
}
