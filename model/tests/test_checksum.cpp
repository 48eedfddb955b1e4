// Per-strip checksum against hand-derived values, a bit-level reference and the model's gather
#include <initializer_list>
#include <set>
#include <unordered_map>

#include "model_test.hpp"

namespace model_test {

namespace {

constexpr unsigned STRIP = gdg::STRIP_BYTES;
constexpr unsigned WORDS = STRIP / 4;
constexpr uint64_t FULL_POLYNOMIAL = 0x100080087ull;
constexpr uint64_t WEAKER_POLYNOMIAL = 0x18000001Bull;  // x^32 + x^31 + x^4 + x^3 + x + 1, distance 4

// Carry-less product and remainder, written apart from the model's shift form
uint64_t clmul(uint64_t a, uint64_t b) {
    uint64_t product = 0;
    for (unsigned bit = 0; bit < 32; ++bit)
        if ((b >> bit) & 1)
            product ^= a << bit;
    return product;
}

uint32_t reduce(uint64_t value, uint64_t polynomial = FULL_POLYNOMIAL) {
    for (int bit = 63; bit >= 32; --bit)
        if ((value >> bit) & 1)
            value ^= polynomial << (bit - 32);
    return uint32_t(value);
}

// x^e modulo the polynomial for every exponent a strip bit can have
std::vector<uint32_t> power_table(uint64_t polynomial = FULL_POLYNOMIAL, size_t count = WORDS + 31) {
    std::vector<uint32_t> powers(count);
    powers[0] = 1;
    for (size_t e = 1; e < powers.size(); ++e)
        powers[e] = reduce(clmul(powers[e - 1], 2), polynomial);
    return powers;
}

// Lowest multiple of weight 2 or 4 below degree `limit`, as x^a + x^b + x^c + 1 (b = c = 0
// for weight 2), or a = 0 if there is none
struct Multiple {
    unsigned a = 0, b = 0, c = 0;
};

Multiple low_weight_multiple(uint64_t polynomial, unsigned limit) {
    std::vector<uint32_t> powers = power_table(polynomial, limit);
    Multiple found;
    for (unsigned a = 1; a < limit; ++a)
        if (powers[a] == 1) {
            found.a = a;
            return found;
        }

    // Every power below the limit is distinct, so one map entry per value is enough
    std::unordered_map<uint32_t, unsigned> seen;
    for (unsigned a = 2; a < limit; ++a) {
        seen.emplace(powers[a - 1], a - 1);
        for (unsigned b = 1; b < a; ++b) {
            auto hit = seen.find(powers[a] ^ powers[b] ^ 1u);
            if (hit != seen.end() && hit->second != b) {
                found.a = a;
                found.b = std::max(b, hit->second);
                found.c = std::min(b, hit->second);
                return found;
            }
        }
    }
    return found;
}

// Error patterns of up to 32 bits across the boundary of w_j and w_(j+1) that give 0, as
// w_j bits in 63:32 and w_(j+1) bits in 31:0. Bit b of w_j stands for x^(b + 1) and bit t
// of w_(j+1) for x^t, both relative to x^(4094 - j).
std::set<uint64_t> boundary_misses(const std::vector<uint32_t>& powers) {
    std::set<uint64_t> misses;
    for (unsigned start = 1; start < 32; ++start) {
        uint32_t basis[32] = {};
        uint64_t pattern_of[32] = {};
        auto add = [&](uint32_t value, uint64_t pattern) {
            for (int bit = 31; bit >= 0; --bit) {
                if (((value >> bit) & 1) == 0)
                    continue;
                if (basis[bit] == 0) {
                    basis[bit] = value;
                    pattern_of[bit] = pattern;
                    return;
                }
                value ^= basis[bit];
                pattern ^= pattern_of[bit];
            }
            misses.insert(pattern);
        };
        for (unsigned bit = start; bit < 32; ++bit)
            add(powers[bit + 1], uint64_t(1) << (32 + bit));
        for (unsigned bit = 0; bit < start; ++bit)
            add(powers[bit], uint64_t(1) << bit);
    }
    return misses;
}

uint64_t boundary_pattern(std::initializer_list<unsigned> first_bits, std::initializer_list<unsigned> second_bits) {
    uint64_t pattern = 0;
    for (unsigned bit : first_bits)
        pattern |= uint64_t(1) << (32 + bit);
    for (unsigned bit : second_bits)
        pattern |= uint64_t(1) << bit;
    return pattern;
}

// Bit b of word j stands for x^(b + 4095 - j)
uint32_t bit_checksum(const std::vector<uint32_t>& powers, const std::vector<uint8_t>& strip) {
    uint32_t sum = 0;
    for (unsigned byte = 0; byte < STRIP; ++byte)
        for (unsigned i = 0; i < 8; ++i)
            if ((strip[byte] >> i) & 1)
                sum ^= powers[8 * (byte % 4) + i + (WORDS - 1 - byte / 4)];
    return sum;
}

uint32_t word_at(const std::vector<uint8_t>& strip, unsigned j) {
    return uint32_t(strip[4 * j]) | uint32_t(strip[4 * j + 1]) << 8 | uint32_t(strip[4 * j + 2]) << 16 |
           uint32_t(strip[4 * j + 3]) << 24;
}

// Lane form used by the gather: h = x^4 h + x^3 w0 + x^2 w1 + x w2 + w3
uint32_t lane_checksum(const std::vector<uint8_t>& strip) {
    auto times = [](uint32_t value, unsigned n) {
        for (unsigned i = 0; i < n; ++i)
            value = gdg::checksum_times_x(value);
        return value;
    };
    uint32_t sum = gdg::CHECKSUM_INITIAL;
    for (unsigned lane = 0; lane < STRIP / 16; ++lane) {
        unsigned j = 4 * lane;
        sum = times(sum, 4) ^ times(word_at(strip, j), 3) ^ times(word_at(strip, j + 1), 2) ^
              times(word_at(strip, j + 2), 1) ^ word_at(strip, j + 3);
    }
    return sum;
}

// The same sum with big-endian words, the mistake the typed values must catch
uint32_t big_endian_checksum(const std::vector<uint8_t>& strip) {
    uint32_t sum = 0;
    for (unsigned j = 0; j < WORDS; ++j) {
        uint32_t word = uint32_t(strip[4 * j]) << 24 | uint32_t(strip[4 * j + 1]) << 16 |
                        uint32_t(strip[4 * j + 2]) << 8 | uint32_t(strip[4 * j + 3]);
        sum = gdg::checksum_times_x(sum) ^ word;
    }
    return sum;
}

uint32_t of(const std::vector<uint8_t>& strip) { return gdg::strip_checksum(strip.data()); }

unsigned parity(uint32_t value) { return unsigned(__builtin_popcount(value)) & 1; }

unsigned parity(const std::vector<uint8_t>& strip) {
    unsigned ones = 0;
    for (uint8_t byte : strip)
        ones += unsigned(__builtin_popcount(byte));
    return ones & 1;
}

void flip(std::vector<uint8_t>& strip, unsigned word, unsigned bit) {
    strip[4 * word + bit / 8] ^= uint8_t(1u << (bit % 8));
}

}  // namespace

void test_checksum(Tally& tally) {
    // Polynomial: x + 1 times factors of degree 14 and 17, and x + 1 gives odd-weight detection
    tally.check(clmul(0x3, 0xFFF8007D) == FULL_POLYNOMIAL && clmul(0x4F81, 0x3A5FD) == 0xFFF8007D,
                "polynomial factors are wrong");

    // Folded distance 6: no multiple of weight 2 or 4 below degree 4,127, the length of the
    // folded sequence. A weaker polynomial of the same form must fail the same search.
    Multiple chosen = low_weight_multiple(FULL_POLYNOMIAL, WORDS + 31);
    tally.check(chosen.a == 0, "multiple x^%u + x^%u + x^%u + 1 below degree 4127", chosen.a, chosen.b, chosen.c);
    Multiple weaker = low_weight_multiple(WEAKER_POLYNOMIAL, WORDS + 31);
    tally.check(weaker.a == 34 && weaker.b == 31 && weaker.c == 6,
                "0x8000001B: expected x^34 + x^31 + x^6 + 1, found x^%u + x^%u + x^%u + 1", weaker.a,
                weaker.b, weaker.c);

    // Two-bit errors that share an exponent, and so are missed, out of all pairs
    uint64_t sharing = 0;
    for (unsigned exponent = 0; exponent < WORDS + 31; ++exponent) {
        uint64_t bits = 0;
        for (unsigned bit = 0; bit < 32; ++bit)
            bits += exponent >= bit && exponent - bit < WORDS;
        sharing += bits * (bits - 1) / 2;
    }
    tally.check(sharing == 2026160, "%llu two-bit errors share an exponent", (unsigned long long)sharing);

    // Values worked out by hand from the definition
    struct Typed {
        unsigned byte;
        uint8_t value;
        uint32_t checksum;
        const char* what;
    };
    const Typed typed[] = {
        {16380, 0x01, 0x00000001, "bit 0 of word 4095, x^0"},
        {16383, 0x80, 0x80000000, "bit 31 of word 4095, x^31"},
        {16376, 0x01, 0x00000002, "bit 0 of word 4094, x^1"},
        {16379, 0x80, 0x00080087, "bit 31 of word 4094, x^32"},
        {16375, 0x80, 0x0010010E, "bit 31 of word 4093, x^33"},
        {16381, 0x5A, 0x00005A00, "byte 1 of word 4095"},
    };
    std::vector<uint8_t> strip(STRIP, 0);
    tally.check(of(strip) == 0, "zero strip gave 0x%08X", of(strip));
    for (const Typed& entry : typed) {
        std::fill(strip.begin(), strip.end(), 0);
        strip[entry.byte] = entry.value;
        tally.check(of(strip) == entry.checksum, "%s: 0x%08X, expected 0x%08X", entry.what, of(strip), entry.checksum);
    }

    // Negative check: a big-endian word order must miss at least one typed value
    unsigned big_endian_misses = 0;
    for (const Typed& entry : typed) {
        std::fill(strip.begin(), strip.end(), 0);
        strip[entry.byte] = entry.value;
        big_endian_misses += big_endian_checksum(strip) != entry.checksum;
    }
    tally.check(big_endian_misses > 0, "typed values do not tell the word order apart");

    // Dense known answers from tests/cases/checksum/known_answers.py, a second implementation
    // written from the definition alone
    struct Dense {
        const char* what;
        uint32_t checksum;
    };
    const Dense dense[] = {
        {"all bytes 0xFF", 0x21A61D6F},
        {"byte i = i mod 256", 0xF4895AA0},
        {"LCG bytes", 0x12247A79},
    };
    for (const Dense& entry : dense) {
        uint32_t lcg = 1;
        for (unsigned i = 0; i < STRIP; ++i) {
            lcg = (1103515245u * lcg + 12345u) & 0x7FFFFFFFu;
            strip[i] = &entry == &dense[0] ? 0xFF : &entry == &dense[1] ? uint8_t(i) : uint8_t(lcg >> 16);
        }
        tally.check(of(strip) == entry.checksum, "%s: 0x%08X, expected 0x%08X", entry.what, of(strip), entry.checksum);
    }

    // Random and patterned strips against the bit-level reference and the lane form
    std::vector<uint32_t> powers = power_table();
    Random random(11);
    for (unsigned trial = 0; trial < 12; ++trial) {
        for (unsigned i = 0; i < STRIP; ++i)
            strip[i] = trial == 0 ? 0xFF : trial == 1 ? uint8_t(i) : random.byte();
        uint32_t expected = bit_checksum(powers, strip);
        tally.check(of(strip) == expected, "strip %u: 0x%08X, bit-level 0x%08X", trial, of(strip), expected);
        tally.check(lane_checksum(strip) == expected, "strip %u: lane form 0x%08X, bit-level 0x%08X", trial,
                    lane_checksum(strip), expected);
        tally.check(parity(of(strip)) == parity(strip), "strip %u: checksum parity differs from the strip's",
                    trial);
    }

    // Detected: every single-bit error, sampled over the strip
    for (unsigned i = 0; i < STRIP; ++i)
        strip[i] = random.byte();
    uint32_t clean = of(strip);
    unsigned single_missed = 0;
    for (unsigned word = 0; word < WORDS; word += 37)
        for (unsigned bit = 0; bit < 32; ++bit) {
            flip(strip, word, bit);
            single_missed += of(strip) == clean;
            flip(strip, word, bit);
        }
    tally.check(single_missed == 0, "%u single-bit errors missed", single_missed);

    // Detected: any error inside one aligned word
    unsigned word_missed = 0;
    for (unsigned trial = 0; trial < 200; ++trial) {
        unsigned word = random.below(WORDS);
        uint32_t error = random.next() | 1u << random.below(32);
        for (unsigned byte = 0; byte < 4; ++byte)
            strip[4 * word + byte] ^= uint8_t(error >> (8 * byte));
        word_missed += of(strip) == clean;
        for (unsigned byte = 0; byte < 4; ++byte)
            strip[4 * word + byte] ^= uint8_t(error >> (8 * byte));
    }
    tally.check(word_missed == 0, "%u errors inside one word missed", word_missed);

    // Detected: every two-bit error in words 100 to 102 except bit b of word j with bit
    // b + d of word j + d, which share an exponent and are missed
    unsigned pair_missed = 0, pair_expected_misses = 0, pair_wrong = 0;
    for (unsigned first = 0; first < 96; ++first)
        for (unsigned second = first + 1; second < 96; ++second) {
            unsigned word_a = 100 + first / 32, bit_a = first % 32;
            unsigned word_b = 100 + second / 32, bit_b = second % 32;
            bool shared = bit_a + (WORDS - 1 - word_a) == bit_b + (WORDS - 1 - word_b);
            flip(strip, word_a, bit_a);
            flip(strip, word_b, bit_b);
            bool missed = of(strip) == clean;
            flip(strip, word_a, bit_a);
            flip(strip, word_b, bit_b);
            pair_missed += missed;
            pair_expected_misses += shared;
            pair_wrong += missed != shared;
        }
    tally.check(pair_wrong == 0 && pair_expected_misses == 92,
                "two-bit errors: %u missed, %u share an exponent, %u disagree", pair_missed, pair_expected_misses,
                pair_wrong);

    // Bursts of up to 32 bits across a word boundary: exactly three patterns are missed,
    // and one of them is shown on the strip
    std::set<uint64_t> misses = boundary_misses(powers);
    const std::set<uint64_t> expected_misses = {
        boundary_pattern({6, 18, 31}, {0, 1, 2}),
        boundary_pattern({18, 31}, {0, 1, 2, 7}),
        boundary_pattern({31}, {0, 1, 2, 7, 19}),
    };
    tally.check(misses == expected_misses, "%zu missed boundary bursts, not the three expected", misses.size());
    tally.check(boundary_misses(power_table(WEAKER_POLYNOMIAL)).size() == 2,
                "0x8000001B: boundary bursts not told apart");
    for (unsigned bit : {18u, 31u})
        flip(strip, 500, bit);
    for (unsigned bit : {0u, 1u, 2u, 7u})
        flip(strip, 501, bit);
    tally.check(of(strip) == clean, "burst equal to the polynomial was detected, 0x%08X", of(strip));
    for (unsigned bit : {18u, 31u})
        flip(strip, 500, bit);
    for (unsigned bit : {0u, 1u, 2u, 7u})
        flip(strip, 501, bit);

    // Detected: the four-bit error x^34 + x^31 + x^6 + 1 that 0x8000001B misses
    for (unsigned bit : {0u, 6u, 31u})
        flip(strip, 4095, bit);
    flip(strip, 4092, 31);
    tally.check(of(strip) != clean, "four-bit error x^34 + x^31 + x^6 + 1 missed");
    for (unsigned bit : {0u, 6u, 31u})
        flip(strip, 4095, bit);
    flip(strip, 4092, 31);

    // Word swaps: detected unless the words differ by P / (x + 1)
    auto swap_words = [&](unsigned a, unsigned b) {
        for (unsigned byte = 0; byte < 4; ++byte)
            std::swap(strip[4 * a + byte], strip[4 * b + byte]);
    };
    unsigned swap_missed = 0;
    for (unsigned trial = 0; trial < 200; ++trial) {
        unsigned a = random.below(WORDS), b = random.below(WORDS);
        if (a == b || word_at(strip, a) == word_at(strip, b))
            continue;
        swap_words(a, b);
        swap_missed += of(strip) == clean;
        swap_words(a, b);
    }
    tally.check(swap_missed == 0, "%u word swaps missed", swap_missed);
    uint32_t partner = word_at(strip, 20) ^ 0xFFF8007Du;
    for (unsigned byte = 0; byte < 4; ++byte)
        strip[4 * 900 + byte] = uint8_t(partner >> (8 * byte));
    clean = of(strip);
    swap_words(20, 900);
    tally.check(of(strip) == clean, "swap of words differing by 0xFFF8007D was detected");

    // Through the model: strips split mid-element at odd addresses give the contiguous values
    gdg::Model model;
    Descriptor desc;
    desc.tag = 0x61;
    desc.k = 3;
    desc.m = 1;
    desc.coefficient[0][0] = 1;
    desc.coefficient[0][1] = 2;
    desc.coefficient[0][2] = 3;
    desc.sources = split_range(0x00200003, 3 * STRIP, {5, 4093, 11, 16383, 1, 7000, 21});
    desc.outputs = {{0x00400000, STRIP}};
    std::vector<uint8_t> sources(3 * STRIP);
    for (uint8_t& byte : sources)
        byte = random.byte();
    write_list(model.host(), desc.sources, sources);
    gdg::Status status = model.run(desc.words());
    tally.check(status == gdg::Status::SUCCESS, "split request gave 0x%02X", unsigned(status));
    const std::vector<uint32_t>& checksums = model.last_checksums();
    tally.check(checksums.size() == 3, "%zu checksums for k = 3", checksums.size());
    for (unsigned s = 0; s < 3 && s < checksums.size(); ++s) {
        std::vector<uint8_t> contiguous(sources.begin() + s * STRIP, sources.begin() + (s + 1) * STRIP);
        tally.check(checksums[s] == of(contiguous), "source %u: split 0x%08X, contiguous 0x%08X", s, checksums[s],
                    of(contiguous));
    }

    desc.sources = {{0x00800000, 3 * STRIP}};
    write_list(model.host(), desc.sources, sources);
    model.run(desc.words());
    tally.check(model.last_checksums() == checksums, "one-element list gave other checksums");

    // The record of the run carries them
    gdg::CompletionWords record = model.last_completion(9, 1);
    bool carried = record[2] == checksums[0] && record[3] == checksums[1] && record[4] == checksums[2];
    for (unsigned w = 5; w < gdg::CPL_WORDS; ++w)
        carried = carried && record[w] == 0;
    tally.check(carried, "record words 2 to 4 are 0x%08X 0x%08X 0x%08X", record[2], record[3], record[4]);

    // Record words filled directly
    record.fill(0);
    gdg::fill_checksum_words(record, gdg::Status::SUCCESS, checksums);
    bool filled = record[2] == checksums[0] && record[3] == checksums[1] && record[4] == checksums[2];
    for (unsigned w = 5; w < 34; ++w)
        filled = filled && record[w] == 0;
    tally.check(filled && record[34] == 0 && record[35] == 0, "filled record words 2 to 35 wrong");
    const gdg::Status failures[] = {gdg::Status::BAD_K, gdg::Status::LINK_DOWN, gdg::Status::MEMORY_ERROR};
    for (gdg::Status failure : failures) {
        gdg::fill_checksum_words(record, failure, checksums);
        unsigned nonzero = 0;
        for (unsigned w = 2; w < 34; ++w)
            nonzero += record[w] != 0;
        tally.check(nonzero == 0, "status 0x%02X left %u checksum words", unsigned(failure), nonzero);
    }

    // A request refused at dispatch has no checksums
    desc.k = 0;
    model.run(desc.words());
    tally.check(model.last_checksums().empty(), "refused request kept %zu checksums", model.last_checksums().size());
}

}  // namespace model_test
