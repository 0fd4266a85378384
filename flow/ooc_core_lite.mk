# In-order source engine: unit bench of the core with it on ports 4 to 12, and out-of-context timing on four seeds side by side

LITE_UNIT_DIR   = $(BUILD)/lite/unit
LITE_UNIT_RTL   := rtl/common/rtr_pkg.sv rtl/common/reset_copy.sv rtl/common/bram_1024x18.sv rtl/core/core_pkg.sv rtl/core/source_engine.sv rtl/core/source_engine_lite.sv \
                   rtl/core/scheduler.sv rtl/core/mux4_slice.sv rtl/core/crossbar.sv rtl/core/core.sv
LITE_SIM_CELLS  := rtl/sim/LUT4.sv rtl/sim/PFUMX.sv
LITE_UNIT_TESTS := random unicast window aged aged-noage aged_fast pointer overflow oversize dest_down src_reset cycle \
                   aged_lite aged_lite-noage dest_down_lite src_reset_lite cycle_lite rate_lite bad_length bad_length_lite \
                   fair_link
LITE_MISSES     := tb/unit/core/lite_misses.txt

.PHONY: core-lite-unit

$(LITE_UNIT_DIR)/lite_tb: $(LITE_SIM_CELLS) $(LITE_UNIT_RTL) tb/unit/core/lite_tb.sv
	mkdir -p $(LITE_UNIT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --top-module lite_tb \
	  -Mdir $(LITE_UNIT_DIR)/obj -o ../lite_tb $(LITE_SIM_CELLS) $(LITE_UNIT_RTL) tb/unit/core/lite_tb.sv > $(LITE_UNIT_DIR)/build.log 2>&1 \
	  || { tail -20 $(LITE_UNIT_DIR)/build.log; exit 1; }

# three cases at a time; a -noage case runs with ageing forced off and passes only if the multicast starves; a
# case listed in $(LITE_MISSES) must fail
core-lite-unit: $(LITE_UNIT_DIR)/lite_tb
	@printf "%s\n" $(LITE_UNIT_TESTS) | xargs -P 3 -I{} sh -c \
	  't={}; args="+test=$$t"; case $$t in *-noage) args="+test=$${t%-noage} +noage";; esac; \
	   $(LITE_UNIT_DIR)/lite_tb $$args > $(LITE_UNIT_DIR)/$$t.log 2>&1; true'
	@for t in $(LITE_UNIT_TESTS); do \
	  grep -s -v "^-" $(LITE_UNIT_DIR)/$$t.log | grep -E "^[a-z_]+: " ; \
	done; true
	@sh scripts/unit_verdict.sh $(LITE_MISSES) $(LITE_UNIT_DIR) $(LITE_UNIT_TESTS)


OOC_LITE_DIR   = $(BUILD)/lite/ooc
OOC_LITE_SEEDS := 1 2 3 4
OOC_LITE_FREQ  ?= 120
OOC_LITE_RTL   := flow/ooc_core_lite.tcl flow/ooc_core_lite.sv rtl/common/rtr_pkg.sv rtl/core/core_pkg.sv rtl/core/source_engine_lite.sv

.PHONY: ooc-core-lite

# link (port 4, 4,608 words) and spacecraft computer (port 10, 512 words)
$(OOC_LITE_DIR)/link.json $(OOC_LITE_DIR)/link-alone.json: PORT = 4
$(OOC_LITE_DIR)/link.json $(OOC_LITE_DIR)/link-alone.json: WORDS = 4608
$(OOC_LITE_DIR)/sc.json $(OOC_LITE_DIR)/sc-alone.json: PORT = 10
$(OOC_LITE_DIR)/sc.json $(OOC_LITE_DIR)/sc-alone.json: WORDS = 512

$(OOC_LITE_DIR)/%-alone.json: $(OOC_LITE_RTL)
	mkdir -p $(OOC_LITE_DIR)
	TOP=source_engine_lite PORT=$(PORT) WORDS=$(WORDS) OUT=$@ yosys -q -l $(OOC_LITE_DIR)/$*-alone.yosys.log -c flow/ooc_core_lite.tcl

$(OOC_LITE_DIR)/%.json: $(OOC_LITE_RTL)
	mkdir -p $(OOC_LITE_DIR)
	TOP=ooc_source_engine_lite PORT=$(PORT) WORDS=$(WORDS) OUT=$@ yosys -q -l $(OOC_LITE_DIR)/$*.yosys.log -c flow/ooc_core_lite.tcl

$(OOC_LITE_DIR)/link-%.pnr.log: $(OOC_LITE_DIR)/link.json flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --freq $(OOC_LITE_FREQ) --json $< --seed $*,$(basename $(basename $@)).report.json)

$(OOC_LITE_DIR)/sc-%.pnr.log: $(OOC_LITE_DIR)/sc.json flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --freq $(OOC_LITE_FREQ) --json $< --seed $*,$(basename $(basename $@)).report.json)

ooc-core-lite: $(foreach u,link sc,$(OOC_LITE_DIR)/$(u)-alone.json $(foreach s,$(OOC_LITE_SEEDS),$(OOC_LITE_DIR)/$(u)-$(s).pnr.log))
	@for u in link sc; do \
	  grep -E "[0-9]+ +(LUT4|CCU2C|TRELLIS_FF)$$" $(OOC_LITE_DIR)/$$u-alone.stat.txt | sed "s/^/$$u engine: /"; \
	  for s in $(OOC_LITE_SEEDS); do \
	    f=$$(grep "Max frequency for clock" $(OOC_LITE_DIR)/$$u-$$s.pnr.log | tail -1); \
	    test -n "$$f" || { echo "$$u seed $$s: no timing result"; exit 1; }; \
	    echo "$$u seed $$s: $$f"; \
	    echo "$$f" | grep -q PASS || exit 1; \
	  done; \
	done
