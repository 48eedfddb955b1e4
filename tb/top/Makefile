# Top-level testbench and model self-test, built with Verilator

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/tb
JOBS  ?= 2

# Simulation file list: a flow file list when the flow provides one, else the tree
SIM_LIST := $(ROOT)/flow/sim.f
ifneq ($(wildcard $(SIM_LIST)),)
RTL := $(addprefix $(ROOT)/,$(shell grep -v '^\s*\#' $(SIM_LIST)))
else
RTL := $(ROOT)/rtl/common/gdg_pkg.sv \
       $(filter-out %/gdg_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)) \
       $(wildcard $(ROOT)/rtl/wrap/behav/*.sv) $(wildcard $(ROOT)/rtl/wrap/*.sv) \
       $(wildcard $(ROOT)/rtl/subsys/*.sv) $(wildcard $(ROOT)/rtl/engine/*.sv) \
       $(wildcard $(ROOT)/rtl/proto/*/*.sv) $(wildcard $(ROOT)/rtl/proto/*/io_sim/*.sv) \
       $(wildcard $(ROOT)/rtl/top/*.sv) $(wildcard $(ROOT)/rtl/top/io_sim/*.sv)
endif

MODELS := gdg_tb_pkg.sv gdg_tb_sdram.sv gdg_tb_ft232h.sv gdg_tb_rgmii_peer.sv gdg_tb_reset_check.sv gdg_tb_protocol_check.sv
CXX_MODEL := $(ROOT)/model/gdg_model.cpp $(ROOT)/model/gdg_model_dpi.cpp $(ROOT)/tb/top/gdg_tb_host_link.cpp

# Extra Verilator options, for example DEFINES=-DGDG_NETLIST
DEFINES ?=

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -DGDG_SIM -DGDG_ASSERT $(DEFINES) -I$(ROOT)/rtl/common

# Each RTL list and define set builds in a folder of its own, so builds can run side by side
CONFIG ?= $(shell printf '%s\n' $(RTL) $(DEFINES) | sha1sum | cut -c1-10)
DIR    := $(BUILD)/$(CONFIG)

export BUILD RTL DEFINES CONFIG JOBS

.PHONY: models build selftest run ci full full-seeds xcheck coverage coverage-build clean build-dir

models: $(BUILD)/models/tb_models
	$(BUILD)/models/tb_models

$(BUILD)/models/tb_models: $(MODELS) tb_models.sv
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_models --Mdir $(BUILD)/models -o tb_models \
	  $(MODELS) tb_models.sv > $(BUILD)/models.build.log 2>&1 || (tail -40 $(BUILD)/models.build.log; exit 1)

build-dir:
	@echo $(DIR)

build: $(DIR)/top/tb_top

$(DIR)/top/tb_top: $(MODELS) tb_top.sv tb_random.svh tb_reset_readout.svh tb_usb_steps.svh $(RTL) $(CXX_MODEL) $(ROOT)/model/gdg_model_dpi.svh
	@mkdir -p $(DIR)
	@printf '%s\n' $(RTL) $(DEFINES) > $(DIR)/config.txt
	verilator $(VERILATOR_FLAGS) --top-module tb_top --Mdir $(DIR)/top -o tb_top \
	  +incdir+$(ROOT)/model -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model" \
	  $(RTL) $(MODELS) tb_top.sv $(CXX_MODEL) > $(DIR)/top.build.log 2>&1 || \
	  (grep -E '^%Error' $(DIR)/top.build.log | head -40; tail -5 $(DIR)/top.build.log; exit 1)

selftest: models build
	$(DIR)/top/tb_top +scoreboard_selftest

run: build
	$(DIR)/top/tb_top +case=$(CASE)

ci: selftest
	./run_case.sh --ci

# The random meetings also run on further seeds in the full set
RANDOM_CASE  := $(ROOT)/tests/cases/random_meet_long.case
RANDOM_SEEDS ?= 2 3 4 5 6 7 8 9

full: build
	@status=0; ./run_case.sh --all || status=1; \
	for seed in $(RANDOM_SEEDS); do SEED=$$seed ./run_case.sh $(RANDOM_CASE) || status=1; done; \
	exit $$status

# Rate cases on their own seed and on two more, with the figures of each seed
RATE_CASES := $(addprefix $(ROOT)/tests/cases/,land_encode_32_4.case land_host_encode_32_4.case host_encode_32_4.case)
SEEDS      ?= case 2 3

full-seeds: build
	@status=0; for seed in $(SEEDS); do \
	  SEED=$$([ $$seed = case ] || echo $$seed) ./run_case.sh $(RATE_CASES) || status=1; \
	done; \
	python3 seed_table.py --logs $(DIR)/logs --seeds "$(SEEDS)" $(RATE_CASES) || status=1; \
	exit $$status

# Line coverage of rtl/ over the CI cases, in its own build folder
COVERAGE_BUILD ?= $(ROOT)/build/coverage
COVERAGE_DIR   := $(COVERAGE_BUILD)/$(CONFIG)
COVERAGE_MIN   ?= 90
COVERAGE_RATE  ?= 0

export COVERAGE_BUILD

coverage-build: $(COVERAGE_DIR)/top/tb_top

$(COVERAGE_DIR)/top/tb_top: $(MODELS) tb_top.sv tb_random.svh tb_reset_readout.svh tb_usb_steps.svh $(RTL) $(CXX_MODEL) $(ROOT)/model/gdg_model_dpi.svh
	@mkdir -p $(COVERAGE_DIR)
	@printf '%s\n' $(RTL) $(DEFINES) > $(COVERAGE_DIR)/config.txt
	verilator $(VERILATOR_FLAGS) --coverage-line --top-module tb_top --Mdir $(COVERAGE_DIR)/top -o tb_top \
	  +incdir+$(ROOT)/model -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model" \
	  $(RTL) $(MODELS) tb_top.sv $(CXX_MODEL) > $(COVERAGE_DIR)/top.build.log 2>&1 || \
	  (grep -E '^%Error' $(COVERAGE_DIR)/top.build.log | head -40; tail -5 $(COVERAGE_DIR)/top.build.log; exit 1)

coverage: coverage-build
	rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/merged.info
	./run_case.sh --coverage --ci
ifneq ($(COVERAGE_RATE),0)
	./run_case.sh --coverage $(ROOT)/tests/cases/land_encode_32_4.case
endif
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	python3 coverage_summary.py --root $(ROOT) --min $(COVERAGE_MIN) \
	  --sources $(RTL) --report $(COVERAGE_DIR)/summary.txt $(COVERAGE_DIR)/merged.info

# Four-state run in Icarus
xcheck: $(DIR)/xcheck.vvp
	vvp -n $(DIR)/xcheck.vvp +check_us=$(or $(CHECK_US),100)

$(DIR)/xcheck.vvp: tb_xcheck.sv $(RTL)
	@mkdir -p $(DIR)
	iverilog -g2012 -DGDG_SIM -I$(ROOT)/rtl/common -s tb_xcheck -o $@ $(RTL) tb_xcheck.sv

clean:
	rm -rf $(BUILD)/models $(DIR) $(COVERAGE_DIR)
