# Reference model and top-level testbench

VERIF_DIR   := $(BUILD)/verif
REFMODEL    := $(VERIF_DIR)/refmodel/librefmodel.a
TB_MODELS   := tb/top/rgmii_phy.cpp tb/top/uart_model.cpp tb/top/link_phy.cpp tb/top/board_link.cpp
VERIF_CXX   := g++ -std=c++17 -O2 -g -Wall -Wextra -Werror

.PHONY: refmodel-test tb-models-test tb-build tb-list tb-ci tb-rate tb-all tb-one

$(REFMODEL): $(wildcard refmodel/*.cpp refmodel/*.h)
	$(MAKE) -C refmodel BUILD=$(abspath $(VERIF_DIR))/refmodel lib

refmodel-test: tb-models-test
	$(MAKE) -C refmodel BUILD=$(abspath $(VERIF_DIR))/refmodel test

# pin models run against each other, without the router
$(VERIF_DIR)/model_tests: $(TB_MODELS) tb/top/model_tests.cpp refmodel/tests/main.cpp $(wildcard tb/top/*.h) $(REFMODEL)
	mkdir -p $(VERIF_DIR)
	$(VERIF_CXX) $(TB_MODELS) tb/top/model_tests.cpp refmodel/tests/main.cpp $(REFMODEL) -o $@

tb-models-test: $(VERIF_DIR)/model_tests
	$(VERIF_DIR)/model_tests

# top-level testbench
TB_DIR      := $(VERIF_DIR)/top
TB_BIN      := $(TB_DIR)/Vrimini_top
TB_SOURCES  := $(filter-out tb/top/model_tests.cpp,$(wildcard tb/top/*.cpp))
TB_MISSES   := tb/top/expected_misses.txt --waivers tb/top/waived_counters.txt
TB_JOBS     ?= $(shell nproc)
# Small output files compile in parallel, and only the per-cycle code gets -O2, which cuts the build of the
# whole design from about ten minutes to under two.
TB_VFLAGS   := --cc --exe --build -j $(TB_JOBS) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               --output-split 5000 --output-split-cfuncs 5000 \
               --top-module $(TOP) -Mdir $(TB_DIR) -o Vrimini_top \
               -CFLAGS "-std=c++17 -DTB_TIMING -I$(abspath tb/top)" -LDFLAGS "$(abspath $(REFMODEL))" -MAKEFLAGS "OPT_FAST=-O2"

$(TB_BIN): tb/top/public.vlt $(RTL_FILES) $(SIM_FILES) $(TB_SOURCES) $(wildcard tb/top/*.h) $(REFMODEL)
	mkdir -p $(TB_DIR)
	rm -f $(TB_BIN)
	verilator $(TB_VFLAGS) tb/top/public.vlt $(SIM_FILES) $(RTL_FILES) $(abspath $(TB_SOURCES)) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -40 $(TB_DIR)/build.log; exit 1; }

tb-build: $(TB_BIN)

# the same testbench with VCD tracing, for debugging: TRACE=file.vcd in the environment of a run
TB_TRACE_DIR := $(VERIF_DIR)/top_trace
$(TB_TRACE_DIR)/Vrimini_top: tb/top/public.vlt $(RTL_FILES) $(SIM_FILES) $(TB_SOURCES) $(wildcard tb/top/*.h) $(REFMODEL)
	mkdir -p $(TB_TRACE_DIR)
	rm -f $@
	verilator $(subst $(TB_DIR),$(TB_TRACE_DIR),$(TB_VFLAGS)) --trace -CFLAGS -DTB_TRACE \
	  tb/top/public.vlt $(SIM_FILES) $(RTL_FILES) $(abspath $(TB_SOURCES)) > $(TB_TRACE_DIR)/build.log 2>&1 \
	  || { tail -40 $(TB_TRACE_DIR)/build.log; exit 1; }

tb-trace-build: $(TB_TRACE_DIR)/Vrimini_top

tb-list: $(TB_BIN)
	$(TB_BIN) --list

# tests run side by side after one shared bring-up
TB_TEST_JOBS ?= $(shell nproc)

tb-ci: $(TB_BIN)
	$(TB_BIN) --ci --jobs $(TB_TEST_JOBS) --misses $(TB_MISSES)

tb-all: $(TB_BIN)
	$(TB_BIN) --all --jobs $(TB_TEST_JOBS) --misses $(TB_MISSES)

# one or more tests by name: make tb-one TESTS="tb_smoke tb_short_frames"
tb-one: $(TB_BIN)
	$(TB_BIN) --jobs $(TB_TEST_JOBS) --misses $(TB_MISSES) $(TESTS)

tb-rate: $(TB_BIN)
	$(TB_BIN) --jobs 2 --misses $(TB_MISSES) tb_r1_rate tb_r3_small_returns

# the same targets on the committed tree, exported clean, so that other work in progress stays out
HEAD_DIR := $(VERIF_DIR)/head
tb-head-%:
	rm -rf $(HEAD_DIR) && mkdir -p $(HEAD_DIR)
	git archive HEAD | tar -x -C $(HEAD_DIR)
	$(MAKE) -C $(HEAD_DIR) BUILD=$(abspath $(VERIF_DIR))/head_build $*

# line coverage of the RTL by the CI set: an instrumented build, one data file per test, merged
TB_COV_DIR := $(VERIF_DIR)/top_cov
$(TB_COV_DIR)/Vrimini_top: tb/top/public.vlt $(RTL_FILES) $(SIM_FILES) $(TB_SOURCES) $(wildcard tb/top/*.h) $(REFMODEL)
	mkdir -p $(TB_COV_DIR)
	rm -f $@
	verilator $(subst $(TB_DIR),$(TB_COV_DIR),$(TB_VFLAGS)) --coverage-line \
	  tb/top/public.vlt $(SIM_FILES) $(RTL_FILES) $(abspath $(TB_SOURCES)) > $(TB_COV_DIR)/build.log 2>&1 \
	  || { tail -40 $(TB_COV_DIR)/build.log; exit 1; }

tb-coverage: $(TB_COV_DIR)/Vrimini_top
	rm -rf $(VERIF_DIR)/coverage && mkdir -p $(VERIF_DIR)/coverage
	COVERAGE_DIR=$(abspath $(VERIF_DIR))/coverage $(TB_COV_DIR)/Vrimini_top --ci --jobs $(TB_TEST_JOBS) --misses $(TB_MISSES) || true
	verilator_coverage --write-info $(VERIF_DIR)/coverage/merged.info $(VERIF_DIR)/coverage/*.dat
	python3 tb/top/coverage_summary.py $(VERIF_DIR)/coverage/merged.info rtl $(if $(COVERAGE_MIN),--min $(COVERAGE_MIN))
