# rimini-rtr build and test entry points
#
# make ci       what CI runs (lint, reference model tests, top-level tests, pin check,
#               synthesis and packing, synchronizer sources, planted bugs)
# make model    Murphi models (outside CI)
# make release  every full-size check on a clean commit: synthesis, four seeds, bitstream,
#               all top-level tests with the rate run, coverage, netlist smoke, four-state run, models

BUILD   ?= build
TOP     := rimini_top
DEVICE  := --85k --package CABGA554 --speed 8
LPF     := constraints/router.lpf
export TMPDIR := /tmp
export TERM ?= xterm

RTL_PKG   := rtl/common/rtr_pkg.sv
RTL_FILES := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/common/*.sv rtl/core/*.sv rtl/eth/*.sv rtl/link/*.sv rtl/ctrl/*.sv rtl/top/*.sv)))
SIM_FILES := $(sort $(wildcard rtl/sim/*.sv))

.PHONY: ci ci-count lint tools unit-tests mutants mutants-selftest top-mutants top-mutants-selftest

tools:
	@for t in yosys nextpnr-ecp5 ecppack verilator iverilog python3 g++; do \
	  command -v $$t >/dev/null || { echo "missing tool: $$t"; exit 1; }; done

# lint
lint: tools
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(TOP) \
	  $(SIM_FILES) $(RTL_FILES)

-include flow/*.mk

# unit benches of every block
unit-tests: top-unit core-unit core-lite-unit eth-unit link-unit ctrl-unit

CI_CHECKS := lint pins-check small-sets-check compare-luts-check legalise-order-check pull-flops-check synchronizers-check unit-tests refmodel-test tb-ci top-pack \
             top-synchronizers mutants

ci: $(CI_CHECKS)

ci-count:
	@echo $(words $(CI_CHECKS))

# planted bugs: every active row of tests/cases/planted_bugs.tsv must be caught
mutants:
	python3 scripts/planted_bugs.py run --jobs 4

# the planted-bug runner's own check: a fault that no check can catch must fail the run (outside CI)
mutants-selftest:
	! python3 scripts/planted_bugs.py --table tests/cases/planted_bugs_selftest.tsv run --jobs 1

# Written faults for the long top-level checks, each built into its own copy of the tree and judged by the
# tests its row names (outside CI: the rate rows take about 40 minutes). Rows on listed misses are also
# judged against a run of the unplanted tree.
top-mutants:
	python3 scripts/planted_bugs.py top --jobs 2 --baseline

# its own check: a comment edit, and a fault whose test fails without the row's line, must both be missed
top-mutants-selftest:
	mkdir -p $(BUILD)
	python3 scripts/planted_bugs.py top --jobs 2 --table tests/cases/planted_top_checks_selftest.tsv \
	  > $(BUILD)/top-mutants-selftest.log; status=$$?; cat $(BUILD)/top-mutants-selftest.log; \
	  test $$status -eq 1 && grep -q "^0 caught, 2 not caught" $(BUILD)/top-mutants-selftest.log
