# Trace replay of ec_subsystem on behavioral memories
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE  := $(ROOT)/tb/replay
BUILD ?= $(ROOT)/build/replay
JOBS  ?= 2

RTL_COMMON := $(ROOT)/rtl/common/gdg_pkg.sv $(filter-out %/gdg_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv)))
RTL_CORE   := $(sort $(wildcard $(ROOT)/rtl/subsys/*.sv)) $(sort $(wildcard $(ROOT)/rtl/engine/*.sv))
BEHAV      := $(ROOT)/rtl/wrap/behav/gdg_clock_gate.sv $(ROOT)/rtl/wrap/behav/gdg_sram_1r1w.sv
LATE       := $(ROOT)/rtl/wrap/behav/gdg_clock_gate.sv $(HERE)/gdg_sram_1r1w_late.sv

MODEL     := $(ROOT)/model/gdg_model.cpp
BENCH_CXX := $(HERE)/replay_bench.cpp $(HERE)/replay_capture.cpp
HEADERS   := $(HERE)/replay_capture.hpp $(ROOT)/model/gdg_model.hpp

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DGDG_SIM -DGDG_ASSERT \
                   -I$(ROOT)/rtl/common -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model -I$(HERE)" \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1"

.PHONY: replay-build replay-build-late

replay-build: $(BUILD)/bench/replay_bench
replay-build-late: $(BUILD)/late/replay_bench

$(BUILD)/bench/replay_bench: $(RTL_COMMON) $(RTL_CORE) $(BEHAV) $(BENCH_CXX) $(HEADERS) $(MODEL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module ec_subsystem --Mdir $(BUILD)/bench -o replay_bench \
	  $(RTL_COMMON) $(BEHAV) $(RTL_CORE) $(BENCH_CXX) $(MODEL) > $(BUILD)/bench.build.log 2>&1 || \
	  (grep -E '%Error|error:' $(BUILD)/bench.build.log | head -40; tail -5 $(BUILD)/bench.build.log; exit 1)

# the same bench with the doctored memory wrapper
$(BUILD)/late/replay_bench: $(RTL_COMMON) $(RTL_CORE) $(LATE) $(BENCH_CXX) $(HEADERS) $(MODEL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module ec_subsystem --Mdir $(BUILD)/late -o replay_bench \
	  $(RTL_COMMON) $(LATE) $(RTL_CORE) $(BENCH_CXX) $(MODEL) > $(BUILD)/late.build.log 2>&1 || \
	  (grep -E '%Error|error:' $(BUILD)/late.build.log | head -40; tail -5 $(BUILD)/late.build.log; exit 1)

# Trace recorder: the subsystem and the trace unit with simple channel and port models
RECORDER_CXX := $(HERE)/trace_recorder.cpp $(HERE)/replay_capture.cpp
TRACE_RTL    := $(ROOT)/rtl/proto/trace/gdg_trace.sv $(ROOT)/rtl/wrap/gdg_hk_divider.sv

.PHONY: recorder-build
recorder-build: $(BUILD)/recorder/trace_recorder

$(BUILD)/recorder/trace_recorder: $(RTL_COMMON) $(RTL_CORE) $(BEHAV) $(TRACE_RTL) $(HERE)/recorder_top.sv \
                                  $(RECORDER_CXX) $(HEADERS) $(MODEL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module recorder_top --Mdir $(BUILD)/recorder -o trace_recorder \
	  $(RTL_COMMON) $(BEHAV) $(RTL_CORE) $(TRACE_RTL) $(HERE)/recorder_top.sv $(RECORDER_CXX) $(MODEL) \
	  > $(BUILD)/recorder.build.log 2>&1 || \
	  (grep -E '%Error|error:' $(BUILD)/recorder.build.log | head -40; tail -5 $(BUILD)/recorder.build.log; exit 1)

# Capture-plus-replay pairs of the recorder, and the failing cases
RTL_DESCRIBE := $(shell git -C $(ROOT) describe --always --dirty 2>/dev/null || echo unknown)
PAIRS        := $(HERE)/recorder_pairs.txt
BAD_CASES    := $(ROOT)/tests/cases/replay_bad/cases.txt
RUN_REPLAY   := python3 $(HERE)/run_replay.py --bench $(BUILD)/bench/replay_bench

.PHONY: replay-pairs replay-bad replay-ci replay

replay-pairs: replay-build recorder-build
	rm -rf $(BUILD)/pairs
	grep -v '^\s*#' $(PAIRS) | grep -v '^\s*$$' | while read -r name arguments; do \
	  $(BUILD)/recorder/trace_recorder --out $(BUILD)/pairs/$$name --rtl $(RTL_DESCRIBE) $$arguments || exit 1; \
	done
	$(RUN_REPLAY) --jobs $(JOBS) --summary $(BUILD)/pairs_summary.txt $(BUILD)/pairs

replay-bad: replay-pairs replay-build-late capture-ci
	$(RUN_REPLAY) --late $(BUILD)/late/replay_bench --capture-root pairs=$(BUILD)/pairs \
	  --capture-root ci=$(CAPTURE_BUILD)/ci/captures --bad $(BAD_CASES)

replay-ci: replay-pairs replay-bad
	$(RUN_REPLAY) --jobs $(JOBS) --summary $(BUILD)/ci_summary.txt $(CAPTURE_BUILD)/ci/captures

replay: replay-build
	$(RUN_REPLAY) --jobs $(JOBS) --summary $(BUILD)/replay_summary.txt $(CAPTURE_BUILD)/captures

include $(HERE)/capture.mk
