# Full-size place and route (outside CI)

SEED      ?= 1
SEEDS     := 1 2 3 4
PNR_DIR    = $(BUILD)/pnr/seed$(SEED)
PNR_FLAGS := $(DEVICE) --lpf $(LPF) --placer static --threads 4

.PHONY: pnr pnr-seeds bitstream

pnr: $(TOP_BUILD)/$(TOP).json
	mkdir -p $(PNR_DIR)
	nextpnr-ecp5 $(PNR_FLAGS) --seed $(SEED) --json $< \
	  --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/$(TOP).config \
	  --report $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log > /dev/null
	python3 scripts/pnr_report.py $(PNR_DIR)/nextpnr.log $(PNR_DIR)/report.json | tee $(PNR_DIR)/summary.txt
	python3 scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png > $(PNR_DIR)/legend.txt

pnr-seeds: $(TOP_BUILD)/$(TOP).json
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS)); status=$$?; \
	for s in $(SEEDS); do echo "== seed $$s"; cat $(BUILD)/pnr/seed$$s/summary.txt 2>/dev/null || echo "no result"; done; \
	exit $$status

pnr-seed-%:
	$(MAKE) pnr SEED=$*

bitstream: pnr
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit
