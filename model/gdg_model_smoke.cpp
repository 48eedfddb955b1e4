// Quick self-check of the reference model
#include "gdg_model.hpp"

#include <algorithm>
#include <cstdio>
#include <random>
#include <string>
#include <vector>

using namespace gdg;

namespace {

unsigned passed = 0;
unsigned failed = 0;

void expect(bool condition, const std::string& what) {
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL %s\n", what.c_str());
    }
}

// Shift-and-add product, independent of the tables
uint8_t slow_mul(uint8_t a, uint8_t b) {
    unsigned product = 0;
    unsigned x = a;
    for (unsigned bit = 0; bit < 8; ++bit) {
        if ((b >> bit) & 1)
            product ^= x;
        x <<= 1;
        if (x & 0x100)
            x ^= GF_POLYNOMIAL;
    }
    return uint8_t(product);
}

// Splits length bytes at random points into elements at random unaligned
// addresses from region up. With every_element set, all max_elements are
// used unless the length runs out first.
std::vector<Element> random_list(std::mt19937& random, uint32_t region, uint32_t length, unsigned max_elements,
                                 bool every_element = false) {
    std::vector<Element> list;
    uint32_t left = length;
    uint32_t address = region + random() % 61;
    while (left > 0) {
        uint32_t piece = left;
        if (list.size() + 1 < max_elements) {
            switch (random() % (every_element ? 3 : 4)) {
            case 0: piece = 1 + random() % 15; break;
            case 1: piece = 1 + random() % 700; break;
            case 2: piece = 1 + random() % 9000; break;
            default: break;
            }
        }
        piece = std::min(piece, left);
        list.push_back({address, piece});
        address += piece + random() % 37;
        left -= piece;
    }
    return list;
}

void check_gf() {
    expect(gf_mul(2, 0x80) == 0x1D, "2 * 0x80 = 0x1D");
    expect(gf_inv(2) == 0x8E, "inv(2) = 0x8E");
    expect(gf_exp(255) == 1 && gf_exp(8) == 0x1D, "exp table");

    unsigned bad_inverse = 0;
    for (unsigned a = 1; a < 256; ++a)
        if (gf_mul(uint8_t(a), gf_inv(uint8_t(a))) != 1)
            ++bad_inverse;
    expect(bad_inverse == 0, "a * inv(a) = 1 for all a != 0");

    unsigned bad_product = 0;
    for (unsigned a = 0; a < 256; ++a)
        for (unsigned b = 0; b < 256; ++b)
            if (gf_mul(uint8_t(a), uint8_t(b)) != slow_mul(uint8_t(a), uint8_t(b)))
                ++bad_product;
    expect(bad_product == 0, "table product matches shift-and-add for all pairs");

    unsigned bad_cauchy = 0;
    for (unsigned k = 1; k <= MAX_SOURCES; ++k)
        for (unsigned r = 0; r < MAX_OUTPUTS; ++r)
            for (unsigned j = 0; j < k; ++j)
                if (slow_mul(cauchy_coefficient(k, r, j), uint8_t((k + r) ^ j)) != 1)
                    ++bad_cauchy;
    expect(bad_cauchy == 0, "Cauchy coefficient times ((k + r) xor j) is 1");
}

void check_matrices() {
    for (unsigned k = 1; k <= MAX_SOURCES; ++k) {
        GfMatrix generator = cauchy_generator(k, 4);
        GfMatrix square(k, k);
        for (unsigned i = 0; i < k; ++i)
            for (unsigned j = 0; j < k; ++j)
                square.at(i, j) = generator.at(i < 4 && i < k ? k + i : i, j);
        GfMatrix inverse;
        bool ok = gf_invert(square, &inverse);
        expect(ok && square * inverse == GfMatrix::identity(k), "Cauchy rows invert for k = " + std::to_string(k));
    }

    GfMatrix singular(2, 2);
    singular.at(0, 0) = 3;
    singular.at(0, 1) = 5;
    singular.at(1, 0) = gf_mul(3, 7);
    singular.at(1, 1) = gf_mul(5, 7);
    GfMatrix unused;
    expect(!gf_invert(singular, &unused), "singular matrix is refused");

    RecoveryPlan plan;
    expect(!recovery_plan(8, 4, 0, &plan), "empty erasure set is refused");
    expect(!recovery_plan(8, 4, 0x1F, &plan), "five lost strips are refused");
    expect(!recovery_plan(8, 2, 0x7, &plan), "more lost strips than parity are refused");
    expect(!recovery_plan(8, 4, uint64_t(1) << 12, &plan), "strip past k + m is refused");
}

// Encodes an 8 + 4 stripe through the model, then recovers every pattern
// of 1 to 4 lost strips from the survivors
void check_stripe(std::mt19937& random) {
    const unsigned k = 8;
    const unsigned m = 4;
    Model model;

    std::vector<std::vector<Element>> strips(k + m);
    for (unsigned strip = 0; strip < k + m; ++strip)
        strips[strip] = random_list(random, 0x0100000 + strip * 0x10000, STRIP_BYTES, 6);

    std::vector<uint8_t> data(STRIP_BYTES * k);
    for (uint8_t& byte : data)
        byte = uint8_t(random());
    for (unsigned s = 0; s < k; ++s) {
        uint64_t offset = 0;
        for (const Element& element : strips[s]) {
            model.host().write(element.address, data.data() + STRIP_BYTES * s + offset, element.length);
            offset += element.length;
        }
    }

    DescriptorBuilder builder;
    builder.begin(0x5A, OPCODE_ENCODE, k, m, DESTINATION_HOST);
    builder.set_cauchy();
    for (unsigned s = 0; s < k; ++s)
        for (const Element& element : strips[s])
            builder.add_source(element.address, element.length);
    for (unsigned r = 0; r < m; ++r)
        for (const Element& element : strips[k + r])
            builder.add_output(element.address, element.length);
    Request request;
    decode_descriptor(builder.words(), {true, true}, &request);
    expect(!request_overlaps(request), "stripe lists do not overlap");
    expect(model.run(builder.words()) == Status::SUCCESS, "8 + 4 encode runs");

    std::vector<std::vector<uint8_t>> stripe(k + m);
    for (unsigned strip = 0; strip < k + m; ++strip)
        stripe[strip] = gather_stream(model.host(), strips[strip], STRIP_BYTES);

    unsigned bad_parity = 0;
    for (unsigned r = 0; r < m; ++r)
        for (unsigned t = 0; t < STRIP_BYTES; t += 997) {
            uint8_t sum = 0;
            for (unsigned s = 0; s < k; ++s)
                sum ^= slow_mul(cauchy_coefficient(k, r, s), data[STRIP_BYTES * s + t]);
            if (stripe[k + r][t] != sum)
                ++bad_parity;
        }
    expect(bad_parity == 0, "parity bytes match a direct sum");

    unsigned patterns = 0;
    unsigned bad_patterns = 0;
    uint32_t scratch = 0x0400000;
    for (uint64_t lost = 1; lost < (uint64_t(1) << (k + m)); ++lost) {
        unsigned count = unsigned(__builtin_popcountll(lost));
        if (count > m)
            continue;
        ++patterns;

        RecoveryPlan plan;
        builder.begin(uint8_t(lost), OPCODE_RECOVER, k, m, DESTINATION_HOST);
        bool ok = builder.set_recovery(m, lost) && recovery_plan(k, m, lost, &plan);
        for (unsigned s = 0; ok && s < k; ++s)
            for (const Element& element : strips[plan.sources[s]])
                builder.add_source(element.address, element.length);
        std::vector<Element> outputs = random_list(random, scratch, STRIP_BYTES * count, MAX_OUTPUT_ELEMENTS);
        for (const Element& element : outputs)
            builder.add_output(element.address, element.length);

        ok = ok && model.run(builder.words()) == Status::SUCCESS;
        std::vector<uint8_t> recovered = ok ? gather_stream(model.host(), outputs, STRIP_BYTES * count)
                                            : std::vector<uint8_t>();
        for (unsigned r = 0; ok && r < count; ++r)
            ok = std::equal(stripe[plan.outputs[r]].begin(), stripe[plan.outputs[r]].end(),
                            recovered.begin() + STRIP_BYTES * r);
        if (!ok)
            ++bad_patterns;
    }
    expect(patterns == 793, "793 erasure patterns of 1 to 4 strips");
    expect(bad_patterns == 0, "every erasure pattern recovers the stripe (" + std::to_string(bad_patterns) + " bad)");
}

void check_descriptors() {
    Model model;
    auto base = [] {
        DescriptorBuilder builder;
        builder.begin(0x33, OPCODE_ENCODE, 2, 1, DESTINATION_HOST);
        builder.set_cauchy();
        builder.add_source(0x1000, 0x5000);
        builder.add_source(0x7001, 0x3000);
        builder.add_output(0x7FFC000, 0x4000);
        return builder;
    };
    auto status_of = [&](const DescriptorBuilder& builder) { return model.check(builder.words()); };

    expect(status_of(base()) == Status::SUCCESS, "base descriptor passes");

    DescriptorBuilder d = base();
    d.set_word(0, d.words()[0] | 1u << 23);
    expect(status_of(d) == Status::BAD_OPCODE, "reserved bit of word 0");
    d = base();
    d.set_word(0, (d.words()[0] & ~0xF00u) | 0x300u);
    expect(status_of(d) == Status::BAD_OPCODE, "opcode 3");

    // Every later field is also bad, so each result shows the order
    d = base();
    d.set_word(0, 0x33u | 7u << 8 | 0u << 12 | 0u << 18 | 3u << 21);
    d.set_word(1, 0);
    expect(status_of(d) == Status::BAD_OPCODE, "opcode comes first");
    d.set_word(0, 0x33u | 1u << 8 | 33u << 12 | 5u << 18 | 3u << 21);
    expect(status_of(d) == Status::BAD_K, "k = 33 before m");
    d.set_word(0, 0x33u | 1u << 8 | 2u << 12 | 5u << 18 | 3u << 21);
    expect(status_of(d) == Status::BAD_M, "m = 5 before destination");
    d.set_word(0, 0x33u | 1u << 8 | 2u << 12 | 1u << 18 | 3u << 21);
    expect(status_of(d) == Status::BAD_DESTINATION, "destination 3 before lists");
    d.set_word(0, 0x33u | 1u << 8 | 2u << 12 | 1u << 18 | 0u << 21);
    expect(status_of(d) == Status::BAD_SOURCE_LIST, "empty source list before output list");

    d = base();
    d.set_word(35, 0x4FFF);
    expect(status_of(d) == Status::BAD_SOURCE_LIST, "source total short by one");
    d = base();
    d.set_word(37, 0x3001);
    expect(status_of(d) == Status::BAD_SOURCE_LIST, "source total long by one");
    d = base();
    d.set_word(35, 0);
    d.set_word(37, 0x8000);
    expect(status_of(d) == Status::BAD_SOURCE_LIST, "zero-length source element");
    d = base();
    d.set_word(35, 0x1000001);
    expect(status_of(d) == Status::BAD_SOURCE_LIST, "source element over 16 MB");
    d = base();
    d.set_word(1, (d.words()[1] & ~0xFFu) | 65);
    expect(status_of(d) == Status::BAD_SOURCE_LIST, "65 source elements");
    d = base();
    d.set_word(1, d.words()[1] | 0x80);
    expect(status_of(d) == Status::BAD_SOURCE_LIST, "reserved bit 7 of word 1");
    d = base();
    d.set_word(163, 0x0200'4000);
    expect(status_of(d) == Status::BAD_OUTPUT_LIST, "reserved bits of an output length");
    d = base();
    d.set_word(1, (d.words()[1] & 0xFFu) | 17u << 8);
    expect(status_of(d) == Status::BAD_OUTPUT_LIST, "17 output elements");
    d = base();
    d.set_word(162, 0x7FFC001);
    expect(status_of(d) == Status::BAD_ADDRESS, "host output one byte past 128 MB");
    d = base();
    d.set_word(34, 0x8000000);
    expect(status_of(d) == Status::BAD_ADDRESS, "source at 128 MB");

    d = base();
    d.set_word(0, (d.words()[0] & ~(3u << 21)) | DESTINATION_PEER1 << 21);
    d.set_word(162, 0xFFFF0000);
    expect(status_of(d) == Status::SUCCESS, "peer output above 128 MB passes");
    model.set_link(1, false);
    expect(status_of(d) == Status::LINK_DOWN, "peer on a port that is down");
    model.set_link(0, false);
    model.set_link(1, true);
    expect(status_of(d) == Status::SUCCESS, "other port down does not matter");
    model.set_link(0, true);

    // Bad descriptors touch no memory and complete with no engine
    d = base();
    d.set_word(1, 0);
    expect(model.run(d.words()) == Status::BAD_SOURCE_LIST && model.host().pages_used() == 0,
           "bad request touches no memory");
    CompletionWords record = model.last_completion(7, 3);
    expect(record[0] == (0x33u | 0x05u << 8) && record[1] == 7, "completion of a bad request");

    d = base();
    model.host().write32(0x1000, 0x04030201);
    expect(model.run(d.words()) == Status::SUCCESS, "good request runs");
    record = model.last_completion(0x1234, 2);
    std::vector<uint8_t> strip(STRIP_BYTES, 0);
    strip[0] = 0x01;
    strip[1] = 0x02;
    strip[2] = 0x03;
    strip[3] = 0x04;
    bool rest_zero = true;
    for (unsigned w = 3; w < CPL_WORDS; ++w)
        rest_zero = rest_zero && record[w] == 0;
    expect(record[0] == (0x33u | 2u << 16 | 1u << 18) && record[1] == 0x1234, "completion of a good request");
    expect(record[2] == strip_checksum(strip.data()) && record[2] != 0 && rest_zero,
           "checksum of source 0 in word 2, source 1 all zero, the rest 0");
    expect(completion_word_matches(0, record[0], record[0] ^ 3u << 16), "engine field left out of the compare");
    expect(!completion_word_matches(0, record[0], record[0] ^ 1u << 18), "ran bit compared");
    expect(!completion_word_matches(1, record[1], record[1] + 1), "sequence number compared");
    uint8_t first = uint8_t(gf_mul(cauchy_coefficient(2, 0, 0), 0x01));
    expect(model.host().read8(0x7FFC000) == first, "first output byte");
}

void check_peer(std::mt19937& random) {
    Model model;
    std::vector<Element> sources = random_list(random, 0x2000000, STRIP_BYTES * 3, 20);
    for (const Element& element : sources)
        for (uint32_t i = 0; i < element.length; ++i)
            model.host().write8(element.address + i, uint8_t(random()));

    DescriptorBuilder builder;
    builder.begin(0x77, OPCODE_ENCODE, 3, 2, DESTINATION_PEER0);
    builder.set_cauchy();
    for (const Element& element : sources)
        builder.add_source(element.address, element.length);
    builder.add_output(0xFFFFF000, 0x1000);
    builder.add_output(0x00000003, 2 * STRIP_BYTES - 0x1000);
    size_t host_pages = model.host().pages_used();
    expect(model.run(builder.words()) == Status::SUCCESS, "peer request runs");
    expect(model.host().pages_used() == host_pages && model.peer(1).pages_used() == 0,
           "peer request writes only its own peer image");

    std::vector<Element> outputs = {{0xFFFFF000, 0x1000}, {0x00000003, 2 * STRIP_BYTES - 0x1000}};
    std::vector<uint8_t> landed = gather_stream(model.peer(0), outputs, 2 * STRIP_BYTES);
    expect(landed == model.last_outputs(), "peer image holds the outputs");

    std::vector<Piece> pieces = map_stream(outputs, 0x0F00, 0x400, PEER_BLOCK_BYTES);
    bool split = pieces.size() == 2 && pieces[0].address == 0xFFFFFF00 && pieces[0].length == 0x100 &&
                 pieces[1].address == 0x3 && pieces[1].length == 0x300;
    expect(split, "pieces split at an element end");
}

// Largest request, 32 + 4 with full element lists
void check_largest(std::mt19937& random) {
    Model model;
    std::vector<Element> sources;
    std::vector<Element> outputs;
    while (sources.size() < MAX_SOURCE_ELEMENTS)
        sources = random_list(random, 0x3000000, STRIP_BYTES * MAX_SOURCES, MAX_SOURCE_ELEMENTS, true);
    while (outputs.size() < MAX_OUTPUT_ELEMENTS)
        outputs = random_list(random, 0x5000000, STRIP_BYTES * MAX_OUTPUTS, MAX_OUTPUT_ELEMENTS, true);
    for (const Element& element : sources)
        for (uint32_t i = 0; i < element.length; ++i)
            model.host().write8(element.address + i, uint8_t(random()));

    DescriptorBuilder builder;
    builder.begin(0xFF, OPCODE_ENCODE, MAX_SOURCES, MAX_OUTPUTS, DESTINATION_HOST);
    builder.set_cauchy();
    for (const Element& element : sources)
        builder.add_source(element.address, element.length);
    for (const Element& element : outputs)
        builder.add_output(element.address, element.length);
    expect(model.run(builder.words()) == Status::SUCCESS, "32 + 4 request runs");

    std::vector<uint8_t> data = gather_stream(model.host(), sources, STRIP_BYTES * MAX_SOURCES);
    std::vector<uint8_t> parity = gather_stream(model.host(), outputs, STRIP_BYTES * MAX_OUTPUTS);
    unsigned bad = 0;
    for (unsigned r = 0; r < MAX_OUTPUTS; ++r)
        for (unsigned t = 0; t < STRIP_BYTES; t += 61) {
            uint8_t sum = 0;
            for (unsigned j = 0; j < MAX_SOURCES; ++j)
                sum ^= slow_mul(cauchy_coefficient(MAX_SOURCES, r, j), data[STRIP_BYTES * j + t]);
            if (parity[STRIP_BYTES * r + t] != sum)
                ++bad;
        }
    expect(bad == 0, "32 + 4 parity bytes match a direct sum");
}

}  // namespace

int main() {
    std::mt19937 random(12345);
    check_gf();
    check_matrices();
    check_stripe(random);
    check_descriptors();
    check_peer(random);
    check_largest(random);
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
