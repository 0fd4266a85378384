# Pin plan, top-level lint, synthesis and packing (included by the Makefile)

TRELLIS_DB ?= $(abspath $(dir $(shell command -v ecppack))../share/trellis/database)
export ECP5_IODB ?= $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
TOP_BUILD  := $(BUILD)/top
ECP5_CELLS := +/ecp5/cells_sim.v +/ecp5/cells_bb.v

.PHONY: pins-check pins-doc top-lint top-synth top-pack

pins-check:
	python3 scripts/check_pins.py $(LPF)
	python3 scripts/check_pins.py --bad-cases tests/cases/pins
	python3 scripts/pins_doc.py --check

pins-doc:
	python3 scripts/pins_doc.py

top-lint:
	verilator --lint-only -Wall --top-module $(TOP) $(SIM_FILES) $(RTL_FILES)

# The ECP5 cell library is read first so that read_slang sees the primitives as cells.
$(TOP_BUILD)/$(TOP).json: $(RTL_FILES)
	mkdir -p $(TOP_BUILD)
	yosys -q -l $(TOP_BUILD)/yosys.log \
	  -p "read_verilog -lib -specify $(ECP5_CELLS)" \
	  -p "read_slang --top $(TOP) -D SYNTHESIS $(RTL_FILES)" \
	  -p "hierarchy -check -top $(TOP)" \
	  -p "synth_ecp5 -nowidelut -top $(TOP) -json $@" \
	  -p "tee -o $(TOP_BUILD)/stat.txt stat"

top-synth: $(TOP_BUILD)/$(TOP).json

# nextpnr only warns about a clock constraint on a net it cannot find, so the log is checked.
top-pack: $(TOP_BUILD)/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(TOP_BUILD)/pack.log > /dev/null
	grep -q "Info: Packing" $(TOP_BUILD)/pack.log
	! grep -E "does not exist in design|is unconstrained" $(TOP_BUILD)/pack.log
