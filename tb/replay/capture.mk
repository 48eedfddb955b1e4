# Captures of the whole prototype through the host program, for the replay

CAPTURE_BUILD ?= $(ROOT)/build/capture
TB_BUILD      ?= $(ROOT)/build/tb
CASES         := $(ROOT)/tests/cases/replay
HOST_PROGRAM  := $(CAPTURE_BUILD)/host/gdg_host
CAPTURE_RUN   := python3 $(ROOT)/tb/replay/run_captures.py
FULL_CASES    := $(sort $(wildcard $(CASES)/recover_*.case)) $(CASES)/encode.case $(CASES)/landing.case \
                 $(CASES)/cable_port0.case $(CASES)/cable_port1.case $(CASES)/cable_both.case \
                 $(CASES)/ecc.case

# Another build of the top-level bench can stand in with BENCH=
BENCH ?= $(shell $(MAKE) -s -C $(ROOT)/tb/top --no-print-directory build-dir BUILD=$(TB_BUILD))/top/tb_top

.PHONY: host host-test capture-cases capture-bench capture capture-ci capture-netlist

host:
	$(MAKE) -C $(ROOT)/host BUILD=$(CAPTURE_BUILD)/host

host-test:
	$(MAKE) -C $(ROOT)/host test BUILD=$(CAPTURE_BUILD)/host

capture-cases:
	python3 $(ROOT)/tb/replay/make_cases.py --check

capture-bench:
	$(MAKE) -C $(ROOT)/tb/top build BUILD=$(TB_BUILD) JOBS=$(JOBS)

# Every capture case of the full set, JOBS runs at a time
capture: host capture-cases capture-bench
	$(CAPTURE_RUN) --bench $(BENCH) --host $(HOST_PROGRAM) --out $(CAPTURE_BUILD) --jobs $(JOBS) \
	  --rtl $(RTL_DESCRIBE) $(FULL_CASES)

# Five captures for CI, then the folder checks against planted faults
capture-ci: host-test capture-cases capture-bench
	$(CAPTURE_RUN) --bench $(BENCH) --host $(HOST_PROGRAM) --out $(CAPTURE_BUILD)/ci --jobs 2 \
	  --rtl $(RTL_DESCRIBE) $(CASES)/ci.case $(CASES)/cable_port0.case $(CASES)/ecc.case
	$(CAPTURE_RUN) --selftest $(CAPTURE_BUILD)/ci/captures/r0c3

# One capture on the netlist bench of tb/netlist, which needs the synthesized design
NETLIST_BENCH ?= $(shell $(MAKE) -s -C $(ROOT)/tb/netlist --no-print-directory build-dir)/top/tb_top

capture-netlist: host capture-cases
	$(MAKE) -C $(ROOT)/tb/netlist build
	$(CAPTURE_RUN) --bench $(NETLIST_BENCH) --host $(HOST_PROGRAM) --out $(CAPTURE_BUILD)/netlist --jobs 1 \
	  --rtl $(RTL_DESCRIBE) $(CASES)/netlist.case

replay: capture
replay-ci: capture-ci
