# gudgeon-ec build and test entry points

SHELL       := /bin/bash
BUILD       := build
TOP         := gudgeon_top
SEED        ?= $(shell cat flow/seed)
JOBS        ?= 4

PKG         := rtl/common/gdg_pkg.sv
COMMON      := $(PKG) $(filter-out $(PKG),$(wildcard rtl/common/*.sv))
SUBSYSTEM   := $(wildcard rtl/engine/*.sv) $(wildcard rtl/subsys/*.sv) rtl/wrap/gdg_hk_divider.sv
PROTO       := $(wildcard rtl/proto/*/*.sv) $(wildcard rtl/top/*.sv)
IO_ECP5     := $(wildcard rtl/top/io_ecp5/*.sv) $(wildcard rtl/proto/*/io_ecp5/*.sv)
IO_SIM      := $(wildcard rtl/top/io_sim/*.sv) $(wildcard rtl/proto/*/io_sim/*.sv)
WRAP_FPGA   := $(wildcard rtl/wrap/fpga/*.sv)
WRAP_BEHAV  := $(wildcard rtl/wrap/behav/*.sv)

RTL_FPGA    := $(COMMON) $(WRAP_FPGA) $(SUBSYSTEM) $(PROTO) $(IO_ECP5)
RTL_SIM     := $(COMMON) $(WRAP_FPGA) $(SUBSYSTEM) $(PROTO) $(IO_SIM)
RTL_SILICON := $(COMMON) $(WRAP_BEHAV) $(SUBSYSTEM)

ECP5_CELLS  := $(shell yosys-config --datdir)/ecp5/cells_bb.v
LPF         := constraints/gudgeon_pins.lpf constraints/gudgeon_clocks.lpf
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA381 --speed 8

.PHONY: test lint model-test unit sim full rates coverage xcheck replay-ci replay synth pack pnr pnr-seeds signoff-test model \
        mutation release clean pins-check netlist

# continuous integration set, its stages in five lanes side by side (flow/ci.sh)
test:
	flow/ci.sh $(BUILD) $(JOBS)

# lint
lint:
	verilator --lint-only -Wall flow/lint.vlt $(RTL_SIM) --timing --timescale 1ns/1ps --top-module $(TOP)
	verilator --lint-only -Wall flow/lint.vlt $(RTL_SILICON) --top-module ec_subsystem

# reference model and its unit tests
model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

# unit testbenches
unit:
	for dir in tb/unit/*/; do $(MAKE) -C $$dir test BUILD=$(abspath $(BUILD))/unit/$$(basename $$dir) || exit 1; done

# top-level testbench, short cases
sim:
	$(MAKE) -C tb/top ci BUILD=$(abspath $(BUILD))/tb RTL="$(abspath $(RTL_SIM))"

# every top-level case, the rate cases on three seeds, line coverage and the four-state
# run (outside CI)
full:
	$(MAKE) -C tb/top full BUILD=$(abspath $(BUILD))/tb RTL="$(abspath $(RTL_SIM))" JOBS=$(JOBS)

rates:
	$(MAKE) -C tb/top full-seeds BUILD=$(abspath $(BUILD))/tb RTL="$(abspath $(RTL_SIM))" JOBS=$(JOBS)

coverage:
	$(MAKE) -C tb/top coverage BUILD=$(abspath $(BUILD))/tb COVERAGE_BUILD=$(abspath $(BUILD))/coverage \
	  RTL="$(abspath $(RTL_SIM))" JOBS=$(JOBS)

xcheck:
	$(MAKE) -C tb/top xcheck BUILD=$(abspath $(BUILD))/tb RTL="$(abspath $(RTL_SIM))"

# trace capture through the host program and its replay on the subsystem alone, short set
replay-ci:
	$(MAKE) -C tb/replay replay-ci JOBS=$(JOBS) BUILD=$(abspath $(BUILD))/replay \
	  CAPTURE_BUILD=$(abspath $(BUILD))/capture TB_BUILD=$(abspath $(BUILD))/tb RTL="$(abspath $(RTL_SIM))"

# every erasure pattern of an 8 + 4 stripe, captured and replayed (outside CI)
replay:
	$(MAKE) -C tb/replay replay JOBS=$(JOBS) BUILD=$(abspath $(BUILD))/replay \
	  CAPTURE_BUILD=$(abspath $(BUILD))/capture TB_BUILD=$(abspath $(BUILD))/tb RTL="$(abspath $(RTL_SIM))"

# Synthesis and place and route are redone when their inputs' content changes, not
# their dates (flow/stage.py), so a checkout laid anew keeps a finished build folder.
NETLIST       := $(BUILD)/synth/$(TOP).json
YOSYS_VERSION := $(shell yosys -V)
PNR_VERSION   := $(shell nextpnr-ecp5 --version 2>&1 | head -n 1 | tr -d '"')
PNR_INPUTS    := $(NETLIST) $(LPF) flow/pnr.sh flow/check_timing.py flow/check_routing.py flow/check_crossings.py \
                 flow/routed_design.py flow/placement_picture.py flow/floorplan_report.py flow/endpoint_report.py \
                 constraints/engine_rams.py constraints/sdram_rams.py

# synthesis of the whole design
synth:
	python3 flow/check_undefined.py --selftest tests/cases/undefined
	python3 flow/stage.py $(BUILD)/synth $(RTL_FPGA) flow/synth.tcl flow/check_synth.py flow/check_undefined.py \
	  $(ECP5_CELLS) -- \
	  env TOP=$(TOP) CELLS=$(ECP5_CELLS) SOURCES="$(RTL_FPGA)" OUT=$(BUILD)/synth TOOL="$(YOSYS_VERSION)" \
	  bash -c 'yosys -c flow/synth.tcl -l $$OUT/yosys.log > /dev/null && python3 flow/check_synth.py $$OUT/yosys.log && \
	    python3 flow/check_undefined.py $$OUT/$${TOP}_elaborated.json $$OUT/$${TOP}.json'
	python3 flow/check_fifo_resets.py $(NETLIST)

# packing only, for CI
pack: synth
	mkdir -p $(BUILD)/pack
	$(NEXTPNR) --json $(NETLIST) $(addprefix --lpf ,$(LPF)) --pack-only --write $(BUILD)/pack/packed.json \
	  --log $(BUILD)/pack/nextpnr.log > /dev/null 2>&1 || (tail -30 $(BUILD)/pack/nextpnr.log; exit 1)
	python3 flow/check_pins.py --lpf constraints/gudgeon_pins.lpf --json $(NETLIST)
	python3 tb/unit/sdram/check_iologic.py --json $(BUILD)/pack/packed.json --selftest

pins-check:
	python3 flow/check_pins.py --lpf constraints/gudgeon_pins.lpf --selftest
	python3 flow/make_pin_table.py --check
	python3 flow/check_clocks.py
	python3 flow/check_budget.py --selftest

# smoke case on the synthesized netlist, the same case failing on late block RAM reads, and a
# netlist capture replayed on the RTL (outside CI)
netlist: synth
	$(MAKE) -C tb/netlist test JSON=$(abspath $(NETLIST)) OUT=$(abspath $(BUILD))/netlist

# place and route on the committed seed (outside CI)
pnr: synth
	python3 flow/stage.py $(BUILD)/pnr/seed$(SEED) --done $(BUILD)/pnr/seed$(SEED)/status $(PNR_INPUTS) -- \
	  env TOOL="$(PNR_VERSION)" flow/pnr.sh $(SEED) $(BUILD)/pnr/seed$(SEED) $(NETLIST)

# the committed seed and three others side by side, then their table for runs/
PNR_SEEDS   := $(SEED) $(filter-out $(SEED),$(shell cat flow/extra_seeds))

pnr-seeds: synth
	mkdir -p $(BUILD)/pnr
	for seed in $(PNR_SEEDS); do \
	  python3 flow/stage.py $(BUILD)/pnr/seed$$seed --done $(BUILD)/pnr/seed$$seed/status $(PNR_INPUTS) -- \
	    env TOOL="$(PNR_VERSION)" flow/pnr.sh $$seed $(BUILD)/pnr/seed$$seed $(NETLIST) \
	    > $(BUILD)/pnr/seed$$seed.out 2>&1 & \
	done; wait
	python3 flow/seed_report.py $(addprefix $(BUILD)/pnr/seed,$(PNR_SEEDS))

# every result of a release from committed files: the CI set, the full-size simulations and
# six routed seeds beside them (hours), with a summary and verdict in build/release
release:
	BUILD=$(BUILD) JOBS=$(JOBS) flow/release.sh

# sign-off checks against small routed designs with planted faults
signoff-test:
	flow/test_signoff_checks.sh $(BUILD)/signoff-test
	python3 flow/check_fifo_resets.py --selftest

# model checking of the request lifecycle and transport (outside CI)
model:
	$(MAKE) -C formal/murphi check BUILD=$(abspath $(BUILD))/murphi

mutation:
	python3 flow/mutate.py --table flow/mutations.tsv --build $(BUILD)/mutation run

clean:
	rm -rf $(BUILD)/*
