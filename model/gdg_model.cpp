// Reference model implementation
#include "gdg_model.hpp"

#include <algorithm>
#include <stdexcept>
#include <utility>

namespace gdg {

namespace {

// Tables are built from the polynomial on first use, so a wrong polynomial
// or a generator that is not primitive is caught here.
struct GfTables {
    std::array<uint8_t, 510> exp{};
    std::array<unsigned, 256> log{};
    std::array<uint8_t, 256> inv{};
    std::vector<uint8_t> mul;

    GfTables() : mul(256 * 256, 0) {
        unsigned x = 1;
        for (unsigned n = 0; n < 255; ++n) {
            if (n != 0 && x == 1)
                throw std::logic_error("gdg: generator 2 is not primitive for the GF polynomial");
            exp[n] = uint8_t(x);
            exp[n + 255] = uint8_t(x);
            log[x] = n;
            x <<= 1;
            if (x & 0x100)
                x ^= GF_POLYNOMIAL;
        }
        if (x != 1)
            throw std::logic_error("gdg: GF polynomial does not give a field");

        for (unsigned a = 1; a < 256; ++a) {
            inv[a] = exp[255 - log[a]];
            for (unsigned b = 1; b < 256; ++b)
                mul[a * 256 + b] = exp[log[a] + log[b]];
        }
    }
};

const GfTables& tables() {
    static const GfTables instance;
    return instance;
}

struct Interval {
    uint64_t begin;
    uint64_t end;
};

// Element ranges in a 2^32 address space, split where they wrap
void add_intervals(std::vector<Interval>& intervals, const std::vector<Element>& list) {
    for (const Element& element : list) {
        uint64_t begin = element.address;
        uint64_t end = begin + element.length;
        if (end > PEER_BYTES) {
            intervals.push_back({begin, PEER_BYTES});
            intervals.push_back({0, end - PEER_BYTES});
        } else {
            intervals.push_back({begin, end});
        }
    }
}

bool intersect(const std::vector<Interval>& left, const std::vector<Interval>& right) {
    for (const Interval& a : left)
        for (const Interval& b : right)
            if (a.begin < b.end && b.begin < a.end)
                return true;
    return false;
}

bool list_bad(const std::vector<Element>& list, unsigned count, unsigned max_count, unsigned strips) {
    if (count == 0 || count > max_count)
        return true;
    uint64_t total = 0;
    for (const Element& element : list) {
        if (element.length == 0 || element.length > MAX_ELEMENT_BYTES)
            return true;
        total += element.length;
    }
    return total != uint64_t(STRIP_BYTES) * strips;
}

bool beyond_host(const std::vector<Element>& list) {
    for (const Element& element : list)
        if (uint64_t(element.address) + element.length > HOST_BYTES)
            return true;
    return false;
}

}  // namespace

// Status codes
const char* status_name(Status status) {
    switch (status) {
    case Status::SUCCESS: return "SUCCESS";
    case Status::BAD_OPCODE: return "BAD_OPCODE";
    case Status::BAD_K: return "BAD_K";
    case Status::BAD_M: return "BAD_M";
    case Status::BAD_DESTINATION: return "BAD_DESTINATION";
    case Status::BAD_SOURCE_LIST: return "BAD_SOURCE_LIST";
    case Status::BAD_OUTPUT_LIST: return "BAD_OUTPUT_LIST";
    case Status::BAD_ADDRESS: return "BAD_ADDRESS";
    case Status::LINK_DOWN: return "LINK_DOWN";
    case Status::ECC_ERROR: return "ECC_ERROR";
    case Status::MEMORY_ERROR: return "MEMORY_ERROR";
    case Status::MESSAGE_FAILED: return "MESSAGE_FAILED";
    case Status::REMOTE_MEMORY_ERROR: return "REMOTE_MEMORY_ERROR";
    }
    return "UNKNOWN";
}

Status message_status(unsigned confirmation) {
    switch (confirmation) {
    case 0: return Status::SUCCESS;
    case 1: return Status::LINK_DOWN;
    case 4: return Status::REMOTE_MEMORY_ERROR;
    default: return Status::MESSAGE_FAILED;
    }
}

// GF(2^8)
uint8_t gf_mul(uint8_t a, uint8_t b) { return tables().mul[unsigned(a) * 256 + b]; }

uint8_t gf_inv(uint8_t a) { return tables().inv[a]; }

uint8_t gf_div(uint8_t a, uint8_t b) {
    if (b == 0)
        throw std::domain_error("gdg: GF division by zero");
    return gf_mul(a, gf_inv(b));
}

uint8_t gf_exp(unsigned n) { return tables().exp[n % 255]; }

unsigned gf_log(uint8_t a) {
    if (a == 0)
        throw std::domain_error("gdg: GF log of zero");
    return tables().log[a];
}

// Matrices
GfMatrix::GfMatrix(unsigned rows, unsigned cols) : rows_(rows), cols_(cols), data_(size_t(rows) * cols, 0) {}

GfMatrix GfMatrix::identity(unsigned n) {
    GfMatrix result(n, n);
    for (unsigned i = 0; i < n; ++i)
        result.at(i, i) = 1;
    return result;
}

GfMatrix GfMatrix::operator*(const GfMatrix& other) const {
    if (cols_ != other.rows_)
        throw std::invalid_argument("gdg: matrix shapes do not match");
    GfMatrix result(rows_, other.cols_);
    for (unsigned row = 0; row < rows_; ++row)
        for (unsigned col = 0; col < other.cols_; ++col) {
            uint8_t sum = 0;
            for (unsigned i = 0; i < cols_; ++i)
                sum ^= gf_mul(at(row, i), other.at(i, col));
            result.at(row, col) = sum;
        }
    return result;
}

bool GfMatrix::operator==(const GfMatrix& other) const {
    return rows_ == other.rows_ && cols_ == other.cols_ && data_ == other.data_;
}

bool gf_invert(const GfMatrix& matrix, GfMatrix* inverse) {
    if (matrix.rows() != matrix.cols())
        return false;
    unsigned n = matrix.rows();
    GfMatrix work = matrix;
    GfMatrix result = GfMatrix::identity(n);

    for (unsigned col = 0; col < n; ++col) {
        unsigned pivot = col;
        while (pivot < n && work.at(pivot, col) == 0)
            ++pivot;
        if (pivot == n)
            return false;

        if (pivot != col)
            for (unsigned i = 0; i < n; ++i) {
                std::swap(work.at(pivot, i), work.at(col, i));
                std::swap(result.at(pivot, i), result.at(col, i));
            }

        uint8_t scale = gf_inv(work.at(col, col));
        for (unsigned i = 0; i < n; ++i) {
            work.at(col, i) = gf_mul(work.at(col, i), scale);
            result.at(col, i) = gf_mul(result.at(col, i), scale);
        }

        for (unsigned row = 0; row < n; ++row) {
            uint8_t factor = work.at(row, col);
            if (row == col || factor == 0)
                continue;
            for (unsigned i = 0; i < n; ++i) {
                work.at(row, i) ^= gf_mul(factor, work.at(col, i));
                result.at(row, i) ^= gf_mul(factor, result.at(col, i));
            }
        }
    }

    *inverse = std::move(result);
    return true;
}

// Encode and recovery matrices
uint8_t cauchy_coefficient(unsigned k, unsigned r, unsigned j) { return gf_inv(uint8_t((k + r) ^ j)); }

GfMatrix cauchy_generator(unsigned k, unsigned m) {
    GfMatrix generator(k + m, k);
    for (unsigned i = 0; i < k; ++i)
        generator.at(i, i) = 1;
    for (unsigned r = 0; r < m; ++r)
        for (unsigned j = 0; j < k; ++j)
            generator.at(k + r, j) = cauchy_coefficient(k, r, j);
    return generator;
}

bool recovery_plan(unsigned k, unsigned m, uint64_t lost_mask, RecoveryPlan* plan) {
    if (k < 1 || k > MAX_SOURCES || m < 1 || m > MAX_OUTPUTS)
        return false;
    unsigned strips = k + m;
    if (lost_mask == 0 || (lost_mask >> strips) != 0)
        return false;

    RecoveryPlan result;
    result.k = k;
    result.m = m;
    result.lost_mask = lost_mask;
    for (unsigned strip = 0; strip < strips; ++strip) {
        if ((lost_mask >> strip) & 1)
            result.outputs.push_back(strip);
        else if (result.sources.size() < k)
            result.sources.push_back(strip);
    }
    if (result.outputs.size() > m)
        return false;

    // Invert the rows of the survivors, then each lost strip is its own
    // generator row times that inverse
    GfMatrix generator = cauchy_generator(k, m);
    GfMatrix survivors(k, k);
    for (unsigned i = 0; i < k; ++i)
        for (unsigned j = 0; j < k; ++j)
            survivors.at(i, j) = generator.at(result.sources[i], j);
    GfMatrix decode;
    if (!gf_invert(survivors, &decode))
        return false;

    GfMatrix lost_rows(unsigned(result.outputs.size()), k);
    for (unsigned r = 0; r < result.outputs.size(); ++r)
        for (unsigned j = 0; j < k; ++j)
            lost_rows.at(r, j) = generator.at(result.outputs[r], j);
    result.coefficients = lost_rows * decode;

    *plan = std::move(result);
    return true;
}

// Descriptors
Status decode_descriptor(const DescriptorWords& words, const std::array<bool, PEER_PORTS>& link_up,
                         Request* request) {
    Request& out = *request;
    out = Request();

    // Header
    uint32_t header = words[0];
    out.tag = uint8_t(header & 0xFF);
    out.opcode = (header >> 8) & 0xF;
    out.k = (header >> 12) & 0x3F;
    out.m = (header >> 18) & 0x7;
    out.destination = (header >> 21) & 0x3;

    for (unsigned r = 0; r < MAX_OUTPUTS; ++r)
        for (unsigned s = 0; s < MAX_SOURCES; ++s)
            out.coefficient[r][s] = uint8_t(words[DESC_MATRIX_WORD + 8 * r + s / 4] >> (8 * (s % 4)));

    // The reserved bits of word 1 and of the length words are taken as part
    // of the field next to them, so a set bit puts it out of range.
    unsigned source_count = words[1] & 0xFF;
    unsigned output_count = words[1] >> 8;
    for (unsigned e = 0; e < std::min(source_count, MAX_SOURCE_ELEMENTS); ++e)
        out.sources.push_back({words[DESC_SOURCE_WORD + 2 * e], words[DESC_SOURCE_WORD + 2 * e + 1]});
    for (unsigned e = 0; e < std::min(output_count, MAX_OUTPUT_ELEMENTS); ++e)
        out.outputs.push_back({words[DESC_OUTPUT_WORD + 2 * e], words[DESC_OUTPUT_WORD + 2 * e + 1]});

    // Checks in dispatch order
    if ((out.opcode != OPCODE_ENCODE && out.opcode != OPCODE_RECOVER) || (header >> 23) != 0)
        return Status::BAD_OPCODE;
    if (out.k < 1 || out.k > MAX_SOURCES)
        return Status::BAD_K;
    if (out.m < 1 || out.m > MAX_OUTPUTS)
        return Status::BAD_M;
    if (out.destination > DESTINATION_PEER1)
        return Status::BAD_DESTINATION;
    if (list_bad(out.sources, source_count, MAX_SOURCE_ELEMENTS, out.k))
        return Status::BAD_SOURCE_LIST;
    if (list_bad(out.outputs, output_count, MAX_OUTPUT_ELEMENTS, out.m))
        return Status::BAD_OUTPUT_LIST;
    if (beyond_host(out.sources) || (!out.to_peer() && beyond_host(out.outputs)))
        return Status::BAD_ADDRESS;
    if (out.to_peer() && !link_up[out.peer_port()])
        return Status::LINK_DOWN;
    return Status::SUCCESS;
}

bool request_overlaps(const Request& request) {
    std::vector<Interval> sources;
    add_intervals(sources, request.sources);

    std::vector<std::vector<Interval>> outputs(request.outputs.size());
    for (size_t e = 0; e < request.outputs.size(); ++e)
        add_intervals(outputs[e], {request.outputs[e]});

    for (size_t e = 0; e < outputs.size(); ++e) {
        if (!request.to_peer() && intersect(outputs[e], sources))
            return true;
        for (size_t other = e + 1; other < outputs.size(); ++other)
            if (intersect(outputs[e], outputs[other]))
                return true;
    }
    return false;
}

CompletionWords make_completion(uint8_t tag, Status status, bool ran, unsigned engine, uint16_t sequence) {
    CompletionWords record{};
    record[0] = tag | uint32_t(status) << 8;
    if (ran)
        record[0] |= (engine & 0x3) << 16 | 1u << 18;
    record[1] = sequence;
    return record;
}

// Per-strip checksum
uint32_t checksum_times_x(uint32_t value) {
    return (value << 1) ^ ((value >> 31) != 0 ? CHECKSUM_POLYNOMIAL : 0u);
}

uint32_t strip_checksum(const uint8_t* strip) {
    uint32_t sum = CHECKSUM_INITIAL;
    for (unsigned j = 0; j < STRIP_BYTES; j += 4) {
        uint32_t word = uint32_t(strip[j]) | uint32_t(strip[j + 1]) << 8 | uint32_t(strip[j + 2]) << 16 |
                        uint32_t(strip[j + 3]) << 24;
        sum = checksum_times_x(sum) ^ word;
    }
    return sum;
}

std::vector<uint32_t> source_checksums(unsigned k, const std::vector<uint8_t>& source_stream) {
    if (source_stream.size() < size_t(STRIP_BYTES) * k)
        throw std::invalid_argument("gdg: source stream shorter than k strips");
    std::vector<uint32_t> checksums(k);
    for (unsigned s = 0; s < k; ++s)
        checksums[s] = strip_checksum(source_stream.data() + size_t(STRIP_BYTES) * s);
    return checksums;
}

void fill_checksum_words(CompletionWords& record, Status status, const std::vector<uint32_t>& checksums) {
    for (unsigned i = 0; i < MAX_SOURCES; ++i)
        record[2 + i] = status == Status::SUCCESS && i < checksums.size() ? checksums[i] : 0;
}

bool completion_word_matches(unsigned index, uint32_t expected, uint32_t actual) {
    uint32_t mask = 0xFFFFFFFFu;
    if (index == 0 && ((expected >> 18) & 1))
        mask &= ~(0x3u << 16);
    return (expected & mask) == (actual & mask);
}

// Descriptor builder
void DescriptorBuilder::clear() {
    words_.fill(0);
    source_count_ = 0;
    output_count_ = 0;
}

void DescriptorBuilder::begin(uint8_t tag, unsigned opcode, unsigned k, unsigned m, unsigned destination) {
    clear();
    words_[0] = tag | (opcode & 0xF) << 8 | (k & 0x3F) << 12 | (m & 0x7) << 18 | (destination & 0x3) << 21;
}

void DescriptorBuilder::set_coefficient(unsigned r, unsigned s, uint8_t value) {
    uint32_t& word = words_.at(DESC_MATRIX_WORD + 8 * r + s / 4);
    unsigned shift = 8 * (s % 4);
    word = (word & ~(0xFFu << shift)) | uint32_t(value) << shift;
}

void DescriptorBuilder::set_cauchy() {
    unsigned sources = std::min(k(), MAX_SOURCES);
    unsigned outputs = std::min(m(), MAX_OUTPUTS);
    for (unsigned r = 0; r < outputs; ++r)
        for (unsigned s = 0; s < sources; ++s)
            set_coefficient(r, s, cauchy_coefficient(k(), r, s));
}

bool DescriptorBuilder::set_recovery(unsigned m, uint64_t lost_mask) {
    RecoveryPlan plan;
    if (!recovery_plan(k(), m, lost_mask, &plan))
        return false;

    unsigned outputs = unsigned(plan.outputs.size());
    words_[0] = (words_[0] & ~(0x7u << 18)) | outputs << 18;
    for (unsigned r = 0; r < MAX_OUTPUTS; ++r)
        for (unsigned s = 0; s < MAX_SOURCES; ++s)
            set_coefficient(r, s, r < outputs && s < plan.k ? plan.coefficients.at(r, s) : 0);
    return true;
}

bool DescriptorBuilder::add_source(uint32_t address, uint32_t length) {
    if (source_count_ == MAX_SOURCE_ELEMENTS)
        return false;
    words_[DESC_SOURCE_WORD + 2 * source_count_] = address;
    words_[DESC_SOURCE_WORD + 2 * source_count_ + 1] = length;
    ++source_count_;
    words_[1] = (words_[1] & ~0x7Fu) | source_count_;
    return true;
}

bool DescriptorBuilder::add_output(uint32_t address, uint32_t length) {
    if (output_count_ == MAX_OUTPUT_ELEMENTS)
        return false;
    words_[DESC_OUTPUT_WORD + 2 * output_count_] = address;
    words_[DESC_OUTPUT_WORD + 2 * output_count_ + 1] = length;
    ++output_count_;
    words_[1] = (words_[1] & ~(0x1Fu << 8)) | output_count_ << 8;
    return true;
}

// Memory image
void SparseMemory::check(uint64_t address, size_t length) const {
    if (address >= size_ || length > size_ - address)
        throw std::out_of_range("gdg: memory access outside the image");
}

uint8_t SparseMemory::read8(uint64_t address) const {
    uint8_t value;
    read(address, &value, 1);
    return value;
}

void SparseMemory::write8(uint64_t address, uint8_t value) { write(address, &value, 1); }

uint32_t SparseMemory::read32(uint64_t address) const {
    uint8_t bytes[4];
    read(address, bytes, 4);
    return uint32_t(bytes[0]) | uint32_t(bytes[1]) << 8 | uint32_t(bytes[2]) << 16 | uint32_t(bytes[3]) << 24;
}

void SparseMemory::write32(uint64_t address, uint32_t value) {
    uint8_t bytes[4] = {uint8_t(value), uint8_t(value >> 8), uint8_t(value >> 16), uint8_t(value >> 24)};
    write(address, bytes, 4);
}

void SparseMemory::read(uint64_t address, uint8_t* data, size_t length) const {
    check(address, length);
    while (length > 0) {
        uint64_t number = address / PAGE_BYTES;
        uint64_t offset = address % PAGE_BYTES;
        size_t chunk = size_t(std::min<uint64_t>(length, PAGE_BYTES - offset));
        auto found = pages_.find(number);
        if (found == pages_.end())
            std::fill(data, data + chunk, 0);
        else
            std::copy_n(found->second->data() + offset, chunk, data);
        address += chunk;
        data += chunk;
        length -= chunk;
    }
}

void SparseMemory::write(uint64_t address, const uint8_t* data, size_t length) {
    check(address, length);
    while (length > 0) {
        uint64_t number = address / PAGE_BYTES;
        uint64_t offset = address % PAGE_BYTES;
        size_t chunk = size_t(std::min<uint64_t>(length, PAGE_BYTES - offset));
        std::unique_ptr<Page>& page = pages_[number];
        if (!page)
            page = std::make_unique<Page>(Page{});
        std::copy_n(data, chunk, page->data() + offset);
        address += chunk;
        data += chunk;
        length -= chunk;
    }
}

// Gather and scatter
std::vector<Piece> map_stream(const std::vector<Element>& list, uint64_t stream_offset, uint64_t length,
                              unsigned block_bytes) {
    std::vector<Piece> pieces;
    uint64_t stream_end = stream_offset + length;
    uint64_t element_start = 0;

    for (const Element& element : list) {
        uint64_t element_end = element_start + element.length;
        uint64_t begin = std::max(stream_offset, element_start);
        uint64_t end = std::min(stream_end, element_end);

        while (begin < end) {
            uint32_t address = uint32_t(element.address + (begin - element_start));
            uint64_t chunk = std::min(end - begin, PEER_BYTES - address);
            if (block_bytes != 0)
                chunk = std::min<uint64_t>(chunk, block_bytes - address % block_bytes);
            pieces.push_back({begin, address, uint32_t(chunk)});
            begin += chunk;
        }

        element_start = element_end;
        if (element_start >= stream_end)
            break;
    }

    if (element_start < stream_end)
        throw std::out_of_range("gdg: stream range runs past the end of its list");
    return pieces;
}

std::vector<uint8_t> gather_stream(const SparseMemory& memory, const std::vector<Element>& list,
                                   uint64_t length) {
    std::vector<uint8_t> stream(length);
    for (const Piece& piece : map_stream(list, 0, length, 0))
        memory.read(piece.address, stream.data() + piece.stream_offset, piece.length);
    return stream;
}

std::vector<uint8_t> compute_outputs(const Request& request, const std::vector<uint8_t>& source_stream) {
    if (source_stream.size() < size_t(STRIP_BYTES) * request.k)
        throw std::invalid_argument("gdg: source stream shorter than k strips");

    const std::vector<uint8_t>& mul = tables().mul;
    std::vector<uint8_t> outputs(size_t(STRIP_BYTES) * request.m, 0);
    for (unsigned r = 0; r < request.m; ++r) {
        uint8_t* output = outputs.data() + size_t(STRIP_BYTES) * r;
        for (unsigned s = 0; s < request.k; ++s) {
            uint8_t coefficient = request.coefficient[r][s];
            if (coefficient == 0)
                continue;
            const uint8_t* row = mul.data() + unsigned(coefficient) * 256;
            const uint8_t* source = source_stream.data() + size_t(STRIP_BYTES) * s;
            for (unsigned t = 0; t < STRIP_BYTES; ++t)
                output[t] ^= row[source[t]];
        }
    }
    return outputs;
}

void scatter_outputs(SparseMemory& memory, const Request& request, const std::vector<uint8_t>& output_stream) {
    for (unsigned segment = 0; segment < SEGMENTS_PER_STRIP; ++segment)
        for (unsigned r = 0; r < request.m; ++r) {
            uint64_t offset = uint64_t(STRIP_BYTES) * r + uint64_t(SEGMENT_BYTES) * segment;
            for (const Piece& piece : map_stream(request.outputs, offset, SEGMENT_BYTES, 0))
                memory.write(piece.address, output_stream.data() + piece.stream_offset, piece.length);
        }
}

// Model
Model::Model() : host_(HOST_BYTES), peers_{{SparseMemory(PEER_BYTES), SparseMemory(PEER_BYTES)}} {
    reset();
}

void Model::reset() {
    host_.clear();
    for (SparseMemory& peer : peers_)
        peer.clear();
    link_up_.fill(true);
    last_request_ = Request();
    last_status_ = Status::SUCCESS;
    last_ran_ = false;
    last_sources_.clear();
    last_outputs_.clear();
    last_checksums_.clear();
}

Status Model::check(const DescriptorWords& words) const {
    Request request;
    return decode_descriptor(words, link_up_, &request);
}

Status Model::run(const DescriptorWords& words) {
    last_sources_.clear();
    last_outputs_.clear();
    last_checksums_.clear();
    last_status_ = decode_descriptor(words, link_up_, &last_request_);
    last_ran_ = last_status_ == Status::SUCCESS;
    if (!last_ran_)
        return last_status_;

    const Request& request = last_request_;
    last_sources_ = gather_stream(host_, request.sources, uint64_t(STRIP_BYTES) * request.k);
    last_checksums_ = source_checksums(request.k, last_sources_);
    last_outputs_ = compute_outputs(request, last_sources_);
    SparseMemory& target = request.to_peer() ? peers_[request.peer_port()] : host_;
    scatter_outputs(target, request, last_outputs_);
    return last_status_;
}

CompletionWords Model::last_completion(uint16_t sequence, unsigned engine) const {
    CompletionWords record = make_completion(last_request_.tag, last_status_, last_ran_, engine, sequence);
    fill_checksum_words(record, last_status_, last_checksums_);
    return record;
}

}  // namespace gdg
