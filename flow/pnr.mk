# Full-size place and route (outside CI)

# top.mk sets TOP_BUILD too, but it is read after this file
TOP_BUILD   ?= $(BUILD)/top
# Seed 1 missed clk_core in run 20 on a displaced LUT RAM, and seed 2 met every
# clock with the widest margins (runs/pnr_full.md), so seed 2 is committed.
SEED        ?= 2
SEEDS       := 1 2 3 4
PNR_THREADS ?= 2
PNR_DIR      = $(BUILD)/pnr/seed$(SEED)
FLOORPLAN   ?= flow/floorplan.py
FLOORPLAN_REGIONS ?= 0
export FLOORPLAN_REGIONS
# every buffer's block RAMs on neighbouring sites (flow/floorplan.py)
FLOORPLAN_RAMS ?= 1
export FLOORPLAN_RAMS
# FLOORPLAN_LUTRAM=1 keeps the LUT RAMs of every CAM and egress queue beside
# their port's block RAMs (flow/floorplan.py, runs/lutram_regions.md)
FLOORPLAN_LUTRAM ?= 0
export FLOORPLAN_LUTRAM
PNR_BASE     = $(DEVICE) --lpf $(LPF) --placer static --threads $(PNR_THREADS)
# PNR_RELOCATE=1 moves the reset copies after placement (flow/reset_relocate.py);
# off, because a moved copy's constant input cannot be routed (see runs/pnr_full.md)
PNR_RELOCATE ?= 0
export PNR_RELOCATE
# PNR_PULL=1 moves the flip-flops that legalisation left far from their logic
# back beside it after placement (flow/pull_flops.py)
PNR_PULL ?= 1
export PNR_PULL
PNR_FLAGS    = $(PNR_BASE) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
               $(if $(filter 1,$(PNR_RELOCATE)),--pre-route flow/reset_relocate.py) \
               $(if $(filter 1,$(PNR_PULL)),--pre-route flow/pull_flops.py)

.PHONY: pnr pnr-seeds pnr-place pnr-taps bitstream legalise-order-check pull-flops-check

# The flip-flops of thinly anchored control sets are renamed so that strict
# legalisation places them while some tiles still hold no flip-flop
# (scripts/legalise_order.py). Without this, legalisation never ended on any
# seed of the trees after d69f71d.
PNR_JSON = $(TOP_BUILD)/$(TOP).pnr.json

$(PNR_JSON): $(TOP_BUILD)/$(TOP).json scripts/legalise_order.py
	python3 scripts/legalise_order.py $< $@ --top $(TOP)

# the renaming on a written netlist, and a failure on one that was renamed already
LEGALISE_CASES := tests/cases/legalise_order

legalise-order-check:
	mkdir -p $(BUILD)/legalise_order
	python3 scripts/legalise_order.py $(LEGALISE_CASES)/sets.json $(BUILD)/legalise_order/sets.json --top sets
	python3 -c "import json, sys; print('\n'.join(sorted(json.load(open(sys.argv[1]))['modules']['sets']['cells'])))" \
	  $(BUILD)/legalise_order/sets.json | diff $(LEGALISE_CASES)/sets.expected -
	! python3 scripts/legalise_order.py $(BUILD)/legalise_order/sets.json $(BUILD)/legalise_order/again.json --top sets

# the pull on a written case with two flip-flops moved to a far corner, and a
# failure when the pull is set to ignore them
PULL_CASES := tests/cases/pull_flops
PULL_RUN    = nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/pull_flops/design.json --run $(PULL_CASES)/run.py

pull-flops-check:
	mkdir -p $(BUILD)/pull_flops
	yosys -q -l $(BUILD)/pull_flops/yosys.log -p "read_slang $(PULL_CASES)/design.sv; synth_ecp5 -nowidelut -top pull_case -json $(BUILD)/pull_flops/design.json"
	$(PULL_RUN) > $(BUILD)/pull_flops/good.txt 2>&1 || { tail -20 $(BUILD)/pull_flops/good.txt; exit 1; }
	grep '^pull' $(BUILD)/pull_flops/good.txt
	grep -q '^pull case: PASS' $(BUILD)/pull_flops/good.txt
	! PULL_FAR=500 $(PULL_RUN) > $(BUILD)/pull_flops/bad.txt 2>&1
	grep 'was not pulled back' $(BUILD)/pull_flops/bad.txt

# nextpnr ends with an error on a missed clock or a hold violation, and may stop
# earlier when the design does not fit. Its log and report are kept either way,
# every check below runs on what exists, and the target fails if any check does.
pnr: $(PNR_JSON)
	rm -rf $(PNR_DIR)
	mkdir -p $(PNR_DIR)
	start=$$(date +%s); \
	nextpnr-ecp5 $(PNR_FLAGS) --seed $(SEED) --json $< \
	  --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/$(TOP).config \
	  --report $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log > $(PNR_DIR)/console.txt 2>&1; \
	echo $$? > $(PNR_DIR)/status; \
	echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/seconds
	status=0; \
	python3 scripts/pnr_report.py --status $$(cat $(PNR_DIR)/status) --seconds $$(cat $(PNR_DIR)/seconds) \
	  --console $(PNR_DIR)/console.txt $(PNR_DIR)/nextpnr.log $(PNR_DIR)/report.json > $(PNR_DIR)/summary.txt 2>&1 || status=1; \
	echo "Global network check" >> $(PNR_DIR)/summary.txt; \
	$(MAKE) --no-print-directory -s top-globals PNR_LOG=$(PNR_DIR)/nextpnr.log >> $(PNR_DIR)/summary.txt 2>&1 || status=1; \
	echo "Clock crossings" >> $(PNR_DIR)/summary.txt; \
	$(MAKE) --no-print-directory -s top-crossings PNR_LOG=$(PNR_DIR)/nextpnr.log >> $(PNR_DIR)/summary.txt 2>&1 || status=1; \
	echo "Delay taps" >> $(PNR_DIR)/summary.txt; \
	$(MAKE) --no-print-directory -s pnr-taps SEED=$(SEED) > $(PNR_DIR)/taps.txt 2>&1 || status=1; \
	tail -1 $(PNR_DIR)/taps.txt >> $(PNR_DIR)/summary.txt; \
	echo "Placement" >> $(PNR_DIR)/summary.txt; \
	python3 scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png >> $(PNR_DIR)/summary.txt 2>&1 || status=1; \
	echo "pnr seed $(SEED): $$( [ $$status = 0 ] && echo PASS || echo FAIL)" >> $(PNR_DIR)/summary.txt; \
	cat $(PNR_DIR)/summary.txt; exit $$status

# seeds side by side, each nextpnr on PNR_THREADS threads
pnr-seeds: $(PNR_JSON)
	$(MAKE) -k -j$(words $(SEEDS)) $(addprefix pnr-seed-,$(SEEDS)) > /dev/null 2>&1; status=$$?; \
	for s in $(SEEDS); do echo "== seed $$s"; cat $(BUILD)/pnr/seed$$s/summary.txt 2>/dev/null || echo "no result"; done; \
	exit $$status

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# Placement alone, with each clock's worst paths estimated from the placed
# netlist, because nextpnr prints no path before routing ends.
PLACE_DIR = $(BUILD)/pnr/place$(SEED)

pnr-place: $(PNR_JSON)
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	nextpnr-ecp5 $(PNR_BASE) --run flow/place_only.py --seed $(SEED) --json $< --write $(PLACE_DIR)/placed.json \
	  --log $(PLACE_DIR)/nextpnr.log > $(PLACE_DIR)/console.txt 2>&1
	python3 scripts/placed_timing.py $(PLACE_DIR)/placed.json --log $(PLACE_DIR)/nextpnr.log \
	  --paths 1 --groups 12 --group-paths > $(PLACE_DIR)/paths.txt
	python3 scripts/lutram_distance.py $(PLACE_DIR)/placed.json > $(PLACE_DIR)/lutram.txt
	sed -n '1,/^$$/p' $(PLACE_DIR)/paths.txt

# input delay taps read back from the routed configuration, against the RTL's settings
PNR_TAPS = --expect 'eth[0-3]_rx(d\[[0-3]\]|_ctl)=39' --expect 'link[0-5]_rx_d[01]=50'

pnr-taps:
	python3 scripts/delay_taps.py $(PNR_DIR)/$(TOP).config --lpf $(LPF) $(PNR_TAPS)

bitstream: pnr
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit
