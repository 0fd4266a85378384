# Control sets of the packed design, whole device and one Ethernet port (outside CI)

.PHONY: control-sets control-sets-eth

# nextpnr writes into a .part file, so a failed pack leaves no netlist that
# make would take as up to date
$(TOP_BUILD)/packed.json: $(TOP_BUILD)/$(TOP).json $(LPF)
	rm -f $@ $@.part
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --write $@.part --log $(TOP_BUILD)/packed.log > /dev/null
	test -s $@.part
	mv $@.part $@

$(OOC_ETH_DIR)/packed.json: $(OOC_ETH_DIR)/eth_port.json
	rm -f $@ $@.part
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $< --pack-only --write $@.part --log $(OOC_ETH_DIR)/packed.log > /dev/null
	test -s $@.part
	mv $@.part $@

control-sets: $(TOP_BUILD)/packed.json
	python3 scripts/control_sets.py $< --depth 2 --top 30 > $(TOP_BUILD)/control_sets.txt
	cat $(TOP_BUILD)/control_sets.txt

control-sets-eth: $(OOC_ETH_DIR)/packed.json
	python3 scripts/control_sets.py $< --depth 1 --unit "" > $(OOC_ETH_DIR)/control_sets.txt
	cat $(OOC_ETH_DIR)/control_sets.txt
