# Out-of-context timing of the control unit, four seeds side by side, and its unit benches (outside CI)

OOC_CTRL_DIR    = $(BUILD)/ctrl/ooc
OOC_CTRL_SEEDS := 1 2 3 4
OOC_CTRL_RTL   := $(wildcard rtl/common/*.sv rtl/ctrl/*.sv)
OOC_CTRL_CLOCKS := clk_ctrl clk_core clk_eth clk_lw_l clk_lw_r

.PHONY: ooc-ctrl ctrl-unit sc-port-unit

$(OOC_CTRL_DIR)/ctrl_unit.json: flow/ooc_ctrl.tcl $(OOC_CTRL_RTL)
	mkdir -p $(OOC_CTRL_DIR)
	OUT=$(abspath $@) yosys -q -l $(OOC_CTRL_DIR)/yosys.log -c flow/ooc_ctrl.tcl

$(OOC_CTRL_DIR)/seed%.log: $(OOC_CTRL_DIR)/ctrl_unit.json flow/ooc_ctrl_clocks.py flow/ooc_common.mk
	$(call ooc_nextpnr,$(DEVICE) --out-of-context --pre-pack flow/ooc_ctrl_clocks.py --json $< --seed $*,$(OOC_CTRL_DIR)/seed$*.report.json)

ooc-ctrl: $(foreach s,$(OOC_CTRL_SEEDS),$(OOC_CTRL_DIR)/seed$(s).log)
	@grep -E "[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$$" $(OOC_CTRL_DIR)/ctrl_unit.stat.txt
	@status=0; for s in $(OOC_CTRL_SEEDS); do \
	  for c in $(OOC_CTRL_CLOCKS); do \
	    f=$$(grep -E "Max frequency for clock +'$$c'" $(OOC_CTRL_DIR)/seed$$s.log | tail -1); \
	    test -n "$$f" || { echo "seed $$s: no timing result for $$c"; exit 1; }; \
	    echo "seed $$s: $$f"; \
	    case "$$f" in *FAIL*) status=1;; esac; \
	  done; \
	done; exit $$status

ctrl-unit:
	$(MAKE) -C tb/unit/ctrl test mutants

# one spacecraft-computer port at the fastest and the slowest baud (outside CI: the slowest
# rate's 14 s of simulated time take about eight minutes)
sc-port-unit:
	$(MAKE) -C tb/unit/ctrl sc-port sc-port-mutant
