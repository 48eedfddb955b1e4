# Subsystem unit: testbench, three-tool lint and out-of-context timing
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/subsys
HERE  := $(ROOT)/tb/unit/subsys

COMMON := $(ROOT)/rtl/common/gdg_pkg.sv $(ROOT)/rtl/common/gdg_fifo.sv $(ROOT)/rtl/common/gdg_skid_buffer.sv
SUBSYS := $(addprefix $(ROOT)/rtl/subsys/, gdg_sram_fifo.sv gdg_request_queue.sv gdg_channel_mux.sv \
            gdg_return_router.sv gdg_message_router.sv gdg_completion_unit.sv gdg_completion_queue.sv \
            ec_subsystem.sv)
BEHAV  := $(ROOT)/rtl/wrap/behav/gdg_sram_1r1w.sv $(ROOT)/rtl/wrap/behav/gdg_clock_gate.sv
FPGA   := $(ROOT)/rtl/wrap/fpga/gdg_sram_1r1w.sv $(ROOT)/rtl/wrap/fpga/gdg_clock_gate.sv $(ROOT)/rtl/top/io_sim/gdg_global_buffer.sv
STUB   := $(HERE)/stub/gdg_engine.sv
ENGINE := $(sort $(wildcard $(ROOT)/rtl/engine/*.sv))
TB     := $(HERE)/subsys_tb_pkg.sv $(HERE)/gdg_engine_model.sv $(HERE)/tb_memory_channel.sv \
          $(HERE)/tb_message_port.sv $(HERE)/tb_subsys.sv
INCLUDE := $(HERE)/tb_subsys_reset_readout.svh

.PHONY: all test lint lint-engine reset-check timing planted clean

all: lint lint-engine test reset-check planted

# The design's assertions are counted by the testbench, so the run goes on past them.
# The testbench runs on both wrapper sets, because the silicon clock gate stops the
# clock while the FPGA one holds it running and drops the enable.
test: $(BUILD)/sim/Vtb_subsys $(BUILD)/sim_fpga/Vtb_subsys $(BUILD)/skid/Vtb_skid_buffer
	$(BUILD)/skid/Vtb_skid_buffer
	$(BUILD)/sim/Vtb_subsys +verilator+error+limit+1000
	$(BUILD)/sim_fpga/Vtb_subsys +verilator+error+limit+1000

# copies of the hub RTL with planted bugs, each of which must fail the testbench
planted:
	$(HERE)/planted.sh

$(BUILD)/skid/Vtb_skid_buffer: $(ROOT)/rtl/common/gdg_skid_buffer.sv $(HERE)/tb_skid_buffer.sv
	@mkdir -p $(BUILD)/skid
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_skid_buffer \
	  -Mdir $(BUILD)/skid -o Vtb_skid_buffer $^

$(BUILD)/sim/Vtb_subsys: $(COMMON) $(SUBSYS) $(BEHAV) $(TB) $(INCLUDE)
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DGDG_ASSERT --assert -I$(HERE) \
	  --top-module tb_subsys -Mdir $(BUILD)/sim -o Vtb_subsys $(COMMON) $(BEHAV) $(SUBSYS) $(TB)

$(BUILD)/sim_fpga/Vtb_subsys: $(COMMON) $(SUBSYS) $(FPGA) $(TB) $(INCLUDE)
	@mkdir -p $(BUILD)/sim_fpga
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DGDG_ASSERT --assert -I$(HERE) \
	  --top-module tb_subsys -Mdir $(BUILD)/sim_fpga -o Vtb_subsys $(COMMON) $(FPGA) $(SUBSYS) $(TB)

# the subsystem on its own, with the stand-in engine and with and without assertions
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module ec_subsystem $(COMMON) $(BEHAV) $(SUBSYS) $(STUB)
	verilator --lint-only -Wall -DGDG_ASSERT --top-module ec_subsystem $(COMMON) $(FPGA) $(SUBSYS) $(STUB)
	yosys -q -p "read_slang $(COMMON) $(FPGA) $(SUBSYS) $(STUB) --top ec_subsystem; hierarchy -top ec_subsystem; proc; check -assert"
	iverilog -g2012 -DGDG_ASSERT -o $(BUILD)/lint.vvp $(COMMON) $(BEHAV) $(SUBSYS) $(STUB)

# the same three tools on the subsystem with the real engines
lint-engine:
	test -n "$(ENGINE)"
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module ec_subsystem $(COMMON) $(FPGA) $(SUBSYS) $(ENGINE)
	yosys -q -p "read_slang $(COMMON) $(FPGA) $(SUBSYS) $(ENGINE) --top ec_subsystem; hierarchy -top ec_subsystem; proc; check -assert"
	iverilog -g2012 -o $(BUILD)/lint_engine.vvp $(COMMON) $(BEHAV) $(SUBSYS) $(ENGINE)

reset-check:
	test -n "$(ENGINE)"
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/reset.vvp $(COMMON) $(BEHAV) $(SUBSYS) $(STUB) $(HERE)/tb_reset_state.sv
	vvp -n $(BUILD)/reset.vvp
	iverilog -g2012 -o $(BUILD)/reset_engine.vvp $(COMMON) $(BEHAV) $(SUBSYS) $(ENGINE) $(HERE)/tb_reset_state.sv
	vvp -n $(BUILD)/reset_engine.vvp

timing: $(BUILD)/subsys.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 67 \
	  --threads 2 --json $(BUILD)/subsys.json --report $(BUILD)/nextpnr_report.json \
	  --log $(BUILD)/nextpnr.log
	python3 $(HERE)/timing_report.py $(BUILD)/yosys_stat.json $(BUILD)/nextpnr_report.json 67

$(BUILD)/subsys.json: $(COMMON) $(SUBSYS) $(FPGA) $(STUB)
	mkdir -p $(BUILD)
	yosys -l $(BUILD)/yosys.log -p "read_slang $(COMMON) $(FPGA) $(SUBSYS) $(STUB) --top ec_subsystem; \
	  synth_ecp5 -nowidelut -top ec_subsystem -json $(BUILD)/subsys.json; \
	  tee -q -o $(BUILD)/yosys_stat.json stat -json"

clean:
	rm -rf $(BUILD)
