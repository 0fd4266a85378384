# Gate-level smoke test of the synthesized rimini_top and the four-state run of its RTL (outside CI)

NETLIST_BUILD := $(BUILD)/netlist
NETLIST       := $(NETLIST_BUILD)/$(TOP)_netlist.v

.PHONY: netlist-synth netlist-build netlist-smoke top-four-state

# the netlist that place and route reads, written out as Verilog
$(NETLIST): $(BUILD)/top/$(TOP).json
	mkdir -p $(NETLIST_BUILD)
	yosys -q -l $(NETLIST_BUILD)/yosys.log \
	  -p "read_json $<" \
	  -p "tee -q -o $(NETLIST_BUILD)/stat.txt stat" \
	  -p "write_verilog -noattr $@.tmp"
	mv $@.tmp $@

netlist-synth: $(NETLIST)

# Four-state run of the whole RTL in Icarus. Every line Icarus prints while
# compiling fails the run, except its note that an always_comb with a constant
# part-select is sensitive to the whole vector, which only costs speed.
FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_US    ?= 320
FOUR_STATE_FLAGS := -Ptb_four_state.RUN_US=$(FOUR_STATE_US) $(if $(FOUR_STATE_FAULT),-DFOUR_STATE_FAULT)

top-four-state: $(RTL_FILES) $(SIM_FILES) tb/netlist/tb_four_state.sv tb/netlist/icarus_rtl.py
	rm -rf $(FOUR_STATE_BUILD) && mkdir -p $(FOUR_STATE_BUILD)
	python3 tb/netlist/icarus_rtl.py --out $(FOUR_STATE_BUILD)/rtl $(RTL_FILES)
	iverilog -g2012 $(FOUR_STATE_FLAGS) -s tb_four_state -o $(FOUR_STATE_BUILD)/tb_four_state.vvp \
	  tb/netlist/tb_four_state.sv $(SIM_FILES) -f $(FOUR_STATE_BUILD)/rtl/files.f 2> $(FOUR_STATE_BUILD)/compile.log \
	  || { cat $(FOUR_STATE_BUILD)/compile.log; exit 1; }
	! grep -v "sorry: constant selects in always_\* processes are not fully supported" $(FOUR_STATE_BUILD)/compile.log
	vvp -n $(FOUR_STATE_BUILD)/tb_four_state.vvp > $(FOUR_STATE_BUILD)/run.log 2>&1; status=$$?; \
	  cat $(FOUR_STATE_BUILD)/run.log; exit $$status
	! grep -q "^FAIL" $(FOUR_STATE_BUILD)/run.log
	grep -q "^PASS tb_four_state" $(FOUR_STATE_BUILD)/run.log

# Top-level testbench on the netlist. The fabric cells take the simulation
# models of the installed Yosys and the MDIO tristates its generic cell
# models. The clocking and DDR primitives, which Yosys has only as
# blackboxes, take our models in rtl/sim. The Yosys DP16KD declares its
# parameters but no behaviour, so its file is left out for the fabric models
# it includes, and the block RAMs take our own model. NO_INCLUDES leaves out
# the I/O and flip-flop wrapper cells, which synth_ecp5 does not emit. Our
# LUT4 and PFUMX models are left out for those of Yosys.
NETLIST_CELL_DIR = $(shell yosys-config --datdir)/lattice
NETLIST_CELLS    = $(NETLIST_CELL_DIR)/common_sim.vh $(NETLIST_CELL_DIR)/ccu2c_sim.vh \
                   $(shell yosys-config --datdir)/simcells.v tb/netlist/DP16KD.sv
NETLIST_MODELS   = $(filter-out rtl/sim/LUT4.sv rtl/sim/PFUMX.sv,$(SIM_FILES))
NETLIST_JOBS   ?= 6
NETLIST_VFLAGS  = $(subst $(TB_DIR),$(NETLIST_TB_DIR),$(subst -j $(TB_JOBS),-j $(NETLIST_JOBS),$(TB_VFLAGS))) \
                  -DNO_INCLUDES

# NETLIST_FAULT=1 runs the same on a netlist with one planted wiring fault, which must fail
NETLIST_SIM    := $(if $(NETLIST_FAULT),$(NETLIST_BUILD)/$(TOP)_netlist_fault.v,$(NETLIST))
NETLIST_TB_DIR := $(NETLIST_BUILD)/tb$(if $(NETLIST_FAULT),_fault)

$(NETLIST_BUILD)/$(TOP)_netlist_fault.v: $(NETLIST) tb/netlist/plant_fault.py
	python3 tb/netlist/plant_fault.py $< $@

# verif.mk, read after this file, sets the testbench sources and the reference
# model library, so those prerequisites are expanded a second time
.SECONDEXPANSION:
$(NETLIST_TB_DIR)/Vrimini_top: $(NETLIST_SIM) $(SIM_FILES) tb/netlist/DP16KD.sv tb/top/public.vlt $$(TB_SOURCES) $(wildcard tb/top/*.h) $$(REFMODEL)
	for file in $(NETLIST_CELLS); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	mkdir -p $(NETLIST_TB_DIR)
	rm -f $@
	verilator $(NETLIST_VFLAGS) tb/top/public.vlt $(NETLIST_CELLS) $(NETLIST_MODELS) $(NETLIST_SIM) \
	  $(abspath $(TB_SOURCES)) > $(NETLIST_TB_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_TB_DIR)/build.log; exit 1; }

netlist-build: $(NETLIST_TB_DIR)/Vrimini_top

# Smoke set at the pins, with no probe of internal signals: one packet of
# every port kind both ways with every counter read back by telecommand, the
# six links coming up from reset, and policing on buckets at rate zero.
NETLIST_TESTS ?= tb_smoke tb_link_bring_up tb_police_rate_zero

netlist-smoke: $(NETLIST_TB_DIR)/Vrimini_top
	$< --jobs 2 --misses $(TB_MISSES) $(NETLIST_TESTS) > $(NETLIST_TB_DIR)/smoke.log 2>&1; status=$$?; \
	  cat $(NETLIST_TB_DIR)/smoke.log; exit $$status
