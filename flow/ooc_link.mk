# Out-of-context timing of one board link port, four seeds side by side (outside CI)

OOC_LINK_DIR   = $(BUILD)/link/ooc
OOC_LINK_SEEDS := 1 2 3 4
OOC_LINK_RTL   := $(wildcard rtl/common/*.sv rtl/link/*.sv)

.PHONY: ooc-link link-unit

$(OOC_LINK_DIR)/link_port.json: flow/ooc_link.tcl $(OOC_LINK_RTL)
	mkdir -p $(OOC_LINK_DIR)
	OUT=$@ yosys -q -l $(OOC_LINK_DIR)/yosys.log -c flow/ooc_link.tcl

$(OOC_LINK_DIR)/seed%.log: $(OOC_LINK_DIR)/link_port.json flow/ooc_link_clocks.py flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --pre-pack flow/ooc_link_clocks.py --json $< --seed $*,$(OOC_LINK_DIR)/seed$*.report.json)

ooc-link: $(foreach s,$(OOC_LINK_SEEDS),$(OOC_LINK_DIR)/seed$(s).log)
	@grep -E "^ *[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$$" $(OOC_LINK_DIR)/link_port.stat.txt
	@status=0; for s in $(OOC_LINK_SEEDS); do \
	  for c in rx_clk clk_lw clk_core; do \
	    f=$$(grep -E "Max frequency for clock +'$$c'" $(OOC_LINK_DIR)/seed$$s.log | tail -1); \
	    test -n "$$f" || { echo "seed $$s: no timing result for $$c"; exit 1; }; \
	    echo "seed $$s: $$f"; \
	    case "$$f" in *FAIL*) status=1;; esac; \
	  done; \
	done; exit $$status

# unit benches and their mutants
link-unit:
	$(MAKE) -C tb/unit/link all mutants
