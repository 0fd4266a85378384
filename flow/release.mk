# Release run (outside CI): every full-size check on one clean commit, with one summary

RELEASE_DIR   := $(BUILD)/release
RELEASE_STEPS := synth pnr bitstream tb-all coverage netlist-smoke four-state model
RELEASE_JOBS  ?= 4

.PHONY: release release-tools release-implementation $(addprefix release-,$(RELEASE_STEPS))

# Each step keeps its log, exit status and run time in RELEASE_DIR, so that one
# failing step does not hide the others. The summary fails on a missing status.
define release_step
	start=$$(date +%s); ( $(2) ) > $(RELEASE_DIR)/$(1).log 2>&1; echo $$? > $(RELEASE_DIR)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(RELEASE_DIR)/$(1).seconds
endef

release: release-tools
	test -z "$$(git status --porcelain --untracked-files=all | grep -v '^?? build/\?$$')" \
	  || { echo "release: the checkout differs from its commit"; git status --short; exit 1; }
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	git rev-parse HEAD > $(RELEASE_DIR)/commit
	date -u +%FT%TZ > $(RELEASE_DIR)/started
	-$(MAKE) -k -j4 release-implementation $(addprefix release-,$(filter-out synth pnr bitstream,$(RELEASE_STEPS)))
	python3 scripts/release_summary.py $(RELEASE_DIR) --pnr $(BUILD)/pnr --seed $(SEED) --steps $(RELEASE_STEPS) \
	  > $(RELEASE_DIR)/summary.txt; status=$$?; cat $(RELEASE_DIR)/summary.txt; exit $$status

# rumur for make model comes from Debian
release-tools: tools
	command -v rumur >/dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	command -v rumur >/dev/null

# Synthesis, the seeds and the bitstream are the longest chain, so they run in
# one recipe that starts at once rather than waiting behind the test steps for
# a job slot. The bitstream comes from the committed seed, once that seed has
# passed.
release-synth release-pnr release-bitstream: release-implementation

release-implementation:
	$(call release_step,synth,$(MAKE) top-synth); \
	$(call release_step,pnr,$(MAKE) pnr-seeds); \
	$(call release_step,bitstream,grep -q "^pnr seed $(SEED): PASS" $(BUILD)/pnr/seed$(SEED)/summary.txt && \
	  ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(RELEASE_DIR)/$(TOP).bit && \
	  ls -l $(RELEASE_DIR)/$(TOP).bit)

release-tb-all:
	$(call release_step,tb-all,$(MAKE) tb-all TB_JOBS=$(RELEASE_JOBS) TB_TEST_JOBS=$(RELEASE_JOBS))

release-coverage:
	$(call release_step,coverage,$(MAKE) tb-coverage TB_JOBS=$(RELEASE_JOBS) TB_TEST_JOBS=$(RELEASE_JOBS) COVERAGE_MIN=90)

# The smoke test simulates the netlist that synthesis writes for place and
# route, so it waits for the synthesis step instead of starting its own.
release-netlist-smoke:
	while [ ! -f $(RELEASE_DIR)/synth.status ]; do sleep 20; done
	$(call release_step,netlist-smoke,test "$$(cat $(RELEASE_DIR)/synth.status)" = 0 && \
	  $(MAKE) netlist-smoke NETLIST_JOBS=$(RELEASE_JOBS))

release-four-state:
	$(call release_step,four-state,$(MAKE) top-four-state)

release-model:
	$(call release_step,model,$(MAKE) model)
