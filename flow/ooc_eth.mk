# Out-of-context timing of one Ethernet port, four seeds side by side (outside CI)

OOC_ETH_DIR   = $(BUILD)/eth/ooc
OOC_ETH_SEEDS := 1 2 3 4
OOC_ETH_RTL   := $(wildcard rtl/common/*.sv rtl/eth/*.sv)

.PHONY: ooc-eth ooc-eth-synth eth-unit

$(OOC_ETH_DIR)/eth_port.json: flow/ooc_eth.tcl $(OOC_ETH_RTL)
	mkdir -p $(OOC_ETH_DIR)
	OUT=$(abspath $@) yosys -q -l $(OOC_ETH_DIR)/yosys.log -c flow/ooc_eth.tcl

ooc-eth-synth: $(OOC_ETH_DIR)/eth_port.json

$(OOC_ETH_DIR)/seed%.log: $(OOC_ETH_DIR)/eth_port.json flow/ooc_eth_clocks.py flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --pre-pack flow/ooc_eth_clocks.py --json $< --seed $*,$(OOC_ETH_DIR)/seed$*.report.json)

ooc-eth: $(foreach s,$(OOC_ETH_SEEDS),$(OOC_ETH_DIR)/seed$(s).log)
	@grep -E "[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$$" $(OOC_ETH_DIR)/eth_port.stat.txt
	@status=0; for s in $(OOC_ETH_SEEDS); do \
	  for c in rx_clk clk_eth clk_core; do \
	    f=$$(grep -E "Max frequency for clock +'$$c'" $(OOC_ETH_DIR)/seed$$s.log | tail -1); \
	    test -n "$$f" || { echo "seed $$s: no timing result for $$c"; exit 1; }; \
	    echo "seed $$s: $$f"; \
	    case "$$f" in *FAIL*) status=1;; esac; \
	  done; \
	done; exit $$status

# unit benches of the buffers and the Ethernet port, and their mutants
eth-unit:
	$(MAKE) -C tb/unit/common test lint mutants
	$(MAKE) -C tb/unit/eth test lint mutants
