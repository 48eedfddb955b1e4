// Completion record layout and the statuses a testbench records
#include "model_test.hpp"

namespace model_test {

namespace {

using gdg::Status;

Descriptor small_request(unsigned tag) {
    Descriptor desc;
    desc.tag = tag;
    desc.k = 1;
    desc.m = 1;
    desc.coefficient[0][0] = 2;
    desc.sources = {{0x00001000, gdg::STRIP_BYTES}};
    desc.outputs = {{0x00020000, gdg::STRIP_BYTES}};
    return desc;
}

// Word 0 packed by hand from its fields
uint32_t word0(unsigned tag, Status status, unsigned engine, bool ran) {
    return tag | unsigned(status) << 8 | engine << 16 | unsigned(ran) << 18;
}

// Words 0 and 1 as given, checksum i in word 2 + i, and 0 in every other word
bool record_is(const gdg::CompletionWords& record, uint32_t first, uint32_t second,
               const std::vector<uint32_t>& checksums = {}) {
    if (record[0] != first || record[1] != second)
        return false;
    for (unsigned w = 2; w < gdg::CPL_WORDS; ++w)
        if (record[w] != (w - 2 < checksums.size() ? checksums[w - 2] : 0))
            return false;
    return true;
}

void fill_random(gdg::SparseMemory& memory, const std::vector<Span>& list, Random& random) {
    for (const Span& span : list)
        for (uint32_t i = 0; i < span.length; ++i)
            memory.write8(span.address + i, random.byte());
}

// Strip checksums taken from the list's bytes in host memory, apart from the model's gather
std::vector<uint32_t> list_checksums(const gdg::SparseMemory& memory, const std::vector<Span>& list, unsigned k) {
    std::vector<uint8_t> stream = read_list(memory, list);
    std::vector<uint32_t> checksums;
    for (unsigned s = 0; s < k; ++s)
        checksums.push_back(gdg::strip_checksum(stream.data() + size_t(gdg::STRIP_BYTES) * s));
    return checksums;
}

}  // namespace

void test_completion(Tally& tally) {
    gdg::Model model;
    Random random(23);
    fill_random(model.host(), small_request(0).sources, random);
    const std::vector<uint32_t> small = list_checksums(model.host(), small_request(0).sources, 1);
    tally.check(small[0] != 0, "source strip of the small request has checksum 0");

    // Success on engine 3, sequence number at the top of its range
    Status status = model.run(small_request(0xC4).words());
    tally.check(status == Status::SUCCESS && model.last_ran(), "success run gave 0x%02X", unsigned(status));
    gdg::CompletionWords record = model.last_completion(0xFFFF, 3);
    tally.check(record_is(record, word0(0xC4, Status::SUCCESS, 3, true), 0xFFFF, small),
                "success record 0x%08X 0x%08X 0x%08X, checksum 0x%08X", record[0], record[1], record[2], small[0]);
    tally.check(record[0] == 0x000700C4, "success word 0 is 0x%08X, expected 0x000700C4", record[0]);
    record = model.last_completion(0x1234, 1);
    tally.check(record_is(record, 0x000500C4, 0x1234, small), "success on engine 1: 0x%08X 0x%08X", record[0],
                record[1]);

    // A dispatch failure clears ran and reports engine 0 whatever the caller passes
    Descriptor bad = small_request(0x5B);
    bad.k = 0;
    status = model.run(bad.words());
    tally.check(status == Status::BAD_K && !model.last_ran(), "bad k run gave 0x%02X", unsigned(status));
    record = model.last_completion(7, 2);
    tally.check(record_is(record, word0(0x5B, Status::BAD_K, 0, false), 7), "dispatch failure record 0x%08X 0x%08X",
                record[0], record[1]);
    tally.check(record[0] == 0x0000025B, "dispatch failure word 0 is 0x%08X, expected 0x0000025B", record[0]);
    Descriptor refused = small_request(0x5C);
    refused.outputs[0].length -= 1;
    status = model.run(refused.words());
    record = model.last_completion(8, 1);
    tally.check(status == Status::BAD_OUTPUT_LIST &&
                    record_is(record, word0(0x5C, Status::BAD_OUTPUT_LIST, 0, false), 8),
                "refused request with good sources: status 0x%02X, word 2 0x%08X", unsigned(status), record[2]);

    model.set_link(1, false);
    Descriptor peer = small_request(0xFF);
    peer.destination = gdg::DESTINATION_PEER1;
    status = model.run(peer.words());
    record = model.last_completion(0, 0);
    tally.check(status == Status::LINK_DOWN && record_is(record, 0x000008FF, 0), "link down record 0x%08X 0x%08X",
                record[0], record[1]);
    model.set_link(1, true);

    // Errors only the hardware sees keep the ran bit
    const Status runtime[] = {Status::LINK_DOWN, Status::ECC_ERROR, Status::MEMORY_ERROR, Status::MESSAGE_FAILED,
                              Status::REMOTE_MEMORY_ERROR};
    // and zero every checksum word, though the source strip was read whole
    for (Status error : runtime) {
        model.run(small_request(0x81).words());
        model.set_last_status(error);
        record = model.last_completion(0x0100, 2);
        tally.check(record_is(record, word0(0x81, error, 2, true), 0x0100), "run-time 0x%02X record 0x%08X 0x%08X",
                    unsigned(error), record[0], record[1]);
    }
    record = model.last_completion(0x0100, 2);
    tally.check(record[0] == 0x00060C81, "remote memory error word 0 is 0x%08X, expected 0x00060C81", record[0]);
    tally.check(model.last_checksums() == small, "an error status dropped the run's checksums");

    // k = 32 from a list split mid-element at odd addresses: every checksum word used
    Descriptor wide;
    wide.tag = 0x3E;
    wide.k = 32;
    for (unsigned s = 0; s < 32; ++s)
        wide.coefficient[0][s] = uint8_t(s + 1);
    wide.sources = split_range(0x00100001, 32 * gdg::STRIP_BYTES, {16383, 7, 40001, 2, 9000, 65});
    wide.outputs = {{0x00400000, gdg::STRIP_BYTES}};
    fill_random(model.host(), wide.sources, random);
    std::vector<uint32_t> expected = list_checksums(model.host(), wide.sources, 32);
    status = model.run(wide.words());
    record = model.last_completion(5, 0);
    tally.check(status == Status::SUCCESS && record_is(record, word0(0x3E, Status::SUCCESS, 0, true), 5, expected),
                "k = 32 record: status 0x%02X, word 2 0x%08X, word 33 0x%08X, expected 0x%08X and 0x%08X",
                unsigned(status), record[2], record[33], expected[0], expected[31]);

    // k = 5: words 7 to 33 are 0
    wide.tag = 0x3F;
    wide.k = 5;
    wide.sources = sub_list(wide.sources, 3 * gdg::STRIP_BYTES, 5 * gdg::STRIP_BYTES);
    expected = list_checksums(model.host(), wide.sources, 5);
    status = model.run(wide.words());
    record = model.last_completion(6, 0);
    tally.check(status == Status::SUCCESS && record_is(record, word0(0x3F, Status::SUCCESS, 0, true), 6, expected),
                "k = 5 record: status 0x%02X, word 2 0x%08X, word 7 0x%08X", unsigned(status), record[2], record[7]);

    // A recovery returns the checksums of its survivors, which are the ones they had as
    // sources or outputs of the encode
    Descriptor encode;
    encode.tag = 0x40;
    encode.k = 4;
    encode.m = 2;
    for (unsigned r = 0; r < 2; ++r)
        for (unsigned s = 0; s < 4; ++s)
            encode.coefficient[r][s] = gdg::cauchy_coefficient(4, r, s);
    encode.sources = {{0x00800000, 4 * gdg::STRIP_BYTES}};
    encode.outputs = {{0x00900000, 2 * gdg::STRIP_BYTES}};
    fill_random(model.host(), encode.sources, random);
    model.run(encode.words());
    gdg::CompletionWords encoded = model.last_completion(7, 0);

    gdg::RecoveryPlan plan;
    tally.check(gdg::recovery_plan(4, 2, 0x12, &plan) && plan.sources == std::vector<unsigned>{0, 2, 3, 5},
                "recovery plan of mask 0x12");
    Descriptor recover;
    recover.tag = 0x41;
    recover.opcode = gdg::OPCODE_RECOVER;
    recover.k = 4;
    recover.m = 2;
    for (unsigned r = 0; r < 2; ++r)
        for (unsigned s = 0; s < 4; ++s)
            recover.coefficient[r][s] = plan.coefficients.at(r, s);
    for (unsigned strip : plan.sources)
        recover.sources.push_back(strip < 4 ? Span{0x00800000 + strip * gdg::STRIP_BYTES, gdg::STRIP_BYTES}
                                            : Span{0x00900000 + (strip - 4) * gdg::STRIP_BYTES, gdg::STRIP_BYTES});
    recover.outputs = {{0x00A00000, 2 * gdg::STRIP_BYTES}};
    expected = list_checksums(model.host(), recover.sources, 4);
    status = model.run(recover.words());
    record = model.last_completion(8, 0);
    tally.check(status == Status::SUCCESS && record_is(record, word0(0x41, Status::SUCCESS, 0, true), 8, expected),
                "recovery record: status 0x%02X, word 2 0x%08X, expected 0x%08X", unsigned(status), record[2],
                expected[0]);
    tally.check(record[2] == encoded[2] && record[3] == encoded[4] && record[4] == encoded[5],
                "survivor checksums differ from the encode's sources");

    // Records built directly
    record = gdg::make_completion(0x12, Status::MEMORY_ERROR, true, 1, 42);
    tally.check(record_is(record, 0x00050A12, 42), "make_completion 0x%08X 0x%08X", record[0], record[1]);
    record = gdg::make_completion(0x12, Status::BAD_ADDRESS, false, 0, 43);
    tally.check(record_is(record, 0x00000712, 43), "make_completion at dispatch 0x%08X", record[0]);

    // Only the engine of a request that ran may differ
    uint32_t ran = word0(0x81, Status::SUCCESS, 2, true);
    uint32_t dispatched = word0(0x81, Status::BAD_M, 0, false);
    struct Compare {
        unsigned index;
        uint32_t expected;
        uint32_t actual;
        bool match;
    };
    const Compare compares[] = {
        {0, ran, ran, true},
        {0, ran, word0(0x81, Status::SUCCESS, 0, true), true},
        {0, ran, word0(0x81, Status::SUCCESS, 3, true), true},
        {0, ran, word0(0x80, Status::SUCCESS, 2, true), false},
        {0, ran, word0(0x81, Status::MEMORY_ERROR, 2, true), false},
        {0, ran, word0(0x81, Status::SUCCESS, 2, false), false},
        {0, ran, ran | 1u << 19, false},
        {0, ran, ran | 1u << 31, false},
        {0, dispatched, dispatched, true},
        {0, dispatched, dispatched | 1u << 16, false},
        {0, dispatched, dispatched | 1u << 18, false},
        {1, 5, 5, true},
        {1, 5, 6, false},
        {1, 5, 5 | 1u << 16, false},
        {2, 0, 0, true},
        {2, 0, 1, false},
        {33, 0, 0x80000000, false},
        {35, 0, 0, true},
        {35, 0, 4, false},
    };
    for (const Compare& entry : compares)
        tally.check(gdg::completion_word_matches(entry.index, entry.expected, entry.actual) == entry.match,
                    "word %u: 0x%08X against 0x%08X should %s", entry.index, entry.expected, entry.actual,
                    entry.match ? "match" : "differ");

    // Message confirmation codes
    const Status confirmations[] = {Status::SUCCESS, Status::LINK_DOWN, Status::MESSAGE_FAILED, Status::MESSAGE_FAILED,
                                    Status::REMOTE_MEMORY_ERROR};
    for (unsigned code = 0; code < 5; ++code)
        tally.check(gdg::message_status(code) == confirmations[code], "confirmation %u gives 0x%02X", code,
                    unsigned(gdg::message_status(code)));

    // Status names for the log
    tally.check(std::string(gdg::status_name(Status::BAD_OUTPUT_LIST)) == "BAD_OUTPUT_LIST" &&
                    std::string(gdg::status_name(Status::REMOTE_MEMORY_ERROR)) == "REMOTE_MEMORY_ERROR",
                "status names");
}

}  // namespace model_test
