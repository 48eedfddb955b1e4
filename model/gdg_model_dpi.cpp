// DPI-C entry points of the reference model for the SystemVerilog testbench
#include "gdg_model.hpp"

#include <cstdio>
#include <exception>
#include <stdexcept>

using namespace gdg;

namespace {

struct DpiState {
    Model model;
    DescriptorWords descriptor{};
    DescriptorBuilder builder;
    unsigned sequence = 0;
    unsigned engine = 0;
    bool plan_valid = false;
    RecoveryPlan plan;
};

DpiState& state() {
    static DpiState instance;
    return instance;
}

int error_count = 0;

void report(const char* function, const char* what) {
    ++error_count;
    std::fprintf(stderr, "gdg_model: %s: %s\n", function, what);
}

// Every entry point runs its body through here, so a C++ exception never
// unwinds into simulator code. A failure is counted and a default returned.
template <typename Result, typename Body>
Result guarded(const char* function, Result fallback, Body body) {
    try {
        return body();
    } catch (const std::exception& error) {
        report(function, error.what());
    } catch (...) {
        report(function, "unknown exception");
    }
    return fallback;
}

void require(bool condition, const char* what) {
    if (!condition)
        throw std::out_of_range(what);
}

SparseMemory& peer(int port) {
    require(port >= 0 && port < int(PEER_PORTS), "port out of range");
    return state().model.peer(unsigned(port));
}

const RecoveryPlan* find_plan(int k, int m, unsigned long long lost_mask) {
    DpiState& s = state();
    if (k < 0 || m < 0)
        return nullptr;
    if (s.plan_valid && s.plan.k == unsigned(k) && s.plan.m == unsigned(m) && s.plan.lost_mask == lost_mask)
        return &s.plan;
    s.plan_valid = recovery_plan(unsigned(k), unsigned(m), lost_mask, &s.plan);
    return s.plan_valid ? &s.plan : nullptr;
}

unsigned lane_word(const std::vector<uint8_t>& stream, unsigned strips, int strip, int segment, int lane,
                   int word) {
    require(strip >= 0 && unsigned(strip) < strips, "strip out of range for the last run");
    require(segment >= 0 && unsigned(segment) < SEGMENTS_PER_STRIP, "segment out of range");
    require(lane >= 0 && unsigned(lane) < LANES_PER_SEGMENT, "lane out of range");
    require(word >= 0 && word < 4, "lane word out of range");
    size_t offset = size_t(STRIP_BYTES) * strip + size_t(SEGMENT_BYTES) * segment + LANE_BYTES * lane + 4 * word;
    require(offset + 4 <= stream.size(), "no stream from the last run");
    return unsigned(stream[offset]) | unsigned(stream[offset + 1]) << 8 | unsigned(stream[offset + 2]) << 16 |
           unsigned(stream[offset + 3]) << 24;
}

}  // namespace

extern "C" {

// Model state
void gdg_model_reset() {
    guarded("gdg_model_reset", 0, [] {
        DpiState& s = state();
        s.model.reset();
        s.descriptor.fill(0);
        s.builder.clear();
        s.sequence = 0;
        s.engine = 0;
        return 0;
    });
}

int gdg_model_error_count() { return error_count; }

void gdg_model_set_link(int port, int up) {
    guarded("gdg_model_set_link", 0, [&] {
        require(port >= 0 && port < int(PEER_PORTS), "port out of range");
        state().model.set_link(unsigned(port), up != 0);
        return 0;
    });
}

// Host memory image
void gdg_model_mem_write8(unsigned address, unsigned data) {
    guarded("gdg_model_mem_write8", 0, [&] {
        state().model.host().write8(address, uint8_t(data));
        return 0;
    });
}

void gdg_model_mem_write32(unsigned address, unsigned data) {
    guarded("gdg_model_mem_write32", 0, [&] {
        state().model.host().write32(address, data);
        return 0;
    });
}

unsigned gdg_model_mem_read8(unsigned address) {
    return guarded("gdg_model_mem_read8", 0u, [&] { return unsigned(state().model.host().read8(address)); });
}

unsigned gdg_model_mem_read32(unsigned address) {
    return guarded("gdg_model_mem_read32", 0u, [&] { return state().model.host().read32(address); });
}

// Peer memory images
void gdg_model_peer_write8(int port, unsigned address, unsigned data) {
    guarded("gdg_model_peer_write8", 0, [&] {
        peer(port).write8(address, uint8_t(data));
        return 0;
    });
}

unsigned gdg_model_peer_read8(int port, unsigned address) {
    return guarded("gdg_model_peer_read8", 0u, [&] { return unsigned(peer(port).read8(address)); });
}

unsigned gdg_model_peer_read32(int port, unsigned address) {
    return guarded("gdg_model_peer_read32", 0u, [&] { return peer(port).read32(address); });
}

// Descriptor and run
void gdg_model_desc_clear() { state().descriptor.fill(0); }

void gdg_model_desc_word(int index, unsigned word) {
    guarded("gdg_model_desc_word", 0, [&] {
        require(index >= 0 && unsigned(index) < DESC_WORDS, "descriptor word index out of range");
        state().descriptor[unsigned(index)] = word;
        return 0;
    });
}

int gdg_model_desc_check() {
    return guarded("gdg_model_desc_check", -1,
                   [] { return int(state().model.check(state().descriptor)); });
}

int gdg_model_desc_overlap() {
    return guarded("gdg_model_desc_overlap", -1, [] {
        Request request;
        decode_descriptor(state().descriptor, {true, true}, &request);
        return request_overlaps(request) ? 1 : 0;
    });
}

int gdg_model_run() {
    return guarded("gdg_model_run", -1, [] {
        DpiState& s = state();
        return int(s.model.run(s.descriptor));
    });
}

// Completion of the last run
void gdg_model_cpl_fields(int sequence_number, int engine) {
    state().sequence = unsigned(sequence_number) & 0xFFFF;
    state().engine = unsigned(engine) & 0x3;
}

// A request that ran can still end with an error that only the hardware
// sees (memory, ECC, link or message). The testbench records it here.
void gdg_model_cpl_status(int status) { state().model.set_last_status(Status(uint8_t(status))); }

unsigned gdg_model_cpl_word(int index) {
    return guarded("gdg_model_cpl_word", 0u, [&] {
        require(index >= 0 && unsigned(index) < CPL_WORDS, "completion word index out of range");
        DpiState& s = state();
        return s.model.last_completion(uint16_t(s.sequence), s.engine)[unsigned(index)];
    });
}

int gdg_model_cpl_check(int index, unsigned word) {
    return guarded("gdg_model_cpl_check", 1, [&] {
        require(index >= 0 && unsigned(index) < CPL_WORDS, "completion word index out of range");
        DpiState& s = state();
        uint32_t expected = s.model.last_completion(uint16_t(s.sequence), s.engine)[unsigned(index)];
        return completion_word_matches(unsigned(index), expected, word) ? 0 : 1;
    });
}

// Checksum of source strip 0 to 31 of the last run, 0 past its k or after a dispatch failure
unsigned gdg_model_checksum(int source) {
    return guarded("gdg_model_checksum", 0u, [&] {
        require(source >= 0 && unsigned(source) < MAX_SOURCES, "source index out of range");
        const std::vector<uint32_t>& checksums = state().model.last_checksums();
        return unsigned(source) < checksums.size() ? checksums[unsigned(source)] : 0u;
    });
}

// Lanes of the last run
unsigned gdg_model_source_lane32(int strip, int segment, int lane, int word) {
    return guarded("gdg_model_source_lane32", 0u, [&] {
        const Model& model = state().model;
        return lane_word(model.last_sources(), model.last_request().k, strip, segment, lane, word);
    });
}

unsigned gdg_model_output_lane32(int strip, int segment, int lane, int word) {
    return guarded("gdg_model_output_lane32", 0u, [&] {
        const Model& model = state().model;
        return lane_word(model.last_outputs(), model.last_request().m, strip, segment, lane, word);
    });
}

// GF(2^8) and matrices
int gdg_model_gf_mul(int a, int b) { return gf_mul(uint8_t(a), uint8_t(b)); }

int gdg_model_gf_inv(int a) { return gf_inv(uint8_t(a)); }

int gdg_model_cauchy_coef(int k, int r, int j) {
    if (k < 1 || k > int(MAX_SOURCES) || r < 0 || r >= int(MAX_OUTPUTS) || j < 0 || j >= k)
        return -1;
    return cauchy_coefficient(unsigned(k), unsigned(r), unsigned(j));
}

int gdg_model_recovery_count(int k, int m, unsigned long long lost_mask) {
    const RecoveryPlan* plan = find_plan(k, m, lost_mask);
    return plan ? int(plan->outputs.size()) : -1;
}

int gdg_model_recovery_source(int k, int m, unsigned long long lost_mask, int s) {
    const RecoveryPlan* plan = find_plan(k, m, lost_mask);
    if (!plan || s < 0 || s >= k)
        return -1;
    return int(plan->sources[unsigned(s)]);
}

int gdg_model_recovery_output(int k, int m, unsigned long long lost_mask, int r) {
    const RecoveryPlan* plan = find_plan(k, m, lost_mask);
    if (!plan || r < 0 || unsigned(r) >= plan->outputs.size())
        return -1;
    return int(plan->outputs[unsigned(r)]);
}

int gdg_model_recovery_coef(int k, int m, unsigned long long lost_mask, int r, int s) {
    const RecoveryPlan* plan = find_plan(k, m, lost_mask);
    if (!plan || r < 0 || unsigned(r) >= plan->outputs.size() || s < 0 || s >= k)
        return -1;
    return plan->coefficients.at(unsigned(r), unsigned(s));
}

// Descriptor builder
void gdg_model_build_begin(int tag, int opcode, int k, int m, int destination) {
    state().builder.begin(uint8_t(tag), unsigned(opcode), unsigned(k), unsigned(m), unsigned(destination));
}

void gdg_model_build_coef(int r, int s, int value) {
    guarded("gdg_model_build_coef", 0, [&] {
        require(r >= 0 && r < int(MAX_OUTPUTS) && s >= 0 && s < int(MAX_SOURCES), "coefficient out of range");
        state().builder.set_coefficient(unsigned(r), unsigned(s), uint8_t(value));
        return 0;
    });
}

void gdg_model_build_cauchy() { state().builder.set_cauchy(); }

int gdg_model_build_recovery(int m, unsigned long long lost_mask) {
    if (m < 0)
        return -1;
    return state().builder.set_recovery(unsigned(m), lost_mask) ? 0 : -1;
}

int gdg_model_build_source(unsigned address, unsigned length) {
    return state().builder.add_source(address, length) ? 0 : -1;
}

int gdg_model_build_output(unsigned address, unsigned length) {
    return state().builder.add_output(address, length) ? 0 : -1;
}

void gdg_model_build_set_word(int index, unsigned word) {
    guarded("gdg_model_build_set_word", 0, [&] {
        require(index >= 0 && unsigned(index) < DESC_WORDS, "descriptor word index out of range");
        state().builder.set_word(unsigned(index), word);
        return 0;
    });
}

unsigned gdg_model_build_word(int index) {
    return guarded("gdg_model_build_word", 0u, [&] {
        require(index >= 0 && unsigned(index) < DESC_WORDS, "descriptor word index out of range");
        return state().builder.words()[unsigned(index)];
    });
}

void gdg_model_build_load() { state().descriptor = state().builder.words(); }

}  // extern "C"
