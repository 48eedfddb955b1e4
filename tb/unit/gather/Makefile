# Gather and scatter unit testbenches
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/gather
VERILATOR ?= verilator

RTL_COMMON := $(ROOT)/rtl/wrap/behav/gdg_sram_1r1w.sv $(ROOT)/rtl/engine/gdg_realign_rotate.sv
GATHER_RTL := $(RTL_COMMON) $(ROOT)/rtl/engine/gdg_realign.sv $(ROOT)/rtl/engine/gdg_gather.sv
SCATTER_RTL := $(RTL_COMMON) $(ROOT)/rtl/engine/gdg_scatter.sv

TB_FLAGS := --binary --timing --assert -DGDG_ASSERT -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique

.PHONY: all test gather scatter seeds lint planted clean

all: test

test: gather scatter ooc-check-test

gather: $(BUILD)/gather/Vtb_gather
	$(BUILD)/gather/Vtb_gather +verilator+rand+reset+2 +verilator+seed+$(or $(SEED),1)

scatter: $(BUILD)/scatter/Vtb_scatter
	$(BUILD)/scatter/Vtb_scatter +verilator+rand+reset+2 +verilator+seed+$(or $(SEED),1)

# both testbenches on more seeds (outside CI, a few minutes)
SEEDS ?= $(shell seq 1 30)

seeds: $(BUILD)/gather/Vtb_gather $(BUILD)/scatter/Vtb_scatter
	@failed=0; for seed in $(SEEDS); do \
	  for bench in gather scatter; do \
	    if $(BUILD)/$$bench/Vtb_$$bench +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/$$bench/seed$$seed.log 2>&1; \
	    then echo "$$bench seed $$seed: $$(grep -E '^[0-9]+ passed' $(BUILD)/$$bench/seed$$seed.log)"; \
	    else echo "$$bench seed $$seed: FAIL, see $(BUILD)/$$bench/seed$$seed.log"; failed=$$((failed + 1)); fi; \
	  done; \
	done; echo "$$failed seed runs failed"; [ $$failed -eq 0 ]

$(BUILD)/gather/Vtb_gather: $(GATHER_RTL) tb_gather.sv
	@mkdir -p $(BUILD)/gather
	$(VERILATOR) $(TB_FLAGS) --Mdir $(BUILD)/gather --top-module tb_gather $(GATHER_RTL) tb_gather.sv

$(BUILD)/scatter/Vtb_scatter: $(SCATTER_RTL) tb_scatter.sv
	@mkdir -p $(BUILD)/scatter
	$(VERILATOR) $(TB_FLAGS) --Mdir $(BUILD)/scatter --top-module tb_scatter $(SCATTER_RTL) tb_scatter.sv

lint:
	$(VERILATOR) --lint-only -Wall --top-module gdg_gather $(GATHER_RTL)
	$(VERILATOR) --lint-only -Wall -DGDG_ASSERT --top-module gdg_gather $(GATHER_RTL)
	$(VERILATOR) --lint-only -Wall --top-module gdg_scatter $(SCATTER_RTL)
	iverilog -g2012 -o /dev/null -s gdg_gather $(GATHER_RTL)
	iverilog -g2012 -o /dev/null -s gdg_scatter $(SCATTER_RTL)
	yosys -q -p "read_slang $(GATHER_RTL) --top gdg_gather; hierarchy -top gdg_gather; proc; check -assert"
	yosys -q -p "read_slang $(SCATTER_RTL) --top gdg_scatter; hierarchy -top gdg_scatter; proc; check -assert"

clean:
	rm -rf $(BUILD)/gather $(BUILD)/scatter

planted:
	./planted.sh

# Out-of-context closure of each unit, a third over the 50 MHz core clock
OOC_FREQ := 67
FPGA_COMMON := $(ROOT)/rtl/wrap/fpga/gdg_sram_1r1w.sv $(ROOT)/rtl/engine/gdg_realign_rotate.sv
OOC_gdg_gather  := $(FPGA_COMMON) $(ROOT)/rtl/engine/gdg_realign.sv $(ROOT)/rtl/engine/gdg_gather.sv
OOC_gdg_scatter := $(FPGA_COMMON) $(ROOT)/rtl/engine/gdg_scatter.sv

.PHONY: ooc ooc-gdg_gather ooc-gdg_scatter ooc-check-test

# The checksum may grow the gather by a tenth of release 1.0 (2,093 cells, 920 flip-flops)
# with no more block RAM.
OOC_LIMITS_gdg_gather := 2302 1012 5

ooc: ooc-gdg_gather ooc-gdg_scatter

ooc-gdg_gather ooc-gdg_scatter: ooc-%:
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/$*_synth.log \
	  -p "read_slang $(OOC_$*) --top $*; synth_ecp5 -nowidelut -top $* -json $(BUILD)/ooc/$*.json; tee -o $(BUILD)/ooc/$*_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq $(OOC_FREQ) --threads 1 --json $(BUILD)/ooc/$*.json \
	  --report $(BUILD)/ooc/$*_report.json -l $(BUILD)/ooc/$*_pnr.log
	./ooc_check.sh $(BUILD)/ooc/$*_pnr.log $(BUILD)/ooc/$*_stat.txt $(OOC_FREQ) $(OOC_LIMITS_$*)

# the check itself on typed reports, one within the limits and one over each of them
OOC_CASES := $(ROOT)/tests/cases/ooc_check

ooc-check-test:
	./ooc_check.sh $(OOC_CASES)/within_pnr.log $(OOC_CASES)/within_stat.txt $(OOC_FREQ) $(OOC_LIMITS_gdg_gather)
	for bad in cells flipflops blockram slow; do \
	  if ./ooc_check.sh $(OOC_CASES)/$${bad}_pnr.log $(OOC_CASES)/$${bad}_stat.txt $(OOC_FREQ) $(OOC_LIMITS_gdg_gather); then \
	    echo "ooc_check.sh passed the $$bad case"; exit 1; fi; \
	done
