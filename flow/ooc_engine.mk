# Ethernet source engine out of context: port 0 with its 23-block buffer, four seeds side by side

OOC_ENGINE_DIR   = $(BUILD)/engine/ooc
OOC_ENGINE_SEEDS := 1 2 3 4
OOC_ENGINE_FREQ  ?= 120
OOC_ENGINE_RTL   := flow/ooc_engine.tcl flow/ooc_engine.sv rtl/common/rtr_pkg.sv rtl/core/core_pkg.sv rtl/common/bram_1024x18.sv \
                    rtl/core/source_engine.sv tb/netlist/DP16KD.sv

.PHONY: ooc-engine

$(OOC_ENGINE_DIR)/alone.json: $(OOC_ENGINE_RTL)
	mkdir -p $(OOC_ENGINE_DIR)
	TOP=source_engine PORT=0 WORDS=11776 OUT=$@ yosys -q -l $(OOC_ENGINE_DIR)/alone.yosys.log -c flow/ooc_engine.tcl

$(OOC_ENGINE_DIR)/engine.json: $(OOC_ENGINE_RTL)
	mkdir -p $(OOC_ENGINE_DIR)
	TOP=ooc_source_engine PORT=0 WORDS=11776 OUT=$@ yosys -q -l $(OOC_ENGINE_DIR)/engine.yosys.log -c flow/ooc_engine.tcl

$(OOC_ENGINE_DIR)/engine-%.pnr.log: $(OOC_ENGINE_DIR)/engine.json flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --freq $(OOC_ENGINE_FREQ) --json $< --seed $*,$(OOC_ENGINE_DIR)/engine-$*.report.json)

# the seeds run side by side with make -j 4; three of four must pass
ooc-engine: $(OOC_ENGINE_DIR)/alone.json $(foreach s,$(OOC_ENGINE_SEEDS),$(OOC_ENGINE_DIR)/engine-$(s).pnr.log)
	@n=$$(grep -cE "[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$" $(OOC_ENGINE_DIR)/alone.stat.txt); \
	  test "$$n" = 5 || { echo "source engine: cell counts missing"; exit 1; }; \
	  grep -E "[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$" $(OOC_ENGINE_DIR)/alone.stat.txt | sed "s/^/source engine: /"
	@pass=0; for s in $(OOC_ENGINE_SEEDS); do \
	  f=$$(grep "Max frequency for clock" $(OOC_ENGINE_DIR)/engine-$$s.pnr.log | tail -1); \
	  test -n "$$f" || { echo "seed $$s: no timing result"; exit 1; }; \
	  echo "seed $$s: $$f"; \
	  echo "$$f" | grep -q PASS && pass=$$((pass + 1)); \
	done; echo "$$pass of $(words $(OOC_ENGINE_SEEDS)) seeds pass"; test $$pass -ge 3
