# Trace unit testbench: ECC_INJECT entries, on the RTL and on a copy with the overflow check removed
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_trace
RTL   := $(ROOT)/rtl/proto/trace/gdg_trace.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -O1 --top-module tb_trace \
                   --build-jobs 2 -MAKEFLAGS -s

.PHONY: all test planted clean

all: test

test: $(BUILD)/rtl/Vtb_trace planted
	$(BUILD)/rtl/Vtb_trace | tee $(BUILD)/rtl.log
	grep -q '^0 failed$$' $(BUILD)/rtl.log

# The planted copy must fail exactly the overflow check
planted: $(BUILD)/planted/Vtb_trace
	$(BUILD)/planted/Vtb_trace > $(BUILD)/planted.log
	grep -q '^FAIL second arm while one waits sets overflow$$' $(BUILD)/planted.log
	grep -q '^1 failed$$' $(BUILD)/planted.log
	@echo "planted fault caught: overflow of the ECC_INJECT holding register"

$(BUILD)/rtl/Vtb_trace: $(RTL) tb_trace.sv
	mkdir -p $(BUILD)/rtl
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/rtl $(RTL) tb_trace.sv > $(BUILD)/rtl.build.log 2>&1 || \
	  (tail -20 $(BUILD)/rtl.build.log; exit 1)

$(BUILD)/planted/Vtb_trace: $(RTL) tb_trace.sv
	mkdir -p $(BUILD)/planted
	sed 's/if (inject_held && pick_valid) overflow/if (1'"'"'b0) overflow/' $(RTL) > $(BUILD)/planted/gdg_trace.sv
	grep -q "if (1'b0) overflow" $(BUILD)/planted/gdg_trace.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/planted $(BUILD)/planted/gdg_trace.sv tb_trace.sv \
	  > $(BUILD)/planted.build.log 2>&1 || (tail -20 $(BUILD)/planted.build.log; exit 1)

clean:
	rm -rf $(BUILD)
