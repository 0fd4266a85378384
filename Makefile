# rimini-rtr build and test entry points
#
# make ci       what CI runs (lint, reference model tests, top-level tests, pin check,
#               synthesis and packing, planted bugs)
# make model    Murphi models (outside CI)
# make release  full-size place and route on four seeds and the full-length rate run

BUILD   ?= build
TOP     := rimini_top
DEVICE  := --85k --package CABGA554 --speed 8
LPF     := constraints/router.lpf
export TMPDIR := /tmp
export TERM ?= xterm

RTL_PKG   := rtl/common/rtr_pkg.sv
RTL_FILES := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/common/*.sv rtl/core/*.sv rtl/eth/*.sv rtl/link/*.sv rtl/ctrl/*.sv rtl/top/*.sv)))
SIM_FILES := $(sort $(wildcard rtl/sim/*.sv))

.PHONY: ci lint synth pack pnr release model mutants tools

tools:
	@for t in yosys nextpnr-ecp5 ecppack verilator iverilog python3 g++; do \
	  command -v $$t >/dev/null || { echo "missing tool: $$t"; exit 1; }; done

# lint
lint: tools
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(TOP) \
	  $(SIM_FILES) $(RTL_FILES)

# synthesis and packing
$(BUILD)/synth/$(TOP).json: $(RTL_FILES) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	RTL_FILES="$(RTL_FILES)" TOP=$(TOP) OUT=$@ yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 scripts/synth_report.py $(BUILD)/synth/yosys.log > $(BUILD)/synth/utilization.txt
	cat $(BUILD)/synth/utilization.txt

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack.log
	grep -q "Info: Packing" $(BUILD)/synth/pack.log
	! grep -E "does not exist in design|is unconstrained" $(BUILD)/synth/pack.log

-include flow/*.mk

ci: lint pins-check refmodel-test tb-ci pack mutants
