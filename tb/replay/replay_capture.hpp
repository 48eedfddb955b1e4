// Capture folder reader and writer shared by the replay bench and the trace recorder
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace replay {

// Probe vector bits of the trace unit
enum ProbeBit : unsigned {
    PROBE_DESC_VALID = 0,
    PROBE_DESC_READY = 1,
    PROBE_CPL_ACK_VALID = 2,
    PROBE_CPL_ACK_READY = 3,
    PROBE_MEM_REQ_VALID0 = 4,
    PROBE_MEM_REQ_READY0 = 5,
    PROBE_MEM_REQ_VALID1 = 6,
    PROBE_MEM_REQ_READY1 = 7,
    PROBE_MEM_RD_VALID = 8,
    PROBE_MEM_WR_RESP_VALID = 10,
    PROBE_MSG_VALID0 = 12,
    PROBE_MSG_READY0 = 13,
    PROBE_MSG_VALID1 = 14,
    PROBE_MSG_READY1 = 15,
    PROBE_MSG_CONF_VALID = 16,
    PROBE_LINK_UP = 18,
};

constexpr unsigned PROBE_BITS = 20;
constexpr uint32_t CYCLE22_MASK = (1u << 22) - 1;
constexpr unsigned DESCRIPTOR_WORDS = 194;
constexpr unsigned RECORD_WORDS = 36;

enum class Source { READ, WRITE, CONF, INJECT };

struct Run {
    uint32_t probe = 0;
    uint64_t length = 0;
};

struct Response {
    Source source = Source::READ;
    unsigned unit = 0;
    unsigned tag = 0;
    unsigned status = 0;
    uint32_t cycle22 = 0;
    uint64_t cycle = 0;  // replay cycle, 0 at the trigger
    unsigned line = 0;
};

struct MemoryLine {
    uint32_t address = 0;
    std::vector<uint8_t> bytes;
};

// Thrown for anything the bench cannot decide on: a missing file, an
// unparsed line or a capture that the trace unit marked unusable.
struct FormatError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct Capture {
    std::string folder;

    bool has_start = false;
    uint64_t start_cycle = 0;
    bool has_status = false;
    uint32_t trace_status = 0;
    long comment_entries = -1;
    unsigned entries = 0;  // start, run and response lines
    std::vector<Run> runs;
    std::vector<Response> responses;
    uint64_t cycles = 0;  // sum of the run lengths

    std::vector<uint32_t> descriptor_words;
    std::vector<uint16_t> acks;
    std::vector<MemoryLine> memory;
    std::map<std::string, std::string> parameters;
};

Capture read_capture(const std::string& folder);

struct CaptureWriter {
    std::string folder;
    void write_trace(uint32_t trace_status, const std::vector<uint64_t>& raw_entries) const;
    void write_inputs(const std::vector<uint32_t>& descriptor_words, const std::vector<uint16_t>& acks) const;
    void write_memory(const std::vector<MemoryLine>& lines) const;
    void write_case(const std::vector<std::pair<std::string, std::string>>& parameters) const;
};

// Host byte address of byte 'offset' of channel beat 'beat' on channel 'channel'
inline uint32_t host_address(unsigned channel, uint32_t beat, unsigned offset) {
    uint32_t channel_byte = beat * 16 + offset;
    return ((channel_byte >> 10) << 11) | (channel << 10) | (channel_byte & 0x3FF);
}

const char* status_name(unsigned status);
bool parse_status(const std::string& text, unsigned* status);

// One record's item of the checksums line in case.txt, as the host program writes it: words
// 2 to k + 1 as 0x and eight hex digits joined by commas, or - for a record that is not SUCCESS
std::string checksums_text(const std::array<uint32_t, RECORD_WORDS>& record, unsigned k);
// Parses one item. Returns false for text in neither form.
bool parse_checksums(const std::string& text, std::vector<uint32_t>* checksums, bool* success);

}  // namespace replay
