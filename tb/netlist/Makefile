# Top-level testbench on the synthesized netlist

ROOT  := $(abspath ../..)
OUT   ?= $(ROOT)/build/netlist
JSON  ?= $(ROOT)/build/synth/gudgeon_top.json
JOBS  ?= 3
CASE  ?= $(ROOT)/tests/cases/netlist_smoke.case

CELLS_DIR := $(shell yosys-config --datdir)/ecp5
NETLIST   := $(OUT)/gudgeon_top_netlist.v
MODELS    := $(CURDIR)/ecp5_library.sv $(CURDIR)/ecp5_models.sv

# The build of tb/top with the netlist in place of the RTL. The generated C++ is
# compiled at -O0 to keep the build short.
NETLIST_DEFINES := -DGDG_NETLIST +incdir+$(CELLS_DIR) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0
TOP_SETTINGS    := BUILD=$(OUT)/tb RTL="$(MODELS) $(NETLIST)" DEFINES="$(NETLIST_DEFINES)"

.PHONY: netlist build build-dir run smoke planted cells replay test

netlist: $(NETLIST)

$(NETLIST): $(JSON) write_netlist.tcl
	@test -f $< || { echo "no synthesized netlist at $<, run make synth first"; exit 1; }
	@mkdir -p $(OUT)
	JSON=$< NETLIST=$@ TMPDIR=/tmp yosys -q -l $(OUT)/write_netlist.log -c write_netlist.tcl

build: $(NETLIST)
	$(MAKE) -C ../top build JOBS=$(JOBS) $(TOP_SETTINGS)

build-dir:
	@$(MAKE) -s -C ../top --no-print-directory build-dir $(TOP_SETTINGS)

# One case with any further plusargs, for example a capture:
#   make run CASE=FILE PLUSARGS="+capture_root=DIR +host_program=PATH"
run: build
	$$($(MAKE) -s --no-print-directory build-dir)/top/tb_top +case=$(CASE) $(PLUSARGS)

# The smoke case through the script and pass rule of the RTL cases
smoke: build
	JOBS=$(JOBS) $(TOP_SETTINGS) ../top/run_case.sh $(CASE)

# The same case with every block RAM read a clock edge late must fail on its checks
planted: build
	./expect_failure.sh $$($(MAKE) -s --no-print-directory build-dir)/top/tb_top $(CASE) $(OUT)/planted.log \
	  +plant_ram_latency

# Self-test of the block RAM model, its planted late read and a refused configuration
cells:
	@mkdir -p $(OUT)/cells
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_cells \
	  --Mdir $(OUT)/cells/check -o tb_cells ecp5_models.sv tb_cells.sv > $(OUT)/cells/check.log 2>&1 \
	  || { tail -20 $(OUT)/cells/check.log; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_cells_refused \
	  --Mdir $(OUT)/cells/refused -o tb_cells_refused ecp5_models.sv tb_cells.sv > $(OUT)/cells/refused.log 2>&1 \
	  || { tail -20 $(OUT)/cells/refused.log; exit 1; }
	$(OUT)/cells/check/tb_cells | tee $(OUT)/cells/check.out | grep -q '^[0-9]* passed, 0 failed$$' \
	  || { cat $(OUT)/cells/check.out; exit 1; }
	$(OUT)/cells/check/tb_cells +plant_ram_latency > $(OUT)/cells/planted.out; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(OUT)/cells/planted.out \
	  || { echo "late block RAM reads not caught by the cell self-test"; exit 1; }
	! $(OUT)/cells/refused/tb_cells_refused > $(OUT)/cells/refused.out 2>&1
	grep -q 'not modelled' $(OUT)/cells/refused.out
	@echo "cell models: self-test clean, late reads caught, an output register refused"

# A capture of the netlist simulation, replayed on the RTL of the subsystem, must pass
# cycle for cycle
REPLAY      := $(ROOT)/tb/replay
CAPTURE_OUT := $(OUT)/capture

replay: build
	$(MAKE) -C $(REPLAY) host capture-cases replay-build CAPTURE_BUILD=$(CAPTURE_OUT) BUILD=$(OUT)/replay
	rm -rf $(CAPTURE_OUT)/netlist
	python3 $(REPLAY)/run_captures.py --bench $$($(MAKE) -s --no-print-directory build-dir)/top/tb_top \
	  --host $(CAPTURE_OUT)/host/gdg_host --out $(CAPTURE_OUT)/netlist --jobs 1 \
	  --rtl $$(git -C $(ROOT) describe --always --dirty) $(ROOT)/tests/cases/replay/netlist.case
	python3 $(REPLAY)/run_replay.py --bench $(OUT)/replay/bench/replay_bench --jobs 1 \
	  --summary $(OUT)/replay_summary.txt $(CAPTURE_OUT)/netlist/captures

test: cells smoke planted replay
