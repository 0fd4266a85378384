# Control sets of the packed design, whole device and one Ethernet port (outside CI)

.PHONY: control-sets control-sets-eth

# This file is read before top.mk and ooc_eth.mk, which set TOP_BUILD and
# OOC_ETH_DIR, so those folders appear only in recipes, which make expands
# when it runs them. Synthesis comes in through the phony targets, and the
# pack runs every time.
#
# nextpnr writes into a .part file, so a failed pack leaves no netlist behind.
control-sets: top-synth
	rm -f $(TOP_BUILD)/packed.json $(TOP_BUILD)/packed.json.part
	nextpnr-ecp5 $(DEVICE) --json $(TOP_BUILD)/$(TOP).json --lpf $(LPF) --pack-only \
	  --write $(TOP_BUILD)/packed.json.part --log $(TOP_BUILD)/packed.log > /dev/null
	test -s $(TOP_BUILD)/packed.json.part
	mv $(TOP_BUILD)/packed.json.part $(TOP_BUILD)/packed.json
	python3 scripts/control_sets.py $(TOP_BUILD)/packed.json --depth 2 --top 30 > $(TOP_BUILD)/control_sets.txt
	cat $(TOP_BUILD)/control_sets.txt

control-sets-eth: ooc-eth-synth
	rm -f $(OOC_ETH_DIR)/packed.json $(OOC_ETH_DIR)/packed.json.part
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(OOC_ETH_DIR)/eth_port.json --pack-only \
	  --write $(OOC_ETH_DIR)/packed.json.part --log $(OOC_ETH_DIR)/packed.log > /dev/null
	test -s $(OOC_ETH_DIR)/packed.json.part
	mv $(OOC_ETH_DIR)/packed.json.part $(OOC_ETH_DIR)/packed.json
	python3 scripts/control_sets.py $(OOC_ETH_DIR)/packed.json --depth 1 --unit "" > $(OOC_ETH_DIR)/control_sets.txt
	cat $(OOC_ETH_DIR)/control_sets.txt
