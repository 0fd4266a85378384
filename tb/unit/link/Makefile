# Board link unit benches (Verilator)
ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/link/unit
VFLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style

COMMON = $(addprefix $(ROOT)/rtl/common/,rtr_pkg.sv buffer_pkg.sv cdc_sync.sv cdc_gray.sv \
         cdc_pulse.sv cdc_word.sv reset_sync.sv reset_bridge.sv lutram_fifo.sv)
LINK   = $(ROOT)/rtl/link/link_pkg.sv $(filter-out %/link_pkg.sv,$(wildcard $(ROOT)/rtl/link/*.sv))

.PHONY: all coding phy clean

all: coding phy

coding:
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_coding -Mdir $(BUILD)/coding -o tb_coding \
	  $(ROOT)/rtl/link/link_pkg.sv tb_coding.sv
	$(BUILD)/coding/tb_coding | tee $(BUILD)/coding.log
	grep -q '^1 passed, 0 failed' $(BUILD)/coding.log

phy:
	verilator $(VFLAGS) --top-module tb_phy -Mdir $(BUILD)/phy -o tb_phy $(COMMON) $(LINK) tb_phy.sv
	$(BUILD)/phy/tb_phy | tee $(BUILD)/phy.log
	grep -q ' 0 failed' $(BUILD)/phy.log

clean:
	rm -rf $(BUILD)
