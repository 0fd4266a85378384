# Unit benches of the control unit
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/ctrl/unit
VERILATOR ?= verilator
VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
SEED      ?= 1

COMMON := $(ROOT)/rtl/common
CTRL   := $(ROOT)/rtl/ctrl
PKG    := $(COMMON)/rtr_pkg.sv $(COMMON)/buffer_pkg.sv $(CTRL)/ctrl_pkg.sv
UNIT   := $(PKG) $(filter-out %_pkg.sv,$(wildcard $(COMMON)/*.sv) $(wildcard $(CTRL)/*.sv))

.PHONY: test counters tables unit
test: counters tables unit

counters:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_event_counters -Mdir $(BUILD)/$@ -GSEED=$(SEED) \
	  $(CTRL)/ctrl_pkg.sv $(CTRL)/event_counters.sv tb_event_counters.sv > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_event_counters | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

tables:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_route_tables -Mdir $(BUILD)/$@ -GSEED=$(SEED) \
	  $(CTRL)/ctrl_pkg.sv $(CTRL)/route_tables.sv tb_route_tables.sv > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_route_tables | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

unit:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_ctrl_unit -Mdir $(BUILD)/$@ -GSEED=$(SEED) \
	  $(UNIT) tb_ctrl_unit.sv > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_ctrl_unit | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log
