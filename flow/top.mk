# Pin plan, top-level unit benches, synthesis and packing of rimini_top (included by the Makefile)

TRELLIS_DB ?= $(abspath $(dir $(shell command -v ecppack))../share/trellis/database)
export ECP5_IODB ?= $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
TOP_BUILD  := $(BUILD)/top

.PHONY: pins-check pins-doc top-unit top-synth small-sets-check compare-luts-check top-pack top-globals top-crossings \
        top-synchronizers synchronizers-check

pins-check:
	python3 scripts/check_pins.py $(LPF)
	python3 scripts/check_pins.py --bad-cases tests/cases/pins
	python3 scripts/pins_doc.py --check

pins-doc:
	python3 scripts/pins_doc.py

# clocks, resets and pad wrappers on our primitive models, in both simulators
TOP_UNIT_FILES := $(SIM_FILES) rtl/common/cdc_sync.sv \
  $(addprefix rtl/top/,clock_gen.sv domain_reset.sv reset_ctrl.sv link_io.sv rgmii_io.sv)

top-unit: $(TOP_UNIT_FILES) tb/unit/top/tb_clocks_resets.sv
	mkdir -p $(TOP_BUILD)/unit
	iverilog -g2012 -s tb_clocks_resets -o $(TOP_BUILD)/unit/clocks.vvp tb/unit/top/tb_clocks_resets.sv $(TOP_UNIT_FILES)
	vvp -n $(TOP_BUILD)/unit/clocks.vvp | tee $(TOP_BUILD)/unit/icarus.log
	grep -q "^PASS tb_clocks_resets" $(TOP_BUILD)/unit/icarus.log
	verilator --binary --timing --top-module tb_clocks_resets --Mdir $(TOP_BUILD)/unit/verilator \
	  -o tb_clocks_resets tb/unit/top/tb_clocks_resets.sv $(TOP_UNIT_FILES) > $(TOP_BUILD)/unit/verilator-build.log
	$(TOP_BUILD)/unit/verilator/tb_clocks_resets | tee $(TOP_BUILD)/unit/verilator.log
	grep -q "^PASS tb_clocks_resets" $(TOP_BUILD)/unit/verilator.log

# Synthesis in this folder. read_slang takes the ECP5 cell declarations as a
# library, because blackboxes read by read_verilog -lib lose their parameters.
# That file has no DP16KD, which the block RAM wrappers place, so its ports and
# parameters come from our own model and the cell is kept as a black box. The
# LUT4 and PFUMX that the crossbar places are declared by their models in the
# same way.
ECP5_CELLS_BB = $(shell yosys-config --datdir)/ecp5/cells_bb.v
CELL_DECLARATIONS = -v $(ECP5_CELLS_BB) -v tb/netlist/DP16KD.sv --blackboxed-module DP16KD \
                    -v rtl/sim/LUT4.sv --blackboxed-module LUT4 -v rtl/sim/PFUMX.sv --blackboxed-module PFUMX

# One synthesis of the whole design ended in a segmentation fault in a worker
# thread whose stack had run out, and the next run of the same input passed.
# A thread takes the stack limit as its size, so the limit is raised.
YOSYS_STACK_KB ?= 262144

# LUT mapping runs ABC's flow3 script in place of the default one, which
# maps the whole design into about 3% fewer LUT cells, so that strict
# legalisation of the static placer finishes (runs/pnr_full.md). Comparisons
# with a constant are taken off the carry chains first (flow/compare_luts.ys).
#
# Small control sets go back into logic before the flip-flops are mapped.
# Placement must put a flip-flop with an enable or synchronous reset of its
# own in a slice of its own, and where the area around its logic is full,
# legalisation moves it far away (doc/floorplan.rst). A set of fewer than
# SMALL_SET flip-flops loses its enable and synchronous reset to a multiplexer
# on D, and so joins its clock's set, when that set is not itself small.
SMALL_SET ?= 4

$(TOP_BUILD)/$(TOP).json: $(RTL_FILES) tb/netlist/DP16KD.sv rtl/sim/LUT4.sv rtl/sim/PFUMX.sv scripts/small_control_sets.py flow/compare_luts.ys
	mkdir -p $(TOP_BUILD)
	rm -f $(TOP_BUILD)/flops.il $(TOP_BUILD)/small_sets.txt $(TOP_BUILD)/small_sets.ys $(TOP_BUILD)/small_sets.log
	ulimit -s $(YOSYS_STACK_KB) && yosys -q -l $(TOP_BUILD)/yosys.log \
	  -p "read_slang $(CELL_DECLARATIONS) --top $(TOP) -D SYNTHESIS $(RTL_FILES)" \
	  -p "hierarchy -check -top $(TOP)" \
	  -p "script flow/compare_luts.ys" \
	  -p "synth_ecp5 -nowidelut -top $(TOP) -run :map_ffs" \
	  -p "select t:\$$_*DFF*_ t:\$$_DLATCH*_" \
	  -p "write_rtlil -selected $(TOP_BUILD)/flops.il" \
	  -p "select -clear" \
	  -p "!python3 scripts/small_control_sets.py $(TOP_BUILD)/flops.il --below $(SMALL_SET) \
	      --selection $(TOP_BUILD)/small_sets.txt --script $(TOP_BUILD)/small_sets.ys > $(TOP_BUILD)/small_sets.log" \
	  -p "script $(TOP_BUILD)/small_sets.ys" \
	  -p "scratchpad -copy abc9.script.flow3 abc9.script" \
	  -p "synth_ecp5 -nowidelut -top $(TOP) -run map_ffs: -json $@" \
	  -p "tee -q -o $(TOP_BUILD)/stat.txt stat"
	cat $(TOP_BUILD)/small_sets.log

top-synth: $(TOP_BUILD)/$(TOP).json

# the picker on written cases: the expected selection, and a failure on each bad file
SMALL_SET_CASES := tests/cases/control_sets

small-sets-check:
	mkdir -p $(TOP_BUILD)/small_sets_check
	python3 scripts/small_control_sets.py $(SMALL_SET_CASES)/good.il --below 4 \
	  --selection $(TOP_BUILD)/small_sets_check/good.txt --script $(TOP_BUILD)/small_sets_check/good.ys
	diff $(SMALL_SET_CASES)/good.expected $(TOP_BUILD)/small_sets_check/good.txt
	for bad in $(SMALL_SET_CASES)/bad_*.il; do \
	  if python3 scripts/small_control_sets.py $$bad --below 4 --selection $(TOP_BUILD)/small_sets_check/bad.txt \
	       --script $(TOP_BUILD)/small_sets_check/bad.ys; then echo "small-sets-check: $$bad was accepted"; exit 1; fi; \
	done

# The constant-comparison step on a written case: the mapped module must be
# equivalent to the RTL and keep exactly its two variable comparisons, and the
# check must fail with each bad script in the case folder.
COMPARE_CASES := tests/cases/compare_luts

compare-luts-check:
	mkdir -p $(TOP_BUILD)/compare_luts
	for script in flow/compare_luts.ys $(COMPARE_CASES)/bad_*.ys; do \
	  name=$$(basename $$script .ys); \
	  yosys -q -l $(TOP_BUILD)/compare_luts/$$name.log \
	    -p "read_slang --top compares $(COMPARE_CASES)/compares.sv; hierarchy -top compares; proc" \
	    -p "rename compares gold; design -stash gold" \
	    -p "read_slang --top compares $(COMPARE_CASES)/compares.sv; hierarchy -top compares" \
	    -p "script $$script; proc; select -assert-count 2 t:\$$lt t:\$$le t:\$$gt t:\$$ge" \
	    -p "rename compares gate; design -copy-from gold -as gold gold" \
	    -p "miter -equiv -flatten -make_assert gold gate miter; sat -verify -prove-asserts miter" \
	    > /dev/null 2>&1; status=$$?; \
	  case $$name in \
	    bad_*) test $$status -ne 0 || { echo "compare-luts-check: $$script was accepted"; exit 1; } ;; \
	    *)     test $$status -eq 0 || { echo "compare-luts-check: $$script failed"; tail -5 $(TOP_BUILD)/compare_luts/$$name.log; exit 1; } ;; \
	  esac; \
	done

# Level synchronizers of the synthesized design. The first stage of each must
# sample a flip-flop of another clock, a pin or a PLL lock output, never logic
# (doc/clocks.rst, Clock crossings).
top-synchronizers: $(TOP_BUILD)/$(TOP).json
	python3 scripts/synchronizer_sources.py $<

# the same check on written cases: the good one passes, each bad one and a cut
# netlist fail
SYNC_CASES     := tests/cases/synchronizers
SYNC_CASES_DIR := $(TOP_BUILD)/synchronizers_check

synchronizers-check:
	mkdir -p $(SYNC_CASES_DIR)
	for case in $(basename $(notdir $(wildcard $(SYNC_CASES)/*.sv))); do \
	  yosys -q -l $(SYNC_CASES_DIR)/$$case.log \
	    -p "read_slang --top sync_case rtl/common/cdc_sync.sv rtl/common/reset_sync.sv $(SYNC_CASES)/$$case.sv" \
	    -p "synth_ecp5 -nowidelut -top sync_case -json $(SYNC_CASES_DIR)/$$case.json" || exit 1; \
	done
	python3 scripts/synchronizer_sources.py --list $(SYNC_CASES_DIR)/good.json
	head -c 2000 $(SYNC_CASES_DIR)/good.json > $(SYNC_CASES_DIR)/cut.json
	for bad in $(SYNC_CASES_DIR)/bad_*.json $(SYNC_CASES_DIR)/cut.json; do \
	  if python3 scripts/synchronizer_sources.py $$bad; then echo "synchronizers-check: $$bad was accepted"; exit 1; fi; \
	done

# nextpnr only warns about a clock constraint on a net it cannot find, and packs
# a design larger than the device, so the log is checked for both.
top-pack: $(TOP_BUILD)/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(TOP_BUILD)/pack.log > /dev/null
	grep -q "Info: Packing" $(TOP_BUILD)/pack.log
	! grep -E "does not exist in design|is unconstrained" $(TOP_BUILD)/pack.log
	awk '/Device utilisation/ { table = 1 } \
	     table && /^Info:[ \t]+[A-Z0-9_]+:[ \t]+[0-9]+\/[ \t]*[0-9]+/ { split($$3, n, "/"); used = n[1] + 0; \
	       total = (n[2] == "" ? $$4 : n[2]) + 0; rows++; \
	       if (used > total) { print $$2 " " used " of " total; over++ } } \
	     END { print rows " resource types, " over + 0 " over the device"; exit !(rows > 0 && over == 0) }' $(TOP_BUILD)/pack.log

# Global networks in a routed nextpnr log: fifteen clocks on globals, the five
# block RAM clocks on networks 0 to 7, and no edge clock on fabric routing.
PNR_LOG ?= $(BUILD)/pnr/seed$(SEED)/nextpnr.log

top-globals:
	test -f $(PNR_LOG)
	! grep "general routing will be used" $(PNR_LOG)
	awk '/routing clock net .* using global/ { n++; g = $$NF; \
	       if ($$5 ~ /clk_(core|eth|ctrl|lw)/) { f++; if (g > 7) bad = bad " " $$5 "=" g } } \
	     END { print n " clocks on global networks, " f " of them block RAM clocks" (bad ? ", above 7:" bad : ""); \
	           exit !(n == 15 && f == 5 && bad == "") }' $(PNR_LOG)

# Clock crossings in a routed nextpnr log. The worst path of every clock pair
# must be shorter than one source period and than two destination periods,
# which covers the Gray codes, levels and held values of doc/clocks.rst.
# Paths into asynchronous resets, and from input pins into their
# synchronizers (nextpnr's <async> source), have no bound here; the input
# pins have their budgets in doc/interface_timing.rst.
top-crossings:
	test -f $(PNR_LOG)
	awk 'function period(name) { \
	       if (name ~ /link_rx_clk/) return 4.0; if (name ~ /eth_rx_clk/) return 8.0; \
	       if (name ~ /clk_core/) return 1000.0 / 90; if (name ~ /clk_ctrl/) return 20.0; \
	       if (name ~ /clk_eth|clk_lw/) return 8.0; return -1 } \
	     /Max delay .* -> / { line = $$0; sub(/.*Max delay (pos|neg)edge /, "", line); \
	       split(line, part, / *-> */); src = part[1]; gsub(/ /, "", src); \
	       if (part[2] ~ /<async>/) next; \
	       if (part[1] ~ /<async>/) { pins++; next } \
	       dst = part[2]; sub(/^(pos|neg)edge /, "", dst); sub(/ *:.*/, "", dst); \
	       delay[src " -> " dst] = $$(NF - 1) + 0 } \
	     END { for (pair in delay) { split(pair, c, / -> /); ts = period(c[1]); td = period(c[2]); \
	             if (ts < 0 || td < 0) { print "unknown clock in " pair; bad++; continue } \
	             bound = (ts < 2 * td) ? ts : 2 * td; n++; \
	             if (delay[pair] >= bound) { printf "%s: %.2f ns, bound %.2f ns\n", pair, delay[pair], bound; bad++ } } \
	           print n " clock pairs checked, " bad + 0 " over their bound, " pins + 0 " from input pins not bounded"; \
	           exit !(n > 0 && bad == 0) }' $(PNR_LOG)
