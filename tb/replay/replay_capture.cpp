// Capture folder reader and writer
#include "replay_capture.hpp"

#include <cctype>
#include <cerrno>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

namespace replay {

namespace {

const char* const STATUS_NAMES[] = {
    "SUCCESS",      "BAD_OPCODE",     "BAD_K",       "BAD_M",        "BAD_DESTINATION",
    "BAD_SOURCE_LIST", "BAD_OUTPUT_LIST", "BAD_ADDRESS", "LINK_DOWN", "ECC_ERROR",
    "MEMORY_ERROR", "MESSAGE_FAILED", "REMOTE_MEMORY_ERROR",
};

[[noreturn]] void fail(const std::string& file, unsigned line, const std::string& what) {
    std::ostringstream text;
    text << file;
    if (line != 0) text << ":" << line;
    text << ": " << what;
    throw FormatError(text.str());
}

std::vector<std::string> split(const std::string& line) {
    std::vector<std::string> fields;
    std::istringstream stream(line);
    std::string field;
    while (stream >> field) fields.push_back(field);
    return fields;
}

bool parse_unsigned(const std::string& text, int base, uint64_t limit, uint64_t* value) {
    if (text.empty()) return false;
    for (char c : text) {
        if (base == 16 ? !std::isxdigit(static_cast<unsigned char>(c)) : !std::isdigit(static_cast<unsigned char>(c)))
            return false;
    }
    errno = 0;
    char* end = nullptr;
    unsigned long long parsed = std::strtoull(text.c_str(), &end, base);
    if (errno != 0 || *end != '\0' || parsed > limit) return false;
    *value = parsed;
    return true;
}

// Number after 0x or in decimal, as the host program writes TRACE_STATUS
bool parse_any(const std::string& text, uint64_t limit, uint64_t* value) {
    if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X'))
        return parse_unsigned(text.substr(2), 16, limit, value);
    return parse_unsigned(text, 10, limit, value);
}

std::ifstream open(const std::string& path) {
    std::ifstream file(path);
    if (!file) fail(path, 0, "cannot be read");
    return file;
}

// Comment lines of trace.txt carry TRACE_STATUS and the entry count
void read_comment(Capture* capture, const std::string& path, unsigned number, const std::string& line) {
    std::string text = line.substr(1);
    for (char& c : text) {
        if (c == '=' || c == ':' || c == ',') c = ' ';
    }
    std::vector<std::string> fields = split(text);
    for (size_t i = 0; i + 1 < fields.size(); ++i) {
        uint64_t value = 0;
        if (fields[i] == "TRACE_STATUS") {
            if (!parse_any(fields[i + 1], 0xFFFFFFFFu, &value)) fail(path, number, "unreadable TRACE_STATUS");
            capture->has_status = true;
            capture->trace_status = uint32_t(value);
        } else if (fields[i] == "entries") {
            if (!parse_any(fields[i + 1], 1u << 20, &value)) fail(path, number, "unreadable entry count");
            capture->comment_entries = long(value);
        }
    }
}

void read_trace(Capture* capture) {
    std::string path = capture->folder + "/trace.txt";
    std::ifstream file = open(path);
    std::string line;
    unsigned number = 0;
    uint32_t start22 = 0;

    while (std::getline(file, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        size_t first = line.find_first_not_of(" \t");
        if (first == std::string::npos) continue;
        if (line[first] == '#') {
            read_comment(capture, path, number, line.substr(first));
            continue;
        }

        std::vector<std::string> fields = split(line);
        const std::string& kind = fields[0];
        uint64_t value = 0;

        if (kind == "start") {
            if (fields.size() != 2 || !parse_unsigned(fields[1], 10, (uint64_t(1) << 34) - 1, &value))
                fail(path, number, "bad start entry");
            if (capture->has_start) fail(path, number, "second start entry");
            if (capture->entries != 0) fail(path, number, "start entry is not the first entry");
            capture->has_start = true;
            capture->start_cycle = value;
            start22 = uint32_t(value) & CYCLE22_MASK;

        } else if (kind == "run") {
            Run run;
            if (fields.size() != 3 || fields[1].size() != 5 || !parse_unsigned(fields[1], 16, 0xFFFFF, &value))
                fail(path, number, "bad run entry");
            run.probe = uint32_t(value);
            if (!parse_unsigned(fields[2], 10, 16384, &value) || value == 0)
                fail(path, number, "bad run length");
            run.length = value;
            if (!capture->has_start) fail(path, number, "run entry before the start entry");
            capture->runs.push_back(run);
            capture->cycles += run.length;

        } else if (kind == "resp") {
            Response response;
            response.line = number;
            if (fields.size() != 6) fail(path, number, "bad response entry");
            if (fields[1] == "read") response.source = Source::READ;
            else if (fields[1] == "write") response.source = Source::WRITE;
            else if (fields[1] == "conf") response.source = Source::CONF;
            else if (fields[1] == "inject") response.source = Source::INJECT;
            else fail(path, number, "unknown response source " + fields[1]);
            if (!parse_unsigned(fields[2], 10, 1, &value)) fail(path, number, "bad unit");
            response.unit = unsigned(value);
            if (!parse_unsigned(fields[3], 10, 63, &value)) fail(path, number, "bad tag");
            response.tag = unsigned(value);
            if (!parse_unsigned(fields[4], 10, 7, &value)) fail(path, number, "bad status");
            response.status = unsigned(value);
            if (response.source != Source::CONF && response.status > 1) fail(path, number, "bad memory status");
            if (response.source == Source::INJECT && (response.unit != 0 || response.status != 0))
                fail(path, number, "bad ECC_INJECT entry");
            if (!parse_unsigned(fields[5], 10, CYCLE22_MASK, &value)) fail(path, number, "bad cycle");
            response.cycle22 = uint32_t(value);
            if (!capture->has_start) fail(path, number, "response entry before the start entry");

            // The stamp keeps 22 bits, so take the cycle nearest to where the
            // entry sits among the runs. Entries wait at most a few cycles.
            uint64_t offset = (response.cycle22 - start22) & CYCLE22_MASK;
            uint64_t here = capture->cycles + (uint64_t(1) << 21);
            uint64_t wraps = here >= offset ? (here - offset) >> 22 : 0;
            response.cycle = offset + (wraps << 22);
            capture->responses.push_back(response);

        } else {
            fail(path, number, "unknown entry " + kind);
        }
        ++capture->entries;
    }

    if (!capture->has_start) fail(path, 0, "no start entry");
    if (!capture->has_status) fail(path, 0, "no TRACE_STATUS comment");
    if (capture->trace_status & 0x8) fail(path, 0, "TRACE_STATUS shows overflow");
    unsigned used = capture->trace_status >> 16;
    if (used != capture->entries)
        fail(path, 0, "TRACE_STATUS counts " + std::to_string(used) + " entries, the file has " +
                          std::to_string(capture->entries));
    if (capture->comment_entries >= 0 && unsigned(capture->comment_entries) != capture->entries)
        fail(path, 0, "entry count comment differs from the entries");
    if (capture->runs.empty()) fail(path, 0, "no run entry");
}

void read_inputs(Capture* capture) {
    std::string path = capture->folder + "/inputs.txt";
    std::ifstream file = open(path);
    std::string line;
    unsigned number = 0;

    while (std::getline(file, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        std::vector<std::string> fields = split(line);
        if (fields.empty() || fields[0][0] == '#') continue;
        uint64_t value = 0;
        if (fields[0] == "desc") {
            if (fields.size() != 2 || fields[1].size() != 8 || !parse_unsigned(fields[1], 16, 0xFFFFFFFFu, &value))
                fail(path, number, "bad descriptor word");
            capture->descriptor_words.push_back(uint32_t(value));
        } else if (fields[0] == "ack") {
            if (fields.size() != 2 || !parse_unsigned(fields[1], 10, 0xFFFF, &value))
                fail(path, number, "bad acknowledgement");
            capture->acks.push_back(uint16_t(value));
        } else {
            fail(path, number, "unknown input " + fields[0]);
        }
    }
    if (capture->descriptor_words.size() % DESCRIPTOR_WORDS != 0)
        fail(path, 0, "descriptor words are not whole descriptors");
}

void read_memory(Capture* capture) {
    std::string path = capture->folder + "/memory.txt";
    std::ifstream file = open(path);
    std::string line;
    unsigned number = 0;

    while (std::getline(file, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        std::vector<std::string> fields = split(line);
        if (fields.empty() || fields[0][0] == '#') continue;
        MemoryLine memory;
        uint64_t value = 0;
        if (fields.size() != 2 || !parse_unsigned(fields[0], 16, (uint64_t(1) << 27) - 1, &value))
            fail(path, number, "bad memory line");
        memory.address = uint32_t(value);
        const std::string& hex = fields[1];
        if (hex.size() % 2 != 0 || hex.size() > 128) fail(path, number, "bad byte string");
        for (size_t i = 0; i < hex.size(); i += 2) {
            if (!parse_unsigned(hex.substr(i, 2), 16, 0xFF, &value)) fail(path, number, "bad byte");
            memory.bytes.push_back(uint8_t(value));
        }
        if (memory.address + memory.bytes.size() > (uint64_t(1) << 27)) fail(path, number, "past host memory");
        capture->memory.push_back(std::move(memory));
    }
}

void read_case(Capture* capture) {
    std::string path = capture->folder + "/case.txt";
    std::ifstream file = open(path);
    std::string line;
    unsigned number = 0;

    while (std::getline(file, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        size_t first = line.find_first_not_of(" \t");
        if (first == std::string::npos || line[first] == '#') continue;
        std::istringstream stream(line);
        std::string key;
        std::string value;
        stream >> key;
        std::getline(stream, value);
        size_t begin = value.find_first_not_of(" \t");
        value = begin == std::string::npos ? "" : value.substr(begin);
        if (value.empty()) fail(path, number, "key without a value");
        capture->parameters[key] = value;
    }
    if (capture->parameters.count("result") == 0) fail(path, 0, "no result");
}

}  // namespace

Capture read_capture(const std::string& folder) {
    Capture capture;
    capture.folder = folder;
    read_trace(&capture);
    read_inputs(&capture);
    read_memory(&capture);
    read_case(&capture);

    auto entries = capture.parameters.find("entries");
    if (entries != capture.parameters.end() && entries->second != std::to_string(capture.entries))
        fail(folder + "/case.txt", 0, "entries " + entries->second + ", the trace has " + std::to_string(capture.entries));
    return capture;
}

const char* status_name(unsigned status) {
    return status < sizeof STATUS_NAMES / sizeof STATUS_NAMES[0] ? STATUS_NAMES[status] : "UNKNOWN";
}

bool parse_status(const std::string& text, unsigned* status) {
    for (unsigned i = 0; i < sizeof STATUS_NAMES / sizeof STATUS_NAMES[0]; ++i) {
        if (text == STATUS_NAMES[i]) {
            *status = i;
            return true;
        }
    }
    uint64_t value = 0;
    if (!parse_any(text, 0xFF, &value)) return false;
    *status = unsigned(value);
    return true;
}

std::string checksums_text(const std::array<uint32_t, RECORD_WORDS>& record, unsigned k) {
    if (((record[0] >> 8) & 0xFF) != 0 || !((record[0] >> 18) & 1)) return "-";
    std::string text;
    char word[16];
    for (unsigned i = 0; i < k && i < 32; ++i) {
        std::snprintf(word, sizeof word, "%s0x%08X", i == 0 ? "" : ",", record[2 + i]);
        text += word;
    }
    return text.empty() ? "-" : text;
}

bool parse_checksums(const std::string& text, std::vector<uint32_t>* checksums, bool* success) {
    checksums->clear();
    *success = text != "-";
    if (!*success) return true;
    if (text.empty() || text.back() == ',') return false;
    std::istringstream items(text);
    std::string item;
    while (std::getline(items, item, ',')) {
        uint64_t value = 0;
        if (item.size() != 10 || item.compare(0, 2, "0x") != 0 || !parse_unsigned(item.substr(2), 16, 0xFFFFFFFFu, &value))
            return false;
        checksums->push_back(uint32_t(value));
    }
    return !checksums->empty() && checksums->size() <= 32;
}

// Writer, used by the recorder in the same format as the host program
namespace {

std::ofstream create(const std::string& path) {
    std::ofstream file(path);
    if (!file) throw std::runtime_error("cannot write " + path);
    return file;
}

}  // namespace

void CaptureWriter::write_trace(uint32_t trace_status, const std::vector<uint64_t>& raw_entries) const {
    std::ofstream file = create(folder + "/trace.txt");
    file << "# TRACE_STATUS 0x" << std::hex;
    file.width(8);
    file.fill('0');
    file << trace_status << std::dec << "\n# entries " << raw_entries.size() << "\n";

    static const char* const SOURCES[] = {"read", "write", "conf", "inject"};
    char text[96];
    for (uint64_t entry : raw_entries) {
        unsigned kind = unsigned(entry >> 34) & 3;
        if (kind == 2) {
            std::snprintf(text, sizeof text, "start %" PRIu64 "\n", entry & ((uint64_t(1) << 34) - 1));
        } else if (kind == 0) {
            std::snprintf(text, sizeof text, "run %05X %u\n", unsigned(entry >> 14) & 0xFFFFF,
                          unsigned(entry & 0x3FFF) + 1);
        } else {
            unsigned source = unsigned(entry >> 32) & 3;
            std::snprintf(text, sizeof text, "resp %s %u %u %u %u\n", SOURCES[source], unsigned(entry >> 31) & 1,
                          unsigned(entry >> 25) & 0x3F, unsigned(entry >> 22) & 7, unsigned(entry) & CYCLE22_MASK);
        }
        file << text;
    }
}

void CaptureWriter::write_inputs(const std::vector<uint32_t>& descriptor_words,
                                 const std::vector<uint16_t>& acks) const {
    std::ofstream file = create(folder + "/inputs.txt");
    char text[32];
    for (uint32_t word : descriptor_words) {
        std::snprintf(text, sizeof text, "desc %08X\n", word);
        file << text;
    }
    for (uint16_t ack : acks) file << "ack " << ack << "\n";
}

void CaptureWriter::write_memory(const std::vector<MemoryLine>& lines) const {
    std::ofstream file = create(folder + "/memory.txt");
    char text[16];
    for (const MemoryLine& line : lines) {
        std::snprintf(text, sizeof text, "%07X ", line.address);
        file << text;
        for (uint8_t byte : line.bytes) {
            std::snprintf(text, sizeof text, "%02X", byte);
            file << text;
        }
        file << "\n";
    }
}

void CaptureWriter::write_case(const std::vector<std::pair<std::string, std::string>>& parameters) const {
    std::ofstream file = create(folder + "/case.txt");
    for (const auto& parameter : parameters) file << parameter.first << " " << parameter.second << "\n";
}

}  // namespace replay
