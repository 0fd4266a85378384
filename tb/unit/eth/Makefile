# Unit bench for the Ethernet port
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/eth/unit_eth
VERILATOR ?= verilator
VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

PACKAGES  := $(ROOT)/rtl/common/rtr_pkg.sv $(ROOT)/rtl/common/buffer_pkg.sv $(ROOT)/rtl/eth/eth_pkg.sv
SOURCES   := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/eth/*.sv))

.PHONY: test lint clean
test:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_eth_port -Mdir $(BUILD)/obj $(SOURCES) tb_eth_port.sv > $(BUILD)/build.log 2>&1
	$(BUILD)/obj/Vtb_eth_port | tee $(BUILD)/run.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/run.log

lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module eth_port lint.vlt $(SOURCES)

clean:
	rm -rf $(BUILD)
