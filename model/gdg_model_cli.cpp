// Runs one descriptor file against a host memory image and prints the status
#include "gdg_model.hpp"

#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <iterator>
#include <sstream>
#include <string>
#include <vector>

using namespace gdg;

namespace {

const char* const usage_text =
    "usage: gdg_model_cli [options] DESCRIPTOR MEMORY_IMAGE\n"
    "  DESCRIPTOR is text with one hex word per line, 194 words, '#' starts a comment.\n"
    "  MEMORY_IMAGE is raw bytes loaded into host memory.\n"
    "  --base ADDRESS                      load the image at ADDRESS (default 0)\n"
    "  --link-down PORT                    take port 0 or 1 as down\n"
    "  --dump ADDRESS:LENGTH:FILE          write host bytes to FILE after the run\n"
    "  --peer-dump PORT:ADDRESS:LENGTH:FILE  write peer bytes to FILE after the run\n"
    "  --expect STATUS                     exit 1 unless the status is STATUS\n";

struct Dump {
    int port;  // -1 for host memory
    uint64_t address;
    uint64_t length;
    std::string file;
};

[[noreturn]] void fail(const std::string& message) {
    std::cerr << "gdg_model_cli: " << message << "\n";
    std::exit(2);
}

uint64_t parse_number(const std::string& text, const char* what) {
    errno = 0;
    char* end = nullptr;
    unsigned long long value = std::strtoull(text.c_str(), &end, 0);
    if (text.empty() || errno != 0 || *end != '\0')
        fail(std::string("bad ") + what + " '" + text + "'");
    return value;
}

Dump parse_dump(const std::string& text, bool peer) {
    std::vector<std::string> fields;
    std::string::size_type start = 0;
    unsigned wanted = peer ? 4 : 3;
    while (fields.size() + 1 < wanted) {
        std::string::size_type colon = text.find(':', start);
        if (colon == std::string::npos)
            fail("bad dump '" + text + "'");
        fields.push_back(text.substr(start, colon - start));
        start = colon + 1;
    }
    fields.push_back(text.substr(start));

    Dump dump;
    unsigned i = 0;
    dump.port = peer ? int(parse_number(fields[i++], "port")) : -1;
    dump.address = parse_number(fields[i++], "address");
    dump.length = parse_number(fields[i++], "length");
    dump.file = fields[i];
    if (peer && dump.port != 0 && dump.port != 1)
        fail("bad port in '" + text + "'");
    return dump;
}

DescriptorWords read_descriptor(const std::string& path) {
    std::ifstream input(path);
    if (!input)
        fail("cannot open " + path);

    DescriptorWords words{};
    unsigned count = 0;
    unsigned line_number = 0;
    std::string line;
    while (std::getline(input, line)) {
        ++line_number;
        line = line.substr(0, line.find('#'));
        std::istringstream fields(line);
        std::string token, extra;
        if (!(fields >> token))
            continue;
        if (fields >> extra)
            fail(path + ":" + std::to_string(line_number) + ": more than one word on the line");

        std::string digits = token;
        if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X'))
            digits = digits.substr(2);
        char* end = nullptr;
        errno = 0;
        unsigned long long value = std::strtoull(digits.c_str(), &end, 16);
        if (digits.empty() || *end != '\0' || errno != 0 || value > 0xFFFFFFFFull)
            fail(path + ":" + std::to_string(line_number) + ": not a 32-bit hex word '" + token + "'");
        if (count == DESC_WORDS)
            fail(path + ": more than " + std::to_string(DESC_WORDS) + " words");
        words[count++] = uint32_t(value);
    }
    if (count != DESC_WORDS)
        fail(path + ": " + std::to_string(count) + " words, expected " + std::to_string(DESC_WORDS));
    return words;
}

void load_image(SparseMemory& memory, const std::string& path, uint64_t base) {
    std::ifstream input(path, std::ios::binary);
    if (!input)
        fail("cannot open " + path);
    std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(input)), std::istreambuf_iterator<char>());
    if (base > memory.size() || bytes.size() > memory.size() - base)
        fail(path + " does not fit in host memory at that base");
    memory.write(base, bytes.data(), bytes.size());
}

void write_dump(const Model& model, const Dump& dump) {
    const SparseMemory& memory = dump.port < 0 ? model.host() : model.peer(unsigned(dump.port));
    if (dump.address > memory.size() || dump.length > memory.size() - dump.address)
        fail("dump of " + dump.file + " is outside the memory image");
    std::vector<uint8_t> bytes(dump.length);
    memory.read(dump.address, bytes.data(), bytes.size());
    std::ofstream output(dump.file, std::ios::binary);
    output.write(reinterpret_cast<const char*>(bytes.data()), std::streamsize(bytes.size()));
    if (!output)
        fail("cannot write " + dump.file);
}

}  // namespace

int main(int argc, char** argv) {
    uint64_t base = 0;
    std::vector<Dump> dumps;
    std::vector<std::string> files;
    int expect = -1;
    Model model;

    // Arguments
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        bool has_value = i + 1 < argc;
        if (argument == "-h" || argument == "--help") {
            std::cout << usage_text;
            return 0;
        } else if (argument == "--base" && has_value) {
            base = parse_number(argv[++i], "base");
        } else if (argument == "--link-down" && has_value) {
            uint64_t port = parse_number(argv[++i], "port");
            if (port >= PEER_PORTS)
                fail("bad port " + std::to_string(port));
            model.set_link(unsigned(port), false);
        } else if (argument == "--dump" && has_value) {
            dumps.push_back(parse_dump(argv[++i], false));
        } else if (argument == "--peer-dump" && has_value) {
            dumps.push_back(parse_dump(argv[++i], true));
        } else if (argument == "--expect" && has_value) {
            expect = int(parse_number(argv[++i], "status"));
        } else if (!argument.empty() && argument[0] == '-') {
            std::cerr << usage_text;
            return 2;
        } else {
            files.push_back(argument);
        }
    }
    if (files.size() != 2) {
        std::cerr << usage_text;
        return 2;
    }

    // Run
    DescriptorWords words = read_descriptor(files[0]);
    load_image(model.host(), files[1], base);
    Status status = model.run(words);
    CompletionWords record = model.last_completion(0, 0);

    const Request& request = model.last_request();
    std::printf("status 0x%02X %s\n", unsigned(status), status_name(status));
    std::printf("tag 0x%02X k %u m %u destination %u ran %u\n", request.tag, request.k, request.m,
                request.destination, model.last_ran() ? 1u : 0u);
    std::printf("completion 0x%08X 0x%08X\n", record[0], record[1]);
    if (status == Status::SUCCESS) {
        std::printf("checksums");
        for (unsigned i = 0; i < request.k; ++i)
            std::printf(" 0x%08X", record[2 + i]);
        std::printf("\n");
    }
    if (model.last_ran() && request_overlaps(request))
        std::printf("warning: output elements overlap, the hardware result is not defined\n");

    for (const Dump& dump : dumps)
        write_dump(model, dump);

    if (expect >= 0 && expect != int(status)) {
        std::fprintf(stderr, "gdg_model_cli: expected status 0x%02X\n", unsigned(expect));
        return 1;
    }
    return 0;
}
