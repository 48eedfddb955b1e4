# USB bridge, register block and trace unit testbenches
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/usbtest
VERILATOR ?= verilator
IVERILOG ?= iverilog

PKG := $(ROOT)/rtl/common/gdg_pkg.sv
BRIDGE_RTL := $(PKG) $(ROOT)/rtl/common/gdg_sync2.sv $(ROOT)/rtl/common/gdg_reset_sync.sv \
  $(ROOT)/rtl/common/gdg_async_fifo.sv $(ROOT)/rtl/common/gdg_fifo.sv $(ROOT)/rtl/proto/usb/gdg_usb_fifo_if.sv \
  $(ROOT)/rtl/proto/usb/io_sim/gdg_usb_io.sv $(ROOT)/rtl/proto/usb/gdg_usb_command.sv $(ROOT)/rtl/proto/usb/gdg_usb_bridge.sv
REGS_RTL  := $(ROOT)/rtl/common/gdg_sync2.sv $(ROOT)/rtl/proto/regs/gdg_regs.sv
TRACE_RTL := $(ROOT)/rtl/proto/trace/gdg_trace.sv

BENCHES := usb_bridge regs trace
SOURCES_usb_bridge := $(BRIDGE_RTL) tb_usb_bridge.sv
SOURCES_regs       := $(REGS_RTL) tb_regs.sv
SOURCES_trace      := $(TRACE_RTL) tb_trace.sv

TB_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique
SEED ?= 1
RUN_TIMEOUT ?= 600

.PHONY: all test icarus corrupt lint clean cone plant ooc

all: test

# Every bench prints "NAME: N passed, N failed". A bench that crashes, hangs or prints
# no such line counts as failed.
test: $(foreach b,$(BENCHES),$(BUILD)/verilator/$(b)/Vtb_$(b)) cone
	@mkdir -p $(BUILD)/logs
	@total_passed=0; total_failed=0; \
	for b in $(BENCHES); do \
	  timeout $(RUN_TIMEOUT) $(BUILD)/verilator/$$b/Vtb_$$b +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	    > $(BUILD)/logs/$$b.log 2>&1; \
	  grep -E '^(FAIL|pin protocol|descriptor cut)' $(BUILD)/logs/$$b.log | head -40; \
	  line=$$(grep -E '^[a-z_]+: [0-9]+ passed, [0-9]+ failed$$' $(BUILD)/logs/$$b.log | tail -1); \
	  if [ -z "$$line" ]; then echo "$$b: no result line"; tail -5 $(BUILD)/logs/$$b.log; line="$$b: 0 passed, 1 failed"; fi; \
	  echo "$$line"; \
	  p=$$(echo "$$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/'); \
	  f=$$(echo "$$line" | sed -E 's/.* ([0-9]+) failed/\1/'); \
	  total_passed=$$((total_passed + p)); total_failed=$$((total_failed + f)); \
	done; \
	echo "$$total_passed passed, $$total_failed failed"; \
	test $$total_failed -eq 0

# TXE# stays out of the bus enable's fan-in, and the planted WRITE-exit release fails
cone:
	python3 check_txe_cone.py $(ROOT)/rtl/proto/usb/gdg_usb_fifo_if.sv $(BUILD)/cone
	@python3 check_txe_cone.py $(ROOT)/rtl/proto/usb/gdg_usb_fifo_if.sv $(BUILD)/cone-planted --plant; \
	  rc=$$?; if [ $$rc -eq 1 ]; then echo "planted release in WRITE: caught"; \
	  else echo "planted release in WRITE: not caught (exit $$rc)"; exit 1; fi

define verilator_bench
$(BUILD)/verilator/$(1)/Vtb_$(1): $(SOURCES_$(1))
	@mkdir -p $(BUILD)/verilator/$(1)
	$(VERILATOR) $(TB_FLAGS) --Mdir $(BUILD)/verilator/$(1) --top-module tb_$(1) $(SOURCES_$(1)) \
	  > $(BUILD)/verilator/$(1)/build.log 2>&1 || (tail -30 $(BUILD)/verilator/$(1)/build.log; exit 1)
endef
$(foreach b,$(BENCHES),$(eval $(call verilator_bench,$(b))))

# the same benches under Icarus
icarus:
	@mkdir -p $(BUILD)/icarus
	@status=0; for b in $(BENCHES); do \
	  case $$b in usb_bridge) src="$(BRIDGE_RTL) tb_usb_bridge.sv";; regs) src="$(REGS_RTL) tb_regs.sv";; trace) src="$(TRACE_RTL) tb_trace.sv";; esac; \
	  $(IVERILOG) -g2012 -o $(BUILD)/icarus/$$b.vvp -s tb_$$b $$src > $(BUILD)/icarus/$$b.build.log 2>&1 \
	    || { cat $(BUILD)/icarus/$$b.build.log; echo "$$b: does not compile under Icarus"; status=1; continue; }; \
	  timeout 1800 vvp -n $(BUILD)/icarus/$$b.vvp > $(BUILD)/icarus/$$b.log 2>&1; \
	  grep -E '^FAIL' $(BUILD)/icarus/$$b.log | head -20; \
	  line=$$(grep -E '^[a-z_]+: [0-9]+ passed, [0-9]+ failed$$' $(BUILD)/icarus/$$b.log | tail -1); \
	  echo "$${line:-$$b: no result line}"; \
	  echo "$$line" | grep -q ' 0 failed$$' || status=1; \
	done; exit $$status

# Every expectation inverted: each bench must then report no passes at all.
corrupt: $(foreach b,$(BENCHES),$(BUILD)/verilator/$(b)/Vtb_$(b))
	@mkdir -p $(BUILD)/logs
	@status=0; for b in $(BENCHES); do \
	  timeout $(RUN_TIMEOUT) $(BUILD)/verilator/$$b/Vtb_$$b +corrupt > $(BUILD)/logs/$$b.corrupt.log 2>&1; \
	  line=$$(grep -E '^[a-z_]+: [0-9]+ passed, [0-9]+ failed$$' $(BUILD)/logs/$$b.corrupt.log | tail -1); \
	  echo "$${line:-$$b: no result line}"; \
	  echo "$$line" | grep -qE ': 0 passed, [1-9][0-9]* failed$$' || status=1; \
	done; exit $$status

# the RTL under test in all three tools, the benches in Verilator
lint:
	$(VERILATOR) --lint-only -Wall $(ROOT)/flow/lint.vlt --top-module gdg_usb_bridge $(BRIDGE_RTL)
	$(VERILATOR) --lint-only -Wall $(ROOT)/flow/lint.vlt --top-module gdg_regs $(REGS_RTL)
	$(VERILATOR) --lint-only -Wall $(ROOT)/flow/lint.vlt --top-module gdg_trace $(TRACE_RTL)
	yosys -q -p "read_slang $(BRIDGE_RTL) --top gdg_usb_bridge; hierarchy -top gdg_usb_bridge; proc; check -assert"
	yosys -q -p "read_slang $(REGS_RTL) --top gdg_regs; hierarchy -top gdg_regs; proc; check -assert"
	yosys -q -p "read_slang $(TRACE_RTL) --top gdg_trace; hierarchy -top gdg_trace; proc; check -assert"
	$(foreach b,$(BENCHES),$(VERILATOR) --lint-only --timing --timescale 1ns/1ps -Wno-ZERODLY --top-module tb_$(b) $(SOURCES_$(b)) &&) true

# Each decoder, FIFO interface or register rule undone in a copy of the RTL: the bench
# must then fail
PLANTS := no-timeout timer-in-every-state early-timeout reset-without-drain wrapping-count \
  count-kept-by-usb-reset
FIFO_PLANTS := keep-never kept-byte-forgotten newer-byte-first kept-across-usb-reset
REGS_PLANTS := no-cmd-dropped

plant:
	@mkdir -p $(BUILD)/plant
	@status=0; for p in $(PLANTS) $(FIFO_PLANTS) $(REGS_PLANTS); do \
	  case " $(REGS_PLANTS) " in *" $$p "*) bench=regs; file=$(ROOT)/rtl/proto/regs/gdg_regs.sv;; \
	    *) bench=usb_bridge; file=$(ROOT)/rtl/proto/usb/gdg_usb_command.sv;; esac; \
	  case " $(FIFO_PLANTS) " in *" $$p "*) file=$(ROOT)/rtl/proto/usb/gdg_usb_fifo_if.sv;; esac; \
	  dir=$(BUILD)/plant/$$p; mkdir -p $$dir; \
	  python3 plant.py $$p $$file $$dir/$$(basename $$file) || { status=1; continue; }; \
	  sources="$$(echo $(SOURCES_usb_bridge) | sed "s|$$file|$$dir/$$(basename $$file)|")"; \
	  [ $$bench = regs ] && sources="$$(echo $(SOURCES_regs) | sed "s|$$file|$$dir/$$(basename $$file)|")"; \
	  $(VERILATOR) $(TB_FLAGS) --Mdir $$dir/obj --top-module tb_$$bench $$sources > $$dir/build.log 2>&1 \
	    || { echo "$$p: does not build"; status=1; continue; }; \
	  timeout $(RUN_TIMEOUT) $$dir/obj/Vtb_$$bench +verilator+seed+$(SEED) > $$dir/run.log 2>&1; \
	  line=$$(grep -E '^[a-z_]+: [0-9]+ passed, [0-9]+ failed$$' $$dir/run.log | tail -1); \
	  if echo "$$line" | grep -qE ' [1-9][0-9]* failed$$'; then \
	    echo "$$p: caught ($$line)"; grep -m 3 '^FAIL' $$dir/run.log | sed 's/^/  /'; \
	  else echo "$$p: not caught ($${line:-no result line})"; status=1; fi; \
	done; exit $$status

# The bridge alone on two seeds side by side, with its pin cells replaced by fabric
# flops (ooc_usb_io.sv). Both clocks must pass on every seed, after placement and after
# routing.
OOC_RTL := $(filter-out %io_sim/gdg_usb_io.sv,$(BRIDGE_RTL)) $(CURDIR)/ooc_usb_io.sv
OOC_SEEDS ?= 1 2
OOC_CLOCKS ?= $(CURDIR)/ooc_clocks.py
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(BUILD)/ooc/gdg_usb_bridge.json: $(OOC_RTL)
	@mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang $(CELLS) $(OOC_RTL) --top gdg_usb_bridge -DSYNTHESIS; \
	  synth_ecp5 -nowidelut -abc9 -top gdg_usb_bridge -json $@; tee -o $(BUILD)/ooc/utilization.txt stat" > /dev/null

ooc: $(BUILD)/ooc/gdg_usb_bridge.json
	@for seed in $(OOC_SEEDS); do \
	  rm -f $(BUILD)/ooc/nextpnr-$$seed.log; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 \
	    --seed $$seed --json $< --pre-pack $(OOC_CLOCKS) --report $(BUILD)/ooc/report-$$seed.json \
	    --log $(BUILD)/ooc/nextpnr-$$seed.log > /dev/null 2>&1 & \
	done; wait
	@grep -E "LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4|TRELLIS_FF" $(BUILD)/ooc/utilization.txt
	@status=0; for seed in $(OOC_SEEDS); do \
	  log=$(BUILD)/ooc/nextpnr-$$seed.log; \
	  for clock in usb_clk core_clk; do \
	    lines=$$(grep -E "Max frequency for clock +'$$clock'" $$log 2>/dev/null); \
	    echo "seed $$seed $$clock: $$(echo "$$lines" | sed -E 's/.*: ([0-9.]+ MHz) \((PASS|FAIL) at ([0-9.]+) MHz\)/\1 \2 at \3/' | paste -sd ',' -)"; \
	    [ $$(echo "$$lines" | grep -c PASS) -eq 2 ] && ! echo "$$lines" | grep -q FAIL || status=1; \
	  done; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
