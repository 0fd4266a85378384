# Core unit bench, out-of-context timing of the scheduler and the crossbar on four seeds side by side, the area of an Ethernet source engine, and the logic depth on the core's connections

CORE_UNIT_DIR   = $(BUILD)/core/unit
CORE_UNIT_RTL   := rtl/common/rtr_pkg.sv rtl/common/reset_copy.sv rtl/common/bram_1024x18.sv rtl/core/core_pkg.sv rtl/core/source_engine.sv rtl/core/source_engine_lite.sv \
                   rtl/core/scheduler.sv rtl/core/mux4_slice.sv rtl/core/crossbar.sv rtl/core/core.sv
# models of the fabric cells that the crossbar places, for the benches only
CORE_SIM_CELLS  := rtl/sim/LUT4.sv rtl/sim/PFUMX.sv
CORE_UNIT_TESTS := random unicast window aged aged-noage aged_fast pointer overflow oversize dest_down src_reset cycle \
                   aged_unicast aged_pair reset_timing bad_length res_lag res_fit_each res_in_flight res_fresh_race res_tenure \
                   res_handoff_bound res_tenure_alone rescan_write core_first_cycle turn_pointer turn_lapse turn_order stamp_order
CORE_MISSES     := tb/unit/core/core_misses.txt

.PHONY: core-unit

$(CORE_UNIT_DIR)/core_tb: $(CORE_SIM_CELLS) $(CORE_UNIT_RTL) tb/unit/core/core_tb.sv
	mkdir -p $(CORE_UNIT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --top-module core_tb \
	  -Mdir $(CORE_UNIT_DIR)/obj -o ../core_tb $(CORE_SIM_CELLS) $(CORE_UNIT_RTL) tb/unit/core/core_tb.sv > $(CORE_UNIT_DIR)/build.log 2>&1 \
	  || { tail -20 $(CORE_UNIT_DIR)/build.log; exit 1; }

# three cases at a time; aged-noage runs the aged case with ageing forced off and passes only if the multicast
# starves; a case listed in $(CORE_MISSES) must fail
core-unit: $(CORE_UNIT_DIR)/core_tb
	@printf "%s\n" $(CORE_UNIT_TESTS) | xargs -P 3 -I{} sh -c \
	  't={}; args="+test=$$t"; test $$t = aged-noage && args="+test=aged +noage"; \
	   $(CORE_UNIT_DIR)/core_tb $$args > $(CORE_UNIT_DIR)/$$t.log 2>&1; true'
	@for t in $(CORE_UNIT_TESTS); do \
	  grep -s -v "^-" $(CORE_UNIT_DIR)/$$t.log | grep -E "^[a-z_]+: " ; \
	done; true
	@sh scripts/unit_verdict.sh $(CORE_MISSES) $(CORE_UNIT_DIR) $(CORE_UNIT_TESTS)


OOC_CORE_DIR   = $(BUILD)/core/ooc
OOC_CORE_UNITS := scheduler crossbar
OOC_CORE_SEEDS := 1 2 3 4
OOC_CORE_FREQ  ?= 120

.PHONY: ooc-core

$(OOC_CORE_DIR)/%.json: flow/ooc_core.tcl flow/ooc_core.sv rtl/core/core_pkg.sv rtl/core/scheduler.sv rtl/core/crossbar.sv \
                        rtl/core/mux4_slice.sv rtl/sim/LUT4.sv rtl/sim/PFUMX.sv
	mkdir -p $(OOC_CORE_DIR)
	TOP=ooc_$* OUT=$@ yosys -q -l $(OOC_CORE_DIR)/$*.yosys.log -c flow/ooc_core.tcl

$(OOC_CORE_DIR)/engine.json: flow/ooc_core.tcl rtl/core/core_pkg.sv rtl/common/bram_1024x18.sv rtl/core/source_engine.sv
	mkdir -p $(OOC_CORE_DIR)
	TMPDIR=/tmp TOP=source_engine OUT=$@ yosys -q -l $(OOC_CORE_DIR)/engine.yosys.log -c flow/ooc_core.tcl

OOC_CORE_PNR = $(call ooc_nextpnr,$(DEVICE) --out-of-context --freq $(OOC_CORE_FREQ) --json $< --seed $*,$(basename $(basename $@)).report.json)

$(OOC_CORE_DIR)/scheduler-%.pnr.log: $(OOC_CORE_DIR)/scheduler.json flow/ooc_common.mk
	$(OOC_CORE_PNR)

$(OOC_CORE_DIR)/crossbar-%.pnr.log: $(OOC_CORE_DIR)/crossbar.json flow/ooc_common.mk
	$(OOC_CORE_PNR)

ooc-core: $(foreach u,$(OOC_CORE_UNITS),$(foreach s,$(OOC_CORE_SEEDS),$(OOC_CORE_DIR)/$(u)-$(s).pnr.log)) \
	  $(OOC_CORE_DIR)/engine.json
	@n=$$(grep -cE "[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4)$$" $(OOC_CORE_DIR)/engine.stat.txt); \
	  test "$$n" = 3 || { echo "source engine: cell counts missing"; exit 1; }; \
	  grep -E "[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4)$$" $(OOC_CORE_DIR)/engine.stat.txt | sed "s/^/source engine: /"
	@status=0; for u in $(OOC_CORE_UNITS); do \
	  grep -E "[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$$" $(OOC_CORE_DIR)/$$u.stat.txt | sed "s/^/$$u: /"; \
	  for s in $(OOC_CORE_SEEDS); do \
	    f=$$(grep "Max frequency for clock" $(OOC_CORE_DIR)/$$u-$$s.pnr.log | tail -1); \
	    test -n "$$f" || { echo "$$u seed $$s: no timing result"; exit 1; }; \
	    echo "$$u seed $$s: $$f"; \
	    case "$$f" in *FAIL*) status=1;; esac; \
	  done; \
	done; exit $$status


# Logic depth on the core's connections, from the core synthesized with its hierarchy kept. Every
# output leaves from a flip-flop, the egress outputs from flip-flops that drive nothing else, no
# connection in the core's own logic between its inputs, registers and units carries more than two
# LUTs, and the source engines take the port-up mask straight into a register and the lookup take
# and answer through at most two LUTs.
OOC_PATHS_DIR = $(BUILD)/core/paths

.PHONY: ooc-core-paths

$(OOC_PATHS_DIR)/core.json: $(CORE_UNIT_RTL) $(CORE_SIM_CELLS) tb/netlist/DP16KD.sv flow/compare_luts.ys
	mkdir -p $(OOC_PATHS_DIR)
	yosys -q -l $(OOC_PATHS_DIR)/core.yosys.log \
	  -p "read_slang --keep-hierarchy $(CELL_DECLARATIONS) --top core -D SYNTHESIS $(CORE_UNIT_RTL)" \
	  -p "hierarchy -check -top core" \
	  -p "script flow/compare_luts.ys" \
	  -p "scratchpad -copy abc9.script.flow3 abc9.script" \
	  -p "synth_ecp5 -nowidelut -noflatten -top core -json $@"

ooc-core-paths: $(OOC_PATHS_DIR)/core.json flow/ooc_core_paths.py
	python3 flow/ooc_core_paths.py $< --exclusive eb_xb_valid,eb_xb_word \
	  --inputs source_engine.dest_up:0,source_engine.lk_take:2,source_engine.lk_done:2
