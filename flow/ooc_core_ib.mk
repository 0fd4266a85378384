# Out-of-context timing of the ingress buffer at the Ethernet (23 blocks) and link (9 blocks) sizes, four seeds side by side

OOC_IB_DIR   = $(BUILD)/core/ooc_ib
OOC_IB_SEEDS := 1 2 3 4
OOC_IB_RTL   := flow/ooc_core_ib.tcl flow/ooc_core_ib.sv $(wildcard rtl/common/*.sv)

.PHONY: ooc-core-ib

$(OOC_IB_DIR)/eth.json: DEPTH = 23
$(OOC_IB_DIR)/link.json: DEPTH = 9

$(OOC_IB_DIR)/%.json: $(OOC_IB_RTL)
	mkdir -p $(OOC_IB_DIR)
	DEPTH=$(DEPTH) OUT=$@ yosys -q -l $(OOC_IB_DIR)/$*.yosys.log -c flow/ooc_core_ib.tcl

$(OOC_IB_DIR)/eth-%.pnr.log: $(OOC_IB_DIR)/eth.json flow/ooc_core_ib_clocks.py flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --pre-pack flow/ooc_core_ib_clocks.py --json $< --seed $*,$(basename $(basename $@)).report.json)

$(OOC_IB_DIR)/link-%.pnr.log: $(OOC_IB_DIR)/link.json flow/ooc_core_ib_clocks.py flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --pre-pack flow/ooc_core_ib_clocks.py --json $< --seed $*,$(basename $(basename $@)).report.json)

ooc-core-ib: $(foreach u,eth link,$(foreach s,$(OOC_IB_SEEDS),$(OOC_IB_DIR)/$(u)-$(s).pnr.log))
	@status=0; for u in eth link; do \
	  grep -E "[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C)$$" $(OOC_IB_DIR)/$$u.stat.txt | sed "s/^/$$u buffer: /"; \
	  for s in $(OOC_IB_SEEDS); do \
	    for c in wr_clk clk_core; do \
	      f=$$(grep -E "Max frequency for clock +'$$c'" $(OOC_IB_DIR)/$$u-$$s.pnr.log | tail -1); \
	      test -n "$$f" || { echo "$$u seed $$s: no timing result for $$c"; exit 1; }; \
	      echo "$$u seed $$s: $$f"; \
	      case "$$f" in *FAIL*) status=1;; esac; \
	    done; \
	  done; \
	done; exit $$status
